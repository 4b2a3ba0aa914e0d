--- a/rtl/motion.sv
+++ b/rtl/motion.sv
@@ -1,8 +1,8 @@
 // Motion measure: the difference e between the denoised value and the previous state, and the
 // saturated 3x3 sum of |e| >> motion_shift around the output pixel. The diff_lines SRAM keeps, per
 // column, e and the state of the line above and the motion terms of the two lines above. The sum
-// and the pre-saturated centre term are kept registers, and the index register after them has no
-// logic in front of it.
+// and the pre-saturated centre term are kept registers, and the index register after them takes
+// the larger of the sum and four times the centre term, saturated at 31 (A1 stepping).
 module motion (
   input  logic               clk,
   input  logic               rst_n,
@@ -108,11 +108,15 @@
   end
 
   // blend index
+  logic [4:0] centre_index;
+
+  assign centre_index = centre_ge8 ? 5'd31 : {centre_low, 2'b00};
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       index <= '0;
     end else begin
-      index <= sum;
+      index <= sum > centre_index ? sum : centre_index;
     end
   end
 
