diff -ruN base/rtl/sensor_if.sv work/rtl/sensor_if.sv
--- base/rtl/sensor_if.sv	2026-12-25 13:04:20.038297640 +0000
+++ work/rtl/sensor_if.sv	2026-12-25 13:04:20.040840860 +0000
@@ -116,7 +116,6 @@
   // Latest reading outside, per channel
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      temperature_outside <= 1'b0;
       supply_outside      <= 1'b0;
     end else begin
       if (finish & ~monitor_sel) temperature_outside <= outside;
