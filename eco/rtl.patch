--- a/rtl/frame_control.v
+++ b/rtl/frame_control.v
@@ -17,7 +17,10 @@
   input grid_done,
 
   output reg splat_close,
-  input splat_idle
+  input splat_idle,
+
+  // low from core reset until a grid pass in full mode has written a weight grid
+  output reg weights_written
 );
 
   localparam [3:0] STATE_CLEAR_START = 4'd0;
@@ -54,6 +57,7 @@
       settings_fixed <= 1'b0;
       pixel_release <= 1'b0;
       splat_close <= 1'b0;
+      weights_written <= 1'b0;
     end else begin
       grid_start <= 1'b0;
       copy_request <= 1'b0;
@@ -132,6 +136,8 @@
         // STATE_GRID, the only code left
         default: begin
           if (grid_done) begin
+            if (grid_mode == MODE_FULL)
+              weights_written <= 1'b1;
             pixel_release <= 1'b1;
             state <= STATE_RUN;
           end
--- a/rtl/gain_blend.v
+++ b/rtl/gain_blend.v
@@ -9,6 +9,8 @@
 
   input [47:0] active_saturation_gain,
   input [47:0] active_hue_gain,
+  // low until a weight grid has been written since core reset: both gains are then unity
+  input weights_written,
 
   output blend_valid,
   output blend_sof,
@@ -64,9 +66,18 @@
   reg [11:0] saturation_gain;
   reg [11:0] hue_gain;
 
+  // Until a weight grid has been written, both gains are unity (256, the
+  // reset value of the register file's gain registers). The level is static
+  // while pixels flow, since pix_ready stays low until the grid pass that
+  // sets it has finished.
   always @(posedge clock) begin
-    saturation_gain <= (saturation_sum[13:12] != 2'd0) ? 12'd4095 : saturation_sum[11:0];
-    hue_gain <= (hue_sum[13:12] != 2'd0) ? 12'd4095 : hue_sum[11:0];
+    if (!weights_written) begin
+      saturation_gain <= 12'd256;
+      hue_gain <= 12'd256;
+    end else begin
+      saturation_gain <= (saturation_sum[13:12] != 2'd0) ? 12'd4095 : saturation_sum[11:0];
+      hue_gain <= (hue_sum[13:12] != 2'd0) ? 12'd4095 : hue_sum[11:0];
+    end
   end
 
   // pixel markers and weights
--- a/rtl/refiner.v
+++ b/rtl/refiner.v
@@ -80,6 +80,7 @@
     wire [1:0]   grid_mode;
     wire         grid_busy;
     wire         grid_done;
+    wire         weights_written;
     wire         splat_close;
     wire         splat_idle;
     wire         output_release;
@@ -224,7 +225,8 @@
         .grid_mode         (grid_mode),
         .grid_done         (grid_done),
         .splat_close       (splat_close),
-        .splat_idle        (splat_idle)
+        .splat_idle        (splat_idle),
+        .weights_written   (weights_written)
     );
 
     locator #(
@@ -378,6 +380,7 @@
         .slice_weight           (slice_weight),
         .active_saturation_gain (active_saturation_gain),
         .active_hue_gain        (active_hue_gain),
+        .weights_written        (weights_written),
         .blend_valid            (blend_valid),
         .blend_sof              (blend_sof),
         .blend_eol              (blend_eol),
