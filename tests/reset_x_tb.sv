`timescale 1ns/1ps

// Four-state reset run of the slice from an unknown start
module reset_x_tb;

  localparam real CORE_PERIOD = 0.9765625;
  localparam real SMP_PERIOD = 3.90625;
  localparam real RING_PERIOD = 10.0;
  localparam real RESET_NS = 80.0;
  localparam int FIRST_CYCLES = 24000;
  localparam int LATER_CYCLES = 3000;
  localparam int FRAME_SET = 1536;

  logic         clk_core;
  logic         rst_core_n;
  logic         clk_smp;
  logic         rst_smp_n;
  logic [23:0]  smp_data;
  logic         smp_valid;
  logic         smp_sync;
  logic [127:0] out_data;
  logic         out_valid;
  logic [2:0]   out_subband;
  logic [15:0]  out_frame;
  logic [7:0]   out_offset;
  logic         clk_ring;
  logic         rst_ring_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         clk_scan;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  dedispersion_slice dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_sync       (smp_sync),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_subband    (out_subband),
    .out_frame      (out_frame),
    .out_offset     (out_offset),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .clk_scan       (clk_scan),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  logic armed;
  int   unknown_cycles;
  int   core_cycles;
  int   checked_core;
  int   checked_ring;
  int   sample_count;
  int   bursts;

  // Clocks, at unrelated phases
  initial begin
    clk_core = 1'b0;
    #0.31;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_smp = 1'b0;
    #1.17;
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    clk_ring = 1'b0;
    #3.7;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  always @(posedge clk_core)
    core_cycles++;

  // Samples on every clk_smp edge, with a sync mark every frame set
  always @(negedge clk_smp) begin
    smp_valid <= 1'b1;
    smp_data <= 24'($urandom());
    smp_sync <= (sample_count % FRAME_SET) == 0;
    sample_count++;
  end

  // Control outputs, judged half a period after their clock edge
  always @(negedge clk_core) begin
    if (armed) begin
      checked_core++;
      if ($isunknown({out_valid, out_subband, out_frame, out_offset, scan_out})) begin
        unknown_cycles++;
        if (unknown_cycles <= 10)
          $display("%0.1f ns: unknown core output: out_valid %b out_subband %b out_frame %b out_offset %b scan_out %b",
                   $realtime, out_valid, out_subband, out_frame, out_offset, scan_out);
      end
      if (out_valid === 1'b1 && out_offset === 8'd0)
        bursts++;
    end
  end

  always @(negedge clk_ring) begin
    if (armed) begin
      checked_ring++;
      if ($isunknown({ring_out_valid, ring_out_data})) begin
        unknown_cycles++;
        if (unknown_cycles <= 10)
          $display("%0.1f ns: unknown ring output: ring_out_valid %b ring_out_data %b", $realtime, ring_out_valid,
                   ring_out_data);
      end
    end
  end

  // Ring messages: seven bytes on consecutive cycles
  task automatic send_message(input logic [7:0] header, input logic [15:0] address, input logic [31:0] data);
    logic [7:0] bytes [0:6];
    bytes = '{header, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int i = 0; i < 7; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom());
  endtask

  // CONTROL.enable, the delays and a STATUS read, again and again, so that every reset meets traffic
  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    @(posedge rst_ring_n);
    repeat (3)
      @(posedge clk_ring);
    forever begin
      send_message(8'h00, 16'h0000, 32'h1);
      for (int s = 0; s < 8; s++)
        send_message(8'h00, 16'h0008 + 16'(s), 32'(5 * s));
      send_message(8'h40, 16'h0001, 32'h0);
      send_message(8'h03, 16'h0000, 32'h0);
      send_message(8'h00, 16'h0850, 32'h1234);
      repeat (20)
        @(negedge clk_ring);
    end
  end

  task automatic wait_release();
    int start;
    start = core_cycles;
    repeat (3)
      @(posedge clk_ring);
    @(posedge clk_core);
    $display("%0.1f ns: checking from %0d core cycles after the release", $realtime, core_cycles - start);
  endtask

  task automatic pulse(input int which);
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_smp_n = 1'b0;
      default: rst_ring_n = 1'b0;
    endcase
    #(RESET_NS);
    case (which)
      0: rst_core_n = 1'b1;
      1: rst_smp_n = 1'b1;
      default: rst_ring_n = 1'b1;
    endcase
  endtask

  initial begin
    armed = 1'b0;
    unknown_cycles = 0;
    core_cycles = 0;
    checked_core = 0;
    checked_ring = 0;
    sample_count = 0;
    bursts = 0;
    clk_scan = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    smp_valid = 1'b0;
    smp_sync = 1'b0;
    smp_data = '0;

    // All three resets together, at the minimum length
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_release();
    armed = 1'b1;
    repeat (FIRST_CYCLES)
      @(posedge clk_core);
    $display("%0.1f ns: all resets together: %0d bursts", $realtime, bursts);

    // Each reset alone, with the checks left on through the pulse
    for (int which = 0; which < 3; which++) begin
      pulse(which);
      wait_release();
      repeat (LATER_CYCLES)
        @(posedge clk_core);
      $display("%0.1f ns: %s reset alone done", $realtime, which == 0 ? "core" : which == 1 ? "sample" : "ring");
    end

    $display("%0d core and %0d ring cycles checked, %0d bursts", checked_core, checked_ring, bursts);
    $display("FIGURE reset_x_unknown_cycles %0d", unknown_cycles);
    if (checked_core == 0 || checked_ring == 0 || unknown_cycles != 0)
      $display("RESET X FAIL");
    else
      $display("RESET X PASS");
    $finish;
  end

endmodule
