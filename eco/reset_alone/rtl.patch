--- a/rtl/tmu.sv
+++ b/rtl/tmu.sv
@@ -44,6 +44,15 @@
     .reset_n_sync(ring_reset_n)
   );
 
+  // the ring's reset clears the ring's counts in clk, so a core reset alone keeps them
+  logic count_reset_n;
+
+  tmu_reset_sync u_count_reset_sync (
+    .clk         (clk),
+    .rst_n_async (ring_reset_n),
+    .reset_n_sync(count_reset_n)
+  );
+
   // one reset register beside each slice
   logic [3:0] slice_reset_n;
 
@@ -213,9 +222,14 @@
     .alert    (sensor_alert)
   );
 
+  // the thresholds have no timing arc at the sensor
+  sensor_thresholds_static: assert property (@(posedge clk) disable iff (!core_reset_n)
+    sensor_enable |-> $stable(threshold_droop) && $stable(threshold_temp));
+
   tmu_alert u_alert (
     .clk               (clk),
     .core_reset_n      (core_reset_n),
+    .count_reset_n     (count_reset_n),
     .sensor_alert      (sensor_alert),
     .sensor_enable_ring(sensor_enable_ring),
     .stop_enable_ring  (stop_enable_ring),
@@ -226,35 +240,36 @@
     .alert_count_gray  (alert_count_gray)
   );
 
+  // a warp counts once its beat 7 has left, and a core reset masks res_valid
   logic [7:0] warp_count_gray;
 
   tmu_gray_counter #(
     .WIDTH(8)
   ) u_warp_counter (
     .clk      (clk),
-    .reset_n  (core_reset_n),
-    .increment(warp_released),
+    .reset_n  (count_reset_n),
+    .increment(warp_released && core_reset_n),
     .gray     (warp_count_gray)
   );
 
   // register ring
   tmu_ring_node u_ring (
-    .ring_clk        (ring_clk),
-    .ring_reset_n    (ring_reset_n),
-    .ring_in_valid   (ring_in_valid),
-    .ring_in_ready   (ring_in_ready),
-    .ring_in_data    (ring_in_data),
-    .ring_out_valid  (ring_out_valid),
-    .ring_out_ready  (ring_out_ready),
-    .ring_out_data   (ring_out_data),
-    .sensor_enable   (sensor_enable_ring),
-    .stop_enable     (stop_enable_ring),
-    .force_stop      (force_stop_ring),
-    .threshold_droop (threshold_droop),
-    .threshold_temp  (threshold_temp),
-    .alert_captured  (alert_captured),
-    .alert_count_gray(alert_count_gray),
-    .warp_count_gray (warp_count_gray)
+    .ring_clk              (ring_clk),
+    .ring_reset_n          (ring_reset_n),
+    .ring_in_valid         (ring_in_valid),
+    .ring_in_ready         (ring_in_ready),
+    .ring_in_data          (ring_in_data),
+    .ring_out_valid        (ring_out_valid),
+    .ring_out_ready        (ring_out_ready),
+    .ring_out_data         (ring_out_data),
+    .sensor_enable         (sensor_enable_ring),
+    .stop_enable           (stop_enable_ring),
+    .force_stop            (force_stop_ring),
+    .sensor_threshold_droop(threshold_droop),
+    .sensor_threshold_temp (threshold_temp),
+    .alert_captured        (alert_captured),
+    .alert_count_gray      (alert_count_gray),
+    .warp_count_gray       (warp_count_gray)
   );
 
 endmodule
--- a/rtl/tmu_alert.sv
+++ b/rtl/tmu_alert.sv
@@ -1,6 +1,7 @@
 module tmu_alert (
   input  logic       clk,
   input  logic       core_reset_n,
+  input  logic       count_reset_n,
   input  logic       sensor_alert,
   input  logic       sensor_enable_ring,
   input  logic       stop_enable_ring,
@@ -76,8 +77,9 @@
   assign alert_rise = alert_captured && !alert_previous;
   assign count_step = (quiet == 3'd7) && (alert_rise || backlog != '0);
 
+  // the backlog belongs to the count, so a core reset alone keeps it
   always_ff @(posedge clk) begin
-    if (!core_reset_n) begin
+    if (!count_reset_n) begin
       backlog <= '0;
       quiet   <= 3'd7;
     end else begin
@@ -94,7 +96,7 @@
     .WIDTH(8)
   ) u_alert_counter (
     .clk      (clk),
-    .reset_n  (core_reset_n),
+    .reset_n  (count_reset_n),
     .increment(count_step),
     .gray     (alert_count_gray)
   );
--- a/rtl/tmu_ring_node.sv
+++ b/rtl/tmu_ring_node.sv
@@ -10,8 +10,8 @@
   output logic        sensor_enable,
   output logic        stop_enable,
   output logic        force_stop,
-  output logic [7:0]  threshold_droop,
-  output logic [7:0]  threshold_temp,
+  output logic [7:0]  sensor_threshold_droop,
+  output logic [7:0]  sensor_threshold_temp,
   input  logic        alert_captured,
   input  logic [7:0]  alert_count_gray,
   input  logic [7:0]  warp_count_gray
@@ -40,13 +40,13 @@
     .q      (alert_now)
   );
 
-  // the count synchronisers keep following the core during a ring reset, so the
-  // node leaves reset with the core's counts and sees no false change
+  // the counters clear in clk by the first ring_clk edge of this reset, and the
+  // count synchronisers hold 0 at that edge, so the node never samples the clear
   tmu_sync2 #(
     .WIDTH(8)
   ) u_alert_count_sync (
     .clk    (ring_clk),
-    .reset_n(1'b1),
+    .reset_n(ring_reset_n),
     .d      (alert_count_gray),
     .q      (alert_count_sync)
   );
@@ -55,7 +55,7 @@
     .WIDTH(8)
   ) u_warp_count_sync (
     .clk    (ring_clk),
-    .reset_n(1'b1),
+    .reset_n(ring_reset_n),
     .d      (warp_count_gray),
     .q      (warp_count_sync)
   );
@@ -64,7 +64,11 @@
   logic       alert_change;
 
   always_ff @(posedge ring_clk) begin
-    alert_count_previous <= alert_count_sync;
+    if (!ring_reset_n) begin
+      alert_count_previous <= '0;
+    end else begin
+      alert_count_previous <= alert_count_sync;
+    end
   end
 
   assign alert_change = (alert_count_sync != alert_count_previous);
@@ -84,6 +88,8 @@
   assign write_access = taken && !word_response && (word_hop == 2'd0) && word_write;
 
   // registers after the access
+  logic [7:0] threshold_droop;
+  logic [7:0] threshold_temp;
   logic [2:0] control_next;
   logic [7:0] threshold_droop_next;
   logic [7:0] threshold_temp_next;
@@ -134,6 +140,16 @@
     end
   end
 
+  // the sensor's copy follows the thresholds only at an edge where SENSOR_EN has
+  // been 0 for a ring_clk cycle, so the sensor's en synchroniser has fallen
+  // before its thresholds change, also when a ring reset clears both
+  always_ff @(posedge ring_clk) begin
+    if (!sensor_enable) begin
+      sensor_threshold_droop <= threshold_droop;
+      sensor_threshold_temp  <= threshold_temp;
+    end
+  end
+
   // output register: responses pass, other nodes' words pass with one hop less
   logic [15:0] outgoing;
 
