--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -9,7 +9,8 @@
   output logic         enable_copy,
   output logic [47:0]  delay_copy,
   output logic [191:0] step_copy,
-  output logic         map_valid
+  output logic         map_valid,
+  output logic         mask_load
 );
 
   logic [2:0] field;
@@ -22,7 +23,9 @@
       delay_copy <= '0;
       step_copy <= '0;
       map_valid <= 1'b0;
+      mask_load <= 1'b0;
     end else begin
+      mask_load <= copy_write && copy_address == 5'd0;
       if (copy_write && copy_address == 5'd0) begin
         enable_copy <= copy_data[0];
       end
--- a/rtl/dedispersion_slice.sv
+++ b/rtl/dedispersion_slice.sv
@@ -93,6 +93,7 @@
   logic subband_enable;
   logic transform_enable;
   logic output_enable;
+  logic output_gate_enable;
 
   clock_gate u_gate_pfb (
     .clk(core_clk),
@@ -117,7 +118,7 @@
 
   clock_gate u_gate_output (
     .clk(core_clk),
-    .enable_next(output_enable),
+    .enable_next(output_gate_enable),
     .scan_en(scan_en),
     .gated_clk(output_clk)
   );
@@ -218,6 +219,11 @@
   logic [47:0]  delay_copy;
   logic [191:0] step_copy;
   logic         map_valid;
+  logic         mask_load;
+  logic         copy_write;
+  logic         map_final;
+  logic [4:0]   copy_address;
+  logic [23:0]  copy_data;
   logic         spectral_start;
   logic [2:0]   spectral_subband;
   logic [23:0]  spectral_step;
@@ -279,9 +285,15 @@
     .chirp_clearing(chirp_clearing)
   );
 
+  // The output clock also runs for the edge after a CONTROL copy, which loads the output stage's mask
+  assign output_gate_enable = output_enable || (copy_write && copy_address == 5'd0);
+
   output_stage u_output (
     .clk(output_clk),
     .rst(dp_reset),
+    .core_rst(core_rst),
+    .mask_load(mask_load),
+    .mask_data(copy_data[15:8]),
     .readout_valid(readout_valid),
     .readout_data(readout_data),
     .readout_offset(readout_offset),
@@ -367,11 +379,6 @@
     .done_data(done_data)
   );
 
-  logic        copy_write;
-  logic        map_final;
-  logic [4:0]  copy_address;
-  logic [23:0] copy_data;
-
   ring_crossing u_crossing (
     .ring_clk(ring_clk),
     .ring_rst(ring_rst),
@@ -410,7 +417,8 @@
     .enable_copy(enable_copy),
     .delay_copy(delay_copy),
     .step_copy(step_copy),
-    .map_valid(map_valid)
+    .map_valid(map_valid),
+    .mask_load(mask_load)
   );
 
   frame_scheduler u_scheduler (
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -1,7 +1,12 @@
-// East output registers: each readout beat is loaded as it comes, and the sideband holds between bursts.
+// East output registers: each readout beat is loaded as it comes, and the sideband holds between bursts. A burst
+// of a masked subband is dropped whole: its first beat takes the subband's bit of the mask copy, and the later
+// beats follow that decision, so a mask change never cuts a burst.
 module output_stage (
   input  logic         clk,
   input  logic         rst,
+  input  logic         core_rst,
+  input  logic         mask_load,
+  input  logic [7:0]   mask_data,
   input  logic         readout_valid,
   input  logic [127:0] readout_data,
   input  logic [7:0]   readout_offset,
@@ -14,6 +19,34 @@
   output logic [7:0]   out_offset
 );
 
+  // Mask copy
+  // Cleared by the core reset and kept through restarts, because the ring side sends it only after a write or a
+  // reset.
+  logic [7:0] mask_copy;
+
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      mask_copy <= 8'd0;
+    end else if (mask_load) begin
+      mask_copy <= mask_data;
+    end
+  end
+
+  // Decision per burst
+  logic burst_masked;
+  logic drop;
+
+  assign drop = (readout_valid && readout_offset == 8'd0) ? mask_copy[readout_subband] : burst_masked;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      burst_masked <= 1'b0;
+    end else if (readout_valid) begin
+      burst_masked <= drop;
+    end
+  end
+
+  // East registers
   always_ff @(posedge clk) begin
     if (rst) begin
       out_valid <= 1'b0;
@@ -22,8 +55,8 @@
       out_frame <= '0;
       out_offset <= '0;
     end else begin
-      out_valid <= readout_valid;
-      if (readout_valid) begin
+      out_valid <= readout_valid && !drop;
+      if (readout_valid && !drop) begin
         out_data <= readout_data;
         out_subband <= readout_subband;
         out_frame <= readout_frame;
--- a/rtl/register_map.sv
+++ b/rtl/register_map.sv
@@ -48,6 +48,7 @@
 
   // Registers
   logic        control_enable;
+  logic [7:0]  control_mask;
   logic [5:0]  delay [0:7];
   logic [23:0] step [0:7];
 
@@ -107,7 +108,7 @@
   always_comb begin
     local_value = 24'd0;
     if (is_control) begin
-      local_value = {23'd0, control_enable};
+      local_value = {8'd0, control_mask, 7'd0, control_enable};
     end else if (is_status) begin
       local_value = {20'd0, status};
     end else if (is_delay) begin
@@ -160,7 +161,7 @@
   always_comb begin
     resend_op = OP_COPY;
     resend_address = 11'd0;
-    resend_value = {23'd0, control_enable};
+    resend_value = {8'd0, control_mask, 7'd0, control_enable};
     if (resend_index == RESEND_LAST) begin
       resend_op = OP_FINAL;
     end else if (resend_index >= 5'd9) begin
@@ -200,6 +201,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       control_enable <= 1'b0;
+      control_mask <= 8'd0;
       for (int s = 0; s < 8; s++) begin
         delay[s] <= 6'd0;
         step[s] <= 24'd0;
@@ -207,6 +209,7 @@
     end else if (accept_write) begin
       if (is_control) begin
         control_enable <= write_data[0];
+        control_mask <= write_data[15:8];
       end
       if (is_delay) begin
         delay[field] <= write_data[5:0];
