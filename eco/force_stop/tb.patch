diff -ruN a/tb/tmu_tb.sv b/tb/tmu_tb.sv
--- a/tb/tmu_tb.sv
+++ b/tb/tmu_tb.sv
@@ -17,7 +17,15 @@
   // the change in simulation, where no flip-flop goes metastable
   localparam int STOP_EN_BOUND = 6;
   localparam int STOP_EN_EDGE = 5;
-  localparam int READY_AFTER_RESET = 4;
+  // edges from the first edge that samples rst_n high to the first beat and the first fill taken,
+  // and the bound for the first ring word in ring edges
+  localparam int READY_AFTER_RESET = 5;
+  localparam int FILL_AFTER_RESET = 3;
+  localparam int RING_READY_AFTER_RESET = 5;
+  // FORCE_STOP, in core edges after the ring edge that takes the write: the bound k, and the
+  // edge of the change in simulation, where no flip-flop goes metastable
+  localparam int FORCE_STOP_BOUND = 5;
+  localparam int FORCE_STOP_EDGE = 4;
   // the oldest eligible tap always issues: at most W cycles to enter the window and W to issue,
   // 13 stations, and at most 15 complete warps of 8 beats ahead in the release order
   localparam int HOTSPOT_LIMIT = 2 * WINDOW_TAPS + 13 + 8 * 15;
@@ -105,6 +113,7 @@
   longint stall_edge = -1;
   int stall_beats = 0;
   int released_at_reset = 0;
+  int tap_after_reset = -1;
   bit ring_hold = 1'b0;
   bit ring_jitter = 1'b0;
   bit core_started = 1'b0;
@@ -119,14 +128,23 @@
   int ring_last_low_run = 0;
   bit ring_was_stalled = 1'b0;
   logic [15:0] ring_stalled_word = '0;
+  bit core_clock_held = 1'b0;
+  bit ring_was_quiet = 1'b0;
+  longint ring_reset_core_edge = -1;
+  longint ring_take_edges [$];
+  longint word_core_edge = -1;
+  // intake at each core edge e, in entry e - 1: bit 2 a beat offered, bit 1 tap_ready, bit 0 taken
+  logic [2:0] intake_at [$];
 
   // clocks: ring_clk starts 0.37 ns late, so its edges never meet clk's
+  // clk can be held low, so that a reset pulse reaches the ring alone; its edges stay on their grid
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.0;
     forever begin
       #(period_ns / 2.0);
-      clk = ~clk;
+      if (clk || !core_clock_held)
+        clk = ~clk;
     end
   end
 
@@ -148,7 +166,9 @@
 
   // core edge: what the block took and returned, then the next offer
   always @(posedge clk) begin
+    logic [2:0] intake_edge;
     core_edge = core_edge + 1;
+    intake_edge = {tap_valid != 0, tap_ready === 1'b1, 1'b0};
 
     // synchronised reset as seen from the pin: active from the third edge that samples rst_n low,
     // inactive from the third edge that samples it high
@@ -205,6 +225,7 @@
         beats_taken++;
         last_beat_edge = core_edge;
         beat_edges.push_back(core_edge);
+        intake_edge[0] = 1'b1;
         if (tap_queue.size() > 0)
           void'(tap_queue.pop_front());
       end
@@ -239,6 +260,7 @@
       released_at_reset = board.released.size();
     end
 
+    intake_at.push_back(intake_edge);
     drive_taps();
     drive_fills();
   end
@@ -302,6 +324,10 @@
     ring_quiet = (rst_n === 1'b0 && ring_low_run >= 3) || (rst_n === 1'b1 && ring_high_run <= 2 && ring_last_low_run >= 2);
     if (ring_quiet)
       ring_started = 1'b1;
+    // the first ring edge that holds the node in reset
+    if (ring_quiet && !ring_was_quiet)
+      ring_reset_core_edge = core_edge;
+    ring_was_quiet = ring_quiet;
 
     if (ring_started && ring_quiet && ring_in_valid === 1'b1)
       quiet_offers[2]++;
@@ -325,6 +351,7 @@
         ring_taken++;
         last_ring_edge = ring_edge;
         ring_taken_core_edge = core_edge;
+        ring_take_edges.push_back(core_edge);
         if (ring_queue.size() > 0)
           void'(ring_queue.pop_front());
       end
@@ -436,14 +463,18 @@
     end
   endtask
 
-  // one word through the node; returns the word that leaves
+  // one word through the node; returns the word that leaves, and sets word_core_edge to the
+  // core edges counted when the node took it
   task automatic ring_word(logic [15:0] word, output logic [15:0] out);
     int position;
+    int take;
     int waited;
     position = ring_received.size() + ring_expected.size() + ring_queue.size();
+    take = ring_taken + ring_queue.size();
     ring_queue.push_back(word);
     waited = 0;
     out = 'x;
+    word_core_edge = -1;
     while (ring_received.size() <= position) begin
       if (waited++ >= 200) begin
         fail($sformatf("ring: no word back for %04h after 200 ring cycles", word));
@@ -452,6 +483,7 @@
       ring_cycles(1);
     end
     out = ring_received[position];
+    word_core_edge = ring_take_edges[take];
   endtask
 
   task automatic ring_write(logic [3:0] addr, logic [7:0] data, output logic [7:0] after);
@@ -492,6 +524,116 @@
     end
   endtask
 
+  // FORCE_STOP
+
+  function automatic logic [2:0] intake_seen(longint at_edge);
+    if (at_edge < 1 || at_edge > intake_at.size())
+      return 3'b000;
+    return intake_at[at_edge - 1];
+  endfunction
+
+  // a write to CTRL; returns the core edges counted at the ring edge that took it, so that the
+  // core edges after that ring edge are write_edge + 1, + 2, ...
+  task automatic control_write(logic [7:0] data, string what, output longint write_edge);
+    expect_write(4'h0, data, data & 8'h07, what);
+    write_edge = word_core_edge;
+  endtask
+
+  // tap_ready from edge FORCE_STOP_EDGE after the write, on an idle intake
+  task automatic expect_ready_follows(longint write_edge, bit level, string what);
+    while (core_edge < write_edge + FORCE_STOP_EDGE + 4)
+      cycles(1);
+    for (int e = 1; e <= FORCE_STOP_EDGE + 4; e++) begin
+      logic [2:0] seen;
+      seen = intake_seen(write_edge + e);
+      if (seen[1] !== (e >= FORCE_STOP_EDGE ? level : !level))
+        fail($sformatf("%s: tap_ready %b at edge %0d after the write, expected %b", what, seen[1], e,
+                       e >= FORCE_STOP_EDGE ? level : !level));
+    end
+  endtask
+
+  // set with taps offered at every edge: a beat at every edge before FORCE_STOP_EDGE, none from it
+  // on for hold edges; stop is the first edge without a taken beat
+  task automatic expect_stop(longint write_edge, int hold, string what, output int stop);
+    while (core_edge < write_edge + FORCE_STOP_EDGE + hold)
+      cycles(1);
+    stop = 0;
+    for (int e = 1; e <= FORCE_STOP_EDGE + hold; e++) begin
+      logic [2:0] seen;
+      seen = intake_seen(write_edge + e);
+      if (!seen[2]) begin
+        fail($sformatf("%s: no beat offered at edge %0d after the write, so the stop cannot be measured", what, e));
+        return;
+      end
+      if (stop == 0 && !seen[0])
+        stop = e;
+      else if (stop != 0 && seen[0])
+        fail($sformatf("%s: beat taken at edge %0d after FORCE_STOP was set, the first edge without one was %0d",
+                       what, e, stop));
+    end
+    if (stop == 0)
+      fail($sformatf("%s: a beat taken at every edge up to %0d after the write", what, FORCE_STOP_EDGE + hold));
+    else if (stop != FORCE_STOP_EDGE)
+      fail($sformatf("%s: first edge without a taken beat is %0d after the write, expected %0d (bound %0d)",
+                     what, stop, FORCE_STOP_EDGE, FORCE_STOP_BOUND));
+    else
+      $display("%s: FORCE_STOP taken before edge %0d, beats up to edge %0d, first edge without one %0d (edge %0d of %0d)",
+               what, write_edge + 1, write_edge + stop - 1, write_edge + stop, stop, FORCE_STOP_BOUND);
+  endtask
+
+  // no beat taken from edge from up to the last edge
+  function automatic void expect_no_beats(longint from, string what);
+    for (longint e = from; e <= core_edge; e++)
+      if (intake_seen(e) & 3'b001)
+        fail($sformatf("%s: beat taken at edge %0d", what, e));
+  endfunction
+
+  // clear with taps offered at every edge: no beat from stopped_from until the first beat, which is
+  // taken at edge FORCE_STOP_EDGE after the write; resume is that edge
+  task automatic expect_resume(longint stopped_from, longint write_edge, string what, output int resume);
+    while (core_edge < write_edge + FORCE_STOP_BOUND + 4)
+      cycles(1);
+    resume = 0;
+    for (int e = 1; e <= FORCE_STOP_BOUND + 4 && resume == 0; e++) begin
+      logic [2:0] seen;
+      seen = intake_seen(write_edge + e);
+      if (!seen[2]) begin
+        fail($sformatf("%s: no beat offered at edge %0d after the write, so the resume cannot be measured", what, e));
+        return;
+      end
+      if (seen[0])
+        resume = e;
+    end
+    for (longint e = stopped_from; e <= write_edge + (resume == 0 ? FORCE_STOP_BOUND + 4 : resume - 1); e++)
+      if (intake_seen(e) & 3'b001)
+        fail($sformatf("%s: beat taken at edge %0d while intake is stopped", what, e));
+    if (resume == 0)
+      fail($sformatf("%s: no beat taken up to edge %0d after the write", what, FORCE_STOP_BOUND + 4));
+    else if (resume != FORCE_STOP_EDGE)
+      fail($sformatf("%s: first beat taken at edge %0d after the write, expected %0d (bound %0d)",
+                     what, resume, FORCE_STOP_EDGE, FORCE_STOP_BOUND));
+    else
+      $display("%s: cleared before edge %0d, none taken from edge %0d, first beat at edge %0d (edge %0d of %0d)",
+               what, write_edge + 1, stopped_from, write_edge + resume, resume, FORCE_STOP_BOUND);
+  endtask
+
+  // every beat sent was taken once and every warp returned; the scoreboard checked each result
+  function automatic void expect_delivered(int beats_before, int beats_sent, int released_before, int warps, string what);
+    if (beats_taken - beats_before != beats_sent)
+      fail($sformatf("%s: %0d beats taken for %0d sent", what, beats_taken - beats_before, beats_sent));
+    if (board.released.size() - released_before != warps)
+      fail($sformatf("%s: %0d of %0d warps returned", what, board.released.size() - released_before, warps));
+  endfunction
+
+  // the stream runs without a stall for 10 cycles
+  task automatic expect_flowing(string what);
+    longint stalls_before;
+    stalls_before = stall_count;
+    cycles(10);
+    if (stall_count != stalls_before)
+      fail($sformatf("%s: the stream stalled before the write, so the edges cannot be measured", what));
+  endtask
+
   // tiles[s] lies in slice s
   function automatic tile_row_t row_of_tiles(int slot, int tx0, int ty);
     tile_row_t tiles;
@@ -804,6 +946,8 @@
     tile_row_t rows [2];
     int worst;
     int stop;
+    int worst_stop;
+    int worst_resume;
     logic [7:0] value;
     rows[0] = row_of_tiles(0, 0, 0);
     rows[1] = row_of_tiles(0, 4, 1);
@@ -852,6 +996,183 @@
     expect_register(4'h4, 8'd7, "alert count after STOP_EN set while the alert holds");
     expect_write(4'h3, 8'h01, 8'h00, "alert seen cleared");
     expect_write(4'h0, 8'h02, 8'h02, "control back to reset value");
+
+    // FORCE_STOP alone, then with the alert
+    worst_stop = 0;
+    worst_resume = 0;
+    force_stop_trial(128, rows, 8'h02, worst_stop, worst_resume);
+    force_stop_trial(144, rows, 8'h00, worst_stop, worst_resume);
+    expect_write(4'h0, 8'h03, 8'h03, "sensor on");
+    force_stop_trial(160, rows, 8'h03, worst_stop, worst_resume);
+    force_stop_with_alert(176, rows, 1'b0, worst_stop, worst_resume);
+    force_stop_with_alert(192, rows, 1'b1, worst_stop, worst_resume);
+    force_stop_without_stop_enable(208, rows, worst_stop, worst_resume);
+    ring_cycles(4);
+    expect_register(4'h4, 8'd10, "alert count after the FORCE_STOP trials");
+    expect_register(4'h3, 8'h01, "status after the FORCE_STOP trials");
+    expect_write(4'h0, 8'h02, 8'h02, "control back to reset value");
+    $display("FIGURE force_stop_edge %0d", worst_stop);
+    $display("FIGURE force_resume_edge %0d", worst_resume);
+  endtask
+
+  // FORCE_STOP set and cleared in a stream offered at every edge, under CTRL = control otherwise;
+  // fills go on and the alert fields stay as they were
+  task automatic force_stop_trial(int first_warp, tile_row_t rows [2], logic [7:0] control,
+                                  inout int worst_stop, inout int worst_resume);
+    tap_beat_t beats [$];
+    logic [7:0] status;
+    logic [7:0] count;
+    longint write_edge;
+    longint clear_edge;
+    int beats_before;
+    int released_before;
+    int fills_before;
+    int stop;
+    int resume;
+    string what;
+
+    what = $sformatf("FORCE_STOP with CTRL %02h", control);
+    ring_read(4'h3, status);
+    ring_read(4'h4, count);
+    beats_before = beats_taken;
+    released_before = board.released.size();
+    conflict_free_warps(first_warp, 16, rows, beats);
+    send(beats);
+    cycles(30);
+    expect_flowing(what);
+    control_write(control | 8'h04, what, write_edge);
+    expect_stop(write_edge, 20, what, stop);
+
+    fills_before = fills_taken;
+    for (int i = 0; i < 4; i++) begin
+      logic [9:0] addr;
+      addr = fill_address(rows[i % 2][i], i);
+      send_fill(addr, memory.quad(addr));
+    end
+    expect_register(4'h3, status, $sformatf("%s, status while stopped", what));
+    expect_register(4'h4, count, $sformatf("%s, alert count while stopped", what));
+    cycles(20);
+    if (fills_taken - fills_before != 4)
+      fail($sformatf("%s: %0d of 4 fills taken while taps were stopped", what, fills_taken - fills_before));
+
+    control_write(control, what, clear_edge);
+    expect_resume(write_edge + stop, clear_edge, what, resume);
+    wait_idle(2000, what);
+    expect_delivered(beats_before, beats.size(), released_before, 16, what);
+    expect_register(4'h3, status, $sformatf("%s, status after", what));
+    expect_register(4'h4, count, $sformatf("%s, alert count after", what));
+    worst_stop = stop > worst_stop ? stop : worst_stop;
+    worst_resume = resume > worst_resume ? resume : worst_resume;
+  endtask
+
+  // the alert stop and FORCE_STOP together, with CTRL = 03 otherwise: intake resumes only once
+  // both have cleared, each within its own bound
+  task automatic force_stop_with_alert(int first_warp, tile_row_t rows [2], bit alert_first,
+                                       inout int worst_stop, inout int worst_resume);
+    tap_beat_t beats [$];
+    longint write_edge;
+    longint clear_edge;
+    longint alert_edge;
+    longint stopped_from;
+    int beats_before;
+    int released_before;
+    int stop;
+    int resume;
+    int waited;
+    string what;
+
+    what = alert_first ? "FORCE_STOP set while the alert stop holds" : "alert while FORCE_STOP = 1";
+    beats_before = beats_taken;
+    released_before = board.released.size();
+    conflict_free_warps(first_warp, 16, rows, beats);
+    send(beats);
+    cycles(30);
+    expect_flowing(what);
+
+    if (alert_first) begin
+      alert_edge = core_edge + 1;
+      droop_stim_pkg::droop_level = 200;
+      cycles(STOP_LIMIT + 2);
+      stopped_from = alert_edge;
+      while (stopped_from <= core_edge && intake_seen(stopped_from) & 3'b001)
+        stopped_from++;
+      if (stopped_from - alert_edge > STOP_LIMIT)
+        fail($sformatf("%s: intake not stopped %0d edges after the alert", what, stopped_from - alert_edge));
+      control_write(8'h07, what, write_edge);
+      cycles(10);
+      droop_stim_pkg::droop_level = 0;
+      cycles(30);
+      expect_register(4'h3, 8'h01, $sformatf("%s, status after the alert", what));
+      expect_no_beats(stopped_from, $sformatf("%s, alert cleared", what));
+      control_write(8'h03, what, clear_edge);
+      expect_resume(stopped_from, clear_edge, what, resume);
+      worst_resume = resume > worst_resume ? resume : worst_resume;
+    end
+    else begin
+      control_write(8'h07, what, write_edge);
+      expect_stop(write_edge, 10, what, stop);
+      stopped_from = write_edge + stop;
+      droop_stim_pkg::droop_level = 200;
+      cycles(20);
+      expect_register(4'h3, 8'h03, $sformatf("%s, status while the alert holds", what));
+      control_write(8'h03, what, clear_edge);
+      cycles(30);
+      expect_no_beats(stopped_from, $sformatf("%s, FORCE_STOP cleared", what));
+      alert_edge = core_edge + 1;
+      droop_stim_pkg::droop_level = 0;
+      waited = 0;
+      while (last_beat_edge < alert_edge && waited < 40) begin
+        cycles(1);
+        waited++;
+      end
+      if (last_beat_edge < alert_edge)
+        fail($sformatf("%s: intake does not resume after both have cleared", what));
+      else if (last_beat_edge - alert_edge > RESUME_LIMIT)
+        fail($sformatf("%s: intake resumes %0d edges after the alert clears, more than %0d",
+                       what, last_beat_edge - alert_edge, RESUME_LIMIT));
+      else
+        $display("%s: alert falls after edge %0d, intake resumes at edge %0d", what, alert_edge, last_beat_edge);
+      worst_stop = stop > worst_stop ? stop : worst_stop;
+    end
+    wait_idle(2000, what);
+    expect_delivered(beats_before, beats.size(), released_before, 16, what);
+  endtask
+
+  // FORCE_STOP with STOP_EN = 0 (CTRL 01 otherwise): intake stops, and resumes on the clear while
+  // the alert holds
+  task automatic force_stop_without_stop_enable(int first_warp, tile_row_t rows [2], inout int worst_stop,
+                                                inout int worst_resume);
+    tap_beat_t beats [$];
+    longint write_edge;
+    longint clear_edge;
+    int beats_before;
+    int released_before;
+    int stop;
+    int resume;
+    string what;
+
+    what = "FORCE_STOP with STOP_EN = 0";
+    expect_write(4'h0, 8'h01, 8'h01, what);
+    beats_before = beats_taken;
+    released_before = board.released.size();
+    conflict_free_warps(first_warp, 16, rows, beats);
+    send(beats);
+    cycles(30);
+    expect_flowing(what);
+    control_write(8'h05, what, write_edge);
+    expect_stop(write_edge, 10, what, stop);
+    droop_stim_pkg::droop_level = 200;
+    cycles(20);
+    expect_register(4'h3, 8'h03, $sformatf("%s, status while the alert holds", what));
+    control_write(8'h01, what, clear_edge);
+    expect_resume(write_edge + stop, clear_edge, what, resume);
+    cycles(20);
+    droop_stim_pkg::droop_level = 0;
+    wait_idle(2000, what);
+    expect_delivered(beats_before, beats.size(), released_before, 16, what);
+    expect_write(4'h0, 8'h03, 8'h03, what);
+    worst_stop = stop > worst_stop ? stop : worst_stop;
+    worst_resume = resume > worst_resume ? resume : worst_resume;
   endtask
 
   task automatic run_peak();
@@ -1578,18 +1899,25 @@
       cycles(1);
       waited++;
     end
-    if (beats_taken == beats_before || fills_taken == fills_before)
+    if (beats_taken == beats_before || fills_taken == fills_before) begin
       fail($sformatf("reset round %0d: the tap or fill offered through reset not taken after 20 cycles", round));
-    else
+    end
+    else begin
       $display("reset round %0d: rst_n rises before edge %0d; first beat taken at edge %0d, first fill at edge %0d",
-               round, rise_edge, last_beat_edge, last_fill_edge);
-    if (beats_taken != beats_before && last_beat_edge > rise_edge + READY_AFTER_RESET + 1)
-      fail($sformatf("reset round %0d: first beat taken %0d edges after rst_n rises", round, last_beat_edge - rise_edge));
+               round, rise_edge, beat_edges[beats_before], fill_edges[fills_before]);
+      tap_after_reset = int'(beat_edges[beats_before] - rise_edge);
+      if (beat_edges[beats_before] != rise_edge + READY_AFTER_RESET)
+        fail($sformatf("reset round %0d: first beat taken at edge a+%0d, expected a+%0d", round,
+                       beat_edges[beats_before] - rise_edge, READY_AFTER_RESET));
+      if (fill_edges[fills_before] != rise_edge + FILL_AFTER_RESET)
+        fail($sformatf("reset round %0d: first fill taken at edge a+%0d, expected a+%0d", round,
+                       fill_edges[fills_before] - rise_edge, FILL_AFTER_RESET));
+    end
     wait_idle(1000, $sformatf("reset round %0d", round));
     wait_ring_idle(100);
     if (ring_taken == ring_before)
       fail($sformatf("reset round %0d: the ring word offered through reset was not taken", round));
-    else if (last_ring_edge - ring_rise_edge > READY_AFTER_RESET + 1)
+    else if (last_ring_edge - ring_rise_edge > RING_READY_AFTER_RESET)
       fail($sformatf("reset round %0d: ring word taken %0d ring edges after rst_n rises", round, last_ring_edge - ring_rise_edge));
     expect_register(4'h0, 8'h02, "after reset");
     expect_register(4'h1, 8'hFF, "after reset");
@@ -1597,6 +1925,176 @@
     expect_register(4'h5, 8'(board.released.size() - released_at_reset), "warps released since reset");
   endtask
 
+  // a core reset alone while FORCE_STOP = 1, by an rst_n pulse of 3 ns between two ring edges that
+  // the core's synchroniser sees and the ring's does not; taps are offered at every edge and none
+  // may be taken during or after it until the bit is cleared
+  task automatic core_reset_with_stop(tile_row_t rows [2], tile_t spare);
+    tap_beat_t beats [$];
+    tap_beat_t after [$];
+    tap_word_t taps [$];
+    logic [9:0] spare_addr;
+    longint write_edge;
+    longint clear_edge;
+    longint rise_edge;
+    int stop;
+    int resume;
+    int beats_before;
+    int fills_before;
+    int released_before;
+    int waited;
+    string what;
+
+    what = "core reset alone";
+    expect_write(4'h1, 8'h55, 8'h55, what);
+    expect_write(4'h0, 8'h03, 8'h03, what);
+    conflict_free_warps(0, 20, rows, beats);
+    send(beats);
+    cycles(30);
+    expect_flowing(what);
+    control_write(8'h07, what, write_edge);
+    expect_stop(write_edge, 2, what, stop);
+
+    // the pulse while a warp's beats are leaving
+    waited = 0;
+    while (!(board.current != null && board.next_beat <= 1) && waited < 100) begin
+      cycles(1);
+      waited++;
+    end
+    @(posedge ring_clk);
+    #0.3;
+    if (board.current == null)
+      fail($sformatf("%s: the case was not reached, no result beats leaving at the reset", what));
+    rst_n = 1'b0;
+
+    // fresh warps offered at every edge through the pulse, and a fill of the spare quad from the
+    // first edge in reset, since a fill taken before the reset acts is dropped
+    tap_queue.delete();
+    conflict_free_warps(4, 4, rows, after);
+    send(after);
+    fill_queue.delete();
+    beats_before = beats_taken;
+    #1.0;
+    spare_addr = fill_address(spare, 0);
+    send_fill(spare_addr, random_quad(random));
+    fills_before = fills_taken;
+    #2.0;
+    rst_n = 1'b1;
+    rise_edge = core_edge + 1;
+
+    // the accesses after the reset: the fill, and CTRL as it was
+    while (core_edge < rise_edge + 2)
+      cycles(1);
+    expect_register(4'h0, 8'h07, $sformatf("%s, CTRL after", what));
+    expect_register(4'h1, 8'h55, $sformatf("%s, droop threshold after", what));
+    while (core_edge < rise_edge + 40)
+      cycles(1);
+    expect_no_beats(write_edge + stop, $sformatf("%s with FORCE_STOP = 1", what));
+    if (fills_taken == fills_before)
+      fail($sformatf("%s: the fill offered through the reset not taken", what));
+    else if (fill_edges[fills_before] != rise_edge + FILL_AFTER_RESET)
+      fail($sformatf("%s: first fill taken at edge a+%0d, expected a+%0d", what, fill_edges[fills_before] - rise_edge,
+                     FILL_AFTER_RESET));
+    else
+      $display("%s: rst_n low from edge %0d to %0d, first fill at edge %0d, no beat taken up to edge %0d", what,
+               rise_edge - 3, rise_edge - 1, fill_edges[fills_before], core_edge);
+    ring_cycles(4);
+    expect_register(4'h3, 8'h00, $sformatf("%s, status", what));
+    expect_register(4'h4, 8'h00, $sformatf("%s, alert count", what));
+    expect_register(4'h5, 8'h00, $sformatf("%s, warp count", what));
+
+    // a warp reading only the refilled quad
+    for (int j = 0; j < 8; j++) begin
+      taps.delete();
+      for (int m = 0; m < 4; m++)
+        taps.push_back(make_tap(14, 4 * j + m, spare.slot, 4 * spare.tx, 4 * spare.ty, random.fraction(), random.fraction()));
+      after.push_back(make_beat(taps));
+      tap_queue.push_back(after[$]);
+    end
+    released_before = board.released.size();
+    control_write(8'h03, what, clear_edge);
+    expect_resume(write_edge + stop, clear_edge, what, resume);
+    wait_idle(1000, what);
+    expect_delivered(beats_before, after.size(), released_before, 5, what);
+    ring_cycles(4);
+    expect_register(4'h5, 8'(board.released.size() - released_at_reset), $sformatf("%s, warps released since", what));
+    expect_write(4'h0, 8'h00, 8'h00, what);
+  endtask
+
+  // a ring reset alone while FORCE_STOP = 1; clk is held low through an rst_n pulse that two ring
+  // edges sample, because with clk running the core would see it too; CTRL returns to 02 and intake
+  // resumes within the bound, counted from the first ring edge that holds the node in reset
+  task automatic ring_reset_with_stop(tile_row_t rows [2]);
+    tap_beat_t beats [$];
+    longint write_edge;
+    longint reset_edge;
+    longint ring_rise_edge;
+    int stop;
+    int resume;
+    int beats_before;
+    int released_before;
+    int ring_before;
+    int waited;
+    string what;
+
+    what = "ring reset alone";
+    expect_write(4'h1, 8'h55, 8'h55, what);
+    beats_before = beats_taken;
+    released_before = board.released.size();
+    conflict_free_warps(8, 20, rows, beats);
+    send(beats);
+    cycles(30);
+    expect_flowing(what);
+    control_write(8'h04, what, write_edge);
+    expect_stop(write_edge, 2, what, stop);
+
+    // the pulse while a warp's beats are leaving, with ring words in flight
+    waited = 0;
+    while (board.current == null && waited < 100) begin
+      cycles(1);
+      waited++;
+    end
+    for (int i = 0; i < 4; i++)
+      ring_queue.push_back({1'b0, 1'b0, 2'b00, 4'h1, 8'h00});
+    @(posedge ring_clk);
+    #0.2;
+    core_clock_held = 1'b1;
+    #0.1;
+    if (board.current == null)
+      fail($sformatf("%s: the case was not reached, no result beats leaving at the reset", what));
+    rst_n = 1'b0;
+    ring_queue.delete();
+    ring_in_valid = 1'b0;
+    ring_before = ring_taken;
+    @(posedge ring_clk);
+    @(posedge ring_clk);
+    #0.3;
+    rst_n = 1'b1;
+    ring_rise_edge = ring_edge + 1;
+    // a read of CTRL offered through the reset; the register model checks it against the reset value
+    ring_queue.push_back({1'b0, 1'b0, 2'b00, 4'h0, 8'h00});
+    #0.1;
+    core_clock_held = 1'b0;
+    while (ring_edge < ring_rise_edge)
+      @(negedge ring_clk);
+    reset_edge = ring_reset_core_edge;
+    if (reset_edge <= write_edge)
+      fail($sformatf("%s: the ring node was not seen in reset", what));
+
+    expect_resume(write_edge + stop, reset_edge, what, resume);
+    wait_ring_idle(100);
+    if (ring_taken == ring_before)
+      fail($sformatf("%s: the ring word offered through the reset was not taken", what));
+    else if (last_ring_edge - ring_rise_edge > RING_READY_AFTER_RESET)
+      fail($sformatf("%s: ring word taken %0d ring edges after rst_n rises", what, last_ring_edge - ring_rise_edge));
+    expect_register(4'h0, 8'h02, $sformatf("%s, CTRL after", what));
+    expect_register(4'h1, 8'hFF, $sformatf("%s, droop threshold after", what));
+    wait_idle(2000, what);
+    expect_delivered(beats_before, beats.size(), released_before, 20, what);
+    ring_cycles(4);
+    expect_register(4'h3, 8'h00, $sformatf("%s, status", what));
+    expect_register(4'h5, 8'(board.released.size() - released_at_reset), $sformatf("%s, warps released since the core reset", what));
+  endtask
+
   task automatic run_reset();
     tile_row_t rows [2];
     tile_t spare;
@@ -1611,6 +2109,9 @@
     offers = quiet_offers;
     reset_round(0, 14, rows, spare);
     reset_round(1, 9, rows, spare);
+    $display("FIGURE tap_after_reset_edges %0d", tap_after_reset);
+    core_reset_with_stop(rows, spare);
+    ring_reset_with_stop(rows);
     $display("reset: edges in reset with a tap beat offered %0d, with a fill offered %0d, ring edges with a word offered %0d",
              quiet_offers[0] - offers[0], quiet_offers[1] - offers[1], quiet_offers[2] - offers[2]);
     if (quiet_offers[0] == offers[0] || quiet_offers[1] == offers[1] || quiet_offers[2] == offers[2])
@@ -1620,6 +2121,7 @@
   task automatic run_ring();
     logic [7:0] reset_value [16];
     logic [15:0] out;
+    longint write_edge;
     tile_row_t rows [2];
     tap_beat_t beats [$];
     int taken_before;
@@ -1644,10 +2146,14 @@
     expect_write(4'h4, 8'h77, 8'h00, "alert count is read only");
     expect_write(4'h5, 8'h77, 8'h00, "warp count is read only");
     expect_write(4'h3, 8'h02, 8'h00, "alert now is read only");
-    expect_write(4'h0, 8'hFF, 8'h03, "control fields");
+    expect_write(4'h0, 8'hFF, 8'h07, "control fields");
+    write_edge = word_core_edge;
+    expect_register(4'h0, 8'h07, "control fields");
+    expect_ready_follows(write_edge, 1'b0, "FF written to CTRL");
 
-    // thresholds refused while the sensor is enabled
+    // thresholds refused while the sensor is enabled; the first write clears FORCE_STOP
     expect_write(4'h0, 8'h01, 8'h01, "sensor on");
+    expect_ready_follows(word_core_edge, 1'b1, "FORCE_STOP cleared");
     expect_write(4'h1, 8'h33, 8'h5A, "droop threshold with SENSOR_EN = 1");
     expect_write(4'h2, 8'h44, 8'hA5, "temperature threshold with SENSOR_EN = 1");
     expect_register(4'h1, 8'h5A, "droop threshold with SENSOR_EN = 1");
@@ -1847,9 +2353,11 @@
       word = 16'(random.next());
       if (random.chance(50))
         word[15:12] = 4'b0000;
-      // keep the sensor off, so that no alert stops the stream
+      // keep the sensor off, so that no alert stops the stream, and FORCE_STOP clear
       if (word[15:12] == 0 && word[11:8] == 0)
         word[0] = 1'b0;
+      if (word[15] == 1'b0 && word[13:12] == 0 && word[11:8] == 0)
+        word[2] = 1'b0;
       ring_queue.push_back(word);
     end
     wait_idle(30000, "random");
diff -ruN a/tb/tmu_tb_pkg.sv b/tb/tmu_tb_pkg.sv
--- a/tb/tmu_tb_pkg.sv
+++ b/tb/tmu_tb_pkg.sv
@@ -623,7 +623,7 @@
       case (addr)
         4'h0: begin
           if (write)
-            control = {6'b0, data[1:0]};
+            control = {5'b0, data[2:0]};
           data = control;
         end
         4'h1: begin
