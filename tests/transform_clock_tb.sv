`timescale 1ns/1ps

// Transform clock activity over the sustained workload of the slice testbench
module transform_clock_tb;

  dedispersion_slice_tb bench ();

  logic transform_clock;

`ifdef NETLIST
  assign transform_clock = bench.dut.\u_gate_transform/u_icg .GCLK;
`else
  assign transform_clock = bench.dut.u_gate_transform.gated_clk;
`endif

  logic        toggled;
  logic        counting;
  int unsigned core_cycles;
  int unsigned clock_cycles;
  int unsigned frame_sets;
  int unsigned window_core_cycles;
  int unsigned window_clock_cycles;

  initial begin
    toggled = 1'b0;
    counting = 1'b0;
    core_cycles = 0;
    clock_cycles = 0;
    frame_sets = 0;
    window_core_cycles = 0;
    window_clock_cycles = 0;
  end

  always @(posedge transform_clock)
    toggled = 1'b1;

  // The window runs from the first beat of subband 0 of frame 1 to the first beat of subband 0 of the last
  // frame, so it holds whole frame sets. Both clocks rise on one edge, so a cycle is judged half a period later.
  always @(negedge bench.clk_core) begin
    if (bench.out_valid === 1'b1 && bench.out_offset === 8'd0 && bench.out_subband === 3'd0) begin
      if (counting) begin
        frame_sets++;
        window_core_cycles = core_cycles;
        window_clock_cycles = clock_cycles;
      end
      counting = 1'b1;
    end
    if (counting) begin
      core_cycles++;
      if (toggled)
        clock_cycles++;
    end
    toggled = 1'b0;
  end

  final
    $display("TRANSFORM CLOCK %0d of %0d core cycles over %0d frame sets", window_clock_cycles, window_core_cycles,
             frame_sets);

endmodule
