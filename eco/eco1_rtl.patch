diff -ruN base/rtl/cfg_regs.sv work/rtl/cfg_regs.sv
--- base/rtl/cfg_regs.sv	2026-12-25 01:47:43.000000000 +0000
+++ work/rtl/cfg_regs.sv	2026-12-25 03:52:54.391953502 +0000
@@ -21,6 +21,7 @@
 
   // Status and settings
   output logic [1:0]  status,
+  output logic        alarm_clear,
   output logic        gap_miss_flag,
   output logic        monitor_enable,
   output logic        monitor_alternate,
@@ -58,7 +59,8 @@
     end
   end
 
-  assign status = {link_error_flag, alarm_flag};
+  assign status      = {link_error_flag, alarm_flag};
+  assign alarm_clear = clear[0];
 
   // Monitor control
   always_ff @(posedge core_clk or negedge core_rst_n) begin
diff -ruN base/rtl/gfr_core.sv work/rtl/gfr_core.sv
--- base/rtl/gfr_core.sv	2026-12-25 01:47:43.000000000 +0000
+++ work/rtl/gfr_core.sv	2026-12-25 03:52:54.392195235 +0000
@@ -158,6 +158,7 @@
 
   logic        gap_miss;
   logic        alarm;
+  logic        alarm_clear;
   logic        gap_miss_flag;
   logic        monitor_enable;
   logic        monitor_alternate;
@@ -179,6 +180,7 @@
     .alarm             (alarm),
     .gap_miss          (gap_miss),
     .status            (status),
+    .alarm_clear       (alarm_clear),
     .gap_miss_flag     (gap_miss_flag),
     .monitor_enable    (monitor_enable),
     .monitor_alternate (monitor_alternate),
@@ -204,6 +206,7 @@
     .temperature_low   (temperature_low),
     .supply_high       (supply_high),
     .supply_low        (supply_low),
+    .alarm_clear       (alarm_clear),
     .monitor_rst_n     (monitor_rst_n),
     .monitor_start     (monitor_start),
     .monitor_sel       (monitor_sel),
diff -ruN base/rtl/sensor_if.sv work/rtl/sensor_if.sv
--- base/rtl/sensor_if.sv	2026-12-25 01:47:43.000000000 +0000
+++ work/rtl/sensor_if.sv	2026-12-25 03:57:37.890115945 +0000
@@ -17,6 +17,9 @@
   input  logic [11:0] supply_high,
   input  logic [11:0] supply_low,
 
+  // CLEAR of the alarm
+  input  logic        alarm_clear,
+
   // Monitor macro
   output logic        monitor_rst_n,
   output logic        monitor_start,
@@ -76,10 +79,8 @@
       monitor_sel     <= 1'b0;
       reading_channel <= 1'b0;
       reading_present <= 1'b0;
-      alarm           <= 1'b0;
     end else begin
       monitor_start <= start;
-      alarm         <= 1'b0;
 
       if (start) begin
         converting  <= 1'b1;
@@ -90,7 +91,6 @@
         wait_count      <= monitor_interval;
         reading_channel <= monitor_sel;
         reading_present <= 1'b1;
-        alarm           <= (value_capture > limit_high) | (value_capture < limit_low);
       end else if (wait_count != '0) begin
         wait_count <= wait_count - 16'd1;
       end else if (~converting & ~monitor_enable) begin
@@ -99,6 +99,34 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Alarm check
+  // --------------------------------------------------------------------------
+
+  // The alarm is left unregistered, so that it sets the alarm flag at the
+  // edge at which the reading updates its channel's bit. A CLEAR in that
+  // cycle then keeps both the alarm and the reading's own bit.
+  logic outside;
+  logic temperature_outside;
+  logic supply_outside;
+
+  assign outside = (value_capture > limit_high) | (value_capture < limit_low);
+  assign alarm   = finish & outside & (monitor_sel ? supply_outside : temperature_outside);
+
+  // Latest reading outside, per channel
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      temperature_outside <= 1'b0;
+      supply_outside      <= 1'b0;
+    end else begin
+      if (finish & ~monitor_sel) temperature_outside <= outside;
+      else if (alarm_clear)      temperature_outside <= 1'b0;
+
+      if (finish & monitor_sel) supply_outside <= outside;
+      else if (alarm_clear)     supply_outside <= 1'b0;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Limits and reading
   // --------------------------------------------------------------------------
