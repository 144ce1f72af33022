-- Message protocol of one proxy: two ingress queues, read-ahead window, host link, release and time advance

#ifndef RINGS
#define RINGS 2
#endif
#ifndef SLOTS
#define SLOTS 1
#endif
#ifndef INGRESS
#define INGRESS 1
#endif
#ifndef AHEAD_GAP
#define AHEAD_GAP 1
#endif
#ifndef LAG_GAP
#define LAG_GAP 1
#endif
#ifndef READAHEAD
#define READAHEAD 1
#endif
#ifndef LINES
#define LINES 4
#endif

const
  RING_COUNT: RINGS;
  RING_SLOTS: SLOTS;
  INGRESS_DEPTH: INGRESS;
  WINDOW_LINES: 2;
  READAHEAD_ENABLE: READAHEAD;
  LINE_COUNT: LINES;
  LINK_DEPTH: 2;
  ANSWER_DEPTH: 2;

  -- Every stamp is kept as its gap to now (stamp - now), as the ring keeps
  -- its head gaps, and saturates at LAG behind now. Wrap of the absolute
  -- counters is checked in the release pipeline model.
  AHEAD: AHEAD_GAP;
  DELTA: 2;
  LAG: LAG_GAP;

  TAG_COUNT: RINGS * SLOTS + INGRESS;

type
  ring_t: 0..RING_COUNT-1;
  slot_t: 0..RING_SLOTS-1;
  slot_count_t: 0..RING_SLOTS;
  ingress_t: 0..INGRESS_DEPTH-1;
  ingress_count_t: 0..INGRESS_DEPTH;
  entry_t: 0..WINDOW_LINES-1;
  line_t: 0..LINE_COUNT-1;
  gap_t: -LAG..AHEAD;
  difference_t: -(LAG+AHEAD)..(LAG+AHEAD);
  offset_t: 0..AHEAD;
  delta_t: 1..DELTA;
  data_t: 0..1;
  hold_t: 0..RINGS*SLOTS;
  link_t: 0..LINK_DEPTH-1;
  link_count_t: 0..LINK_DEPTH;
  tag_t: scalarset(TAG_COUNT);
  answer_t: scalarset(ANSWER_DEPTH);

  entry_state_t: enum { EMPTY, REQUESTED, VALID, STALE };
  source_t: enum { DEMAND, BUFFER };
  kind_t: enum { READ, WRITE, FILL };

  request_r: record
    kind: kind_t;
    line: line_t;
    stamp: gap_t;
    data: data_t;
    tag: tag_t;
    covered: boolean;
  end;

  -- tag, expect, covered and line are checker fields, not proxy state
  slot_r: record
    stamp: gap_t;
    source: source_t;
    entry: entry_t;
    arrived: boolean;
    data: data_t;
    tag: tag_t;
    expect: data_t;
    covered: boolean;
#ifdef PENDING_HIT
    line: line_t;
#endif
  end;

  ring_r: record
    slots: array [slot_t] of slot_r;
    head: slot_t;
    count: slot_count_t;
    last_valid: boolean;
    last_stamp: gap_t;
    released_valid: boolean;
    released_stamp: gap_t;
  end;

  -- filled_line and filled_generation are checker fields
  entry_r: record
    state: entry_state_t;
    hold: hold_t;
    data: data_t;
#ifdef PENDING_HIT
    filled_line: line_t;
    filled_generation: boolean;
#endif
  end;

  window_r: record
    valid: boolean;
    base: line_t;
    rotate: entry_t;
    entries: array [entry_t] of entry_r;
  end;

  -- ring and slot name a demand read, entry a fill
  message_r: record
    kind: kind_t;
    line: line_t;
    data: data_t;
    ring: ring_t;
    slot: slot_t;
    entry: entry_t;
    generation: boolean;
  end;

  -- line is a checker field
  answer_r: record
    valid: boolean;
    kind: kind_t;
    data: data_t;
    ring: ring_t;
    slot: slot_t;
    entry: entry_t;
    generation: boolean;
#ifdef PENDING_HIT
    line: line_t;
#endif
  end;

var
  generation: boolean;
  advance_credit_at_emulator: boolean;
  response_credit: boolean;
  outstanding: array [tag_t] of boolean;

  -- one queue for each pseudo-channel, in a shared pool of INGRESS_DEPTH entries
  queues: array [ring_t] of array [ingress_t] of request_r;
  queue_count: array [ring_t] of ingress_count_t;
  rings: array [ring_t] of ring_r;
  window: window_r;

  link: array [link_t] of message_r;
  link_count: link_count_t;
  memory: array [line_t] of data_t;
  answers: array [answer_t] of answer_r;

function difference(a: gap_t; b: gap_t): difference_t;
begin
  return a - b;
end;

function due(stamp: gap_t): boolean;
begin
  return stamp <= 0;
end;

function ring_of(line: line_t): ring_t;
begin
  return line % RING_COUNT;
end;

function queue_of(line: line_t): ring_t;
begin
#ifdef BROKEN_STRICT_ORDER
  return 0;
#else
  return ring_of(line);
#endif
end;

function ingress_used(): ingress_count_t;
var
  n: 0..RINGS*INGRESS;
begin
  n := 0;
  for q: ring_t do
    n := n + queue_count[q];
  end;
  return n;
end;

function slot_at(r: ring_t; k: slot_count_t): slot_t;
begin
  return (rings[r].head + k) % RING_SLOTS;
end;

function slot_live(r: ring_t; s: slot_t): boolean;
begin
  return (s + RING_SLOTS - rings[r].head) % RING_SLOTS < rings[r].count;
end;

function window_offset(line: line_t): line_t;
begin
  return (line + LINE_COUNT - window.base) % LINE_COUNT;
end;

function entry_of(line: line_t): entry_t;
begin
  return (window.rotate + window_offset(line)) % WINDOW_LINES;
end;

function line_of(e: entry_t): line_t;
begin
  return (window.base + (e + WINDOW_LINES - window.rotate) % WINDOW_LINES) % LINE_COUNT;
end;

-- Contents that a read accepted now must return: host memory with every
-- write still on the link applied in link order
function reference(line: line_t): data_t;
var
  value: data_t;
begin
  value := memory[line];
  for i: link_t do
    if i < link_count & link[i].kind = WRITE & link[i].line = line then
      value := link[i].data;
    end;
  end;
  return value;
end;

-- A ring is clear when it is empty or its head is not due
function ring_clear(r: ring_t): boolean;
begin
  return rings[r].count = 0 | !due(rings[r].slots[rings[r].head].stamp);
end;

-- Stamp that a waiting read will have once raised against the ring's last
-- stamp and the ring's earlier waiting reads
function waiting_stamp(q: ring_t; i: ingress_t): gap_t;
var
  r: ring_t;
  stamp: gap_t;
begin
  r := ring_of(queues[q][i].line);
  stamp := queues[q][i].stamp;
#ifndef BROKEN_NO_RAISE
  if rings[r].last_valid & difference(stamp, rings[r].last_stamp) < 0 then
    stamp := rings[r].last_stamp;
  end;
  for j: ingress_t do
    if j < i & queues[q][j].kind = READ & ring_of(queues[q][j].line) = r &
       difference(stamp, queues[q][j].stamp) < 0 then
      stamp := queues[q][j].stamp;
    end;
  end;
#endif
  return stamp;
end;

-- Ingress flag of a pseudo-channel: its first waiting read is due by the
-- stamp as received. Release takes the flag only while the ring is empty.
function waiting_due(r: ring_t): boolean;
var
  found: boolean;
  result: boolean;
begin
  found := false;
  result := false;
  for q: ring_t do
    for i: ingress_t do
      if !found & i < queue_count[q] & queues[q][i].kind = READ & ring_of(queues[q][i].line) = r then
        found := true;
        result := due(queues[q][i].stamp);
      end;
    end;
  end;
  return result;
end;

function credit_may_return(): boolean;
begin
#ifdef BROKEN_CREDIT_IGNORES_PRESENT
  return forall r: ring_t do
           (rings[r].count = 0 | !due(rings[r].slots[rings[r].head].stamp) |
            rings[r].slots[rings[r].head].source = BUFFER | rings[r].slots[rings[r].head].arrived) &
           !(rings[r].count = 0 & waiting_due(r))
         end;
#elif defined(BROKEN_CREDIT_IGNORES_INGRESS)
  return forall r: ring_t do ring_clear(r) end;
#elif defined(BROKEN_WAITING_ANY_RING)
  return forall r: ring_t do ring_clear(r) & !waiting_due(r) end;
#else
  return forall r: ring_t do ring_clear(r) & !(rings[r].count = 0 & waiting_due(r)) end;
#endif
end;

function holders(e: entry_t): hold_t;
var
  n: hold_t;
begin
  n := 0;
  for r: ring_t do
    for s: slot_t do
      if slot_live(r, s) & rings[r].slots[s].source = BUFFER & rings[r].slots[s].entry = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- A read-ahead slot's data is present once its line has no fill
-- outstanding. Release 1.0 hits only valid lines, so there its data is
-- always present.
function buffer_present(e: entry_t): boolean;
begin
#if defined(PENDING_HIT) && !defined(BROKEN_PENDING_ALWAYS_PRESENT)
  return window.entries[e].state != REQUESTED & window.entries[e].state != STALE;
#else
  return true;
#endif
end;

#ifdef PENDING_HIT
-- Nothing reads the data of an empty line that no slot holds, so it is
-- undefined to keep such states together.
procedure drop_idle_data(e: entry_t);
begin
  if window.entries[e].state = EMPTY & window.entries[e].hold = 0 then
    undefine window.entries[e].data;
    undefine window.entries[e].filled_line;
    undefine window.entries[e].filled_generation;
  end;
end;
#endif

procedure push_link(m: message_r);
begin
  assert link_count < LINK_DEPTH "link overflow";
  link[link_count] := m;
  link_count := link_count + 1;
end;

#ifdef BROKEN_WRITE_AHEAD_OF_FILL
procedure push_link_ahead_of_fills(m: message_r);
var
  position: link_count_t;
  found: boolean;
begin
  assert link_count < LINK_DEPTH "link overflow";
  position := link_count;
  found := false;
  for i: link_t do
    if !found & i < link_count & link[i].kind = FILL then
      found := true;
      position := i;
    end;
  end;
  for i: link_t do
    if LINK_DEPTH - 1 - i > position & LINK_DEPTH - 1 - i <= link_count then
      link[LINK_DEPTH - 1 - i] := link[LINK_DEPTH - 2 - i];
    end;
  end;
  link[position] := m;
  link_count := link_count + 1;
end;
#endif

procedure push_queue(q: ring_t; request: request_r);
begin
  assert ingress_used() < INGRESS_DEPTH "ingress overflow";
  queues[q][queue_count[q]] := request;
  queue_count[q] := queue_count[q] + 1;
end;

procedure pop_queue(q: ring_t);
begin
  for i: ingress_t do
    if i + 1 < queue_count[q] then
      queues[q][i] := queues[q][i + 1];
    end;
  end;
  queue_count[q] := queue_count[q] - 1;
  undefine queues[q][queue_count[q]];
end;

procedure leave_entry(e: entry_t);
begin
  switch window.entries[e].state
  case VALID:
    window.entries[e].state := EMPTY;
#ifdef PENDING_HIT
    drop_idle_data(e);
#endif
  case REQUESTED:
    window.entries[e].state := STALE;
  else
  end;
end;

-- Move every gap down by one advance and saturate it at -LAG. A stamp that
-- far behind is due either way, and raising and the order checks keep their
-- outcome, except between two saturated stamps.
function advanced(stamp: gap_t; d: delta_t): gap_t;
begin
  if stamp - d < -LAG then
    return -LAG;
  end;
  return stamp - d;
end;

procedure advance_stamps(d: delta_t);
begin
  for r: ring_t do
    if rings[r].last_valid then
      rings[r].last_stamp := advanced(rings[r].last_stamp, d);
    end;
    if rings[r].released_valid then
      rings[r].released_stamp := advanced(rings[r].released_stamp, d);
    end;
    for s: slot_t do
      if slot_live(r, s) then
        rings[r].slots[s].stamp := advanced(rings[r].slots[s].stamp, d);
      end;
    end;
  end;
  for q: ring_t do
    for i: ingress_t do
      if i < queue_count[q] & queues[q][i].kind = READ then
        queues[q][i].stamp := advanced(queues[q][i].stamp, d);
      end;
    end;
  end;
end;

procedure reset_core();
begin
  advance_credit_at_emulator := true;
  response_credit := false;
  for t: tag_t do
    outstanding[t] := false;
  end;

  for q: ring_t do
    for i: ingress_t do
      undefine queues[q][i];
    end;
    queue_count[q] := 0;
  end;

  for r: ring_t do
    for s: slot_t do
      undefine rings[r].slots[s];
    end;
    rings[r].head := 0;
    rings[r].count := 0;
    rings[r].last_valid := false;
    undefine rings[r].last_stamp;
    rings[r].released_valid := false;
    undefine rings[r].released_stamp;
  end;

  window.valid := false;
  undefine window.base;
  window.rotate := 0;
  for e: entry_t do
    window.entries[e].state := EMPTY;
    window.entries[e].hold := 0;
    undefine window.entries[e].data;
#ifdef PENDING_HIT
    undefine window.entries[e].filled_line;
    undefine window.entries[e].filled_generation;
#endif
  end;
end;

startstate "power-up"
begin
  generation := false;
  reset_core();
  for i: link_t do
    undefine link[i];
  end;
  link_count := 0;
  for l: line_t do
    memory[l] := 0;
  end;
  for a: answer_t do
    answers[a].valid := false;
    undefine answers[a].kind;
    undefine answers[a].data;
    undefine answers[a].ring;
    undefine answers[a].slot;
    undefine answers[a].entry;
    undefine answers[a].generation;
#ifdef PENDING_HIT
    undefine answers[a].line;
#endif
  end;
end;

-- Emulator

-- A read enters its queue when the ingress flag first sees it, four cycles
-- after its beat. A read whose beat comes later than that before a credit
-- return is therefore sent after the return here.
ruleset t: tag_t; l: line_t; k: offset_t do
  rule "emulator sends a read"
    ingress_used() < INGRESS_DEPTH & !outstanding[t]
  ==>
  var
    request: request_r;
  begin
    outstanding[t] := true;
    request.kind := READ;
    request.line := l;
    request.stamp := k;
    undefine request.data;
    request.tag := t;
    request.covered := false;
    push_queue(queue_of(l), request);
  end;
end;

-- Only writes to line 0 carry changing data. Line addresses are symmetric
-- under rotation modulo LINE_COUNT, so one watched line stands for all.
ruleset l: line_t; d: data_t do
  rule "emulator sends a write"
    ingress_used() < INGRESS_DEPTH & (l = 0 | d = 0)
  ==>
  var
    request: request_r;
  begin
    request.kind := WRITE;
    request.line := l;
    undefine request.stamp;
    request.data := d;
    undefine request.tag;
    undefine request.covered;
    push_queue(queue_of(l), request);
  end;
end;

-- Without stamps ahead of now every read is due on acceptance, and the
-- credits only add interleavings, so that configuration leaves them out.
rule "emulator grants a response credit"
  AHEAD > 0 & !response_credit
==>
begin
  response_credit := true;
end;

-- Only reads allocated or waiting in ingress when the credit returned are
-- protected; a read sent while the beat is already on its way may be late.
ruleset d: delta_t do
  rule "emulator sends an advance beat"
    AHEAD > 0 & advance_credit_at_emulator
  ==>
  begin
    for r: ring_t do
      for s: slot_t do
        if slot_live(r, s) & rings[r].slots[s].covered then
          assert !due(rings[r].slots[s].stamp) "DR-1: time passes a due response";
        end;
      end;
    end;
    for q: ring_t do
      for i: ingress_t do
        if i < queue_count[q] & queues[q][i].kind = READ & queues[q][i].covered then
          assert !due(waiting_stamp(q, i)) "DR-1: time passes a due read held in ingress";
        end;
      end;
    end;
    advance_stamps(d);
    advance_credit_at_emulator := false;
  end;
end;

-- Ingress: stamp raising, read-ahead lookup and slot allocation. Each queue
-- passes in its own order, and either queue may go first.

function read_acceptable(q: ring_t): boolean;
begin
  return queue_count[q] > 0 & queues[q][0].kind = READ &
         rings[ring_of(queues[q][0].line)].count < RING_SLOTS &
         link_count < LINK_DEPTH;
end;

function write_acceptable(q: ring_t): boolean;
begin
  return queue_count[q] > 0 & queues[q][0].kind = WRITE & link_count < LINK_DEPTH;
end;

ruleset q: ring_t do
  rule "ingress accepts a read"
    read_acceptable(q)
  ==>
  var
    request: request_r;
    r: ring_t;
    s: slot_t;
    stamp: gap_t;
    hit: boolean;
    offset: line_t;
    e: entry_t;
    steps: 0..WINDOW_LINES+1;
    m: message_r;
  begin
    request := queues[q][0];
    r := ring_of(request.line);
    s := slot_at(r, rings[r].count);

    stamp := request.stamp;
#ifndef BROKEN_NO_RAISE
    if rings[r].last_valid & difference(stamp, rings[r].last_stamp) < 0 then
      stamp := rings[r].last_stamp;
    end;
#endif
    rings[r].last_valid := true;
    rings[r].last_stamp := stamp;

    -- lookup, then slide or take over
    hit := false;
    if READAHEAD_ENABLE = 1 then
      offset := WINDOW_LINES + 1;
      if window.valid then
        offset := window_offset(request.line);
        if offset < WINDOW_LINES then
          e := entry_of(request.line);
#ifdef PENDING_HIT
          hit := window.entries[e].state = VALID | window.entries[e].state = REQUESTED;
#else
          hit := window.entries[e].state = VALID;
#endif
        end;
      end;

#ifdef PENDING_HIT
      -- Take the hold before the slide, which would drop the data of a
      -- valid line that nothing holds
#ifdef BROKEN_PENDING_NO_HOLD
      if hit & window.entries[e].state = VALID then
#else
      if hit then
#endif
        window.entries[e].hold := window.entries[e].hold + 1;
      end;
#endif

      if offset <= WINDOW_LINES then
        steps := offset + 1;
        for j: entry_t do
          if j < steps then
            leave_entry((window.rotate + j) % WINDOW_LINES);
          end;
        end;
        window.rotate := (window.rotate + steps) % WINDOW_LINES;
      else
        for j: entry_t do
          leave_entry(j);
        end;
      end;
      window.valid := true;
      window.base := (request.line + 1) % LINE_COUNT;
    end;

    rings[r].slots[s].stamp := stamp;
    rings[r].slots[s].tag := request.tag;
    rings[r].slots[s].expect := reference(request.line);
    rings[r].slots[s].covered := request.covered;
    if hit then
      rings[r].slots[s].source := BUFFER;
      rings[r].slots[s].entry := e;
      undefine rings[r].slots[s].arrived;
      undefine rings[r].slots[s].data;
#ifdef PENDING_HIT
      rings[r].slots[s].line := request.line;
#else
      window.entries[e].hold := window.entries[e].hold + 1;
#endif
    else
      rings[r].slots[s].source := DEMAND;
      undefine rings[r].slots[s].entry;
      rings[r].slots[s].arrived := false;
      undefine rings[r].slots[s].data;
#ifdef PENDING_HIT
      undefine rings[r].slots[s].line;
#endif
      m.kind := READ;
      m.line := request.line;
      undefine m.data;
      m.ring := r;
      m.slot := s;
      undefine m.entry;
      m.generation := generation;
      push_link(m);
    end;
    rings[r].count := rings[r].count + 1;
    pop_queue(q);
  end;

  rule "ingress accepts a write"
    write_acceptable(q)
  ==>
  var
    m: message_r;
  begin
    if window.valid & window_offset(queues[q][0].line) < WINDOW_LINES then
      leave_entry(entry_of(queues[q][0].line));
    end;

    m.kind := WRITE;
    m.line := queues[q][0].line;
    m.data := queues[q][0].data;
    undefine m.ring;
    undefine m.slot;
    undefine m.entry;
    m.generation := generation;
#ifdef BROKEN_WRITE_AHEAD_OF_FILL
    push_link_ahead_of_fills(m);
#else
    push_link(m);
#endif
    pop_queue(q);
  end;
end;

-- Read-ahead fill issue

ruleset e: entry_t do
  rule "read-ahead issues a fill"
    READAHEAD_ENABLE = 1 & window.valid & link_count < LINK_DEPTH &
#ifdef BROKEN_REFILL_STALE
    (window.entries[e].state = EMPTY | window.entries[e].state = STALE) &
#else
    window.entries[e].state = EMPTY &
#endif
#ifdef BROKEN_FILL_IGNORES_HOLD
    true
#else
    window.entries[e].hold = 0
#endif
  ==>
  var
    m: message_r;
  begin
    assert !exists a: answer_t do
             answers[a].valid & answers[a].kind = FILL & answers[a].entry = e & answers[a].generation = generation
           end &
           !exists i: link_t do
             i < link_count & link[i].kind = FILL & link[i].entry = e & link[i].generation = generation
           end
      "fill issued while an older fill of the line is outstanding";
    window.entries[e].state := REQUESTED;
    m.kind := FILL;
    m.line := line_of(e);
    undefine m.data;
    undefine m.ring;
    undefine m.slot;
    m.entry := e;
    m.generation := generation;
    push_link(m);
  end;
end;

-- Host: serves the link in order, answers reads in any order

rule "host takes the next link message"
  link_count > 0 &
  (link[0].kind = WRITE | exists a: answer_t do !answers[a].valid end)
==>
var
  m: message_r;
  placed: boolean;
begin
  m := link[0];
  for i: link_t do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];

  if m.kind = WRITE then
    memory[m.line] := m.data;
  else
    placed := false;
    for a: answer_t do
      if !placed & !answers[a].valid then
        placed := true;
        answers[a].valid := true;
        answers[a].kind := m.kind;
        answers[a].data := memory[m.line];
        answers[a].generation := m.generation;
#ifdef PENDING_HIT
        answers[a].line := m.line;
#endif
        if m.kind = READ then
          answers[a].ring := m.ring;
          answers[a].slot := m.slot;
        else
          answers[a].entry := m.entry;
        end;
      end;
    end;
  end;
end;

ruleset a: answer_t do
  rule "host answer reaches the proxy"
    answers[a].valid
  ==>
  var
    r: ring_t;
    s: slot_t;
    e: entry_t;
  begin
#ifdef BROKEN_FILL_NO_GENERATION
    if answers[a].generation = generation | answers[a].kind = FILL then
#elif !defined(BROKEN_NO_GENERATION)
    if answers[a].generation = generation then
#endif
    if answers[a].kind = READ then
      r := answers[a].ring;
      s := answers[a].slot;
      if !slot_live(r, s) then
        error "demand answer for a free slot";
      end;
      if rings[r].slots[s].source != DEMAND | rings[r].slots[s].arrived then
        error "demand answer for a slot that expects none";
      end;
      rings[r].slots[s].arrived := true;
      rings[r].slots[s].data := answers[a].data;
    else
      e := answers[a].entry;
      if window.entries[e].state != REQUESTED & window.entries[e].state != STALE then
        error "fill answer for a line that expects none";
      end;
#ifdef PENDING_HIT
      -- Write the data whatever the state, because a stale line may hold
      -- pending hits.
#ifdef BROKEN_STALE_FILL_DROPPED
      if window.entries[e].state = REQUESTED then
#endif
      window.entries[e].data := answers[a].data;
      window.entries[e].filled_line := answers[a].line;
      window.entries[e].filled_generation := answers[a].generation;
#ifdef BROKEN_STALE_FILL_DROPPED
      end;
#endif
#else
      assert window.entries[e].hold = 0 "line filled while held";
      window.entries[e].data := answers[a].data;
#endif
      if window.entries[e].state = REQUESTED then
        window.entries[e].state := VALID;
      else
        window.entries[e].state := EMPTY;
#ifdef PENDING_HIT
        drop_idle_data(e);
#endif
      end;
    end;
#if defined(BROKEN_FILL_NO_GENERATION) || !defined(BROKEN_NO_GENERATION)
    end;
#endif
    answers[a].valid := false;
    undefine answers[a].kind;
    undefine answers[a].data;
    undefine answers[a].ring;
    undefine answers[a].slot;
    undefine answers[a].entry;
    undefine answers[a].generation;
#ifdef PENDING_HIT
    undefine answers[a].line;
#endif
  end;
end;

-- Release of a due head with its data present, and the emulator's checks

function release_enabled(r: ring_t): boolean;
begin
  return rings[r].count > 0 & (response_credit | AHEAD = 0) &
         due(rings[r].slots[rings[r].head].stamp) &
         (rings[r].slots[rings[r].head].source = BUFFER & buffer_present(rings[r].slots[rings[r].head].entry) |
          rings[r].slots[rings[r].head].source = DEMAND & rings[r].slots[rings[r].head].arrived);
end;

ruleset r: ring_t do
  rule "proxy releases a head"
    release_enabled(r)
  ==>
  var
    s: slot_t;
    e: entry_t;
    value: data_t;
  begin
    s := rings[r].head;
    if rings[r].slots[s].source = BUFFER then
      e := rings[r].slots[s].entry;
#ifdef PENDING_HIT
      assert !isundefined(window.entries[e].filled_line) "response released before its line has data";
      assert window.entries[e].filled_line = rings[r].slots[s].line "response carries the data of another line";
      assert window.entries[e].filled_generation = generation "response carries data from before a core reset";
#endif
      value := window.entries[e].data;
      window.entries[e].hold := window.entries[e].hold - 1;
#ifdef PENDING_HIT
      drop_idle_data(e);
#endif
    else
      value := rings[r].slots[s].data;
    end;

    if !outstanding[rings[r].slots[s].tag] then
      error "response for a tag that is not outstanding";
    end;
    assert value = rings[r].slots[s].expect "response data differs from memory at acceptance";
    if rings[r].released_valid then
      assert difference(rings[r].slots[s].stamp, rings[r].released_stamp) >= 0 "responses leave a ring out of stamp order";
    end;
    rings[r].released_valid := true;
    rings[r].released_stamp := rings[r].slots[s].stamp;

    outstanding[rings[r].slots[s].tag] := false;
    response_credit := false;
    undefine rings[r].slots[s];
    rings[r].head := (s + 1) % RING_SLOTS;
    rings[r].count := rings[r].count - 1;
  end;
end;

-- Advance credit returns only when neither ring has a due head and no
-- empty ring has a due read waiting for it

rule "proxy returns the advance credit"
  !advance_credit_at_emulator & credit_may_return()
==>
begin
  advance_credit_at_emulator := true;
  for r: ring_t do
    for s: slot_t do
      if slot_live(r, s) then
        rings[r].slots[s].covered := true;
      end;
    end;
  end;
  for q: ring_t do
    for i: ingress_t do
      if i < queue_count[q] & queues[q][i].kind = READ then
        queues[q][i].covered := true;
      end;
    end;
  end;
end;

-- Core reset: the host has answered or abandoned every request from before
-- the previous reset, so only one older generation is ever in flight.

#ifndef NO_RESET
rule "core reset"
  forall a: answer_t do !answers[a].valid | answers[a].generation = generation end &
  forall i: link_t do i >= link_count | link[i].generation = generation end
==>
begin
  reset_core();
  generation := !generation;
end;
#endif

-- Properties

invariant "hold counts match the slots that name a line"
  forall e: entry_t do window.entries[e].hold = holders(e) end;

invariant "each ring is in stamp order"
  forall r: ring_t do forall k: slot_count_t do
    (k >= 1 & k < rings[r].count) ->
      difference(rings[r].slots[slot_at(r, k)].stamp, rings[r].slots[slot_at(r, k - 1)].stamp) >= 0
  end end;

-- Deadlock: while work is outstanding, some rule other than a new request
-- must be enabled. The liveness form (every read can still complete from
-- every state) is left to a switch because its proof takes far longer.
invariant "work outstanding always has a rule to move it"
  (ingress_used() > 0 | link_count > 0 |
   exists t: tag_t do outstanding[t] end |
   exists a: answer_t do answers[a].valid end)
  ->
  ((exists q: ring_t do read_acceptable(q) | write_acceptable(q) end) |
   (link_count > 0 & (link[0].kind = WRITE | exists a: answer_t do !answers[a].valid end)) |
   (exists a: answer_t do answers[a].valid end) |
   (exists r: ring_t do release_enabled(r) end) |
   (AHEAD > 0 & !response_credit) |
   (AHEAD > 0 & advance_credit_at_emulator) |
   (!advance_credit_at_emulator & credit_may_return()));

#ifdef CHECK_LIVENESS
liveness "every outstanding read can complete"
  ingress_used() = 0 & forall t: tag_t do !outstanding[t] end;
#endif
