-- Release pipeline and response rings, one rule per core clock edge

#ifndef SLOTS
#define SLOTS 3
#endif
#ifndef SPAN
#define SPAN 6
#endif
#ifndef AHEAD_GAP
#define AHEAD_GAP 1
#endif
#ifndef CREDITS
#define CREDITS 4
#endif
#ifndef SECOND_SLOTS
#define SECOND_SLOTS 1
#endif

const
  RING_COUNT: 2;
  RING_SLOTS: SLOTS;
  SECOND_RING_SLOTS: SECOND_SLOTS;
  PREFETCH: 2;
  ALLOC_DEPTH: 2;
  CREDIT_MAX: CREDITS;
  STALL_LIMIT: 4;

  -- Time and stamps count modulo TIME_SPAN and are compared by the sign of
  -- their difference, as the 48-bit counters are. Live stamps stay within
  -- LAG behind and AHEAD ahead of now (an invariant below), and the last
  -- stamp that ingress raises to is moved up to now - LAG when it falls
  -- further behind, which changes no raising.
  TIME_SPAN: SPAN;
  AHEAD: AHEAD_GAP;
  DELTA: 1;
  LAG: 0;

  -- An allocation is a demand read or, with pending hits, a read-ahead
  -- hit. With pending hits an arrival is also the last unit of one ring's
  -- fill or of both rings' fills.
#ifdef PENDING_HIT
  SOURCES: 2;
  ARRIVALS: RING_COUNT + 3;
#else
  SOURCES: 1;
  ARRIVALS: RING_COUNT;
#endif

type
  ring_t: 0..RING_COUNT-1;
  slot_t: 0..RING_SLOTS-1;
  slot_count_t: 0..RING_SLOTS;
  prefetch_t: 0..PREFETCH-1;
  prefetch_count_t: 0..PREFETCH;
  alloc_t: 0..ALLOC_DEPTH-1;
  alloc_count_t: 0..ALLOC_DEPTH;
  credit_t: 0..CREDIT_MAX;
  time_t: 0..TIME_SPAN-1;
  difference_t: -(TIME_SPAN/2)..(TIME_SPAN/2)-1;
  gap_t: -TIME_SPAN..TIME_SPAN;
  delta_t: 0..DELTA;
  offset_t: 0..AHEAD;
  beat_t: 0..1;
  age_t: 0..15;

  -- lap toggles at every allocation of a slot, so a stale word is visible
  word_r: record
    stamp: time_t;
    lap: boolean;
#ifdef PENDING_HIT
    readahead: boolean;
#endif
  end;

  entry_r: record
    valid: boolean;
    slot: slot_t;
    stamp: time_t;
    lap: boolean;
    gap: gap_t;
#ifdef PENDING_HIT
    readahead: boolean;
#endif
  end;

  alloc_r: record
    slot: slot_t;
    stamp: time_t;
    lap: boolean;
#ifdef PENDING_HIT
    readahead: boolean;
#endif
  end;

  ring_r: record
    macro: array [slot_t] of word_r;
    prefetch: array [prefetch_t] of entry_r;
    alloc: array [alloc_t] of alloc_r;
    alloc_count: alloc_count_t;
    read_valid: boolean;
    read_slot: slot_t;
    head: slot_t;
    count: slot_count_t;
    fetched: slot_count_t;
    arrived: array [slot_t] of boolean;
    last_valid: boolean;
    last_stamp: time_t;
#ifdef PENDING_HIT
    -- A read-ahead slot holds its buffer line alone, so the line's stale
    -- state (fill outstanding) and its fill-done event are kept by slot.
    line_outstanding: array [slot_t] of boolean;
    fill_done: array [slot_t] of boolean;
    arrived_ahead: boolean;
#endif
  end;

  stage_r: record
    valid: boolean;
    ring: ring_t;
    slot: slot_t;
    beat: beat_t;
    probed: boolean;
  end;

  -- checker copy of every live slot
  truth_r: record
    stamp: time_t;
    lap: boolean;
    covered: boolean;
    probed: boolean;
#ifdef PENDING_HIT
    readahead: boolean;
    written: boolean;
#endif
  end;

var
  now: time_t;
  advance_valid: boolean;
  advance_delta: delta_t;
  advance_credit_at_emulator: boolean;
  response_credits: credit_t;
  last_choice: ring_t;
  issue: stage_r;
  read: stage_r;
  output: stage_r;
  rings: array [ring_t] of ring_r;

  truth: array [ring_t] of array [slot_t] of truth_r;
  laps: array [ring_t] of array [slot_t] of boolean;
  probe_age: age_t;
  probe_active: boolean;
  probe_seen: 0..2;
  probe_expect: 0..2;
  select_stall: 0..STALL_LIMIT;
  credit_stall: 0..STALL_LIMIT;

function difference(a: time_t; b: time_t): difference_t;
var
  d: time_t;
begin
  d := (a + TIME_SPAN - b) % TIME_SPAN;
  if d >= TIME_SPAN / 2 then
    return d - TIME_SPAN;
  end;
  return d;
end;

-- Ring 0 has RING_SLOTS slots, so that the prefetch, the allocation buffer
-- and the macro all hold entries at once; ring 1 has fewer.
function capacity(r: ring_t): slot_count_t;
begin
  if r = 0 then
    return RING_SLOTS;
  end;
  return SECOND_RING_SLOTS;
end;

function live(r: ring_t; s: slot_t): boolean;
begin
  return s < capacity(r) & (s + capacity(r) - rings[r].head) % capacity(r) < rings[r].count;
end;

function prefetch_count(r: ring_t): prefetch_count_t;
var
  n: prefetch_count_t;
begin
  n := 0;
  for k: prefetch_t do
    if rings[r].prefetch[k].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Position in the ring of the oldest live slot whose data is missing, or
-- RING_SLOTS when none is. Data arrives in allocation order in this model.
function missing(r: ring_t): slot_count_t;
var
  n: slot_count_t;
begin
  n := RING_SLOTS;
  for k: slot_t do
#ifdef PENDING_HIT
    if n = RING_SLOTS & k < rings[r].count & !truth[r][(rings[r].head + k) % capacity(r)].readahead &
       !rings[r].arrived[(rings[r].head + k) % capacity(r)] then
#else
    if n = RING_SLOTS & k < rings[r].count & !rings[r].arrived[(rings[r].head + k) % capacity(r)] then
#endif
      n := k;
    end;
  end;
  return n;
end;

-- Ring and stamp offset of an allocation choice
function alloc_ring(choice: 1..RING_COUNT*(AHEAD+1)*SOURCES): ring_t;
begin
  return (choice - 1) / ((AHEAD + 1) * SOURCES);
end;

function alloc_offset(choice: 1..RING_COUNT*(AHEAD+1)*SOURCES): offset_t;
begin
  return ((choice - 1) / SOURCES) % (AHEAD + 1);
end;

#ifdef PENDING_HIT
-- Position of the oldest read-ahead slot whose fill is outstanding, or
-- RING_SLOTS when none is. Fills complete in allocation order within a
-- ring, in any order against demand data.
function unfilled(r: ring_t): slot_count_t;
var
  n: slot_count_t;
  s: slot_t;
begin
  n := RING_SLOTS;
  for k: slot_t do
    if n = RING_SLOTS & k < rings[r].count then
      s := (rings[r].head + k) % capacity(r);
      if truth[r][s].readahead & !truth[r][s].written then
        n := k;
      end;
    end;
  end;
  return n;
end;

function fill_chosen(choice: 0..ARRIVALS; r: ring_t): boolean;
begin
  return choice = RING_COUNT + 1 + r | choice = RING_COUNT + 3;
end;

-- Present flag of a slot for arrived_ahead: the arrival bit of a demand
-- slot, the line's flag of a read-ahead slot
function next_present(r: ring_t; s: slot_t; readahead: boolean): boolean;
begin
  if !readahead then
    return rings[r].arrived[s];
  end;
#ifdef BROKEN_FLAG_WITHOUT_FILL_DONE
  return !rings[r].line_outstanding[s];
#else
  return !rings[r].line_outstanding[s] | rings[r].fill_done[s];
#endif
end;

function present(r: ring_t): boolean;
begin
#ifdef BROKEN_SOURCE_PRESENT
  return rings[r].arrived_ahead | rings[r].prefetch[0].readahead;
#else
  return rings[r].arrived_ahead;
#endif
end;

-- Missing flag of a due head, for WITHHELD_COUNT
function head_missing(r: ring_t): boolean;
var
  s: slot_t;
begin
  s := rings[r].prefetch[0].slot;
  if !rings[r].prefetch[0].readahead then
    return !rings[r].arrived[s];
  end;
#ifdef BROKEN_MISSING_DEMAND_ONLY
  return false;
#elif defined(BROKEN_MISSING_FROM_STATE)
  return rings[r].line_outstanding[s];
#else
  return rings[r].line_outstanding[s] & !rings[r].fill_done[s];
#endif
end;
#endif

-- A ring is clear when it is empty, or its head is prefetched and not due.
-- A head being refilled is not clear.
function ring_clear(r: ring_t): boolean;
begin
  return rings[r].count = 0 |
         (rings[r].prefetch[0].valid & rings[r].prefetch[0].gap > 0);
end;

procedure load_prefetch(r: ring_t; s: slot_t; stamp: time_t; lap: boolean; readahead: boolean; now_next: time_t);
var
  placed: boolean;
begin
  placed := false;
  for k: prefetch_t do
    if !placed & !rings[r].prefetch[k].valid then
      placed := true;
      rings[r].prefetch[k].valid := true;
      rings[r].prefetch[k].slot := s;
      rings[r].prefetch[k].stamp := stamp;
      rings[r].prefetch[k].lap := lap;
#ifdef PENDING_HIT
      rings[r].prefetch[k].readahead := readahead;
#endif
#ifdef BROKEN_GAP_OLD_NOW
      rings[r].prefetch[k].gap := difference(stamp, now);
#else
      rings[r].prefetch[k].gap := difference(stamp, now_next);
#endif
    end;
  end;
  assert placed "prefetch overflow";
end;

procedure clear_entry(var e: entry_r);
begin
  e.valid := false;
  undefine e.slot;
  undefine e.stamp;
  undefine e.lap;
  undefine e.gap;
#ifdef PENDING_HIT
  undefine e.readahead;
#endif
end;

procedure clear_stage(var st: stage_r);
begin
  st.valid := false;
  undefine st.ring;
  undefine st.slot;
  undefine st.beat;
  undefine st.probed;
end;

startstate "reset"
begin
  now := 0;
  advance_valid := false;
  undefine advance_delta;
  advance_credit_at_emulator := true;
  response_credits := 0;
  last_choice := RING_COUNT - 1;
  clear_stage(issue);
  clear_stage(read);
  clear_stage(output);
  for r: ring_t do
    for s: slot_t do
      undefine rings[r].macro[s];
      rings[r].arrived[s] := false;
      undefine truth[r][s];
      laps[r][s] := false;
    end;
    for k: prefetch_t do
      clear_entry(rings[r].prefetch[k]);
    end;
    for a: alloc_t do
      undefine rings[r].alloc[a];
    end;
    rings[r].alloc_count := 0;
    rings[r].read_valid := false;
    undefine rings[r].read_slot;
    rings[r].head := 0;
    rings[r].count := 0;
    rings[r].fetched := 0;
    rings[r].last_valid := false;
    undefine rings[r].last_stamp;
#ifdef PENDING_HIT
    for s: slot_t do
      rings[r].line_outstanding[s] := false;
      rings[r].fill_done[s] := false;
    end;
    rings[r].arrived_ahead := false;
#endif
  end;
  probe_active := false;
  undefine probe_age;
  probe_seen := 0;
  undefine probe_expect;
  select_stall := 0;
  credit_stall := 0;
end;

-- One clock edge. Inputs of the cycle: an advance beat (delta 0 is none),
-- a response credit pulse, an allocation from ingress (ring, stamp offset
-- and source), the arrival of one ring's next missing data, and with
-- pending hits the last unit of each ring's next outstanding fill.
ruleset beat: delta_t; pulse: boolean; alloc_choice: 0..RING_COUNT*(AHEAD+1)*SOURCES;
        arrival_choice: 0..ARRIVALS do
  rule "clock edge"
    (beat = 0 | advance_credit_at_emulator) &
    (!pulse | response_credits < CREDIT_MAX) &
    (alloc_choice = 0 |
     (rings[alloc_ring(alloc_choice)].count < capacity(alloc_ring(alloc_choice)) &
      rings[alloc_ring(alloc_choice)].alloc_count < ALLOC_DEPTH)) &
#ifdef PENDING_HIT
    (arrival_choice = 0 |
     arrival_choice <= RING_COUNT & missing(arrival_choice - 1) < RING_SLOTS |
     arrival_choice > RING_COUNT & forall r: ring_t do !fill_chosen(arrival_choice, r) | unfilled(r) < RING_SLOTS end)
#else
    (arrival_choice = 0 | missing(arrival_choice - 1) < RING_SLOTS)
#endif
  ==>
  var
    delta: delta_t;
    now_next: time_t;
    busy: boolean;
    eligible: array [ring_t] of boolean;
    chosen: boolean;
    choice: ring_t;
    credit_clear: boolean;
    popping: boolean;
    pop_ring: ring_t;
    free: 0..PREFETCH;
    next_slot: slot_t;
    pending_valid: boolean;
    pending_slot: slot_t;
    word: word_r;
    a_ring: ring_t;
    a_slot: slot_t;
    a_stamp: time_t;
    o: ring_t;
    made_due: 0..RING_COUNT*RING_SLOTS;
    probe_ok: boolean;
    waiting: boolean;
#ifdef PENDING_HIT
    a_source: 0..SOURCES-1;
    flag: boolean;
    truly_missing: boolean;
    counted_missing: boolean;
    target: slot_t;
#ifdef BROKEN_FLAG_CURRENT_HEAD
    current_flag: array [ring_t] of boolean;
#endif
#endif
  begin
    delta := 0;
    if advance_valid then
      delta := advance_delta;
    end;
    now_next := (now + delta) % TIME_SPAN;

    -- credit return, from the state before this edge
    credit_clear := !advance_credit_at_emulator & !advance_valid;
    for r: ring_t do
#ifdef BROKEN_CLEAR_IGNORES_REFILL
      if !(rings[r].count = 0 | !rings[r].prefetch[0].valid | rings[r].prefetch[0].gap > 0) then
#else
      if !ring_clear(r) then
#endif
        credit_clear := false;
      end;
    end;

    -- DR-1 at the edge that applies a beat
    if delta > 0 then
      for r: ring_t do
        for s: slot_t do
          if live(r, s) & truth[r][s].covered then
            assert difference(truth[r][s].stamp, now) > 0 "DR-1: a beat passes a due response allocated before the credit returned";
          end;
        end;
      end;
    end;

#ifdef BROKEN_FLAG_CURRENT_HEAD
    -- flag of the head before this edge's pop and loads
    for r: ring_t do
      current_flag[r] := rings[r].prefetch[0].valid &
                         next_present(r, rings[r].prefetch[0].slot, rings[r].prefetch[0].readahead);
    end;
#endif

    -- select
    busy := issue.valid & issue.beat = 0;
    chosen := false;
#if defined(PENDING_HIT) && defined(BROKEN_SELECT_BLOCKED_BY_MISSING)
    -- Order the due heads first and then ask for the chosen one's data
    for r: ring_t do
      eligible[r] := !busy & response_credits >= 2 &
                     rings[r].prefetch[0].valid &
                     rings[r].prefetch[0].gap <= delta;
    end;
#else
    for r: ring_t do
      eligible[r] := !busy & response_credits >= 2 &
                     rings[r].prefetch[0].valid &
                     rings[r].prefetch[0].gap <= delta &
#ifdef PENDING_HIT
                     present(r);
#else
                     rings[r].arrived[rings[r].prefetch[0].slot];
#endif
    end;
#endif
    if eligible[0] & eligible[1] then
      chosen := true;
      if difference(rings[0].prefetch[0].stamp, rings[1].prefetch[0].stamp) < 0 then
        choice := 0;
      elsif difference(rings[0].prefetch[0].stamp, rings[1].prefetch[0].stamp) > 0 then
        choice := 1;
      else
        choice := 1 - last_choice;
      end;
    elsif eligible[0] then
      chosen := true;
      choice := 0;
    elsif eligible[1] then
      chosen := true;
      choice := 1;
    end;
#if defined(PENDING_HIT) && defined(BROKEN_SELECT_BLOCKED_BY_MISSING)
    if chosen & !present(choice) then
      chosen := false;
      undefine choice;
    end;
#endif

    -- checks on the selected response
    if chosen then
      assert rings[choice].prefetch[0].slot = rings[choice].head &
             rings[choice].prefetch[0].lap = truth[choice][rings[choice].head].lap &
             rings[choice].prefetch[0].stamp = truth[choice][rings[choice].head].stamp
        "selected head is not the oldest allocation of its ring";
      assert difference(truth[choice][rings[choice].head].stamp, now_next) <= 0 "response released before due";
#ifdef PENDING_HIT
      assert truth[choice][rings[choice].head].written "response selected before its data is written";
#endif
      o := 1 - choice;
#ifdef PENDING_HIT
      if rings[o].count > 0 & rings[o].prefetch[0].valid & present(o) then
#else
      if rings[o].count > 0 & rings[o].arrived[rings[o].head] then
#endif
        assert difference(truth[o][rings[o].head].stamp, now_next) > 0 |
               difference(truth[o][rings[o].head].stamp, truth[choice][rings[choice].head].stamp) >= 0
          "a younger response leaves ahead of an older due response with its data";
      end;
      last_choice := choice;
    end;

    -- bounded waits: a due head with data and credits is selected, and the
    -- credit returns when nothing is due, within STALL_LIMIT edges
    waiting := false;
    if !busy & !chosen & response_credits >= 2 then
      for r: ring_t do
        if rings[r].count > 0 then
#ifdef PENDING_HIT
          if truth[r][rings[r].head].written & difference(truth[r][rings[r].head].stamp, now_next) <= 0 then
#else
          if rings[r].arrived[rings[r].head] & difference(truth[r][rings[r].head].stamp, now_next) <= 0 then
#endif
            waiting := true;
          end;
        end;
      end;
    end;
    if waiting then
      assert select_stall < STALL_LIMIT "a due head with its data and credits waits too long";
      select_stall := select_stall + 1;
    else
      select_stall := 0;
    end;
    waiting := !advance_credit_at_emulator & !advance_valid & !credit_clear;
    for r: ring_t do
      for s: slot_t do
        if live(r, s) then
          if difference(truth[r][s].stamp, now) <= 0 then
            waiting := false;
          end;
        end;
      end;
    end;
    if waiting then
      assert credit_stall < STALL_LIMIT "the advance credit is withheld too long with nothing due";
      credit_stall := credit_stall + 1;
    else
      credit_stall := 0;
    end;

#ifdef PENDING_HIT
    -- WITHHELD_COUNT takes the cycles in which the credit is owed and a due
    -- head's data is missing
    truly_missing := false;
    counted_missing := false;
    for r: ring_t do
      if rings[r].prefetch[0].valid & rings[r].prefetch[0].gap <= delta then
        if !truth[r][rings[r].prefetch[0].slot].written then
          truly_missing := true;
        end;
        if head_missing(r) then
          counted_missing := true;
        end;
      end;
    end;
    if !advance_credit_at_emulator then
      assert !truly_missing | counted_missing "WITHHELD_COUNT misses a cycle in which a due head's data is missing";
      assert !counted_missing | truly_missing "WITHHELD_COUNT counts a cycle in which every due head has its data";
    end;
#endif

    -- release pipeline
    popping := busy;
    if busy then
      pop_ring := issue.ring;
    end;
    output := read;
    read := issue;
    if busy then
      issue.beat := 1;
    elsif chosen then
      issue.valid := true;
      issue.ring := choice;
      issue.slot := rings[choice].head;
      issue.beat := 0;
      issue.probed := truth[choice][rings[choice].head].probed;
    else
      clear_stage(issue);
    end;

    -- latency probe
    if probe_active then
      probe_age := probe_age + 1;
      if output.valid & output.beat = 0 & output.probed then
        probe_seen := probe_seen + 1;
        if probe_seen = 1 then
          assert probe_age = 4 "first response made due by a beat is not on the pins in cycle 4";
        else
          assert probe_age = 6 "second response made due by a beat is not on the pins in cycle 6";
        end;
      end;
      if probe_age = 7 then
        assert probe_seen = probe_expect "response made due by a beat is not on the pins by cycle 6";
        probe_active := false;
        undefine probe_age;
        probe_seen := 0;
        undefine probe_expect;
      end;
    end;

    -- pop after beat 1 issues
    if popping then
      rings[pop_ring].arrived[rings[pop_ring].head] := false;
#ifdef PENDING_HIT
      rings[pop_ring].line_outstanding[rings[pop_ring].head] := false;
      rings[pop_ring].fill_done[rings[pop_ring].head] := false;
#endif
      undefine truth[pop_ring][rings[pop_ring].head];
      rings[pop_ring].prefetch[0] := rings[pop_ring].prefetch[1];
      clear_entry(rings[pop_ring].prefetch[1]);
      rings[pop_ring].head := (rings[pop_ring].head + 1) % capacity(pop_ring);
      rings[pop_ring].count := rings[pop_ring].count - 1;
      rings[pop_ring].fetched := rings[pop_ring].fetched - 1;
    end;

    -- gaps follow now
    for r: ring_t do
      for k: prefetch_t do
        if rings[r].prefetch[k].valid then
          rings[r].prefetch[k].gap := rings[r].prefetch[k].gap - delta;
        end;
      end;
    end;

    -- metadata port: a refill read wins, else the allocation buffer
    -- bypasses into the prefetch or writes the macro
    for r: ring_t do
      pending_valid := rings[r].read_valid;
      if pending_valid then
        pending_slot := rings[r].read_slot;
        word := rings[r].macro[pending_slot];
      end;
      free := PREFETCH - prefetch_count(r);
      if pending_valid then
        free := free - 1;
      end;
      next_slot := (rings[r].head + rings[r].fetched) % capacity(r);
      rings[r].read_valid := false;
      undefine rings[r].read_slot;

      if pending_valid then
#ifdef PENDING_HIT
        load_prefetch(r, pending_slot, word.stamp, word.lap, word.readahead, now_next);
#else
        load_prefetch(r, pending_slot, word.stamp, word.lap, false, now_next);
#endif
      end;

      if free > 0 & rings[r].count - rings[r].fetched > rings[r].alloc_count then
        rings[r].read_valid := true;
        rings[r].read_slot := next_slot;
        rings[r].fetched := rings[r].fetched + 1;
#ifdef BROKEN_ALLOC_LOST_ON_REFILL
        if rings[r].alloc_count > 0 then
          rings[r].alloc[0] := rings[r].alloc[1];
          undefine rings[r].alloc[1];
          rings[r].alloc_count := rings[r].alloc_count - 1;
        end;
#endif
      elsif rings[r].alloc_count > 0 then
        if free > 0 & rings[r].count - rings[r].fetched = rings[r].alloc_count then
          assert rings[r].alloc[0].slot = next_slot "bypass takes the wrong allocation";
#ifdef PENDING_HIT
          load_prefetch(r, rings[r].alloc[0].slot, rings[r].alloc[0].stamp, rings[r].alloc[0].lap, rings[r].alloc[0].readahead, now_next);
#else
          load_prefetch(r, rings[r].alloc[0].slot, rings[r].alloc[0].stamp, rings[r].alloc[0].lap, false, now_next);
#endif
          rings[r].fetched := rings[r].fetched + 1;
        else
          rings[r].macro[rings[r].alloc[0].slot].stamp := rings[r].alloc[0].stamp;
          rings[r].macro[rings[r].alloc[0].slot].lap := rings[r].alloc[0].lap;
#ifdef PENDING_HIT
          rings[r].macro[rings[r].alloc[0].slot].readahead := rings[r].alloc[0].readahead;
#endif
        end;
        rings[r].alloc[0] := rings[r].alloc[1];
        undefine rings[r].alloc[1];
        rings[r].alloc_count := rings[r].alloc_count - 1;
      end;
    end;

#ifdef PENDING_HIT
    -- arrived_ahead takes the flag of the slot that heads each ring after
    -- this edge, from the arrival bits, entry states and fill-done events
    -- of this cycle
    for r: ring_t do
      if rings[r].prefetch[0].valid then
        target := rings[r].prefetch[0].slot;
#ifdef BROKEN_FLAG_CURRENT_HEAD
        flag := current_flag[r];
#else
        flag := next_present(r, target, rings[r].prefetch[0].readahead);
#endif
        assert !flag | truth[r][target].written "present flag set for a head whose data is not yet written";
        rings[r].arrived_ahead := flag;
      else
        rings[r].arrived_ahead := false;
      end;
    end;

    -- a fill-done event ends the line's stale state
    for r: ring_t do
      for k: slot_t do
        if rings[r].fill_done[k] then
          rings[r].line_outstanding[k] := false;
          rings[r].fill_done[k] := false;
        end;
      end;
    end;
#endif

    -- advance: the input register takes this cycle's beat
    if delta > 0 then
      now := now_next;
      for r: ring_t do
        if rings[r].last_valid & difference(rings[r].last_stamp, now) < -LAG then
          rings[r].last_stamp := (now + TIME_SPAN - LAG) % TIME_SPAN;
        end;
      end;
    end;

    advance_valid := beat > 0;
    if beat > 0 then
      advance_delta := beat;
      advance_credit_at_emulator := false;
    else
      undefine advance_delta;
    end;
    if credit_clear then
      advance_credit_at_emulator := true;
      for r: ring_t do
        for s: slot_t do
          if live(r, s) then
            truth[r][s].covered := true;
          end;
        end;
      end;
    end;

    -- response credits
    if chosen then
      response_credits := response_credits - 2;
    end;
    if pulse then
      response_credits := response_credits + 1;
    end;

    -- allocation from ingress, raised to keep the ring in stamp order
    if alloc_choice > 0 then
      a_ring := alloc_ring(alloc_choice);
      a_stamp := (now + alloc_offset(alloc_choice)) % TIME_SPAN;
      if rings[a_ring].last_valid & difference(a_stamp, rings[a_ring].last_stamp) < 0 then
        a_stamp := rings[a_ring].last_stamp;
      end;
      rings[a_ring].last_valid := true;
      rings[a_ring].last_stamp := a_stamp;
      a_slot := (rings[a_ring].head + rings[a_ring].count) % capacity(a_ring);
#ifndef NO_LAPS
      laps[a_ring][a_slot] := !laps[a_ring][a_slot];
#endif
      rings[a_ring].alloc[rings[a_ring].alloc_count].slot := a_slot;
      rings[a_ring].alloc[rings[a_ring].alloc_count].stamp := a_stamp;
      rings[a_ring].alloc[rings[a_ring].alloc_count].lap := laps[a_ring][a_slot];
      rings[a_ring].alloc_count := rings[a_ring].alloc_count + 1;
      rings[a_ring].count := rings[a_ring].count + 1;
      truth[a_ring][a_slot].stamp := a_stamp;
      truth[a_ring][a_slot].lap := laps[a_ring][a_slot];
      truth[a_ring][a_slot].covered := false;
      truth[a_ring][a_slot].probed := false;
#ifdef PENDING_HIT
      -- A read-ahead slot starts with its line's fill outstanding. A hit on
      -- a valid line is the case in which the fill's last unit comes in
      -- this edge.
      a_source := (alloc_choice - 1) % SOURCES;
      rings[a_ring].alloc[rings[a_ring].alloc_count - 1].readahead := a_source = 1;
      truth[a_ring][a_slot].readahead := a_source = 1;
      truth[a_ring][a_slot].written := false;
      rings[a_ring].line_outstanding[a_slot] := a_source = 1;
      rings[a_ring].fill_done[a_slot] := false;
#endif

      -- A read that is late on arrival competes with the probed responses
      -- (on a tie it takes its turn), so the latency bound no longer holds.
      if probe_active & difference(a_stamp, now) <= 0 then
        probe_active := false;
        undefine probe_age;
        probe_seen := 0;
        undefine probe_expect;
        for r: ring_t do
          for s: slot_t do
            if live(r, s) then
              truth[r][s].probed := false;
            end;
          end;
        end;
        if issue.valid then
          issue.probed := false;
        end;
        if read.valid then
          read.probed := false;
        end;
        if output.valid then
          output.probed := false;
        end;
      end;
    end;

#ifndef PENDING_HIT
    -- arrival of one slot's data
    if arrival_choice > 0 then
      rings[arrival_choice - 1].arrived[(rings[arrival_choice - 1].head + missing(arrival_choice - 1)) % capacity(arrival_choice - 1)] := true;
    end;
#endif

    -- a new probe starts when a beat finds the path idle, two credit pairs
    -- and the responses that it makes due prefetched with their data
    probe_ok := CREDIT_MAX >= 4 & beat > 0 & !probe_active & delta = 0 & !issue.valid & !read.valid &
                !output.valid & response_credits >= 4;
    made_due := 0;
    if probe_ok then
      for r: ring_t do
        for s: slot_t do
          if live(r, s) then
            if difference(truth[r][s].stamp, now) <= 0 then
              probe_ok := false;
            elsif difference(truth[r][s].stamp, now) <= beat then
              made_due := made_due + 1;
#ifdef PENDING_HIT
              if !truth[r][s].written |
#else
              if !rings[r].arrived[s] |
#endif
                 !((rings[r].prefetch[0].valid & rings[r].prefetch[0].slot = s) |
                   (rings[r].prefetch[1].valid & rings[r].prefetch[1].slot = s)) then
                probe_ok := false;
              end;
            end;
          end;
        end;
      end;
    end;
    if probe_ok & made_due > 0 & made_due <= 2 then
      probe_active := true;
      probe_age := 1;
      probe_seen := 0;
      probe_expect := made_due;
      for r: ring_t do
        for s: slot_t do
          if live(r, s) then
            truth[r][s].probed := difference(truth[r][s].stamp, now) <= beat;
          end;
        end;
      end;
    end;

#ifdef PENDING_HIT
    -- Keep time relative to now. Every comparison takes the difference of
    -- two counters modulo TIME_SPAN, so moving all of them by now changes no
    -- outcome and merges states that differ only in now.
    if now != 0 then
      for r: ring_t do
        for s: slot_t do
          if !isundefined(rings[r].macro[s].stamp) then
            rings[r].macro[s].stamp := (rings[r].macro[s].stamp + TIME_SPAN - now) % TIME_SPAN;
          end;
          if live(r, s) then
            truth[r][s].stamp := (truth[r][s].stamp + TIME_SPAN - now) % TIME_SPAN;
          end;
        end;
        for k: prefetch_t do
          if rings[r].prefetch[k].valid then
            rings[r].prefetch[k].stamp := (rings[r].prefetch[k].stamp + TIME_SPAN - now) % TIME_SPAN;
          end;
        end;
        for a: alloc_t do
          if a < rings[r].alloc_count then
            rings[r].alloc[a].stamp := (rings[r].alloc[a].stamp + TIME_SPAN - now) % TIME_SPAN;
          end;
        end;
        if rings[r].last_valid then
          rings[r].last_stamp := (rings[r].last_stamp + TIME_SPAN - now) % TIME_SPAN;
        end;
      end;
      now := 0;
    end;

    -- Data written at this edge: the arrival bit of a demand slot, or the
    -- fill-done event of a read-ahead line, in the next cycle. These come
    -- after the probe start, which takes data written before the beat's
    -- cycle.
    if arrival_choice > 0 & arrival_choice <= RING_COUNT then
      target := (rings[arrival_choice - 1].head + missing(arrival_choice - 1)) % capacity(arrival_choice - 1);
      rings[arrival_choice - 1].arrived[target] := true;
      truth[arrival_choice - 1][target].written := true;
    end;
    for r: ring_t do
      if fill_chosen(arrival_choice, r) then
        target := (rings[r].head + unfilled(r)) % capacity(r);
        rings[r].fill_done[target] := true;
        truth[r][target].written := true;
      end;
    end;
#endif

  end;
end;

-- Properties

invariant "live stamps stay within the compare range"
  forall r: ring_t do forall s: slot_t do
    live(r, s) -> (difference(truth[r][s].stamp, now) >= -(LAG + DELTA) &
                   difference(truth[r][s].stamp, now) <= AHEAD)
  end end;

invariant "prefetched gaps equal stamp minus now"
  forall r: ring_t do forall k: prefetch_t do
    rings[r].prefetch[k].valid -> rings[r].prefetch[k].gap = difference(rings[r].prefetch[k].stamp, now)
  end end;

invariant "every live slot is in exactly one place"
  forall r: ring_t do
    rings[r].fetched = prefetch_count(r) + (rings[r].read_valid ? 1 : 0) &
    rings[r].count - rings[r].fetched >= rings[r].alloc_count
  end;

#ifdef CHECK_LIVENESS
liveness "every allocated response can leave"
  forall r: ring_t do rings[r].count = 0 end;
#endif
