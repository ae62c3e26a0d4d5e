package tmu_tb_pkg;

  // tap word
  typedef struct packed {
    logic [3:0] warp;
    logic [4:0] lane;
    logic [2:0] slot;
    logic [9:0] u;
    logic [9:0] v;
    logic [7:0] fu;
    logic [7:0] fv;
  } tap_word_t;

  // gap: idle edges before the beat is offered; after_fills: offered once this many fills were taken
  typedef struct packed {
    logic [3:0] valid;
    logic [191:0] data;
    int gap;
    int after_fills;
  } tap_beat_t;

  // after_beats: offered once this many tap beats were taken
  typedef struct packed {
    logic [9:0] addr;
    logic [127:0] data;
    int gap;
    int after_beats;
  } fill_beat_t;

  typedef struct packed {
    logic [2:0] slot;
    logic [7:0] tx;
    logic [7:0] ty;
  } tile_t;

  // four tiles indexed by slice
  typedef tile_t [3:0] tile_row_t;

  // run state shared by the bench's classes
  string test_name = "";
  longint core_edge = 0;
  int error_count = 0;
  int error_limit = 20;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR test=%s edge %0d: %s", test_name, core_edge, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL test=%s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  // mapping
  function automatic logic [1:0] tile_slice(logic [7:0] tx, logic [7:0] ty);
    return 2'(tx[1:0] + {ty[0], 1'b0});
  endfunction

  function automatic logic [5:0] tile_index(logic [2:0] slot, logic [7:0] tx, logic [7:0] ty);
    logic [5:0] index;
    index[0] = tx[2] ^ tx[5] ^ slot[0];
    index[1] = tx[3] ^ tx[6] ^ slot[1];
    index[2] = tx[4] ^ tx[7] ^ ty[3] ^ slot[2];
    index[3] = ty[0] ^ ty[3] ^ ty[5];
    index[4] = ty[1] ^ ty[4] ^ ty[6];
    index[5] = ty[2] ^ ty[7];
    return index;
  endfunction

  function automatic tile_t make_tile(int slot, int tx, int ty);
    tile_t tile;
    tile.slot = 3'(slot);
    tile.tx = 8'(tx);
    tile.ty = 8'(ty);
    return tile;
  endfunction

  function automatic logic [1:0] slice_of(tile_t tile);
    return tile_slice(tile.tx, tile.ty);
  endfunction

  function automatic logic [7:0] place_of(tile_t tile);
    return {slice_of(tile), tile_index(tile.slot, tile.tx, tile.ty)};
  endfunction

  // quad q = {y[1], x[1]}
  function automatic logic [9:0] fill_address(tile_t tile, int quad);
    return {slice_of(tile), tile_index(tile.slot, tile.tx, tile.ty), 2'(quad)};
  endfunction

  // arithmetic
  function automatic int weight(int fu, int fv, int corner);
    int w11;
    w11 = (fu * fv + 128) >> 8;
    case (corner)
      0: return 256 - fu - fv + w11;
      1: return fu - w11;
      2: return fv - w11;
      default: return w11;
    endcase
  endfunction

  // texels indexed by corner {dy, dx}
  function automatic logic [31:0] blend(logic [31:0] texel [4], int fu, int fv);
    logic [31:0] result;
    for (int channel = 0; channel < 4; channel++) begin
      int sum;
      sum = 0;
      for (int corner = 0; corner < 4; corner++)
        sum += int'(texel[corner][8*channel +: 8]) * weight(fu, fv, corner);
      result[8*channel +: 8] = 8'((sum + 128) >> 8);
    end
    return result;
  endfunction

  function automatic tap_word_t make_tap(int warp, int lane, int slot, int u, int v, int fu, int fv);
    tap_word_t tap;
    tap.warp = 4'(warp);
    tap.lane = 5'(lane);
    tap.slot = 3'(slot);
    tap.u = 10'(u);
    tap.v = 10'(v);
    tap.fu = 8'(fu);
    tap.fv = 8'(fv);
    return tap;
  endfunction

  function automatic tap_beat_t make_beat(tap_word_t taps [$], int gap = 0);
    tap_beat_t beat;
    beat.valid = '0;
    beat.data = '0;
    beat.gap = gap;
    beat.after_fills = 0;
    foreach (taps[k]) begin
      beat.valid[k] = 1'b1;
      beat.data[48*k +: 48] = taps[k];
    end
    return beat;
  endfunction

  function automatic fill_beat_t make_fill(logic [9:0] addr, logic [127:0] data, int gap = 0);
    fill_beat_t fill;
    fill.addr = addr;
    fill.data = data;
    fill.gap = gap;
    fill.after_beats = 0;
    return fill;
  endfunction

  // xorshift generator, so that a seed gives the same run on every simulator
  class random_source;
    logic [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // fractions with the ends of the range more often than uniform
    function int fraction();
      case (below(8))
        0: return 0;
        1: return 255;
        2: return 128;
        default: return below(256);
      endcase
    endfunction

    function void shuffle(ref int items [$]);
      for (int i = items.size() - 1; i > 0; i--) begin
        int j;
        int held;
        j = below(i + 1);
        held = items[i];
        items[i] = items[j];
        items[j] = held;
      end
    endfunction
  endclass

  // bank contents as the fills left them, by slice, bank and word
  class texture_memory;
    logic [31:0] texel [4][4][256];
    bit known [4][4][256];

    function new();
      for (int s = 0; s < 4; s++)
        for (int b = 0; b < 4; b++)
          for (int w = 0; w < 256; w++) begin
            texel[s][b][w] = '0;
            known[s][b][w] = 1'b0;
          end
    endfunction

    function void fill(logic [9:0] addr, logic [127:0] data);
      for (int b = 0; b < 4; b++) begin
        texel[addr[9:8]][b][addr[7:0]] = data[32*b +: 32];
        known[addr[9:8]][b][addr[7:0]] = 1'b1;
      end
    endfunction

    function logic [127:0] quad(logic [9:0] addr);
      logic [127:0] data;
      for (int b = 0; b < 4; b++)
        data[32*b +: 32] = texel[addr[9:8]][b][addr[7:0]];
      return data;
    endfunction

    // texel (x, y) of a slot
    function logic [31:0] read(logic [2:0] slot, logic [9:0] x, logic [9:0] y, ref bit ok);
      logic [1:0] slice;
      logic [1:0] bank;
      logic [7:0] word;
      slice = tile_slice(x[9:2], y[9:2]);
      bank = {y[0], x[0]};
      word = {tile_index(slot, x[9:2], y[9:2]), y[1], x[1]};
      if (!known[slice][bank][word])
        ok = 1'b0;
      return texel[slice][bank][word];
    endfunction

    function logic [31:0] result(tap_word_t tap, ref bit ok);
      logic [31:0] corner_texel [4];
      for (int corner = 0; corner < 4; corner++)
        corner_texel[corner] = read(tap.slot, 10'(tap.u + corner[0]), 10'(tap.v + corner[1]), ok);
      return blend(corner_texel, int'(tap.fu), int'(tap.fv));
    endfunction
  endclass

  class warp_record;
    int tag;
    int serial;
    int count;
    bit taken [32];
    logic [31:0] expected [32];
    longint first_take;
    longint last_take;
    longint first_beat;
    int latency;

    function new(int tag, int serial, longint at_edge);
      this.tag = tag;
      this.serial = serial;
      count = 0;
      first_take = at_edge;
      last_take = at_edge;
      first_beat = -1;
      latency = -1;
      foreach (taken[lane]) begin
        taken[lane] = 1'b0;
        expected[lane] = '0;
      end
    endfunction
  endclass

  // expected results of every warp in flight, and the check of each result beat
  class scoreboard;
    warp_record waiting [16][$];
    warp_record released [$];
    warp_record current;
    int next_beat;
    int serial_next;
    int outstanding;
    int taps_taken;

    function new();
      clear();
      serial_next = 0;
    endfunction

    // in-flight state is dropped by a reset
    function void clear();
      foreach (waiting[tag])
        waiting[tag].delete();
      current = null;
      next_beat = 0;
      outstanding = 0;
    endfunction

    function warp_record take(longint at_edge, tap_word_t tap, logic [31:0] expected);
      warp_record record;
      int tag;
      tag = int'(tap.warp);
      if (waiting[tag].size() == 0 || waiting[tag][$].count == 32) begin
        if (waiting[tag].size() >= 2)
          fail($sformatf("tag %0d: a third warp taken while two are in flight", tag));
        record = new(tag, serial_next++, at_edge);
        waiting[tag].push_back(record);
        outstanding++;
      end
      record = waiting[tag][$];
      if (record.taken[tap.lane])
        fail($sformatf("bench: warp %0d lane %0d sent twice", tag, tap.lane));
      record.taken[tap.lane] = 1'b1;
      record.expected[tap.lane] = expected;
      record.count++;
      record.last_take = at_edge;
      taps_taken++;
      return record;
    endfunction

    // a result beat seen before at_edge; it was loaded at at_edge - 1
    function void beat(longint at_edge, logic [3:0] warp, logic [2:0] beat_number, logic [127:0] data);
      int tag;
      tag = int'(warp);
      if (current == null) begin
        if (beat_number != 0)
          fail($sformatf("warp %0d starts with beat %0d, not 0", tag, beat_number));
        if (waiting[tag].size() == 0) begin
          fail($sformatf("result beat for warp %0d, which has no warp in flight", tag));
          return;
        end
        current = waiting[tag][0];
        if (current.count != 32)
          fail($sformatf("warp %0d (serial %0d) leaves after %0d of 32 taps", tag, current.serial, current.count));
        current.first_beat = at_edge - 1;
        current.latency = int'(at_edge - 1 - current.last_take);
        next_beat = 0;
      end
      if (tag != current.tag)
        fail($sformatf("beat %0d of warp %0d interrupts warp %0d at its beat %0d", beat_number, tag, current.tag, next_beat));
      if (int'(beat_number) != next_beat)
        fail($sformatf("warp %0d: beat %0d where beat %0d is due", current.tag, beat_number, next_beat));
      for (int m = 0; m < 4; m++) begin
        int lane;
        lane = 4 * next_beat + m;
        if (data[32*m +: 32] !== current.expected[lane])
          fail($sformatf("warp %0d (serial %0d) lane %0d: result %08h, expected %08h",
                         current.tag, current.serial, lane, data[32*m +: 32], current.expected[lane]));
      end
      next_beat++;
      if (next_beat == 8) begin
        void'(waiting[current.tag].pop_front());
        released.push_back(current);
        outstanding--;
        current = null;
        next_beat = 0;
      end
    endfunction

    function void idle(longint at_edge);
      if (current != null)
        fail($sformatf("warp %0d: no beat where beat %0d is due", current.tag, next_beat));
    endfunction

    function int incomplete();
      int found;
      found = 0;
      foreach (waiting[tag])
        foreach (waiting[tag][i])
          if (waiting[tag][i].count != 32)
            found++;
      return found;
    endfunction
  endclass

  // a tap as the pick sees it: a port is bit 4 * slice + bank, and the issue slot is the
  // slice of the bank-0 texel
  class window_tap;
    int tag;
    int lane_bank;
    int slot;
    logic [15:0] ports;

    function new(tap_word_t tap);
      tag = int'(tap.warp);
      lane_bank = int'(tap.lane[1:0]);
      ports = '0;
      for (int b = 0; b < 4; b++) begin
        logic [9:0] x;
        logic [9:0] y;
        logic [1:0] slice;
        x = tap.u + 10'(b[0] ^ tap.u[0]);
        y = tap.v + 10'(b[1] ^ tap.v[0]);
        slice = tile_slice(x[9:2], y[9:2]);
        ports[4 * int'(slice) + b] = 1'b1;
        if (b == 0)
          slot = int'(slice);
      end
    endfunction
  endclass

  class intake_beat;
    longint taken;
    window_tap taps [$];
  endclass

  typedef struct {
    longint edge_due;
    int tag;
    int lane_bank;
  } result_event_t;

  // Issue timing by the specification's rules, from the beats that the block takes: refill,
  // the two-round pick, lane-bank credit, the write queue and the release order. It predicts
  // the edge that loads each warp's first beat. It holds only from an idle block, with no
  // fill taken and no tag used twice while it runs; it fails otherwise.
  class pick_model;
    int window_taps;
    int credits;
    bit active;
    intake_beat intake [$];
    window_tap window [$];
    result_event_t in_flight [$];
    result_event_t write_queue [4][$];
    int free_credits [4];
    int taps_taken [16];
    int writes [16];
    longint first_take [16];
    longint predicted [16];
    longint release_free;

    function new(int window_taps, int credits);
      this.window_taps = window_taps;
      this.credits = credits;
      active = 1'b0;
    endfunction

    function void start();
      active = 1'b1;
      intake.delete();
      window.delete();
      in_flight.delete();
      foreach (write_queue[r]) begin
        write_queue[r].delete();
        free_credits[r] = credits;
      end
      foreach (taps_taken[tag]) begin
        taps_taken[tag] = 0;
        writes[tag] = 0;
        first_take[tag] = -1;
        predicted[tag] = -1;
      end
      release_free = 0;
    endfunction

    function void stop();
      active = 1'b0;
    endfunction

    // the state after edge now, from the state after the edge before
    function void advance(longint now);
      bit issue [$];
      int room;
      room = window_taps - window.size();
      pick(issue);
      write(now);
      arrive(now);

      // issue: the results reach the write queue 7 edges later, in slot order
      for (int slot = 0; slot < 4; slot++)
        foreach (window[i])
          if (issue[i] && window[i].slot == slot) begin
            result_event_t result;
            result.edge_due = now + 7;
            result.tag = window[i].tag;
            result.lane_bank = window[i].lane_bank;
            in_flight.push_back(result);
            free_credits[window[i].lane_bank]--;
          end
      for (int i = window.size() - 1; i >= 0; i--)
        if (issue[i])
          window.delete(i);

      // refill: the oldest beat enters if the entries free before this edge number at least its taps
      if (intake.size() > 0 && intake[0].taken < now && intake[0].taps.size() <= room) begin
        foreach (intake[0].taps[k])
          window.push_back(intake[0].taps[k]);
        void'(intake.pop_front());
      end
    endfunction

    // two rounds over the window, oldest first; a pick issues if its lane bank has credit
    function void pick(ref bit issue [$]);
      logic [15:0] round_one_ports;
      logic [15:0] older_ports;
      logic [15:0] candidate_ports;
      int rank [4];
      bit round_one [$];
      issue.delete();
      round_one_ports = '0;
      older_ports = '0;
      foreach (window[i]) begin
        round_one.push_back((window[i].ports & older_ports) == 0);
        older_ports |= window[i].ports;
        if (round_one[i])
          round_one_ports |= window[i].ports;
      end
      candidate_ports = '0;
      rank = '{0, 0, 0, 0};
      foreach (window[i]) begin
        bit candidate;
        bit picked;
        bit credit;
        int r;
        candidate = !round_one[i] && (window[i].ports & round_one_ports) == 0;
        picked = round_one[i] || (candidate && (window[i].ports & candidate_ports) == 0);
        if (candidate)
          candidate_ports |= window[i].ports;
        r = window[i].lane_bank;
        credit = free_credits[r] >= 4 || (free_credits[r] >= 1 && rank[r] == 0);
        rank[r]++;
        issue.push_back(picked && credit);
      end
    endfunction

    // one macro write a cycle in each lane bank, of a result queued before this edge; its
    // credit counts from the next pick
    function void write(longint now);
      result_event_t completed [$];
      for (int r = 0; r < 4; r++)
        if (write_queue[r].size() > 0 && write_queue[r][0].edge_due < now) begin
          result_event_t result;
          result = write_queue[r].pop_front();
          free_credits[r]++;
          writes[result.tag]++;
          if (writes[result.tag] == 32)
            completed.push_back(result);
        end

      // warps complete at one edge leave oldest first, then the lower tag
      completed.sort() with (first_take[item.tag] * 16 + item.tag);
      foreach (completed[i]) begin
        longint first_beat;
        first_beat = now + 3 > release_free ? now + 3 : release_free;
        predicted[completed[i].tag] = first_beat;
        release_free = first_beat + 8;
      end
    endfunction

    function void arrive(longint now);
      while (in_flight.size() > 0 && in_flight[0].edge_due == now) begin
        result_event_t result;
        result = in_flight.pop_front();
        write_queue[result.lane_bank].push_back(result);
      end
    endfunction

    function void take(longint now, tap_word_t taps [$]);
      intake_beat beat;
      beat = new();
      beat.taken = now;
      foreach (taps[k]) begin
        window_tap entry;
        int tag;
        entry = new(taps[k]);
        tag = entry.tag;
        if (taps_taken[tag] == 32)
          fail($sformatf("bench: pick model: tag %0d used twice while the model runs", tag));
        if (taps_taken[tag] == 0)
          first_take[tag] = now;
        taps_taken[tag]++;
        beat.taps.push_back(entry);
      end
      intake.push_back(beat);
      if (intake.size() > 2)
        fail("pick model: a beat taken while the intake holds two beats that have not entered the window");
    endfunction

    // a warp's first beat against the edge that the rules give
    function void check(warp_record record, string what);
      if (predicted[record.tag] < 0)
        fail($sformatf("%s: warp %0d returned, the pick model has not completed it", what, record.tag));
      else if (record.first_beat != predicted[record.tag])
        fail($sformatf("%s: warp %0d first beat loaded at edge %0d, the pick rules give edge %0d",
                       what, record.tag, record.first_beat, predicted[record.tag]));
    endfunction
  endclass

  // register file of the ring node as the specification gives it
  class ring_registers;
    logic [7:0] control;
    logic [7:0] threshold_droop;
    logic [7:0] threshold_temp;

    function new();
      reset();
    endfunction

    function void reset();
      control = 8'h02;
      threshold_droop = 8'hFF;
      threshold_temp = 8'hFF;
    endfunction

    // response to a word; known is 0 where the value follows the core (status and counters)
    function logic [15:0] respond(logic [15:0] word, ref bit known);
      logic [15:0] out;
      logic [3:0] addr;
      logic write;
      logic [7:0] data;
      known = 1'b1;
      if (word[15])
        return word;
      if (word[13:12] != 0) begin
        out = word;
        out[13:12] = word[13:12] - 2'd1;
        return out;
      end
      write = word[14];
      addr = word[11:8];
      data = word[7:0];
      case (addr)
        4'h0: begin
          if (write)
            control = {6'b0, data[1:0]};
          data = control;
        end
        4'h1: begin
          if (write && !control[0])
            threshold_droop = data;
          data = threshold_droop;
        end
        4'h2: begin
          if (write && !control[0])
            threshold_temp = data;
          data = threshold_temp;
        end
        4'h3, 4'h4, 4'h5: begin
          known = 1'b0;
        end
        default: data = 8'h00;
      endcase
      return {1'b1, write, 2'b00, addr, data};
    endfunction
  endclass

  // workload and stream generators

  // a tap whose footprint lies inside one tile
  function automatic tap_word_t tap_inside(random_source random, int warp, int lane, tile_t tile);
    return make_tap(warp, lane, tile.slot, 4 * tile.tx + random.range(0, 2), 4 * tile.ty + random.range(0, 2),
                    random.fraction(), random.fraction());
  endfunction

  // a warp whose beats never conflict: each beat holds one tap in each slice, each inside one tile;
  // tiles[s] is a tile of slice s; beat j carries lanes lane_of[4j..4j+3]
  function automatic void conflict_free_warp(random_source random, int warp, tile_row_t tiles, int lane_of [$],
                                             ref tap_beat_t beats [$]);
    for (int j = 0; j < 8; j++) begin
      tap_word_t taps [$];
      int order [$];
      order = '{0, 1, 2, 3};
      random.shuffle(order);
      for (int m = 0; m < 4; m++)
        taps.push_back(tap_inside(random, warp, lane_of[4*j + m], tiles[order[m]]));
      beats.push_back(make_beat(taps));
    end
  endfunction

  function automatic void lanes_in_order(ref int lanes [$]);
    lanes.delete();
    for (int lane = 0; lane < 32; lane++)
      lanes.push_back(lane);
  endfunction

  // lanes of beat j in order, beats in a random order, so each beat has one lane of each lane bank
  function automatic void lanes_by_beat(random_source random, ref int lanes [$]);
    int beat_order [$];
    beat_order = '{0, 1, 2, 3, 4, 5, 6, 7};
    random.shuffle(beat_order);
    lanes.delete();
    foreach (beat_order[j])
      for (int m = 0; m < 4; m++)
        lanes.push_back(4 * beat_order[j] + m);
  endfunction

  // the incoherent workload of the specification: slot 0, u and v in 0..62, lanes shuffled
  function automatic void workload_warp(random_source random, int warp, ref tap_beat_t beats [$]);
    int lanes [$];
    lanes_in_order(lanes);
    random.shuffle(lanes);
    for (int j = 0; j < 8; j++) begin
      tap_word_t taps [$];
      for (int m = 0; m < 4; m++)
        taps.push_back(make_tap(warp, lanes[4*j + m], 0, random.range(0, 62), random.range(0, 62),
                                random.below(256), random.below(256)));
      beats.push_back(make_beat(taps));
    end
  endfunction

  function automatic logic [127:0] random_quad(random_source random);
    logic [127:0] data;
    for (int b = 0; b < 4; b++)
      data[32*b +: 32] = random.next();
    return data;
  endfunction

endpackage
