-- Bolero-SPT dispatch, handoff and resolve pipeline, one rule per clock cycle.
--
-- Left out: the cell-buffer read and byte feed (a slot can look up in the
-- cycle after it is loaded, so the handoff margin for the feed is not
-- checked), more than one candidate, table writes, flow writes and unarmed
-- flows (the only configuration cell is a flow read), the rescan queue's
-- ready (always high), write-buffer capacity (both flows share one word, so
-- completions never wait), the cell-buffer full stall (three slots for three
-- cells), sequence numbers wider than 4 bits, cell lengths other than 1, 2
-- and 5 lookups, and resets.

const
  FLOWS: 2;
  ENGINES: 2;
  CELLS: 3;
  SLOTS: 3;
  QUEUE: 2;
  POOL: 2;
  RECORDS: 2;
  FLOW_RECORDS: 2;
  SPACE: 16;
  HALF: 8;
  WINDOW: 4;
  LENGTHS: 3;
  MAX_LEN: 5;
  MAX_OFFSET: 3;
  NEAR: 1;
  SOURCES: ENGINES + 2;
  WRONG: 16;
  LATE: 4;
  PAYLOADS: 24;
  ARRIVALS: 26;

type
  flow_t: 0..FLOWS-1;
  engine_t: 0..ENGINES-1;
  cell_t: 0..CELLS-1;
  cell_ref_t: 0..CELLS;
  rec_t: 0..RECORDS-1;
  rec_ref_t: 0..RECORDS;
  seq_t: 0..SPACE-1;
  diff_t: -HALF..HALF-1;
  len_t: 1..MAX_LEN;
  left_t: 0..MAX_LEN;
  epoch_t: 0..CELLS;
  count_t: 0..CELLS;
  state_t: 0..WRONG;
  source_t: 0..SOURCES-1;
  since_t: 1..LATE;
  arrival_t: 0..ARRIVALS;

  stage_t: enum {STAGE_NEW, STAGE_QUEUED, STAGE_READ, STAGE_CHECK,
                 STAGE_HELD, STAGE_WAITING, STAGE_ISSUED, STAGE_DONE};
  class_t: enum {IN_ORDER, OVERLAP, EARLY};
  start_t: enum {FROM_STATE, FROM_CHAIN, FROM_HANDOFF};
  rescan_t: enum {RESCAN_NONE, RESCAN_PENDING, RESCAN_SENT};
  resolve_phase_t: enum {RESOLVE_IDLE, RESOLVE_FLOW_DATA, RESOLVE_RECORD_READ,
                         RESOLVE_RECORD_DATA, RESOLVE_APPLY, RESOLVE_LINK,
                         RESOLVE_WRITE, RESOLVE_RESCAN};
  config_phase_t: enum {CONFIG_IDLE, CONFIG_READ, CONFIG_RESPOND};

  cell_r: record
    stage: stage_t;
    config: boolean;
    flow: flow_t;
    seq: seq_t;
    len: len_t;
    epoch: epoch_t;
    class: class_t;
    first: seq_t;
    rec: rec_t;
    link: rec_ref_t;
    retry: boolean;
    known: boolean;
    state: state_t;
    rereading: boolean;
  end;

  work_r: record
    valid: boolean;
    cell: cell_t;
    start: start_t;
    from: engine_t;
    pred: cell_t;
    waiting: boolean;
    waited: 0..LATE;
    state: state_t;
    pos: seq_t;
    left: left_t;
    matched: boolean;
    match: seq_t;
    stalled: boolean;
  end;

  broadcast_r: record
    valid: boolean;
    flow: flow_t;
    state: state_t;
  end;

  completion_r: record
    valid: boolean;
    flow: flow_t;
    first: seq_t;
    state: state_t;
  end;

  early_r: record
    valid: boolean;
    cell: cell_t;
    ptr: rec_t;
    flow: flow_t;
    link: rec_ref_t;
    seq: seq_t;
    len: len_t;
    epoch: epoch_t;
    last: state_t;
    matched: boolean;
    match: seq_t;
  end;

  match_r: record
    valid: boolean;
    flow: flow_t;
    pos: seq_t;
    epoch: epoch_t;
  end;

  engine_r: record
    desc: work_r;
    active: work_r;
    second: work_r;
    finish: broadcast_r;
    handoff: broadcast_r;
    completion: completion_r;
    early: early_r;
    match: match_r;
  end;

  -- flow-context word fields of one flow
  stored_r: record
    state: state_t;
    due: boolean;
    rescan: rescan_t;
    head: rec_ref_t;
    count: 0..FLOW_RECORDS;
    near_valid: boolean;
    near: seq_t;
  end;

  -- write-buffer fields of one flow, each with its own dirty bit
  pending_r: record
    expect_dirty: boolean;
    expect: seq_t;
    state_dirty: boolean;
    state: state_t;
    due_dirty: boolean;
    due: boolean;
    rescan_dirty: boolean;
    rescan: rescan_t;
    list_dirty: boolean;
    head: rec_ref_t;
    count: 0..FLOW_RECORDS;
    near_valid: boolean;
    near: seq_t;
  end;

  record_r: record
    allocated: boolean;
    flow: flow_t;
    cell: cell_t;
    start: seq_t;
    written: boolean;
    link: rec_ref_t;
    seq: seq_t;
    len: len_t;
    epoch: epoch_t;
    last: state_t;
    matched: boolean;
    match: seq_t;
  end;

  resolve_r: record
    phase: resolve_phase_t;
    flow: flow_t;
    expect: seq_t;
    state: state_t;
    cursor: rec_ref_t;
    loaded: array [rec_t] of boolean;
  end;

  response_r: record
    valid: boolean;
    epoch: epoch_t;
  end;

  system_r: record
    -- ingress
    cells: array [cell_t] of cell_r;
    generated: count_t;
    configs: epoch_t;
    released: epoch_t;
    queue: array [0..QUEUE-1] of cell_t;
    queue_count: 0..QUEUE;
    slots_used: 0..SLOTS;

    -- flow context: macros, write buffer, port use in the last cycle
    macro_expect: array [flow_t] of seq_t;
    macro_flow: array [flow_t] of stored_r;
    pending: array [flow_t] of pending_r;
    expect_read: boolean;
    flow_read: boolean;

    -- dispatcher
    read_stage: cell_ref_t;
    check_stage: cell_ref_t;
    inflight: array [flow_t] of count_t;
    wanted: array [flow_t] of boolean;
    release: array [flow_t] of boolean;

    -- engines and handoff
    engines: array [engine_t] of engine_r;
    done_order: array [engine_t] of engine_t;
    done_count: 0..ENGINES;

    -- resolve and record store
    records: array [rec_t] of record_r;
    resolve: resolve_r;
    resolve_match: match_r;

    -- configuration
    config_phase: config_phase_t;
    config_cell: cell_t;
    response: response_r;

    -- match output
    age: array [source_t] of source_t;
    age_count: 0..SOURCES;
    fifo_full: boolean;

    -- reference values
    true_expect: array [flow_t] of seq_t;
    scanned: array [flow_t] of seq_t;
    since: array [flow_t] of since_t;
    last_match: array [flow_t] of -1..SPACE-1;
  end;

  view_r: record
    expect: seq_t;
    state: state_t;
    due: boolean;
    rescan: rescan_t;
    head: rec_ref_t;
    count: 0..FLOW_RECORDS;
    near_valid: boolean;
    near: seq_t;
  end;

var
  s: system_r;

-- sequence arithmetic

function Dist(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SPACE - b) % SPACE;
end;

function Signed(a: seq_t; b: seq_t): diff_t;
var d: seq_t;
begin
  d := Dist(a, b);
  if d >= HALF then
    return d - SPACE;
  endif;
  return d;
end;

function Base(f: flow_t): seq_t;
begin
  if f = 0 then
    return 0;
  endif;
  return SPACE - 2;
end;

-- Cell lengths in lookups: two short cells and one long enough for the
-- dispatcher to see its successor before the last NEAR lookups.
function Length(k: 0..LENGTHS-1): len_t;
begin
  switch k
  case 0: return 1;
  case 1: return 2;
  else return MAX_LEN;
  endswitch;
end;

function Offset(f: flow_t; p: seq_t): seq_t;
begin
  return Dist(p, Base(f));
end;

-- automaton stand-in: the single candidate equals the true state on even offsets

function CandidateHits(f: flow_t; p: seq_t): boolean;
begin
  return (Offset(f, p) + f) % 2 = 0;
end;

function MatchAt(f: flow_t; p: seq_t): boolean;
begin
  return (Offset(f, p) + 2 * f) % 3 = 1;
end;

-- flow-context read: macro word merged with the write buffer

function View(f: flow_t): view_r;
var v: view_r;
begin
  undefine v;
  v.expect := s.macro_expect[f];
  if s.pending[f].expect_dirty then
    v.expect := s.pending[f].expect;
  endif;
  v.state := s.macro_flow[f].state;
  if s.pending[f].state_dirty then
    v.state := s.pending[f].state;
  endif;
  v.due := s.macro_flow[f].due;
  if s.pending[f].due_dirty then
    v.due := s.pending[f].due;
  endif;
  v.rescan := s.macro_flow[f].rescan;
  if s.pending[f].rescan_dirty then
    v.rescan := s.pending[f].rescan;
  endif;
  if s.pending[f].list_dirty then
    v.head := s.pending[f].head;
    v.count := s.pending[f].count;
    v.near_valid := s.pending[f].near_valid;
    if v.near_valid then
      v.near := s.pending[f].near;
    endif;
  else
    v.head := s.macro_flow[f].head;
    v.count := s.macro_flow[f].count;
    v.near_valid := s.macro_flow[f].near_valid;
    if v.near_valid then
      v.near := s.macro_flow[f].near;
    endif;
  endif;
  return v;
end;

function Dirty(f: flow_t): boolean;
begin
  return s.pending[f].state_dirty | s.pending[f].due_dirty
         | s.pending[f].rescan_dirty | s.pending[f].list_dirty;
end;

procedure SetExpect(var n: system_r; f: flow_t; v: seq_t);
begin
  n.pending[f].expect_dirty := true;
  n.pending[f].expect := v;
end;

procedure SetState(var n: system_r; f: flow_t; v: state_t);
begin
  n.pending[f].state_dirty := true;
  n.pending[f].state := v;
end;

procedure SetDue(var n: system_r; f: flow_t; v: boolean);
begin
  n.pending[f].due_dirty := true;
  n.pending[f].due := v;
end;

procedure SetRescan(var n: system_r; f: flow_t; v: rescan_t);
begin
  n.pending[f].rescan_dirty := true;
  n.pending[f].rescan := v;
end;

procedure SetList(var n: system_r; f: flow_t; head: rec_ref_t;
                  count: 0..FLOW_RECORDS; near_valid: boolean; near: seq_t);
begin
  n.pending[f].list_dirty := true;
  n.pending[f].head := head;
  n.pending[f].count := count;
  n.pending[f].near_valid := near_valid;
  undefine n.pending[f].near;
  if near_valid then
    n.pending[f].near := near;
  endif;
end;

-- cells

function Ordered(c: cell_t): boolean;
begin
  return s.cells[c].class != EARLY;
end;

function InPool(c: cell_t): boolean;
begin
  return s.cells[c].stage = STAGE_READ | s.cells[c].stage = STAGE_CHECK
         | s.cells[c].stage = STAGE_HELD | s.cells[c].stage = STAGE_WAITING;
end;

function PoolCount(): count_t;
var k: count_t;
begin
  k := 0;
  for c: cell_t do
    if InPool(c) then
      k := k + 1;
    endif;
  endfor;
  return k;
end;

function OlderInPool(c: cell_t): boolean;
begin
  return exists o: cell_t do
           o < c & InPool(o) & !s.cells[o].config
           & s.cells[o].flow = s.cells[c].flow
         endexists;
end;

function OlderHeld(c: cell_t): boolean;
begin
  return exists o: cell_t do
           o < c & (s.cells[o].stage = STAGE_HELD | s.cells[o].stage = STAGE_READ)
           & s.cells[o].flow = s.cells[c].flow
         endexists;
end;

function IsHead(c: cell_t): boolean;
begin
  return s.cells[c].stage = STAGE_WAITING & !OlderInPool(c);
end;

function HoldsOrdered(w: work_r; f: flow_t): boolean;
begin
  return w.valid & s.cells[w.cell].flow = f & Ordered(w.cell);
end;

-- Some of the flow's in-order data is past the dispatcher and its state is
-- not yet in the flow context.
function StateOut(f: flow_t): boolean;
begin
  return exists e: engine_t do
           HoldsOrdered(s.engines[e].desc, f)
           | HoldsOrdered(s.engines[e].active, f)
           | HoldsOrdered(s.engines[e].second, f)
           | (s.engines[e].completion.valid & s.engines[e].completion.flow = f)
         endexists;
end;

-- A classified cell of the flow whose state or record is not yet written.
function InFlight(f: flow_t): boolean;
begin
  return (exists c: cell_t do
            (s.cells[c].stage = STAGE_WAITING | s.cells[c].stage = STAGE_ISSUED)
            & !s.cells[c].config & s.cells[c].flow = f
          endexists)
         | (exists e: engine_t do
              (s.engines[e].completion.valid & s.engines[e].completion.flow = f)
              | (s.engines[e].early.valid & s.engines[e].early.flow = f)
            endexists);
end;

function WaitingOrdered(f: flow_t): boolean;
begin
  return exists c: cell_t do
           s.cells[c].stage = STAGE_WAITING & !s.cells[c].config
           & s.cells[c].flow = f & Ordered(c)
         endexists;
end;

-- Engine whose active slot holds the flow's newest in-order cell, ENGINES
-- when that cell is in a descriptor register or a second slot, or nowhere.
function Predecessor(f: flow_t): 0..ENGINES;
var newest: cell_ref_t;
var where: 0..ENGINES;
begin
  newest := CELLS;
  where := ENGINES;
  for e: engine_t do
    if HoldsOrdered(s.engines[e].active, f)
       & (newest = CELLS | s.engines[e].active.cell > newest) then
      newest := s.engines[e].active.cell;
      where := e;
    endif;
    if HoldsOrdered(s.engines[e].second, f)
       & (newest = CELLS | s.engines[e].second.cell > newest) then
      newest := s.engines[e].second.cell;
      where := ENGINES;
    endif;
    if HoldsOrdered(s.engines[e].desc, f)
       & (newest = CELLS | s.engines[e].desc.cell > newest) then
      newest := s.engines[e].desc.cell;
      where := ENGINES;
    endif;
  endfor;
  return where;
end;

function Empty(e: engine_t): boolean;
begin
  return !s.engines[e].desc.valid & !s.engines[e].active.valid
         & !s.engines[e].second.valid;
end;

function Claimed(e: engine_t; c: cell_t): boolean;
begin
  return exists o: cell_t do
           o != c & IsHead(o) & Ordered(o)
           & Predecessor(s.cells[o].flow) = e
         endexists;
end;

function Open(e: engine_t; c: cell_t): boolean;
begin
  return !s.engines[e].desc.valid & s.engines[e].active.valid
         & !s.engines[e].second.valid & !Claimed(e, c);
end;

function OutputsHeld(e: engine_t): boolean;
begin
  return s.engines[e].completion.valid | s.engines[e].early.valid
         | s.engines[e].match.valid;
end;

function EngineQuiet(e: engine_t): boolean;
begin
  return Empty(e) & !s.engines[e].finish.valid & !s.engines[e].handoff.valid
         & !OutputsHeld(e);
end;

-- unit decisions taken from the current registers

-- Cell that enters the read stage: a retried hold first, then a state
-- re-read, then the queue head.
function ReadPick(): cell_ref_t;
begin
  if s.config_phase != CONFIG_IDLE then
    return CELLS;
  endif;
  for c: cell_t do
    if s.cells[c].stage = STAGE_HELD & s.cells[c].retry then
      return c;
    endif;
  endfor;
  for c: cell_t do
    if IsHead(c) & Ordered(c) & !s.cells[c].known & !s.cells[c].rereading
       & !StateOut(s.cells[c].flow) then
      return c;
    endif;
  endfor;
  if s.queue_count > 0 then
    if !s.cells[s.queue[0]].config & PoolCount() < POOL then
      return s.queue[0];
    endif;
  endif;
  return CELLS;
end;

function ResolvePick(): 0..FLOWS;
begin
  if s.resolve.phase != RESOLVE_IDLE then
    return FLOWS;
  endif;
  for f: flow_t do
    if s.wanted[f] & s.inflight[f] = 0 then
      return f;
    endif;
  endfor;
  return FLOWS;
end;

function BarrierClear(): boolean;
begin
  return s.read_stage = CELLS & s.check_stage = CELLS
         & (forall c: cell_t do
              !(InPool(c) | s.cells[c].stage = STAGE_ISSUED) | s.cells[c].config
            endforall)
         & (forall e: engine_t do EngineQuiet(e) endforall)
         & (forall f: flow_t do
              s.inflight[f] = 0 & !s.wanted[f] & !s.release[f]
              & !s.pending[f].expect_dirty & !Dirty(f)
            endforall)
         & s.resolve.phase = RESOLVE_IDLE & !s.resolve_match.valid
         & s.age_count = 0;
end;

function ConfigStarts(): boolean;
begin
  return s.config_phase = CONFIG_IDLE & s.queue_count > 0
         & s.cells[s.queue[0]].config & BarrierClear();
end;

function Drained(): boolean;
begin
  return s.queue_count = 0 & s.config_phase = CONFIG_IDLE
         & BarrierClear() & !s.fifo_full
         & (forall f: flow_t do s.since[f] = LATE endforall);
end;

-- match output

procedure Raise(var n: system_r; source: source_t);
begin
  n.age[n.age_count] := source;
  n.age_count := n.age_count + 1;
end;

procedure CheckMatch(var n: system_r; m: match_r; resolved: boolean);
var off: seq_t;
begin
  off := Offset(m.flow, m.pos);
  assert off > n.last_match[m.flow] "records of one flow left out of sequence order";
  n.last_match[m.flow] := off;
  if !resolved then
    assert m.epoch = s.released "match record passed a configuration response";
  endif;
end;

procedure MatchOutput(var n: system_r; take: boolean);
var source: source_t;
begin
  if take then
    n.fifo_full := false;
  endif;
  if s.age_count > 0 & (!s.fifo_full | take) then
    source := s.age[0];
    if source < ENGINES then
      CheckMatch(n, s.engines[source].match, false);
      undefine n.engines[source].match;
      n.engines[source].match.valid := false;
    elsif source = ENGINES then
      CheckMatch(n, s.resolve_match, true);
      undefine n.resolve_match;
      n.resolve_match.valid := false;
    else
      assert forall e: engine_t do !s.engines[e].match.valid endforall
             & !s.resolve_match.valid "response left before an earlier match record";
      assert forall c: cell_t do
               s.cells[c].stage = STAGE_NEW | s.cells[c].stage = STAGE_DONE
               | s.cells[c].config | s.cells[c].epoch > s.response.epoch
             endforall "response left before an earlier cell finished";
      undefine n.response;
      n.response.valid := false;
    endif;
    for i: source_t do
      if i + 1 < s.age_count then
        n.age[i] := s.age[i + 1];
      endif;
    endfor;
    n.age_count := s.age_count - 1;
    undefine n.age[n.age_count];
    n.fifo_full := true;
  endif;
end;

-- flow-context macro ports: readers first, the write buffer in free cycles

procedure Drain(var n: system_r; busy: boolean);
var any: boolean;
begin
  any := exists f: flow_t do s.pending[f].expect_dirty endexists;
  n.expect_read := busy;
  if !busy & any then
    if s.expect_read then
      for f: flow_t do
        if s.pending[f].expect_dirty then
          n.macro_expect[f] := s.pending[f].expect;
          n.pending[f].expect_dirty := false;
          undefine n.pending[f].expect;
        endif;
      endfor;
    else
      n.expect_read := true;
    endif;
  endif;

  any := exists f: flow_t do Dirty(f) endexists;
  n.flow_read := busy;
  if !busy & any then
    if s.flow_read then
      for f: flow_t do
        if s.pending[f].state_dirty then
          n.macro_flow[f].state := s.pending[f].state;
        endif;
        if s.pending[f].due_dirty then
          n.macro_flow[f].due := s.pending[f].due;
        endif;
        if s.pending[f].rescan_dirty then
          n.macro_flow[f].rescan := s.pending[f].rescan;
        endif;
        if s.pending[f].list_dirty then
          n.macro_flow[f].head := s.pending[f].head;
          n.macro_flow[f].count := s.pending[f].count;
          n.macro_flow[f].near_valid := s.pending[f].near_valid;
          undefine n.macro_flow[f].near;
          if s.pending[f].near_valid then
            n.macro_flow[f].near := s.pending[f].near;
          endif;
        endif;
        n.pending[f].state_dirty := false;
        undefine n.pending[f].state;
        n.pending[f].due_dirty := false;
        undefine n.pending[f].due;
        n.pending[f].rescan_dirty := false;
        undefine n.pending[f].rescan;
        n.pending[f].list_dirty := false;
        undefine n.pending[f].head;
        undefine n.pending[f].count;
        undefine n.pending[f].near_valid;
        undefine n.pending[f].near;
      endfor;
    else
      n.flow_read := true;
    endif;
  endif;
end;

-- completions, oldest first

-- The flow context takes completions in the order in which the engines
-- raised them. A handed-off successor can end while its predecessor's
-- completion still waits, and its state must not be overwritten by the older one.

procedure TakeCompletion(var n: system_r);
var e: engine_t;
var f: flow_t;
var v: view_r;
begin
  if s.done_count > 0 then
    e := s.done_order[0];
    f := s.engines[e].completion.flow;
    v := View(f);
    assert v.state = s.engines[e].completion.first "completions of one flow written out of order";
    SetState(n, f, s.engines[e].completion.state);
    n.inflight[f] := n.inflight[f] - 1;
    undefine n.engines[e].completion;
    n.engines[e].completion.valid := false;
    for i: engine_t do
      if i + 1 < s.done_count then
        n.done_order[i] := s.done_order[i + 1];
      endif;
    endfor;
    n.done_count := s.done_count - 1;
    undefine n.done_order[n.done_count];
  endif;
end;

-- early records, one write a cycle, ahead of resolve

function RecordPortBusy(): boolean;
begin
  return exists e: engine_t do s.engines[e].early.valid endexists;
end;

procedure WriteRecord(var n: system_r);
var done: boolean;
var r: rec_t;
var f: flow_t;
begin
  done := false;
  for e: engine_t do
    if !done & s.engines[e].early.valid then
      done := true;
      r := s.engines[e].early.ptr;
      f := s.engines[e].early.flow;
      assert s.records[r].allocated & s.records[r].cell = s.engines[e].early.cell "early record written into a record that its cell does not own";
      assert !s.records[r].written "early record written twice";
      n.records[r].written := true;
      n.records[r].link := s.engines[e].early.link;
      n.records[r].seq := s.engines[e].early.seq;
      n.records[r].len := s.engines[e].early.len;
      n.records[r].epoch := s.engines[e].early.epoch;
      n.records[r].last := s.engines[e].early.last;
      n.records[r].matched := s.engines[e].early.matched;
      if s.engines[e].early.matched then
        n.records[r].match := s.engines[e].early.match;
      endif;
      n.inflight[f] := n.inflight[f] - 1;
      undefine n.engines[e].early;
      n.engines[e].early.valid := false;
    endif;
  endfor;
end;

-- engines and handoff

procedure Retire(var n: system_r; c: cell_t);
begin
  undefine n.cells[c];
  n.cells[c].stage := STAGE_DONE;
  n.slots_used := n.slots_used - 1;
end;

procedure Engine(var n: system_r; e: engine_t);
var w: work_r;
var c: cell_t;
var f: flow_t;
var last: state_t;
var h: broadcast_r;
begin
  w := s.engines[e].active;
  undefine n.engines[e].finish;
  n.engines[e].finish.valid := false;
  n.engines[e].handoff := s.engines[e].finish;

  -- end-state latch from the handoff stage
  if w.valid & w.waiting then
    c := w.cell;
    f := s.cells[c].flow;
    h := s.engines[w.from].handoff;
    if h.valid & h.flow = f then
      if w.from = e then
        assert w.waited <= 1 "chained cell waited too long for its own engine's end state";
      else
        assert w.waited < NEAR "idle engine held for a handoff longer than its predecessor's last lookups";
      endif;
      n.engines[e].active.waiting := false;
      n.engines[e].active.state := h.state;
      undefine n.engines[e].active.waited;
    elsif s.cells[w.pred].stage = STAGE_DONE
          & !(s.engines[w.from].finish.valid & s.engines[w.from].finish.flow = f) then
      error "successor missed its predecessor's end-state broadcast";
    elsif w.waited < LATE
          & !(s.engines[w.from].active.valid & s.engines[w.from].active.cell = w.pred
              & s.engines[w.from].active.left = 1 & OutputsHeld(w.from)) then
      n.engines[e].active.waited := w.waited + 1;
    endif;
  endif;

  -- lookup, with the stall before a cell's last lookup
  if w.valid & !w.waiting & w.left > 0 then
    c := w.cell;
    f := s.cells[c].flow;
    if w.left = 1 & OutputsHeld(e) then
      n.engines[e].active.stalled := true;
    else
      if Ordered(c) & w.pos = s.cells[c].first then
        assert w.state = w.pos "cell started from a state that is not its flow's in-order state";
        assert s.scanned[f] = w.pos "cells of one flow scanned out of sequence order";
        if w.start = FROM_CHAIN & !w.stalled then
          assert s.since[f] = 1 "chained cell did not start in the cycle after its predecessor";
        endif;
        if w.start = FROM_HANDOFF & !w.stalled then
          assert s.since[f] = 3 "handed-off cell did not start three cycles after its predecessor";
        endif;
      endif;
      if Ordered(c) & !w.matched & MatchAt(f, w.pos) then
        w.matched := true;
        w.match := w.pos;
      endif;
      if Ordered(c) then
        w.state := (w.pos + 1) % SPACE;
      endif;
      w.pos := (w.pos + 1) % SPACE;
      w.left := w.left - 1;
      n.engines[e].active := w;

      if w.left = 0 then
        if Ordered(c) then
          last := w.state;
          n.scanned[f] := w.pos;
          n.since[f] := 1;
          n.engines[e].finish.valid := true;
          n.engines[e].finish.flow := f;
          n.engines[e].finish.state := last;
          n.engines[e].completion.valid := true;
          n.engines[e].completion.flow := f;
          n.engines[e].completion.first := s.cells[c].first;
          n.engines[e].completion.state := last;
          n.done_order[n.done_count] := e;
          n.done_count := n.done_count + 1;
          if w.matched then
            n.engines[e].match.valid := true;
            n.engines[e].match.flow := f;
            n.engines[e].match.pos := w.match;
            n.engines[e].match.epoch := s.cells[c].epoch;
            Raise(n, e);
          endif;
        else
          n.engines[e].early.valid := true;
          n.engines[e].early.cell := c;
          n.engines[e].early.ptr := s.cells[c].rec;
          n.engines[e].early.flow := f;
          n.engines[e].early.link := s.cells[c].link;
          n.engines[e].early.seq := s.cells[c].seq;
          n.engines[e].early.len := s.cells[c].len;
          n.engines[e].early.epoch := s.cells[c].epoch;
          n.engines[e].early.matched := false;
          if CandidateHits(f, s.cells[c].seq) then
            n.engines[e].early.last := w.pos;
            for i: 0..MAX_LEN-1 do
              if i < s.cells[c].len & !n.engines[e].early.matched
                 & MatchAt(f, (s.cells[c].seq + i) % SPACE) then
                n.engines[e].early.matched := true;
                n.engines[e].early.match := (s.cells[c].seq + i) % SPACE;
              endif;
            endfor;
          else
            n.engines[e].early.last := WRONG;
          endif;
        endif;
        Retire(n, c);

        -- second slot moves up
        if s.engines[e].second.valid then
          n.engines[e].active := s.engines[e].second;
          undefine n.engines[e].second;
          n.engines[e].second.valid := false;
          if s.engines[e].second.start = FROM_CHAIN then
            assert Ordered(c) & s.cells[s.engines[e].second.cell].flow = f "chained cell behind a cell of another flow";
            n.engines[e].active.state := last;
          elsif s.engines[e].second.start = FROM_HANDOFF then
            error "handoff descriptor reached a busy engine";
          endif;
        else
          undefine n.engines[e].active;
          n.engines[e].active.valid := false;
        endif;
      endif;
    endif;
  endif;

  -- descriptor register into a free slot
  if s.engines[e].desc.valid & !s.engines[e].second.valid then
    if n.engines[e].active.valid then
      n.engines[e].second := s.engines[e].desc;
    else
      n.engines[e].active := s.engines[e].desc;

      -- A chained cell that lands after its predecessor has left the active
      -- slot takes the end state from this engine's own broadcast instead.
      if s.engines[e].desc.start = FROM_CHAIN then
        n.engines[e].active.start := FROM_HANDOFF;
        n.engines[e].active.waiting := true;
        n.engines[e].active.waited := 0;
      endif;
    endif;
    undefine n.engines[e].desc;
    n.engines[e].desc.valid := false;
  endif;
end;

-- resolve

procedure ResolveEnd(var n: system_r; f: flow_t);
begin
  n.wanted[f] := false;
  n.release[f] := true;
  undefine n.resolve;
  n.resolve.phase := RESOLVE_IDLE;
end;

procedure Resolve(var n: system_r; start: 0..FLOWS; port_free: boolean);
var f: flow_t;
var v: view_r;
var r: rec_ref_t;
var d: diff_t;
var head: rec_ref_t;
var count: 0..FLOW_RECORDS;
begin
  switch s.resolve.phase
  case RESOLVE_IDLE:
    if start != FLOWS & port_free then
      n.resolve.phase := RESOLVE_FLOW_DATA;
      n.resolve.flow := start;
    endif;

  case RESOLVE_FLOW_DATA:
    f := s.resolve.flow;
    v := View(f);
    assert !InFlight(f) "resolve read the flow context with a cell of the flow in flight";
    assert v.expect = s.true_expect[f] "resolve read a stale expected sequence";
    assert v.state = v.expect & s.scanned[f] = v.expect "resolve read a state that is still in flight";
    n.resolve.expect := v.expect;
    n.resolve.state := v.state;
    for p: rec_t do
      n.resolve.loaded[p] := false;
    endfor;
    if v.rescan = RESCAN_PENDING then
      n.resolve.phase := RESOLVE_RESCAN;
    elsif v.head = RECORDS then
      n.resolve.phase := RESOLVE_WRITE;
    else
      n.resolve.cursor := v.head;
      n.resolve.phase := RESOLVE_RECORD_READ;
    endif;

  case RESOLVE_RECORD_READ:
    if !RecordPortBusy() then
      n.resolve.phase := RESOLVE_RECORD_DATA;
    endif;

  case RESOLVE_RECORD_DATA:
    f := s.resolve.flow;
    r := s.resolve.cursor;
    assert s.records[r].allocated & s.records[r].flow = f "record list holds a record of another owner";
    assert s.records[r].written "resolve read a record that is not written";
    n.resolve.loaded[r] := true;
    if s.records[r].link = RECORDS then
      undefine n.resolve.cursor;
      n.resolve.phase := RESOLVE_APPLY;
    else
      assert !s.resolve.loaded[s.records[r].link] "record list loops";
      n.resolve.cursor := s.records[r].link;
      n.resolve.phase := RESOLVE_RECORD_READ;
    endif;

  case RESOLVE_APPLY:
    f := s.resolve.flow;
    r := RECORDS;
    for p: rec_t do
      if s.resolve.loaded[p]
         & (r = RECORDS
            | Signed(s.records[p].seq, s.resolve.expect)
              < Signed(s.records[r].seq, s.resolve.expect)) then
        r := p;
      endif;
    endfor;
    if r = RECORDS then
      n.resolve.phase := RESOLVE_WRITE;
    else
      d := Signed(s.records[r].seq, s.resolve.expect);
      if d < 0 then
        if d + s.records[r].len <= 0 then
          n.resolve.loaded[r] := false;
          undefine n.records[r];
          n.records[r].allocated := false;
        else
          n.resolve.phase := RESOLVE_RESCAN;
        endif;
      elsif d = 0 then
        if !CandidateHits(f, s.resolve.state) then
          n.resolve.phase := RESOLVE_RESCAN;
        elsif !(s.records[r].matched & s.resolve_match.valid) then
          assert s.records[r].last != WRONG "resolve kept a pass from a wrong start state";
          if s.records[r].matched then
            n.resolve_match.valid := true;
            n.resolve_match.flow := f;
            n.resolve_match.pos := s.records[r].match;
            n.resolve_match.epoch := s.records[r].epoch;
            Raise(n, ENGINES);
          endif;
          n.resolve.expect := (s.records[r].seq + s.records[r].len) % SPACE;
          n.resolve.state := s.records[r].last;
          n.scanned[f] := n.resolve.expect;
          n.resolve.loaded[r] := false;
          undefine n.records[r];
          n.records[r].allocated := false;
        endif;
      else
        n.resolve.phase := RESOLVE_LINK;
      endif;
    endif;

  case RESOLVE_LINK:
    -- what is left is written back as a new list, one record a cycle
    if !RecordPortBusy() then
      r := RECORDS;
      for p: rec_t do
        if r = RECORDS & s.resolve.loaded[p] then
          r := p;
        endif;
      endfor;
      if r = RECORDS then
        n.resolve.phase := RESOLVE_WRITE;
      else
        n.resolve.loaded[r] := false;
        if isundefined(s.resolve.cursor) then
          n.records[r].link := RECORDS;
        else
          n.records[r].link := s.resolve.cursor;
        endif;
        n.resolve.cursor := r;
      endif;
    endif;

  case RESOLVE_WRITE:
    f := s.resolve.flow;
    head := RECORDS;
    count := 0;
    for p: rec_t do
      if s.records[p].allocated & s.records[p].flow = f then
        count := count + 1;
        if head = RECORDS
           | Dist(s.records[p].seq, s.resolve.expect)
             < Dist(s.records[head].seq, s.resolve.expect) then
          head := p;
        endif;
      endif;
    endfor;
    SetExpect(n, f, s.resolve.expect);
    SetState(n, f, s.resolve.state);
    SetDue(n, f, false);
    if head = RECORDS then
      SetList(n, f, RECORDS, 0, false, 0);
    else
      SetList(n, f, s.resolve.cursor, count, true, s.records[head].seq);
    endif;
    n.true_expect[f] := s.resolve.expect;
    ResolveEnd(n, f);

  case RESOLVE_RESCAN:
    f := s.resolve.flow;
    assert !InFlight(f) "rescan sent while a cell of the flow is in flight";
    assert s.resolve.state = s.resolve.expect & s.scanned[f] = s.resolve.expect "rescan carries a state that is not the flow's in-order state";
    for p: rec_t do
      if s.records[p].allocated & s.records[p].flow = f then
        undefine n.records[p];
        n.records[p].allocated := false;
      endif;
    endfor;
    SetExpect(n, f, s.resolve.expect);
    SetState(n, f, s.resolve.state);
    SetDue(n, f, false);
    SetRescan(n, f, RESCAN_SENT);
    SetList(n, f, RECORDS, 0, false, 0);
    n.true_expect[f] := s.resolve.expect;
    ResolveEnd(n, f);
  endswitch;
end;

-- dispatcher: classification in the check stage

procedure Drop(var n: system_r; c: cell_t);
begin
  Retire(n, c);
end;

procedure Admit(var n: system_r; c: cell_t; f: flow_t);
begin
  n.cells[c].stage := STAGE_WAITING;
  n.inflight[f] := n.inflight[f] + 1;
end;

procedure Check(var n: system_r);
var c: cell_t;
var f: flow_t;
var v: view_r;
var d: diff_t;
var stop: seq_t;
var r: rec_ref_t;
begin
  if s.check_stage != CELLS then
    c := s.check_stage;
    f := s.cells[c].flow;
    v := View(f);
    n.check_stage := CELLS;

    if s.cells[c].stage = STAGE_WAITING then
      -- state re-read for a cell whose predecessor has finished
      n.cells[c].rereading := false;
      if !StateOut(f) then
        n.cells[c].known := true;
        n.cells[c].state := v.state;
      endif;

    elsif v.rescan != RESCAN_NONE then
      Drop(n, c);

    elsif v.due | OlderHeld(c) then
      n.cells[c].stage := STAGE_HELD;
      n.cells[c].retry := !v.due;

    else
      assert v.expect = s.true_expect[f] "in-order check used a stale expected sequence";
      d := Signed(s.cells[c].seq, v.expect);
      stop := (s.cells[c].seq + s.cells[c].len) % SPACE;
      if d = 0 | (d < 0 & d + s.cells[c].len > 0) then
        if d = 0 then
          n.cells[c].class := IN_ORDER;
        else
          n.cells[c].class := OVERLAP;
        endif;
        n.cells[c].first := v.expect;
        SetExpect(n, f, stop);
        n.true_expect[f] := stop;
        if v.near_valid & Signed(v.near, stop) <= 0 then
          assert exists p: rec_t do
                   s.records[p].allocated & s.records[p].flow = f
                   & Signed(s.records[p].start, stop) <= 0
                 endexists "flow made due although its data has not reached a record";
          SetDue(n, f, true);
          n.wanted[f] := true;
        endif;
        n.cells[c].known := false;
        n.cells[c].rereading := false;
        if !StateOut(f) & !WaitingOrdered(f) then
          n.cells[c].known := true;
          n.cells[c].state := v.state;
        endif;
        Admit(n, c, f);
      elsif d < 0 then
        Drop(n, c);
      elsif d + s.cells[c].len > WINDOW then
        SetRescan(n, f, RESCAN_PENDING);
        n.wanted[f] := true;
        Drop(n, c);
      else
        r := RECORDS;
        for p: rec_t do
          if r = RECORDS & !s.records[p].allocated then
            r := p;
          endif;
        endfor;
        if v.count = FLOW_RECORDS | r = RECORDS then
          SetRescan(n, f, RESCAN_PENDING);
          n.wanted[f] := true;
          Drop(n, c);
        else
          undefine n.records[r];
          n.records[r].allocated := true;
          n.records[r].flow := f;
          n.records[r].cell := c;
          n.records[r].start := s.cells[c].seq;
          n.records[r].written := false;
          n.cells[c].class := EARLY;
          n.cells[c].rec := r;
          n.cells[c].link := v.head;
          if !v.near_valid | Dist(s.cells[c].seq, v.expect) < Dist(v.near, v.expect) then
            SetList(n, f, r, v.count + 1, true, s.cells[c].seq);
          else
            SetList(n, f, r, v.count + 1, true, v.near);
          endif;
          Admit(n, c, f);
        endif;
      endif;
    endif;
  endif;
end;

-- dispatcher: issue, one descriptor a cycle, successors first

procedure Load(var n: system_r; c: cell_t; e: engine_t; start: start_t; from: engine_t);
var w: work_r;
begin
  undefine w;
  w.valid := true;
  w.cell := c;
  w.start := start;
  w.waiting := start = FROM_HANDOFF;
  if start != FROM_STATE then
    w.from := from;
    w.pred := s.engines[from].active.cell;
  endif;
  if Ordered(c) then
    w.pos := s.cells[c].first;
    w.left := Dist((s.cells[c].seq + s.cells[c].len) % SPACE, s.cells[c].first);
    if start = FROM_STATE then
      w.state := s.cells[c].state;
    endif;
  else
    w.pos := s.cells[c].seq;
    w.left := s.cells[c].len;
  endif;
  w.matched := false;
  w.stalled := false;
  if w.waiting then
    w.waited := 0;
  endif;
  n.engines[e].desc := w;
  n.cells[c].stage := STAGE_ISSUED;
end;

procedure Issue(var n: system_r; target: engine_t);
var done: boolean;
var f: flow_t;
var p: 0..ENGINES;
begin
  done := false;

  -- successors of an active predecessor
  for c: cell_t do
    if !done & IsHead(c) & Ordered(c) & !s.cells[c].known then
      f := s.cells[c].flow;
      p := Predecessor(f);
      if p != ENGINES then
        if !s.engines[p].second.valid & !s.engines[p].desc.valid then
          Load(n, c, p, FROM_CHAIN, p);
          done := true;
        elsif s.engines[p].second.valid & s.engines[p].active.left <= NEAR then
          for o: engine_t do
            if !done & o != p & Empty(o) then
              Load(n, c, o, FROM_HANDOFF, p);
              done := true;
            endif;
          endfor;
        endif;
      endif;
    endif;
  endfor;

  -- every other cell, oldest first, to the chosen engine if it can take it
  for c: cell_t do
    if !done & IsHead(c) & (!Ordered(c) | s.cells[c].known) then
      if Empty(target) | Open(target, c) then
        Load(n, c, target, FROM_STATE, target);
        done := true;
      endif;
      for e: engine_t do
        if !done & (Empty(e) | Open(e, c)) then
          Load(n, c, e, FROM_STATE, e);
          done := true;
        endif;
      endfor;
    endif;
  endfor;
end;

-- configuration: a flow read behind the barrier

procedure Config(var n: system_r; start: boolean);
var c: cell_t;
var v: view_r;
var f: flow_t;
begin
  switch s.config_phase
  case CONFIG_IDLE:
    if start then
      c := s.queue[0];
      n.config_cell := c;
      n.cells[c].stage := STAGE_ISSUED;
      n.config_phase := CONFIG_READ;
    endif;
  case CONFIG_READ:
    f := s.cells[s.config_cell].flow;
    v := View(f);
    assert v.expect = s.true_expect[f] & v.state = v.expect & s.scanned[f] = v.expect "flow read behind the barrier returned a stale flow context";
    n.response.valid := true;
    n.response.epoch := s.cells[s.config_cell].epoch;
    Raise(n, ENGINES + 1);
    n.config_phase := CONFIG_RESPOND;
  case CONFIG_RESPOND:
    if !s.response.valid then
      Retire(n, s.config_cell);
      undefine n.config_cell;
      n.released := s.released + 1;
      n.config_phase := CONFIG_IDLE;
    endif;
  endswitch;
end;

-- descriptor queue

procedure Pop(var n: system_r);
begin
  for i: 0..QUEUE-1 do
    if i + 1 < s.queue_count then
      n.queue[i] := s.queue[i + 1];
    endif;
  endfor;
  n.queue_count := s.queue_count - 1;
  undefine n.queue[n.queue_count];
end;

function CanArrive(): boolean;
begin
  return s.generated < CELLS & s.slots_used < SLOTS & s.queue_count < QUEUE;
end;

procedure Arrive(var n: system_r; arrival: arrival_t);
var c: cell_t;
var code: 0..PAYLOADS-1;
begin
  if arrival != 0 then
    c := s.generated;
    undefine n.cells[c];
    n.cells[c].stage := STAGE_QUEUED;
    n.cells[c].epoch := s.configs;
    n.cells[c].retry := false;
    n.cells[c].known := false;
    n.cells[c].rereading := false;
    if arrival <= PAYLOADS then
      code := arrival - 1;
      n.cells[c].config := false;
      n.cells[c].flow := code / ((MAX_OFFSET + 1) * LENGTHS);
      n.cells[c].seq := (Base(code / ((MAX_OFFSET + 1) * LENGTHS))
                         + (code / LENGTHS) % (MAX_OFFSET + 1)) % SPACE;
      n.cells[c].len := Length(code % LENGTHS);
    else
      n.cells[c].config := true;
      n.cells[c].flow := arrival - PAYLOADS - 1;
      n.configs := s.configs + 1;
    endif;
    n.queue[n.queue_count] := c;
    n.queue_count := n.queue_count + 1;
    n.generated := s.generated + 1;
    n.slots_used := n.slots_used + 1;
  endif;
end;

-- one clock cycle

ruleset arrival: arrival_t; take: boolean; target: engine_t do
  rule "clock"
    (arrival = 0 | CanArrive()) & (!take | s.fifo_full)
  ==>
  var n: system_r;
  var picked: cell_ref_t;
  var start: 0..FLOWS;
  var resolve_reads: boolean;
  var config_starts: boolean;
  begin
    n := s;

    -- port use of both flow-context macros this cycle
    picked := ReadPick();
    start := ResolvePick();
    resolve_reads := picked = CELLS & start != FLOWS;
    config_starts := picked = CELLS & !resolve_reads & ConfigStarts();

    for f: flow_t do
      n.release[f] := false;
      if s.since[f] < LATE then
        n.since[f] := s.since[f] + 1;
      endif;
    endfor;

    MatchOutput(n, take);
    Drain(n, picked != CELLS | resolve_reads | config_starts);
    TakeCompletion(n);
    WriteRecord(n);
    for e: engine_t do
      Engine(n, e);
    endfor;
    Resolve(n, start, picked = CELLS);
    Check(n);

    -- read stage
    if s.read_stage != CELLS then
      n.check_stage := s.read_stage;
      if s.cells[s.read_stage].stage = STAGE_READ then
        n.cells[s.read_stage].stage := STAGE_CHECK;
      endif;
    endif;
    n.read_stage := picked;
    if picked != CELLS then
      if s.cells[picked].stage = STAGE_QUEUED then
        Pop(n);
        n.cells[picked].stage := STAGE_READ;
      elsif s.cells[picked].stage = STAGE_HELD then
        n.cells[picked].stage := STAGE_READ;
        n.cells[picked].retry := false;
      else
        n.cells[picked].rereading := true;
      endif;
    endif;

    -- holds released by resolve
    for c: cell_t do
      if s.cells[c].stage = STAGE_HELD & !s.cells[c].config
         & s.release[s.cells[c].flow] then
        n.cells[c].retry := true;
      endif;
    endfor;

    Issue(n, target);
    Config(n, config_starts);
    if config_starts then
      Pop(n);
    endif;
    Arrive(n, arrival);

    s := n;
  end;
end;

-- checks over every state

invariant "records have one owner"
  forall r: rec_t do
    s.records[r].allocated
    -> (s.cells[s.records[r].cell].stage = STAGE_DONE
        | (s.cells[s.records[r].cell].flow = s.records[r].flow
           & s.cells[s.records[r].cell].rec = r))
  endforall;

invariant "a settled flow holds no record that its data has reached"
  forall f: flow_t do
    forall r: rec_t do
      (s.records[r].allocated & s.records[r].flow = f
       & s.inflight[f] = 0 & !s.wanted[f])
      -> Signed(s.records[r].start, s.true_expect[f]) > 0
    endforall
  endforall;

invariant "a due flow is waiting for resolve"
  forall f: flow_t do
    (s.pending[f].due_dirty & s.pending[f].due)
    | (!s.pending[f].due_dirty & s.macro_flow[f].due)
    -> s.wanted[f]
  endforall;


-- reachability

cover "successor handed to an idle engine"
  exists e: engine_t do
    s.engines[e].active.valid & s.engines[e].active.waiting
  endexists;

cover "chained successor"
  exists e: engine_t do
    s.engines[e].second.valid & s.engines[e].second.start = FROM_CHAIN
  endexists;

cover "back-to-back cells of one flow in read and check stages"
  s.read_stage != CELLS & s.check_stage != CELLS
  & s.cells[s.read_stage].stage = STAGE_READ
  & s.cells[s.check_stage].stage = STAGE_CHECK
  & s.cells[s.read_stage].flow = s.cells[s.check_stage].flow;

cover "classification reads a buffered expected sequence"
  s.check_stage != CELLS
  & s.pending[s.cells[s.check_stage].flow].expect_dirty;

cover "cell held for a due flow"
  exists c: cell_t do
    s.cells[c].stage = STAGE_HELD & !s.cells[c].config
  endexists;

cover "gap-filling cell waits while the flow is due"
  exists c: cell_t do
    s.cells[c].stage = STAGE_WAITING & !s.cells[c].config
    & s.wanted[s.cells[c].flow]
  endexists;

cover "state re-read after the predecessor ended"
  exists c: cell_t do
    s.cells[c].stage = STAGE_WAITING & !s.cells[c].config & s.cells[c].rereading
  endexists;

cover "resolved match raised"
  s.resolve_match.valid;

cover "resolve writes back a remaining record"
  s.resolve.phase = RESOLVE_LINK;

cover "rescan"
  s.resolve.phase = RESOLVE_RESCAN;

cover "engine stalled on held outputs"
  exists e: engine_t do
    s.engines[e].active.valid & s.engines[e].active.stalled
  endexists;

cover "configuration response raised"
  s.response.valid;

procedure Reset();
begin
  undefine s;
  for c: cell_t do
    s.cells[c].stage := STAGE_NEW;
  endfor;
  s.generated := 0;
  s.configs := 0;
  s.released := 0;
  s.queue_count := 0;
  s.slots_used := 0;
  for f: flow_t do
    s.macro_expect[f] := Base(f);
    s.macro_flow[f].state := Base(f);
    s.macro_flow[f].due := false;
    s.macro_flow[f].rescan := RESCAN_NONE;
    s.macro_flow[f].head := RECORDS;
    s.macro_flow[f].count := 0;
    s.macro_flow[f].near_valid := false;
    s.pending[f].expect_dirty := false;
    s.pending[f].state_dirty := false;
    s.pending[f].due_dirty := false;
    s.pending[f].rescan_dirty := false;
    s.pending[f].list_dirty := false;
    s.inflight[f] := 0;
    s.wanted[f] := false;
    s.release[f] := false;
    s.true_expect[f] := Base(f);
    s.scanned[f] := Base(f);
    s.since[f] := LATE;
    s.last_match[f] := -1;
  endfor;
  s.expect_read := false;
  s.flow_read := false;
  s.read_stage := CELLS;
  s.check_stage := CELLS;
  for e: engine_t do
    s.engines[e].desc.valid := false;
    s.engines[e].active.valid := false;
    s.engines[e].second.valid := false;
    s.engines[e].finish.valid := false;
    s.engines[e].handoff.valid := false;
    s.engines[e].completion.valid := false;
    s.engines[e].early.valid := false;
    s.engines[e].match.valid := false;
  endfor;
  s.done_count := 0;
  for r: rec_t do
    s.records[r].allocated := false;
  endfor;
  s.resolve.phase := RESOLVE_IDLE;
  s.resolve_match.valid := false;
  s.config_phase := CONFIG_IDLE;
  s.response.valid := false;
  s.age_count := 0;
  s.fifo_full := false;
end;

-- Every run ends drained and starts again, so a state in which the clock
-- changes nothing is a deadlock.
rule "drained run starts again"
  Drained() & s.generated = CELLS
==>
begin
  Reset();
end;

startstate "idle after the sweep"
begin
  Reset();
end;

cover "successor keeps its claim while an engine is idle"
  exists c: cell_t do
    IsHead(c) & Ordered(c) & !s.cells[c].known
    & Predecessor(s.cells[c].flow) != ENGINES
    & s.engines[Predecessor(s.cells[c].flow)].second.valid
    & s.engines[Predecessor(s.cells[c].flow)].active.left > NEAR
    & exists e: engine_t do Empty(e) endexists
  endexists;

cover "dispatcher pool full"
  PoolCount() = POOL & s.queue_count > 0;
