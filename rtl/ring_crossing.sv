// Ring crossing: one word at a time from clk_ring to clk_core by a toggle handshake. The ring side holds the
// word and flips its request, the core side takes the word once the flip has passed its synchronizer, carries
// it out (a copy update at once, a chirp access through the spectral unit) and flips its acknowledge, and the
// ring side then takes the chirp answer and is free for the next word. Each side is held in reset while
// either side is, so both toggles restart from 0 together.
module ring_crossing (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst,
  output logic        ring_side_reset,
  input  logic        send_valid,
  input  logic [2:0]  send_op,
  input  logic [10:0] send_address,
  input  logic [23:0] send_data,
  input  logic [2:0]  send_tag,
  output logic        send_ready,
  output logic        done_valid,
  output logic [2:0]  done_tag,
  output logic [15:0] done_data,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        copy_write,
  output logic        map_final,
  output logic [4:0]  copy_address,
  output logic [23:0] copy_data,
  output logic        chirp_request,
  output logic        chirp_write,
  output logic [10:0] chirp_index,
  output logic [15:0] chirp_wdata,
  output logic        chirp_pending,
  input  logic        chirp_done,
  input  logic [15:0] chirp_rdata
);

  localparam logic [2:0] OP_COPY = 3'd1;
  localparam logic [2:0] OP_FINAL = 3'd2;
  localparam logic [2:0] OP_CHIRP_WRITE = 3'd3;
  localparam logic [2:0] OP_CHIRP_READ = 3'd4;

  // Word: operation, address, data
  localparam int WORD = 38;

  // Resets seen across
  logic core_rst_at_ring;
  logic ring_rst_at_core;
  logic core_side_reset;

  sync_bit core_reset_meta (
    .clk(ring_clk),
    .d(core_rst),
    .q(core_rst_at_ring)
  );

  sync_bit ring_reset_meta (
    .clk(core_clk),
    .d(ring_rst),
    .q(ring_rst_at_core)
  );

  assign ring_side_reset = ring_rst || core_rst_at_ring;
  assign core_side_reset = core_rst || ring_rst_at_core;

  // Ring side
  logic            ring_request;
  logic [WORD-1:0] ring_value;
  logic [2:0]      ring_tag;
  logic            core_ack;
  logic            ack_at_ring;
  logic            ack_seen;
  logic [15:0]     core_answer;
  logic [15:0]     ring_answer;

  sync_bit ack_meta (
    .clk(ring_clk),
    .d(core_ack),
    .q(ack_at_ring)
  );

  assign send_ready = ack_at_ring == ring_request && !ring_side_reset;

  // The reset word is no operation: a core side that is a few cycles late into reset may still take it
  always_ff @(posedge ring_clk) begin
    if (ring_side_reset) begin
      ring_request <= 1'b0;
      ring_value <= '0;
      ring_tag <= 3'd0;
    end else if (send_valid && send_ready) begin
      ring_request <= ~ring_request;
      ring_value <= {send_op, send_address, send_data};
      ring_tag <= send_tag;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_side_reset) begin
      ack_seen <= 1'b0;
      done_valid <= 1'b0;
      done_tag <= 3'd0;
    end else begin
      ack_seen <= ack_at_ring;
      done_valid <= ack_at_ring != ack_seen;
      if (ack_at_ring != ack_seen) begin
        done_tag <= ring_tag;
      end
    end
  end

  // The core's answer has been still since its acknowledge flipped
  always_ff @(posedge ring_clk) begin
    if (ack_at_ring != ack_seen) begin
      ring_answer <= core_answer;
    end
  end

  assign done_data = ring_answer;

  // Core side
  logic            request_at_core;
  logic            request_seen;
  logic            start;
  logic [WORD-1:0] core_value;
  logic [2:0]      core_op;
  logic            take;

  sync_bit req_meta (
    .clk(core_clk),
    .d(ring_request),
    .q(request_at_core)
  );

  assign core_op = core_value[WORD-1 -: 3];
  assign take = request_at_core != request_seen && !start && !chirp_request && !core_side_reset;

  // The ring's word has been still since its request flipped
  always_ff @(posedge core_clk) begin
    if (take) begin
      core_value <= ring_value;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_side_reset) begin
      request_seen <= 1'b0;
      start <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      start <= take;
      if (take) begin
        request_seen <= request_at_core;
      end
      if (start && core_op != OP_CHIRP_WRITE && core_op != OP_CHIRP_READ) begin
        core_ack <= request_seen;
      end
      if (chirp_request && chirp_done) begin
        core_ack <= request_seen;
      end
    end
  end

  // A chirp access runs to its end even if the ring side goes into reset, since the spectral unit owns it
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      chirp_request <= 1'b0;
      core_answer <= 16'd0;
    end else begin
      if (start && !core_side_reset && (core_op == OP_CHIRP_WRITE || core_op == OP_CHIRP_READ)) begin
        chirp_request <= 1'b1;
      end
      if (chirp_request && chirp_done) begin
        chirp_request <= 1'b0;
        core_answer <= chirp_rdata;
      end
    end
  end

  assign copy_write = start && core_op == OP_COPY && !core_side_reset;
  assign map_final = start && core_op == OP_FINAL && !core_side_reset;
  assign copy_address = core_value[28:24];
  assign copy_data = core_value[23:0];
  assign chirp_write = core_op == OP_CHIRP_WRITE;
  assign chirp_index = core_value[34:24];
  assign chirp_wdata = core_value[15:0];
  assign chirp_pending = chirp_request;

endmodule
