diff -ruN a/tb/dedispersion_slice_tb.sv b/tb/dedispersion_slice_tb.sv
--- a/tb/dedispersion_slice_tb.sv	2026-12-24 20:37:47.386485483 +0000
+++ b/tb/dedispersion_slice_tb.sv	2026-12-24 21:05:35.024979689 +0000
@@ -34,6 +34,19 @@
   localparam int SMP_IDLE = 0;
   localparam int SMP_STREAM = 1;
 
+  // Bursts of the expected stream that the output mask drops, or may drop where a mask write meets the burst
+  localparam int MAX_BURSTS = MAX_BEATS / BURST_BEATS;
+  localparam int PLAN_SENT = 0;
+  localparam int PLAN_DROPPED = 1;
+  localparam int PLAN_EITHER = 2;
+
+  // Mask writes swept across the first beat of a burst, as core cycles ahead of it
+  localparam int SWEEP_FIRST = 64;
+  localparam int SWEEP_STEP = 8;
+
+  // Frames 1 and 2 of the workload case, without frame (3, 0)
+  localparam int TWO_FRAME_LINES = 6184;
+
   localparam int CHECK_NONE = 0;
   localparam int CHECK_STREAM = 1;
   localparam int CHECK_IGNORE = 2;
@@ -188,15 +201,33 @@
   int           latency_high [0:7][0:191];
   int           burst_latency;
   logic         armed_core;
+  logic         bursts_may_drop;
+  int           burst_plan [0:MAX_BURSTS-1];
+  int           burst_outcome [0:MAX_BURSTS-1];
+  logic         arrived [0:15][0:7];
+  string        run_tests [$];
+  string        run_case;
 
   // Test names
   function automatic logic known_test(input string name);
     return name == "workload" || name == "chirp_table" || name == "tones" || name == "delay" ||
            name == "ramp" || name == "sync" || name == "early" || name == "smp_fast" ||
            name == "overflow" || name == "reset_alone" || name == "reset_core" ||
-           name == "reset_sweep";
+           name == "reset_sweep" || name == "mask_control" || name == "mask_workload" ||
+           name == "mask_burst" || name == "mask_all" || name == "mask_reset";
   endfunction
 
+  // A run may name several tests, separated by commas, each started from power-up
+  task automatic split_tests(input string names);
+    int first;
+    first = 0;
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names[i] == ",") begin
+        run_tests.push_back(names.substr(first, i - 1));
+        first = i + 1;
+      end
+  endtask
+
   task automatic fail(input string message);
     errors++;
     $display("ERROR: %0.1f ns: %s", $realtime, message);
@@ -457,6 +488,35 @@
     clear_due = 1'b0;
   endtask
 
+  // Expected bursts that the mask drops are passed over up to the one that came
+  task automatic pass_dropped(input logic [155:0] beat);
+    int burst;
+    while (beat_pointer < check_limit) begin
+      burst = beat_pointer / BURST_BEATS;
+      if (burst_plan[burst] == PLAN_SENT)
+        break;
+      if (expected_beat[beat_pointer][154:136] == beat[154:136]) begin
+        if (burst_plan[burst] == PLAN_DROPPED)
+          fail($sformatf("masked burst of frame %0d subband %0d left at cycle %0d", beat[151:136], beat[154:152],
+                         core_cycle));
+        burst_outcome[burst] = 1;
+        break;
+      end
+      burst_outcome[burst] = 0;
+      beat_pointer += BURST_BEATS;
+    end
+  endtask
+
+  // Beats up to the next burst that must come
+  function automatic int beats_due();
+    int pointer;
+    pointer = beat_pointer;
+    while (bursts_may_drop && pointer < check_limit && pointer % BURST_BEATS == 0 &&
+           burst_plan[pointer / BURST_BEATS] != PLAN_SENT)
+      pointer += BURST_BEATS;
+    return pointer;
+  endfunction
+
   task automatic take_beat(input logic [155:0] beat);
     logic [155:0] expected;
     int mode;
@@ -471,6 +531,8 @@
       CHECK_STREAM: begin
         if (beat_pointer == 0 && loop_pass == 0)
           check_cleared(beat);
+        if (bursts_may_drop && beat[135:128] == 8'd0)
+          pass_dropped(beat);
         if (beat_pointer < check_limit) begin
           expected = shifted(expected_beat[beat_pointer], loop_pass * loop_frames);
           compare_beat(beat, expected, beat_pointer + loop_pass * check_limit, "stream");
@@ -563,7 +625,8 @@
         fail($sformatf("burst starts at offset %0d: %s", out_offset, beat_name(beat)));
       if (check_mode == CHECK_SWITCH && !switched && restart_allowed && second_count > 0 && beat == second_beat[0])
         order_known = 1'b0;
-      if (order_known && {out_frame, out_subband, out_offset} != {order_frame, order_subband, order_offset})
+      if (order_known && {out_frame, out_subband, out_offset} != {order_frame, order_subband, order_offset} &&
+          !(bursts_may_drop && out_offset == 8'd0))
         fail($sformatf("beat out of order at cycle %0d: %s after frame %0d subband %0d offset %0d", core_cycle,
                        beat_name(beat), previous_beat[151:136], previous_beat[154:152], previous_beat[135:128]));
       order_known = 1'b1;
@@ -593,6 +656,8 @@
         first_subband = out_subband;
         first_cycle = core_cycle;
         burst_number = burst_count;
+        if (out_frame < 16'd16)
+          arrived[out_frame][out_subband] = 1'b1;
       end
 
       take_beat(beat);
@@ -653,6 +718,11 @@
     loop_pass = 0;
     order_known = 1'b0;
     first_known = 1'b0;
+    for (int f = 0; f < 16; f++)
+      for (int s = 0; s < 8; s++)
+        arrived[f][s] = 1'b0;
+    for (int b = 0; b < MAX_BURSTS; b++)
+      burst_outcome[b] = -1;
     if (grace_until >= 0) begin
       pending_mode = CHECK_STREAM;
       pending_limit = limit;
@@ -682,7 +752,7 @@
     last_progress_cycle = core_cycle;
     forever begin
       @(posedge clk_core);
-      if (check_mode == CHECK_STREAM && beat_pointer >= check_limit && loop_pass == loop_passes - 1)
+      if (check_mode == CHECK_STREAM && beats_due() >= check_limit && loop_pass == loop_passes - 1)
         break;
       if (check_mode == CHECK_SWITCH && switched && second_pointer >= second_count)
         break;
@@ -1969,6 +2039,415 @@
     check_status(4'hc);
   endtask
 
+  // Output mask
+  function automatic logic [31:0] control_word(input logic [7:0] mask, input logic enable);
+    return {16'h0, mask, 7'h0, enable};
+  endfunction
+
+  function automatic string burst_result(input logic sent);
+    if (sent)
+      return "sent";
+    return "dropped";
+  endfunction
+
+  task automatic plan_mask(input logic [7:0] mask);
+    for (int b = 0; b < MAX_BURSTS; b++) begin
+      burst_plan[b] = PLAN_SENT;
+      if (b * BURST_BEATS < expected_count && mask[expected_beat[b * BURST_BEATS][154:152]])
+        burst_plan[b] = PLAN_DROPPED;
+    end
+  endtask
+
+  function automatic int burst_index(input int frame, input int subband);
+    for (int b = 0; b * BURST_BEATS < expected_count && b < MAX_BURSTS; b++)
+      if (expected_beat[b * BURST_BEATS][154:136] == {3'(subband), 16'(frame)})
+        return b;
+    return -1;
+  endfunction
+
+  task automatic plan_burst(input int frame, input int subband, input int plan);
+    int b;
+    b = burst_index(frame, subband);
+    if (b < 0)
+      fail($sformatf("case %s has no burst of frame %0d subband %0d", case_name, frame, subband));
+    else
+      burst_plan[b] = plan;
+  endtask
+
+  // Core cycle of the first beat of burst (f, s), from the time its first sample went in and the nominal latency
+  function automatic int burst_due(input int frame, input int subband);
+    int delay;
+    int sample;
+    delay = latency_delay[subband];
+    sample = latency_base + 8 * (192 * frame + 20 * subband - delay) + 7;
+    if (sample >= smp_sent)
+      return -1;
+    return int'(stamp[sample]) + LATENCY_NOMINAL + 32 * delay;
+  endfunction
+
+  task automatic wait_cycle(input int cycle);
+    while (int'(core_cycle) < cycle)
+      @(posedge clk_core);
+  endtask
+
+  // A CONTROL write that starts a number of core cycles ahead of the first beat of burst (f, s)
+  task automatic write_mask_before(input int frame, input int subband, input int lead, input logic [7:0] mask);
+    int id;
+    int due;
+    while (burst_due(frame, subband) < 0 && smp_mode == SMP_STREAM)
+      @(posedge clk_smp);
+    due = burst_due(frame, subband);
+    if (due < 0)
+      fail($sformatf("the input ended before burst (%0d, %0d) could be timed", frame, subband));
+    if (due - lead < int'(core_cycle))
+      fail($sformatf("too late for a mask write %0d cycles ahead of frame %0d subband %0d", lead, frame, subband));
+    wait_cycle(due - lead);
+    ring.send_message(ring.request(0, 0, 16'h0000, control_word(mask, 1'b1)), id);
+  endtask
+
+  task automatic read_control(input logic [31:0] want);
+    logic [31:0] data;
+    logic error;
+    ring.read(16'h0000, data, error);
+    if (error || data !== want)
+      fail($sformatf("CONTROL reads 0x%08h (error %b), expected 0x%08h", data, error, want));
+  endtask
+
+  // Bursts still expected when the stream ended count as dropped
+  task automatic close_plan(output int sent, output int dropped);
+    sent = 0;
+    dropped = 0;
+    for (int b = 0; b * BURST_BEATS < check_limit && b < MAX_BURSTS; b++) begin
+      if (burst_outcome[b] < 0 && b * BURST_BEATS >= beat_pointer)
+        burst_outcome[b] = 0;
+      if (burst_outcome[b] == 0)
+        dropped++;
+      else
+        sent++;
+    end
+  endtask
+
+  task automatic test_mask_control();
+    logic [31:0] written [0:7];
+    logic [31:0] kept [0:7];
+    int id;
+    written = '{32'hffff_ffff, 32'h0000_a501, 32'h1234_5600, 32'hffff_00fe, 32'h0000_0180, 32'h8000_8000,
+                32'h0000_7e7f, 32'h0001_0000};
+    kept = '{32'h0000_ff01, 32'h0000_a501, 32'h0000_5600, 32'h0000_0000, 32'h0000_0100, 32'h0000_8000,
+             32'h0000_7e01, 32'h0000_0000};
+    power_up();
+    wait_map_valid();
+    read_control(32'h0);
+
+    // Patterns, each read back after its write
+    for (int i = 0; i < 8; i++) begin
+      ring.write(16'h0000, written[i]);
+      read_control(kept[i]);
+    end
+    for (int s = 0; s < 8; s++) begin
+      ring.write(16'h0000, control_word(8'(1 << s), 1'(s)) | 32'h00ff_00fe);
+      read_control(control_word(8'(1 << s), 1'(s)));
+      ring.write(16'h0000, control_word(~8'(1 << s), 1'(s + 1)));
+      read_control(control_word(~8'(1 << s), 1'(s + 1)));
+    end
+
+    // Back to back at the ring's full rate, checked by the register model
+    for (int i = 0; i < 16; i++) begin
+      ring.send_message(ring.request(0, 0, 16'h0000, $urandom()), id);
+      ring.send_message(ring.request(1, 0, 16'h0000, $urandom()), id);
+    end
+    ring.wait_idle();
+
+    // The core reset keeps CONTROL and the ring reset clears it
+    ring.write(16'h0000, 32'h0000_c301);
+    core_reset(80.0, 1'b0);
+    wait_map_valid();
+    read_control(32'h0000_c301);
+    ring_reset_start();
+    #80;
+    ring_reset_end();
+    read_control(32'h0);
+    check_status(4'h8);
+  endtask
+
+  // The workload with one subband masked: its bursts leave no beat and the rest is as in release 1.0
+  localparam int WORKLOAD_MASKED = 5;
+
+  task automatic test_mask_workload();
+    int sent;
+    int dropped;
+    load_case("workload");
+    load_messages("chirp_traffic.hex");
+    power_up();
+    wait_map_valid();
+    read_control(32'h0);
+    send_setup();
+    ring.write(16'h0000, control_word(8'(1 << WORKLOAD_MASKED), 1'b1));
+    settle();
+    bursts_may_drop = 1'b1;
+    plan_mask(8'(1 << WORKLOAD_MASKED));
+    spacing_check = 1'b1;
+    latency_steady = 1'b1;
+    frame_spacing_max = 0;
+    latency_max = 0;
+    expect_stream(expected_count, 1, 0);
+    start_stream(input_count, 1, 0);
+    send_extra();
+    wait_stream_sent();
+    wait_beats_done(14000);
+    ring.wait_idle();
+    quiet(2000);
+    check_status(4'hc);
+    read_back_map();
+    close_plan(sent, dropped);
+    note($sformatf("subband %0d masked: %0d bursts sent, %0d dropped; frame_cycles %0d, latency_cycles %0d",
+                   WORKLOAD_MASKED, sent, dropped, frame_spacing_max, latency_max));
+    if (dropped != expected_count / BURST_BEATS / 8 || sent != expected_count / BURST_BEATS - dropped)
+      fail($sformatf("%0d bursts sent and %0d dropped with one subband masked", sent, dropped));
+    if (frame_spacing_max != FRAME_SPACING_LIMIT)
+      fail($sformatf("frame_cycles %0d with a subband masked, not %0d", frame_spacing_max, FRAME_SPACING_LIMIT));
+    if (latency_max > LATENCY_NOMINAL + 1 || latency_max < LATENCY_NOMINAL - 1)
+      fail($sformatf("latency_cycles %0d with a subband masked, not %0d", latency_max, LATENCY_NOMINAL));
+  endtask
+
+  // Mask writes that meet bursts of their own subband and of others. In frame 1 each write sets the bit of the
+  // next subband and starts earlier than the one before, so the writes sweep across the first beats until they
+  // land ahead of them. The later writes aim inside a burst by the lead of the last burst that was still sent.
+  task automatic test_mask_burst();
+    logic [7:0] mask;
+    int lead;
+    int aimed;
+    int sent_lead;
+    int sent;
+    int dropped;
+    int total_sent;
+    int total_dropped;
+    load_case("workload");
+    power_up();
+    wait_map_valid();
+    send_setup();
+    settle();
+    bursts_may_drop = 1'b1;
+    plan_mask(8'h00);
+    for (int s = 1; s < 8; s++)
+      plan_burst(1, s, PLAN_EITHER);
+    plan_burst(2, 2, PLAN_DROPPED);
+    plan_burst(2, 4, PLAN_DROPPED);
+    plan_burst(2, 6, PLAN_DROPPED);
+    plan_burst(3, 2, PLAN_EITHER);
+    plan_burst(3, 4, PLAN_EITHER);
+    plan_burst(3, 6, PLAN_EITHER);
+    plan_burst(3, 7, PLAN_DROPPED);
+    spacing_check = 1'b1;
+    latency_steady = 1'b1;
+    expect_stream(expected_count, 1, 0);
+    start_stream(input_count, 1, 0);
+
+    // Frame 1: bits 1 to 7 set one by one
+    mask = 8'h00;
+    sent = 0;
+    dropped = 0;
+    sent_lead = -1;
+    for (int s = 1; s < 8; s++) begin
+      lead = SWEEP_FIRST + SWEEP_STEP * (s - 1);
+      mask[s] = 1'b1;
+      write_mask_before(1, s, lead, mask);
+      wait_cycle(burst_due(1, s) + 2 * BURST_BEATS);
+      if (arrived[1][s]) begin
+        sent++;
+        sent_lead = lead;
+      end else
+        dropped++;
+      note($sformatf("mask bit %0d set %0d cycles ahead of burst (1, %0d): burst %s", s, lead, s,
+                     burst_result(arrived[1][s])));
+    end
+    if (sent == 0 || dropped == 0)
+      fail($sformatf("the sweep of frame 1 sent %0d and dropped %0d bursts, so it missed the first beats", sent,
+                     dropped));
+    aimed = (sent_lead < 0) ? SWEEP_FIRST : sent_lead - SWEEP_STEP;
+
+    // Frame 2: bits 1, 3, 5 and 7 cleared in the burst of subband 0
+    write_mask_before(2, 0, aimed, 8'b0101_0100);
+
+    // Frame 3: bit 7 set in the burst of subband 1, then bits 2, 4 and 6 cleared in their own bursts
+    write_mask_before(3, 1, aimed, 8'b1101_0100);
+    write_mask_before(3, 2, aimed, 8'b1101_0000);
+    write_mask_before(3, 4, aimed, 8'b1100_0000);
+    write_mask_before(3, 6, aimed, 8'b1000_0000);
+
+    // Frame 4: bit 7 cleared in the burst of subband 0
+    write_mask_before(4, 0, aimed, 8'h00);
+    wait_stream_sent();
+    wait_beats_done(14000);
+    quiet(2000);
+    check_status(4'hc);
+    read_control(control_word(8'h00, 1'b1));
+    close_plan(total_sent, total_dropped);
+    note($sformatf("writes aimed %0d cycles ahead; bursts (3, 2), (3, 4) and (3, 6) %s, %s and %s; %0d sent, %0d dropped",
+                   aimed, burst_result(arrived[3][2]), burst_result(arrived[3][4]), burst_result(arrived[3][6]),
+                   total_sent, total_dropped));
+  endtask
+
+  // Every subband masked from burst (1, 3) to (2, 2), so no beat leaves and the outputs hold (1, 2)'s last beat
+  task automatic test_mask_all();
+    int sent;
+    int dropped;
+    int id;
+    load_case("workload");
+    power_up();
+    wait_map_valid();
+    send_setup();
+    settle();
+    bursts_may_drop = 1'b1;
+    plan_mask(8'h00);
+    for (int s = 3; s < 8; s++)
+      plan_burst(1, s, PLAN_DROPPED);
+    for (int s = 0; s < 3; s++)
+      plan_burst(2, s, PLAN_DROPPED);
+    spacing_check = 1'b1;
+    latency_steady = 1'b1;
+    expect_stream(16 * BURST_BEATS, 1, 0);
+    start_stream(TWO_FRAME_LINES, 1, 0);
+
+    // The write goes in after the first beat of (1, 2), so that burst is sent whole
+    wait_burst(1, 2);
+    ring.send_message(ring.request(0, 0, 16'h0000, control_word(8'hff, 1'b1)), id);
+    ring.wait_reply(id);
+    read_control(control_word(8'hff, 1'b1));
+
+    // Cleared between the dropped bursts (2, 2) and (2, 3)
+    wait_cycle(burst_due(2, 3) - 320);
+    ring.send_message(ring.request(0, 0, 16'h0000, control_word(8'h00, 1'b1)), id);
+    wait_stream_sent();
+    wait_beats_done(14000);
+    quiet(2000);
+    check_status(4'hc);
+    close_plan(sent, dropped);
+    note($sformatf("all subbands masked: %0d bursts sent, %0d dropped", sent, dropped));
+    if (sent != 8 || dropped != 8)
+      fail($sformatf("%0d bursts sent and %0d dropped, not 8 and 8", sent, dropped));
+  endtask
+
+  // Core and ring resets with a mask set, each in mid-traffic and followed at once by a ring access
+  localparam int RESET_MASKED = 6;
+
+  task automatic test_mask_reset();
+    int id;
+    int sent;
+    int dropped;
+    logic [3:0] status;
+    load_case(case_name);
+    check_restart_prefix();
+    power_up();
+    wait_map_valid();
+    send_setup();
+    ring.write(16'h0000, control_word(8'(1 << RESET_MASKED), 1'b1));
+    settle();
+    bursts_may_drop = 1'b1;
+    plan_mask(8'(1 << RESET_MASKED));
+    spacing_check = 1'b1;
+    latency_steady = 1'b1;
+    ring.fill_mode = 1;
+
+    // Core reset in burst (1, 3): the resend brings the mask back before the stream is searched for
+    expect_stream(RESTART_BEATS, 1, 0);
+    start_stream(RESTART_LINES, 1, 0);
+    wait_burst(1, 3);
+    ring.fill_mode = 0;
+    while (ring.transmit.size() != 0)
+      @(posedge clk_ring);
+    quiet(10);
+    core_reset(80.0, 1'b1);
+    ring.send_message(ring.request(1, 0, 16'h0000, 32'h0), id);
+    ring.wait_reply(id);
+    if (ring.reply_state[id] != 2'd1 || ring.reply_data[id] != control_word(8'(1 << RESET_MASKED), 1'b1))
+      fail($sformatf("CONTROL read 0x%08h in the first cycle after the core reset", ring.reply_data[id]));
+    ring.status_care = 3'b000;
+    wait_map_valid();
+    ring.fill_mode = 1;
+    restart_and_check(RESTART_LINES, RESTART_BEATS);
+    close_plan(sent, dropped);
+    if (dropped != 1)
+      fail($sformatf("%0d bursts dropped after the core reset, not 1", dropped));
+
+    // Core reset with a write of a new mask in the first cycle after it, ahead of the resend's CONTROL word
+    ring.fill_mode = 0;
+    ring.wait_idle();
+    core_reset(80.0, 1'b0);
+    ring.send_message(ring.request(0, 0, 16'h0000, control_word(8'h02, 1'b1)), id);
+    ring.wait_reply(id);
+    if (ring.reply_state[id] != 2'd1 || ring.reply_error[id])
+      fail("the CONTROL write in the first cycle after the core reset was not carried out");
+    wait_map_valid();
+    read_control(control_word(8'h02, 1'b1));
+    plan_mask(8'h02);
+    restart_and_check(RESTART_LINES, RESTART_BEATS);
+    close_plan(sent, dropped);
+    if (dropped != 1)
+      fail($sformatf("%0d bursts dropped after a write during the resend, not 1", dropped));
+
+    // Ring reset just ahead of the masked burst (1, 6): the core keeps its mask until the resend stops the stream
+    fresh_stream();
+    ring.write(16'h0000, control_word(8'(1 << RESET_MASKED), 1'b1));
+    settle();
+    plan_mask(8'(1 << RESET_MASKED));
+    expect_stream(RESTART_BEATS, 1, 0);
+    start_stream(RESTART_LINES, 1, 0);
+    wait_burst(1, 4);
+    ring.wait_idle();
+    wait_cycle(burst_due(1, RESET_MASKED) - 40);
+    beats_restart(1'b0, 1500);
+    ring_reset_start();
+    #(80.0 + $urandom_range(0, 20000) / 1000.0);
+    ring_reset_end();
+    ring.send_message(ring.request(1, 0, 16'h0000, 32'h0), id);
+    ring.wait_reply(id);
+    if (ring.reply_state[id] != 2'd1 || ring.reply_data[id] != 32'h0)
+      fail($sformatf("CONTROL read 0x%08h in the first cycle after the ring reset", ring.reply_data[id]));
+    ring.poll_status(4'h4, 4'h0, 100, status);
+    stop_stream();
+    quiet(1500);
+    expect_nothing();
+    read_back_map();
+
+    // CONTROL written again after the map: the stream restarts with the new mask
+    send_setup();
+    ring.write(16'h0000, control_word(8'h84, 1'b1));
+    settle();
+    plan_mask(8'h84);
+    restart_and_check(RESTART_LINES, RESTART_BEATS);
+    close_plan(sent, dropped);
+    if (dropped != 2)
+      fail($sformatf("%0d bursts dropped after the ring reset and a new mask, not 2", dropped));
+    check_status(4'hc);
+  endtask
+
+  // Between the tests of one run
+  task automatic next_test();
+    ring.fill_mode = 0;
+    ring.wait_idle();
+    stop_stream();
+    expect_nothing();
+
+    // Outputs are free until the next power-up has cleared them
+    hold_free_until = 1 << 30;
+    grace_until = -1;
+    zero_after_reset = 1'b0;
+    hold_zero_or_last = 1'b0;
+    order_known = 1'b0;
+    first_known = 1'b0;
+    bursts_may_drop = 1'b0;
+    plan_mask(8'h00);
+    smp_strip_sync = 1'b0;
+    smp_idle_percent = 0;
+    cut_allowed = 1'b0;
+    spacing_check = 1'b0;
+    latency_steady = 1'b0;
+    ring.status_expect = 3'b000;
+    ring.status_care = 3'b000;
+    set_smp_rate(1.0 + smp_ppm * 1.0e-6);
+  endtask
+
   // Start
   initial begin
     clk_core = 1'b0;
@@ -2048,6 +2527,14 @@
     latency_max = 0;
     burst_latency = 0;
     armed_core = 1'b0;
+    bursts_may_drop = 1'b0;
+    for (int b = 0; b < MAX_BURSTS; b++) begin
+      burst_plan[b] = PLAN_SENT;
+      burst_outcome[b] = -1;
+    end
+    for (int f = 0; f < 16; f++)
+      for (int s = 0; s < 8; s++)
+        arrived[f][s] = 1'b0;
     for (int s = 0; s < 8; s++)
       latency_delay[s] = 0;
     for (int i = 0; i < MAX_INPUT; i++)
@@ -2064,13 +2551,16 @@
       smp_ppm = (test_name == "smp_fast") ? 10000.0 : 0.0;
     ring_period = 10.0;
     set_smp_rate(1.0 + smp_ppm * 1.0e-6);
-    watchdog_ns = 2.0e6;
+    run_case = case_name;
+    split_tests(test_name);
+    watchdog_ns = 2.0e6 * run_tests.size();
     $display("test %s, clk_core %0.7f ns, clk_smp %0.7f ns, clk_ring %0.1f ns", test_name, core_period,
              smp_period, ring_period);
-    if (!known_test(test_name)) begin
-      fail($sformatf("unknown test %s", test_name));
-      finish_bench();
-    end
+    foreach (run_tests[i])
+      if (!known_test(run_tests[i])) begin
+        fail($sformatf("unknown test %s", run_tests[i]));
+        finish_bench();
+      end
 
     fork
       run_core_clock();
@@ -2078,7 +2568,20 @@
       run_ring_clock();
     join_none
 
-    case (test_name)
+    foreach (run_tests[i]) begin
+      if (i > 0) begin
+        next_test();
+        note($sformatf("test %s", run_tests[i]));
+      end
+      test_name = run_tests[i];
+      case_name = run_case;
+      run_test(test_name);
+    end
+    finish_bench();
+  end
+
+  task automatic run_test(input string name);
+    case (name)
       "workload": test_workload();
       "chirp_table": test_chirp_table();
       "tones": test_tones();
@@ -2091,9 +2594,13 @@
       "reset_alone": test_reset_alone();
       "reset_core": test_reset_core();
       "reset_sweep": test_reset_sweep();
+      "mask_control": test_mask_control();
+      "mask_workload": test_mask_workload();
+      "mask_burst": test_mask_burst();
+      "mask_all": test_mask_all();
+      "mask_reset": test_mask_reset();
       default: ;
     endcase
-    finish_bench();
-  end
+  endtask
 
 endmodule
diff -ruN a/tb/ring_agent.sv b/tb/ring_agent.sv
--- a/tb/ring_agent.sv	2026-12-24 20:37:47.386626347 +0000
+++ b/tb/ring_agent.sv	2026-12-24 20:37:47.761559946 +0000
@@ -39,8 +39,9 @@
   localparam int FILL_IDLE = 0;
   localparam int FILL_TRAFFIC = 1;
 
-  // Register model
-  logic        model_control;
+  // Register model, CONTROL with enable in bit 0 and the mask in bits 15:8
+  localparam logic [15:0] CONTROL_BITS = 16'hff01;
+  logic [15:0] model_control;
   logic [5:0]  model_delay [0:7];
   logic [23:0] model_step [0:7];
   logic [15:0] chirp_value [0:2047];
@@ -53,7 +54,7 @@
   int          fall_others [0:2047];
 
   // Values of the latest writes queued, for background writes that change nothing
-  logic        queued_control;
+  logic [15:0] queued_control;
   logic [5:0]  queued_delay [0:7];
   logic [23:0] queued_step [0:7];
 
@@ -128,8 +129,8 @@
   initial begin
     ring_in_data = 8'h00;
     ring_in_valid = 1'b0;
-    model_control = 1'b0;
-    queued_control = 1'b0;
+    model_control = '0;
+    queued_control = '0;
     for (int s = 0; s < 8; s++) begin
       model_delay[s] = '0;
       model_step[s] = '0;
@@ -245,7 +246,7 @@
   task automatic send_message(input logic [55:0] message, output int id);
     if (message[55:54] == 2'(KIND_WRITE) && message[51:48] == 4'd0)
       case (area_of(message[47:32]))
-        AREA_CONTROL: queued_control = message[0];
+        AREA_CONTROL: queued_control = message[15:0] & CONTROL_BITS;
         AREA_DELAY: queued_delay[message[34:32]] = message[5:0];
         AREA_STEP: queued_step[message[34:32]] = message[23:0];
         default: ;
@@ -335,7 +336,7 @@
   // Register model helpers for tests
   function automatic logic [31:0] model_value(input logic [15:0] address);
     case (area_of(address))
-      AREA_CONTROL: return {31'b0, model_control};
+      AREA_CONTROL: return {16'b0, model_control};
       AREA_DELAY: return {26'b0, model_delay[address[2:0]]};
       AREA_STEP: return {8'b0, model_step[address[2:0]]};
       AREA_CHIRP: return {16'b0, chirp_value[address[10:0]]};
@@ -482,7 +483,7 @@
       if (error_expected && error_care)
         return;
       case (area)
-        AREA_CONTROL: model_control = data[0];
+        AREA_CONTROL: model_control = data[15:0] & CONTROL_BITS;
         AREA_DELAY: model_delay[address[2:0]] = data[5:0];
         AREA_STEP: model_step[address[2:0]] = data[23:0];
         AREA_CHIRP: begin
@@ -544,7 +545,7 @@
     if (choice == 0)
       send_message(request(KIND_WRITE, 0, address, {26'h0, queued_delay[address[2:0]]}), id);
     else if (choice == 3)
-      send_message(request(KIND_WRITE, 0, address, {31'h0, queued_control}), id);
+      send_message(request(KIND_WRITE, 0, address, {16'h0, queued_control}), id);
     else
       send_message(request(KIND_READ, 0, address, $urandom()), id);
   endtask
@@ -708,8 +709,8 @@
 
     // Ring reset: registers return to 0 and chirp writes in flight may be lost
     if (!rst_ring_n && edges_since_fall == 4) begin
-      model_control = 1'b0;
-      queued_control = 1'b0;
+      model_control = '0;
+      queued_control = '0;
       for (int s = 0; s < 8; s++) begin
         model_delay[s] = '0;
         model_step[s] = '0;
