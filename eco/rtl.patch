diff -ru a/rtl/carmanah_mas.sv b/rtl/carmanah_mas.sv
--- a/rtl/carmanah_mas.sv
+++ b/rtl/carmanah_mas.sv
@@ -137,6 +137,8 @@
   logic        cfg_field;
   logic [12:0] cfg_threshold;
   logic [3:0]  cfg_shift;
+  logic [9:0]  cfg_clip_low;
+  logic [9:0]  cfg_clip_high;
   logic        coef_write;
   logic        coef_axis;
   logic [4:0]  coef_phase;
@@ -191,6 +193,8 @@
     .cfg_field        (cfg_field),
     .cfg_threshold    (cfg_threshold),
     .cfg_shift        (cfg_shift),
+    .cfg_clip_low     (cfg_clip_low),
+    .cfg_clip_high    (cfg_clip_high),
     .coef_write       (coef_write),
     .coef_axis        (coef_axis),
     .coef_phase       (coef_phase),
@@ -594,6 +598,8 @@
     .rst       (comp_rst_c),
     .h2_valid  (h2_valid),
     .h2_data   (h2_data),
+    .clip_low  (cfg_clip_low),
+    .clip_high (cfg_clip_high),
     .out_valid (out_valid_q),
     .out_ready (out_ready),
     .out_data  (out_data),
diff -ru a/rtl/cm_cmd.sv b/rtl/cm_cmd.sv
--- a/rtl/cm_cmd.sv
+++ b/rtl/cm_cmd.sv
@@ -27,6 +27,9 @@
   // Motion register and coefficient writes, to the datapath.
   output logic [12:0] cfg_threshold,
   output logic [3:0]  cfg_shift,
+  // Output range, to the output queue.
+  output logic [9:0]  cfg_clip_low,
+  output logic [9:0]  cfg_clip_high,
   output logic        coef_write,
   output logic        coef_axis,
   output logic [4:0]  coef_phase,
@@ -120,7 +123,7 @@
   assign head_data = q_head[39:0];
   assign head_render = (head_op == OP_RENDER);
   assign head_walk_write = (head_op == OP_REG) & (head_addr <= 8'h05);
-  assign head_pic_write = (head_op == OP_REG) & (head_addr >= 8'h06) & (head_addr <= 8'h08);
+  assign head_pic_write = (head_op == OP_REG) & (head_addr >= 8'h06) & (head_addr <= 8'h09);
   assign head_coef = (head_op == OP_COEF);
 
   logic        cd_valid_q;
@@ -187,6 +190,8 @@
   logic        field_q;
   logic [12:0] threshold_q;
   logic [3:0]  shift_q;
+  logic [9:0]  clip_low_q;
+  logic [9:0]  clip_high_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -264,6 +269,17 @@
     end
   end
 
+  // The full range after reset, so that a block that never writes CLIP delivers the plain samples.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clip_low_q <= 10'd0;
+      clip_high_q <= 10'd1023;
+    end else if (pic_write_en & (cd_addr_q == 5'd9)) begin
+      clip_low_q <= cd_data_q[9:0];
+      clip_high_q <= cd_data_q[25:16];
+    end
+  end
+
   assign cfg_origin_x = origin_x_q;
   assign cfg_origin_y = origin_y_q;
   assign cfg_step_x_pixel = step_x_pixel_q;
@@ -275,6 +291,8 @@
   assign cfg_field = field_q;
   assign cfg_threshold = threshold_q;
   assign cfg_shift = shift_q;
+  assign cfg_clip_low = clip_low_q;
+  assign cfg_clip_high = clip_high_q;
 
   // ---------------------------------------------------------------------
   // Coefficient write, registered towards the datapath.
diff -ru a/rtl/cm_outq.sv b/rtl/cm_outq.sv
--- a/rtl/cm_outq.sv
+++ b/rtl/cm_outq.sv
@@ -8,6 +8,8 @@
   // OUTPUT WORD
   input  logic        h2_valid,
   input  logic [15:0] h2_data,
+  input  logic [9:0]  clip_low,
+  input  logic [9:0]  clip_high,
 
   // OUTPUT PORT
   output logic        out_valid,
@@ -41,6 +43,17 @@
   logic [POINTER_BITS-1:0] read_pointer;
   logic [COUNT_BITS-1:0]   ring_count;
 
+  // CLIP
+  // The range applies as a word enters the queue, so a CLIP write, which waits until the queue has taken every
+  // earlier pixel, never changes a word in flight.
+  logic [9:0]  sample_below_high;
+  logic [9:0]  sample_clipped;
+  logic [15:0] word_in;
+
+  assign sample_below_high = (h2_data[9:0] > clip_high) ? clip_high : h2_data[9:0];
+  assign sample_clipped = (sample_below_high < clip_low) ? clip_low : sample_below_high;
+  assign word_in = {h2_data[15:10], sample_clipped};
+
   // HANDSHAKE
   // out_ready arrives late in the cycle, so it reaches only the head, the read pointer and the count.
   // Every word is written into the ring, also one that goes straight to the head, which then reads
@@ -61,7 +74,7 @@
   for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
     always_ff @(posedge clk) begin
       if (h2_valid && write_pointer == POINTER_BITS'(entry)) begin
-        ring[entry] <= h2_data;
+        ring[entry] <= word_in;
       end
     end
   end
@@ -120,7 +133,7 @@
 
   always_ff @(posedge clk) begin
     if (head_load) begin
-      out_data <= ring_empty ? h2_data : ring_head;
+      out_data <= ring_empty ? word_in : ring_head;
     end
   end
 
