--- a/rtl/datapath.sv
+++ b/rtl/datapath.sv
@@ -38,6 +38,7 @@
   input  logic [15:0]  inv_offset,
   input  logic [143:0] bias,
   input  logic [255:0] blend_table,
+  input  logic         temporal_bypass,
   input  logic [127:0] inv_bias_table,
   input  logic         weight_access,
   input  logic         weight_write,
@@ -444,6 +445,7 @@
     .clk         (clk),
     .scan_en     (scan_en),
     .stage_load  (tap[BLEND_STAGE+2:BLEND_STAGE]),
+    .bypass      (temporal_bypass),
     .index       (blend_index),
     .blend_table (blend_table),
     .difference  (center_difference),
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -25,6 +25,7 @@
   output logic         in_reset,
   output logic         padding_stretch,
   output logic         exact_period,
+  output logic         temporal_bypass,
   output logic [10:0]  frame_width,
   output logic [10:0]  frame_height,
   output logic [15:0]  gat_gain,
@@ -304,6 +305,7 @@
       in_reset <= 1'b0;
       padding_stretch <= 1'b0;
       exact_period <= 1'b0;
+      temporal_bypass <= 1'b0;
       frame_width <= 11'd1024;
       frame_height <= 11'd1024;
       gat_gain <= 16'h4000;
@@ -325,6 +327,7 @@
         in_reset <= access_data[2];
         padding_stretch <= access_data[3];
         exact_period <= access_data[4];
+        temporal_bypass <= access_data[5];
       end
       if (width_write) begin
         frame_width <= clamped_size[10:0];
@@ -470,7 +473,7 @@
   always_comb begin
     case (access_address[3:0])
       ADDRESS_CONFIG[3:0]: misc_value = CONFIG_VALUE;
-      ADDRESS_CONTROL[3:0]: misc_value = {11'd0, exact_period, padding_stretch, in_reset, pipe_reset, run};
+      ADDRESS_CONTROL[3:0]: misc_value = {10'd0, temporal_bypass, exact_period, padding_stretch, in_reset, pipe_reset, run};
       ADDRESS_STATUS[3:0]: misc_value = {11'd0, status_dropped, status_saturated, status_refused, status_framing, status_overflow};
       ADDRESS_DROP_COUNT[3:0]: misc_value = drop_count;
       ADDRESS_WIDTH[3:0]: misc_value = {5'd0, frame_width};
--- a/rtl/temporal.sv
+++ b/rtl/temporal.sv
@@ -5,6 +5,7 @@
   input  logic               clk,
   input  logic               scan_en,
   input  logic [2:0]         stage_load,
+  input  logic               bypass,
   input  logic [4:0]         index,
   input  logic [255:0]       blend_table,
   input  logic signed [12:0] difference,
@@ -35,11 +36,16 @@
   end
 
   // weighted difference
+  // With the bypass set the product is the whole difference in 1/256, so the new state is the
+  // denoised value itself.
+  logic signed [21:0] weighted;
   logic signed [21:0] product;
   logic [11:0]        state_aligned;
 
+  assign weighted = signed'({1'b0, weight}) * difference_delayed;
+
   always_ff @(posedge stage_clk[1]) begin
-    product <= signed'({1'b0, weight}) * difference_delayed;
+    product <= bypass ? 22'(difference_delayed) <<< 8 : weighted;
     state_aligned <= state_delayed;
   end
 
--- a/rtl/timpani.sv
+++ b/rtl/timpani.sv
@@ -62,6 +62,7 @@
   logic         sequencer_idle;
   logic         padding_stretch;
   logic         exact_period;
+  logic         temporal_bypass;
   logic         slot_start;
   logic         slot_pad;
   logic [10:0]  slot_row;
@@ -266,6 +267,7 @@
     .in_reset         (in_reset),
     .padding_stretch  (padding_stretch),
     .exact_period     (exact_period),
+    .temporal_bypass  (temporal_bypass),
     .frame_width      (width_register),
     .frame_height     (height_register),
     .gat_gain         (gat_gain),
@@ -321,6 +323,7 @@
     .inv_offset     (inv_offset),
     .bias           (bias),
     .blend_table    (blend_table),
+    .temporal_bypass (temporal_bypass),
     .inv_bias_table (inv_bias_table),
     .weight_access  (weight_access),
     .weight_write   (weight_write),
