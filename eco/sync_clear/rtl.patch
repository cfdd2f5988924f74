diff -ruN a/rtl/frame_scheduler.sv b/rtl/frame_scheduler.sv
--- a/rtl/frame_scheduler.sv
+++ b/rtl/frame_scheduler.sv
@@ -59,6 +59,11 @@
     end
   end
 
+  // Restart of the stream: the copies allow it and stream_enable is still low
+  logic stream_restart;
+
+  assign stream_restart = enable_copy && map_valid && !stream_enable;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       stream_enable <= 1'b0;
@@ -67,12 +72,18 @@
     end else begin
       stream_enable <= enable_copy && map_valid;
       status_locked <= locked;
-      if (sync_error_pulse) begin
-        status_sync_error <= 1'b1;
-      end
+      status_sync_error <= (status_sync_error || sync_error_pulse) && !stream_restart;
     end
   end
 
+  // The clear may win because a sync error is never detected in a restart cycle. The pulse needs stream_enable
+  // and no data-path reset a cycle earlier, so enable_copy && map_valid two cycles earlier, and a restart needs
+  // one of them low a cycle earlier. map_valid falls only with the core reset, and a copy word reaches
+  // enable_copy at most every other cycle.
+  always_ff @(posedge clk) begin
+    sync_error_not_at_restart: assert (!(rst === 1'b0 && stream_restart === 1'b1 && sync_error_pulse === 1'b1));
+  end
+
   // Frame starts
   // ahead is the number of vectors in the RAMs beyond those that the next frame needs, less one. The need
   // rises by 19 after subband 0, by 20 after subbands 1 to 6 and by 53 after subband 7, 192 a frame set.
