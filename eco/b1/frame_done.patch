--- a/rtl/out_port.sv
+++ b/rtl/out_port.sv
@@ -13,7 +13,8 @@
   output logic        out_clk,
   output logic [12:0] out_data,
   output logic        out_valid,
-  output logic        out_frame
+  output logic        out_frame,
+  output logic        idle
 );
 
   logic        divider_low;
@@ -81,6 +82,9 @@
     end
   end
 
+  // The port is idle once its FIFO is empty and no word is on the pins.
+  assign idle = fifo_empty & ~out_valid;
+
   // launch registers
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -20,6 +20,7 @@
   input  logic [9:0]   requant_sat,
   input  logic         sequencer_idle,
   input  logic         datapath_busy,
+  input  logic         output_idle,
   output logic         run,
   output logic         pipe_reset,
   output logic         in_reset,
@@ -136,6 +137,10 @@
   logic         status_refused;
   logic         status_dropped;
   logic         status_saturated;
+  logic         status_frame_done;
+  logic         pipeline_quiet;
+  logic         pipeline_active;
+  logic         frame_done_event;
   logic [15:0]  drop_count;
   logic [1:0]   drop_increment;
   logic [15:0]  drop_base;
@@ -451,6 +456,20 @@
   assign drop_base = drop_count_read ? 16'd0 : drop_count;
   assign drop_sum = {1'b0, drop_base} + {15'd0, drop_increment};
 
+  // The pipeline is quiet with no slot in the sequencer or the datapath and no word in the output
+  // port. A frame ends on the first quiet cycle after a busy one, so a frame that starts no slot
+  // sets nothing.
+  assign pipeline_quiet = sequencer_idle & ~datapath_busy & output_idle;
+  assign frame_done_event = pipeline_quiet & pipeline_active;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pipeline_active <= 1'b0;
+    end else begin
+      pipeline_active <= ~pipeline_quiet;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status_overflow <= 1'b0;
@@ -458,6 +477,7 @@
       status_refused <= 1'b0;
       status_dropped <= 1'b0;
       status_saturated <= 1'b0;
+      status_frame_done <= 1'b0;
       drop_count <= '0;
     end else begin
       status_overflow <= overflow_event | (status_overflow & ~status_read);
@@ -465,6 +485,7 @@
       status_refused <= weight_refused_event | (status_refused & ~status_read);
       status_dropped <= drop_any | (status_dropped & ~status_read);
       status_saturated <= (|requant_sat) | (status_saturated & ~status_read);
+      status_frame_done <= frame_done_event | (status_frame_done & ~status_read);
       drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
     end
   end
@@ -474,7 +495,7 @@
     case (access_address[3:0])
       ADDRESS_CONFIG[3:0]: misc_value = CONFIG_VALUE;
       ADDRESS_CONTROL[3:0]: misc_value = {10'd0, temporal_bypass, exact_period, padding_stretch, in_reset, pipe_reset, run};
-      ADDRESS_STATUS[3:0]: misc_value = {11'd0, status_dropped, status_saturated, status_refused, status_framing, status_overflow};
+      ADDRESS_STATUS[3:0]: misc_value = {10'd0, status_frame_done, status_dropped, status_saturated, status_refused, status_framing, status_overflow};
       ADDRESS_DROP_COUNT[3:0]: misc_value = drop_count;
       ADDRESS_WIDTH[3:0]: misc_value = {5'd0, frame_width};
       ADDRESS_HEIGHT[3:0]: misc_value = {5'd0, frame_height};
--- a/rtl/timpani.sv
+++ b/rtl/timpani.sv
@@ -72,6 +72,7 @@
   logic [13:0]  slot_pixel;
   logic [11:0]  slot_state;
   logic         busy;
+  logic         output_idle;
   logic         result_valid;
   logic         result_first;
   logic [25:0]  result_word;
@@ -262,6 +263,7 @@
     .requant_sat      (requant_sat),
     .sequencer_idle   (sequencer_idle),
     .datapath_busy    (busy),
+    .output_idle      (output_idle),
     .run              (run),
     .pipe_reset       (pipe_reset),
     .in_reset         (in_reset),
@@ -345,7 +347,8 @@
     .out_clk        (out_clk_core),
     .out_data       (out_data_core),
     .out_valid      (out_valid_core),
-    .out_frame      (out_frame_core)
+    .out_frame      (out_frame_core),
+    .idle           (output_idle)
   );
 
 endmodule
