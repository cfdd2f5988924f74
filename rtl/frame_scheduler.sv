// Frame scheduler: holds the data path in reset after every trigger, counts the vectors written to the subband
// RAMs and starts the frames (f, 0) .. (f, 7) in turn, each once its newest vector is in and at least 640 cycles
// after the previous start. It also drives the four regional clock gates one cycle ahead of the cycles that
// their logic needs, all of them on while the data path is in reset.
module frame_scheduler (
  input  logic        clk,
  input  logic        rst,

  // Triggers and progress of the data path
  input  logic        vector_written,
  input  logic        restart_request,
  input  logic        sync_error_pulse,
  input  logic        locked,
  input  logic        smp_in_reset,
  input  logic        chirp_pending,
  input  logic        chirp_clearing,
  input  logic        enable_copy,
  input  logic        map_valid,

  output logic        dp_reset,
  output logic        stream_enable,
  output logic        frame_start,
  output logic [2:0]  frame_subband,
  output logic [15:0] frame_number,

  // Gate enables, one cycle ahead
  output logic        pfb_enable,
  output logic        subband_enable,
  output logic        transform_enable,
  output logic        output_enable,

  // Status for the register map
  output logic        status_sync_error,
  output logic        status_locked
);

  // Vectors that the next frame needs, less one, after a restart: frame (1, 0) waits for vector 416
  localparam logic signed [10:0] FIRST_NEED = -11'sd417;
  localparam logic [9:0] IDLE = 10'd1023;
  localparam logic [9:0] LAUNCH_GAP = 10'd638;
  localparam logic [9:0] TRANSFORM_TAIL = 10'd768;
  localparam logic [9:0] OUTPUT_OPEN = 10'd630;
  localparam logic [7:0] OUTPUT_LENGTH = 8'd137;

  // Data-path reset: at least 8 cycles after the last trigger
  logic       trigger;
  logic [2:0] hold;

  assign trigger = smp_in_reset || !enable_copy || !map_valid || restart_request;

  always_ff @(posedge clk) begin
    if (rst || trigger) begin
      dp_reset <= 1'b1;
      hold <= 3'd7;
    end else if (hold != 3'd0) begin
      hold <= hold - 3'd1;
    end else begin
      dp_reset <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_enable <= 1'b0;
      status_sync_error <= 1'b0;
      status_locked <= 1'b0;
    end else begin
      stream_enable <= enable_copy && map_valid;
      status_locked <= locked;
      if (sync_error_pulse) begin
        status_sync_error <= 1'b1;
      end
    end
  end

  // Frame starts
  // ahead is the number of vectors in the RAMs beyond those that the next frame needs, less one. The need
  // rises by 19 after subband 0, by 20 after subbands 1 to 6 and by 53 after subband 7, 192 a frame set.
  logic signed [10:0] ahead;
  logic signed [10:0] need_step;
  logic [9:0]  since_start;
  logic        launch_gap_passed;
  logic        launch;
  logic        pre_start;
  logic [2:0]  next_subband;
  logic [15:0] next_number;
  logic [7:0]  output_remaining;

  assign launch = !dp_reset && !pre_start && !ahead[10] && launch_gap_passed;

  always_comb begin
    if (next_subband == 3'd0) begin
      need_step = 11'sd19;
    end else if (next_subband == 3'd7) begin
      need_step = 11'sd53;
    end else begin
      need_step = 11'sd20;
    end
  end

  always_ff @(posedge clk) begin
    if (dp_reset) begin
      ahead <= FIRST_NEED;
      pre_start <= 1'b0;
      frame_start <= 1'b0;
      frame_subband <= 3'd0;
      frame_number <= 16'd0;
      next_subband <= 3'd0;
      next_number <= 16'd1;
      since_start <= IDLE;
      launch_gap_passed <= 1'b1;
    end else begin
      ahead <= ahead + (vector_written ? 11'sd1 : 11'sd0) - (launch ? need_step : 11'sd0);
      pre_start <= launch;
      frame_start <= pre_start;

      if (pre_start) begin
        frame_subband <= next_subband;
        frame_number <= next_number;
        next_subband <= next_subband + 3'd1;
        if (next_subband == 3'd7) begin
          next_number <= next_number + 16'd1;
        end
      end

      // Cycles since the last frame start, so since_start is 0 in the cycle of frame_start
      if (pre_start) begin
        since_start <= 10'd0;
      end else if (since_start != IDLE) begin
        since_start <= since_start + 10'd1;
      end
      launch_gap_passed <= !pre_start && (since_start >= LAUNCH_GAP - 10'd1);
    end
  end

  // Output window: gated edges 632 to 768 cycles after each frame start
  always_ff @(posedge clk) begin
    if (dp_reset) begin
      output_remaining <= 8'd0;
    end else if (since_start == OUTPUT_OPEN) begin
      output_remaining <= OUTPUT_LENGTH;
    end else if (output_remaining != 8'd0) begin
      output_remaining <= output_remaining - 8'd1;
    end
  end

  // Gate enables, all on from the first cycle of a core reset
  logic any_reset;

  assign any_reset = rst || dp_reset;
  assign pfb_enable = any_reset || stream_enable;
  assign subband_enable = any_reset || stream_enable;
  assign transform_enable = any_reset || pre_start || since_start < TRANSFORM_TAIL || chirp_pending || chirp_clearing;
  assign output_enable = any_reset || output_remaining != 8'd0;

endmodule
