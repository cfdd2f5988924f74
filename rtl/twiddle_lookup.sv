// Twiddle factor TW[index] (or its conjugate, or exactly one), two pipeline stages.
// Only the first quadrant of the table is stored: the first stage looks up the cosine and sine magnitudes of
// index mod 64 and the second swaps and negates them by the quadrant. Unity is 32768 + 0j, which needs the
// seventeenth bit and makes the product pass its data through unchanged.
module twiddle_lookup (
  input  logic        clk,
  input  logic [7:0]  index,
  input  logic        conjugate,
  input  logic        unity,
  output logic [16:0] factor_re,
  output logic [16:0] factor_im
);

  import dsp_tables_pkg::*;

  // Quadrant table
  logic [14:0] cosine_q;
  logic [14:0] sine_q;
  logic [1:0]  quadrant_q;
  logic        conjugate_q;
  logic        unity_q;
  logic [14:0] cosine_entry;
  logic [14:0] sine_entry;

  assign cosine_entry = 15'(TWIDDLE_RE[{2'b00, index[5:0]}]);
  assign sine_entry = 15'(-TWIDDLE_IM[{2'b00, index[5:0]}]);

  always_ff @(posedge clk) begin
    cosine_q <= cosine_entry;
    sine_q <= sine_entry;
    quadrant_q <= index[7:6];
    conjugate_q <= conjugate;
    unity_q <= unity;
  end

  // Swap and sign by quadrant
  logic signed [16:0] re_magnitude;
  logic signed [16:0] im_magnitude;
  logic               re_negative;
  logic               im_negative;

  assign re_magnitude = {2'b00, quadrant_q[0] ? sine_q : cosine_q};
  assign im_magnitude = {2'b00, quadrant_q[0] ? cosine_q : sine_q};
  assign re_negative = quadrant_q[1] ^ quadrant_q[0];
  assign im_negative = ~quadrant_q[1] ^ conjugate_q;

  always_ff @(posedge clk) begin
    if (unity_q) begin
      factor_re <= 17'h08000;
      factor_im <= 17'h00000;
    end else begin
      factor_re <= re_negative ? -re_magnitude : re_magnitude;
      factor_im <= im_negative ? -im_magnitude : im_magnitude;
    end
  end

endmodule
