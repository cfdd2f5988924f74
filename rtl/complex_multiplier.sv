// Complex product with 15-bit rounding, two pipeline stages.
// The factor is split into a signed high part and an unsigned low byte, so the first stage forms four short
// sums of products and the second stage adds them with the rounding constant. The result is exact,
// rnd(re, 15) and rnd(im, 15), cut to PRODUCT_WIDTH bits, which the caller sizes to the range it can reach.
module complex_multiplier #(
  parameter int DATA_WIDTH = 18,
  parameter int FACTOR_WIDTH = 17,
  parameter int PRODUCT_WIDTH = 19
) (
  input  logic                     clk,
  input  logic [DATA_WIDTH-1:0]    data_re,
  input  logic [DATA_WIDTH-1:0]    data_im,
  input  logic [FACTOR_WIDTH-1:0]  factor_re,
  input  logic [FACTOR_WIDTH-1:0]  factor_im,
  output logic [PRODUCT_WIDTH-1:0] product_re,
  output logic [PRODUCT_WIDTH-1:0] product_im
);

  localparam int HIGH_WIDTH = FACTOR_WIDTH - 8;
  localparam int PART_WIDTH = DATA_WIDTH + HIGH_WIDTH + 2;
  localparam int SUM_WIDTH = DATA_WIDTH + FACTOR_WIDTH + 2;

  // Operands
  logic signed [DATA_WIDTH-1:0] a_re;
  logic signed [DATA_WIDTH-1:0] a_im;
  logic signed [HIGH_WIDTH-1:0] high_re;
  logic signed [HIGH_WIDTH-1:0] high_im;
  logic signed [8:0] low_re;
  logic signed [8:0] low_im;

  assign a_re = data_re;
  assign a_im = data_im;
  assign high_re = factor_re[FACTOR_WIDTH-1:8];
  assign high_im = factor_im[FACTOR_WIDTH-1:8];
  assign low_re = {1'b0, factor_re[7:0]};
  assign low_im = {1'b0, factor_im[7:0]};

  // Partial sums
  logic signed [PART_WIDTH-1:0] re_high_q;
  logic signed [PART_WIDTH-1:0] re_low_q;
  logic signed [PART_WIDTH-1:0] im_high_q;
  logic signed [PART_WIDTH-1:0] im_low_q;

  always_ff @(posedge clk) begin
    re_high_q <= a_re * high_re - a_im * high_im;
    re_low_q <= a_re * low_re - a_im * low_im;
    im_high_q <= a_re * high_im + a_im * high_re;
    im_low_q <= a_re * low_im + a_im * low_re;
  end

  // Final sums and rounding
  logic signed [SUM_WIDTH-1:0] re_sum;
  logic signed [SUM_WIDTH-1:0] im_sum;

  assign re_sum = (SUM_WIDTH'(re_high_q) <<< 8) + SUM_WIDTH'(re_low_q) + SUM_WIDTH'(16384);
  assign im_sum = (SUM_WIDTH'(im_high_q) <<< 8) + SUM_WIDTH'(im_low_q) + SUM_WIDTH'(16384);

  always_ff @(posedge clk) begin
    product_re <= PRODUCT_WIDTH'(re_sum >>> 15);
    product_im <= PRODUCT_WIDTH'(im_sum >>> 15);
  end

endmodule
