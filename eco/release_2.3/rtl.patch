diff --git a/rtl/dedispersion_slice.sv b/rtl/dedispersion_slice.sv
index 185e901..4b614f1 100644
--- a/rtl/dedispersion_slice.sv
+++ b/rtl/dedispersion_slice.sv
@@ -158,6 +158,7 @@ module dedispersion_slice #(
 
   // Filter bank
   logic         dp_reset;
+  logic         search_reset;
   logic         stream_enable;
   logic         restart_request;
   logic         sync_error_pulse;
@@ -172,6 +173,7 @@ module dedispersion_slice #(
   ) u_pfb (
     .clk(pfb_clk),
     .rst(dp_reset),
+    .search_rst(search_reset),
     .stream_enable(stream_enable),
     .fifo_word(fifo_word),
     .fifo_valid(fifo_valid),
@@ -434,6 +436,7 @@ module dedispersion_slice #(
     .enable_copy(enable_copy),
     .map_valid(map_valid),
     .dp_reset(dp_reset),
+    .search_reset(search_reset),
     .stream_enable(stream_enable),
     .frame_start(frame_start),
     .frame_subband(frame_subband),
diff --git a/rtl/frame_scheduler.sv b/rtl/frame_scheduler.sv
index 8ac72e2..d56b5c5 100644
--- a/rtl/frame_scheduler.sv
+++ b/rtl/frame_scheduler.sv
@@ -18,6 +18,7 @@ module frame_scheduler (
   input  logic        map_valid,
 
   output logic        dp_reset,
+  output logic        search_reset,
   output logic        stream_enable,
   output logic        frame_start,
   output logic [2:0]  frame_subband,
@@ -59,6 +60,11 @@ module frame_scheduler (
     end
   end
 
+  // Stream search reset: every trigger but a restart, which the search makes itself
+  always_ff @(posedge clk) begin
+    search_reset <= rst || smp_in_reset || !enable_copy || !map_valid;
+  end
+
   // Restart of the stream: the copies allow it and stream_enable is still low
   logic stream_restart;
 
@@ -77,7 +83,7 @@ module frame_scheduler (
   end
 
   // The clear may win because a sync error is never detected in a restart cycle. The pulse needs stream_enable
-  // and no data-path reset a cycle earlier, so enable_copy && map_valid two cycles earlier, and a restart needs
+  // and no search reset a cycle earlier, so enable_copy && map_valid two cycles earlier, and a restart needs
   // one of them low a cycle earlier. map_valid falls only with the core reset, and a copy word reaches
   // enable_copy at most every other cycle.
   always_ff @(posedge clk) begin
diff --git a/rtl/polyphase_filter.sv b/rtl/polyphase_filter.sv
index aad93b6..d9b70f0 100644
--- a/rtl/polyphase_filter.sv
+++ b/rtl/polyphase_filter.sv
@@ -1,14 +1,16 @@
 // Polyphase filter of eight branches with TAPS taps each, and the stream search in front of it.
 // The input stage pops FIFO words, hunts for a sync sample, counts samples modulo the frame set and asks
-// for a restart on a misaligned sync or a gap mark. Every sample is written to the history macro, and the
-// eighth sample of a vector starts a run of 4 * MACRO_TAPS reads, one word of two branches and one tap a
-// cycle, whose products are summed with those of the newest REGISTER_TAPS taps held in registers.
+// for a restart on a misaligned sync or a gap mark. It restarts its own search at once, and only the
+// filter arithmetic behind it waits out the data-path reset. Every sample is written to the history macro,
+// and the eighth sample of a vector starts a run of 4 * MACRO_TAPS reads, one word of two branches and one
+// tap a cycle, whose products are summed with those of the newest REGISTER_TAPS taps held in registers.
 
 module polyphase_filter #(
   parameter int TAPS = 8
 ) (
   input  logic         clk,
   input  logic         rst,
+  input  logic         search_rst,
   input  logic         stream_enable,
   input  logic [25:0]  fifo_word,
   input  logic         fifo_valid,
@@ -104,7 +106,10 @@ module polyphase_filter #(
   assign word_sample = fifo_word[23:0];
 
   // Stream search and alignment
-  assign examine = fifo_valid & stream_enable & ~rst & ~restart_request;
+  // A broken stream unlocks in the cycle that finds the break, and the offending sample is examined again
+  // in the next cycle. The search must not wait for the data-path reset, because a run of misaligned
+  // marks would then stop the FIFO reads for the whole reset at every mark, and the FIFO would overflow.
+  assign examine = fifo_valid & stream_enable & ~search_rst;
   assign misaligned = locked & word_sync & (position != '0);
   assign broken = locked & (misaligned | word_gap);
   assign last_branch = position[2:0] == 3'd7;
@@ -114,13 +119,16 @@ module polyphase_filter #(
   assign start = take & last_branch;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (search_rst) begin
       locked <= 1'b0;
       position <= '0;
       restart_request <= 1'b0;
       sync_error_pulse <= 1'b0;
     end else begin
-      if (take) begin
+      if (examine & broken) begin
+        locked <= 1'b0;
+        position <= '0;
+      end else if (take) begin
         locked <= 1'b1;
         if (position == 11'(FRAME_SET - 1)) begin
           position <= '0;
@@ -128,15 +136,13 @@ module polyphase_filter #(
           position <= position + 1'b1;
         end
       end
-      if (examine & broken) begin
-        restart_request <= 1'b1;
-      end
+      restart_request <= examine & broken;
       sync_error_pulse <= examine & misaligned;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (search_rst || (examine & broken)) begin
       vector_slot <= '0;
     end else if (start) begin
       vector_slot <= vector_slot + 1'b1;
@@ -156,7 +162,7 @@ module polyphase_filter #(
   /* verilator lint_on UNUSEDSIGNAL */
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (search_rst) begin
       history_write_enable <= 1'b0;
     end else begin
       history_write_enable <= take;
@@ -189,8 +195,9 @@ module polyphase_filter #(
   logic [3:0] read_slot;
   logic       step_last;
 
+  // The first vector of a new stream may be complete before the data-path reset ends, and it waits
   assign step_last = step == 3'(MACRO_TAPS - 1);
-  assign filter_ready = ~reading | (step_last & pair == 2'd3);
+  assign filter_ready = ~rst & (~reading | (step_last & pair == 2'd3));
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/rtl/ring_crossing.sv b/rtl/ring_crossing.sv
index eb5412f..e967514 100644
--- a/rtl/ring_crossing.sv
+++ b/rtl/ring_crossing.sv
@@ -163,18 +163,40 @@ module ring_crossing (
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       chirp_request <= 1'b0;
-      core_answer <= 16'd0;
     end else begin
       if (start && !core_side_reset && (core_op == OP_CHIRP_WRITE || core_op == OP_CHIRP_READ)) begin
         chirp_request <= 1'b1;
       end
       if (chirp_request && chirp_done) begin
         chirp_request <= 1'b0;
-        core_answer <= chirp_rdata;
       end
     end
   end
 
+  // The answer has no reset, because the ring side may be taking it when the core reset comes. It is
+  // cleared when the next chirp access starts, since the ring side took the last one before it sent the
+  // request, so a reset that stops the access before it is done acknowledges 0.
+  logic [15:0] answer_next;
+
+  always_comb begin
+    answer_next = core_answer;
+    if (start && (core_op == OP_CHIRP_WRITE || core_op == OP_CHIRP_READ)) begin
+      answer_next = 16'd0;
+    end else if (chirp_request && chirp_done && !core_rst) begin
+      answer_next = chirp_rdata;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    core_answer <= answer_next;
+  end
+
+  // No change of the answer between the acknowledge's toggle and the ring side taking it
+  always_ff @(posedge core_clk) begin
+    answer_still_until_taken: assert (!(ring_side_reset === 1'b0 && core_ack !== ack_seen &&
+                                        answer_next !== core_answer));
+  end
+
   assign copy_write = start && core_op == OP_COPY && !core_side_reset;
   assign map_final = start && core_op == OP_FINAL && !core_side_reset;
   assign copy_address = core_value[28:24];
diff --git a/rtl/sample_fifo.sv b/rtl/sample_fifo.sv
index f54fd3d..3f57943 100644
--- a/rtl/sample_fifo.sv
+++ b/rtl/sample_fifo.sv
@@ -2,7 +2,8 @@
 // Each side keeps a binary pointer and its Gray copy, and the Gray copies cross through two-flop
 // synchronizers to make the full and empty flags. The read side prefetches the head word into fifo_word.
 // Each side is held in reset while either side is, and a sample lost to a full FIFO leaves a gap mark
-// on the next word written.
+// on the next word written. A side returns its pointer to 0 only once it knows that the other side is
+// held, so the other side never samples a pointer that jumps.
 
 module sample_fifo (
   input  logic        write_clk,
@@ -23,6 +24,12 @@ module sample_fifo (
   logic       core_rst_at_smp;
   logic       write_hold;
   logic       read_hold;
+  logic       write_held;
+  logic       write_held_at_core;
+  logic       read_held;
+  logic       read_held_at_smp;
+  logic       write_pointer_reset;
+  logic       read_pointer_reset;
   logic       full;
   logic       empty;
   logic       write_enable;
@@ -57,6 +64,30 @@ module sample_fifo (
   assign write_hold = smp_rst | core_rst_at_smp;
   assign read_hold = core_rst | smp_in_reset;
 
+  // Each side's hold as seen by the other
+  always_ff @(posedge write_clk) begin
+    write_held <= write_hold;
+  end
+
+  always_ff @(posedge read_clk) begin
+    read_held <= read_hold;
+  end
+
+  sync_bit u_write_held_sync (
+    .clk (read_clk),
+    .d   (write_held),
+    .q   (write_held_at_core)
+  );
+
+  sync_bit u_read_held_sync (
+    .clk (write_clk),
+    .d   (read_held),
+    .q   (read_held_at_smp)
+  );
+
+  assign write_pointer_reset = write_hold & read_held_at_smp;
+  assign read_pointer_reset = read_hold & write_held_at_core;
+
   // Pointer crossings
   for (genvar i = 0; i < 6; i++) begin : g_cross
     sync_bit u_read_gray_sync (
@@ -81,7 +112,7 @@ module sample_fifo (
     .WIDTH (6)
   ) u_write_pointer (
     .clk     (write_clk),
-    .rst     (write_hold),
+    .rst     (write_pointer_reset),
     .advance (write_enable),
     .address (write_address),
     .gray    (write_gray)
@@ -126,7 +157,7 @@ module sample_fifo (
     .WIDTH (6)
   ) u_read_pointer (
     .clk     (read_clk),
-    .rst     (read_hold),
+    .rst     (read_pointer_reset),
     .advance (read_issue),
     .address (read_address),
     .gray    (read_gray)
@@ -152,4 +183,13 @@ module sample_fifo (
     end
   end
 
+  // A pointer jumps back to 0 only while the side that samples it is held
+  always_ff @(posedge write_clk) begin
+    write_pointer_jump: assert (!(write_pointer_reset === 1'b1 && write_gray !== '0 && read_hold !== 1'b1));
+  end
+
+  always_ff @(posedge read_clk) begin
+    read_pointer_jump: assert (!(read_pointer_reset === 1'b1 && read_gray !== '0 && write_hold !== 1'b1));
+  end
+
 endmodule
