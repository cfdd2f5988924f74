// FIFO pointer with a registered Gray copy for the other clock domain

module gray_pointer #(
  parameter int WIDTH = 6
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             advance,
  output logic [WIDTH-2:0] address,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;

  assign count_next = count + 1'b1;
  assign address = count[WIDTH-2:0];

  // The Gray copy is a register of its own so that the crossing sees one bit change at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      gray <= '0;
    end else if (advance) begin
      count <= count_next;
      gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule
