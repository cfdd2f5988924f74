// Circular buffer of 512 samples for each subband in four single-port macros, 64 time steps a block.
// Each vector from the DFT enters a four-vector queue and leaves as two words (subbands 0 to 3, then
// 4 to 7) written to macro (t >> 6) mod 4. An engine read takes the four points t + 64q from the four
// macros in one cycle and always goes first, so queued writes wait for a cycle without a read.

module subband_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         subband_valid,
  input  logic [223:0] subband_samples,
  output logic         vector_written,
  input  logic         sb_read,
  input  logic [2:0]   sb_read_subband,
  input  logic [8:0]   sb_read_time,
  output logic [111:0] sb_data
);

  localparam int LANE_WIDTH = 28;
  localparam int WORD_WIDTH = 4 * LANE_WIDTH;

  // Write queue of four vectors, emptied a word at a time
  logic [223:0] queue [4];
  logic [2:0]   queue_in;
  logic [3:0]   queue_out;
  logic [8:0]   write_time;
  logic         queue_empty;
  logic         write_go;
  logic         write_second;

  assign queue_empty = queue_out[3:1] == queue_in;
  assign write_go = ~queue_empty & ~sb_read;
  assign write_second = queue_out[0];

  always_ff @(posedge clk) begin
    if (subband_valid) begin
      queue[queue_in[1:0]] <= subband_samples;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_in <= '0;
      queue_out <= '0;
      write_time <= '0;
    end else begin
      if (subband_valid) begin
        queue_in <= queue_in + 1'b1;
      end
      if (write_go) begin
        queue_out <= queue_out + 1'b1;
        if (write_second) begin
          write_time <= write_time + 1'b1;
        end
      end
    end
  end

  // Macro pins, with the write flag and data shared by all four
  logic [7:0]            ram_address [4];
  logic                  ram_enable [4];
  logic                  ram_write;
  logic [WORD_WIDTH-1:0] ram_write_data;
  logic [127:0]          ram_read_data [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        ram_enable[i] <= 1'b0;
      end else begin
        ram_enable[i] <= sb_read | (write_go & write_time[7:6] == 2'(i));
      end
    end
  end

  // Point q of a read lies in macro (q + (t >> 6)) mod 4 and past time 255 in the other half
  always_ff @(posedge clk) begin
    ram_write <= ~sb_read;
    for (int i = 0; i < 4; i++) begin
      if (sb_read) begin
        ram_address[i] <= {sb_read_subband[2], sb_read_time[8] ^ (2'(i) < sb_read_time[7:6]), sb_read_time[5:0]};
      end else begin
        ram_address[i] <= {write_second, write_time[8], write_time[5:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      ram_write_data <= write_second ? queue[queue_out[2:1]][223:112] : queue[queue_out[2:1]][111:0];
    end
  end

  sram_256x128 u_ram0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write),
    .address    (ram_address[0]),
    .write_data ({16'd0, ram_write_data}),
    .read_data  (ram_read_data[0])
  );

  sram_256x128 u_ram1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write),
    .address    (ram_address[1]),
    .write_data ({16'd0, ram_write_data}),
    .read_data  (ram_read_data[1])
  );

  sram_256x128 u_ram2 (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (ram_write),
    .address    (ram_address[2]),
    .write_data ({16'd0, ram_write_data}),
    .read_data  (ram_read_data[2])
  );

  sram_256x128 u_ram3 (
    .clk        (clk),
    .enable     (ram_enable[3]),
    .write      (ram_write),
    .address    (ram_address[3]),
    .write_data ({16'd0, ram_write_data}),
    .read_data  (ram_read_data[3])
  );

  // A vector is in the macros once the write of its second word has been at the pins
  logic second_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_written <= 1'b0;
      vector_written <= 1'b0;
    end else begin
      second_written <= write_go & write_second;
      vector_written <= second_written;
    end
  end

  // Lane select at each macro, then the bus register in point order
  logic [1:0]            lane_pins;
  logic [1:0]            lane_data;
  logic [1:0]            block_pins;
  logic [1:0]            block_data;
  logic [1:0]            block_lanes;
  logic [LANE_WIDTH-1:0] lane [4];

  always_ff @(posedge clk) begin
    lane_pins <= sb_read_subband[1:0];
    lane_data <= lane_pins;
    block_pins <= sb_read_time[7:6];
    block_data <= block_pins;
    block_lanes <= block_data;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      lane[i] <= ram_read_data[i][LANE_WIDTH * lane_data +: LANE_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      sb_data[LANE_WIDTH * q +: LANE_WIDTH] <= lane[2'(block_lanes + 2'(q))];
    end
  end

endmodule
