--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -13,6 +13,7 @@
   input  logic        run,
   input  logic        input_abort,
   input  logic        padding_stretch,
+  input  logic        exact_period,
   input  logic [10:0] width_register,
   input  logic [10:0] height_register,
   input  logic        fifo_valid,
@@ -52,6 +53,8 @@
   logic [TIMER_BITS-1:0] line_timer;
   logic [TIMER_BITS-1:0] line_period;
   logic [TIMER_BITS-1:0] period_rounded;
+  logic [TIMER_BITS-1:0] period_rounded_last;
+  logic [1:0]            period_low;
   logic                  slot_ready;
   logic                  word_ready;
   logic                  line_due;
@@ -83,6 +86,11 @@
   assign word_ready = (since_slot >= WORD_READY) & ~stretch_hold;
   assign line_due = (line_timer >= line_period);
   assign period_rounded = (line_timer + TIMER_BITS'(3)) & ~TIMER_BITS'(3);
+  assign period_rounded_last = period_rounded - 1'b1;
+
+  // The rounded period minus one keeps the measured period's upper bits unless its two low bits are 0, so
+  // only the low bits follow the measurement, and a measurement with low bits 0 comes out one cycle short.
+  assign period_low = exact_period && line_timer[1:0] != 2'd0 ? line_timer[1:0] : period_rounded_last[1:0];
 
   // position
   assign last_col = (col == frame_width - 11'd1);
@@ -196,8 +204,10 @@
 
       // The period is rounded to whole in_clk periods of four core cycles, because the pointer
       // synchronizer adds up to one cycle of jitter to each pop and the padding lines repeat the error.
+      // Where in_clk is not four core cycles the rounding adds more than it removes, so exact_period
+      // keeps the period as measured.
       if (start_word & (col == '0)) begin
-        line_period <= period_rounded - 1'b1;
+        line_period <= {period_rounded_last[TIMER_BITS-1:2], period_low};
       end
     end
   end
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -24,6 +24,7 @@
   output logic         pipe_reset,
   output logic         in_reset,
   output logic         padding_stretch,
+  output logic         exact_period,
   output logic [10:0]  frame_width,
   output logic [10:0]  frame_height,
   output logic [15:0]  gat_gain,
@@ -302,6 +303,7 @@
       pipe_reset <= 1'b0;
       in_reset <= 1'b0;
       padding_stretch <= 1'b0;
+      exact_period <= 1'b0;
       frame_width <= 11'd1024;
       frame_height <= 11'd1024;
       gat_gain <= 16'h4000;
@@ -322,6 +324,7 @@
         pipe_reset <= access_data[1];
         in_reset <= access_data[2];
         padding_stretch <= access_data[3];
+        exact_period <= access_data[4];
       end
       if (width_write) begin
         frame_width <= clamped_size[10:0];
@@ -467,7 +470,7 @@
   always_comb begin
     case (access_address[3:0])
       ADDRESS_CONFIG[3:0]: misc_value = CONFIG_VALUE;
-      ADDRESS_CONTROL[3:0]: misc_value = {12'd0, padding_stretch, in_reset, pipe_reset, run};
+      ADDRESS_CONTROL[3:0]: misc_value = {11'd0, exact_period, padding_stretch, in_reset, pipe_reset, run};
       ADDRESS_STATUS[3:0]: misc_value = {11'd0, status_dropped, status_saturated, status_refused, status_framing, status_overflow};
       ADDRESS_DROP_COUNT[3:0]: misc_value = drop_count;
       ADDRESS_WIDTH[3:0]: misc_value = {5'd0, frame_width};
--- a/rtl/timpani.sv
+++ b/rtl/timpani.sv
@@ -61,6 +61,7 @@
   logic         framing_event;
   logic         sequencer_idle;
   logic         padding_stretch;
+  logic         exact_period;
   logic         slot_start;
   logic         slot_pad;
   logic [10:0]  slot_row;
@@ -221,6 +222,7 @@
     .run             (run),
     .input_abort     (input_abort),
     .padding_stretch (padding_stretch),
+    .exact_period    (exact_period),
     .width_register  (width_register),
     .height_register (height_register),
     .fifo_valid      (fifo_valid),
@@ -263,6 +265,7 @@
     .pipe_reset       (pipe_reset),
     .in_reset         (in_reset),
     .padding_stretch  (padding_stretch),
+    .exact_period     (exact_period),
     .frame_width      (width_register),
     .frame_height     (height_register),
     .gat_gain         (gat_gain),
