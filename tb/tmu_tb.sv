module tmu_tb;
  import tmu_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // sizing
  localparam int WINDOW_TAPS = 16;
  localparam int LANE_BANK_CREDITS = 12;

  // derived bounds, in core cycles
  localparam int LATENCY_LIMIT = 20;
  localparam int STOP_LIMIT = 3;
  localparam int RESUME_LIMIT = 8;
  // STOP_EN written while the alert holds, in core edges after the ring edge that takes the write:
  // the bound (the synchroniser's first stage may take the new value one edge late), and the edge of
  // the change in simulation, where no flip-flop goes metastable
  localparam int STOP_EN_BOUND = 6;
  localparam int STOP_EN_EDGE = 5;
  localparam int READY_AFTER_RESET = 4;
  // the oldest eligible tap always issues: at most W cycles to enter the window and W to issue,
  // 13 stations, and at most 15 complete warps of 8 beats ahead in the release order
  localparam int HOTSPOT_LIMIT = 2 * WINDOW_TAPS + 13 + 8 * 15;

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] tap_valid = '0;
  logic [191:0] tap_data = '0;
  logic tap_ready;
  logic fill_valid = 1'b0;
  logic [9:0] fill_addr = '0;
  logic [127:0] fill_data = '0;
  logic fill_ready;
  logic res_valid;
  logic [3:0] res_warp;
  logic [2:0] res_beat;
  logic [127:0] res_data;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [24:0] scan_in = '0;
  logic [24:0] scan_out;

  tmu dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .tap_valid(tap_valid),
    .tap_data(tap_data),
    .tap_ready(tap_ready),
    .fill_valid(fill_valid),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .res_valid(res_valid),
    .res_warp(res_warp),
    .res_beat(res_beat),
    .res_data(res_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  random_source random = new(1);
  random_source noise = new(7);
  texture_memory memory = new();
  scoreboard board = new();
  ring_registers registers = new();
  pick_model issue_timing = new(WINDOW_TAPS, LANE_BANK_CREDITS);

  tap_beat_t tap_queue [$];
  fill_beat_t fill_queue [$];
  logic [15:0] ring_queue [$];
  logic [16:0] ring_expected [$];
  logic [15:0] ring_received [$];

  real period_ns = 1.0;
  longint watchdog_ns = 200000;
  longint ring_edge = 0;
  int beats_taken = 0;
  int fills_taken = 0;
  int ring_taken = 0;
  longint last_beat_edge = -1;
  longint last_fill_edge = -1;
  longint last_ring_edge = -1;
  longint ring_taken_core_edge = -1;
  longint fill_edges [$];
  longint beat_edges [$];
  int quiet_offers [3] = '{0, 0, 0};
  longint stall_count = 0;
  longint stall_watch_from = -1;
  longint stall_edge = -1;
  int stall_beats = 0;
  int released_at_reset = 0;
  bit ring_hold = 1'b0;
  bit ring_jitter = 1'b0;
  bit core_started = 1'b0;
  bit ring_started = 1'b0;
  bit core_quiet = 1'b0;
  bit ring_quiet = 1'b0;
  int core_low_run = 0;
  int core_high_run = 0;
  int core_last_low_run = 0;
  int ring_low_run = 0;
  int ring_high_run = 0;
  int ring_last_low_run = 0;
  bit ring_was_stalled = 1'b0;
  logic [15:0] ring_stalled_word = '0;

  // clocks: ring_clk starts 0.37 ns late, so its edges never meet clk's
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      ring_clk = ~ring_clk;
      #2.0;
    end
  end

  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    $display("ERROR test=%s edge %0d: watchdog, no verdict after %0d ns", test_name, core_edge, watchdog_ns);
    $display("BENCH FAIL test=%s: watchdog", test_name);
    $finish;
  end

  // core edge: what the block took and returned, then the next offer
  always @(posedge clk) begin
    core_edge = core_edge + 1;

    // synchronised reset as seen from the pin: active from the third edge that samples rst_n low,
    // inactive from the third edge that samples it high
    if (rst_n === 1'b0) begin
      core_low_run++;
      core_high_run = 0;
    end
    else begin
      if (core_high_run == 0)
        core_last_low_run = core_low_run;
      core_high_run++;
      core_low_run = 0;
    end
    core_quiet = (rst_n === 1'b0 && core_low_run >= 3) || (rst_n === 1'b1 && core_high_run <= 2 && core_last_low_run >= 2);
    if (core_quiet)
      core_started = 1'b1;

    if (core_started && core_quiet) begin
      if (tap_valid != 0)
        quiet_offers[0]++;
      if (fill_valid === 1'b1)
        quiet_offers[1]++;
      if (tap_ready !== 1'b0)
        fail("tap_ready is not low while the core is in reset");
      if (fill_ready !== 1'b0)
        fail("fill_ready is not low while the core is in reset");
      if (res_valid !== 1'b0)
        fail($sformatf("res_valid is not low while the core is in reset (warp %0d beat %0d)", res_warp, res_beat));
    end

    if (core_started && !core_quiet) begin
      if (issue_timing.active)
        issue_timing.advance(core_edge);

      // taps taken at this edge read the banks before a fill taken at the same edge
      if (tap_ready === 1'b1 && tap_valid != 0) begin
        tap_word_t beat_taps [$];
        beat_taps.delete();
        for (int k = 0; k < 4; k++)
          if (tap_valid[k]) begin
            tap_word_t tap;
            bit ok;
            logic [31:0] expected;
            tap = tap_data[48*k +: 48];
            ok = 1'b1;
            expected = memory.result(tap, ok);
            if (!ok)
              fail($sformatf("bench: warp %0d lane %0d reads a texel never filled", tap.warp, tap.lane));
            void'(board.take(core_edge, tap, expected));
            beat_taps.push_back(tap);
          end
        if (issue_timing.active)
          issue_timing.take(core_edge, beat_taps);
        beats_taken++;
        last_beat_edge = core_edge;
        beat_edges.push_back(core_edge);
        if (tap_queue.size() > 0)
          void'(tap_queue.pop_front());
      end
      else if (tap_valid != 0) begin
        stall_count++;
        if (stall_watch_from >= 0 && core_edge >= stall_watch_from && stall_edge < 0) begin
          stall_edge = core_edge;
          stall_beats = beats_taken;
        end
      end

      if (fill_ready === 1'b1 && fill_valid === 1'b1) begin
        if (issue_timing.active)
          fail("bench: a fill taken while the pick model runs");
        memory.fill(fill_addr, fill_data);
        fills_taken++;
        last_fill_edge = core_edge;
        fill_edges.push_back(core_edge);
        if (fill_queue.size() > 0)
          void'(fill_queue.pop_front());
      end

      if (res_valid === 1'b1)
        board.beat(core_edge, res_warp, res_beat, res_data);
      else if (rst_n === 1'b1)
        board.idle(core_edge);
    end

    // in-flight state is dropped once the synchronised reset is active
    if (rst_n === 1'b0 && core_low_run == 2) begin
      board.clear();
      released_at_reset = board.released.size();
    end

    drive_taps();
    drive_fills();
  end

  function automatic void drive_taps();
    logic [191:0] data;
    for (int k = 0; k < 4; k++)
      data[48*k +: 48] = {noise.next(), noise.next()};
    if (tap_queue.size() == 0) begin
      tap_valid <= '0;
    end
    else if (tap_queue[0].gap > 0) begin
      tap_queue[0].gap = tap_queue[0].gap - 1;
      tap_valid <= '0;
    end
    else if (fills_taken < tap_queue[0].after_fills) begin
      tap_valid <= '0;
    end
    else begin
      // slots without a valid bit carry noise, which the block must ignore
      for (int k = 0; k < 4; k++)
        if (tap_queue[0].valid[k])
          data[48*k +: 48] = tap_queue[0].data[48*k +: 48];
      tap_valid <= tap_queue[0].valid;
    end
    tap_data <= data;
  endfunction

  function automatic void drive_fills();
    if (fill_queue.size() == 0) begin
      fill_valid <= 1'b0;
    end
    else if (fill_queue[0].gap > 0) begin
      fill_queue[0].gap = fill_queue[0].gap - 1;
      fill_valid <= 1'b0;
    end
    else if (beats_taken < fill_queue[0].after_beats) begin
      fill_valid <= 1'b0;
    end
    else begin
      fill_valid <= 1'b1;
      fill_addr <= fill_queue[0].addr;
      fill_data <= fill_queue[0].data;
    end
  endfunction

  // ring edge: words in and out of the node, checked against the register model
  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;

    if (rst_n === 1'b0) begin
      ring_low_run++;
      ring_high_run = 0;
    end
    else begin
      if (ring_high_run == 0)
        ring_last_low_run = ring_low_run;
      ring_high_run++;
      ring_low_run = 0;
    end
    ring_quiet = (rst_n === 1'b0 && ring_low_run >= 3) || (rst_n === 1'b1 && ring_high_run <= 2 && ring_last_low_run >= 2);
    if (ring_quiet)
      ring_started = 1'b1;

    if (ring_started && ring_quiet && ring_in_valid === 1'b1)
      quiet_offers[2]++;
    if (ring_started && ring_quiet && ring_in_ready !== 1'b0)
      fail($sformatf("ring edge %0d: ring_in_ready is not low while the ring node is in reset", ring_edge));

    if (ring_started && !ring_quiet && rst_n === 1'b1) begin
      if (ring_out_valid === 1'b1 && ring_in_ready === 1'b1)
        fail($sformatf("ring edge %0d: ring_in_ready high while the output register holds a word", ring_edge));
      // a registered ready may rise one edge after the reset ends
      if (ring_high_run > 4 && ring_out_valid === 1'b0 && ring_in_ready !== 1'b1)
        fail($sformatf("ring edge %0d: ring_in_ready low while the output register is empty", ring_edge));
      if (ring_was_stalled && (ring_out_valid !== 1'b1 || ring_out_data !== ring_stalled_word))
        fail($sformatf("ring edge %0d: word %04h withdrawn or changed before ring_out_ready took it", ring_edge, ring_stalled_word));

      if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1) begin
        bit known;
        logic [15:0] response;
        response = registers.respond(ring_in_data, known);
        ring_expected.push_back({known, response});
        ring_taken++;
        last_ring_edge = ring_edge;
        ring_taken_core_edge = core_edge;
        if (ring_queue.size() > 0)
          void'(ring_queue.pop_front());
      end

      if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
        if (ring_expected.size() == 0) begin
          fail($sformatf("ring edge %0d: word %04h leaves the node, none expected", ring_edge, ring_out_data));
        end
        else begin
          logic [16:0] expected;
          expected = ring_expected.pop_front();
          if (expected[16] ? ring_out_data !== expected[15:0] : ring_out_data[15:8] !== expected[15:8])
            fail($sformatf("ring edge %0d: word %04h leaves the node, expected %04h%s", ring_edge, ring_out_data,
                           expected[15:0], expected[16] ? "" : " in bits [15:8]"));
        end
        ring_received.push_back(ring_out_data);
      end
    end

    if (rst_n === 1'b0 && ring_low_run == 2) begin
      registers.reset();
      ring_expected.delete();
    end

    ring_was_stalled = ring_started && !ring_quiet && rst_n === 1'b1 && ring_out_valid === 1'b1 && ring_out_ready !== 1'b1;
    ring_stalled_word = ring_out_data;

    if (ring_queue.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_queue[0];
    end
    else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'(noise.next());
    end
    ring_out_ready <= !ring_hold && !(ring_jitter && noise.chance(50));
  end

  // test steps; they act between edges

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic send(tap_beat_t beats [$]);
    foreach (beats[i])
      tap_queue.push_back(beats[i]);
  endtask

  task automatic send_fill(logic [9:0] addr, logic [127:0] data, int gap = 0, int after_beats = 0);
    fill_beat_t fill;
    fill = make_fill(addr, data, gap);
    fill.after_beats = after_beats;
    fill_queue.push_back(fill);
  endtask

  task automatic load_tile(tile_t tile);
    for (int quad = 0; quad < 4; quad++)
      send_fill(fill_address(tile, quad), random_quad(random));
  endtask

  // rewrite every texel of a loaded tile with bit 7 of each channel inverted, which moves every
  // result that reads only this tile by 128 in each channel
  task automatic flip_tile(tile_t tile, int after_beats = 0);
    for (int quad = 0; quad < 4; quad++)
      send_fill(fill_address(tile, quad), memory.quad(fill_address(tile, quad)) ^ {16{8'h80}}, 0, after_beats);
  endtask

  task automatic wait_fills(int limit);
    int waited;
    waited = 0;
    while (fill_queue.size() > 0) begin
      if (waited++ >= limit) begin
        fail($sformatf("%0d fill beats not taken after %0d cycles", fill_queue.size(), limit));
        return;
      end
      cycles(1);
    end
  endtask

  // every queued beat taken and every warp returned
  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (tap_queue.size() > 0 || fill_queue.size() > 0 || board.outstanding > 0 || board.current != null) begin
      if (waited++ >= limit) begin
        fail($sformatf("%s: no progress to idle after %0d cycles (%0d beats and %0d fills queued, %0d warps in flight, tap_ready %b, fill_ready %b)",
                       what, limit, tap_queue.size(), fill_queue.size(), board.outstanding, tap_ready, fill_ready));
        return;
      end
      cycles(1);
    end
  endtask

  task automatic wait_ring_idle(int limit);
    int waited;
    waited = 0;
    while (ring_queue.size() > 0 || ring_expected.size() > 0) begin
      if (waited++ >= limit) begin
        fail($sformatf("ring: %0d words queued and %0d responses missing after %0d ring cycles",
                       ring_queue.size(), ring_expected.size(), limit));
        return;
      end
      ring_cycles(1);
    end
  endtask

  // one word through the node; returns the word that leaves
  task automatic ring_word(logic [15:0] word, output logic [15:0] out);
    int position;
    int waited;
    position = ring_received.size() + ring_expected.size() + ring_queue.size();
    ring_queue.push_back(word);
    waited = 0;
    out = 'x;
    while (ring_received.size() <= position) begin
      if (waited++ >= 200) begin
        fail($sformatf("ring: no word back for %04h after 200 ring cycles", word));
        return;
      end
      ring_cycles(1);
    end
    out = ring_received[position];
  endtask

  task automatic ring_write(logic [3:0] addr, logic [7:0] data, output logic [7:0] after);
    logic [15:0] out;
    ring_word({1'b0, 1'b1, 2'b00, addr, data}, out);
    after = out[7:0];
  endtask

  task automatic ring_read(logic [3:0] addr, output logic [7:0] value);
    logic [15:0] out;
    ring_word({1'b0, 1'b0, 2'b00, addr, 8'h00}, out);
    value = out[7:0];
  endtask

  task automatic expect_register(logic [3:0] addr, logic [7:0] expected, string what);
    logic [7:0] value;
    ring_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %0h reads %02h, expected %02h", what, addr, value, expected));
  endtask

  task automatic expect_write(logic [3:0] addr, logic [7:0] data, logic [7:0] expected, string what);
    logic [7:0] after;
    ring_write(addr, data, after);
    if (after !== expected)
      fail($sformatf("%s: write %02h to register %0h answers %02h, expected %02h", what, data, addr, after, expected));
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (tap_ready !== 1'b1 || fill_ready !== 1'b1) begin
      if (waited++ >= limit) begin
        fail($sformatf("tap_ready %b fill_ready %b, not both high after %0d cycles", tap_ready, fill_ready, limit));
        return;
      end
      cycles(1);
    end
  endtask

  // tiles[s] lies in slice s
  function automatic tile_row_t row_of_tiles(int slot, int tx0, int ty);
    tile_row_t tiles;
    for (int i = 0; i < 4; i++) begin
      tile_t tile;
      tile = make_tile(slot, tx0 + i, ty);
      tiles[slice_of(tile)] = tile;
    end
    return tiles;
  endfunction

  task automatic load_row(tile_row_t tiles);
    for (int s = 0; s < 4; s++)
      load_tile(tiles[s]);
  endtask

  function automatic void conflict_free_warps(int first_warp, int count, tile_row_t rows [2], ref tap_beat_t beats [$]);
    for (int w = 0; w < count; w++) begin
      int lanes [$];
      lanes_by_beat(random, lanes);
      conflict_free_warp(random, (first_warp + w) % 16, rows[w % 2], lanes, beats);
    end
  endfunction

  function automatic real mean_spacing(int from, int to);
    return real'(board.released[to].first_beat - board.released[from].first_beat) / real'(to - from);
  endfunction

  // runs

  task automatic run_workload();
    tap_beat_t beats [$];
    int count;
    int first;
    real warp_cycles;
    int worst;

    for (int ty = 0; ty < 16; ty++)
      for (int tx = 0; tx < 16; tx++)
        load_tile(make_tile(0, tx, ty));
    wait_fills(8000);

    // the taps' window gives the activity for power; the tile load before it does not
    $display("FIGURE taps_start_ns %0d", int'($realtime));
    count = 200;
    for (int w = 0; w < count; w++)
      workload_warp(random, w % 16, beats);
    first = board.released.size();
    send(beats);
    for (int i = 0; i < 160; i++) begin
      logic [9:0] addr;
      addr = fill_address(make_tile(0, random.below(16), random.below(16)), random.below(4));
      send_fill(addr, memory.quad(addr), 15);
    end
    wait_idle(20000, "workload");
    $display("FIGURE taps_end_ns %0d", int'($realtime));

    if (board.released.size() - first != count) begin
      fail($sformatf("workload: %0d of %0d warps returned", board.released.size() - first, count));
      return;
    end
    warp_cycles = mean_spacing(first + 16, first + count - 1);
    worst = 0;
    for (int i = first; i < board.released.size(); i++)
      worst = board.released[i].latency > worst ? board.released[i].latency : worst;
    $display("workload: %0d warps, %0d fills, cycles per warp over warps 16 to %0d: %.2f, worst latency %0d",
             count, fills_taken, count - 1, warp_cycles, worst);
    // the requirements' 12 cycles is judged as a goal on this figure
    $display("FIGURE warp_cycles %.2f", warp_cycles);
    if (warp_cycles > 12.0)
      $display("workload: note, %.2f cycles per warp is over the 12 of the requirements", warp_cycles);
  endtask

  task automatic run_latency();
    tile_row_t rows [2];
    int worst;
    rows[0] = row_of_tiles(0, 0, 0);
    rows[1] = row_of_tiles(1, 8, 5);
    load_row(rows[0]);
    load_row(rows[1]);
    wait_fills(200);
    cycles(10);

    worst = 0;
    for (int w = 0; w < 32; w++) begin
      tap_beat_t beats [$];
      int lanes [$];
      int count_before;
      if (w % 2 == 0)
        lanes_in_order(lanes);
      else
        lanes_by_beat(random, lanes);
      conflict_free_warp(random, w % 16, rows[w % 2], lanes, beats);
      // some warps arrive with idle cycles between beats
      if (w >= 16)
        foreach (beats[j])
          beats[j].gap = random.range(0, 3);
      count_before = board.released.size();
      send(beats);
      wait_idle(200, $sformatf("latency warp %0d", w));
      if (board.released.size() != count_before + 1) begin
        fail($sformatf("latency: warp %0d did not return", w));
        return;
      end
      $display("latency: warp %0d tag %0d: last tap at edge %0d, first beat loaded at edge %0d: %0d cycles",
               w, board.released[count_before].tag, board.released[count_before].last_take, board.released[count_before].first_beat,
               board.released[count_before].latency);
      worst = board.released[count_before].latency > worst ? board.released[count_before].latency : worst;
      cycles(random.range(0, 5));
    end
    // the 20-cycle bound is judged as a goal on this figure
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      $display("latency: note, %0d cycles is over the %0d of the requirements", worst, LATENCY_LIMIT);
    if (worst != 13)
      $display("latency: note, the specification's stations give 13 cycles");
  endtask

  // taps offered at every edge, then an alert; returns the edges from the alert to the first edge without a taken beat
  task automatic alert_trial(int trial, tile_row_t rows [2], bit use_temperature, bit read_status, output int stop);
    tap_beat_t beats [$];
    longint stalls_before;
    longint alert_edge;
    longint clear_edge;
    int fills_before;
    int waited;

    stop = 99;
    conflict_free_warps(trial * 24, 24, rows, beats);
    send(beats);
    cycles(30 + trial);
    stalls_before = stall_count;
    cycles(10);
    if (stall_count != stalls_before) begin
      fail($sformatf("alert trial %0d: the stream stalled before the alert, so the figure cannot be taken", trial));
      return;
    end

    // the sensor registers the alert at the next edge
    stall_edge = -1;
    stall_watch_from = core_edge + 1;
    alert_edge = core_edge + 1;
    if (use_temperature)
      droop_stim_pkg::temp_level = 200;
    else
      droop_stim_pkg::droop_level = 200;
    waited = 0;
    while (stall_edge < 0 && waited < 20) begin
      cycles(1);
      waited++;
    end
    stall_watch_from = -1;
    if (stall_edge < 0) begin
      fail($sformatf("alert trial %0d: intake not stopped within 20 cycles of the alert", trial));
      droop_stim_pkg::droop_level = 0;
      droop_stim_pkg::temp_level = 0;
      return;
    end
    stop = int'(stall_edge - alert_edge);
    $display("alert trial %0d: alert rises after edge %0d, first edge without a taken beat %0d: %0d cycles",
             trial, alert_edge, stall_edge, stop);

    // fills go on while taps are stopped
    fills_before = fills_taken;
    for (int i = 0; i < 4; i++) begin
      logic [9:0] addr;
      addr = fill_address(rows[i % 2][i], i);
      send_fill(addr, memory.quad(addr));
    end
    cycles(40);
    if (read_status) begin
      logic [7:0] status;
      ring_read(4'h3, status);
      if (status !== 8'h03)
        fail($sformatf("alert trial %0d: STATUS reads %02h while the alert holds, expected 03", trial, status));
    end
    if (beats_taken != stall_beats)
      fail($sformatf("alert trial %0d: %0d beats taken while the alert holds", trial, beats_taken - stall_beats));
    if (fills_taken - fills_before != 4)
      fail($sformatf("alert trial %0d: %0d of 4 fills taken while taps were stopped", trial, fills_taken - fills_before));

    clear_edge = core_edge + 1;
    droop_stim_pkg::droop_level = 0;
    droop_stim_pkg::temp_level = 0;
    waited = 0;
    while (beats_taken == stall_beats && waited < 40) begin
      cycles(1);
      waited++;
    end
    if (beats_taken == stall_beats)
      fail($sformatf("alert trial %0d: intake does not resume after the alert clears", trial));
    else if (last_beat_edge - clear_edge > RESUME_LIMIT)
      fail($sformatf("alert trial %0d: intake resumes %0d edges after the alert clears, more than %0d",
                     trial, last_beat_edge - clear_edge, RESUME_LIMIT));
    else
      $display("alert trial %0d: alert falls after edge %0d, intake resumes at edge %0d", trial, clear_edge, last_beat_edge);
    wait_idle(2000, $sformatf("alert trial %0d", trial));
  endtask

  // STOP_EN cleared while the alert holds: intake resumes once the write has passed the two-flop
  // synchroniser and the tap_ready register
  task automatic stop_cleared_while_alert(tile_row_t rows [2]);
    tap_beat_t beats [$];
    int beats_before;
    int edges_before;
    int waited;
    longint resume;
    logic [7:0] after;
    conflict_free_warps(80, 16, rows, beats);
    send(beats);
    cycles(20);
    droop_stim_pkg::droop_level = 200;
    cycles(10);
    beats_before = beats_taken;
    cycles(10);
    if (beats_taken != beats_before)
      fail("STOP_EN cleared while the alert holds: intake not stopped before the write");
    edges_before = beat_edges.size();
    ring_write(4'h0, 8'h01, after);
    if (after !== 8'h01)
      fail($sformatf("STOP_EN cleared while the alert holds: CTRL answers %02h", after));
    waited = 0;
    while (beats_taken == beats_before && waited < 20) begin
      cycles(1);
      waited++;
    end
    // the response may come back after intake has resumed, so the first beat is read from the
    // edges of the beats taken since the write
    resume = beat_edges.size() > edges_before ? beat_edges[edges_before] - ring_taken_core_edge : -1;
    if (beats_taken == beats_before)
      fail("STOP_EN cleared while the alert holds: intake does not resume");
    else if (resume != STOP_EN_EDGE)
      fail($sformatf("STOP_EN cleared while the alert holds: first beat at edge %0d after the write, expected %0d (bound %0d)",
                     resume, STOP_EN_EDGE, STOP_EN_BOUND));
    else
      $display("alert: STOP_EN cleared while the alert holds, taken before edge %0d; first beat at edge %0d (edge %0d of %0d)",
               ring_taken_core_edge + 1, ring_taken_core_edge + resume, resume, STOP_EN_BOUND);
    droop_stim_pkg::droop_level = 0;
    wait_idle(2000, "STOP_EN cleared while the alert holds");
  endtask

  // STOP_EN set while the alert holds, with taps offered at every edge: the alert leaves intake
  // running while STOP_EN = 0; once the write has passed the two-flop synchroniser, the stop register
  // and the tap_ready register, no beat is taken until the alert falls
  task automatic stop_set_while_alert(int first_warp, tile_row_t rows [2]);
    tap_beat_t beats [$];
    longint stalls_before;
    longint write_edge;
    int stop;
    int waited;
    string what;
    what = "STOP_EN set while the alert holds";
    expect_write(4'h0, 8'h01, 8'h01, what);
    conflict_free_warps(first_warp, 24, rows, beats);
    send(beats);
    cycles(20);
    droop_stim_pkg::droop_level = 200;
    cycles(10);
    stalls_before = stall_count;
    cycles(10);
    if (stall_count != stalls_before) begin
      fail($sformatf("%s: intake stalled with STOP_EN = 0 before the write", what));
      droop_stim_pkg::droop_level = 0;
      return;
    end
    stall_edge = -1;
    stall_watch_from = core_edge + 1;
    expect_write(4'h0, 8'h03, 8'h03, what);
    write_edge = ring_taken_core_edge;
    waited = 0;
    while (stall_edge < 0 && waited < 20) begin
      cycles(1);
      waited++;
    end
    stall_watch_from = -1;
    stop = int'(stall_edge - write_edge);
    if (stall_edge < 0)
      fail($sformatf("%s: intake not stopped within 20 cycles of the write's response", what));
    else if (stop != STOP_EN_EDGE)
      fail($sformatf("%s: first edge without a taken beat is %0d after the write, expected %0d (bound %0d)",
                     what, stop, STOP_EN_EDGE, STOP_EN_BOUND));
    else
      $display("alert: %s, taken before edge %0d; first edge without a taken beat %0d (edge %0d of %0d)",
               what, write_edge + 1, stall_edge, stop, STOP_EN_BOUND);
    cycles(20);
    if (stall_edge >= 0 && beats_taken != stall_beats)
      fail($sformatf("%s: %0d beats taken while the alert holds with STOP_EN = 1", what, beats_taken - stall_beats));

    droop_stim_pkg::droop_level = 0;
    wait_idle(2000, what);
  endtask

  // the alert with STOP_EN or SENSOR_EN clear must leave intake running
  task automatic alert_without_stop(int first_warp, tile_row_t rows [2], string what);
    tap_beat_t beats [$];
    longint stalls_before;
    conflict_free_warps(first_warp, 16, rows, beats);
    send(beats);
    cycles(20);
    stalls_before = stall_count;
    droop_stim_pkg::droop_level = 200;
    cycles(30);
    if (stall_count != stalls_before)
      fail($sformatf("alert with %s: intake stalled %0d times", what, stall_count - stalls_before));
    droop_stim_pkg::droop_level = 0;
    wait_idle(2000, $sformatf("alert with %s", what));
  endtask

  task automatic run_alert();
    tile_row_t rows [2];
    int worst;
    int stop;
    logic [7:0] value;
    rows[0] = row_of_tiles(0, 0, 0);
    rows[1] = row_of_tiles(0, 4, 1);
    load_row(rows[0]);
    load_row(rows[1]);
    wait_fills(200);

    expect_write(4'h1, 8'd100, 8'd100, "alert setup");
    expect_write(4'h2, 8'd100, 8'd100, "alert setup");
    expect_write(4'h0, 8'h03, 8'h03, "alert setup");
    cycles(20);

    worst = 0;
    for (int trial = 0; trial < 4; trial++) begin
      alert_trial(trial, rows, trial == 3, trial == 0, stop);
      worst = stop > worst ? stop : worst;
    end
    // the 3-cycle bound is judged as a goal on this figure
    $display("FIGURE alert_stop_cycles %0d", worst);
    if (worst > STOP_LIMIT)
      $display("alert: note, intake stops %0d cycles after the alert, over the %0d of the requirements", worst, STOP_LIMIT);

    ring_cycles(4);
    expect_register(4'h4, 8'd4, "alert count after four alerts");
    expect_register(4'h3, 8'h01, "status after the alerts");
    expect_write(4'h3, 8'h01, 8'h00, "alert seen cleared");
    expect_register(4'h3, 8'h00, "status after clearing");

    stop_cleared_while_alert(rows);
    cycles(20);
    alert_without_stop(96, rows, "STOP_EN = 0");
    ring_cycles(4);
    expect_register(4'h4, 8'd6, "alert count with STOP_EN = 0");
    expect_register(4'h3, 8'h01, "status with STOP_EN = 0");

    expect_write(4'h0, 8'h02, 8'h02, "sensor disabled");
    expect_write(4'h3, 8'h01, 8'h00, "alert seen cleared");
    cycles(20);
    alert_without_stop(112, rows, "SENSOR_EN = 0");
    ring_cycles(4);
    expect_register(4'h4, 8'd6, "alert count with the sensor off");
    expect_register(4'h3, 8'h00, "status with the sensor off");

    stop_set_while_alert(224, rows);
    ring_cycles(4);
    expect_register(4'h4, 8'd7, "alert count after STOP_EN set while the alert holds");
    expect_write(4'h3, 8'h01, 8'h00, "alert seen cleared");
    expect_write(4'h0, 8'h02, 8'h02, "control back to reset value");
  endtask

  task automatic run_peak();
    tile_row_t rows [2];
    tap_beat_t beats [$];
    int first;
    int beats_before;
    longint stalls_before;
    longint first_edge;
    real spacing;
    rows[0] = row_of_tiles(0, 0, 0);
    rows[1] = row_of_tiles(2, 16, 3);
    load_row(rows[0]);
    load_row(rows[1]);
    wait_fills(200);
    wait_ready(10);

    conflict_free_warps(0, 64, rows, beats);
    first = board.released.size();
    beats_before = beats_taken;
    stalls_before = stall_count;
    send(beats);
    while (beats_taken == beats_before)
      cycles(1);
    first_edge = last_beat_edge;
    wait_idle(2000, "peak");
    if (board.released.size() - first != 64) begin
      fail($sformatf("peak: %0d of 64 warps returned", board.released.size() - first));
      return;
    end
    spacing = mean_spacing(first + 16, first + 63);
    $display("peak: 512 beats taken over %0d edges, %0d stalls; cycles per warp over warps 16 to 63: %.2f",
             last_beat_edge - first_edge + 1, stall_count - stalls_before, spacing);
    $display("FIGURE peak_warp_cycles %.2f", spacing);
    if (stall_count != stalls_before || last_beat_edge - first_edge + 1 != 512)
      fail($sformatf("peak: intake stalled %0d times on a conflict-free stream", stall_count - stalls_before));
    if (spacing > 8.0)
      fail($sformatf("peak: %.2f cycles per warp, more than 8", spacing));
  endtask

  // beats in which position m is a tap of warp schedule[b][m], inside the tile of slice m and with a lane
  // of lane bank m, so that no beat conflicts and every beat writes each lane bank once
  task automatic scheduled_warps(int tags [$], int schedule [$][4], tile_row_t tiles);
    int next_lane [16][4];
    foreach (tags[w])
      for (int m = 0; m < 4; m++)
        next_lane[w][m] = m;
    foreach (schedule[b]) begin
      tap_word_t taps [$];
      for (int m = 0; m < 4; m++) begin
        int w;
        w = schedule[b][m];
        taps.push_back(tap_inside(random, tags[w], next_lane[w][m], tiles[m]));
        next_lane[w][m] += 4;
      end
      tap_queue.push_back(make_beat(taps));
    end
    foreach (tags[w])
      for (int m = 0; m < 4; m++)
        if (next_lane[w][m] != 32 + m)
          fail("bench: a release-order schedule does not give each warp 32 lanes");
  endtask

  task automatic expect_release_order(int first, int tags [$], string what);
    int order [$];
    for (int i = first; i < board.released.size(); i++)
      order.push_back(board.released[i].tag);
    if (order != tags)
      fail($sformatf("release order, %s: warps left as %p, expected %p", what, order, tags));
  endtask

  // sixteen warps opened in the reverse of the order given and completed one edge apart in that order:
  // all but the first wait in the release queue, so every pair of tags is ordered while both wait
  task automatic release_chain(tile_row_t tiles, int tags [$]);
    int schedule [$][4];
    int first;
    for (int round = 0; round < 7; round++)
      for (int w = tags.size() - 1; w >= 0; w--)
        schedule.push_back('{w, w, w, w});
    foreach (tags[w])
      schedule.push_back('{w, w, w, w});
    first = board.released.size();
    scheduled_warps(tags, schedule, tiles);
    wait_idle(1000, "release chain");
    expect_release_order(first, tags, "sixteen warps completed one edge apart");

    // a warp that completes while another leaves follows that warp's beat 7 on the next cycle
    for (int i = first + 2; i < board.released.size(); i++)
      if (board.released[i].first_beat != board.released[i - 1].first_beat + 8)
        fail($sformatf("release chain: warp %0d leaves %0d cycles after warp %0d began, not 8",
                       board.released[i].tag, board.released[i].first_beat - board.released[i - 1].first_beat,
                       board.released[i - 1].tag));
  endtask

  // complete warps leave in completion order, and at a tie the older first, then the lower tag
  task automatic release_order(tile_row_t tiles, int a, int b, int c);
    int schedule [$][4];
    int first;

    // three warps opened in the order c, b, a and completed one edge apart in the order a, b, c
    schedule = '{'{2, 2, 2, 2}, '{1, 1, 1, 1}, '{0, 0, 0, 0}};
    for (int round = 0; round < 6; round++) begin
      schedule.push_back('{2, 2, 2, 2});
      schedule.push_back('{1, 1, 1, 1});
      schedule.push_back('{0, 0, 0, 0});
    end
    schedule.push_back('{0, 0, 0, 0});
    schedule.push_back('{1, 1, 1, 1});
    schedule.push_back('{2, 2, 2, 2});
    first = board.released.size();
    scheduled_warps('{a, b, c}, schedule, tiles);
    wait_idle(400, "release order");
    expect_release_order(first, '{a, b, c}, $sformatf("completion order of tags %0d, %0d, %0d", a, b, c));

    // a tie: the warp whose first tap came first leaves first
    schedule = '{'{0, 0, 0, 0}, '{1, 1, 1, 1}};
    for (int round = 0; round < 6; round++) begin
      schedule.push_back('{0, 0, 1, 1});
      schedule.push_back('{1, 1, 0, 0});
    end
    schedule.push_back('{0, 0, 1, 1});
    schedule.push_back('{1, 1, 0, 0});
    first = board.released.size();
    scheduled_warps('{a, b}, schedule, tiles);
    wait_idle(400, "release order");
    expect_release_order(first, '{a, b}, $sformatf("tie of tags %0d and %0d, %0d opened first", a, b, a));

    // a tie of warps opened in one beat: the lower tag leaves first
    schedule.delete();
    for (int round = 0; round < 8; round++) begin
      schedule.push_back('{0, 0, 1, 1});
      schedule.push_back('{1, 1, 0, 0});
    end
    first = board.released.size();
    scheduled_warps('{a, c}, schedule, tiles);
    wait_idle(400, "release order");
    expect_release_order(first, a < c ? '{a, c} : '{c, a}, $sformatf("tie of tags %0d and %0d opened in one beat", a, c));
  endtask

  task automatic run_interleave();
    tile_row_t rows [2];
    int heads [3][2] = '{'{15, 14}, '{0, 1}, '{7, 8}};
    rows[0] = row_of_tiles(0, 0, 0);
    rows[1] = row_of_tiles(0, 0, 1);
    load_row(rows[0]);
    load_row(rows[1]);
    wait_fills(200);

    for (int round = 0; round < 3; round++) begin
      int a;
      int b;
      int lanes [$];
      tap_beat_t warp_a [$];
      tap_beat_t warp_b [$];
      tap_beat_t warp_next [$];
      tap_beat_t lane_zero [$];
      tap_beat_t rest [$];
      tap_beat_t single;
      int first;
      int order_a;
      int order_b;

      a = 4 * round;
      b = 4 * round + 1;
      lanes_in_order(lanes);
      conflict_free_warp(random, a, rows[round % 2], lanes, warp_a);
      conflict_free_warp(random, b, rows[(round + 1) % 2], lanes, warp_b);
      lanes_by_beat(random, lanes);
      conflict_free_warp(random, b, rows[round % 2], lanes, warp_next);

      // lane 0 of warp A alone, in slot position round
      single = warp_a[0];
      single.valid = 4'(1 << round);
      single.data = '0;
      single.data[48*round +: 48] = warp_a[0].data[47:0];
      warp_a[0].valid = 4'b1110;

      first = board.released.size();
      tap_queue.push_back(single);
      send(warp_b);
      // the next warp of tag B in the beat right after B's last tap
      tap_queue.push_back(warp_next[0]);
      send(warp_a);
      warp_next.delete(0);
      send(warp_next);
      wait_idle(600, $sformatf("interleave round %0d", round));

      order_a = -1;
      order_b = -1;
      for (int i = first; i < board.released.size(); i++) begin
        if (board.released[i].tag == a && order_a < 0)
          order_a = i;
        if (board.released[i].tag == b && order_b < 0)
          order_b = i;
        if (board.released[i].latency > LATENCY_LIMIT)
          fail($sformatf("interleave round %0d: warp %0d returns %0d cycles after its last tap, more than %0d",
                         round, board.released[i].tag, board.released[i].latency, LATENCY_LIMIT));
      end
      if (order_a < 0 || order_b < 0) begin
        fail($sformatf("interleave round %0d: warps A and B did not both return", round));
        continue;
      end
      $display("interleave round %0d: warp B (tag %0d) first beat %0d cycles after its last tap; warp A (tag %0d) %0d cycles",
               round, b, board.released[order_b].latency, a, board.released[order_a].latency);
      if (order_b > order_a)
        fail($sformatf("interleave round %0d: warp B completed first but left after warp A", round));
    end

    release_order(rows[0], 8, 0, 5);
    release_order(rows[1], 0, 13, 8);
    release_order(rows[0], 15, 7, 1);
    // every pair of tags, each way round, while both wait: two warps at the head keep the release busy
    for (int h = 0; h < 3; h++) begin
      int rising [$];
      int falling [$];
      rising = '{heads[h][0], heads[h][1]};
      falling = '{heads[h][0], heads[h][1]};
      for (int tag = 0; tag < 16; tag++) begin
        if (!(tag inside {heads[h][0], heads[h][1]}))
          rising.push_back(tag);
        if (!((15 - tag) inside {heads[h][0], heads[h][1]}))
          falling.push_back(15 - tag);
      end
      release_chain(rows[h % 2], rising);
      release_chain(rows[(h + 1) % 2], falling);
    end
  endtask

  // lanes {0,4,8,12}, {16,20,24,28}, ... : every beat writes one lane bank
  function automatic void bank_lanes(ref int lanes [$]);
    lanes.delete();
    for (int bank = 0; bank < 4; bank++)
      for (int half = 0; half < 2; half++)
        for (int m = 0; m < 4; m++)
          lanes.push_back(16 * half + 4 * m + bank);
  endfunction

  // every warp returned since first leaves at the edge that the pick model gives
  task automatic check_issue_timing(int first, string what);
    for (int i = first; i < board.released.size(); i++)
      issue_timing.check(board.released[i], what);
    $display("%s: %0d warps, first beats at the edges of the pick rules", what, board.released.size() - first);
    issue_timing.stop();
  endtask

  // beats of one tap in each slice, tap m in tiles[m], from the lanes left of each warp
  task automatic send_lanes_left(tile_row_t tiles, int tags [$], bit used [5][32]);
    tap_word_t taps [$];
    foreach (tags[w])
      for (int lane = 0; lane < 32; lane++)
        if (!used[w][lane]) begin
          taps.push_back(tap_inside(random, tags[w], lane, tiles[taps.size()]));
          if (taps.size() == 4) begin
            tap_queue.push_back(make_beat(taps));
            taps.delete();
          end
        end
    if (taps.size() > 0)
      tap_queue.push_back(make_beat(taps));
  endtask

  // Tap Y, the oldest of lane bank 1 with 3 free credits, issues while an older tap X of lane
  // bank 0 waits for credit. Y's issue edge shows in warp V, whose last lane U follows Y on Y's
  // slice. The write queue would hide a late Y, but not a late U. X's slice carries no other
  // tap, because X, picked without credit, blocks it.
  task automatic oldest_with_few_credits(tile_row_t tiles, int before_y, int x_position);
    localparam int V = 0;
    localparam int A = 1;
    localparam int B = 2;
    localparam int C = 3;
    localparam int D = 4;
    int tags [$];
    bit used [5][32];
    int first;
    tap_word_t taps [$];
    tap_word_t filler [$];

    tags = '{V, A, B, C, D};
    foreach (used[w, lane])
      used[w][lane] = 1'b0;
    cycles(5);
    first = board.released.size();
    issue_timing.start();

    // warp V but for lane 30, all written before the case
    used[V][30] = 1'b1;
    send_lanes_left(tiles, '{V}, used);
    used[V] = '{default: 1'b1};
    cycles(40);

    // beats 0 to 2: lane bank 0 spent
    for (int j = 0; j < 3; j++) begin
      int w;
      w = j < 2 ? A : B;
      taps.delete();
      for (int m = 0; m < 4; m++) begin
        int lane;
        lane = 16 * (j % 2) + 4 * m;
        taps.push_back(tap_inside(random, w, lane, tiles[m]));
        used[w][lane] = 1'b1;
      end
      tap_queue.push_back(make_beat(taps));
    end

    // beats 3 to 5: X, and nine taps of lane bank 1 on slices 0 to 2
    for (int j = 0; j < 9; j++) begin
      int w;
      int lane;
      w = j < 8 ? C : D;
      lane = j < 8 ? 4 * j + 1 : 1;
      filler.push_back(tap_inside(random, w, lane, tiles[j % 3]));
      used[w][lane] = 1'b1;
    end
    taps.delete();
    for (int m = 0; m < 4; m++)
      taps.push_back(m == x_position ? tap_inside(random, B, 16, tiles[3]) : filler.pop_front());
    used[B][16] = 1'b1;
    tap_queue.push_back(make_beat(taps));
    for (int j = 0; j < 2; j++) begin
      taps.delete();
      for (int m = 0; m < 3; m++)
        taps.push_back(filler.pop_front());
      tap_queue.push_back(make_beat(taps));
    end

    // beat 6: Y after before_y taps on slices 0 and 2; beat 7: U
    taps.delete();
    for (int m = 0; m < before_y; m++) begin
      taps.push_back(tap_inside(random, A, 2 + m, tiles[2 * m]));
      used[A][2 + m] = 1'b1;
    end
    taps.push_back(tap_inside(random, D, 5, tiles[1]));
    used[D][5] = 1'b1;
    tap_queue.push_back(make_beat(taps));
    tap_queue.push_back(make_beat('{tap_inside(random, V, 30, tiles[1])}));

    send_lanes_left(tiles, tags, used);
    wait_idle(1000, "oldest tap with few credits");
    check_issue_timing(first, $sformatf("oldest tap with few credits, %0d taps before Y, X at position %0d",
                                        before_y, x_position));
  endtask

  task automatic run_bankpattern();
    tile_row_t rows [2];
    tap_beat_t beats [$];
    int lanes [$];
    int first;
    int part;
    rows[0] = row_of_tiles(0, 0, 0);
    rows[1] = row_of_tiles(4, 32, 9);
    load_row(rows[0]);
    load_row(rows[1]);
    wait_fills(200);
    cycles(10);

    bank_lanes(lanes);
    first = board.released.size();
    issue_timing.start();
    for (int w = 0; w < 16; w++)
      conflict_free_warp(random, w, rows[w % 2], lanes, beats);
    send(beats);
    wait_idle(2000, "bank pattern, warps in turn");
    check_issue_timing(first, "bank pattern, warps in turn");

    // four warps interleaved by beat: eight beats in a row for one lane bank
    part = board.released.size();
    issue_timing.start();
    for (int group = 0; group < 4; group++) begin
      tap_beat_t warps [$];
      for (int w = 0; w < 4; w++)
        conflict_free_warp(random, 4 * group + w, rows[(group + w) % 2], lanes, warps);
      for (int j = 0; j < 8; j++)
        for (int w = 0; w < 4; w++)
          tap_queue.push_back(warps[8 * w + j]);
    end
    wait_idle(2000, "bank pattern, warps interleaved");
    check_issue_timing(part, "bank pattern, warps interleaved");

    // the oldest tap of a lane bank short of credit, behind an older tap of another lane bank
    for (int before_y = 0; before_y < 3; before_y++)
      for (int x_position = 0; x_position < 4; x_position++)
        oldest_with_few_credits(rows[0], before_y, x_position);
    $display("bank pattern: %0d warps returned exactly", board.released.size() - first);
  endtask

  // older taps to the target wait behind blocker taps that all use the four banks of one slice;
  // the target is replaced (bit 7 of every channel inverted) right after its last older tap is taken,
  // and a younger warp reads it
  task automatic replace_while_waiting(int round, tile_t target, tile_t blocker, int first_target_beat);
    tap_beat_t beats [$];
    int fills_before;
    int beats_before;
    int first;
    for (int j = 0; j < 8; j++) begin
      tap_word_t taps [$];
      for (int m = 0; m < 4; m++)
        taps.push_back(tap_inside(random, 2 * round, 4 * j + m, (j == first_target_beat || j == first_target_beat + 1) ? target : blocker));
      beats.push_back(make_beat(taps));
    end
    for (int j = 0; j < 8; j++) begin
      tap_word_t taps [$];
      for (int m = 0; m < 4; m++)
        taps.push_back(tap_inside(random, 2 * round + 1, 4 * j + m, target));
      beats.push_back(make_beat(taps));
    end
    first = board.released.size();
    fills_before = fill_edges.size();
    beats_before = beat_edges.size();
    flip_tile(target, beats_taken + first_target_beat + 2);
    send(beats);
    wait_idle(1000, $sformatf("fill order round %0d", round));

    // the blocker taps issue one a cycle, from 2 edges after the first beat is taken; a fill taken
    // before the first older tap to the target can issue was taken while they waited
    if (board.released.size() - first != 2 || fill_edges.size() - fills_before != 4) begin
      fail($sformatf("fill order round %0d: warps or fills missing", round));
    end
    else begin
      longint earliest_issue;
      earliest_issue = beat_edges[beats_before] + 2 + 4 * first_target_beat;
      $display("fill order round %0d: first fill of the target taken at edge %0d, its older taps issue at edge %0d or later",
               round, fill_edges[fills_before], earliest_issue);
      if (fill_edges[fills_before] >= earliest_issue)
        fail($sformatf("fill order round %0d: the case was not reached, the older taps could have issued before the fill was taken",
                       round));
    end
  endtask

  // older taps to the target wait for lane-bank credit rather than for ports: four warps send eight
  // beats in a row to lane bank 0, one tap a slice; in beats 5 to 7 the slice-1 tap, at position
  // position, reads the target, whose replacement follows beat 7
  task automatic replace_while_credit_waits(int round, tile_t target, tile_row_t others, int position);
    int lanes [$];
    int slice_at [4];
    tap_beat_t beats [$];
    int first;
    bank_lanes(lanes);
    for (int m = 0; m < 4; m++)
      slice_at[m] = m;
    slice_at[position] = 1;
    slice_at[1] = position;
    for (int j = 0; j < 8; j++)
      for (int w = 0; w < 4; w++) begin
        tap_word_t taps [$];
        for (int m = 0; m < 4; m++) begin
          bit reads_target;
          reads_target = j == 1 && w >= 1 && slice_at[m] == 1;
          taps.push_back(tap_inside(random, 8 + w, lanes[4 * j + m], reads_target ? target : others[slice_at[m]]));
        end
        beats.push_back(make_beat(taps));
      end
    first = board.released.size();
    flip_tile(target, beats_taken + 8);
    send(beats);
    wait_idle(1000, $sformatf("fill order round %0d", round));
    if (board.released.size() - first != 4)
      fail($sformatf("fill order round %0d: warps missing", round));
  endtask

  task automatic run_fillorder();
    tile_t target;
    tile_t blocker;
    tile_t same_edge;

    target = make_tile(0, 1, 0);
    blocker = make_tile(0, 5, 0);
    same_edge = make_tile(0, 3, 0);
    if (slice_of(target) != slice_of(blocker) || place_of(target) == place_of(blocker))
      fail("bench: the fill-order tiles do not share a slice at two places");
    load_tile(target);
    load_tile(blocker);
    load_tile(same_edge);
    load_row(row_of_tiles(0, 4, 2));
    wait_fills(200);
    wait_idle(200, "fill order setup");

    // older taps to the target behind every blocker tap, then with blocker taps after them
    replace_while_waiting(0, target, blocker, 6);
    replace_while_waiting(1, target, blocker, 4);

    // older taps to the target held by credit
    for (int position = 0; position < 4; position++)
      replace_while_credit_waits(2 + position, target, row_of_tiles(0, 4, 2), position);

    // a tap and a fill of its quad taken at one edge: the tap reads the old texels
    for (int quad = 0; quad < 4; quad++) begin
      tap_word_t taps [$];
      logic [9:0] addr;
      wait_ready(50);
      for (int m = 0; m < 4; m++)
        taps.push_back(make_tap(4, 4 * quad + m, 0, 4 * 3 + 2 * quad[0], 2 * quad[1], random.fraction(), random.fraction()));
      tap_queue.push_back(make_beat(taps));
      addr = fill_address(same_edge, quad);
      send_fill(addr, memory.quad(addr) ^ {16{8'h80}});
      cycles(2);
      if (last_beat_edge != last_fill_edge)
        fail($sformatf("fill order: quad %0d tap taken at edge %0d and its fill at edge %0d, not together",
                       quad, last_beat_edge, last_fill_edge));
    end
    for (int j = 4; j < 8; j++) begin
      tap_word_t taps [$];
      for (int m = 0; m < 4; m++)
        taps.push_back(tap_inside(random, 4, 4 * j + m, same_edge));
      tap_queue.push_back(make_beat(taps));
    end
    wait_idle(500, "same-edge fills");

    // two fills to one quad back to back: the second stands
    for (int quad = 0; quad < 4; quad++) begin
      send_fill(fill_address(same_edge, quad), random_quad(random));
      send_fill(fill_address(same_edge, quad), random_quad(random));
    end
    wait_fills(100);
    begin
      tap_beat_t beats [$];
      int lanes [$];
      lanes_in_order(lanes);
      for (int j = 0; j < 8; j++) begin
        tap_word_t taps [$];
        for (int m = 0; m < 4; m++)
          taps.push_back(tap_inside(random, 5, 4 * j + m, same_edge));
        beats.push_back(make_beat(taps));
      end
      send(beats);
    end
    wait_idle(500, "two fills to one quad");
  endtask

  task automatic run_alias();
    tile_t tiles [$];
    logic [7:0] places [$];
    tile_t pairs [6][2];
    int first [6][3];

    // (slot, tx, ty) of the first tile; the second is (tx + 2, ty + 1)
    first = '{'{0, 0, 0}, '{0, 2, 0}, '{2, 5, 3}, '{5, 100, 37}, '{7, 254, 254}, '{3, 61, 130}};
    foreach (pairs[p]) begin
      pairs[p][0] = make_tile(first[p][0], first[p][1], first[p][2]);
      pairs[p][1] = make_tile(first[p][0], first[p][1] + 2, first[p][2] + 1);
    end
    foreach (pairs[p]) begin
      if (slice_of(pairs[p][0]) != slice_of(pairs[p][1]))
        fail($sformatf("bench: alias pair %0d lies in two slices", p));
      if (place_of(pairs[p][0]) == place_of(pairs[p][1]))
        fail($sformatf("bench: the typed tile index aliases pair %0d", p));
      for (int i = 0; i < 2; i++) begin
        foreach (places[j])
          if (places[j] == place_of(pairs[p][i]))
            fail($sformatf("bench: alias pair %0d tile %0d lands on a place already in use", p, i));
        places.push_back(place_of(pairs[p][i]));
        tiles.push_back(pairs[p][i]);
      end
    end
    foreach (tiles[i])
      load_tile(tiles[i]);
    wait_fills(400);

    // each warp reads both tiles of a pair, alternating
    foreach (pairs[p]) begin
      tap_beat_t beats [$];
      for (int j = 0; j < 8; j++) begin
        tap_word_t taps [$];
        for (int m = 0; m < 4; m++)
          taps.push_back(tap_inside(random, p, 4 * j + m, pairs[p][m % 2]));
        beats.push_back(make_beat(taps));
      end
      send(beats);
    end
    // one warp over every tile at once
    begin
      tap_beat_t beats [$];
      for (int j = 0; j < 8; j++) begin
        tap_word_t taps [$];
        for (int m = 0; m < 4; m++)
          taps.push_back(tap_inside(random, 6, 4 * j + m, tiles[(4 * j + m) % tiles.size()]));
        beats.push_back(make_beat(taps));
      end
      send(beats);
    end
    wait_idle(2000, "alias");
  endtask

  task automatic run_hotspot();
    tile_t hot;
    tile_t left;
    tile_t right;
    tile_t quiet [2];
    int first;
    hot = make_tile(0, 0, 0);
    left = make_tile(0, 3, 0);
    right = make_tile(0, 4, 0);
    quiet[0] = make_tile(0, 1, 0);
    quiet[1] = make_tile(0, 2, 0);
    load_tile(hot);
    load_tile(left);
    load_tile(right);
    load_tile(quiet[0]);
    load_tile(quiet[1]);
    wait_fills(200);

    first = board.released.size();
    for (int round = 0; round < 3; round++) begin
      for (int h = 1; h < 16; h++) begin
        tap_beat_t beats [$];
        int lanes [$];
        // tap X of warp 0 joins after five hammer warps: base tile in slice 3, right texels in slice 0
        if (h == 6) begin
          for (int j = 0; j < 8; j++) begin
            tap_word_t taps [$];
            for (int m = 0; m < 4; m++) begin
              if (j == 7 && m == 3)
                taps.push_back(make_tap(0, 0, 0, 15, 1 + round % 2, random.fraction(), random.fraction()));
              else
                taps.push_back(tap_inside(random, 0, (4 * j + m + 1) % 32, quiet[m % 2]));
            end
            beats.push_back(make_beat(taps));
          end
          send(beats);
          beats.delete();
        end
        lanes_in_order(lanes);
        random.shuffle(lanes);
        for (int j = 0; j < 8; j++) begin
          tap_word_t taps [$];
          for (int m = 0; m < 4; m++)
            taps.push_back(make_tap(h, lanes[4 * j + m], 0, 0, 0, random.fraction(), random.fraction()));
          beats.push_back(make_beat(taps));
        end
        send(beats);
      end
    end
    wait_idle(6000, "hotspot");

    for (int i = first; i < board.released.size(); i++)
      if (board.released[i].tag == 0) begin
        $display("hotspot: warp 0 (serial %0d) first beat %0d cycles after tap X was taken",
                 board.released[i].serial, board.released[i].latency);
        if (board.released[i].latency > HOTSPOT_LIMIT)
          fail($sformatf("hotspot: warp 0 returns %0d cycles after tap X, more than %0d",
                         board.released[i].latency, HOTSPOT_LIMIT));
      end
  endtask

  // reset asserted in mid-traffic, then a tap, a fill and a ring word offered from the first cycle
  task automatic reset_round(int round, int length, tile_row_t rows [2], tile_t spare);
    tap_beat_t beats [$];
    tap_beat_t after [$];
    tap_word_t taps [$];
    int lanes [$];
    logic [9:0] spare_addr;
    logic [7:0] value;
    int waited;
    longint rise_edge;
    longint ring_rise_edge;
    int beats_before;
    int fills_before;
    int ring_before;

    expect_write(4'h1, 8'h55, 8'h55, "before reset");
    expect_write(4'h0, 8'h00, 8'h00, "before reset");

    conflict_free_warps(0, 20, rows, beats);
    send(beats);
    for (int i = 0; i < 40; i++) begin
      logic [9:0] addr;
      addr = fill_address(rows[i % 2][i % 4], i % 4);
      send_fill(addr, memory.quad(addr), 4);
    end
    for (int i = 0; i < 30; i++)
      ring_queue.push_back({1'b0, 1'b0, 2'b00, 4'h1, 8'h00});
    if (round == 1)
      ring_hold = 1'b1;

    waited = 0;
    while (!(board.released.size() >= 2 && board.current != null) && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (board.current == null)
      fail($sformatf("reset round %0d: no results leaving before the reset", round));

    rst_n = 1'b0;
    tap_queue.delete();
    tap_valid = '0;
    fill_queue.delete();
    fill_valid = 1'b0;
    ring_queue.delete();
    ring_in_valid = 1'b0;

    // fresh traffic offered through the reset once it is active: a warp, a fill of a spare quad and a ring read
    cycles(2);
    lanes_in_order(lanes);
    conflict_free_warp(random, 15, rows[0], lanes, after);
    send(after);
    spare_addr = fill_address(spare, 0);
    send_fill(spare_addr, random_quad(random));
    while (ring_low_run < 2)
      @(negedge ring_clk);
    ring_queue.push_back({1'b0, 1'b0, 2'b00, 4'h1, 8'h00});
    while (core_low_run < length - 2)
      cycles(1);
    ring_hold = 1'b0;
    cycles(2);
    beats_before = beats_taken;
    fills_before = fills_taken;
    ring_before = ring_taken;
    rst_n = 1'b1;
    rise_edge = core_edge + 1;
    ring_rise_edge = ring_edge + 1;

    // a warp reading only the refilled quad, offered once the fill is taken
    for (int j = 0; j < 8; j++) begin
      taps.delete();
      for (int m = 0; m < 4; m++)
        taps.push_back(make_tap(14, 4 * j + m, spare.slot, 4 * spare.tx, 4 * spare.ty, random.fraction(), random.fraction()));
      after.delete();
      after.push_back(make_beat(taps));
      after[0].after_fills = fills_before + 1;
      send(after);
    end

    waited = 0;
    while ((beats_taken == beats_before || fills_taken == fills_before) && waited < 20) begin
      cycles(1);
      waited++;
    end
    if (beats_taken == beats_before || fills_taken == fills_before)
      fail($sformatf("reset round %0d: the tap or fill offered through reset not taken after 20 cycles", round));
    else
      $display("reset round %0d: rst_n rises before edge %0d; first beat taken at edge %0d, first fill at edge %0d",
               round, rise_edge, last_beat_edge, last_fill_edge);
    if (beats_taken != beats_before && last_beat_edge > rise_edge + READY_AFTER_RESET + 1)
      fail($sformatf("reset round %0d: first beat taken %0d edges after rst_n rises", round, last_beat_edge - rise_edge));
    wait_idle(1000, $sformatf("reset round %0d", round));
    wait_ring_idle(100);
    if (ring_taken == ring_before)
      fail($sformatf("reset round %0d: the ring word offered through reset was not taken", round));
    else if (last_ring_edge - ring_rise_edge > READY_AFTER_RESET + 1)
      fail($sformatf("reset round %0d: ring word taken %0d ring edges after rst_n rises", round, last_ring_edge - ring_rise_edge));
    expect_register(4'h0, 8'h02, "after reset");
    expect_register(4'h1, 8'hFF, "after reset");
    ring_cycles(4);
    expect_register(4'h5, 8'(board.released.size() - released_at_reset), "warps released since reset");
  endtask

  task automatic run_reset();
    tile_row_t rows [2];
    tile_t spare;
    int offers [3];
    rows[0] = row_of_tiles(0, 0, 0);
    rows[1] = row_of_tiles(0, 0, 1);
    spare = make_tile(1, 9, 2);
    load_row(rows[0]);
    load_row(rows[1]);
    load_tile(spare);
    wait_fills(200);
    offers = quiet_offers;
    reset_round(0, 14, rows, spare);
    reset_round(1, 9, rows, spare);
    $display("reset: edges in reset with a tap beat offered %0d, with a fill offered %0d, ring edges with a word offered %0d",
             quiet_offers[0] - offers[0], quiet_offers[1] - offers[1], quiet_offers[2] - offers[2]);
    if (quiet_offers[0] == offers[0] || quiet_offers[1] == offers[1] || quiet_offers[2] == offers[2])
      fail("reset: the case was not reached, a port had nothing offered while in reset");
  endtask

  task automatic run_ring();
    logic [7:0] reset_value [16];
    logic [15:0] out;
    tile_row_t rows [2];
    tap_beat_t beats [$];
    int taken_before;

    // reset values, then writes
    foreach (reset_value[addr])
      reset_value[addr] = 8'h00;
    reset_value[0] = 8'h02;
    reset_value[1] = 8'hFF;
    reset_value[2] = 8'hFF;
    for (int addr = 0; addr < 16; addr++)
      expect_register(4'(addr), reset_value[addr], "reset value");
    expect_write(4'h0, 8'h00, 8'h00, "control");
    expect_write(4'h1, 8'h5A, 8'h5A, "droop threshold");
    expect_write(4'h2, 8'hA5, 8'hA5, "temperature threshold");
    expect_register(4'h1, 8'h5A, "droop threshold");
    expect_register(4'h2, 8'hA5, "temperature threshold");
    for (int addr = 6; addr < 16; addr++) begin
      expect_write(4'(addr), 8'hAA, 8'h00, "unused address");
      expect_register(4'(addr), 8'h00, "unused address");
    end
    expect_write(4'h4, 8'h77, 8'h00, "alert count is read only");
    expect_write(4'h5, 8'h77, 8'h00, "warp count is read only");
    expect_write(4'h3, 8'h02, 8'h00, "alert now is read only");
    expect_write(4'h0, 8'hFF, 8'h03, "control fields");

    // thresholds refused while the sensor is enabled
    expect_write(4'h0, 8'h01, 8'h01, "sensor on");
    expect_write(4'h1, 8'h33, 8'h5A, "droop threshold with SENSOR_EN = 1");
    expect_write(4'h2, 8'h44, 8'hA5, "temperature threshold with SENSOR_EN = 1");
    expect_register(4'h1, 8'h5A, "droop threshold with SENSOR_EN = 1");
    expect_write(4'h0, 8'h00, 8'h00, "sensor off");
    expect_write(4'h1, 8'h33, 8'h33, "droop threshold with SENSOR_EN = 0");
    expect_write(4'h0, 8'h02, 8'h02, "control back to reset value");

    // words for other nodes and responses pass
    for (int hop = 1; hop < 4; hop++) begin
      logic [15:0] word;
      word = {1'b0, 1'b1, 2'(hop), 4'h0, 8'h01};
      ring_word(word, out);
    end
    for (int i = 0; i < 4; i++)
      ring_word({1'b1, 15'(random.next())}, out);
    expect_register(4'h0, 8'h02, "control after passing words");

    // backpressure: one word held, the node takes no other
    ring_hold = 1'b1;
    taken_before = ring_taken;
    for (int i = 0; i < 3; i++)
      ring_queue.push_back({1'b0, 1'b0, 2'b00, 4'(i), 8'h00});
    ring_cycles(12);
    if (ring_taken - taken_before != 1 || ring_out_valid !== 1'b1)
      fail($sformatf("ring backpressure: %0d words taken while ring_out_ready is low, ring_out_valid %b",
                     ring_taken - taken_before, ring_out_valid));
    ring_hold = 1'b0;
    wait_ring_idle(100);

    // random words under random backpressure
    ring_jitter = 1'b1;
    for (int i = 0; i < 60; i++) begin
      logic [15:0] word;
      word = 16'(random.next());
      if (random.chance(50))
        word[15:12] = 4'b0000;
      ring_queue.push_back(word);
    end
    wait_ring_idle(800);
    ring_jitter = 1'b0;
    expect_write(4'h0, 8'h02, 8'h02, "control back to reset value");
    expect_write(4'h1, 8'h40, 8'h40, "droop threshold");
    expect_write(4'h2, 8'hFF, 8'hFF, "temperature threshold");

    // warp count
    rows[0] = row_of_tiles(0, 0, 0);
    rows[1] = row_of_tiles(0, 0, 1);
    load_row(rows[0]);
    load_row(rows[1]);
    wait_fills(200);
    conflict_free_warps(0, 5, rows, beats);
    send(beats);
    wait_idle(400, "ring warp count");
    ring_cycles(4);
    expect_register(4'h5, 8'd5, "warp count after 5 warps");
    beats.delete();
    conflict_free_warps(5, 255, rows, beats);
    send(beats);
    wait_idle(4000, "ring warp count wrap");
    ring_cycles(4);
    expect_register(4'h5, 8'd4, "warp count after 260 warps");

    // alert count, alert seen and alert now
    expect_register(4'h3, 8'h00, "status before the alert");
    expect_write(4'h0, 8'h01, 8'h01, "sensor on, stop off");
    cycles(10);
    droop_stim_pkg::droop_level = 8'h80;
    cycles(20);
    expect_register(4'h3, 8'h03, "status while the alert holds");
    expect_register(4'h4, 8'd1, "alert count after one alert");
    droop_stim_pkg::droop_level = 0;
    cycles(10);
    ring_cycles(3);
    expect_register(4'h3, 8'h01, "status after the alert");
    expect_write(4'h3, 8'h01, 8'h00, "alert seen cleared");
    expect_register(4'h3, 8'h00, "status after clearing");

    // two alert edges four cycles apart are both counted
    droop_stim_pkg::droop_level = 8'h80;
    cycles(2);
    droop_stim_pkg::droop_level = 0;
    cycles(2);
    droop_stim_pkg::droop_level = 8'h80;
    cycles(2);
    droop_stim_pkg::droop_level = 0;
    cycles(30);
    expect_register(4'h4, 8'd3, "alert count after two close alerts");
    expect_register(4'h3, 8'h01, "status after two close alerts");
    expect_write(4'h1, 8'h10, 8'h40, "droop threshold with SENSOR_EN = 1");
    expect_write(4'h0, 8'h02, 8'h02, "sensor off");

    threshold_sweep(0);
    threshold_sweep(1);
  endtask

  // every threshold bit reaches the sensor: a level equal to the threshold raises no alert, one above does
  task automatic threshold_sweep(bit temperature);
    logic [7:0] thresholds [$];
    logic [7:0] status;
    logic [3:0] addr;
    thresholds = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'h7F, 8'hFE, 8'hFF};
    addr = temperature ? 4'h2 : 4'h1;
    foreach (thresholds[i]) begin
      expect_write(4'h0, 8'h00, 8'h00, "threshold sweep, sensor off");
      expect_write(4'h1, temperature ? 8'hFF : thresholds[i], temperature ? 8'hFF : thresholds[i], "threshold sweep");
      expect_write(4'h2, temperature ? thresholds[i] : 8'hFF, temperature ? thresholds[i] : 8'hFF, "threshold sweep");
      expect_write(4'h0, 8'h01, 8'h01, "threshold sweep, sensor on");
      for (int above = 0; above < 2; above++) begin
        if (temperature)
          droop_stim_pkg::temp_level = int'(thresholds[i]) + above;
        else
          droop_stim_pkg::droop_level = int'(thresholds[i]) + above;
        cycles(12);
        ring_cycles(3);
        ring_read(4'h3, status);
        if (status[1] !== 1'(above))
          fail($sformatf("%s threshold %02h, level %0d: ALERT_NOW reads %b, expected %0d", temperature ? "temperature" : "droop",
                         thresholds[i], int'(thresholds[i]) + above, status[1], above));
      end
      droop_stim_pkg::droop_level = 0;
      droop_stim_pkg::temp_level = 0;
      cycles(12);
    end
    expect_write(4'h0, 8'h02, 8'h02, "threshold sweep done");
  endtask

  // random warps, several open at once, taps of several tags in one beat
  function automatic void mixed_warps(int count, ref tap_beat_t beats [$]);
    int lanes_left [16][$];
    int fresh [$];
    int active [$];
    bit busy [16];
    int started;
    foreach (busy[tag])
      busy[tag] = 1'b0;
    started = 0;
    while (started < count || active.size() > 0) begin
      tap_beat_t beat;
      int target;
      target = random.range(1, 4);
      while (active.size() < target && started < count) begin
        int tag;
        tag = random.below(16);
        while (busy[tag])
          tag = (tag + 1) % 16;
        busy[tag] = 1'b1;
        active.push_back(tag);
        lanes_in_order(fresh);
        random.shuffle(fresh);
        lanes_left[tag] = fresh;
        started++;
      end
      beat = make_beat('{});
      beat.gap = random.chance(20) ? random.range(1, 6) : 0;
      for (int k = 0; k < 4; k++) begin
        if (random.chance(75) && active.size() > 0) begin
          int pick;
          int tag;
          int u;
          int v;
          pick = random.below(active.size());
          tag = active[pick];
          u = random.chance(10) ? 1023 : random.below(1024);
          v = random.chance(10) ? 1023 : random.below(1024);
          beat.valid[k] = 1'b1;
          beat.data[48*k +: 48] = make_tap(tag, lanes_left[tag].pop_front(), random.below(8), u, v,
                                           random.fraction(), random.fraction());
          if (lanes_left[tag].size() == 0) begin
            active.delete(pick);
            busy[tag] = 1'b0;
          end
        end
      end
      if (beat.valid != 0)
        beats.push_back(beat);
    end
  endfunction

  task automatic run_random();
    tap_beat_t beats [$];
    int first;
    int fill_count;
    for (int addr = 0; addr < 1024; addr++)
      send_fill(10'(addr), random_quad(random));
    wait_fills(8000);

    mixed_warps(150, beats);
    first = board.released.size();
    fill_count = 120;
    for (int i = 0; i < fill_count; i++)
      send_fill(10'(random.below(1024)), random_quad(random), random.chance(30) ? 0 : random.range(1, 30),
                beats_taken + i * beats.size() / fill_count);
    send(beats);
    ring_jitter = 1'b1;
    for (int i = 0; i < 40; i++) begin
      logic [15:0] word;
      word = 16'(random.next());
      if (random.chance(50))
        word[15:12] = 4'b0000;
      // keep the sensor off, so that no alert stops the stream
      if (word[15:12] == 0 && word[11:8] == 0)
        word[0] = 1'b0;
      ring_queue.push_back(word);
    end
    wait_idle(30000, "random");
    wait_ring_idle(400);
    ring_jitter = 1'b0;
    $display("random: %0d warps in %0d beats, %0d fills, %0d ring words", board.released.size() - first, beats.size(),
             fills_taken, ring_taken);
    ring_cycles(4);
    expect_register(4'h5, 8'(board.released.size() - released_at_reset), "warp count after random traffic");
  endtask

  initial begin
    string name;
    int seed;
    int runs_ok;

    droop_stim_pkg::droop_level = 0;
    droop_stim_pkg::temp_level = 0;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    test_name = name;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed * 1000 + name.len());
    $display("test=%s seed=%0d period_ns=%.3f", name, seed, period_ns);

    // Reset from time 0 for 20 core cycles (5 ring cycles). Registers start
    // random in gate-level runs, and the top's reset takes 3 core edges to
    // reach the slices, so the design's own assertions are off until reset
    // has acted everywhere.
    $assertoff(0, dut);
    rst_n = 1'b0;
    cycles(20);
    $asserton(0, dut);
    rst_n = 1'b1;
    cycles(6);
    wait_ready(10);

    runs_ok = 1;
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "alert": run_alert();
      "peak": run_peak();
      "interleave": run_interleave();
      "bankpattern": run_bankpattern();
      "fillorder": run_fillorder();
      "alias": run_alias();
      "hotspot": run_hotspot();
      "reset": run_reset();
      "ring": run_ring();
      "random": run_random();
      default: begin
        fail($sformatf("unknown test %s", name));
        runs_ok = 0;
      end
    endcase

    if (runs_ok) begin
      wait_idle(2000, "end of run");
      wait_ring_idle(200);
      if (board.incomplete() != 0)
        fail($sformatf("bench: %0d warps left incomplete", board.incomplete()));
    end
    cycles(5);
    $display("%s: %0d taps, %0d beats and %0d fills taken, %0d warps returned, %0d ring words",
             name, board.taps_taken, beats_taken, fills_taken, board.released.size(), ring_taken);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s: %0d errors", name, error_count);
    $finish;
  end

endmodule
