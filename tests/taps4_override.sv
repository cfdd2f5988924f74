// The slice at TAPS 4 under the testbench, as a second top
module taps_override;
  defparam dedispersion_slice_tb.dut.TAPS = 4;
endmodule
