// Reset synchronizer: the pin passes two flops, and the domain resets synchronously while their output is low
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst
);

  logic pin_meta;
  logic pin_sync;

  always_ff @(posedge clk) begin
    pin_meta <= rst_async_n;
    pin_sync <= pin_meta;
  end

  assign rst = ~pin_sync;

endmodule
