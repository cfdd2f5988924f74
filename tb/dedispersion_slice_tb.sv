`timescale 1ns/1ps

// Self-checking top-level testbench of the dedispersion slice
module dedispersion_slice_tb;

  localparam int MAX_INPUT = 32768;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_SETUP = 1024;
  localparam int MAX_ERRORS = 30;
  localparam int FRAME_SET = 1536;
  localparam int BURST_BEATS = 48;
  localparam int FRAME_SPACING_LIMIT = 640;
  localparam int LATENCY_LIMIT = 12000;
  localparam int LATENCY_NOMINAL = 7879;

  // A restart stream of 4,660 samples gives frame 1 of every subband and can't give frame (2, 0),
  // whose window ends at sample 4,863 less eight times DELAY[0]
  localparam int RESTART_LINES = 4660;
  localparam int RESTART_BEATS = 8 * BURST_BEATS;

  // Lengths of the bursts that lose samples ahead of a sync sample
  localparam int LOSS_BURST_FIRST = 40;
  localparam int LOSS_BURST_LAST = 64;

  // Bursts that fill the sample FIFO: eight starts, one in each branch of a vector, inside the windows of
  // frame 1 of subbands 0 and 1 and clear of the sync sample at 1,536
  localparam int FULL_START_FIRST = 1600;
  localparam int FULL_START_STEP = 9;
  localparam int FULL_STARTS = 8;
  localparam int FULL_BURST_FIRST = 48;
  localparam int FULL_BURST_SHORTEST = 16;
  localparam int FULL_TRIALS = 6;

  localparam int SMP_IDLE = 0;
  localparam int SMP_STREAM = 1;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_STREAM = 1;
  localparam int CHECK_IGNORE = 2;
  localparam int CHECK_SWITCH = 3;

  // Ports, with clocks and resets set from the start so that no edge happens at time 0
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         clk_smp = 1'b0;
  logic         rst_smp_n = 1'b0;
  logic [23:0]  smp_data;
  logic         smp_valid;
  logic         smp_sync;
  logic [127:0] out_data;
  logic         out_valid;
  logic [2:0]   out_subband;
  logic [15:0]  out_frame;
  logic [7:0]   out_offset;
  logic         clk_ring = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         clk_scan = 1'b0;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  dedispersion_slice dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_sync       (smp_sync),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_subband    (out_subband),
    .out_frame      (out_frame),
    .out_offset     (out_offset),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .clk_scan       (clk_scan),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ring_agent ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .rst_core_n     (rst_core_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // Run settings
  string        test_name;
  string        case_name;
  real          core_period;
  real          smp_period;
  real          ring_period;
  real          smp_ppm;
  real          smp_rate;
  real          watchdog_ns;
  int           errors;
  int           unsigned core_cycle;

  // Case data
  logic [27:0]  input_line [0:MAX_INPUT-1];
  int           input_count;
  logic [155:0] expected_beat [0:MAX_BEATS-1];
  int           expected_count;
  logic [155:0] second_beat [0:MAX_BEATS-1];
  int           second_count;
  logic [55:0]  setup_message [0:MAX_SETUP-1];
  int           setup_count;
  logic [55:0]  extra_message [0:MAX_SETUP-1];
  int           extra_count;

  // Sample source
  int           smp_mode;
  int           smp_next;
  int           smp_end;
  int           smp_wrap;
  int           smp_passes;
  int           smp_pass;
  int           smp_sent;
  int           smp_idle_percent;
  logic         smp_strip_sync;
  logic         smp_garbage;
  int           smp_loose;
  logic         smp_presented;
  int           smp_edges_since_rise;
  int           smp_edges_in_reset;
  int unsigned  stamp [0:MAX_INPUT-1];

  // Beat checker
  int           check_mode;
  int           check_limit;
  int           beat_pointer;
  int           second_pointer;
  logic         switched;
  logic         restart_allowed;
  int           switch_line;
  int           loop_frames;
  int           loop_pass;
  int           loop_passes;
  int           grace_until;
  int           pending_mode;
  int           pending_limit;
  logic         cut_allowed;
  int           beats_seen;
  int           unchecked_beats;
  int           last_progress_cycle;
  logic [155:0] last_beat;
  logic         hold_zero_or_last;
  logic         zero_after_reset;
  logic         clear_due;
  logic         cleared;
  int           hold_free_until;
  int           burst_number;
  logic         previous_valid;
  logic [155:0] previous_beat;
  logic         order_known;
  logic [2:0]   order_subband;
  logic [15:0]  order_frame;
  logic [7:0]   order_offset;
  logic         first_known;
  logic [2:0]   first_subband;
  logic [15:0]  first_frame;
  int           first_cycle;
  int           burst_count;
  int           frame_spacing_max;
  logic         spacing_check;
  logic         latency_on;
  logic         latency_steady;
  int           latency_base;
  int           latency_delay [0:7];
  int           latency_max;
  int           latency_low [0:7][0:191];
  int           latency_high [0:7][0:191];
  int           burst_latency;
  logic         armed_core;

  // Test names
  function automatic logic known_test(input string name);
    return name == "workload" || name == "chirp_table" || name == "tones" || name == "delay" ||
           name == "ramp" || name == "sync" || name == "early" || name == "smp_fast" ||
           name == "overflow" || name == "reset_alone" || name == "reset_core" ||
           name == "reset_sweep";
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %0.1f ns: %s", $realtime, message);
    if (errors + ring.errors >= MAX_ERRORS)
      finish_bench();
  endtask

  task automatic note(input string message);
    $display("%0.1f ns: %s", $realtime, message);
  endtask

  task automatic finish_bench();
    int total;
    total = errors + ring.errors;
    $display("%0.1f ns: %0d beats seen (%0d not compared), %0d ring bytes checked, %0d errors", $realtime,
             beats_seen, unchecked_beats, ring.checked_bytes, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Clocks
  task automatic run_core_clock();
    real edge_time;
    edge_time = core_period * $urandom_range(1, 999) / 1000.0;
    forever begin
      #(edge_time - $realtime);
      clk_core = ~clk_core;
      edge_time = edge_time + core_period / 2.0;
    end
  endtask

  task automatic run_smp_clock();
    real edge_time;
    edge_time = smp_period * $urandom_range(1, 999) / 1000.0;
    forever begin
      #(edge_time - $realtime);
      clk_smp = ~clk_smp;
      edge_time = edge_time + smp_period / 2.0;
    end
  endtask

  task automatic run_ring_clock();
    real edge_time;
    edge_time = ring_period * $urandom_range(1, 999) / 1000.0;
    forever begin
      #(edge_time - $realtime);
      clk_ring = ~clk_ring;
      edge_time = edge_time + ring_period / 2.0;
    end
  endtask

  task automatic set_smp_rate(input real factor);
    smp_rate = factor;
    smp_period = 4.0 * core_period / factor;
  endtask

  always @(posedge clk_core)
    core_cycle = core_cycle + 1;

  // Watchdog
  initial begin
    #1;
    forever begin
      #1000;
      if (errors + ring.errors >= MAX_ERRORS)
        finish_bench();
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finish_bench();
      end
    end
  end

  // Sample source: data are driven on the falling edge for the next rising edge
  always @(posedge clk_smp) begin
    if (!rst_smp_n || !rst_core_n)
      smp_edges_in_reset = (smp_edges_in_reset < 1000) ? smp_edges_in_reset + 1 : smp_edges_in_reset;
    else
      smp_edges_in_reset = 0;
    if (rst_smp_n)
      smp_edges_since_rise = (smp_edges_since_rise < 1000) ? smp_edges_since_rise + 1 : smp_edges_since_rise;
    else
      smp_edges_since_rise = 0;
    if (smp_presented) begin
      if (smp_sent < MAX_INPUT)
        stamp[smp_sent] = core_cycle;
      smp_sent = smp_sent + 1;
    end
  end

  always @(negedge clk_smp) begin
    logic in_reset;
    logic present;
    logic [27:0] line;
    in_reset = !rst_smp_n || !rst_core_n;
    present = 1'b0;
    smp_presented = 1'b0;
    line = '0;
    if ((in_reset && smp_edges_in_reset >= 4) || (!in_reset && smp_loose > 0)) begin
      // Refused samples: sync marks that would show up as a misaligned stream
      if (smp_loose > 0)
        smp_loose = smp_loose - 1;
      if (smp_garbage) begin
        smp_valid <= 1'b1;
        smp_sync <= 1'b1;
        smp_data <= 24'($urandom());
        present = 1'b1;
      end
    end else if (!in_reset && smp_edges_since_rise < 2) begin
      present = 1'b0;
    end else if (smp_mode == SMP_STREAM && smp_next < smp_end &&
                 !(smp_idle_percent > 0 && $urandom_range(0, 99) < smp_idle_percent)) begin
      line = input_line[smp_next];
      smp_valid <= 1'b1;
      smp_sync <= line[24] && !(smp_strip_sync && smp_sent > 0);
      smp_data <= line[23:0];
      smp_presented = 1'b1;
      present = 1'b1;
      smp_next = smp_next + 1;
      if (smp_pass < smp_passes - 1 && smp_next == smp_wrap) begin
        smp_next = 0;
        smp_pass = smp_pass + 1;
      end
    end
    if (!present) begin
      // Idle cycles carry noise that must be ignored
      smp_valid <= 1'b0;
      smp_sync <= 1'($urandom());
      smp_data <= 24'($urandom());
    end
  end

  task automatic start_stream(input int lines, input int passes, input int wrap);
    smp_mode = SMP_IDLE;
    smp_sent = 0;
    smp_next = 0;
    smp_end = lines;
    smp_passes = passes;
    smp_wrap = wrap;
    smp_pass = 0;
    smp_mode = SMP_STREAM;
  endtask

  task automatic stop_stream();
    smp_mode = SMP_IDLE;
  endtask

  task automatic wait_stream_sent();
    while (smp_mode == SMP_STREAM && !(smp_pass == smp_passes - 1 && smp_next >= smp_end))
      @(posedge clk_smp);
  endtask

  // Beat checker
  function automatic string beat_name(input logic [155:0] beat);
    return $sformatf("frame %0d subband %0d offset %0d data %032h", beat[151:136], beat[154:152],
                     beat[135:128], beat[127:0]);
  endfunction

  function automatic logic [155:0] shifted(input logic [155:0] beat, input int frames);
    logic [155:0] moved;
    moved = beat;
    moved[151:136] = beat[151:136] + 16'(frames);
    return moved;
  endfunction

  task automatic reset_latency_tables();
    for (int s = 0; s < 8; s++)
      for (int o = 0; o < 192; o++) begin
        latency_low[s][o] = 1 << 30;
        latency_high[s][o] = -1;
      end
  endtask

  // Latency of each lane of a beat. It must repeat in every frame for each subband and output offset, and at
  // the nominal rate it is 7,879 cycles at offset 0 and falls by 32 cycles a lane and 127 a beat from there.
  task automatic measure_latency(input logic [155:0] beat);
    int time_index;
    int sample;
    int delay;
    int latency;
    int subband;
    int offset;
    int expected;
    if (!latency_on)
      return;
    subband = beat[154:152];
    delay = latency_delay[subband];
    for (int lane = 0; lane < 4; lane++) begin
      offset = beat[135:128] + lane;
      time_index = 192 * beat[151:136] + 20 * subband + offset;
      sample = latency_base + 8 * (time_index - delay) + 7;
      if (sample < 0 || sample >= smp_sent) begin
        fail($sformatf("beat %s left before the input sample %0d of lane %0d was sent", beat_name(beat), sample,
                       lane));
        return;
      end
      latency = int'(core_cycle) - int'(stamp[sample]) - 32 * delay;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > LATENCY_LIMIT && latency_steady)
        fail($sformatf("latency %0d cycles of beat %s is over %0d", latency, beat_name(beat), LATENCY_LIMIT));
      if (offset == 0)
        burst_latency = latency;
      if (latency_steady) begin
        if (latency < latency_low[subband][offset])
          latency_low[subband][offset] = latency;
        if (latency > latency_high[subband][offset])
          latency_high[subband][offset] = latency;
        if (latency_high[subband][offset] - latency_low[subband][offset] > 1)
          fail($sformatf("latency of subband %0d offset %0d moved from %0d to %0d cycles", subband, offset,
                         latency_low[subband][offset], latency_high[subband][offset]));
        if (offset == 0 && smp_rate == 1.0 && (latency > LATENCY_NOMINAL + 1 || latency < LATENCY_NOMINAL - 1))
          fail($sformatf("latency %0d cycles at offset 0 of beat %s, not %0d at the nominal rate", latency,
                         beat_name(beat), LATENCY_NOMINAL));
        expected = burst_latency - 32 * offset + offset / 4;
        if (smp_rate == 1.0 && (latency > expected + 1 || latency < expected - 1))
          fail($sformatf("latency %0d cycles at offset %0d of beat %s, but %0d at offset 0 of its burst", latency,
                         offset, beat_name(beat), burst_latency));
      end
    end
  endtask

  task automatic compare_beat(input logic [155:0] beat, input logic [155:0] expected, input int index,
                              input string stream);
    if (beat !== expected)
      fail($sformatf("%s beat %0d at cycle %0d: got %s, expected %s", stream, index, core_cycle,
                     beat_name(beat), beat_name(expected)));
  endtask

  // The beats of a stream A that must have left before the restart at line switch_line
  task automatic check_prefix_complete();
    int needed;
    needed = 0;
    for (int i = 0; i < expected_count; i++) begin
      int time_index;
      int sample;
      time_index = 192 * expected_beat[i][151:136] + 20 * expected_beat[i][154:152] + expected_beat[i][135:128];
      sample = 8 * (time_index - latency_delay[expected_beat[i][154:152]]) + 7;
      if (sample < switch_line && int'(stamp[sample]) + LATENCY_LIMIT + 32 * latency_delay[expected_beat[i][154:152]]
          < int'(stamp[switch_line]))
        needed = i + 1;
    end
    if (beat_pointer < needed)
      fail($sformatf("stream A restarted after %0d beats, but %0d were due before the misaligned sync",
                     beat_pointer, needed));
    else
      note($sformatf("stream A gave %0d beats before the restart (%0d were due)", beat_pointer, needed));
  endtask

  // Every restart of the data path sets the east outputs to 0 before the new stream's first burst
  task automatic check_cleared(input logic [155:0] beat);
    if (clear_due && !cleared)
      fail($sformatf("first beat %s after a restart, but the east outputs were never 0 since the restart",
                     beat_name(beat)));
    clear_due = 1'b0;
  endtask

  task automatic take_beat(input logic [155:0] beat);
    logic [155:0] expected;
    int mode;
    mode = check_mode;
    beats_seen++;
    last_progress_cycle = core_cycle;
    case (mode)
      CHECK_NONE:
        fail($sformatf("unexpected beat at cycle %0d: %s", core_cycle, beat_name(beat)));
      CHECK_IGNORE:
        unchecked_beats++;
      CHECK_STREAM: begin
        if (beat_pointer == 0 && loop_pass == 0)
          check_cleared(beat);
        if (beat_pointer < check_limit) begin
          expected = shifted(expected_beat[beat_pointer], loop_pass * loop_frames);
          compare_beat(beat, expected, beat_pointer + loop_pass * check_limit, "stream");
          if (grace_until < 0)
            measure_latency(beat);
          beat_pointer++;
        end else if (loop_pass < loop_passes - 1) begin
          // Frames whose windows reach across the repeat of the input are not compared
          expected = shifted(expected_beat[0], (loop_pass + 1) * loop_frames);
          if (beat[151:136] < expected[151:136])
            unchecked_beats++;
          else begin
            loop_pass++;
            compare_beat(beat, expected, loop_pass * check_limit, "stream");
            measure_latency(beat);
            beat_pointer = 1;
          end
        end else
          fail($sformatf("beat beyond the %0d expected at cycle %0d: %s", check_limit, core_cycle,
                         beat_name(beat)));
      end
      CHECK_SWITCH: begin
        if (!switched) begin
          if (beat_pointer < expected_count && beat == expected_beat[beat_pointer]) begin
            measure_latency(beat);
            beat_pointer++;
          end else if (restart_allowed && second_count > 0 && beat == second_beat[0]) begin
            switched = 1'b1;
            check_cleared(beat);
            check_prefix_complete();
            second_pointer = 1;
            latency_base = switch_line;
            reset_latency_tables();
            measure_latency(beat);
          end else begin
            fail($sformatf("beat %0d at cycle %0d matches neither stream A (%s) nor the start of stream B: %s",
                           beat_pointer, core_cycle,
                           beat_pointer < expected_count ? beat_name(expected_beat[beat_pointer]) : "none left",
                           beat_name(beat)));
            beat_pointer++;
          end
        end else begin
          if (second_pointer < second_count)
            compare_beat(beat, second_beat[second_pointer], second_pointer, "stream B");
          else
            fail($sformatf("beat beyond stream B at cycle %0d: %s", core_cycle, beat_name(beat)));
          measure_latency(beat);
          second_pointer++;
        end
      end
      default: ;
    endcase
  endtask

  // Burst structure and held outputs, checked every core cycle
  always @(negedge clk_core) begin
    logic [155:0] beat;
    logic cut_free;
    beat = {1'b0, out_subband, out_frame, out_offset, out_data};

    // Pending expectation after a restart
    if (grace_until >= 0 && int'(core_cycle) > grace_until) begin
      grace_until = -1;
      check_mode = pending_mode;
      check_limit = pending_limit;
      beat_pointer = 0;
      loop_pass = 0;
    end

    if (armed_core) begin
      if ($isunknown({out_valid, out_subband, out_frame, out_offset, out_data}))
        fail($sformatf("east outputs unknown at cycle %0d", core_cycle));
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out is 0x%02h in functional mode", scan_out));
    end

    cut_free = grace_until >= 0 || check_mode == CHECK_IGNORE || cut_allowed ||
               (check_mode == CHECK_SWITCH && !switched && restart_allowed);

    if (armed_core && out_valid === 1'b1 && !rst_core_n && int'(core_cycle) >= hold_free_until)
      fail($sformatf("out_valid high during the core reset at cycle %0d", core_cycle));

    if (armed_core && out_valid === 1'b1) begin
      // Offsets and order within the stream
      if (out_offset > 8'd188 || out_offset[1:0] != 2'b00)
        fail($sformatf("out_offset %0d is not a beat offset", out_offset));
      if (out_offset == 8'd0 && previous_valid)
        fail($sformatf("burst %s follows the previous one with no idle cycle", beat_name(beat)));
      if (out_offset != 8'd0 && !previous_valid)
        fail($sformatf("burst starts at offset %0d: %s", out_offset, beat_name(beat)));
      if (check_mode == CHECK_SWITCH && !switched && restart_allowed && second_count > 0 && beat == second_beat[0])
        order_known = 1'b0;
      if (order_known && {out_frame, out_subband, out_offset} != {order_frame, order_subband, order_offset})
        fail($sformatf("beat out of order at cycle %0d: %s after frame %0d subband %0d offset %0d", core_cycle,
                       beat_name(beat), previous_beat[151:136], previous_beat[154:152], previous_beat[135:128]));
      order_known = 1'b1;
      order_frame = out_frame;
      order_subband = out_subband;
      order_offset = out_offset + 8'd4;
      if (out_offset == 8'd188) begin
        order_offset = 8'd0;
        order_subband = out_subband + 3'd1;
        if (out_subband == 3'd7)
          order_frame = out_frame + 16'd1;
      end

      // First beats of bursts
      if (out_offset == 8'd0) begin
        burst_count++;
        if (first_known && first_frame == out_frame && first_subband + 3'd1 == out_subband &&
            out_subband != 3'd0) begin
          if (int'(core_cycle) - first_cycle > frame_spacing_max)
            frame_spacing_max = int'(core_cycle) - first_cycle;
          if (spacing_check && int'(core_cycle) - first_cycle > FRAME_SPACING_LIMIT)
            fail($sformatf("burst of frame %0d subband %0d came %0d cycles after the previous subband",
                           out_frame, out_subband, int'(core_cycle) - first_cycle));
        end
        first_known = 1'b1;
        first_frame = out_frame;
        first_subband = out_subband;
        first_cycle = core_cycle;
        burst_number = burst_count;
      end

      take_beat(beat);
      last_beat = beat;
      if (grace_until < 0 && !(check_mode == CHECK_SWITCH && !switched && restart_allowed))
        hold_zero_or_last = 1'b0;
    end else if (armed_core) begin
      if (beat == '0)
        cleared = 1'b1;
      if (previous_valid && previous_beat[135:128] != 8'd188 && !cut_free)
        fail($sformatf("burst cut after %s", beat_name(previous_beat)));
      if (int'(core_cycle) >= hold_free_until) begin
        if (zero_after_reset) begin
          last_beat = '0;
          zero_after_reset = 1'b0;
        end
        if (hold_zero_or_last && beat == '0)
          last_beat = '0;
        if (beat !== last_beat && !(hold_zero_or_last && beat == '0))
          fail($sformatf("east outputs changed between bursts at cycle %0d: %s, last beat %s", core_cycle,
                         beat_name(beat), beat_name(last_beat)));
      end
    end
    previous_valid = armed_core && out_valid === 1'b1;
    if (previous_valid)
      previous_beat = beat;
  end

  // Restarts of the data path: beats still in flight may continue the old stream for a few cycles
  task automatic beats_restart(input logic core_reset, input int grace);
    expect_clear();
    grace_until = core_cycle + grace;
    pending_mode = CHECK_NONE;
    pending_limit = 0;
    order_known = 1'b0;
    first_known = 1'b0;
    latency_on = 1'b0;
    if (core_reset) begin
      hold_free_until = core_cycle + grace;
      zero_after_reset = 1'b1;
      hold_zero_or_last = 1'b0;
    end else
      hold_zero_or_last = 1'b1;
  endtask

  task automatic expect_clear();
    clear_due = 1'b1;
    cleared = 1'b0;
  endtask

  task automatic expect_stream(input int limit, input int passes, input int frames);
    reset_latency_tables();
    latency_base = 0;
    for (int s = 0; s < 8; s++)
      latency_delay[s] = ring.model_delay[s];
    loop_passes = passes;
    loop_frames = frames;
    loop_pass = 0;
    order_known = 1'b0;
    first_known = 1'b0;
    if (grace_until >= 0) begin
      pending_mode = CHECK_STREAM;
      pending_limit = limit;
    end else begin
      check_mode = CHECK_STREAM;
      check_limit = limit;
      beat_pointer = 0;
    end
    latency_on = 1'b1;
    last_progress_cycle = core_cycle;
  endtask

  task automatic expect_nothing();
    check_mode = CHECK_NONE;
    latency_on = 1'b0;
  endtask

  task automatic ignore_beats();
    pending_mode = CHECK_IGNORE;
    check_mode = CHECK_IGNORE;
    latency_on = 1'b0;
    hold_zero_or_last = 1'b1;
  endtask

  // Waits until every expected beat has left, failing if the stream stalls
  task automatic wait_beats_done(input int stall_cycles);
    last_progress_cycle = core_cycle;
    forever begin
      @(posedge clk_core);
      if (check_mode == CHECK_STREAM && beat_pointer >= check_limit && loop_pass == loop_passes - 1)
        break;
      if (check_mode == CHECK_SWITCH && switched && second_pointer >= second_count)
        break;
      if (int'(core_cycle) - last_progress_cycle > stall_cycles) begin
        if (check_mode == CHECK_SWITCH)
          fail($sformatf("output stalled: stream A at beat %0d, stream B %s at beat %0d of %0d", beat_pointer,
                         switched ? "started" : "not started", second_pointer, second_count));
        else
          fail($sformatf("output stalled at beat %0d of %0d (pass %0d of %0d)", beat_pointer, check_limit,
                         loop_pass + 1, loop_passes));
        break;
      end
    end
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  task automatic wait_burst(input int frame, input int subband);
    int waited;
    int bursts_before;
    waited = 0;
    bursts_before = burst_count;
    while (!(burst_number > bursts_before && first_frame == 16'(frame) && first_subband == 3'(subband)) &&
           waited < 40000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 40000)
      fail($sformatf("burst of frame %0d subband %0d never came", frame, subband));
  endtask

  // Case files
  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < MAX_INPUT; i++)
      input_line[i] = '1;
    for (int i = 0; i < MAX_BEATS; i++) begin
      expected_beat[i] = '1;
      second_beat[i] = '1;
    end
    for (int i = 0; i < MAX_SETUP; i++)
      setup_message[i] = '1;
    $readmemh({folder, "input.hex"}, input_line);
    $readmemh({folder, "setup.hex"}, setup_message);
    if (name == "sync" || name == "early") begin
      $readmemh({folder, "expected_a.hex"}, expected_beat);
      $readmemh({folder, "expected_b.hex"}, second_beat);
    end else
      $readmemh({folder, "expected.hex"}, expected_beat);
    input_count = 0;
    while (input_count < MAX_INPUT && input_line[input_count][27:25] == 3'b000)
      input_count++;
    expected_count = 0;
    while (expected_count < MAX_BEATS && expected_beat[expected_count][155] == 1'b0)
      expected_count++;
    second_count = 0;
    while (second_count < MAX_BEATS && second_beat[second_count][155] == 1'b0)
      second_count++;
    setup_count = 0;
    while (setup_count < MAX_SETUP && setup_message[setup_count][52] == 1'b0)
      setup_count++;
    note($sformatf("case %s: %0d samples, %0d beats, %0d second beats, %0d setup messages", name, input_count,
                   expected_count, second_count, setup_count));
    if (input_count == 0 || expected_count == 0 || setup_count == 0)
      fail($sformatf("case %s is missing or empty in %s", name, folder));
    if ((name == "sync" || name == "early") && second_count == 0)
      fail($sformatf("case %s has no expected_b.hex beats", name));
    if (input_line[0][24] != 1'b1)
      fail($sformatf("case %s: the first sample carries no sync mark", name));
  endtask

  task automatic load_messages(input string file);
    for (int i = 0; i < MAX_SETUP; i++)
      extra_message[i] = '1;
    $readmemh({"tests/cases/", case_name, "/", file}, extra_message);
    extra_count = 0;
    while (extra_count < MAX_SETUP && extra_message[extra_count][52] == 1'b0)
      extra_count++;
    if (extra_count == 0)
      fail($sformatf("tests/cases/%s/%s is missing or empty", case_name, file));
  endtask

  // The restart streams of the reset runs rely on the first 384 beats being frame 1
  task automatic check_restart_prefix();
    if (input_count < RESTART_LINES || expected_count < RESTART_BEATS + 1 ||
        expected_beat[RESTART_BEATS - 1][154:128] != {3'd7, 16'd1, 8'd188} ||
        expected_beat[RESTART_BEATS][154:128] != {3'd0, 16'd2, 8'd0})
      fail($sformatf("case %s does not start with the eight bursts of frame 1", case_name));
    if (RESTART_LINES > 8 * (192 * 2 + 223 - setup_delay(0)))
      fail($sformatf("case %s: DELAY[0] = %0d lets frame (2, 0) into a restart stream", case_name,
                     setup_delay(0)));
  endtask

  // Resets
  task automatic power_up();
    real release_ns;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    release_ns = 80.0;
    fork
      begin
        #(release_ns + $urandom_range(0, 999) / 1000.0);
        rst_core_n = 1'b1;
      end
      begin
        #(release_ns + $urandom_range(0, 999) / 1000.0);
        rst_smp_n = 1'b1;
      end
      begin
        #(release_ns + $urandom_range(0, 999) / 1000.0);
        rst_ring_n = 1'b1;
      end
    join
    repeat (2)
      @(posedge clk_core);
    armed_core = 1'b1;
    hold_free_until = core_cycle;
    last_beat = '0;
  endtask

  task automatic core_reset_start();
    rst_core_n = 1'b0;
    beats_restart(1'b1, 16);
    fork
      begin
        repeat (4)
          @(posedge clk_smp);
        stop_stream();
      end
    join_none
  endtask

  task automatic core_reset_end();
    rst_core_n = 1'b1;
    smp_garbage = 1'b0;
  endtask

  task automatic core_reset(input real length_ns, input logic garbage);
    smp_garbage = garbage;
    core_reset_start();
    #(length_ns);
    core_reset_end();
  endtask

  task automatic smp_reset_start();
    rst_smp_n = 1'b0;
    beats_restart(1'b0, 40);
  endtask

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  task automatic ring_reset_start();
    ring.garbage_in_reset = 1'b1;
    rst_ring_n = 1'b0;
  endtask

  task automatic ring_reset_end();
    ring.flush();
    rst_ring_n = 1'b1;
    ring.garbage_in_reset = 1'b0;
  endtask

  // Common steps
  task automatic wait_map_valid();
    logic [3:0] status;
    ring.poll_status(4'h8, 4'h8, 400, status);
  endtask

  task automatic send_setup();
    int id;
    for (int i = 0; i < setup_count; i++)
      ring.send_message(setup_message[i], id);
    ring.wait_idle();
  endtask

  task automatic send_extra();
    int id;
    for (int i = 0; i < extra_count; i++)
      ring.send_message(extra_message[i], id);
  endtask

  // The core copy of CONTROL follows the ring write through the crossing; no bound is given for it
  task automatic settle();
    #500;
  endtask

  task automatic check_status(input logic [3:0] want);
    logic [31:0] data;
    logic error;
    ring.status_care = 3'b000;
    ring.read(16'h0001, data, error);
    if (error || data[3:0] !== want)
      fail($sformatf("STATUS is 0x%01h, expected 0x%01h", data[3:0], want));
  endtask

  task automatic read_back_map();
    logic [31:0] data;
    logic error;
    ring.read(16'h0000, data, error);
    for (int s = 0; s < 8; s++) begin
      ring.read(16'h0008 + 16'(s), data, error);
      ring.read(16'h0010 + 16'(s), data, error);
    end
  endtask

  // A new stream from the first sample needs a restart first, here by turning the enable off and on
  task automatic fresh_stream();
    int mode;
    mode = ring.fill_mode;
    ring.fill_mode = 0;
    ring.wait_idle();
    stop_stream();
    beats_restart(1'b0, 300);
    ring.write(16'h0000, 32'h0);
    quiet(300);

    // Samples that arrive while the stream is disabled are never searched, so a sync mark among them
    // must not lock the stream that follows
    smp_garbage = 1'b1;
    garbage_samples(16);
    smp_garbage = 1'b0;
    quiet(300);
    ring.write(16'h0000, 32'h1);
    settle();
    ring.fill_mode = mode;
  endtask

  task automatic garbage_samples(input int count);
    smp_loose = count;
    while (smp_loose > 0)
      @(posedge clk_smp);
  endtask

  // Restart of the stream from its first sample, checked against the first bursts of the case
  task automatic restart_and_check(input int lines, input int beats);
    expect_stream(beats, 1, 0);
    spacing_check = 1'b1;
    latency_steady = 1'b1;
    start_stream(lines, 1, 0);
    wait_stream_sent();
    wait_beats_done(14000);
    quiet(1500);
  endtask

  // Runs
  task automatic run_stream_case(input string name, input int idle_percent);
    load_case(name);
    power_up();
    wait_map_valid();
    send_setup();
    settle();
    smp_idle_percent = idle_percent;
    spacing_check = (idle_percent == 0);
    latency_steady = (idle_percent == 0);
    expect_stream(expected_count, 1, 0);
    start_stream(input_count, 1, 0);
    wait_stream_sent();
    wait_beats_done(14000);
    quiet(2000);
    check_status(4'hc);
  endtask

  // Tones with idle input cycles, then restarts into input that saturates the subband samples and then the
  // spectral multiply
  task automatic test_tones();
    run_stream_case("tones", 6);
    restart_case("saturation");
    restart_case("rotation");
  endtask

  task automatic restart_case(input string name);
    load_case(name);
    fresh_stream();
    send_setup();
    settle();
    smp_idle_percent = 0;
    spacing_check = 1'b1;
    latency_steady = 1'b1;
    expect_stream(expected_count, 1, 0);
    start_stream(input_count, 1, 0);
    wait_stream_sent();
    wait_beats_done(14000);
    quiet(2000);
    check_status(4'hc);
  endtask

  task automatic test_workload();
    int id;
    load_case("workload");
    load_messages("chirp_traffic.hex");
    power_up();
    wait_map_valid();
    send_setup();
    settle();
    spacing_check = 1'b1;
    latency_steady = 1'b1;
    expect_stream(expected_count, 1, 0);
    start_stream(input_count, 1, 0);
    send_extra();
    wait_stream_sent();
    wait_beats_done(14000);
    ring.wait_idle();
    quiet(2000);
    check_status(4'hc);
    read_back_map();
    for (int i = 0; i < 32; i++) begin
      logic [31:0] data;
      logic error;
      ring.read(16'h0800 + 16'($urandom_range(0, 2047)), data, error);
    end
    note($sformatf("latency of subband 0 at offsets 0, 1, 4 and 191: %0d, %0d, %0d and %0d cycles", latency_high[0][0],
                   latency_high[0][1], latency_high[0][4], latency_high[0][191]));
    $display("FIGURE frame_cycles %0d", frame_spacing_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (frame_spacing_max > FRAME_SPACING_LIMIT || frame_spacing_max <= 0)
      fail($sformatf("frame_cycles %0d against a limit of %0d", frame_spacing_max, FRAME_SPACING_LIMIT));
    if (latency_max > LATENCY_LIMIT || latency_max <= 0)
      fail($sformatf("latency_cycles %0d against a limit of %0d", latency_max, LATENCY_LIMIT));
  endtask

  task automatic test_delay();
    int id;
    load_case("delay");
    load_messages("delay_change.hex");
    power_up();
    wait_map_valid();
    send_setup();
    read_back_map();
    settle();
    spacing_check = 1'b1;
    latency_steady = 1'b0;
    expect_stream(expected_count, 1, 0);
    start_stream(input_count, 1, 0);

    // The changes go out just after the first beat of burst (2, 1)
    wait_burst(2, 1);
    send_extra();
    wait_stream_sent();
    wait_beats_done(14000);
    quiet(2000);
    check_status(4'hc);
    read_back_map();
  endtask

  task automatic test_switch(input string name);
    load_case(name);
    switch_line = -1;
    for (int i = 1; i < input_count; i++)
      if (input_line[i][24] && (i % FRAME_SET) != 0 && switch_line < 0)
        switch_line = i;
    if (switch_line < 0)
      fail($sformatf("case %s has no misaligned sync mark", name));
    note($sformatf("misaligned sync at sample %0d", switch_line));
    power_up();
    wait_map_valid();
    send_setup();
    settle();
    spacing_check = 1'b1;
    latency_steady = 1'b1;
    reset_latency_tables();
    for (int s = 0; s < 8; s++)
      latency_delay[s] = ring.model_delay[s];
    latency_base = 0;
    latency_on = 1'b1;
    switched = 1'b0;
    restart_allowed = 1'b0;
    beat_pointer = 0;
    second_pointer = 0;
    check_mode = CHECK_SWITCH;
    start_stream(input_count, 1, 0);
    while (smp_sent <= switch_line)
      @(posedge clk_smp);
    restart_allowed = 1'b1;
    hold_zero_or_last = 1'b1;
    expect_clear();
    wait_stream_sent();
    wait_beats_done(14000);
    quiet(2000);
    check_status(4'he);

    // sync_error is cleared by the core reset alone
    if (name == "sync") begin
      smp_reset_start();
      #80;
      rst_smp_n = 1'b1;
      quiet(100);
      check_status(4'ha);
      ring_reset_start();
      #80;
      ring_reset_end();
      wait_map_valid();
      check_status(4'ha);
      core_reset(80.0, 1'b0);
      wait_map_valid();
      check_status(4'h8);
    end
  endtask

  task automatic test_chirp_table();
    int id;
    logic [31:0] data;
    logic error;
    logic [15:0] phases [0:2047];
    power_up();
    wait_map_valid();
    check_status(4'h8);

    // Registers and their unused bits
    ring.write(16'h0000, 32'hffff_fffe);
    ring.write(16'h0000, 32'h0000_0001);
    for (int s = 0; s < 8; s++) begin
      ring.send_message(ring.request(0, 0, 16'h0008 + 16'(s), $urandom()), id);
      ring.send_message(ring.request(0, 0, 16'h0010 + 16'(s), $urandom()), id);
    end
    read_back_map();
    ring.write(16'h0000, 32'h0000_0000);

    // Requests with an error
    ring.send_message(ring.request(0, 0, 16'h0001, 32'hffff_ffff), id);
    for (int i = 0; i < 8; i++) begin
      logic [15:0] address;
      case (i)
        0: address = 16'h0002;
        1: address = 16'h0007;
        2: address = 16'h0018;
        3: address = 16'h07ff;
        4: address = 16'h1000;
        5: address = 16'h8800;
        6: address = 16'hffff;
        default: address = 16'h0100;
      endcase
      ring.send_message(ring.request(0, 0, address, $urandom()), id);
      ring.send_message(ring.request(1, 0, address, $urandom()), id);
    end

    // Every unmapped address one bit away from the first and last of each register group
    for (int group = 0; group < 8; group++) begin
      logic [15:0] base;
      case (group)
        0: base = 16'h0000;
        1: base = 16'h0001;
        2: base = 16'h0008;
        3: base = 16'h000f;
        4: base = 16'h0010;
        5: base = 16'h0017;
        6: base = 16'h0800;
        default: base = 16'h0fff;
      endcase
      for (int b = 0; b < 16; b++) begin
        logic [15:0] address;
        address = base ^ (16'h0001 << b);
        if (ring.area_of(address) == ring.AREA_NONE) begin
          ring.send_message(ring.request(0, 0, address, $urandom()), id);
          ring.send_message(ring.request(1, 0, address, $urandom()), id);
        end
      end
    end
    check_status(4'h8);

    // Messages for other slices, replies and cut messages pass unchanged
    for (int hops = 1; hops < 16; hops++) begin
      ring.send_message(ring.request(0, hops, 16'h0008, 32'h3f), id);
      ring.send_message(ring.request(1, hops, 16'h0001, $urandom()), id);
    end
    ring.send_message(ring.request(2, 0, 16'h0000, 32'h1), id);
    ring.send_message(ring.request(3, 0, 16'h0009, 32'h3f), id);
    ring.send_message(ring.request(2, 5, 16'h0800, $urandom()), id);
    for (int bytes = 1; bytes < 7; bytes++)
      ring.send_partial(ring.request(0, 0, 16'h0008, 32'h2a), bytes, id);
    ring.send_partial(ring.request(0, 0, 16'h0800, 32'h1234), 6, id);
    read_back_map();

    // Every chirp phase, written and read back at the ring's full rate
    for (int i = 0; i < 2048; i++) begin
      phases[i] = 16'($urandom());
      ring.send_message(ring.request(0, 0, 16'h0800 + 16'(i), {16'($urandom()), phases[i]}), id);
      if (i % 256 == 5)
        ring.send_message(ring.request(1, 0, 16'h0800 + 16'(i), 32'h0), id);
    end
    for (int i = 0; i < 2048; i++)
      ring.send_message(ring.request(1, 0, 16'h0800 + 16'(i), $urandom()), id);
    ring.wait_idle();

    // A core reset clears the table, and chirp requests fail until the map is back
    ring.fill_mode = 1;
    core_reset(200.0, 1'b0);
    ring.fill_mode = 0;
    ring.wait_idle();
    wait_map_valid();
    for (int i = 0; i < 2048; i++)
      ring.send_message(ring.request(1, 0, 16'h0800 + 16'(i), 32'h0), id);
    ring.wait_idle();
    check_status(4'h8);

    // A phase written as the last access before a minimum core reset reads back 0 every time after it
    ring.write(16'h0a05, 32'h1234);
    ring.wait_idle();
    repeat (50)
      @(posedge clk_ring);
    core_reset(80.0, 1'b0);
    wait_map_valid();
    for (int i = 0; i < 3; i++)
      ring.read(16'h0a05, data, error);
    ring.wait_idle();
  endtask

  task automatic test_smp_fast();
    int wrap;
    int passes;
    int needed;
    load_case(case_name);
    if (!$value$plusargs("passes=%d", passes))
      passes = 3;

    // The input is sent again from its start at a multiple of a frame set past the last expected frame
    needed = 8 * (192 * expected_beat[expected_count - 1][151:136] + 20 * 7 + 223) + 8;
    wrap = ((needed + FRAME_SET - 1) / FRAME_SET) * FRAME_SET;
    if (passes > 1 && wrap > input_count)
      fail($sformatf("case %s has %0d samples, too few to repeat at %0d", case_name, input_count, wrap));
    power_up();
    wait_map_valid();
    send_setup();
    settle();
    smp_strip_sync = 1'b1;
    spacing_check = 1'b1;
    latency_steady = 1'b1;
    expect_stream(expected_count, passes, wrap / FRAME_SET);
    start_stream(input_count, passes, wrap);
    wait_stream_sent();
    wait_beats_done(14000);
    quiet(2000);
    check_status(4'hc);
  endtask

  task automatic test_overflow();
    logic [3:0] status;
    load_case(case_name);
    check_restart_prefix();
    power_up();
    wait_map_valid();
    send_setup();
    settle();

    // Far too fast until a sample is lost
    expect_nothing();
    cut_allowed = 1'b1;
    set_smp_rate(1.5);
    start_stream(input_count, 1, 0);
    ring.poll_status(4'h1, 4'h1, 400, status);
    expect_clear();
    stop_stream();
    #1000;
    set_smp_rate(1.0);
    #100;
    cut_allowed = 1'b0;
    restart_and_check(RESTART_LINES, RESTART_BEATS);
    ring.status_expect = 3'b101;
    ring.status_care = 3'b101;
    ring.poll_status(4'hd, 4'hd, 1, status);
    ring.status_care = 3'b000;

    // Only the sample reset clears the overflow bit
    core_reset(80.0, 1'b0);
    wait_map_valid();
    ring.poll_status(4'h1, 4'h1, 1, status);
    smp_reset_start();
    #80;
    rst_smp_n = 1'b1;
    repeat (4)
      @(posedge clk_smp);
    check_status(4'h8);

    lost_before_sync();
    full_without_loss();
  endtask

  // A locked stream meets a burst at four times the rate, then a pause and a sync sample. Bursts grow until one
  // loses a sample, which at first is only its last one, so the gap mark falls on the sync sample. That burst is
  // sent again with one sample without sync after it, which takes the gap mark, and the stream must then read
  // as searching until the sync sample. In every case the sync sample must become sample 0 of the new stream.
  task automatic lost_before_sync();
    int outcome;
    int outcomes [3];
    int burst;
    outcomes = '{0, 0, 0};
    burst = LOSS_BURST_FIRST;
    outcome = 0;
    while (outcome <= 0 && burst <= LOSS_BURST_LAST) begin
      loss_case(burst, 1'b0, outcomes, outcome);
      if (outcome > 0)
        loss_case(burst, 1'b1, outcomes, outcome);
      burst++;
    end
    note($sformatf("bursts: %0d lost nothing, %0d put the gap mark on the sync sample, %0d on a sample before it",
                   outcomes[0], outcomes[1], outcomes[2]));
    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
      fail("the bursts did not reach all three outcomes");
  endtask

  task automatic loss_case(input int burst, input logic filler, inout int outcomes [3], output int outcome);
    logic [31:0] data;
    logic error;
    logic [3:0] after_burst;
    logic [3:0] final_status;
    string outcome_name;
    core_reset(80.0, 1'b0);
    wait_map_valid();
    smp_reset_start();
    #80;
    rst_smp_n = 1'b1;
    repeat (4)
      @(posedge clk_smp);
    expect_nothing();

    // Locked on a sync sample, 100 more samples, then the burst, all without sync marks
    smp_strip_sync = 1'b1;
    start_stream(101 + burst, 1, 0);
    while (smp_sent < 101)
      @(posedge clk_smp);
    set_smp_rate(4.0);
    wait_stream_sent();
    set_smp_rate(1.0);
    quiet(200);
    if (filler) begin
      smp_end = 102 + burst;
      wait_stream_sent();
      quiet(200);
    end
    smp_strip_sync = 1'b0;
    ring.status_care = 3'b000;
    ring.read(16'h0001, data, error);
    after_burst = data[3:0];
    case (after_burst)
      4'hc: begin
        outcome = 0;
        final_status = 4'he;
        outcome_name = "nothing lost";
      end
      4'hd: begin
        outcome = 1;
        final_status = 4'hf;
        outcome_name = "gap mark pending for the sync sample";
      end
      4'h9: begin
        outcome = 2;
        final_status = 4'hd;
        outcome_name = "gap mark taken before the sync sample, searching";
      end
      default: begin
        outcome = -1;
        final_status = 4'hx;
        outcome_name = "unexpected";
        fail($sformatf("STATUS 0x%01h after a burst of %0d samples", after_burst, burst));
      end
    endcase
    note($sformatf("burst of %0d samples%s: STATUS 0x%01h, %s", burst, filler ? " and one more" : "",
                   after_burst, outcome_name));
    if (filler && outcome != 2)
      fail("the sample after a burst that lost samples did not restart the search");

    // The first of each outcome is checked against the case, the others by STATUS alone
    if (outcome >= 0 && outcomes[outcome] == 0)
      restart_and_check(RESTART_LINES, RESTART_BEATS);
    else begin
      start_stream(64, 1, 0);
      wait_stream_sent();
      quiet(300);
    end
    if (outcome >= 0) begin
      outcomes[outcome]++;
      check_status(final_status);
    end
  endtask

  // Bursts at four times the rate at eight stream positions. Each trial is judged by STATUS.overflow alone:
  // a burst that lost nothing must leave the stream whole, and one that lost a sample must follow the gap rules.
  // At each position the length moves down after a loss and up after none, until a burst that lost nothing
  // is one sample shorter than one that lost a sample, so the FIFO filled as far as its write side could see.
  // Every start must get there, or the case has not reached what it tests.
  task automatic full_without_loss();
    int burst;
    int longest_kept;
    int shortest_lost;
    int boundaries;
    int outcomes [3];
    logic lost;
    logic sync_error;
    outcomes = '{0, 0, 0};
    boundaries = 0;
    burst = FULL_BURST_FIRST;
    sync_error = 1'b1;
    for (int k = 0; k < FULL_STARTS; k++) begin
      int start;
      start = FULL_START_FIRST + k * FULL_START_STEP;
      longest_kept = -1;
      shortest_lost = -1;
      for (int trial = 0; trial < FULL_TRIALS && !(longest_kept >= 0 && shortest_lost == longest_kept + 1);
           trial++) begin
        full_trial(start, burst, outcomes, sync_error, lost);
        if (lost) begin
          if (shortest_lost < 0 || burst < shortest_lost)
            shortest_lost = burst;
          burst--;
        end else begin
          if (burst > longest_kept)
            longest_kept = burst;
          burst++;
        end
        if (burst < FULL_BURST_SHORTEST)
          break;
      end
      if (longest_kept >= 0 && shortest_lost == longest_kept + 1) begin
        boundaries++;
        burst = shortest_lost;
      end
      note($sformatf("burst at sample %0d: longest without loss %0d, shortest with a loss %0d", start, longest_kept,
                     shortest_lost));
    end
    note($sformatf("full FIFO: %0d of %0d starts kept the longest burst whole; %0d trials lost nothing, %0d lost",
                   boundaries, FULL_STARTS, outcomes[0], outcomes[1] + outcomes[2]));
    if (boundaries < FULL_STARTS)
      fail($sformatf("only %0d of %0d starts reached a burst without loss next to one with a loss", boundaries,
                     FULL_STARTS));
  endtask

  task automatic full_trial(input int start, input int burst, inout int outcomes [3], inout logic sync_error,
                            output logic lost);
    logic [31:0] data;
    logic error;
    logic [3:0] after_burst;
    logic [3:0] final_status;

    // sync_error needs a core reset, and overflow a sample reset
    if (sync_error) begin
      core_reset(80.0, 1'b0);
      wait_map_valid();
      sync_error = 1'b0;
    end
    smp_reset_start();
    #80;
    rst_smp_n = 1'b1;
    repeat (4)
      @(posedge clk_smp);
    expect_nothing();

    // Nominal rate up to the start, then the burst and a pause long enough to empty the FIFO
    start_stream(start + burst, 1, 0);
    while (smp_sent < start)
      @(posedge clk_smp);
    set_smp_rate(4.0);
    wait_stream_sent();
    set_smp_rate(1.0);
    quiet(300);
    ring.status_care = 3'b000;
    ring.read(16'h0001, data, error);
    after_burst = data[3:0];
    lost = after_burst[0];

    // Nothing lost: the rest of the case follows and every beat of frame 1 must match
    if (after_burst == 4'hc) begin
      outcomes[0]++;
      spacing_check = 1'b0;
      latency_steady = 1'b0;
      expect_stream(RESTART_BEATS, 1, 0);
      smp_end = RESTART_LINES;
      wait_stream_sent();
      wait_beats_done(14000);
      quiet(1500);
      check_status(4'hc);
      note($sformatf("burst of %0d samples at sample %0d: nothing lost, stream whole", burst, start));
      return;
    end

    // A loss: the case sent again from its sync sample takes the gap mark or ends the search
    if (after_burst == 4'hd) begin
      outcomes[1]++;
      final_status = 4'hf;
      sync_error = 1'b1;
    end else if (after_burst == 4'h9) begin
      outcomes[2]++;
      final_status = 4'hd;
    end else begin
      fail($sformatf("STATUS 0x%01h after a burst of %0d samples at sample %0d", after_burst, burst, start));
      sync_error = 1'b1;
      lost = 1'b1;
      return;
    end
    if (outcomes[1] + outcomes[2] == 1)
      restart_and_check(RESTART_LINES, RESTART_BEATS);
    else begin
      start_stream(64, 1, 0);
      wait_stream_sent();
      quiet(300);
    end
    check_status(final_status);
    note($sformatf("burst of %0d samples at sample %0d: STATUS 0x%01h, lost", burst, start, after_burst));
  endtask

  // Plain sample, core and ring resets in mid-traffic, each followed at once by an access
  task automatic test_reset_alone();
    logic [31:0] data;
    logic error;
    int id;
    logic [3:0] status;
    load_case(case_name);
    check_restart_prefix();
    power_up();
    wait_map_valid();
    send_setup();
    settle();
    ring.fill_mode = 1;

    // Sample reset in the middle of burst (1, 3)
    expect_stream(RESTART_BEATS, 1, 0);
    spacing_check = 1'b1;
    latency_steady = 1'b1;
    start_stream(RESTART_LINES, 1, 0);
    wait_burst(1, 3);
    quiet(20);
    begin
      real fall_ns;
      fall_ns = $realtime;
      smp_garbage = 1'b1;
      smp_reset_start();
      repeat (4)
        @(posedge clk_smp);
      #0.5;
      start_stream(RESTART_LINES, 1, 0);
      expect_stream(RESTART_BEATS, 1, 0);
      wait_until(fall_ns + 80.0 + $urandom_range(0, 40000) / 1000.0);
      rst_smp_n = 1'b1;
      smp_garbage = 1'b0;
      repeat (3)
        @(posedge clk_smp);
      #0.1;
      if (smp_sent != 1)
        fail($sformatf("%0d samples went out by the third clk_smp edge after the sample reset", smp_sent));
    end
    wait_stream_sent();
    wait_beats_done(14000);
    quiet(1500);

    // Core reset in the middle of burst (1, 5), while the engine runs frame (1, 6)
    fresh_stream();
    expect_stream(RESTART_BEATS, 1, 0);
    start_stream(RESTART_LINES, 1, 0);
    wait_burst(1, 5);
    quiet(10);
    core_reset(80.0, 1'b1);
    ring.status_care = 3'b000;
    wait_map_valid();
    restart_and_check(RESTART_LINES, RESTART_BEATS);

    // Ring reset during burst (1, 2): the map returns to 0 and the stream stops
    fresh_stream();
    expect_stream(RESTART_BEATS, 1, 0);
    start_stream(RESTART_LINES, 1, 0);
    wait_burst(1, 2);
    quiet(5);
    ring_reset_start();
    #(80.0 + $urandom_range(0, 20000) / 1000.0);
    ring_reset_end();
    ignore_beats();
    expect_clear();
    ring.fill_mode = 0;
    ring.send_message(ring.request(1, 0, 16'h0009, 32'h0), id);
    ring.wait_reply(id);
    if (ring.reply_state[id] != 2'd1)
      fail("the read on the third clk_ring edge after the ring reset got no reply");
    stop_stream();
    ring.status_expect = 3'b000;
    ring.status_care = 3'b000;
    ring.poll_status(4'h4, 4'h0, 100, status);
    quiet(40);
    expect_nothing();
    read_back_map();
    ring.fill_mode = 1;
    send_setup();
    settle();
    restart_and_check(RESTART_LINES, RESTART_BEATS);

    // Enable falls in burst (1, 4) and the stream stops at once
    fresh_stream();
    expect_stream(RESTART_BEATS, 1, 0);
    start_stream(RESTART_LINES, 1, 0);
    wait_burst(1, 4);
    ring.fill_mode = 0;
    ring.wait_idle();
    beats_restart(1'b0, 400);
    ring.write(16'h0000, 32'h0);
    stop_stream();
    quiet(200);
    ring.poll_status(4'h4, 4'h0, 100, status);
    ring.write(16'h0000, 32'h1);
    settle();
    ring.fill_mode = 1;
    restart_and_check(RESTART_LINES, RESTART_BEATS);
    ring.fill_mode = 0;
    ring.wait_idle();
    check_status(4'hc);
  endtask

  task automatic test_reset_core();
    int id;
    logic [31:0] data;
    logic error;
    logic [3:0] status;
    int release_cycle;
    int resend_cycles;
    int read_outcomes [3];
    int outcome;
    load_case(case_name);
    check_restart_prefix();
    power_up();
    wait_map_valid();
    send_setup();
    settle();

    // Core reset at its minimum length with ring writes in every cycle of the pulse
    expect_stream(RESTART_BEATS, 1, 0);
    spacing_check = 1'b1;
    latency_steady = 1'b1;
    start_stream(RESTART_LINES, 1, 0);
    wait_burst(1, 2);
    ignore_beats();
    for (int s = 0; s < 8; s++) begin
      ring.send_message(ring.request(0, 0, 16'h0008 + 16'(s), 32'(s * 7 + 3)), id);
      ring.send_message(ring.request(0, 0, 16'h0010 + 16'(s), 32'h00ab_cd00 + 32'(s)), id);
    end
    ring.wait_idle();
    for (int s = 0; s < 8; s++) begin
      ring.send_message(ring.request(0, 0, 16'h0008 + 16'(s), {26'h0, 6'(setup_delay(s))}), id);
      ring.send_message(ring.request(0, 0, 16'h0010 + 16'(s), {8'h0, 24'(setup_step(s))}), id);
      if (s == 3)
        ring.send_message(ring.request(1, 0, 16'h0840, 32'h0), id);
    end
    ring.send_message(ring.request(0, 0, 16'h0000, 32'h1), id);
    repeat (3)
      @(posedge clk_ring);
    #($urandom_range(100, 9900) / 1000.0);
    core_reset(80.0, 1'b1);
    ring.wait_idle();
    wait_map_valid();
    read_back_map();
    restart_and_check(RESTART_LINES, RESTART_BEATS);

    // Core reset while the engine idles after frame (1, 7)
    quiet(300);
    core_reset(80.0, 1'b0);
    wait_map_valid();
    restart_and_check(RESTART_LINES, RESTART_BEATS);

    // Time from the release to map_valid, by back-to-back STATUS reads
    core_reset(80.0, 1'b0);
    release_cycle = ring.cycle;
    resend_cycles = -1;
    for (int i = 0; i < 60 && resend_cycles < 0; i++) begin
      ring.read(16'h0001, data, error);
      if (!error && data[3]) begin
        resend_cycles = ring.cycle - release_cycle;
        if (i == 0)
          fail("map_valid was set in the first STATUS read after a core reset, before the map could be sent");
      end
    end
    if (resend_cycles < 0)
      fail("map_valid did not return within 60 STATUS reads after a core reset");
    note($sformatf("map_valid returned %0d clk_ring cycles after the core reset", resend_cycles));

    // A minimum core reset at every phase between two clk_ring edges
    for (int phase = 0; phase < 10; phase++) begin
      ring.write(16'h0900 + 16'(phase), 32'h1111 * (phase + 1));
      @(posedge clk_ring);
      #(phase * ring_period / 10.0 + 0.37);
      core_reset(80.0, 1'b0);
      wait_map_valid();
      ring.read(16'h0900 + 16'(phase), data, error);
    end

    // Back-to-back chirp and register writes from every cycle of the resend after a core reset
    for (int offset = 0; offset < 7; offset++)
      writes_across_resend(offset, resend_cycles, 1'b1);

    // The same after a ring reset, where map_valid stays set and no write may fail
    for (int offset = 0; offset < 7; offset++)
      writes_across_resend(offset, resend_cycles, 1'b0);

    // A chirp read met by a minimum core reset, from 3 cycles after the fall to 12 before it
    read_outcomes = '{0, 0, 0};
    for (int offset = -3; offset <= 12; offset++) begin
      logic [15:0] address;
      logic [15:0] phase;
      address = 16'h0a00 + 16'(offset + 3);
      phase = 16'h5a00 + 16'(offset + 3);
      ring.write(16'h0b00 + 16'(8 * (offset + 3)), 32'h0000_6b00 + 32'(offset + 3));
      ring.write(address, {16'h0, phase});
      ring.wait_idle();
      @(posedge clk_ring);
      fork
        begin
          if (offset >= 0)
            repeat (offset)
              @(posedge clk_ring);
          core_reset(80.0, 1'b0);
        end
        begin
          if (offset < 0)
            repeat (-offset)
              @(posedge clk_ring);
          ring.send_message(ring.request(1, 0, address, 32'h0), id);
        end
      join
      ring.wait_reply(id);
      if (ring.reply_error[id])
        outcome = 0;
      else if (ring.reply_data[id] == {16'h0, phase})
        outcome = 1;
      else if (ring.reply_data[id] == 32'h0)
        outcome = 2;
      else
        outcome = -1;
      if (outcome >= 0)
        read_outcomes[outcome]++;
      note($sformatf("chirp read starting %0d cycles before a core reset: %s", offset,
                     (outcome == 0) ? "refused" : (outcome == 1) ? "answered" : (outcome == 2) ? "cut to 0" : "other"));
      wait_map_valid();
    end
    note($sformatf("chirp reads met by a core reset: %0d refused, %0d answered, %0d cut to 0", read_outcomes[0],
                   read_outcomes[1], read_outcomes[2]));
    if (read_outcomes[0] == 0 || read_outcomes[1] == 0 || read_outcomes[2] == 0)
      fail("the reads met by a core reset did not reach refused, answered and cut outcomes");

    // Witness phases, one a word, written ahead of each read and never the last access before a reset
    for (int k = 0; k < 15; k++) begin
      ring.read(16'h0b00 + 16'(8 * k), data, error);
      if (error || data !== 32'h0)
        fail($sformatf("CHIRP 0x%03h reads 0x%08h (error %b) after a core reset, 0 expected", 16'h0b00 + 16'(8 * k),
                       data, error));
    end

    // Back to the case's setting from a clean core
    core_reset(80.0, 1'b0);
    wait_map_valid();
    send_setup();
    settle();
    read_back_map();
    restart_and_check(RESTART_LINES, RESTART_BEATS);
    check_status(4'hc);
  endtask

  function automatic int setup_delay(input int subband);
    int value;
    value = 0;
    for (int i = 0; i < setup_count; i++)
      if (setup_message[i][55:54] == 2'd0 && setup_message[i][51:48] == 4'd0 &&
          setup_message[i][47:32] == 16'h0008 + 16'(subband))
        value = setup_message[i][5:0];
    return value;
  endfunction

  function automatic int setup_step(input int subband);
    int value;
    value = 0;
    for (int i = 0; i < setup_count; i++)
      if (setup_message[i][55:54] == 2'd0 && setup_message[i][51:48] == 4'd0 &&
          setup_message[i][47:32] == 16'h0010 + 16'(subband))
        value = setup_message[i][23:0];
    return value;
  endfunction

  task automatic writes_across_resend(input int offset, input int resend_cycles, input logic core);
    int id;
    int count;
    int written [0:63];
    logic [31:0] data;
    logic error;
    if (core)
      core_reset(80.0, 1'b0);
    else begin
      ring_reset_start();
      #80.5;
      ring_reset_end();
    end
    for (int i = 0; i < offset; i++)
      ring.push_gap();
    count = (resend_cycles + 40) / 7 + 2;
    if (count > 64)
      count = 64;
    for (int i = 0; i < count; i++) begin
      written[i] = $urandom_range(0, 2047);
      case (i % 4)
        0, 2: ring.send_message(ring.request(0, 0, 16'h0800 + 16'(written[i]), $urandom()), id);
        1: ring.send_message(ring.request(0, 0, 16'h0008 + 16'(i % 8), $urandom()), id);
        default: ring.send_message(ring.request(1, 0, 16'h0001, 32'h0), id);
      endcase
    end
    ring.wait_idle();
    wait_map_valid();
    for (int i = 0; i < count; i++)
      if (i % 4 == 0 || i % 4 == 2)
        ring.send_message(ring.request(1, 0, 16'h0800 + 16'(written[i]), 32'h0), id);
    read_back_map();
  endtask

  task automatic test_reset_sweep();
    int id;
    logic [31:0] data;
    logic error;
    logic [3:0] status;
    load_case(case_name);
    check_restart_prefix();
    power_up();
    wait_map_valid();
    send_setup();
    settle();
    ring.fill_mode = 1;

    // All three resets together at their minimum length in mid-traffic
    expect_stream(RESTART_BEATS, 1, 0);
    spacing_check = 1'b1;
    latency_steady = 1'b1;
    start_stream(RESTART_LINES, 1, 0);
    wait_burst(1, 1);
    quiet(7);
    fork
      begin
        #($urandom_range(0, 3000) / 1000.0);
        smp_garbage = 1'b1;
        core_reset_start();
        #80;
        core_reset_end();
      end
      begin
        #($urandom_range(0, 3000) / 1000.0);
        smp_reset_start();
        #80;
        rst_smp_n = 1'b1;
      end
      begin
        #($urandom_range(0, 3000) / 1000.0);
        ring_reset_start();
        #80;
        ring_reset_end();
      end
    join
    ring.fill_mode = 0;
    ring.send_message(ring.request(1, 0, 16'h0000, 32'h0), id);
    ring.wait_reply(id);
    if (ring.reply_state[id] != 2'd1)
      fail("the read on the third clk_ring edge after the resets got no reply");
    stop_stream();
    wait_map_valid();
    send_setup();
    settle();
    read_back_map();
    ring.fill_mode = 1;
    restart_and_check(RESTART_LINES, RESTART_BEATS);
    ring.fill_mode = 0;
    ring.wait_idle();

    // Core and ring resets at every cycle of a chirp transfer
    for (int step = 0; step < 14; step++) begin
      logic [15:0] address;
      address = 16'h0a00 + 16'(step);
      ring.write(address, 32'h5a5a);
      ring.send_message(ring.request(0, 0, address, 32'h1000 + 32'(step)), id);
      @(posedge clk_ring);
      repeat (step)
        @(posedge clk_ring);
      #($urandom_range(0, 9800) / 1000.0);
      core_reset(80.0, 1'b0);
      ring.wait_idle();
      wait_map_valid();
      ring.read(address, data, error);
      ring.write(address, 32'h2000 + 32'(step));
      ring.read(address, data, error);
    end
    for (int step = 0; step < 14; step++) begin
      logic [15:0] address;
      address = 16'h0b00 + 16'(step);
      ring.write(address, 32'h5a5a);
      ring.send_message(ring.request(0, 0, address, 32'h1000 + 32'(step)), id);
      @(posedge clk_ring);
      repeat (step)
        @(posedge clk_ring);
      #($urandom_range(0, 9800) / 1000.0);
      ring_reset_start();
      #(80.0 + $urandom_range(0, 9800) / 1000.0);
      ring_reset_end();
      ring.read(address, data, error);
      ring.write(address, 32'h2000 + 32'(step));
      ring.read(address, data, error);
    end

    // Sample and core resets at every phase of the sample FIFO transfer
    send_setup();
    settle();
    start_stream(input_count, 1, 0);
    for (int step = 0; step < 8; step++) begin
      real fall_ns;
      repeat (40)
        @(posedge clk_smp);
      #(step * core_period / 2.0 + 0.1);
      fall_ns = $realtime;
      smp_garbage = 1'b1;
      smp_reset_start();
      repeat (4)
        @(posedge clk_smp);
      #0.5;
      start_stream(input_count, 1, 0);
      wait_until(fall_ns + 80.0 + step * 0.37);
      rst_smp_n = 1'b1;
      smp_garbage = 1'b0;
      repeat (100)
        @(posedge clk_smp);
      ring.status_expect = 3'b100;
      ring.status_care = 3'b111;
      ring.poll_status(4'h4, 4'h4, 20, status);
      ring.status_care = 3'b000;
      quiet(30);
      expect_nothing();
    end
    for (int step = 0; step < 8; step++) begin
      repeat (40)
        @(posedge clk_smp);
      #(step * core_period / 2.0 + 0.1);
      core_reset(80.0 + step * 0.37, 1'b1);
      wait_map_valid();
      start_stream(input_count, 1, 0);
      repeat (100)
        @(posedge clk_smp);
      ring.status_expect = 3'b100;
      ring.status_care = 3'b111;
      ring.poll_status(4'h4, 4'h4, 20, status);
      ring.status_care = 3'b000;
      quiet(30);
      expect_nothing();
    end
    stop_stream();

    // Ring and sample resets released 10 ps before a clock edge, each with a transfer on the third edge
    ring_reset_start();
    #80;
    @(posedge clk_ring);
    #(ring_period - 0.01);
    ring_reset_end();
    ring.send_message(ring.request(1, 0, 16'h0000, 32'h0), id);
    ring.wait_reply(id);
    if (ring.reply_state[id] != 2'd1)
      fail("the read on the third clk_ring edge after a release 10 ps before an edge got no reply");
    wait_map_valid();
    send_setup();
    settle();
    read_back_map();
    smp_reset_start();
    #80;
    @(posedge clk_smp);
    #(smp_period - 0.01);
    rst_smp_n = 1'b1;
    fork
      restart_and_check(RESTART_LINES, RESTART_BEATS);
      begin
        repeat (3)
          @(posedge clk_smp);
        #0.1;
        if (smp_sent != 1)
          fail($sformatf("%0d samples went out by the third clk_smp edge after a release 10 ps before an edge",
                         smp_sent));
      end
    join

    // Last, a clean restart checked against the case
    core_reset(80.0, 1'b0);
    wait_map_valid();
    restart_and_check(RESTART_LINES, RESTART_BEATS);
    check_status(4'hc);
  endtask

  // Start
  initial begin
    clk_core = 1'b0;
    clk_smp = 1'b0;
    clk_ring = 1'b0;
    clk_scan = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    smp_data = '0;
    smp_valid = 1'b0;
    smp_sync = 1'b0;
    errors = 0;
    core_cycle = 0;
    input_count = 0;
    expected_count = 0;
    second_count = 0;
    setup_count = 0;
    extra_count = 0;
    smp_mode = SMP_IDLE;
    smp_next = 0;
    smp_end = 0;
    smp_wrap = 0;
    smp_passes = 1;
    smp_pass = 0;
    smp_sent = 0;
    smp_idle_percent = 0;
    smp_strip_sync = 1'b0;
    smp_garbage = 1'b0;
    smp_loose = 0;
    smp_presented = 1'b0;
    smp_edges_since_rise = 0;
    smp_edges_in_reset = 0;
    check_mode = CHECK_NONE;
    check_limit = 0;
    beat_pointer = 0;
    second_pointer = 0;
    switched = 1'b0;
    restart_allowed = 1'b0;
    switch_line = 0;
    loop_frames = 0;
    loop_pass = 0;
    loop_passes = 1;
    grace_until = -1;
    pending_mode = CHECK_NONE;
    pending_limit = 0;
    cut_allowed = 1'b0;
    beats_seen = 0;
    unchecked_beats = 0;
    last_progress_cycle = 0;
    last_beat = '0;
    hold_zero_or_last = 1'b0;
    zero_after_reset = 1'b0;
    clear_due = 1'b0;
    cleared = 1'b0;
    hold_free_until = 0;
    burst_number = 0;
    previous_valid = 1'b0;
    previous_beat = '0;
    order_known = 1'b0;
    order_subband = '0;
    order_frame = '0;
    order_offset = '0;
    first_known = 1'b0;
    first_subband = '0;
    first_frame = '0;
    first_cycle = 0;
    burst_count = 0;
    frame_spacing_max = 0;
    spacing_check = 1'b0;
    latency_on = 1'b0;
    latency_steady = 1'b0;
    latency_base = 0;
    latency_max = 0;
    burst_latency = 0;
    armed_core = 1'b0;
    for (int s = 0; s < 8; s++)
      latency_delay[s] = 0;
    for (int i = 0; i < MAX_INPUT; i++)
      stamp[i] = 0;
    reset_latency_tables();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = (test_name == "smp_fast") ? "workload" : "delay";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.9765625;
    if (!$value$plusargs("smp_ppm=%f", smp_ppm))
      smp_ppm = (test_name == "smp_fast") ? 10000.0 : 0.0;
    ring_period = 10.0;
    set_smp_rate(1.0 + smp_ppm * 1.0e-6);
    watchdog_ns = 2.0e6;
    $display("test %s, clk_core %0.7f ns, clk_smp %0.7f ns, clk_ring %0.1f ns", test_name, core_period,
             smp_period, ring_period);
    if (!known_test(test_name)) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end

    fork
      run_core_clock();
      run_smp_clock();
      run_ring_clock();
    join_none

    case (test_name)
      "workload": test_workload();
      "chirp_table": test_chirp_table();
      "tones": test_tones();
      "delay": test_delay();
      "ramp": run_stream_case("ramp", 0);
      "sync": test_switch("sync");
      "early": test_switch("early");
      "smp_fast": test_smp_fast();
      "overflow": test_overflow();
      "reset_alone": test_reset_alone();
      "reset_core": test_reset_core();
      "reset_sweep": test_reset_sweep();
      default: ;
    endcase
    finish_bench();
  end

endmodule
