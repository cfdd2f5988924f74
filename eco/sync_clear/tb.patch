diff -ruN a/tb/dedispersion_slice_tb.sv b/tb/dedispersion_slice_tb.sv
--- a/tb/dedispersion_slice_tb.sv
+++ b/tb/dedispersion_slice_tb.sv
@@ -214,7 +214,9 @@
            name == "ramp" || name == "sync" || name == "early" || name == "smp_fast" ||
            name == "overflow" || name == "reset_alone" || name == "reset_core" ||
            name == "reset_sweep" || name == "mask_control" || name == "mask_workload" ||
-           name == "mask_burst" || name == "mask_all" || name == "mask_reset";
+           name == "mask_burst" || name == "mask_all" || name == "mask_reset" || name == "sync_clear_enable" ||
+           name == "sync_kept" || name == "sync_clear_core" || name == "sync_clear_ring" ||
+           name == "sync_clear_cycle" || name == "mask_sample_reset";
   endfunction
 
   // A run may name several tests, separated by commas, each started from power-up
@@ -2422,6 +2424,246 @@
     check_status(4'hc);
   endtask
 
+  // STATUS.sync_error from release 2.2: cleared where CONTROL.enable or map_valid starts the stream again
+  localparam int SYNC_ERROR_MARKS = 3;
+
+  // Sync marks on the samples after a locked stream. The first is misaligned and restarts the search, each later
+  // one locks the stream and then meets the next, so the last leaves it locked with sync_error set.
+  task automatic sync_errors();
+    beats_restart(1'b0, 40);
+    smp_garbage = 1'b1;
+    garbage_samples(SYNC_ERROR_MARKS);
+    smp_garbage = 1'b0;
+    quiet(100);
+    check_status(4'he);
+  endtask
+
+  task automatic write_enable(input logic enable);
+    ring.write(16'h0000, {31'h0, enable});
+    settle();
+  endtask
+
+  task automatic start_sync_case();
+    load_case(case_name);
+    check_restart_prefix();
+    power_up();
+    wait_map_valid();
+    send_setup();
+    settle();
+    restart_and_check(RESTART_LINES, RESTART_BEATS);
+    check_status(4'hc);
+  endtask
+
+  task automatic test_sync_clear_enable();
+    start_sync_case();
+
+    // Enable cleared and set again with no sync error: the stream starts again as before
+    fresh_stream();
+    check_status(4'h8);
+    restart_and_check(RESTART_LINES, RESTART_BEATS);
+    read_back_map();
+    check_status(4'hc);
+
+    // A sync error, then enable cleared and set again
+    sync_errors();
+    write_enable(1'b0);
+    check_status(4'ha);
+    write_enable(1'b1);
+    check_status(4'h8);
+    restart_and_check(RESTART_LINES, RESTART_BEATS);
+    check_status(4'hc);
+  endtask
+
+  // Without a start of the stream the bit stays set: CONTROL written with enable kept at 1, a sample reset, the
+  // stream found again and enable written 0
+  task automatic test_sync_kept();
+    start_sync_case();
+    sync_errors();
+    ring.write(16'h0000, control_word(8'h20, 1'b1));
+    settle();
+    check_status(4'he);
+    ring.write(16'h0000, control_word(8'h00, 1'b1));
+    settle();
+    check_status(4'he);
+    smp_reset_start();
+    #80;
+    rst_smp_n = 1'b1;
+    quiet(100);
+    check_status(4'ha);
+    restart_and_check(RESTART_LINES, RESTART_BEATS);
+    check_status(4'he);
+    beats_restart(1'b0, 40);
+    write_enable(1'b0);
+    check_status(4'ha);
+  endtask
+
+  // Core reset with enable 0, which clears the bit alone, and with enable 1, where map_valid then starts the
+  // stream with enable already set
+  task automatic test_sync_clear_core();
+    start_sync_case();
+    sync_errors();
+    write_enable(1'b0);
+    check_status(4'ha);
+    core_reset(80.0, 1'b0);
+    wait_map_valid();
+    check_status(4'h8);
+    write_enable(1'b1);
+    restart_and_check(RESTART_LINES, RESTART_BEATS);
+    check_status(4'hc);
+
+    sync_errors();
+    core_reset(80.0, 1'b0);
+    wait_map_valid();
+    check_status(4'h8);
+    restart_and_check(RESTART_LINES, RESTART_BEATS);
+    check_status(4'hc);
+  endtask
+
+  // Ring reset: its resend writes enable 0, which keeps the bit, and the setup written again starts the stream
+  task automatic test_sync_clear_ring();
+    logic [3:0] status;
+    start_sync_case();
+    sync_errors();
+    ring_reset_start();
+    #80;
+    ring_reset_end();
+    wait_map_valid();
+    ring.poll_status(4'h4, 4'h0, 100, status);
+    check_status(4'ha);
+    read_back_map();
+    send_setup();
+    settle();
+    check_status(4'h8);
+    restart_and_check(RESTART_LINES, RESTART_BEATS);
+    check_status(4'hc);
+  endtask
+
+  // Sync marks on every sample while enable is written 0 and 1 at the ring's full rate, so that sync errors and
+  // starts of the stream come close together. The scheduler's assertion fails the run if a sync error is
+  // detected in the cycle of a start. Each sync error holds the filter in reset for eight cycles, so the marks
+  // overflow the sample FIFO, and a sample reset clears that afterwards.
+  localparam int CYCLE_MARKS = 2000;
+  localparam int CYCLE_TOGGLES = 40;
+
+  task automatic test_sync_clear_cycle();
+    int id;
+    logic [3:0] status;
+    power_up();
+    wait_map_valid();
+    write_enable(1'b1);
+    expect_nothing();
+    smp_garbage = 1'b1;
+    smp_loose = CYCLE_MARKS;
+    for (int i = 0; i < CYCLE_TOGGLES; i++) begin
+      ring.send_message(ring.request(0, 0, 16'h0000, 32'h0), id);
+      if (i % 3 == 1)
+        ring.push_gap();
+      ring.send_message(ring.request(0, 0, 16'h0000, 32'h1), id);
+    end
+    ring.wait_idle();
+    ring.poll_status(4'h2, 4'h2, 1, status);
+    while (smp_loose > 0)
+      @(posedge clk_smp);
+    smp_garbage = 1'b0;
+    smp_reset_start();
+    #80;
+    rst_smp_n = 1'b1;
+    quiet(100);
+    check_status(4'ha);
+    write_enable(1'b0);
+    check_status(4'ha);
+    write_enable(1'b1);
+    check_status(4'h8);
+  endtask
+
+  // Sample reset with a mask set, between bursts: the east outputs go to 0 after the fifth or sixth clk_core edge
+  // from the clk_smp edge that puts the sample side into reset, and both sides keep the mask
+  localparam int SAMPLE_RESET_MASKED = 1;
+  localparam int SAMPLE_RESET_AFTER = 250;
+  localparam int SAMPLE_RESET_EDGES = 5;
+
+  function automatic logic east_outputs_zero();
+    return out_valid === 1'b0 && {out_subband, out_frame, out_offset, out_data} === '0;
+  endfunction
+
+  task automatic timed_sample_reset();
+    real fall_ns;
+    real smp_edge_ns;
+    real gap_ns;
+    int edges;
+    @(posedge clk_smp);
+    #0.5;
+    fall_ns = $realtime;
+    smp_garbage = 1'b1;
+    smp_reset_start();
+    repeat (2)
+      @(posedge clk_smp);
+    smp_edge_ns = $realtime;
+    edges = 0;
+    gap_ns = -1.0;
+    while (edges <= SAMPLE_RESET_EDGES + 1 && !east_outputs_zero()) begin
+      @(posedge clk_core);
+      if (gap_ns < 0.0)
+        gap_ns = $realtime - smp_edge_ns;
+      edges++;
+      @(negedge clk_core);
+    end
+
+    // An edge of clk_core at the same time as the clk_smp edge could count either way
+    if (gap_ns < 0.002 || gap_ns > core_period - 0.002)
+      note($sformatf("clk_core and clk_smp edges %0.3f ns apart: east outputs 0 after edge %0d, not judged", gap_ns,
+                     edges));
+    else if (edges < SAMPLE_RESET_EDGES || edges > SAMPLE_RESET_EDGES + 1)
+      fail($sformatf("east outputs 0 after clk_core edge %0d from the sample reset, not %0d or %0d", edges,
+                     SAMPLE_RESET_EDGES, SAMPLE_RESET_EDGES + 1));
+    else
+      note($sformatf("east outputs 0 after clk_core edge %0d from the sample reset", edges));
+
+    repeat (2)
+      @(posedge clk_smp);
+    #0.5;
+    start_stream(RESTART_LINES, 1, 0);
+    expect_stream(RESTART_BEATS, 1, 0);
+    wait_until(fall_ns + 80.0);
+    rst_smp_n = 1'b1;
+    smp_garbage = 1'b0;
+  endtask
+
+  task automatic test_mask_sample_reset();
+    logic [7:0] mask;
+    int sent;
+    int dropped;
+    mask = 8'(1 << SAMPLE_RESET_MASKED);
+    load_case(case_name);
+    check_restart_prefix();
+    power_up();
+    wait_map_valid();
+    send_setup();
+    ring.write(16'h0000, control_word(mask, 1'b1));
+    settle();
+    bursts_may_drop = 1'b1;
+    plan_mask(mask);
+    spacing_check = 1'b1;
+    latency_steady = 1'b1;
+    expect_stream(RESTART_BEATS, 1, 0);
+    start_stream(RESTART_LINES, 1, 0);
+
+    // Between bursts (1, 2) and (1, 3), far from both
+    wait_burst(1, 2);
+    wait_cycle(first_cycle + BURST_BEATS + SAMPLE_RESET_AFTER);
+    if (int'(core_cycle) + SAMPLE_RESET_AFTER > burst_due(1, 3))
+      fail("the sample reset is too close to burst (1, 3)");
+    timed_sample_reset();
+    wait_stream_sent();
+    wait_beats_done(14000);
+    quiet(1500);
+    close_plan(sent, dropped);
+    if (dropped != 1)
+      fail($sformatf("%0d bursts dropped after the sample reset, not 1", dropped));
+    read_control(control_word(mask, 1'b1));
+    check_status(4'hc);
+  endtask
+
   // Between the tests of one run
   task automatic next_test();
     ring.fill_mode = 0;
@@ -2599,6 +2841,12 @@
       "mask_burst": test_mask_burst();
       "mask_all": test_mask_all();
       "mask_reset": test_mask_reset();
+      "sync_clear_enable": test_sync_clear_enable();
+      "sync_kept": test_sync_kept();
+      "sync_clear_core": test_sync_clear_core();
+      "sync_clear_ring": test_sync_clear_ring();
+      "sync_clear_cycle": test_sync_clear_cycle();
+      "mask_sample_reset": test_mask_sample_reset();
       default: ;
     endcase
   endtask
