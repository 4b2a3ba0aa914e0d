--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -2,7 +2,9 @@
 // A real slot starts when its word leaves the FIFO, at least P cycles after the previous slot. After the
 // W-th word of a line six padding slots follow at T = 4 * ceil(P/4) cycles each, and after line H-1 four
 // padding lines of W + 6 padding slots follow, each started one measured input line period after the
-// previous line, so that the last columns and rows keep the latency of the rest of the frame.
+// previous line, so that the last columns and rows keep the latency of the rest of the frame. With
+// padding_stretch set, four of every five padding slots take one more cycle (8.8 cycles at LANES = 27), the word
+// period of a controller that sends every two in_clk cycles to a core clock of 9.09 ns.
 module sequencer #(
   parameter int LANES = 27
 ) (
@@ -10,6 +12,7 @@
   input  logic        rst_n,
   input  logic        run,
   input  logic        input_abort,
+  input  logic        padding_stretch,
   input  logic [10:0] width_register,
   input  logic [10:0] height_register,
   input  logic        fifo_valid,
@@ -66,10 +69,18 @@
   logic                  last_edge;
   logic                  last_padding_col;
   logic                  last_padding_row;
+  logic [2:0]            stretch_phase;
+  logic                  padding_phase;
+  logic                  padding_started;
+  logic                  stretch_hold;
 
   // timing
-  assign slot_ready = (since_slot >= SLOT_READY);
-  assign word_ready = (since_slot >= WORD_READY);
+  // The stretch holds both ready terms, since at LANES = 27 they are one signal, and only padding slots start
+  // while padding_phase is set.
+  assign padding_phase = line_active | (edge_remaining != 3'd0);
+  assign stretch_hold = padding_stretch & (stretch_phase[0] | stretch_phase[2]) & padding_phase & (since_slot == WORD_READY);
+  assign slot_ready = (since_slot >= SLOT_READY) & ~stretch_hold;
+  assign word_ready = (since_slot >= WORD_READY) & ~stretch_hold;
   assign line_due = (line_timer >= line_period);
   assign period_rounded = (line_timer + TIMER_BITS'(3)) & ~TIMER_BITS'(3);
 
@@ -190,6 +201,22 @@
       end
     end
   end
+
+  // padding stretch phase
+  // A three-bit shift register with period five (000, 001, 011, 110, 100), stepped one cycle after each slot
+  // that starts while padding is under way, so it steps once for every padding slot. Only the slots begun in
+  // state 000, the one state with bits 0 and 2 both clear, keep the plain word period.
+  assign padding_started = slot_start & padding_phase;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stretch_phase <= '0;
+    end else begin
+      if (padding_started) begin
+        stretch_phase <= {stretch_phase[1:0], ~(stretch_phase[1] | stretch_phase[2])};
+      end
+    end
+  end
 
   // slot outputs
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -23,6 +23,7 @@
   output logic         run,
   output logic         pipe_reset,
   output logic         in_reset,
+  output logic         padding_stretch,
   output logic [10:0]  frame_width,
   output logic [10:0]  frame_height,
   output logic [15:0]  gat_gain,
@@ -300,6 +301,7 @@
       run <= 1'b0;
       pipe_reset <= 1'b0;
       in_reset <= 1'b0;
+      padding_stretch <= 1'b0;
       frame_width <= 11'd1024;
       frame_height <= 11'd1024;
       gat_gain <= 16'h4000;
@@ -319,6 +321,7 @@
         run <= access_data[0];
         pipe_reset <= access_data[1];
         in_reset <= access_data[2];
+        padding_stretch <= access_data[3];
       end
       if (width_write) begin
         frame_width <= clamped_size[10:0];
@@ -464,7 +467,7 @@
   always_comb begin
     case (access_address[3:0])
       ADDRESS_CONFIG[3:0]: misc_value = CONFIG_VALUE;
-      ADDRESS_CONTROL[3:0]: misc_value = {13'd0, in_reset, pipe_reset, run};
+      ADDRESS_CONTROL[3:0]: misc_value = {12'd0, padding_stretch, in_reset, pipe_reset, run};
       ADDRESS_STATUS[3:0]: misc_value = {11'd0, status_dropped, status_saturated, status_refused, status_framing, status_overflow};
       ADDRESS_DROP_COUNT[3:0]: misc_value = drop_count;
       ADDRESS_WIDTH[3:0]: misc_value = {5'd0, frame_width};
--- a/rtl/timpani.sv
+++ b/rtl/timpani.sv
@@ -60,6 +60,7 @@
   logic         read_drop_event;
   logic         framing_event;
   logic         sequencer_idle;
+  logic         padding_stretch;
   logic         slot_start;
   logic         slot_pad;
   logic [10:0]  slot_row;
@@ -219,6 +220,7 @@
     .rst_n           (datapath_rst_n),
     .run             (run),
     .input_abort     (input_abort),
+    .padding_stretch (padding_stretch),
     .width_register  (width_register),
     .height_register (height_register),
     .fifo_valid      (fifo_valid),
@@ -260,6 +262,7 @@
     .run              (run),
     .pipe_reset       (pipe_reset),
     .in_reset         (in_reset),
+    .padding_stretch  (padding_stretch),
     .frame_width      (width_register),
     .frame_height     (height_register),
     .gat_gain         (gat_gain),
