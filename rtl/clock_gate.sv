// Regional clock gate: enable flop on the free clock, then the kit's gating cell
module clock_gate (
  input  logic clk,
  input  logic enable_next,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_q;

  always_ff @(posedge clk) begin
    enable_q <= enable_next;
  end

  ICGx4_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable_q),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
