-- Message-level model of the tap link, the fill ordering and the warp slots.
--
-- Warp A uses tag 0; warps B and C share tag 1, so C reuses B's tag. Each warp
-- has two lanes, one in each lane bank. All taps read one tile, which one fill
-- replaces. The upstream sends taps and the fill in any order and any beats that
-- the link rules allow; the window issues any tap that its rules allow.
-- Ghost fields (the warp of a tap, the tile version at acceptance) are never
-- read by the block's own logic.

const
  LANES: 2;
  WARPS: 3;
  TAGS: 2;
  INTAKE_BEATS: 2;
  BEAT_TAPS: 2;
  WINDOW_TAPS: 2;
  IN_FLIGHT: 3;

  -- design variants; every one is false in the specified design
  RELEASE_BY_FIRST_TAP: false;
  FILL_BYPASSES_INTAKE: false;
  FILL_SKIPS_WAIT: false;
  NEXT_WARP_IN_SAME_BEAT: false;

type
  lane_t: 0..LANES-1;
  warp_t: 0..WARPS-1;
  tag_t: 0..TAGS-1;
  tap_number_t: 0..WARPS*LANES;
  version_t: 0..1;
  beat_count_t: 0..BEAT_TAPS;
  intake_count_t: 0..INTAKE_BEATS;
  window_count_t: 0..WINDOW_TAPS;
  flight_count_t: 0..IN_FLIGHT;
  lane_count_t: 0..LANES;
  release_count_t: 0..TAGS;
  slot_state_t: enum {FREE, OPEN, CLOSED, DRAINING};

  tap_t: record
    warp: warp_t;
    lane: lane_t;
    version: version_t;
  end;

  beat_t: record
    count: beat_count_t;
    taps: array [0..BEAT_TAPS-1] of tap_t;
    fill: boolean;
  end;

  entry_t: record
    tap: tap_t;
    older: boolean;
    held: boolean;
  end;

  slot_t: record
    state: slot_state_t;
    warp: warp_t;
    taps: lane_count_t;
    results: lane_count_t;
    opened: 0..WARPS;
  end;

var
  sent: array [warp_t] of array [lane_t] of boolean;
  fill_sent: boolean;
  link_version: version_t;

  intake: array [0..INTAKE_BEATS-1] of beat_t;
  intake_count: intake_count_t;

  window: array [0..WINDOW_TAPS-1] of entry_t;
  window_count: window_count_t;
  fill_waiting: boolean;

  tile_version: version_t;

  results: array [lane_t] of array [0..IN_FLIGHT-1] of tap_t;
  result_count: array [lane_t] of flight_count_t;

  slot: array [tag_t] of slot_t;
  opened_count: 0..WARPS;

  release: array [0..TAGS-1] of tag_t;
  release_count: release_count_t;
  freed: array [tag_t] of boolean;

  left: array [warp_t] of boolean;

function tag_of(warp: warp_t): tag_t;
begin
  if warp = 0 then
    return 0;
  end;
  return 1;
end;

function tap_warp(number: tap_number_t): warp_t;
begin
  return number / LANES;
end;

function tap_lane(number: tap_number_t): lane_t;
begin
  return number % LANES;
end;

function unsent(number: tap_number_t): boolean;
begin
  return number = WARPS * LANES | !sent[tap_warp(number)][tap_lane(number)];
end;

function in_beat(number: tap_number_t; first: tap_number_t; second: tap_number_t): boolean;
begin
  return number = first | number = second;
end;

-- a tap of warp C comes in a later beat than the last tap of warp B
function beat_allowed(first: tap_number_t; second: tap_number_t): boolean;
var carries_c: boolean;
begin
  if !unsent(first) | !unsent(second) then
    return false;
  end;
  carries_c := (first < WARPS * LANES & tap_warp(first) = 2)
               | (second < WARPS * LANES & tap_warp(second) = 2);
  if !carries_c then
    return true;
  end;
  for lane: lane_t do
    if !sent[1][lane] then
      if !NEXT_WARP_IN_SAME_BEAT | !in_beat(1 * LANES + lane, first, second) then
        return false;
      end;
    end;
  end;
  return true;
end;

function closed_tap_waiting(): boolean;
begin
  for beat: 0..INTAKE_BEATS-1 do
    if beat < intake_count then
      for position: 0..BEAT_TAPS-1 do
        if position < intake[beat].count then
          if slot[tag_of(intake[beat].taps[position].warp)].state = CLOSED
             | slot[tag_of(intake[beat].taps[position].warp)].state = DRAINING then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function tap_ready(): boolean;
begin
  return intake_count < INTAKE_BEATS & !closed_tap_waiting();
end;

function fill_in_intake(): boolean;
begin
  for beat: 0..INTAKE_BEATS-1 do
    if beat < intake_count then
      if intake[beat].fill then
        return true;
      end;
    end;
  end;
  return false;
end;

function fill_ready(): boolean;
begin
  return !fill_waiting & !fill_in_intake();
end;

procedure add_tap(var beat: beat_t; number: tap_number_t);
begin
  beat.taps[beat.count].warp := tap_warp(number);
  beat.taps[beat.count].lane := tap_lane(number);
  beat.taps[beat.count].version := link_version;
  beat.count := beat.count + 1;
  sent[tap_warp(number)][tap_lane(number)] := true;
end;

procedure enter_fill();
begin
  fill_waiting := true;
  for position: 0..WINDOW_TAPS-1 do
    if position < window_count then
      window[position].older := true;
    end;
  end;
end;

-- upstream: one beat of up to two taps, the fill, or both, taken at one edge
ruleset first: tap_number_t; second: tap_number_t; with_fill: boolean do
  rule "take beat"
    (first < second | (first = WARPS * LANES & second = WARPS * LANES))
    & (first < WARPS * LANES | with_fill)
    & beat_allowed(first, second)
    & (first = WARPS * LANES | tap_ready())
    & (!with_fill | (!fill_sent & fill_ready()))
  ==>
  var beat: beat_t;
  begin
    undefine beat;
    beat.count := 0;
    beat.fill := false;
    if first < WARPS * LANES then
      add_tap(beat, first);
    end;
    if second < WARPS * LANES then
      add_tap(beat, second);
    end;
    if with_fill then
      -- taps taken at the same edge are older than the fill
      fill_sent := true;
      link_version := 1;
      if FILL_BYPASSES_INTAKE then
        enter_fill();
      elsif beat.count > 0 | intake_count = 0 then
        beat.fill := true;
      else
        intake[intake_count - 1].fill := true;
      end;
    end;
    if beat.count > 0 | beat.fill then
      intake[intake_count] := beat;
      intake_count := intake_count + 1;
    end;
  end;
end;

procedure count_tap(tap: tap_t);
var tag: tag_t;
begin
  tag := tag_of(tap.warp);
  if slot[tag].state = FREE then
    slot[tag].state := OPEN;
    slot[tag].warp := tap.warp;
    slot[tag].taps := 0;
    slot[tag].results := 0;
    slot[tag].opened := opened_count;
    opened_count := opened_count + 1;
  elsif slot[tag].state != OPEN then
    error "a tap arrives for a slot that is not free or open";
  end;
  if slot[tag].warp != tap.warp then
    error "a tap is counted into another warp's slot";
  end;
  slot[tag].taps := slot[tag].taps + 1;
  if slot[tag].taps = LANES then
    slot[tag].state := CLOSED;
  end;
end;

function head_may_advance(): boolean;
var tag: tag_t;
begin
  if intake_count = 0 then
    return false;
  end;
  if window_count + intake[0].count > WINDOW_TAPS then
    return false;
  end;
  -- the intake compares the beat with the slot states before the beat
  for position: 0..BEAT_TAPS-1 do
    if position < intake[0].count then
      tag := tag_of(intake[0].taps[position].warp);
      if slot[tag].state = CLOSED | slot[tag].state = DRAINING then
        return false;
      end;
    end;
  end;
  return true;
end;

rule "intake to window"
  head_may_advance()
==>
begin
  for position: 0..BEAT_TAPS-1 do
    if position < intake[0].count then
      count_tap(intake[0].taps[position]);
      window[window_count].tap := intake[0].taps[position];
      window[window_count].older := false;
      window[window_count].held := fill_waiting;
      window_count := window_count + 1;
    end;
  end;
  if intake[0].fill then
    enter_fill();
  end;
  for beat: 0..INTAKE_BEATS-2 do
    if beat + 1 < intake_count then
      intake[beat] := intake[beat + 1];
    else
      undefine intake[beat];
    end;
  end;
  undefine intake[INTAKE_BEATS - 1];
  intake_count := intake_count - 1;
end;

ruleset position: 0..WINDOW_TAPS-1 do
  rule "issue tap"
    position < window_count & !window[position].held
  ==>
  var lane: lane_t;
  begin
    if window[position].tap.version != tile_version then
      error "a tap reads a tile version other than the one at its acceptance";
    end;
    lane := window[position].tap.lane;
    results[lane][result_count[lane]] := window[position].tap;
    result_count[lane] := result_count[lane] + 1;
    for later: 0..WINDOW_TAPS-2 do
      if later >= position then
        if later + 1 < window_count then
          window[later] := window[later + 1];
        else
          undefine window[later];
        end;
      end;
    end;
    undefine window[WINDOW_TAPS - 1];
    window_count := window_count - 1;
  end;
end;

function older_waiting(): boolean;
begin
  for position: 0..WINDOW_TAPS-1 do
    if position < window_count then
      if window[position].older then
        return true;
      end;
    end;
  end;
  return false;
end;

rule "issue fill"
  fill_waiting & (FILL_SKIPS_WAIT | !older_waiting())
==>
begin
  tile_version := 1;
  fill_waiting := false;
  for position: 0..WINDOW_TAPS-1 do
    if position < window_count then
      window[position].held := false;
    end;
  end;
end;

procedure join_release(tag: tag_t);
var place: 0..TAGS;
begin
  place := release_count;
  if RELEASE_BY_FIRST_TAP then
    -- keep the queue in order of the slots' first taps
    while place > 0 & slot[release[place - 1]].opened > slot[tag].opened do
      release[place] := release[place - 1];
      place := place - 1;
    end;
  end;
  release[place] := tag;
  release_count := release_count + 1;
end;

ruleset lane: lane_t do
  rule "macro write"
    result_count[lane] > 0
  ==>
  var tap: tap_t;
  var tag: tag_t;
  begin
    tap := results[lane][0];
    for place: 0..IN_FLIGHT-2 do
      if place + 1 < result_count[lane] then
        results[lane][place] := results[lane][place + 1];
      else
        undefine results[lane][place];
      end;
    end;
    undefine results[lane][IN_FLIGHT - 1];
    result_count[lane] := result_count[lane] - 1;
    tag := tag_of(tap.warp);
    if slot[tag].state != OPEN & slot[tag].state != CLOSED then
      error "a result arrives for a slot that is not open or closed";
    end;
    if slot[tag].warp != tap.warp then
      error "a result is written into another warp's slot";
    end;
    slot[tag].results := slot[tag].results + 1;
    if slot[tag].results = LANES then
      if slot[tag].state != CLOSED then
        error "a warp completes before its slot closed";
      end;
      slot[tag].state := DRAINING;
      if RELEASE_BY_FIRST_TAP then
        -- the queue holds every opened warp, complete or not
      else
        join_release(tag);
      end;
    end;
  end;
end;

-- with release by first tap, a slot joins the queue when it opens
rule "queue by first tap"
  RELEASE_BY_FIRST_TAP
  & exists tag: tag_t do
      slot[tag].state != FREE & !freed[tag]
      & !(exists place: 0..TAGS-1 do place < release_count & release[place] = tag end)
    end
==>
begin
  for tag: tag_t do
    if slot[tag].state != FREE & !freed[tag]
       & !(exists place: 0..TAGS-1 do place < release_count & release[place] = tag end) then
      join_release(tag);
      return;
    end;
  end;
end;

rule "warp leaves"
  release_count > 0 & slot[release[0]].state = DRAINING & !freed[release[0]]
==>
var tag: tag_t;
begin
  tag := release[0];
  if left[slot[tag].warp] then
    error "a warp leaves twice";
  end;
  left[slot[tag].warp] := true;
  freed[tag] := true;
  for place: 0..TAGS-2 do
    if place + 1 < release_count then
      release[place] := release[place + 1];
    else
      undefine release[place];
    end;
  end;
  undefine release[TAGS - 1];
  release_count := release_count - 1;
end;

ruleset tag: tag_t do
  rule "slot freed"
    freed[tag]
  ==>
  begin
    if slot[tag].state != DRAINING then
      error "a slot is freed that is not draining";
    end;
    freed[tag] := false;
    undefine slot[tag];
    slot[tag].state := FREE;
  end;
end;

function all_left(): boolean;
begin
  return forall warp: warp_t do left[warp] end
         & forall tag: tag_t do slot[tag].state = FREE end;
end;

procedure reset();
begin
  undefine intake;
  undefine window;
  undefine results;
  undefine slot;
  undefine release;
  for warp: warp_t do
    for lane: lane_t do
      sent[warp][lane] := false;
    end;
    left[warp] := false;
  end;
  fill_sent := false;
  link_version := 0;
  intake_count := 0;
  window_count := 0;
  fill_waiting := false;
  tile_version := 0;
  for lane: lane_t do
    result_count[lane] := 0;
  end;
  for tag: tag_t do
    slot[tag].state := FREE;
    freed[tag] := false;
  end;
  opened_count := 0;
  release_count := 0;
end;

startstate "reset"
begin
  reset();
end;

rule "all warps left, start again"
  all_left()
==>
begin
  reset();
end;

liveness "every warp can still leave"
  all_left();
