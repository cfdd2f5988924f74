// Radix-4 butterfly y[q] = sum of v[r] * (-j)^(rq), or (+j)^(rq) when inverse is set, two pipeline stages.
// The first stage forms the radix-2 sums and differences of points 0/2 and 1/3, the second combines them.
// The two directions differ only in which of outputs 1 and 3 takes b - jd, so inverse swaps them.
module radix4_butterfly #(
  parameter int WIDTH = 17
) (
  input  logic                    clk,
  input  logic                    inverse,
  input  logic [4*WIDTH-1:0]      in_re,
  input  logic [4*WIDTH-1:0]      in_im,
  output logic [4*(WIDTH+2)-1:0]  out_re,
  output logic [4*(WIDTH+2)-1:0]  out_im
);

  // Inputs
  logic signed [WIDTH-1:0] v_re [4];
  logic signed [WIDTH-1:0] v_im [4];

  for (genvar r = 0; r < 4; r++) begin : g_unpack
    assign v_re[r] = in_re[WIDTH*r +: WIDTH];
    assign v_im[r] = in_im[WIDTH*r +: WIDTH];
  end

  // Radix-2 level
  logic signed [WIDTH:0] a_re;
  logic signed [WIDTH:0] a_im;
  logic signed [WIDTH:0] b_re;
  logic signed [WIDTH:0] b_im;
  logic signed [WIDTH:0] c_re;
  logic signed [WIDTH:0] c_im;
  logic signed [WIDTH:0] d_re;
  logic signed [WIDTH:0] d_im;
  logic                  inverse_q;

  always_ff @(posedge clk) begin
    a_re <= v_re[0] + v_re[2];
    a_im <= v_im[0] + v_im[2];
    b_re <= v_re[0] - v_re[2];
    b_im <= v_im[0] - v_im[2];
    c_re <= v_re[1] + v_re[3];
    c_im <= v_im[1] + v_im[3];
    d_re <= v_re[1] - v_re[3];
    d_im <= v_im[1] - v_im[3];
    inverse_q <= inverse;
  end

  // Output level: minus is b - jd, plus is b + jd
  logic signed [WIDTH+1:0] sum_re;
  logic signed [WIDTH+1:0] sum_im;
  logic signed [WIDTH+1:0] difference_re;
  logic signed [WIDTH+1:0] difference_im;
  logic signed [WIDTH+1:0] minus_re;
  logic signed [WIDTH+1:0] minus_im;
  logic signed [WIDTH+1:0] plus_re;
  logic signed [WIDTH+1:0] plus_im;

  assign sum_re = a_re + c_re;
  assign sum_im = a_im + c_im;
  assign difference_re = a_re - c_re;
  assign difference_im = a_im - c_im;
  assign minus_re = b_re + d_im;
  assign minus_im = b_im - d_re;
  assign plus_re = b_re - d_im;
  assign plus_im = b_im + d_re;

  localparam int OW = WIDTH + 2;

  always_ff @(posedge clk) begin
    out_re[0 +: OW] <= sum_re;
    out_im[0 +: OW] <= sum_im;
    out_re[OW +: OW] <= inverse_q ? plus_re : minus_re;
    out_im[OW +: OW] <= inverse_q ? plus_im : minus_im;
    out_re[2*OW +: OW] <= difference_re;
    out_im[2*OW +: OW] <= difference_im;
    out_re[3*OW +: OW] <= inverse_q ? minus_re : plus_re;
    out_im[3*OW +: OW] <= inverse_q ? minus_im : plus_im;
  end

endmodule
