// Behavioural model of fakeregfile_32x46 for simulation: masked writes, reads of the old word
module fakeregfile_32x46 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  wdata_in,
  wmask_in,
  waddr_in,
  wen_in,
  wclk
);

  output reg  [45:0] rdata_out;
  input  wire [4:0]  raddr_in;
  input  wire        ren_in;
  input  wire        rclk;
  input  wire [45:0] wdata_in;
  input  wire [45:0] wmask_in;
  input  wire [4:0]  waddr_in;
  input  wire        wen_in;
  input  wire        wclk;

  reg [45:0] mem [0:31];

  // A mask bit of 1 writes its data bit
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  // The read port drives no defined word while it is idle
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {46{1'bx}};
  end

endmodule
