diff --git a/tb/dedispersion_slice_tb.sv b/tb/dedispersion_slice_tb.sv
index 1e663cd..15ca607 100644
--- a/tb/dedispersion_slice_tb.sv
+++ b/tb/dedispersion_slice_tb.sv
@@ -11,6 +11,7 @@ module dedispersion_slice_tb;
   localparam int BURST_BEATS = 48;
   localparam int FRAME_SPACING_LIMIT = 640;
   localparam int LATENCY_LIMIT = 12000;
+  // Nominal latency at TAPS 12, which +latency_nominal=N replaces for another TAPS
   localparam int LATENCY_NOMINAL = 7879;
 
   // A restart stream of 4,660 samples gives frame 1 of every subband and can't give frame (2, 0),
@@ -52,6 +53,12 @@ module dedispersion_slice_tb;
   localparam int CHECK_IGNORE = 2;
   localparam int CHECK_SWITCH = 3;
 
+  // Runs of misaligned sync marks, each run ending on the case's first sample, after a locked stream of
+  // about 16,000 core cycles
+  localparam int MARK_RUN = 40;
+  localparam int MARK_SPACING_LAST = 7;
+  localparam int MARK_LEAD_LINES = 4000;
+
   // Ports, with clocks and resets set from the start so that no edge happens at time 0
   logic         clk_core = 1'b0;
   logic         rst_core_n = 1'b0;
@@ -122,6 +129,8 @@ module dedispersion_slice_tb;
   real          smp_ppm;
   real          smp_rate;
   real          watchdog_ns;
+  logic         beat_data_check;
+  int           latency_nominal;
   int           errors;
   int           unsigned core_cycle;
 
@@ -136,6 +145,7 @@ module dedispersion_slice_tb;
   int           setup_count;
   logic [55:0]  extra_message [0:MAX_SETUP-1];
   int           extra_count;
+  logic [27:0]  case_line [0:MAX_INPUT-1];
 
   // Sample source
   int           smp_mode;
@@ -216,7 +226,8 @@ module dedispersion_slice_tb;
            name == "reset_sweep" || name == "mask_control" || name == "mask_workload" ||
            name == "mask_burst" || name == "mask_all" || name == "mask_reset" || name == "sync_clear_enable" ||
            name == "sync_kept" || name == "sync_clear_core" || name == "sync_clear_ring" ||
-           name == "sync_clear_cycle" || name == "mask_sample_reset";
+           name == "sync_clear_cycle" || name == "mask_sample_reset" || name == "mark_runs" ||
+           name == "mark_runs_fast" || name == "chirp_reset_capture";
   endfunction
 
   // A run may name several tests, separated by commas, each started from power-up
@@ -444,9 +455,9 @@ module dedispersion_slice_tb;
         if (latency_high[subband][offset] - latency_low[subband][offset] > 1)
           fail($sformatf("latency of subband %0d offset %0d moved from %0d to %0d cycles", subband, offset,
                          latency_low[subband][offset], latency_high[subband][offset]));
-        if (offset == 0 && smp_rate == 1.0 && (latency > LATENCY_NOMINAL + 1 || latency < LATENCY_NOMINAL - 1))
+        if (offset == 0 && smp_rate == 1.0 && (latency > latency_nominal + 1 || latency < latency_nominal - 1))
           fail($sformatf("latency %0d cycles at offset 0 of beat %s, not %0d at the nominal rate", latency,
-                         beat_name(beat), LATENCY_NOMINAL));
+                         beat_name(beat), latency_nominal));
         expected = burst_latency - 32 * offset + offset / 4;
         if (smp_rate == 1.0 && (latency > expected + 1 || latency < expected - 1))
           fail($sformatf("latency %0d cycles at offset %0d of beat %s, but %0d at offset 0 of its burst", latency,
@@ -455,9 +466,10 @@ module dedispersion_slice_tb;
     end
   endtask
 
+  // Without the data check only the subband, frame and offset of each beat are compared
   task automatic compare_beat(input logic [155:0] beat, input logic [155:0] expected, input int index,
                               input string stream);
-    if (beat !== expected)
+    if (beat_data_check ? beat !== expected : beat[155:128] !== expected[155:128])
       fail($sformatf("%s beat %0d at cycle %0d: got %s, expected %s", stream, index, core_cycle,
                      beat_name(beat), beat_name(expected)));
   endtask
@@ -2084,7 +2096,7 @@ module dedispersion_slice_tb;
     sample = latency_base + 8 * (192 * frame + 20 * subband - delay) + 7;
     if (sample >= smp_sent)
       return -1;
-    return int'(stamp[sample]) + LATENCY_NOMINAL + 32 * delay;
+    return int'(stamp[sample]) + latency_nominal + 32 * delay;
   endfunction
 
   task automatic wait_cycle(input int cycle);
@@ -2208,8 +2220,8 @@ module dedispersion_slice_tb;
       fail($sformatf("%0d bursts sent and %0d dropped with one subband masked", sent, dropped));
     if (frame_spacing_max != FRAME_SPACING_LIMIT)
       fail($sformatf("frame_cycles %0d with a subband masked, not %0d", frame_spacing_max, FRAME_SPACING_LIMIT));
-    if (latency_max > LATENCY_NOMINAL + 1 || latency_max < LATENCY_NOMINAL - 1)
-      fail($sformatf("latency_cycles %0d with a subband masked, not %0d", latency_max, LATENCY_NOMINAL));
+    if (latency_max > latency_nominal + 1 || latency_max < latency_nominal - 1)
+      fail($sformatf("latency_cycles %0d with a subband masked, not %0d", latency_max, latency_nominal));
   endtask
 
   // Mask writes that meet bursts of their own subband and of others. In frame 1 each write sets the bit of the
@@ -2664,6 +2676,147 @@ module dedispersion_slice_tb;
     check_status(4'hc);
   endtask
 
+  // Runs of misaligned sync marks on a locked stream, one run for each spacing from consecutive samples to
+  // seven apart. Each mark restarts the stream, so the next lands at that position of the stream the mark before
+  // started, and the last mark of a run is the case's first sample. The search restarts within a cycle, so the
+  // sample FIFO must never fill, and the stream from the last mark must match frame 1 of the case.
+  task automatic test_mark_runs(input real rate);
+    load_case(case_name);
+    check_restart_prefix();
+    case_line = input_line;
+    power_up();
+    wait_map_valid();
+    send_setup();
+    settle();
+    set_smp_rate(rate);
+    spacing_check = 1'b1;
+    latency_steady = 1'b1;
+    for (int spacing = 1; spacing <= MARK_SPACING_LAST; spacing++)
+      mark_run(spacing);
+    check_status(4'he);
+  endtask
+
+  task automatic mark_run(input int spacing);
+    int last_mark;
+    int bursts_before;
+    logic [31:0] data;
+    logic error;
+
+    // Lead-in from the first sample, the marks, and the case again from its first sample as the last mark
+    last_mark = MARK_LEAD_LINES + (MARK_RUN - 1) * spacing;
+    for (int i = 0; i < MARK_LEAD_LINES; i++)
+      input_line[i] = case_line[i];
+    for (int i = MARK_LEAD_LINES; i < last_mark; i++)
+      input_line[i] = {3'b000, 1'((i - MARK_LEAD_LINES) % spacing == 0), 24'($urandom())};
+    for (int i = 0; i < RESTART_LINES; i++)
+      input_line[last_mark + i] = case_line[i];
+
+    // Locked and bursting up to the first mark
+    bursts_before = burst_count;
+    beats_restart(1'b0, 40);
+    expect_stream(RESTART_BEATS, 1, 0);
+    start_stream(last_mark + RESTART_LINES, 1, 0);
+    while (smp_sent < MARK_LEAD_LINES)
+      @(posedge clk_smp);
+    if (burst_count == bursts_before)
+      fail($sformatf("no burst left in the %0d samples ahead of the marks", MARK_LEAD_LINES));
+
+    // The first mark cuts the lead-in's bursts, and the stream from the last mark is checked from frame 1
+    beats_restart(1'b0, 4 * spacing * MARK_RUN + 400);
+    expect_stream(RESTART_BEATS, 1, 0);
+    latency_base = last_mark;
+
+    // Overflow watched through the marks
+    ring.status_expect = 3'b000;
+    ring.status_care = 3'b001;
+    while (smp_sent < last_mark + 64)
+      ring.read(16'h0001, data, error);
+    ring.status_care = 3'b000;
+
+    // The burst that the first mark cut sets no order for the new stream
+    while (grace_until >= 0)
+      @(posedge clk_core);
+    order_known = 1'b0;
+    first_known = 1'b0;
+
+    wait_stream_sent();
+    wait_beats_done(14000);
+    quiet(1500);
+    check_status(4'he);
+    note($sformatf("%0d sync marks %0d samples apart at %0.2f times the nominal rate, then frame 1 checked",
+                   MARK_RUN, spacing, smp_rate));
+  endtask
+
+  // A chirp read of a known phase met by a core reset. Whole clk_ring cycles from the read to the fall first find
+  // where reads start to be answered, and half-nanosecond steps then sweep the fall from a cycle before that
+  // to four after it, across the end of the access and the ring edge that takes the answer.
+  localparam int CAPTURE_SEARCH_LAST = 14;
+  localparam int CAPTURE_CYCLES = 5;
+  localparam real CAPTURE_STEP_NS = 0.5;
+
+  task automatic test_chirp_reset_capture();
+    int outcomes [3];
+    int outcome;
+    int answered_from;
+    power_up();
+    wait_map_valid();
+    check_status(4'h8);
+
+    answered_from = -1;
+    for (int cycles = 2; cycles <= CAPTURE_SEARCH_LAST && answered_from < 0; cycles++) begin
+      read_met_by_reset(cycles * ring_period, outcome);
+      if (outcome == 1)
+        answered_from = cycles;
+    end
+    if (answered_from < 0) begin
+      fail($sformatf("no chirp read was answered with a core reset up to %0d clk_ring cycles after it",
+                     CAPTURE_SEARCH_LAST));
+      return;
+    end
+    note($sformatf("chirp reads answered from a core reset %0d clk_ring cycles after the read", answered_from));
+
+    outcomes = '{0, 0, 0};
+    for (int step = 0; step * CAPTURE_STEP_NS < CAPTURE_CYCLES * ring_period; step++) begin
+      read_met_by_reset((answered_from - 1) * ring_period + step * CAPTURE_STEP_NS, outcome);
+      if (outcome >= 0)
+        outcomes[outcome]++;
+    end
+    note($sformatf("chirp reads swept across the answer's capture: %0d refused, %0d answered, %0d cut to 0",
+                   outcomes[0], outcomes[1], outcomes[2]));
+    if (outcomes[1] == 0 || outcomes[0] + outcomes[2] == 0)
+      fail("the sweep did not reach reads both cut and answered");
+    check_status(4'h8);
+  endtask
+
+  task automatic read_met_by_reset(input real fall_ns, output int outcome);
+    int id;
+    logic [15:0] address;
+    logic [15:0] phase;
+    address = 16'h0800 + 16'($urandom_range(0, 2047));
+    phase = 16'h8000 | 16'($urandom());
+    ring.write(address, {16'h0, phase});
+    ring.wait_idle();
+    @(posedge clk_ring);
+    ring.send_message(ring.request(1, 0, address, 32'h0), id);
+    #(fall_ns);
+    core_reset(80.0, 1'b0);
+    ring.wait_reply(id);
+    if (ring.reply_state[id] != 2'd1)
+      outcome = -1;
+    else if (ring.reply_error[id])
+      outcome = 0;
+    else if (ring.reply_data[id] == {16'h0, phase})
+      outcome = 1;
+    else if (ring.reply_data[id] == 32'h0)
+      outcome = 2;
+    else
+      outcome = -1;
+    if (outcome < 0)
+      fail($sformatf("chirp read of 0x%04h, core reset %0.1f ns after it: reply 0x%08h (error %b) is %s",
+                     phase, fall_ns, ring.reply_data[id], ring.reply_error[id], "not the phase, 0 or refused"));
+    wait_map_valid();
+  endtask
+
   // Between the tests of one run
   task automatic next_test();
     ring.fill_mode = 0;
@@ -2792,6 +2945,9 @@ module dedispersion_slice_tb;
     if (!$value$plusargs("smp_ppm=%f", smp_ppm))
       smp_ppm = (test_name == "smp_fast") ? 10000.0 : 0.0;
     ring_period = 10.0;
+    beat_data_check = !$test$plusargs("no_beat_data");
+    if (!$value$plusargs("latency_nominal=%d", latency_nominal))
+      latency_nominal = LATENCY_NOMINAL;
     set_smp_rate(1.0 + smp_ppm * 1.0e-6);
     run_case = case_name;
     split_tests(test_name);
@@ -2847,6 +3003,9 @@ module dedispersion_slice_tb;
       "sync_clear_ring": test_sync_clear_ring();
       "sync_clear_cycle": test_sync_clear_cycle();
       "mask_sample_reset": test_mask_sample_reset();
+      "mark_runs": test_mark_runs(1.0);
+      "mark_runs_fast": test_mark_runs(1.01);
+      "chirp_reset_capture": test_chirp_reset_capture();
       default: ;
     endcase
   endtask
