--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -132,6 +132,7 @@
   logic         status_framing;
   logic         status_refused;
   logic         status_dropped;
+  logic         status_saturated;
   logic [15:0]  drop_count;
   logic [1:0]   drop_increment;
   logic [15:0]  drop_base;
@@ -447,12 +448,14 @@
       status_framing <= 1'b0;
       status_refused <= 1'b0;
       status_dropped <= 1'b0;
+      status_saturated <= 1'b0;
       drop_count <= '0;
     end else begin
       status_overflow <= overflow_event | (status_overflow & ~status_read);
       status_framing <= framing_event | (status_framing & ~status_read);
       status_refused <= weight_refused_event | (status_refused & ~status_read);
       status_dropped <= drop_any | (status_dropped & ~status_read);
+      status_saturated <= (|requant_sat) | (status_saturated & ~status_read);
       drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
     end
   end
@@ -462,7 +465,7 @@
     case (access_address[3:0])
       ADDRESS_CONFIG[3:0]: misc_value = CONFIG_VALUE;
       ADDRESS_CONTROL[3:0]: misc_value = {13'd0, in_reset, pipe_reset, run};
-      ADDRESS_STATUS[3:0]: misc_value = {11'd0, status_dropped, 1'b0, status_refused, status_framing, status_overflow};
+      ADDRESS_STATUS[3:0]: misc_value = {11'd0, status_dropped, status_saturated, status_refused, status_framing, status_overflow};
       ADDRESS_DROP_COUNT[3:0]: misc_value = drop_count;
       ADDRESS_WIDTH[3:0]: misc_value = {5'd0, frame_width};
       ADDRESS_HEIGHT[3:0]: misc_value = {5'd0, frame_height};
