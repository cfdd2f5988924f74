// Sample FIFO from clk_smp to clk_core, 32 words in a register file macro.
// Each side keeps a binary pointer and its Gray copy, and the Gray copies cross through two-flop
// synchronizers to make the full and empty flags. The read side prefetches the head word into fifo_word.
// Each side is held in reset while either side is, and a sample lost to a full FIFO leaves a gap mark
// on the next word written.

module sample_fifo (
  input  logic        write_clk,
  input  logic        smp_rst,
  input  logic        sample_valid,
  input  logic [24:0] sample_word,
  output logic        overflow,
  input  logic        read_clk,
  input  logic        core_rst,
  output logic [25:0] fifo_word,
  output logic        fifo_valid,
  input  logic        fifo_pop,
  output logic        smp_in_reset
);

  localparam logic [45:0] WORD_MASK = {20'd0, {26{1'b1}}};

  logic       core_rst_at_smp;
  logic       write_hold;
  logic       read_hold;
  logic       full;
  logic       empty;
  logic       write_enable;
  logic       drop;
  logic       gap_pending;
  logic [4:0] write_address;
  logic [5:0] write_gray;
  logic [5:0] write_gray_at_core;
  logic [4:0] read_address;
  logic [5:0] read_gray;
  logic [5:0] read_gray_at_smp;
  logic       read_issue;
  logic       read_pending;
  // Bits 45:26 of the macro are never written
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Reset of each side as seen by the other
  sync_bit u_core_reset_sync (
    .clk (write_clk),
    .d   (core_rst),
    .q   (core_rst_at_smp)
  );

  sync_bit u_smp_reset_sync (
    .clk (read_clk),
    .d   (smp_rst),
    .q   (smp_in_reset)
  );

  assign write_hold = smp_rst | core_rst_at_smp;
  assign read_hold = core_rst | smp_in_reset;

  // Pointer crossings
  for (genvar i = 0; i < 6; i++) begin : g_cross
    sync_bit u_read_gray_sync (
      .clk (write_clk),
      .d   (read_gray[i]),
      .q   (read_gray_at_smp[i])
    );

    sync_bit u_write_gray_sync (
      .clk (read_clk),
      .d   (write_gray[i]),
      .q   (write_gray_at_core[i])
    );
  end

  // Write side
  assign full = write_gray == {~read_gray_at_smp[5:4], read_gray_at_smp[3:0]};
  assign write_enable = sample_valid & ~full & ~write_hold;
  assign drop = sample_valid & full & ~write_hold;

  gray_pointer #(
    .WIDTH (6)
  ) u_write_pointer (
    .clk     (write_clk),
    .rst     (write_hold),
    .advance (write_enable),
    .address (write_address),
    .gray    (write_gray)
  );

  always_ff @(posedge write_clk) begin
    if (write_hold) begin
      gap_pending <= 1'b0;
    end else if (drop) begin
      gap_pending <= 1'b1;
    end else if (write_enable) begin
      gap_pending <= 1'b0;
    end
  end

  always_ff @(posedge write_clk) begin
    if (smp_rst) begin
      overflow <= 1'b0;
    end else if (drop) begin
      overflow <= 1'b1;
    end
  end

  // Storage
  regfile_32x46 u_ram (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({20'd0, gap_pending, sample_word}),
    .write_mask    (WORD_MASK),
    .read_clk      (read_clk),
    .read_enable   (read_issue),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Read side, one macro read to refill the head register after each pop
  assign empty = read_gray == write_gray_at_core;
  assign read_issue = ~empty & ~read_pending & (~fifo_valid | fifo_pop) & ~read_hold;

  gray_pointer #(
    .WIDTH (6)
  ) u_read_pointer (
    .clk     (read_clk),
    .rst     (read_hold),
    .advance (read_issue),
    .address (read_address),
    .gray    (read_gray)
  );

  always_ff @(posedge read_clk) begin
    if (read_hold) begin
      read_pending <= 1'b0;
      fifo_valid <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (read_pending) begin
        fifo_valid <= 1'b1;
      end else if (fifo_pop) begin
        fifo_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_pending) begin
      fifo_word <= read_data[25:0];
    end
  end

endmodule
