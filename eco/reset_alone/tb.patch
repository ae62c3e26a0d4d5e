diff -ruN a/tb/tmu_tb.sv b/tb/tmu_tb.sv
--- a/tb/tmu_tb.sv
+++ b/tb/tmu_tb.sv
@@ -26,6 +26,11 @@
   // edge of the change in simulation, where no flip-flop goes metastable
   localparam int FORCE_STOP_BOUND = 5;
   localparam int FORCE_STOP_EDGE = 4;
+  // a ring reset alone while the alert stop holds, in core edges after the first ring edge that
+  // holds the node in reset: en falls after two, and the sensor, the stop register and the tap_ready
+  // register follow; a beat before the edge means that the alert fell while en was still 1
+  localparam int SENSOR_OFF_BOUND = 7;
+  localparam int SENSOR_OFF_EDGE = 6;
   // the oldest eligible tap always issues: at most W cycles to enter the window and W to issue,
   // 13 stations, and at most 15 complete warps of 8 beats ahead in the release order
   localparam int HOTSPOT_LIMIT = 2 * WINDOW_TAPS + 13 + 8 * 15;
@@ -112,7 +117,7 @@
   longint stall_watch_from = -1;
   longint stall_edge = -1;
   int stall_beats = 0;
-  int released_at_reset = 0;
+  int released_at_count_reset = 0;
   int tap_after_reset = -1;
   bit ring_hold = 1'b0;
   bit ring_jitter = 1'b0;
@@ -125,7 +130,9 @@
   int core_last_low_run = 0;
   int ring_low_run = 0;
   int ring_high_run = 0;
-  int ring_last_low_run = 0;
+  logic [1:0] ring_reset_sync = 2'b11;
+  logic [1:0] count_reset_sync = 2'b11;
+  bit count_quiet = 1'b0;
   bit ring_was_stalled = 1'b0;
   logic [15:0] ring_stalled_word = '0;
   bit core_clock_held = 1'b0;
@@ -170,6 +177,10 @@
     core_edge = core_edge + 1;
     intake_edge = {tap_valid != 0, tap_ready === 1'b1, 1'b0};
 
+    // count reset: the ring's synchronised reset through two clk flops
+    count_quiet = !count_reset_sync[1];
+    count_reset_sync = {count_reset_sync[0], ring_reset_sync[1]};
+
     // synchronised reset as seen from the pin: active from the third edge that samples rst_n low,
     // inactive from the third edge that samples it high
     if (rst_n === 1'b0) begin
@@ -255,10 +266,10 @@
     end
 
     // in-flight state is dropped once the synchronised reset is active
-    if (rst_n === 1'b0 && core_low_run == 2) begin
+    if (rst_n === 1'b0 && core_low_run == 2)
       board.clear();
-      released_at_reset = board.released.size();
-    end
+    if (count_quiet)
+      released_at_count_reset = board.released.size();
 
     intake_at.push_back(intake_edge);
     drive_taps();
@@ -316,12 +327,12 @@
       ring_high_run = 0;
     end
     else begin
-      if (ring_high_run == 0)
-        ring_last_low_run = ring_low_run;
       ring_high_run++;
       ring_low_run = 0;
     end
-    ring_quiet = (rst_n === 1'b0 && ring_low_run >= 3) || (rst_n === 1'b1 && ring_high_run <= 2 && ring_last_low_run >= 2);
+    // the node's synchronised reset; a pulse that one ring edge samples holds the node for one edge
+    ring_quiet = !ring_reset_sync[1];
+    ring_reset_sync = {ring_reset_sync[0], rst_n === 1'b1};
     if (ring_quiet)
       ring_started = 1'b1;
     // the first ring edge that holds the node in reset
@@ -371,7 +382,7 @@
       end
     end
 
-    if (rst_n === 1'b0 && ring_low_run == 2) begin
+    if (ring_quiet) begin
       registers.reset();
       ring_expected.delete();
     end
@@ -1922,7 +1933,7 @@
     expect_register(4'h0, 8'h02, "after reset");
     expect_register(4'h1, 8'hFF, "after reset");
     ring_cycles(4);
-    expect_register(4'h5, 8'(board.released.size() - released_at_reset), "warps released since reset");
+    expect_register(4'h5, 8'(board.released.size() - released_at_count_reset), "warps released since reset");
   endtask
 
   // a core reset alone while FORCE_STOP = 1, by an rst_n pulse of 3 ns between two ring edges that
@@ -1942,11 +1953,13 @@
     int fills_before;
     int released_before;
     int waited;
+    logic [7:0] alert_count;
     string what;
 
     what = "core reset alone";
     expect_write(4'h1, 8'h55, 8'h55, what);
     expect_write(4'h0, 8'h03, 8'h03, what);
+    ring_read(4'h4, alert_count);
     conflict_free_warps(0, 20, rows, beats);
     send(beats);
     cycles(30);
@@ -1999,8 +2012,8 @@
                rise_edge - 3, rise_edge - 1, fill_edges[fills_before], core_edge);
     ring_cycles(4);
     expect_register(4'h3, 8'h00, $sformatf("%s, status", what));
-    expect_register(4'h4, 8'h00, $sformatf("%s, alert count", what));
-    expect_register(4'h5, 8'h00, $sformatf("%s, warp count", what));
+    expect_register(4'h4, alert_count, $sformatf("%s, alert count kept", what));
+    expect_register(4'h5, 8'(board.released.size() - released_at_count_reset), $sformatf("%s, warp count kept", what));
 
     // a warp reading only the refilled quad
     for (int j = 0; j < 8; j++) begin
@@ -2016,7 +2029,7 @@
     wait_idle(1000, what);
     expect_delivered(beats_before, after.size(), released_before, 5, what);
     ring_cycles(4);
-    expect_register(4'h5, 8'(board.released.size() - released_at_reset), $sformatf("%s, warps released since", what));
+    expect_register(4'h5, 8'(board.released.size() - released_at_count_reset), $sformatf("%s, warps released since", what));
     expect_write(4'h0, 8'h00, 8'h00, what);
   endtask
 
@@ -2092,7 +2105,401 @@
     expect_delivered(beats_before, beats.size(), released_before, 20, what);
     ring_cycles(4);
     expect_register(4'h3, 8'h00, $sformatf("%s, status", what));
-    expect_register(4'h5, 8'(board.released.size() - released_at_reset), $sformatf("%s, warps released since the core reset", what));
+    expect_register(4'h4, 8'h00, $sformatf("%s, alert count", what));
+    expect_register(4'h5, 8'(board.released.size() - released_at_count_reset), $sformatf("%s, warps released since the ring reset", what));
+  endtask
+
+  // five alert edges, then a core reset alone in mid-traffic: the counts keep their values and
+  // ALERT_SEEN stays clear
+  task automatic core_reset_keeps_counts(tile_row_t rows [2]);
+    tap_beat_t beats [$];
+    tap_beat_t after [$];
+    logic [7:0] alert_count;
+    logic [7:0] warp_count;
+    longint rise_edge;
+    int beats_before;
+    int released_before;
+    int released_reset;
+    int waited;
+    string what;
+
+    what = "counts through a core reset alone";
+    expect_write(4'h1, 8'h10, 8'h10, what);
+    expect_write(4'h0, 8'h01, 8'h01, what);
+    ring_read(4'h4, alert_count);
+    ring_read(4'h5, warp_count);
+    released_before = board.released.size();
+    cycles(10);
+
+    // alert edges 12 cycles apart, so none waits in the backlog
+    for (int i = 0; i < 5; i++) begin
+      droop_stim_pkg::droop_level = 8'h20;
+      cycles(4);
+      droop_stim_pkg::droop_level = 0;
+      cycles(8);
+    end
+    cycles(10);
+    ring_cycles(4);
+    expect_register(4'h4, 8'(alert_count + 5), $sformatf("%s, alert count after five alerts", what));
+    expect_register(4'h3, 8'h01, $sformatf("%s, status after five alerts", what));
+    expect_write(4'h3, 8'h01, 8'h00, what);
+
+    // the pulse starts 0.3 ns after a ring edge, once at most 4 beats of the leaving warp have been
+    // seen; the core's reset then drops the warp at one of its beats 3 to 6
+    conflict_free_warps(0, 12, rows, beats);
+    send(beats);
+    cycles(40);
+    waited = 0;
+    do begin
+      @(posedge ring_clk);
+      #0.3;
+      waited++;
+    end while (!(board.current != null && board.next_beat <= 4) && waited < 100);
+    if (board.current == null || board.next_beat > 4)
+      fail($sformatf("%s: the case was not reached, no result beats leaving at the reset", what));
+    else
+      $display("%s: rst_n falls after edge %0d, with %0d beats of warp %0d seen", what, core_edge, board.next_beat,
+               board.current.tag);
+    rst_n = 1'b0;
+    tap_queue.delete();
+    tap_valid = '0;
+    #3.0;
+    rst_n = 1'b1;
+    rise_edge = core_edge + 1;
+    while (core_edge < rise_edge + 2)
+      cycles(1);
+    if (core_last_low_run != 3)
+      fail($sformatf("%s: rst_n sampled low at %0d core edges, expected 3", what, core_last_low_run));
+
+    ring_cycles(4);
+    expect_register(4'h0, 8'h01, $sformatf("%s, CTRL after", what));
+    expect_register(4'h1, 8'h10, $sformatf("%s, droop threshold after", what));
+    expect_register(4'h4, 8'(alert_count + 5), $sformatf("%s, alert count after the reset", what));
+    expect_register(4'h3, 8'h00, $sformatf("%s, status after the reset", what));
+    expect_register(4'h5, 8'(warp_count + board.released.size() - released_before), $sformatf("%s, warp count after the reset", what));
+
+    // the count goes on from the kept value
+    beats_before = beats_taken;
+    released_reset = board.released.size();
+    conflict_free_warps(12, 4, rows, after);
+    send(after);
+    droop_stim_pkg::droop_level = 8'h20;
+    cycles(4);
+    droop_stim_pkg::droop_level = 0;
+    wait_idle(1000, what);
+    ring_cycles(4);
+    expect_register(4'h4, 8'(alert_count + 6), $sformatf("%s, alert count after one more alert", what));
+    expect_register(4'h3, 8'h01, $sformatf("%s, status after one more alert", what));
+    expect_register(4'h5, 8'(warp_count + board.released.size() - released_before), $sformatf("%s, warp count after", what));
+    expect_delivered(beats_before, after.size(), released_reset, 4, what);
+    expect_write(4'h3, 8'h01, 8'h00, what);
+    expect_write(4'h0, 8'h00, 8'h00, what);
+  endtask
+
+  // a ring reset alone while the sensor is on and its alert holds intake; the thresholds may
+  // change only after en has fallen, so intake resumes no sooner than en allows
+  task automatic ring_reset_with_sensor_on(tile_row_t rows [2]);
+    tap_beat_t beats [$];
+    longint reset_edge;
+    longint stopped_from;
+    longint alert_edge;
+    longint rise_ring_edge;
+    int beats_before;
+    int released_before;
+    int ring_before;
+    int resume;
+    real ring_time;
+    real clock_time;
+    string what;
+
+    what = "ring reset alone with the sensor on";
+    expect_write(4'h1, 8'h10, 8'h10, what);
+    expect_write(4'h2, 8'h30, 8'h30, what);
+    expect_write(4'h0, 8'h03, 8'h03, what);
+    beats_before = beats_taken;
+    released_before = board.released.size();
+    conflict_free_warps(0, 16, rows, beats);
+    send(beats);
+    cycles(30);
+    expect_flowing(what);
+
+    alert_edge = core_edge + 1;
+    droop_stim_pkg::droop_level = 8'h20;
+    cycles(STOP_LIMIT + 2);
+    stopped_from = alert_edge;
+    while (stopped_from <= core_edge && intake_seen(stopped_from) & 3'b001)
+      stopped_from++;
+    if (stopped_from - alert_edge > STOP_LIMIT)
+      fail($sformatf("%s: intake not stopped %0d edges after the alert", what, stopped_from - alert_edge));
+    expect_register(4'h3, 8'h03, $sformatf("%s, status while the alert holds", what));
+
+    // rst_n low across one ring edge and no clk edge, so the node is held for one ring edge and the
+    // core not at all; a read of THR_DROOP queued after it is first offered at that ring edge
+    @(posedge ring_clk);
+    ring_time = $realtime + 4.0;
+    @(posedge clk);
+    while ($realtime + period_ns < ring_time)
+      @(posedge clk);
+    clock_time = $realtime;
+    #((ring_time - clock_time) / 2.0);
+    rst_n = 1'b0;
+    @(posedge ring_clk);
+    #((clock_time + period_ns - ring_time) / 2.0);
+    rst_n = 1'b1;
+    ring_before = ring_taken;
+    ring_queue.push_back({1'b0, 1'b0, 2'b00, 4'h1, 8'h00});
+    while (!ring_quiet)
+      @(negedge ring_clk);
+    reset_edge = ring_reset_core_edge;
+    rise_ring_edge = ring_edge + 1;
+    ring_cycles(1);
+    if (ring_quiet || core_high_run < 20)
+      fail($sformatf("%s: the node was not held for exactly one ring edge, or the core saw the pulse", what));
+    if (ring_taken == ring_before || last_ring_edge != rise_ring_edge)
+      fail($sformatf("%s: the ring word offered through the reset was not taken at the first ring edge after it", what));
+
+    // resume after the reset
+    while (core_edge < reset_edge + SENSOR_OFF_BOUND + 4)
+      cycles(1);
+    resume = 0;
+    for (int e = 1; e <= SENSOR_OFF_BOUND + 4 && resume == 0; e++) begin
+      logic [2:0] seen;
+      seen = intake_seen(reset_edge + e);
+      if (!seen[2])
+        fail($sformatf("%s: no beat offered at edge %0d after the reset, so the resume cannot be measured", what, e));
+      if (seen[0])
+        resume = e;
+    end
+    for (longint e = stopped_from; e <= reset_edge + (resume == 0 ? SENSOR_OFF_BOUND + 4 : resume - 1); e++)
+      if (intake_seen(e) & 3'b001)
+        fail($sformatf("%s: beat taken at edge %0d while the alert holds", what, e));
+    if (resume == 0)
+      fail($sformatf("%s: no beat taken up to edge %0d after the reset", what, SENSOR_OFF_BOUND + 4));
+    else if (resume < SENSOR_OFF_EDGE)
+      fail($sformatf("%s: first beat taken at edge %0d after the node's reset, before edge %0d, so the alert fell while en was still 1",
+                     what, resume, SENSOR_OFF_EDGE));
+    else if (resume != SENSOR_OFF_EDGE)
+      fail($sformatf("%s: first beat taken at edge %0d after the node's reset, expected %0d (bound %0d)",
+                     what, resume, SENSOR_OFF_EDGE, SENSOR_OFF_BOUND));
+    else
+      $display("%s: node held at the ring edge after core edge %0d, none taken from edge %0d, first beat at edge %0d (edge %0d of %0d)",
+               what, reset_edge, stopped_from, reset_edge + resume, resume, SENSOR_OFF_BOUND);
+
+    ring_cycles(4);
+    expect_register(4'h0, 8'h02, $sformatf("%s, CTRL after", what));
+    expect_register(4'h1, 8'hFF, $sformatf("%s, droop threshold after", what));
+    expect_register(4'h2, 8'hFF, $sformatf("%s, temperature threshold after", what));
+    expect_register(4'h3, 8'h00, $sformatf("%s, status after", what));
+    expect_register(4'h4, 8'h00, $sformatf("%s, alert count after", what));
+    droop_stim_pkg::droop_level = 0;
+    wait_idle(2000, what);
+    expect_delivered(beats_before, beats.size(), released_before, 16, what);
+    ring_cycles(4);
+    expect_register(4'h5, 8'(board.released.size() - released_at_count_reset), $sformatf("%s, warps released since", what));
+  endtask
+
+  // alert edges 3 cycles apart, closer than the count's step of 8 cycles, then a core reset alone
+  // while some of them still wait in the backlog; every edge is counted, and ALERT_SEEN is set by
+  // their count alone
+  task automatic core_reset_with_alert_backlog(tile_row_t rows [2]);
+    tap_beat_t beats [$];
+    tap_beat_t after [$];
+    logic [7:0] alert_count;
+    logic [7:0] warp_count;
+    longint first_alert_edge;
+    longint fall_edge;
+    longint rise_edge;
+    int alert_edges;
+    int waiting;
+    int beats_before;
+    int released_before;
+    int released_reset;
+    string what;
+
+    what = "alert backlog through a core reset alone";
+    alert_edges = 10;
+    expect_write(4'h1, 8'h10, 8'h10, what);
+    expect_write(4'h0, 8'h01, 8'h01, what);
+    expect_write(4'h3, 8'h01, 8'h00, what);
+    expect_register(4'h3, 8'h00, $sformatf("%s, status before the alerts", what));
+    ring_read(4'h4, alert_count);
+    ring_read(4'h5, warp_count);
+    released_before = board.released.size();
+
+    // STOP_EN = 0, so the taps keep flowing through the alerts
+    conflict_free_warps(0, 12, rows, beats);
+    send(beats);
+    cycles(20);
+
+    // alert burst
+    first_alert_edge = core_edge + 1;
+    for (int i = 0; i < alert_edges; i++) begin
+      droop_stim_pkg::droop_level = 8'h20;
+      cycles(1);
+      droop_stim_pkg::droop_level = 0;
+      cycles(2);
+    end
+
+    // the core's reset acts at the third edge that samples rst_n low, and the count can have
+    // stepped at most once in 8 cycles from the first alert until then
+    @(posedge ring_clk);
+    #0.3;
+    fall_edge = core_edge + 1;
+    waiting = alert_edges - int'((fall_edge + 1 - first_alert_edge) / 8) - 1;
+    if (waiting < 1)
+      fail($sformatf("%s: the case was not reached, the backlog may have drained before the reset", what));
+    else if (board.outstanding == 0)
+      fail($sformatf("%s: the case was not reached, no warp in flight at the reset", what));
+    else
+      $display("%s: %0d alert edges from edge %0d, rst_n falls after edge %0d with at least %0d of them waiting",
+               what, alert_edges, first_alert_edge, core_edge, waiting);
+    rst_n = 1'b0;
+    tap_queue.delete();
+    tap_valid = '0;
+    #3.0;
+    rst_n = 1'b1;
+    rise_edge = core_edge + 1;
+    while (core_edge < rise_edge + 2)
+      cycles(1);
+    if (core_last_low_run != 3)
+      fail($sformatf("%s: rst_n sampled low at %0d core edges, expected 3", what, core_last_low_run));
+
+    // the backlog drains one edge in 8 cycles
+    cycles(8 * alert_edges);
+    ring_cycles(4);
+    expect_register(4'h0, 8'h01, $sformatf("%s, CTRL after", what));
+    expect_register(4'h4, 8'(alert_count + alert_edges), $sformatf("%s, alert count after the reset", what));
+    expect_register(4'h3, 8'h01, $sformatf("%s, status after the reset", what));
+    expect_register(4'h5, 8'(warp_count + board.released.size() - released_before), $sformatf("%s, warp count after the reset", what));
+    expect_write(4'h3, 8'h01, 8'h00, what);
+
+    // traffic without alerts leaves the count and ALERT_SEEN alone
+    beats_before = beats_taken;
+    released_reset = board.released.size();
+    conflict_free_warps(12, 4, rows, after);
+    send(after);
+    wait_idle(1000, what);
+    ring_cycles(4);
+    expect_register(4'h3, 8'h00, $sformatf("%s, status with no alert since", what));
+    expect_register(4'h4, 8'(alert_count + alert_edges), $sformatf("%s, alert count with no alert since", what));
+    expect_register(4'h5, 8'(warp_count + board.released.size() - released_before), $sformatf("%s, warp count after", what));
+    expect_delivered(beats_before, after.size(), released_reset, 4, what);
+    expect_write(4'h0, 8'h00, 8'h00, what);
+  endtask
+
+  // a core reset alone whose synchronised reset asserts at the edge that loads beat 7 of a leaving
+  // warp. res_valid is masked from that edge, so the warp never leaves and WARP_COUNT must not count it
+  task automatic core_reset_at_last_beat(tile_row_t rows [2]);
+    tap_beat_t beats [$];
+    tap_beat_t after [$];
+    warp_record aimed;
+    logic [7:0] warp_count;
+    logic [7:0] load_seen;
+    logic [7:0] next_seen;
+    real ring_time;
+    real ring_period;
+    real fall_time;
+    real rise_time;
+    longint aim_edge;
+    longint rise_edge;
+    longint fall_ring_edge;
+    longint ring_reset_before;
+    int released_before;
+    int released_reset;
+    int beats_before;
+    int ring_low_edges;
+    int waited;
+    string what;
+
+    what = "core reset at beat 7";
+    ring_read(4'h5, warp_count);
+    released_before = board.released.size();
+    ring_reset_before = ring_reset_core_edge;
+
+    // one idle edge ahead of each warp, so that the warps leave at every phase of ring_clk
+    conflict_free_warps(0, 12, rows, beats);
+    for (int w = 0; w < 12; w++)
+      beats[8 * w].gap = 1;
+    send(beats);
+
+    @(posedge ring_clk);
+    ring_time = $realtime;
+    @(posedge ring_clk);
+    ring_period = $realtime - ring_time;
+
+    // rst_n is held low across the edge that loads beat 7 and the edge before it, and across no
+    // ring_clk edge. A warp with a ring_clk edge between those two core edges cannot be met, so the
+    // next one is tried
+    aim_edge = -1;
+    waited = 0;
+    while (aim_edge < 0 && waited < 400) begin
+      cycles(1);
+      waited++;
+      if (board.released.size() - released_before >= 2 && board.current != null && board.next_beat == 1) begin
+        real load_time;
+        real ring_before;
+        real ring_after;
+        load_time = $realtime - period_ns / 2.0 + 6.0 * period_ns;
+        ring_before = ring_time + $floor((load_time - period_ns - ring_time) / ring_period) * ring_period;
+        ring_after = ring_before + ring_period;
+        if (ring_before < load_time - period_ns && ring_after > load_time) begin
+          aim_edge = core_edge + 6;
+          aimed = board.current;
+          fall_time = ((ring_before > load_time - 2.0 * period_ns ? ring_before : load_time - 2.0 * period_ns)
+                       + load_time - period_ns) / 2.0;
+          rise_time = (load_time + (ring_after < load_time + period_ns ? ring_after : load_time + period_ns)) / 2.0;
+        end
+      end
+    end
+    if (aim_edge < 0) begin
+      fail($sformatf("%s: the case was not reached, no leaving warp whose beat 7 a pulse between two ring_clk edges can meet",
+                     what));
+      wait_idle(1000, what);
+      return;
+    end
+
+    #(fall_time - $realtime);
+    fall_ring_edge = ring_edge;
+    rst_n = 1'b0;
+    tap_queue.delete();
+    tap_valid = '0;
+
+    // res_valid as the bench samples it at the load edge and at the edge after it
+    while (core_edge < aim_edge - 1)
+      cycles(1);
+    load_seen = {res_valid === 1'b1, res_warp, res_beat};
+    #(rise_time - $realtime);
+    rst_n = 1'b1;
+    rise_edge = core_edge + 1;
+    next_seen = {res_valid === 1'b1, res_warp, res_beat};
+    ring_low_edges = int'(ring_edge - fall_ring_edge);
+
+    while (core_edge < aim_edge + 3)
+      cycles(1);
+    if (rise_edge != aim_edge + 1 || core_last_low_run != 2 || ring_low_edges != 0 || ring_reset_core_edge != ring_reset_before)
+      fail($sformatf("%s: the case was not reached, rst_n sampled low at %0d core edges before edge %0d and at %0d ring edges, aimed at 2 before edge %0d and none",
+                     what, core_last_low_run, rise_edge, ring_low_edges, aim_edge + 1));
+    else if (load_seen != {1'b1, 4'(aimed.tag), 3'd6})
+      fail($sformatf("%s: the case was not reached, edge %0d, where the core's reset asserts, sees res_valid %b warp %0d beat %0d, not beat 6 of warp %0d",
+                     what, aim_edge, load_seen[7], load_seen[6:3], load_seen[2:0], aimed.tag));
+    else if (next_seen[7])
+      fail($sformatf("%s: beat %0d of warp %0d left at edge %0d, after the core's reset asserted at edge %0d",
+                     what, next_seen[2:0], next_seen[6:3], aim_edge + 1, aim_edge));
+    else
+      $display("%s: rst_n sampled low at edges %0d and %0d only, beat 6 of warp %0d seen at edge %0d, no beat at edge %0d, %0d warps returned before it",
+               what, aim_edge - 1, aim_edge, aimed.tag, aim_edge, aim_edge + 1, board.released.size() - released_before);
+
+    // the count holds the warps whose beat 7 left, and goes on from there
+    ring_cycles(4);
+    expect_register(4'h5, 8'(warp_count + board.released.size() - released_before), $sformatf("%s, warp count after the reset", what));
+    beats_before = beats_taken;
+    released_reset = board.released.size();
+    conflict_free_warps(12, 4, rows, after);
+    send(after);
+    wait_idle(1000, what);
+    expect_delivered(beats_before, after.size(), released_reset, 4, what);
+    ring_cycles(4);
+    expect_register(4'h5, 8'(warp_count + board.released.size() - released_before), $sformatf("%s, warp count after", what));
   endtask
 
   task automatic run_reset();
@@ -2111,7 +2518,11 @@
     reset_round(1, 9, rows, spare);
     $display("FIGURE tap_after_reset_edges %0d", tap_after_reset);
     core_reset_with_stop(rows, spare);
+    core_reset_keeps_counts(rows);
     ring_reset_with_stop(rows);
+    ring_reset_with_sensor_on(rows);
+    core_reset_with_alert_backlog(rows);
+    core_reset_at_last_beat(rows);
     $display("reset: edges in reset with a tap beat offered %0d, with a fill offered %0d, ring edges with a word offered %0d",
              quiet_offers[0] - offers[0], quiet_offers[1] - offers[1], quiet_offers[2] - offers[2]);
     if (quiet_offers[0] == offers[0] || quiet_offers[1] == offers[1] || quiet_offers[2] == offers[2])
@@ -2366,7 +2777,7 @@
     $display("random: %0d warps in %0d beats, %0d fills, %0d ring words", board.released.size() - first, beats.size(),
              fills_taken, ring_taken);
     ring_cycles(4);
-    expect_register(4'h5, 8'(board.released.size() - released_at_reset), "warp count after random traffic");
+    expect_register(4'h5, 8'(board.released.size() - released_at_count_reset), "warp count after random traffic");
   endtask
 
   initial begin
