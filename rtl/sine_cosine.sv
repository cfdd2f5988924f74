// Rotation factor (C, S') of a 10-bit phase from the quarter-wave sine table, two pipeline stages.
// The first stage reads T[i] and T[255 - i] for i = phase mod 256, the second swaps and negates them by the
// quadrant phase >> 8.
module sine_cosine (
  input  logic        clk,
  input  logic [9:0]  phase,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  import dsp_tables_pkg::*;

  // Table reads
  logic [14:0] low_q;
  logic [14:0] high_q;
  logic [1:0]  quadrant_q;
  logic [14:0] low_entry;
  logic [14:0] high_entry;

  assign low_entry = 15'(SINE[phase[7:0]]);
  assign high_entry = 15'(SINE[~phase[7:0]]);

  always_ff @(posedge clk) begin
    low_q <= low_entry;
    high_q <= high_entry;
    quadrant_q <= phase[9:8];
  end

  // Quadrant
  logic signed [15:0] cosine_magnitude;
  logic signed [15:0] sine_magnitude;
  logic               cosine_negative;
  logic               sine_negative;

  assign cosine_magnitude = {1'b0, quadrant_q[0] ? low_q : high_q};
  assign sine_magnitude = {1'b0, quadrant_q[0] ? high_q : low_q};
  assign cosine_negative = quadrant_q[1] ^ quadrant_q[0];
  assign sine_negative = quadrant_q[1];

  always_ff @(posedge clk) begin
    cosine <= cosine_negative ? -cosine_magnitude : cosine_magnitude;
    sine <= sine_negative ? -sine_magnitude : sine_magnitude;
  end

endmodule
