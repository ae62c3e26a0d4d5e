--- a/rtl/tmu.sv
+++ b/rtl/tmu.sv
@@ -197,6 +197,7 @@
   // droop sensor and alert stop
   logic       sensor_enable_ring;
   logic       stop_enable_ring;
+  logic       force_stop_ring;
   logic [7:0] threshold_droop;
   logic [7:0] threshold_temp;
   logic       sensor_enable;
@@ -218,8 +219,9 @@
     .sensor_alert      (sensor_alert),
     .sensor_enable_ring(sensor_enable_ring),
     .stop_enable_ring  (stop_enable_ring),
+    .force_stop_ring   (force_stop_ring),
     .sensor_enable     (sensor_enable),
-    .intake_stop       (intake_stop),
+    .tap_stop          (intake_stop),
     .alert_captured    (alert_captured),
     .alert_count_gray  (alert_count_gray)
   );
@@ -247,6 +249,7 @@
     .ring_out_data   (ring_out_data),
     .sensor_enable   (sensor_enable_ring),
     .stop_enable     (stop_enable_ring),
+    .force_stop      (force_stop_ring),
     .threshold_droop (threshold_droop),
     .threshold_temp  (threshold_temp),
     .alert_captured  (alert_captured),
--- a/rtl/tmu_alert.sv
+++ b/rtl/tmu_alert.sv
@@ -4,13 +4,16 @@
   input  logic       sensor_alert,
   input  logic       sensor_enable_ring,
   input  logic       stop_enable_ring,
+  input  logic       force_stop_ring,
   output logic       sensor_enable,
-  output logic       intake_stop,
+  output logic       tap_stop,
   output logic       alert_captured,
   output logic [7:0] alert_count_gray
 );
 
   logic stop_enable;
+  logic force_stop;
+  logic intake_stop;
 
   // configuration from ring_clk
   tmu_sync2 #(
@@ -31,6 +34,19 @@
     .q      (stop_enable)
   );
 
+  // FORCE_STOP holds intake through a core reset alone, so its synchroniser
+  // resets to 1: a reset to 0 would open intake for two edges after the
+  // reset while the ring still holds the bit
+  tmu_sync2 #(
+    .WIDTH      (1),
+    .RESET_VALUE(1'b1)
+  ) u_force_stop_sync (
+    .clk    (clk),
+    .reset_n(core_reset_n),
+    .d      (force_stop_ring),
+    .q      (force_stop)
+  );
+
   // flop A and the stop register sit beside the sensor and take the alert at the same edge
   logic alert_previous;
 
@@ -46,6 +62,10 @@
     end
   end
 
+  // the software stop joins at the tap_ready register's input, after the
+  // alert's register, so the alert keeps its 3 edges
+  assign tap_stop = intake_stop || force_stop;
+
   // the count steps at most once in 8 cycles for the ring_clk synchroniser;
   // rising edges that come sooner wait in the backlog
   logic       alert_rise;
--- a/rtl/tmu_ring_node.sv
+++ b/rtl/tmu_ring_node.sv
@@ -9,6 +9,7 @@
   output logic [15:0] ring_out_data,
   output logic        sensor_enable,
   output logic        stop_enable,
+  output logic        force_stop,
   output logic [7:0]  threshold_droop,
   output logic [7:0]  threshold_temp,
   input  logic        alert_captured,
@@ -83,7 +84,7 @@
   assign write_access = taken && !word_response && (word_hop == 2'd0) && word_write;
 
   // registers after the access
-  logic [1:0] control_next;
+  logic [2:0] control_next;
   logic [7:0] threshold_droop_next;
   logic [7:0] threshold_temp_next;
   logic       alert_seen;
@@ -91,14 +92,14 @@
   logic [7:0] value_next;
 
   always_comb begin
-    control_next         = {stop_enable, sensor_enable};
+    control_next         = {force_stop, stop_enable, sensor_enable};
     threshold_droop_next = threshold_droop;
     threshold_temp_next  = threshold_temp;
     alert_seen_next      = alert_seen || alert_change;
 
     if (write_access) begin
       case (word_addr)
-        4'h0: control_next = word_data[1:0];
+        4'h0: control_next = word_data[2:0];
         4'h1: if (!sensor_enable) threshold_droop_next = word_data;
         4'h2: if (!sensor_enable) threshold_temp_next = word_data;
         4'h3: alert_seen_next = (alert_seen && !word_data[0]) || alert_change;
@@ -107,7 +108,7 @@
     end
 
     case (word_addr)
-      4'h0: value_next = {6'd0, control_next};
+      4'h0: value_next = {5'd0, control_next};
       4'h1: value_next = threshold_droop_next;
       4'h2: value_next = threshold_temp_next;
       4'h3: value_next = {6'd0, alert_now, alert_seen_next};
@@ -121,11 +122,12 @@
     if (!ring_reset_n) begin
       sensor_enable   <= 1'b0;
       stop_enable     <= 1'b1;
+      force_stop      <= 1'b0;
       threshold_droop <= 8'hff;
       threshold_temp  <= 8'hff;
       alert_seen      <= 1'b0;
     end else begin
-      {stop_enable, sensor_enable} <= control_next;
+      {force_stop, stop_enable, sensor_enable} <= control_next;
       threshold_droop <= threshold_droop_next;
       threshold_temp  <= threshold_temp_next;
       alert_seen      <= alert_seen_next;
--- a/rtl/tmu_sync2.sv
+++ b/rtl/tmu_sync2.sv
@@ -1,5 +1,6 @@
 module tmu_sync2 #(
-  parameter int WIDTH = 1
+  parameter int   WIDTH       = 1,
+  parameter logic RESET_VALUE = 1'b0
 ) (
   input  logic             clk,
   input  logic             reset_n,
@@ -12,8 +13,8 @@
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      data_sync_stage1 <= '0;
-      data_sync_stage2 <= '0;
+      data_sync_stage1 <= {WIDTH{RESET_VALUE}};
+      data_sync_stage2 <= {WIDTH{RESET_VALUE}};
     end else begin
       data_sync_stage1 <= d;
       data_sync_stage2 <= data_sync_stage1;
