// Spectral unit: chirp phase RAMs, phase ramp and the two bin rotators of the spectral pass.
// From spectral_start it reads one phase word (four bins of one k0) every second cycle, adds each bin's ramp
// to its chirp phase, turns the phase into a rotation factor and rotates the two bins that the engine sends
// each cycle. The other RAM cycles serve the chirp table port, and a core reset clears both RAMs.
module spectral_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst,
  input  logic         spectral_start,
  input  logic [2:0]   spectral_subband,
  input  logic [23:0]  spectral_step,
  input  logic [63:0]  bin_data,
  output logic [63:0]  rotated_data,
  input  logic         chirp_request,
  input  logic         chirp_write,
  input  logic [10:0]  chirp_index,
  input  logic [15:0]  chirp_wdata,
  output logic         chirp_done,
  output logic [15:0]  chirp_rdata,
  output logic         chirp_clearing
);

  // Bin counter: n = 2 k0 + h in the cycle of the engine's bank read of bins 2h and 2h + 1
  logic       active;
  logic [6:0] bin_count;
  logic       phase_load;
  logic [5:0] phase_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      bin_count <= '0;
    end else if (spectral_start) begin
      active <= 1'b1;
      bin_count <= '0;
    end else if (active) begin
      active <= bin_count != 7'd127;
      bin_count <= bin_count + 7'd1;
    end
  end

  // The word of k0 is read in the cycle of the bank read of its first two bins
  assign phase_load = spectral_start || (active && bin_count[0] && bin_count != 7'd127);
  assign phase_bin = spectral_start ? 6'd0 : bin_count[6:1] + 6'd1;

  // Phase RAM ports
  logic        ram_enable [2];
  logic        ram_write [2];
  logic [7:0]  ram_address [2];
  logic [63:0] ram_write_data [2];
  logic [63:0] ram_read_data [2];

  // Clear after a core reset
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing <= clear_address != 8'd255;
      clear_address <= clear_address + 8'd1;
    end
  end

  assign chirp_clearing = clearing;

  // Chirp table port
  typedef enum logic [2:0] {
    CHIRP_IDLE,
    CHIRP_READ,
    CHIRP_CAPTURE,
    CHIRP_WRITE,
    CHIRP_DONE,
    CHIRP_GUARD
  } chirp_state_t;

  chirp_state_t chirp_state;
  logic         chirp_macro;
  logic [7:0]   chirp_word;
  logic [1:0]   chirp_lane;
  logic         slot_free;
  logic         chirp_read_load;
  logic         chirp_write_load;
  logic [63:0]  chirp_read_word;
  logic [63:0]  chirp_merged;

  assign chirp_macro = chirp_index[10];
  assign chirp_word = {chirp_index[9:8], chirp_index[5:0]};
  assign chirp_lane = chirp_index[7:6];
  assign slot_free = !(phase_load && spectral_subband[2] == chirp_macro);
  assign chirp_read_load = chirp_state == CHIRP_IDLE && chirp_request && !clearing && slot_free;
  assign chirp_write_load = chirp_state == CHIRP_WRITE && slot_free;
  assign chirp_read_word = ram_read_data[chirp_macro];

  // Lane merge by constant index: a variable part-select on the left is read wrongly by one front end
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      chirp_merged[16*lane +: 16] = (chirp_lane == 2'(lane)) ? chirp_wdata : chirp_read_word[16*lane +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      chirp_state <= CHIRP_IDLE;
      chirp_done <= 1'b0;
      chirp_rdata <= '0;
    end else begin
      chirp_done <= 1'b0;
      case (chirp_state)
        CHIRP_IDLE: begin
          if (chirp_read_load) begin
            chirp_state <= CHIRP_READ;
          end
        end
        CHIRP_READ: begin
          chirp_state <= CHIRP_CAPTURE;
        end
        CHIRP_CAPTURE: begin
          if (chirp_write) begin
            chirp_state <= CHIRP_WRITE;
          end else begin
            chirp_rdata <= chirp_read_word[16*chirp_lane +: 16];
            chirp_done <= 1'b1;
            chirp_state <= CHIRP_DONE;
          end
        end
        CHIRP_WRITE: begin
          if (chirp_write_load) begin
            chirp_done <= 1'b1;
            chirp_state <= CHIRP_DONE;
          end
        end
        CHIRP_DONE: begin
          chirp_state <= CHIRP_GUARD;
        end
        default: begin
          chirp_state <= CHIRP_IDLE;
        end
      endcase
    end
  end

  // RAM pin registers: clear first, then the spectral read, then the chirp access
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (core_rst || clearing) begin
        ram_enable[m] <= 1'b1;
        ram_write[m] <= 1'b1;
        ram_address[m] <= clear_address;
      end else if (phase_load && spectral_subband[2] == 1'(m)) begin
        ram_enable[m] <= 1'b1;
        ram_write[m] <= 1'b0;
        ram_address[m] <= {spectral_subband[1:0], phase_bin};
      end else if ((chirp_read_load || chirp_write_load) && chirp_macro == 1'(m)) begin
        ram_enable[m] <= 1'b1;
        ram_write[m] <= chirp_write_load;
        ram_address[m] <= chirp_word;
      end else begin
        ram_enable[m] <= 1'b0;
        ram_write[m] <= 1'b0;
      end
    end
  end

  // The clear writes the reset value of the write data, which only a chirp write changes
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (core_rst) begin
        ram_write_data[m] <= '0;
      end else if (chirp_state == CHIRP_CAPTURE && chirp_macro == 1'(m)) begin
        ram_write_data[m] <= chirp_merged;
      end
    end
  end

  sram_256x64 u_phase0 (
    .clk(clk),
    .enable(ram_enable[0]),
    .write(ram_write[0]),
    .address(ram_address[0]),
    .write_data(ram_write_data[0]),
    .read_data(ram_read_data[0])
  );

  sram_256x64 u_phase1 (
    .clk(clk),
    .enable(ram_enable[1]),
    .write(ram_write[1]),
    .address(ram_address[1]),
    .write_data(ram_write_data[1]),
    .read_data(ram_read_data[1])
  );

  // Phase word at the RAM pins, captured in the cycle after each spectral read
  logic        phase_read_q;
  logic        phase_read_d;
  logic [63:0] phase_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_read_q <= 1'b0;
      phase_read_d <= 1'b0;
    end else begin
      phase_read_q <= phase_load;
      phase_read_d <= phase_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_read_d) begin
      phase_word_q <= ram_read_data[spectral_subband[2]];
    end
  end

  // Ramp k * S for the two bins: k0 S for j = 0, + 64 S for j = 1, - 128 S for j = 2, - 64 S for j = 3
  logic        ramp_valid;
  logic        ramp_half;
  logic [23:0] ramp_accumulator;
  logic [23:0] step_64;
  logic [23:0] step_128;
  logic [23:0] ramp_first;
  logic [23:0] ramp_second;
  logic [15:0] ramp_first_q;
  logic [15:0] ramp_second_q;
  logic        theta_half;

  assign step_64 = {spectral_step[17:0], 6'b000000};
  assign step_128 = {spectral_step[16:0], 7'b0000000};
  assign ramp_first = ramp_half ? ramp_accumulator - step_128 : ramp_accumulator;
  assign ramp_second = ramp_half ? ramp_accumulator - step_64 : ramp_accumulator + step_64;

  always_ff @(posedge clk) begin
    if (rst) begin
      ramp_valid <= 1'b0;
    end else begin
      ramp_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    ramp_half <= bin_count[0];
    ramp_first_q <= 16'(ramp_first >> 8);
    ramp_second_q <= 16'(ramp_second >> 8);
    theta_half <= ramp_half;
    if (spectral_start) begin
      ramp_accumulator <= '0;
    end else if (ramp_valid && ramp_half) begin
      ramp_accumulator <= ramp_accumulator + spectral_step;
    end
  end

  // Phase (P << 8) + ramp, of which the top ten bits select the factor
  logic [15:0] theta_first;
  logic [15:0] theta_second;
  logic [9:0]  phase_first_q;
  logic [9:0]  phase_second_q;

  assign theta_first = (theta_half ? phase_word_q[47:32] : phase_word_q[15:0]) + ramp_first_q;
  assign theta_second = (theta_half ? phase_word_q[63:48] : phase_word_q[31:16]) + ramp_second_q;

  always_ff @(posedge clk) begin
    phase_first_q <= 10'(theta_first >> 6);
    phase_second_q <= 10'(theta_second >> 6);
  end

  // Rotators
  logic [15:0] bin_re_q [2];
  logic [15:0] bin_im_q [2];
  logic [15:0] cosine [2];
  logic [15:0] sine [2];
  logic [17:0] rotated_re [2];
  logic [17:0] rotated_im [2];
  logic [9:0]  rotator_phase [2];

  assign rotator_phase[0] = phase_first_q;
  assign rotator_phase[1] = phase_second_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      bin_re_q[j] <= bin_data[32*j+16 +: 16];
      bin_im_q[j] <= bin_data[32*j +: 16];
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_rotator
    sine_cosine u_generator (
      .clk(clk),
      .phase(rotator_phase[j]),
      .cosine(cosine[j]),
      .sine(sine[j])
    );

    complex_multiplier #(
      .DATA_WIDTH(16),
      .FACTOR_WIDTH(16),
      .PRODUCT_WIDTH(18)
    ) u_rotator (
      .clk(clk),
      .data_re(bin_re_q[j]),
      .data_im(bin_im_q[j]),
      .factor_re(cosine[j]),
      .factor_im(sine[j]),
      .product_re(rotated_re[j]),
      .product_im(rotated_im[j])
    );
  end

  // Saturation to 16 bits
  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      rotated_data[32*j +: 32] <= {saturate(rotated_re[j]), saturate(rotated_im[j])};
    end
  end

endmodule
