// Transform engine: forward transform, spectral pass and inverse transform of one 256-point frame in 640 cycles.
// A sequencer issues one item per cycle (a radix-4 group or two spectral bins), and a tag pipeline carries each
// item to the stages that need it, so that every item writes the four banks exactly 14 cycles after its issue.
// Forward items pass the butterfly before the three twiddle multipliers and inverse items after them, and the
// last inverse pass leaves the frame in the bank upper halves, which are read out for the output stage.
module transform_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         frame_start,
  input  logic [2:0]   frame_subband,
  input  logic [15:0]  frame_number,
  input  logic [47:0]  delay_copy,
  input  logic [191:0] step_copy,
  output logic         sb_read,
  output logic [2:0]   sb_read_subband,
  output logic [8:0]   sb_read_time,
  input  logic [111:0] sb_data,
  output logic         spectral_start,
  output logic [2:0]   spectral_subband,
  output logic [23:0]  spectral_step,
  output logic [63:0]  bin_data,
  input  logic [63:0]  rotated_data,
  output logic         readout_valid,
  output logic [127:0] readout_data,
  output logic [7:0]   readout_offset,
  output logic [2:0]   readout_subband,
  output logic [15:0]  readout_frame
);

  // Steps: 0 to 3 forward passes 1 to 4, 4 and 5 spectral, 6 to 9 inverse passes 1 to 4
  localparam int LAST_ITEM = 639;
  localparam int TAGS = 14;

  function automatic logic is_forward(input logic [3:0] step);
    return step < 4'd4;
  endfunction

  function automatic logic is_spectral(input logic [3:0] step);
    return step == 4'd4 || step == 4'd5;
  endfunction

  function automatic logic is_inverse(input logic [3:0] step);
    return step > 4'd5;
  endfunction

  function automatic logic [1:0] digit_sum(input logic [5:0] digits);
    return digits[5:4] + digits[3:2] + digits[1:0];
  endfunction

  // Bank of address a is (digit sum of a) mod 4, so an item's points sit in the banks rotated by this amount
  function automatic logic [1:0] item_rotation(input logic [3:0] step, input logic [5:0] group);
    if (is_spectral(step)) begin
      return digit_sum({step[0], group[5:1]});
    end
    return digit_sum(group);
  endfunction

  function automatic logic [1:0] item_digit(input logic [3:0] step);
    if (is_forward(step)) begin
      return ~step[1:0];
    end
    return step[1:0] + 2'd2;
  endfunction

  // Word a >> 2 that the item uses in a bank
  function automatic logic [5:0] item_word(input logic [3:0] step, input logic [5:0] group, input logic [1:0] bank);
    logic [1:0] digit;
    logic [5:0] bin;
    digit = bank - item_rotation(step, group);
    bin = {step[0], group[5:1]};
    if (is_spectral(step)) begin
      return {bin[1:0], bin[3:2], bin[5:4]};
    end
    case (item_digit(step))
      2'd0: return group;
      2'd1: return {group[5:2], digit};
      2'd2: return {group[5:4], digit, group[3:2]};
      default: return {digit, group[5:2]};
    endcase
  endfunction

  // A spectral item uses two banks, bins j = 2h and 2h + 1 of its k0
  function automatic logic item_uses_bank(input logic [3:0] step, input logic [5:0] group, input logic [1:0] bank);
    logic [1:0] digit;
    digit = bank - item_rotation(step, group);
    if (is_spectral(step)) begin
      return (digit >> 1) == 2'(group[0]);
    end
    return 1'b1;
  endfunction

  function automatic logic [1:0] item_shift(input logic [3:0] step);
    case (step)
      4'd0, 4'd1: return 2'd2;
      4'd2, 4'd3, 4'd6, 4'd7: return 2'd1;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [15:0] round_saturate(input logic signed [18:0] value, input logic [1:0] shift);
    logic signed [19:0] biased;
    logic signed [19:0] shifted;
    case (shift)
      2'd2: biased = value + 20'sd2;
      2'd1: biased = value + 20'sd1;
      default: biased = 20'(value);
    endcase
    shifted = biased >>> shift;
    if (shifted > 20'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -20'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // Frame parameters
  logic [2:0]  subband_q;
  logic [15:0] number_q;
  logic [5:0]  delay_q;
  logic [23:0] step_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      subband_q <= '0;
    end else if (frame_start) begin
      subband_q <= frame_subband;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      number_q <= frame_number;
      delay_q <= delay_copy[6*frame_subband +: 6];
      step_q <= step_copy[24*frame_subband +: 24];
    end
  end

  assign sb_read_subband = subband_q;
  assign spectral_subband = subband_q;
  assign spectral_step = step_q;

  // Sequencer: sequence_count is the item issued in the next cycle
  logic       sequencing;
  logic [9:0] sequence_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequencing <= 1'b0;
      sequence_count <= '0;
    end else if (frame_start) begin
      sequencing <= 1'b1;
      sequence_count <= '0;
    end else if (sequencing) begin
      sequencing <= sequence_count != 10'(LAST_ITEM);
      sequence_count <= sequence_count + 10'd1;
    end
  end

  logic [3:0] next_step;
  logic [5:0] next_group;

  assign next_step = sequence_count[9:6];
  assign next_group = sequence_count[5:0];

  // Subband window, (192f + 20s - 32 - D + n) mod 512
  logic [2:0] frame_phase;
  logic [8:0] subband_offset;
  logic [8:0] window_start;

  assign frame_phase = number_q[2:0] + {number_q[1:0], 1'b0};
  assign subband_offset = {2'b00, subband_q, 4'b0000} + {4'b0000, subband_q, 2'b00};
  assign window_start = {frame_phase, 6'b000000} + subband_offset - 9'd32 - {3'b000, delay_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_read <= 1'b0;
      sb_read_time <= '0;
    end else begin
      sb_read <= sequencing && next_step == 4'd0;
      if (sequencing) begin
        sb_read_time <= (sequence_count == 10'd0) ? window_start : sb_read_time + 9'd1;
      end
    end
  end

  // Spectral unit start, one cycle ahead of the first spectral bank read
  always_ff @(posedge clk) begin
    if (rst) begin
      spectral_start <= 1'b0;
    end else begin
      spectral_start <= sequencing && sequence_count == 10'd255;
    end
  end

  // Tag pipeline: tag k describes the item issued k cycles ago
  logic       tag_valid [TAGS];
  logic [3:0] tag_step [TAGS];
  logic [5:0] tag_group [TAGS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < TAGS; k++) begin
        tag_valid[k] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= sequencing;
      for (int k = 1; k < TAGS; k++) begin
        tag_valid[k] <= tag_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_step[0] <= next_step;
    tag_group[0] <= next_group;
    for (int k = 1; k < TAGS; k++) begin
      tag_step[k] <= tag_step[k-1];
      tag_group[k] <= tag_group[k-1];
    end
  end

  // Readout of the finished frame after its last write, beat b from word 8 + b of every bank
  logic       readout_active;
  logic [5:0] readout_count;
  logic       last_write;

  assign last_write = tag_valid[13] && tag_step[13] == 4'd9 && tag_group[13] == 6'd63;

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_active <= 1'b0;
      readout_count <= '0;
    end else if (last_write) begin
      readout_active <= 1'b1;
      readout_count <= '0;
    end else if (readout_active) begin
      readout_active <= readout_count != 6'd47;
      readout_count <= readout_count + 6'd1;
    end
  end

  // The sideband is copied before the next frame start can overwrite the frame parameters
  always_ff @(posedge clk) begin
    if (rst) begin
      readout_subband <= '0;
      readout_frame <= '0;
    end else if (sequencing && sequence_count == 10'(LAST_ITEM)) begin
      readout_subband <= subband_q;
      readout_frame <= number_q;
    end
  end

  logic       beat_valid [4];
  logic [5:0] beat_number [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        beat_valid[k] <= 1'b0;
      end
    end else begin
      beat_valid[0] <= readout_active;
      for (int k = 1; k < 4; k++) begin
        beat_valid[k] <= beat_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_number[0] <= readout_count;
    for (int k = 1; k < 4; k++) begin
      beat_number[k] <= beat_number[k-1];
    end
  end

  logic [5:0] beat_word;

  assign beat_word = beat_number[1] + 6'd8;

  // Bank read ports
  logic [3:0]  bank_read_enable;
  logic [5:0]  bank_read_address [4];
  logic [63:0] bank_read_data [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        bank_read_enable[b] <= 1'b0;
      end else if (readout_active) begin
        bank_read_enable[b] <= 1'b1;
      end else begin
        bank_read_enable[b] <= sequencing && next_step != 4'd0 && item_uses_bank(next_step, next_group, 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_read_address[b] <= readout_active ? readout_count + 6'd8 : item_word(next_step, next_group, 2'(b));
    end
  end

  // Read data at the bank pins, upper halves for the readout
  logic [31:0] bank_half_q [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_half_q[b] <= beat_valid[1] ? bank_read_data[b][63:32] : bank_read_data[b][31:0];
    end
  end

  // Lane r of an item is in bank (r + rotation) mod 4
  logic [1:0]  read_rotation;
  logic [31:0] lane_q [4];
  logic [31:0] lane_delay_q [4];

  always_ff @(posedge clk) begin
    read_rotation <= beat_valid[1] ? digit_sum(beat_word) : item_rotation(tag_step[1], tag_group[1]);
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      lane_q[r] <= bank_half_q[2'(r) + read_rotation];
      lane_delay_q[r] <= lane_q[r];
    end
  end

  assign readout_valid = beat_valid[3];
  assign readout_offset = {beat_number[3], 2'b00};

  for (genvar j = 0; j < 4; j++) begin : g_readout
    assign readout_data[32*j +: 32] = lane_q[j];
  end

  // Bins to the spectral unit, bins 2h and 2h + 1 of the item
  assign bin_data = tag_group[4][0] ? {lane_delay_q[3], lane_delay_q[2]} : {lane_delay_q[1], lane_delay_q[0]};

  // Butterfly input: subband points for forward pass 1, bank points for the other forward passes
  logic [31:0] forward_q [4];
  logic        first_pass;

  always_ff @(posedge clk) begin
    first_pass <= tag_valid[3] && tag_step[3] == 4'd0;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (first_pass) begin
        forward_q[r] <= {{2{sb_data[28*r+27]}}, sb_data[28*r+14 +: 14], {2{sb_data[28*r+13]}}, sb_data[28*r +: 14]};
      end else begin
        forward_q[r] <= lane_delay_q[r];
      end
    end
  end

  // Twiddle indices, three cycles before the multipliers: offset 0 for inverse items and 4 for forward items
  logic       twiddle_from_inverse;
  logic [3:0] twiddle_step;
  logic [5:0] twiddle_group;
  logic [7:0] exponent;
  logic [7:0] index_q [1:3];
  logic       conjugate_q;
  logic       unity_q;

  assign twiddle_from_inverse = tag_valid[0] && is_inverse(tag_step[0]);
  assign twiddle_step = twiddle_from_inverse ? tag_step[0] : tag_step[4];
  assign twiddle_group = twiddle_from_inverse ? tag_group[0] : tag_group[4];

  always_comb begin
    case (twiddle_step)
      4'd1, 4'd8: exponent = {2'b00, twiddle_group[3:0], 2'b00};
      4'd2, 4'd7: exponent = {2'b00, twiddle_group[1:0], 4'b0000};
      default: exponent = {2'b00, twiddle_group};
    endcase
  end

  always_ff @(posedge clk) begin
    index_q[1] <= exponent;
    index_q[2] <= {exponent[6:0], 1'b0};
    index_q[3] <= exponent + {exponent[6:0], 1'b0};
    conjugate_q <= twiddle_from_inverse;
    unity_q <= twiddle_step == 4'd3 || twiddle_step == 4'd6;
  end

  // Multipliers: offset 3 for inverse items (bank points), offset 7 for forward items (butterfly outputs)
  logic                multiply_inverse;
  logic [4*19-1:0]     butterfly_re;
  logic [4*19-1:0]     butterfly_im;
  logic signed [17:0]  multiply_re [4];
  logic signed [17:0]  multiply_im [4];
  logic signed [17:0]  pass_re_q [2];
  logic signed [17:0]  pass_im_q [2];
  logic [18:0]         product_re [1:3];
  logic [18:0]         product_im [1:3];
  logic signed [15:0]  lane_re [4];
  logic signed [15:0]  lane_im [4];

  always_ff @(posedge clk) begin
    multiply_inverse <= tag_valid[2] && is_inverse(tag_step[2]);
  end

  for (genvar r = 0; r < 4; r++) begin : g_multiply_input
    assign lane_re[r] = lane_q[r][31:16];
    assign lane_im[r] = lane_q[r][15:0];
    assign multiply_re[r] = multiply_inverse ? 18'(lane_re[r]) : butterfly_re[19*r +: 18];
    assign multiply_im[r] = multiply_inverse ? 18'(lane_im[r]) : butterfly_im[19*r +: 18];
  end

  always_ff @(posedge clk) begin
    pass_re_q[0] <= multiply_re[0];
    pass_im_q[0] <= multiply_im[0];
    pass_re_q[1] <= pass_re_q[0];
    pass_im_q[1] <= pass_im_q[0];
  end

  for (genvar q = 1; q < 4; q++) begin : g_multiplier
    logic [16:0] factor_re;
    logic [16:0] factor_im;

    twiddle_lookup u_twiddle (
      .clk(clk),
      .index(index_q[q]),
      .conjugate(conjugate_q),
      .unity(unity_q),
      .factor_re(factor_re),
      .factor_im(factor_im)
    );

    complex_multiplier #(
      .DATA_WIDTH(18),
      .FACTOR_WIDTH(17),
      .PRODUCT_WIDTH(19)
    ) u_multiplier (
      .clk(clk),
      .data_re(multiply_re[q]),
      .data_im(multiply_im[q]),
      .factor_re(factor_re),
      .factor_im(factor_im),
      .product_re(product_re[q]),
      .product_im(product_im[q])
    );
  end

  // Butterfly at offset 5 for both directions
  logic            butterfly_inverse;
  logic [4*17-1:0] butterfly_in_re;
  logic [4*17-1:0] butterfly_in_im;
  logic signed [15:0] forward_re [4];
  logic signed [15:0] forward_im [4];

  always_ff @(posedge clk) begin
    butterfly_inverse <= tag_valid[4] && is_inverse(tag_step[4]);
  end

  for (genvar r = 0; r < 4; r++) begin : g_butterfly_input
    assign forward_re[r] = forward_q[r][31:16];
    assign forward_im[r] = forward_q[r][15:0];
    if (r == 0) begin : g_direct
      assign butterfly_in_re[0 +: 17] = butterfly_inverse ? pass_re_q[1][16:0] : 17'(forward_re[0]);
      assign butterfly_in_im[0 +: 17] = butterfly_inverse ? pass_im_q[1][16:0] : 17'(forward_im[0]);
    end else begin : g_product
      assign butterfly_in_re[17*r +: 17] = butterfly_inverse ? product_re[r][16:0] : 17'(forward_re[r]);
      assign butterfly_in_im[17*r +: 17] = butterfly_inverse ? product_im[r][16:0] : 17'(forward_im[r]);
    end
  end

  radix4_butterfly #(
    .WIDTH(17)
  ) u_butterfly (
    .clk(clk),
    .inverse(butterfly_inverse),
    .in_re(butterfly_in_re),
    .in_im(butterfly_in_im),
    .out_re(butterfly_re),
    .out_im(butterfly_im)
  );

  // Rounding: offset 7 for inverse items (butterfly outputs), offset 9 for forward items (products)
  logic               round_inverse;
  logic [1:0]         round_shift;
  logic signed [18:0] round_re [4];
  logic signed [18:0] round_im [4];
  logic [31:0]        rounded_q [4];

  always_ff @(posedge clk) begin
    round_inverse <= tag_valid[6] && is_inverse(tag_step[6]);
    round_shift <= (tag_valid[6] && is_inverse(tag_step[6])) ? item_shift(tag_step[6]) : item_shift(tag_step[8]);
  end

  for (genvar r = 0; r < 4; r++) begin : g_round_input
    if (r == 0) begin : g_direct
      assign round_re[0] = round_inverse ? butterfly_re[0 +: 19] : 19'(pass_re_q[1]);
      assign round_im[0] = round_inverse ? butterfly_im[0 +: 19] : 19'(pass_im_q[1]);
    end else begin : g_product
      assign round_re[r] = round_inverse ? butterfly_re[19*r +: 19] : product_re[r];
      assign round_im[r] = round_inverse ? butterfly_im[19*r +: 19] : product_im[r];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      rounded_q[r] <= {round_saturate(round_re[r], round_shift), round_saturate(round_im[r], round_shift)};
    end
  end

  // Padding to the common write latency
  // Inverse items and spectral bins enter at the head of the chain, and forward items two stages later.
  logic [31:0] delay_q9 [4];
  logic [31:0] delay_q10 [4];
  logic [31:0] delay_q11 [4];
  logic [31:0] delay_q12 [4];
  logic [31:0] delay_q13 [4];
  logic        spectral_join;
  logic        forward_join;

  always_ff @(posedge clk) begin
    spectral_join <= tag_valid[7] && is_spectral(tag_step[7]);
    forward_join <= tag_valid[9] && is_forward(tag_step[9]);
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      delay_q9[r] <= spectral_join ? rotated_data[32*(r%2) +: 32] : rounded_q[r];
      delay_q10[r] <= delay_q9[r];
      delay_q11[r] <= forward_join ? rounded_q[r] : delay_q10[r];
      delay_q12[r] <= delay_q11[r];
      delay_q13[r] <= delay_q12[r];
    end
  end

  // Bank write ports, the upper halves for the last inverse pass
  logic [3:0]  bank_write_enable;
  logic [5:0]  bank_write_address [4];
  logic [31:0] bank_write_data [4];
  logic        bank_write_upper;
  logic [1:0]  write_rotation;

  assign write_rotation = item_rotation(tag_step[13], tag_group[13]);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        bank_write_enable[b] <= 1'b0;
      end else begin
        bank_write_enable[b] <= tag_valid[13] && item_uses_bank(tag_step[13], tag_group[13], 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_write_address[b] <= item_word(tag_step[13], tag_group[13], 2'(b));
      bank_write_data[b] <= delay_q13[2'(b) - write_rotation];
    end
    bank_write_upper <= tag_step[13] == 4'd9;
  end

  // One item per shared stage and bank port
  // Forward and inverse items reach the twiddle tables, multipliers and rounding at different offsets, and a
  // second claimant would take the stage, so its item would write a bank with another item's data. A check
  // fails only on a known collision out of reset, because the stage registers are unknown until reset acts.
  logic twiddle_collision;
  logic multiplier_collision;
  logic rounding_collision;
  logic bank_read_collision;

  assign twiddle_collision = twiddle_from_inverse && tag_valid[4] && is_forward(tag_step[4]);
  assign multiplier_collision = multiply_inverse && tag_valid[7] && is_forward(tag_step[7]);
  assign rounding_collision = round_inverse && tag_valid[9] && is_forward(tag_step[9]);
  assign bank_read_collision = readout_active && sequencing && next_step != 4'd0;

  always_ff @(posedge clk) begin
    twiddle_one_item: assert (!(rst === 1'b0 && twiddle_collision === 1'b1));
    multiplier_one_item: assert (!(rst === 1'b0 && multiplier_collision === 1'b1));
    rounding_one_item: assert (!(rst === 1'b0 && rounding_collision === 1'b1));
    bank_read_one_item: assert (!(rst === 1'b0 && bank_read_collision === 1'b1));
  end

  // Working banks
  logic [63:0] write_mask;

  assign write_mask = bank_write_upper ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  regfile_64x64 u_bank0 (
    .clk(clk),
    .write_enable(bank_write_enable[0]),
    .write_address(bank_write_address[0]),
    .write_data({bank_write_data[0], bank_write_data[0]}),
    .write_mask(write_mask),
    .read_enable(bank_read_enable[0]),
    .read_address(bank_read_address[0]),
    .read_data(bank_read_data[0])
  );

  regfile_64x64 u_bank1 (
    .clk(clk),
    .write_enable(bank_write_enable[1]),
    .write_address(bank_write_address[1]),
    .write_data({bank_write_data[1], bank_write_data[1]}),
    .write_mask(write_mask),
    .read_enable(bank_read_enable[1]),
    .read_address(bank_read_address[1]),
    .read_data(bank_read_data[1])
  );

  regfile_64x64 u_bank2 (
    .clk(clk),
    .write_enable(bank_write_enable[2]),
    .write_address(bank_write_address[2]),
    .write_data({bank_write_data[2], bank_write_data[2]}),
    .write_mask(write_mask),
    .read_enable(bank_read_enable[2]),
    .read_address(bank_read_address[2]),
    .read_data(bank_read_data[2])
  );

  regfile_64x64 u_bank3 (
    .clk(clk),
    .write_enable(bank_write_enable[3]),
    .write_address(bank_write_address[3]),
    .write_data({bank_write_data[3], bank_write_data[3]}),
    .write_mask(write_mask),
    .read_enable(bank_read_enable[3]),
    .read_address(bank_read_address[3]),
    .read_data(bank_read_data[3])
  );

endmodule
