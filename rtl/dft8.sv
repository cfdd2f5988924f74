// Eight-point DFT of the branch sums in three register stages.
// The first stage forms the sums and differences of branches four apart, the second scales the odd
// differences by 1/sqrt(2) with shifts and adds, and the third makes the two four-point transforms and
// rounds and saturates each subband sample to 14 bits.

module dft8 (
  input  logic         clk,
  input  logic         rst,
  input  logic         vector_valid,
  input  logic [303:0] vector,
  output logic         subband_valid,
  output logic [223:0] subband_samples
);

  localparam int IN_WIDTH = 19;
  localparam int PAIR_WIDTH = 20;
  localparam int ODD_WIDTH = 21;
  localparam int SUM_WIDTH = 23;
  localparam int OUT_WIDTH = 14;
  localparam logic signed [SUM_WIDTH-1:0] ROUND_BIAS = 4;

  // (v * 11585) >> 14 with 11585 = 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 1
  function automatic logic signed [ODD_WIDTH-1:0] scale(input logic signed [ODD_WIDTH-1:0] value);
    logic signed [ODD_WIDTH+13:0] wide;
    // The low bits only carry into the kept ones
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [ODD_WIDTH+13:0] product;
    /* verilator lint_on UNUSEDSIGNAL */
    wide = (ODD_WIDTH + 14)'(value);
    product = (wide <<< 13) + (wide <<< 11) + (wide <<< 10) + (wide <<< 8) + (wide <<< 6) + wide;
    return product[ODD_WIDTH+13:14];
  endfunction

  // sat(rnd(y, 3), 14)
  // The sum carries the rounding bias, so its low three bits drop
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [OUT_WIDTH-1:0] finish(input logic signed [SUM_WIDTH-1:0] sum);
  /* verilator lint_on UNUSEDSIGNAL */
    logic signed [SUM_WIDTH-4:0] rounded;
    rounded = sum[SUM_WIDTH-1:3];
    if (rounded > (SUM_WIDTH - 3)'(8191)) begin
      return 14'h1fff;
    end else if (rounded < -(SUM_WIDTH - 3)'(8192)) begin
      return 14'h2000;
    end else begin
      return rounded[OUT_WIDTH-1:0];
    end
  endfunction

  logic signed [IN_WIDTH-1:0] a_re [8];
  logic signed [IN_WIDTH-1:0] a_im [8];

  for (genvar p = 0; p < 8; p++) begin : g_input
    assign a_re[p] = vector[38 * p + 19 +: IN_WIDTH];
    assign a_im[p] = vector[38 * p +: IN_WIDTH];
  end

  // Stage 1 with b[p] = a[p] + a[p+4], c[p] = a[p] - a[p+4] and the parts of (1 - j) c[1] and (-1 - j) c[3]
  logic signed [PAIR_WIDTH-1:0] b1_re [4];
  logic signed [PAIR_WIDTH-1:0] b1_im [4];
  logic signed [PAIR_WIDTH-1:0] c0_re;
  logic signed [PAIR_WIDTH-1:0] c0_im;
  logic signed [PAIR_WIDTH-1:0] c2_re;
  logic signed [PAIR_WIDTH-1:0] c2_im;
  logic signed [ODD_WIDTH-1:0]  c1_sum;
  logic signed [ODD_WIDTH-1:0]  c1_difference;
  logic signed [ODD_WIDTH-1:0]  c3_difference;
  logic signed [ODD_WIDTH-1:0]  c3_negated_sum;
  logic                         valid1;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      b1_re[p] <= PAIR_WIDTH'(a_re[p]) + PAIR_WIDTH'(a_re[p + 4]);
      b1_im[p] <= PAIR_WIDTH'(a_im[p]) + PAIR_WIDTH'(a_im[p + 4]);
    end
    c0_re <= PAIR_WIDTH'(a_re[0]) - PAIR_WIDTH'(a_re[4]);
    c0_im <= PAIR_WIDTH'(a_im[0]) - PAIR_WIDTH'(a_im[4]);
    c2_re <= PAIR_WIDTH'(a_re[2]) - PAIR_WIDTH'(a_re[6]);
    c2_im <= PAIR_WIDTH'(a_im[2]) - PAIR_WIDTH'(a_im[6]);
    c1_sum <= ODD_WIDTH'(a_re[1]) - ODD_WIDTH'(a_re[5]) + ODD_WIDTH'(a_im[1]) - ODD_WIDTH'(a_im[5]);
    c1_difference <= ODD_WIDTH'(a_im[1]) - ODD_WIDTH'(a_im[5]) - ODD_WIDTH'(a_re[1]) + ODD_WIDTH'(a_re[5]);
    c3_difference <= ODD_WIDTH'(a_im[3]) - ODD_WIDTH'(a_im[7]) - ODD_WIDTH'(a_re[3]) + ODD_WIDTH'(a_re[7]);
    c3_negated_sum <= ODD_WIDTH'(a_re[7]) - ODD_WIDTH'(a_re[3]) + ODD_WIDTH'(a_im[7]) - ODD_WIDTH'(a_im[3]);
  end

  // Stage 2 with d[1] = r((1 - j) c[1]) and d[3] = r((-1 - j) c[3])
  logic signed [PAIR_WIDTH-1:0] b2_re [4];
  logic signed [PAIR_WIDTH-1:0] b2_im [4];
  logic signed [PAIR_WIDTH-1:0] d0_re;
  logic signed [PAIR_WIDTH-1:0] d0_im;
  logic signed [PAIR_WIDTH-1:0] e2_re;
  logic signed [PAIR_WIDTH-1:0] e2_im;
  logic signed [ODD_WIDTH-1:0]  d1_re;
  logic signed [ODD_WIDTH-1:0]  d1_im;
  logic signed [ODD_WIDTH-1:0]  d3_re;
  logic signed [ODD_WIDTH-1:0]  d3_im;
  logic                         valid2;

  always_ff @(posedge clk) begin
    b2_re <= b1_re;
    b2_im <= b1_im;
    d0_re <= c0_re;
    d0_im <= c0_im;
    e2_re <= c2_re;
    e2_im <= c2_im;
    d1_re <= scale(c1_sum);
    d1_im <= scale(c1_difference);
    d3_re <= scale(c3_difference);
    d3_im <= scale(c3_negated_sum);
  end

  // Stage 3 with the four-point transforms of b (even subbands) and d (odd subbands), d[2] = -j c[2]
  logic signed [SUM_WIDTH-1:0] y_re [8];
  logic signed [SUM_WIDTH-1:0] y_im [8];
  logic signed [SUM_WIDTH-1:0] b_re [4];
  logic signed [SUM_WIDTH-1:0] b_im [4];
  logic signed [SUM_WIDTH-1:0] o0_re;
  logic signed [SUM_WIDTH-1:0] o0_im;
  logic signed [SUM_WIDTH-1:0] o1_re;
  logic signed [SUM_WIDTH-1:0] o1_im;
  logic signed [SUM_WIDTH-1:0] o2_re;
  logic signed [SUM_WIDTH-1:0] o2_im;
  logic signed [SUM_WIDTH-1:0] o3_re;
  logic signed [SUM_WIDTH-1:0] o3_im;

  for (genvar p = 0; p < 4; p++) begin : g_widen
    assign b_re[p] = SUM_WIDTH'(b2_re[p]);
    assign b_im[p] = SUM_WIDTH'(b2_im[p]);
  end

  assign o0_re = SUM_WIDTH'(d0_re);
  assign o0_im = SUM_WIDTH'(d0_im);
  assign o1_re = SUM_WIDTH'(d1_re);
  assign o1_im = SUM_WIDTH'(d1_im);
  assign o2_re = SUM_WIDTH'(e2_im);
  assign o2_im = -SUM_WIDTH'(e2_re);
  assign o3_re = SUM_WIDTH'(d3_re);
  assign o3_im = SUM_WIDTH'(d3_im);

  // The rounding bias of 4 rides on the sums
  assign y_re[0] = b_re[0] + b_re[1] + b_re[2] + b_re[3] + ROUND_BIAS;
  assign y_im[0] = b_im[0] + b_im[1] + b_im[2] + b_im[3] + ROUND_BIAS;
  assign y_re[2] = b_re[0] + b_im[1] - b_re[2] - b_im[3] + ROUND_BIAS;
  assign y_im[2] = b_im[0] - b_re[1] - b_im[2] + b_re[3] + ROUND_BIAS;
  assign y_re[4] = b_re[0] - b_re[1] + b_re[2] - b_re[3] + ROUND_BIAS;
  assign y_im[4] = b_im[0] - b_im[1] + b_im[2] - b_im[3] + ROUND_BIAS;
  assign y_re[6] = b_re[0] - b_im[1] - b_re[2] + b_im[3] + ROUND_BIAS;
  assign y_im[6] = b_im[0] + b_re[1] - b_im[2] - b_re[3] + ROUND_BIAS;
  assign y_re[1] = o0_re + o1_re + o2_re + o3_re + ROUND_BIAS;
  assign y_im[1] = o0_im + o1_im + o2_im + o3_im + ROUND_BIAS;
  assign y_re[3] = o0_re + o1_im - o2_re - o3_im + ROUND_BIAS;
  assign y_im[3] = o0_im - o1_re - o2_im + o3_re + ROUND_BIAS;
  assign y_re[5] = o0_re - o1_re + o2_re - o3_re + ROUND_BIAS;
  assign y_im[5] = o0_im - o1_im + o2_im - o3_im + ROUND_BIAS;
  assign y_re[7] = o0_re - o1_im - o2_re + o3_im + ROUND_BIAS;
  assign y_im[7] = o0_im + o1_re - o2_im - o3_re + ROUND_BIAS;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      subband_samples[28 * k +: 28] <= {finish(y_re[k]), finish(y_im[k])};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      subband_valid <= 1'b0;
    end else begin
      valid1 <= vector_valid;
      valid2 <= valid1;
      subband_valid <= valid2;
    end
  end

endmodule
