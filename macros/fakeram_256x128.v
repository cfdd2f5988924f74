// Behavioural model of fakeram_256x128 for simulation: a write stores the word, every access reads the old word
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg  [127:0] rd_out;
  input  wire [7:0]   addr_in;
  input  wire         we_in;
  input  wire [127:0] wd_in;
  input  wire         clk;
  input  wire         ce_in;

  reg [127:0] mem [0:255];

  // The macro drives no defined word while it is idle
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
