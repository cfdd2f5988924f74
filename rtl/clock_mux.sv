// Scan clock mux at a clock pin
module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_select;

  // The kit has no mux cell, so an AND-OR cell with an inverted select stands in. scan_mode is static, so the
  // mux never switches while a clock runs.
  INVx2_ASAP7_75t_R u_select (
    .A(scan_mode),
    .Y(func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_func),
    .A2(func_select),
    .B1(clk_scan),
    .B2(scan_mode),
    .Y(clk_out)
  );

endmodule
