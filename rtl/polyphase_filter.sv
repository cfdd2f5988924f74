// Polyphase filter of eight branches with TAPS taps each, and the stream search in front of it.
// The input stage pops FIFO words, hunts for a sync sample, counts samples modulo the frame set and asks
// for a restart on a misaligned sync or a gap mark. Every sample is written to the history macro, and the
// eighth sample of a vector starts a run of 4 * MACRO_TAPS reads, one word of two branches and one tap a
// cycle, whose products are summed with those of the newest REGISTER_TAPS taps held in registers.

module polyphase_filter #(
  parameter int TAPS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         stream_enable,
  input  logic [25:0]  fifo_word,
  input  logic         fifo_valid,
  output logic         fifo_pop,
  output logic         restart_request,
  output logic         sync_error_pulse,
  output logic         locked,
  output logic         vector_valid,
  output logic [303:0] vector
);

  // The history macro gives one word a cycle, so it serves at most seven taps in a 32-cycle vector.
  // TAPS must be 4 to 12. The register taps are read early in each pair's run, but more than five of
  // them would still be in use when the next vector shifts in.
  localparam int MACRO_TAPS = (TAPS < 7) ? TAPS : 7;
  localparam int REGISTER_TAPS = TAPS - MACRO_TAPS;
  localparam int FRAME_SET = 1536;

  // Full-scale samples on every tap of these windows stay below 2^23, so 24 bits hold each sum exactly
  localparam int SUM_WIDTH = 24;
  localparam int BRANCH_WIDTH = 19;
  localparam int ROUND_SHIFT = 9;
  localparam logic signed [SUM_WIDTH-1:0] ROUND_BIAS = SUM_WIDTH'(1 << (ROUND_SHIFT - 1));

  typedef logic signed [11:0] coefficient_t;
  typedef coefficient_t coefficient_table_t [32];

  function automatic coefficient_t window(logic [6:0] index);
    case (TAPS)
      4: return dsp_tables_pkg::WINDOW_4[index[4:0]];
      5: return dsp_tables_pkg::WINDOW_5[index[5:0]];
      6: return dsp_tables_pkg::WINDOW_6[index[5:0]];
      7: return dsp_tables_pkg::WINDOW_7[index[5:0]];
      8: return dsp_tables_pkg::WINDOW_8[index[5:0]];
      9: return dsp_tables_pkg::WINDOW_9[index[6:0]];
      10: return dsp_tables_pkg::WINDOW_10[index[6:0]];
      11: return dsp_tables_pkg::WINDOW_11[index[6:0]];
      default: return dsp_tables_pkg::WINDOW_12[index[6:0]];
    endcase
  endfunction

  // Coefficient tables by {pair, step}, with h[8t + 7 - p] for branch p = 2 * pair + odd
  function automatic coefficient_table_t macro_table(int odd);
    coefficient_table_t entries;
    for (int pair_index = 0; pair_index < 4; pair_index++) begin
      for (int step_index = 0; step_index < 8; step_index++) begin
        if (step_index < MACRO_TAPS) begin
          entries[8 * pair_index + step_index] =
            window(7'(8 * (REGISTER_TAPS + step_index) + 7 - 2 * pair_index - odd));
        end else begin
          entries[8 * pair_index + step_index] = '0;
        end
      end
    end
    return entries;
  endfunction

  function automatic coefficient_table_t register_table(int odd);
    coefficient_table_t entries;
    for (int pair_index = 0; pair_index < 4; pair_index++) begin
      for (int step_index = 0; step_index < 8; step_index++) begin
        if (step_index < REGISTER_TAPS) begin
          entries[8 * pair_index + step_index] = window(7'(8 * step_index + 7 - 2 * pair_index - odd));
        end else begin
          entries[8 * pair_index + step_index] = '0;
        end
      end
    end
    return entries;
  endfunction

  localparam coefficient_table_t MACRO_EVEN = macro_table(0);
  localparam coefficient_table_t MACRO_ODD = macro_table(1);
  localparam coefficient_table_t REGISTER_EVEN = register_table(0);
  localparam coefficient_table_t REGISTER_ODD = register_table(1);

  logic        word_gap;
  logic        word_sync;
  logic [23:0] word_sample;
  logic [10:0] position;
  logic        examine;
  logic        misaligned;
  logic        broken;
  logic        last_branch;
  logic        filter_ready;
  logic        take;
  logic        discard;
  logic        start;
  logic [3:0]  vector_slot;

  assign word_gap = fifo_word[25];
  assign word_sync = fifo_word[24];
  assign word_sample = fifo_word[23:0];

  // Stream search and alignment
  assign examine = fifo_valid & stream_enable & ~rst & ~restart_request;
  assign misaligned = locked & word_sync & (position != '0);
  assign broken = locked & (misaligned | word_gap);
  assign last_branch = position[2:0] == 3'd7;
  assign take = examine & (locked ? ~broken & (~last_branch | filter_ready) : word_sync);
  assign discard = fifo_valid & (~stream_enable | (examine & ~locked & ~word_sync));
  assign fifo_pop = take | discard;
  assign start = take & last_branch;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      position <= '0;
      restart_request <= 1'b0;
      sync_error_pulse <= 1'b0;
    end else begin
      if (take) begin
        locked <= 1'b1;
        if (position == 11'(FRAME_SET - 1)) begin
          position <= '0;
        end else begin
          position <= position + 1'b1;
        end
      end
      if (examine & broken) begin
        restart_request <= 1'b1;
      end
      sync_error_pulse <= examine & misaligned;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vector_slot <= '0;
    end else if (start) begin
      vector_slot <= vector_slot + 1'b1;
    end
  end

  // History macro of 16 vectors by four words, with branch 2j in bits 23:0 of word j and 2j + 1 above
  logic        history_write_enable;
  logic [5:0]  history_write_address;
  logic        history_write_odd;
  logic [23:0] history_write_sample;
  logic        history_read_enable;
  logic [5:0]  history_read_address;
  // Bits 63:48 of the macro are never written
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] history_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (rst) begin
      history_write_enable <= 1'b0;
    end else begin
      history_write_enable <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      history_write_address <= {vector_slot, position[2:1]};
      history_write_odd <= position[0];
      history_write_sample <= word_sample;
    end
  end

  regfile_64x64 u_history (
    .clk           (clk),
    .write_enable  (history_write_enable),
    .write_address (history_write_address),
    .write_data    ({16'd0, history_write_sample, history_write_sample}),
    .write_mask    ({16'd0, {24{history_write_odd}}, {24{~history_write_odd}}}),
    .read_enable   (history_read_enable),
    .read_address  (history_read_address),
    .read_data     (history_read_data)
  );

  // Read sequencer, MACRO_TAPS steps for each pair of branches with the oldest tap last
  logic       reading;
  logic [1:0] pair;
  logic [2:0] step;
  logic [3:0] read_slot;
  logic       step_last;

  assign step_last = step == 3'(MACRO_TAPS - 1);
  assign filter_ready = ~reading | (step_last & pair == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      pair <= '0;
      step <= '0;
    end else if (start) begin
      reading <= 1'b1;
      pair <= '0;
      step <= '0;
    end else if (reading) begin
      if (step_last) begin
        step <= '0;
        pair <= pair + 1'b1;
        if (pair == 2'd3) begin
          reading <= 1'b0;
        end
      end else begin
        step <= step + 1'b1;
      end
    end
  end

  // The slot of vector m - REGISTER_TAPS - step, back to the newest macro tap at each new pair
  always_ff @(posedge clk) begin
    if (start) begin
      read_slot <= vector_slot - 4'(REGISTER_TAPS);
    end else if (step_last) begin
      read_slot <= read_slot + 4'(MACRO_TAPS - 1);
    end else begin
      read_slot <= read_slot - 1'b1;
    end
  end

  // Pipeline tags (1 at the macro pins, 2 with the read data, 3 at the multipliers, 4 at the accumulators)
  logic       tag1_valid;
  logic       tag1_first;
  logic       tag1_last;
  logic [1:0] tag1_pair;
  logic [2:0] tag1_step;
  logic       tag2_valid;
  logic       tag2_first;
  logic       tag2_last;
  logic [1:0] tag2_pair;
  logic [2:0] tag2_step;
  logic       tag3_valid;
  logic       tag3_first;
  logic       tag3_last;
  logic [1:0] tag3_pair;
  logic       tag4_valid;
  logic       tag4_first;
  logic       tag4_last;
  logic [1:0] tag4_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      history_read_enable <= 1'b0;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      tag3_valid <= 1'b0;
      tag4_valid <= 1'b0;
    end else begin
      history_read_enable <= reading;
      tag1_valid <= reading;
      tag2_valid <= tag1_valid;
      tag3_valid <= tag2_valid;
      tag4_valid <= tag3_valid;
    end
  end

  always_ff @(posedge clk) begin
    history_read_address <= {read_slot, pair};
    tag1_first <= step == '0;
    tag1_last <= step_last;
    tag1_pair <= pair;
    tag1_step <= step;
    tag2_first <= tag1_first;
    tag2_last <= tag1_last;
    tag2_pair <= tag1_pair;
    tag2_step <= tag1_step;
    tag3_first <= tag2_first;
    tag3_last <= tag2_last;
    tag3_pair <= tag2_pair;
    tag4_first <= tag3_first;
    tag4_last <= tag3_last;
    tag4_pair <= tag3_pair;
  end

  // Multiplier operands
  logic signed [11:0] macro_even_re;
  logic signed [11:0] macro_even_im;
  logic signed [11:0] macro_odd_re;
  logic signed [11:0] macro_odd_im;
  coefficient_t       macro_even_coefficient;
  coefficient_t       macro_odd_coefficient;

  always_ff @(posedge clk) begin
    macro_even_re <= history_read_data[23:12];
    macro_even_im <= history_read_data[11:0];
    macro_odd_re <= history_read_data[47:36];
    macro_odd_im <= history_read_data[35:24];
    macro_even_coefficient <= MACRO_EVEN[{tag2_pair, tag2_step}];
    macro_odd_coefficient <= MACRO_ODD[{tag2_pair, tag2_step}];
  end

  logic signed [SUM_WIDTH-1:0] even_re_product;
  logic signed [SUM_WIDTH-1:0] even_im_product;
  logic signed [SUM_WIDTH-1:0] odd_re_product;
  logic signed [SUM_WIDTH-1:0] odd_im_product;

  if (REGISTER_TAPS > 0) begin : g_register_taps
    logic [23:0]        assembly [7];
    logic [23:0]        recent [REGISTER_TAPS][8];
    logic [23:0]        recent_even_next;
    logic [23:0]        recent_odd_next;
    logic signed [11:0] recent_even_re;
    logic signed [11:0] recent_even_im;
    logic signed [11:0] recent_odd_re;
    logic signed [11:0] recent_odd_im;
    coefficient_t       recent_even_coefficient;
    coefficient_t       recent_odd_coefficient;

    // Vector assembly
    always_ff @(posedge clk) begin
      for (int b = 0; b < 7; b++) begin
        if (take && position[2:0] == 3'(b)) begin
          assembly[b] <= word_sample;
        end
      end
    end

    // Newest vectors, shifted in when the eighth sample arrives
    always_ff @(posedge clk) begin
      if (start) begin
        for (int b = 0; b < 7; b++) begin
          recent[0][b] <= assembly[b];
        end
        recent[0][7] <= word_sample;
        for (int t = 1; t < REGISTER_TAPS; t++) begin
          recent[t] <= recent[t - 1];
        end
      end
    end

    // Steps at and above REGISTER_TAPS have zero coefficients, so the sample there is a don't-care
    always_comb begin
      recent_even_next = recent[0][{tag2_pair, 1'b0}];
      recent_odd_next = recent[0][{tag2_pair, 1'b1}];
      for (int t = 1; t < REGISTER_TAPS; t++) begin
        if (tag2_step == 3'(t)) begin
          recent_even_next = recent[t][{tag2_pair, 1'b0}];
          recent_odd_next = recent[t][{tag2_pair, 1'b1}];
        end
      end
    end

    always_ff @(posedge clk) begin
      recent_even_re <= recent_even_next[23:12];
      recent_even_im <= recent_even_next[11:0];
      recent_odd_re <= recent_odd_next[23:12];
      recent_odd_im <= recent_odd_next[11:0];
      recent_even_coefficient <= REGISTER_EVEN[{tag2_pair, tag2_step}];
      recent_odd_coefficient <= REGISTER_ODD[{tag2_pair, tag2_step}];
    end

    // One macro tap and one register tap per branch and cycle
    always_ff @(posedge clk) begin
      even_re_product <= SUM_WIDTH'(macro_even_re * macro_even_coefficient)
                         + SUM_WIDTH'(recent_even_re * recent_even_coefficient);
      even_im_product <= SUM_WIDTH'(macro_even_im * macro_even_coefficient)
                         + SUM_WIDTH'(recent_even_im * recent_even_coefficient);
      odd_re_product <= SUM_WIDTH'(macro_odd_re * macro_odd_coefficient)
                        + SUM_WIDTH'(recent_odd_re * recent_odd_coefficient);
      odd_im_product <= SUM_WIDTH'(macro_odd_im * macro_odd_coefficient)
                        + SUM_WIDTH'(recent_odd_im * recent_odd_coefficient);
    end
  end else begin : g_macro_taps
    always_ff @(posedge clk) begin
      even_re_product <= SUM_WIDTH'(macro_even_re * macro_even_coefficient);
      even_im_product <= SUM_WIDTH'(macro_even_im * macro_even_coefficient);
      odd_re_product <= SUM_WIDTH'(macro_odd_re * macro_odd_coefficient);
      odd_im_product <= SUM_WIDTH'(macro_odd_im * macro_odd_coefficient);
    end
  end

  // Accumulators, started at the rounding bias so that the branch sum is the upper bits
  logic signed [SUM_WIDTH-1:0] even_re_sum;
  logic signed [SUM_WIDTH-1:0] even_im_sum;
  logic signed [SUM_WIDTH-1:0] odd_re_sum;
  logic signed [SUM_WIDTH-1:0] odd_im_sum;
  logic signed [SUM_WIDTH-1:0] even_re_sum_next;
  logic signed [SUM_WIDTH-1:0] even_im_sum_next;
  logic signed [SUM_WIDTH-1:0] odd_re_sum_next;
  logic signed [SUM_WIDTH-1:0] odd_im_sum_next;

  assign even_re_sum_next = (tag4_first ? ROUND_BIAS : even_re_sum) + even_re_product;
  assign even_im_sum_next = (tag4_first ? ROUND_BIAS : even_im_sum) + even_im_product;
  assign odd_re_sum_next = (tag4_first ? ROUND_BIAS : odd_re_sum) + odd_re_product;
  assign odd_im_sum_next = (tag4_first ? ROUND_BIAS : odd_im_sum) + odd_im_product;

  always_ff @(posedge clk) begin
    if (tag4_valid) begin
      even_re_sum <= even_re_sum_next;
      even_im_sum <= even_im_sum_next;
      odd_re_sum <= odd_re_sum_next;
      odd_im_sum <= odd_im_sum_next;
    end
  end

  // Finished pairs 0 to 2 wait for pair 3, which goes out straight from the accumulators
  localparam int KEPT = SUM_WIDTH - ROUND_SHIFT;

  logic [4 * KEPT - 1:0] finished [3];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      if (tag4_valid && tag4_last && tag4_pair == 2'(j)) begin
        finished[j] <= {even_re_sum_next[SUM_WIDTH-1:ROUND_SHIFT], even_im_sum_next[SUM_WIDTH-1:ROUND_SHIFT],
                        odd_re_sum_next[SUM_WIDTH-1:ROUND_SHIFT], odd_im_sum_next[SUM_WIDTH-1:ROUND_SHIFT]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vector_valid <= 1'b0;
    end else begin
      vector_valid <= tag4_valid & tag4_last & (tag4_pair == 2'd3);
    end
  end

  logic [4 * KEPT - 1:0] pair_sums [4];

  assign pair_sums[0] = finished[0];
  assign pair_sums[1] = finished[1];
  assign pair_sums[2] = finished[2];
  assign pair_sums[3] = {even_re_sum[SUM_WIDTH-1:ROUND_SHIFT], even_im_sum[SUM_WIDTH-1:ROUND_SHIFT],
                         odd_re_sum[SUM_WIDTH-1:ROUND_SHIFT], odd_im_sum[SUM_WIDTH-1:ROUND_SHIFT]};

  // Branch sums, sign extended to the port width
  for (genvar j = 0; j < 4; j++) begin : g_vector
    logic signed [KEPT-1:0] even_re;
    logic signed [KEPT-1:0] even_im;
    logic signed [KEPT-1:0] odd_re;
    logic signed [KEPT-1:0] odd_im;

    assign {even_re, even_im, odd_re, odd_im} = pair_sums[j];
    assign vector[76 * j +: 38] = {BRANCH_WIDTH'(even_re), BRANCH_WIDTH'(even_im)};
    assign vector[76 * j + 38 +: 38] = {BRANCH_WIDTH'(odd_re), BRANCH_WIDTH'(odd_im)};
  end

endmodule
