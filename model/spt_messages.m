-- Bolero-SPT ordering protocol, one message at a time.
--
-- Left out: timing (units move in any order, one message a step, an issue
-- may take any engine that the rules allow, and a successor may wait on an
-- empty engine however many lookups its predecessor has left), the order of
-- the flow-context port, the automaton (a state is the stream position that
-- it belongs to), more than two candidates, sequence numbers wider than 3
-- bits (one unit stands for a cell length, and a one-unit cell stands for a
-- tiny cell of one or two bytes), the 16-bit record field, the cell-buffer
-- full stall (three slots for three cells), counters, resets, and the match
-- FIFO after a record enters it.

const
  FLOWS: 2;
  ENGINES: 2;
  CELLS: 3;
  SLOTS: 3;
  POOL: 2;
  PARK: 2;
  RECORDS: 2;
  FLOW_RECORDS: 2;
  CANDIDATES: 2;
  SPACE: 8;
  HALF: 4;
  WINDOW: 4;
  MAX_LEN: 2;
  MAX_OFFSET: 3;
  TINY: 1;
  SOURCES: ENGINES + 2;
  COMPLETIONS: 2;
  WRONG: 8;
  RESET_STATE: 9;

type
  flow_t: 0..FLOWS-1;
  engine_t: 0..ENGINES-1;
  cell_t: 0..CELLS-1;
  cell_ref_t: 0..CELLS;
  slot_t: 0..SLOTS-1;
  rec_t: 0..RECORDS-1;
  rec_ref_t: 0..RECORDS;
  cand_t: 0..CANDIDATES-1;
  seq_t: 0..SPACE-1;
  diff_t: -HALF..HALF-1;
  len_t: 1..MAX_LEN;
  left_t: 0..MAX_LEN;
  epoch_t: 0..CELLS;
  count_t: 0..CELLS;
  state_t: 0..RESET_STATE;
  source_t: 0..SOURCES-1;
  reason_t: 1..6;
  wait_t: 0..COMPLETIONS;

  stage_t: enum {STAGE_NEW, STAGE_QUEUED, STAGE_HELD, STAGE_WAITING,
                 STAGE_PARKED, STAGE_ISSUED, STAGE_DONE};
  kind_t: enum {PAYLOAD, TABLE_WRITE, FLOW_WRITE, FLOW_READ};
  class_t: enum {IN_ORDER, OVERLAP, EARLY};
  start_t: enum {FROM_STATE, FROM_CHAIN, FROM_HANDOFF};
  rescan_t: enum {RESCAN_NONE, RESCAN_PENDING, RESCAN_SENT};
  resolve_phase_t: enum {RESOLVE_IDLE, RESOLVE_APPLY, RESOLVE_RESCAN};
  config_phase_t: enum {CONFIG_IDLE, CONFIG_FREE, CONFIG_WRITE,
                        CONFIG_RESPOND, CONFIG_RELEASE};

  cell_r: record
    stage: stage_t;
    kind: kind_t;
    flow: flow_t;
    seq: seq_t;
    len: len_t;
    armed: boolean;
    epoch: epoch_t;
    slot: slot_t;
    class: class_t;
    first: seq_t;
    rec: rec_t;
    ahead: count_t;
    unparked: boolean;
  end;

  work_r: record
    valid: boolean;
    cell: cell_t;
    start: start_t;
    from: engine_t;
    waiting: boolean;
    state: state_t;
    pos: seq_t;
    left: left_t;
    matched: boolean;
    match: seq_t;
  end;

  -- An entry of the completion queue. A handed-off cell's entry waits for
  -- that many raises of its predecessor's engine (pred).
  completion_r: record
    valid: boolean;
    raised: boolean;
    flow: flow_t;
    first: seq_t;
    state: state_t;
    handed: boolean;
    pred: engine_t;
    wait: wait_t;
  end;

  -- results of an in-order cell that ended while the head was held
  output_r: record
    valid: boolean;
    flow: flow_t;
    first: seq_t;
    last: seq_t;
    state: state_t;
    matched: boolean;
    match: seq_t;
    epoch: epoch_t;
    handed: boolean;
    pred: engine_t;
  end;

  match_r: record
    valid: boolean;
    flow: flow_t;
    pos: seq_t;
    epoch: epoch_t;
  end;

  pass_r: record
    last: state_t;
    matched: boolean;
    match: seq_t;
  end;

  early_r: record
    valid: boolean;
    ptr: rec_t;
    cell: cell_t;
    flow: flow_t;
    link: rec_ref_t;
    seq: seq_t;
    len: len_t;
    epoch: epoch_t;
    pass: array [cand_t] of pass_r;
  end;

  -- addr: the end state that the engine keeps on its macro address;
  -- owner: the flow of its last cell, when that cell was in order;
  -- match is the head of the output queue, queued the entry behind it;
  -- completion is the head of the completion queue and completion_next the
  -- entry behind it
  engine_r: record
    active: work_r;
    second: work_r;
    third: work_r;
    completion: completion_r;
    completion_next: completion_r;
    queued: output_r;
    early: early_r;
    match: match_r;
    addr: state_t;
    owned: boolean;
    owner: flow_t;
  end;

  -- completion between the flow context's read and write stages
  write_r: record
    flow: flow_t;
    first: seq_t;
    state: state_t;
    skip: boolean;
  end;

  -- pending, early, recent and the handle (pred, live until the cell ends)
  -- are the tracker's; the rest is the flow context
  flow_r: record
    expect: seq_t;
    state: state_t;
    armed: boolean;
    rescan: rescan_t;
    reason: reason_t;
    head: rec_ref_t;
    count: 0..FLOW_RECORDS;
    near_valid: boolean;
    near: seq_t;
    due: boolean;
    pending: count_t;
    early: count_t;
    recent: state_t;
    pred_live: boolean;
    pred: cell_t;
    queued: boolean;
  end;

  record_r: record
    allocated: boolean;
    flow: flow_t;
    cell: cell_t;
    link: rec_ref_t;
    written: boolean;
    stale: boolean;
    seq: seq_t;
    len: len_t;
    epoch: epoch_t;
    pass: array [cand_t] of pass_r;
  end;

  rescan_r: record
    valid: boolean;
    flow: flow_t;
    seq: seq_t;
    state: state_t;
    reason: reason_t;
  end;

  response_r: record
    valid: boolean;
    epoch: epoch_t;
  end;

var
  cells: array [cell_t] of cell_r;
  generated: count_t;
  taken: count_t;
  closed: boolean;
  configs: epoch_t;
  released: epoch_t;
  slot_owner: array [slot_t] of cell_ref_t;
  engines: array [engine_t] of engine_r;
  flows: array [flow_t] of flow_r;
  records: array [rec_t] of record_r;
  resolve_phase: resolve_phase_t;
  resolve_flow: flow_t;
  resolve_match: match_r;
  rescan_out: rescan_r;
  config_phase: config_phase_t;
  config_cell: cell_t;
  response: response_r;
  age: array [source_t] of source_t;
  age_count: 0..SOURCES;
  done_order: array [engine_t] of engine_t;
  done_count: 0..ENGINES;
  writes: array [cell_t] of write_r;
  write_count: count_t;
  fifo_full: boolean;
  scanned: array [flow_t] of seq_t;
  last_match: array [flow_t] of -1..SPACE-1;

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

function Offset(f: flow_t; s: seq_t): seq_t;
begin
  return Dist(s, Base(f));
end;

-- automaton stand-in

-- Candidate that equals the true state at stream position p, CANDIDATES if none.
function TrueCandidate(f: flow_t; p: seq_t): 0..CANDIDATES;
begin
  return (Offset(f, p) + f) % 3;
end;

function MatchAt(f: flow_t; p: seq_t): boolean;
begin
  return (Offset(f, p) + 2 * f) % 3 = 1;
end;

-- cells and slots

function FreeSlots(): boolean;
begin
  return exists s: slot_t do slot_owner[s] = CELLS endexists;
end;

procedure NewCell(kind: kind_t);
var c: cell_t;
var found: boolean;
begin
  c := generated;
  undefine cells[c];
  cells[c].stage := STAGE_QUEUED;
  cells[c].kind := kind;
  cells[c].epoch := configs;
  found := false;
  for s: slot_t do
    if !found & slot_owner[s] = CELLS then
      slot_owner[s] := c;
      cells[c].slot := s;
      found := true;
    endif;
  endfor;
  generated := generated + 1;
end;

procedure Retire(c: cell_t);
begin
  assert slot_owner[cells[c].slot] = c "cell slot freed by a cell that does not own it";
  slot_owner[cells[c].slot] := CELLS;
  undefine cells[c];
  cells[c].stage := STAGE_DONE;
end;

function Unclassified(): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if cells[c].stage = STAGE_HELD then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function PoolCount(): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if cells[c].stage = STAGE_HELD | cells[c].stage = STAGE_WAITING then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function Ordered(c: cell_t): boolean;
begin
  return cells[c].class != EARLY;
end;

function ParkedCount(f: flow_t): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if cells[c].stage = STAGE_PARKED & cells[c].flow = f then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function ParkedTotal(): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if cells[c].stage = STAGE_PARKED then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- A classified cell waits for the older cells of its flow in the pool, and
-- a cell back from the park list waits for none.
function IsReady(c: cell_t): boolean;
begin
  if cells[c].stage != STAGE_WAITING then
    return false;
  endif;
  if cells[c].unparked then
    return true;
  endif;
  for o: cell_t do
    if o < c
       & (cells[o].stage = STAGE_HELD | cells[o].stage = STAGE_WAITING)
       & cells[o].flow = cells[c].flow then
      return false;
    endif;
  endfor;
  return true;
end;

-- A successor has an older in-order cell of its flow whose completion has
-- not yet been written.
function Successor(c: cell_t): boolean;
begin
  return IsReady(c) & Ordered(c) & cells[c].ahead != 0;
end;

function FreeCell(c: cell_t): boolean;
begin
  return IsReady(c) & (!Ordered(c) | cells[c].ahead = 0);
end;

function Tiny(c: cell_t): boolean;
begin
  return cells[c].len = TINY;
end;

function Owns(e: engine_t; f: flow_t): boolean;
begin
  return engines[e].owned & engines[e].owner = f;
end;

function Busy(e: engine_t): boolean;
begin
  return engines[e].active.valid;
end;

-- Every cell finds room while the engine holds fewer than two, and a
-- successor that chains on its owner also in the third slot.
function Room(e: engine_t): boolean;
begin
  return !engines[e].second.valid;
end;

function ChainRoom(e: engine_t): boolean;
begin
  return !engines[e].third.valid;
end;

function Holds(w: work_r; c: cell_t): boolean;
begin
  return w.valid & w.cell = c;
end;

function OnEngine(e: engine_t; c: cell_t): boolean;
begin
  return Holds(engines[e].active, c) | Holds(engines[e].second, c)
         | Holds(engines[e].third, c);
end;

-- The owner of a flow with a successor ready to issue takes no other cell.
function Reserved(e: engine_t): boolean;
begin
  return exists c: cell_t do
           Successor(c) & Owns(e, cells[c].flow)
         endexists;
end;

-- An engine that is empty and not reserved.
function AnyEmpty(): boolean;
begin
  return exists o: engine_t do !Busy(o) & !Reserved(o) endexists;
end;

-- engine that holds the flow's last issued in-order cell
function PredEngine(f: flow_t): engine_t;
var p: engine_t;
var found: boolean;
begin
  found := false;
  for e: engine_t do
    if OnEngine(e, flows[f].pred) then
      p := e;
      found := true;
    endif;
  endfor;
  assert found "handle of a cell that is on no engine";
  return p;
end;

function Waits(f: flow_t): boolean;
begin
  return exists c: cell_t do
           cells[c].stage = STAGE_WAITING & cells[c].flow = f
         endexists;
end;

-- A classified cell of the flow whose state or record is not yet written.
function InFlight(f: flow_t): boolean;
begin
  return flows[f].pending != 0 | flows[f].early != 0;
end;

-- An idle engine that owns no flow keeps nothing of use on its address.
procedure Forget(e: engine_t);
begin
  if !engines[e].owned & !engines[e].active.valid then
    undefine engines[e].addr;
  endif;
end;

-- flow context and resolve hand-over

procedure Queue(f: flow_t);
begin
  if !InFlight(f)
     & (flows[f].due | flows[f].rescan = RESCAN_PENDING) then
    flows[f].queued := true;
  endif;
end;

procedure Mark(f: flow_t; reason: reason_t);
begin
  flows[f].rescan := RESCAN_PENDING;
  flows[f].reason := reason;
  Queue(f);
end;

-- The tracker takes the flow's state from the context when it starts to
-- count the flow, with no handle.
procedure Count(f: flow_t);
begin
  if !InFlight(f) then
    flows[f].recent := flows[f].state;
    flows[f].pred_live := false;
    undefine flows[f].pred;
  endif;
end;

procedure FreeRecord(r: rec_t);
var f: flow_t;
begin
  f := records[r].flow;
  flows[f].count := flows[f].count - 1;
  undefine records[r];
  records[r].allocated := false;
end;

procedure FreeFlowRecords(f: flow_t);
begin
  for r: rec_t do
    if records[r].allocated & records[r].flow = f then
      FreeRecord(r);
    endif;
  endfor;
  flows[f].head := RECORDS;
  flows[f].near_valid := false;
  undefine flows[f].near;
end;

-- Rebuild the list of what is left, nearest first, and note the nearest.
procedure Relink(f: flow_t);
var prev: rec_ref_t;
var best: rec_ref_t;
var done: array [rec_t] of boolean;
begin
  flows[f].head := RECORDS;
  flows[f].near_valid := false;
  undefine flows[f].near;
  prev := RECORDS;
  for r: rec_t do
    done[r] := !(records[r].allocated & records[r].flow = f);
  endfor;
  for i: rec_t do
    best := RECORDS;
    for r: rec_t do
      if !done[r]
         & (best = RECORDS
            | Dist(records[r].seq, flows[f].expect)
              < Dist(records[best].seq, flows[f].expect)) then
        best := r;
      endif;
    endfor;
    if best != RECORDS then
      done[best] := true;
      undefine records[best].link;
      records[best].link := RECORDS;
      if prev = RECORDS then
        flows[f].head := best;
        flows[f].near_valid := true;
        flows[f].near := records[best].seq;
      else
        records[prev].link := best;
      endif;
      prev := best;
    endif;
  endfor;
end;

procedure CheckList(f: flow_t);
var p: rec_ref_t;
var n: 0..RECORDS+1;
begin
  p := flows[f].head;
  n := 0;
  while p != RECORDS & n <= RECORDS do
    assert records[p].allocated & records[p].flow = f "record list holds a record of another owner";
    assert records[p].written "resolve reached a record that is not written";
    n := n + 1;
    p := records[p].link;
  endwhile;
  assert n = flows[f].count "record list and record count disagree";
end;

-- dispatcher classification

procedure Classify(c: cell_t);
var f: flow_t;
var d: diff_t;
var stop: seq_t;
var r: rec_ref_t;
begin
  f := cells[c].flow;
  if !flows[f].armed then
    if flows[f].rescan = RESCAN_NONE then
      flows[f].expect := cells[c].seq;
      flows[f].state := RESET_STATE;
      Mark(f, 6);
    endif;
    Retire(c);
  elsif flows[f].rescan != RESCAN_NONE then
    Retire(c);
  else
    d := Signed(cells[c].seq, flows[f].expect);
    stop := (cells[c].seq + cells[c].len) % SPACE;
    if d = 0 | (d < 0 & d + cells[c].len > 0) then
      if d = 0 then
        cells[c].class := IN_ORDER;
      else
        cells[c].class := OVERLAP;
      endif;
      cells[c].first := flows[f].expect;
      flows[f].expect := stop;
      if flows[f].near_valid & Signed(flows[f].near, stop) <= 0 then
        flows[f].due := true;
      endif;
      Count(f);
      cells[c].unparked := false;
      if ParkedCount(f) > 0 | Waits(f) then
        assert ParkedTotal() < PARK "park store overflow";
        cells[c].stage := STAGE_PARKED;
      else
        cells[c].ahead := flows[f].pending;
        cells[c].stage := STAGE_WAITING;
      endif;
      flows[f].pending := flows[f].pending + 1;
    elsif d < 0 then
      Retire(c);
    elsif d + cells[c].len > WINDOW then
      Mark(f, 5);
      Retire(c);
    else
      r := RECORDS;
      for p: rec_t do
        if r = RECORDS & !records[p].allocated then
          r := p;
        endif;
      endfor;
      if flows[f].count = FLOW_RECORDS | r = RECORDS then
        Mark(f, 4);
        Retire(c);
      else
        undefine records[r];
        records[r].allocated := true;
        records[r].flow := f;
        records[r].cell := c;
        records[r].link := flows[f].head;
        records[r].written := false;
        records[r].stale := false;
        flows[f].head := r;
        flows[f].count := flows[f].count + 1;
        if !flows[f].near_valid
           | Dist(cells[c].seq, flows[f].expect)
             < Dist(flows[f].near, flows[f].expect) then
          flows[f].near_valid := true;
          flows[f].near := cells[c].seq;
        endif;
        cells[c].class := EARLY;
        cells[c].rec := r;
        cells[c].unparked := false;
        Count(f);
        flows[f].early := flows[f].early + 1;
        cells[c].stage := STAGE_WAITING;
      endif;
    endif;
  endif;
end;

-- dispatcher issue

procedure Place(c: cell_t; e: engine_t; start: start_t; from: engine_t);
var w: work_r;
begin
  undefine w;
  w.valid := true;
  w.cell := c;
  w.start := start;
  w.waiting := start = FROM_HANDOFF;
  if start = FROM_HANDOFF then
    w.from := from;
  endif;
  if Ordered(c) then
    w.pos := cells[c].first;
    w.left := Dist((cells[c].seq + cells[c].len) % SPACE, cells[c].first);
    if start = FROM_STATE then
      assert InFlight(cells[c].flow) "cell issued from a tracker entry that is free";
      w.state := flows[cells[c].flow].recent;
    endif;
  else
    w.pos := cells[c].seq;
    w.left := cells[c].len;
  endif;
  w.matched := false;
  if !engines[e].active.valid then
    engines[e].active := w;
  else
    assert start != FROM_HANDOFF "handoff descriptor reached a busy engine";
    if !engines[e].second.valid then
      engines[e].second := w;
    else
      assert !engines[e].third.valid "descriptor offered to a full engine";
      assert start = FROM_CHAIN "third slot taken by a cell that does not chain on its owner";
      engines[e].third := w;
    endif;
  endif;

  if Ordered(c) then
    flows[cells[c].flow].pred_live := true;
    flows[cells[c].flow].pred := c;
  endif;

  -- ownership: the engine's last cell, taken from others by a newer
  -- in-order cell of the flow and ended by an early cell
  for o: engine_t do
    if o = e then
      engines[o].owned := Ordered(c);
      engines[o].owner := cells[c].flow;
      if !Ordered(c) then
        undefine engines[o].owner;
      endif;
    elsif Ordered(c) & Owns(o, cells[c].flow) then
      engines[o].owned := false;
      undefine engines[o].owner;
      Forget(o);
    endif;
  endfor;
  undefine cells[c].ahead;
  cells[c].unparked := false;
  cells[c].stage := STAGE_ISSUED;
end;

-- match output

procedure Raise(s: source_t);
begin
  age[age_count] := s;
  age_count := age_count + 1;
end;

procedure CheckMatch(m: match_r; resolved: boolean);
var off: seq_t;
begin
  off := Offset(m.flow, m.pos);
  assert off > last_match[m.flow] "records of one flow left out of sequence order";
  last_match[m.flow] := off;
  if !resolved then
    assert m.epoch = released "match record passed a configuration response";
  endif;
end;

-- completions that the engine holds and has not raised
function Unraised(e: engine_t): wait_t;
var k: wait_t;
begin
  k := 0;
  if engines[e].completion.valid & !engines[e].completion.raised then
    k := k + 1;
  endif;
  if engines[e].completion_next.valid then
    k := k + 1;
  endif;
  return k;
end;

-- The head of the completion queue is raised once it waits for no raise,
-- and takes its place in the flow context's age order. Every entry that
-- waits for this engine counts the raise.
procedure Present(e: engine_t);
begin
  if engines[e].completion.wait = 0 then
    engines[e].completion.raised := true;
    done_order[done_count] := e;
    done_count := done_count + 1;
    for o: engine_t do
      if engines[o].completion.valid & engines[o].completion.wait > 0
         & engines[o].completion.pred = e then
        engines[o].completion.wait := engines[o].completion.wait - 1;
      endif;
      if engines[o].completion_next.valid
         & engines[o].completion_next.wait > 0
         & engines[o].completion_next.pred = e then
        engines[o].completion_next.wait := engines[o].completion_next.wait - 1;
      endif;
    endfor;
  endif;
end;

-- The head of an engine's output queue raises the match, broadcasts the end
-- state, which the cell that starts where this one ends takes, and hands the
-- completion to the completion queue. A handed-off cell's completion counts
-- the completions that its predecessor's engine holds unraised.
procedure RaiseOutputs(e: engine_t; o: output_r);
var q: completion_r;
begin
  undefine q;
  q.valid := true;
  q.raised := false;
  q.flow := o.flow;
  q.first := o.first;
  q.state := o.state;
  q.handed := o.handed;
  q.wait := 0;
  if o.handed then
    q.pred := o.pred;
    q.wait := Unraised(o.pred);
  endif;
  assert !engines[e].completion_next.valid "output head loaded while the completion queue was full";
  if engines[e].completion.valid then
    engines[e].completion_next := q;
  else
    engines[e].completion := q;
    Present(e);
  endif;

  if o.matched then
    engines[e].match.valid := true;
    engines[e].match.flow := o.flow;
    engines[e].match.pos := o.match;
    engines[e].match.epoch := o.epoch;
    Raise(e);
  endif;

  for w: engine_t do
    if w != e then
      if engines[w].active.valid & engines[w].active.waiting
         & engines[w].active.from = e
         & cells[engines[w].active.cell].flow = o.flow
         & cells[engines[w].active.cell].first = o.last then
        engines[w].active.waiting := false;
        engines[w].active.state := o.state;
      endif;
      if (engines[w].second.valid
          & engines[w].second.start = FROM_HANDOFF
          & engines[w].second.from = e
          & cells[engines[w].second.cell].flow = o.flow)
         | (engines[w].third.valid
            & engines[w].third.start = FROM_HANDOFF
            & engines[w].third.from = e
            & cells[engines[w].third.cell].flow = o.flow) then
        error "end state broadcast while its successor sits in a busy engine";
      endif;
    endif;
  endfor;
end;

function RecordsOf(f: flow_t): 0..RECORDS;
var n: 0..RECORDS;
begin
  n := 0;
  for r: rec_t do
    if records[r].allocated & records[r].flow = f then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- completions of the flow taken and not yet written
function Taken(f: flow_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: cell_t do
    if i < write_count then
      if writes[i].flow = f then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- a completion of the flow that ended before the one given and is still
-- held by an engine
function EarlierHeld(f: flow_t; first: seq_t): boolean;
begin
  return exists e: engine_t do
           (engines[e].completion.valid & engines[e].completion.flow = f
            & Offset(f, engines[e].completion.first) < Offset(f, first))
           | (engines[e].completion_next.valid
              & engines[e].completion_next.flow = f
              & Offset(f, engines[e].completion_next.first) < Offset(f, first))
           | (engines[e].queued.valid & engines[e].queued.flow = f
              & Offset(f, engines[e].queued.first) < Offset(f, first))
         endexists;
end;

-- end of a run

function Finished(): boolean;
begin
  return (closed | generated = CELLS)
         & taken = generated
         & (forall c: cell_t do
              cells[c].stage = STAGE_NEW | cells[c].stage = STAGE_DONE
            endforall)
         & (forall e: engine_t do
              !engines[e].active.valid & !engines[e].second.valid
              & !engines[e].third.valid & !engines[e].completion.valid
              & !engines[e].completion_next.valid
              & !engines[e].queued.valid & !engines[e].early.valid
              & !engines[e].match.valid
            endforall)
         & (forall f: flow_t do
              !flows[f].due & !flows[f].queued
              & flows[f].rescan != RESCAN_PENDING & !InFlight(f)
            endforall)
         & resolve_phase = RESOLVE_IDLE & !resolve_match.valid
         & !rescan_out.valid & config_phase = CONFIG_IDLE
         & age_count = 0 & !fifo_full;
end;

function BarrierClear(): boolean;
begin
  return (forall c: cell_t do
            cells[c].stage != STAGE_HELD & cells[c].stage != STAGE_WAITING
            & cells[c].stage != STAGE_PARKED & cells[c].stage != STAGE_ISSUED
          endforall)
         & (forall e: engine_t do
              !engines[e].active.valid & !engines[e].second.valid
              & !engines[e].third.valid & !engines[e].completion.valid
              & !engines[e].queued.valid & !engines[e].early.valid
              & !engines[e].match.valid
            endforall)
         & (forall f: flow_t do
              !InFlight(f) & !flows[f].queued
            endforall)
         & resolve_phase = RESOLVE_IDLE & !resolve_match.valid
         & age_count = 0;
end;

-- ingress

ruleset f: flow_t; offset: 0..MAX_OFFSET; length: len_t do
  rule "payload cell arrives"
    !closed & generated < CELLS & FreeSlots()
  ==>
  var c: cell_t;
  begin
    c := generated;
    NewCell(PAYLOAD);
    cells[c].flow := f;
    cells[c].seq := (Base(f) + offset) % SPACE;
    cells[c].len := length;
  end;
end;

rule "table write arrives"
  !closed & generated < CELLS & FreeSlots()
==>
begin
  NewCell(TABLE_WRITE);
  configs := configs + 1;
end;

ruleset f: flow_t; armed: boolean do
  rule "flow write arrives"
    !closed & generated < CELLS & FreeSlots()
  ==>
  var c: cell_t;
  begin
    c := generated;
    NewCell(FLOW_WRITE);
    cells[c].flow := f;
    cells[c].armed := armed;
    configs := configs + 1;
  end;
end;

ruleset f: flow_t do
  rule "flow read arrives"
    !closed & generated < CELLS & FreeSlots()
  ==>
  var c: cell_t;
  begin
    c := generated;
    NewCell(FLOW_READ);
    cells[c].flow := f;
    configs := configs + 1;
  end;
end;

rule "ingress stops"
  !closed & generated < CELLS
==>
begin
  closed := true;
end;

-- dispatcher

-- A cell taken in keeps a pool entry and a parking place until it is
-- classified.
rule "dispatcher takes cell"
  taken < generated & cells[taken].kind = PAYLOAD
  & config_phase = CONFIG_IDLE & PoolCount() < POOL
  & PARK - ParkedTotal() > Unclassified()
==>
begin
  cells[taken].stage := STAGE_HELD;
  taken := taken + 1;
end;

ruleset c: cell_t do
  rule "dispatcher classifies cell"
    cells[c].stage = STAGE_HELD & !flows[cells[c].flow].due
    & !(exists o: cell_t do
          o < c & cells[o].stage = STAGE_HELD & cells[o].flow = cells[c].flow
        endexists)
  ==>
  begin
    Classify(c);
  end;
end;

ruleset c: cell_t; e: engine_t do
  rule "dispatcher issues cell that has no predecessor in flight"
    FreeCell(c) & !Reserved(e) & Room(e)
  ==>
  begin
    Place(c, e, FROM_STATE, e);
  end;

  -- on the owner, also after the predecessor ended, but a tiny cell on a
  -- busy owner only while no engine is empty
  rule "dispatcher chains successor on its owner"
    Successor(c) & Owns(e, cells[c].flow) & ChainRoom(e)
    & !(Tiny(c) & Busy(e) & AnyEmpty())
  ==>
  begin
    Place(c, e, FROM_CHAIN, e);
  end;

  -- when the owner holds two cells or more, another cell follows the
  -- predecessor, or the cell is tiny, for the end of the predecessor that its
  -- handle names
  rule "dispatcher hands successor to an empty engine"
    Successor(c) & flows[cells[c].flow].pred_live
    & (Tiny(c)
       | !exists o: engine_t do Owns(o, cells[c].flow) & Room(o) endexists)
    & !Busy(e) & !Reserved(e)
  ==>
  begin
    Place(c, e, FROM_HANDOFF, PredEngine(cells[c].flow));
  end;
end;

-- The oldest parked cell of a flow goes back to the pool once the flow has
-- no cell waiting there.
ruleset f: flow_t do
  rule "dispatcher returns parked cell to the pool"
    ParkedCount(f) > 0 & !Waits(f) & PoolCount() < POOL
  ==>
  var c: cell_ref_t;
  begin
    c := CELLS;
    for i: cell_t do
      if c = CELLS & cells[i].stage = STAGE_PARKED & cells[i].flow = f then
        c := i;
      endif;
    endfor;
    cells[c].ahead := flows[f].pending - ParkedCount(f);
    cells[c].unparked := true;
    cells[c].stage := STAGE_WAITING;
  end;
end;

-- engines

ruleset e: engine_t do
  rule "engine looks up"
    engines[e].active.valid & !engines[e].active.waiting
    & engines[e].active.left > 0
  ==>
  var c: cell_t;
  var f: flow_t;
  begin
    c := engines[e].active.cell;
    f := cells[c].flow;
    if Ordered(c) then
      if engines[e].active.pos = cells[c].first then
        if engines[e].active.start = FROM_CHAIN then
          assert !isundefined(engines[e].addr) "chained cell started on an engine that keeps no end state";
          engines[e].active.state := engines[e].addr;
        endif;
        assert engines[e].active.state = engines[e].active.pos "cell started from a state that is not its flow's in-order state";
        assert scanned[f] = engines[e].active.pos "cells of one flow scanned out of sequence order";
      endif;
      if !engines[e].active.matched & MatchAt(f, engines[e].active.pos) then
        engines[e].active.matched := true;
        engines[e].active.match := engines[e].active.pos;
      endif;
      engines[e].active.state := (engines[e].active.pos + 1) % SPACE;
      engines[e].addr := engines[e].active.state;
    else
      -- candidate passes leave no usable state on the address
      engines[e].addr := WRONG;
    endif;
    engines[e].active.pos := (engines[e].active.pos + 1) % SPACE;
    engines[e].active.left := engines[e].active.left - 1;
  end;

  -- An in-order cell ends while the entry behind the head is free, and its
  -- results take the head when that is free as well. An early cell ends
  -- while its record output is free.
  rule "engine ends cell"
    engines[e].active.valid & !engines[e].active.waiting
    & engines[e].active.left = 0
    & (Ordered(engines[e].active.cell)
       -> !engines[e].queued.valid)
    & (!Ordered(engines[e].active.cell)
       -> !engines[e].early.valid)
  ==>
  var c: cell_t;
  var f: flow_t;
  var o: output_r;
  var k: 0..CANDIDATES;
  begin
    c := engines[e].active.cell;
    f := cells[c].flow;
    if Ordered(c) then
      if flows[f].pred_live & flows[f].pred = c then
        flows[f].pred_live := false;
        undefine flows[f].pred;
      endif;
      scanned[f] := engines[e].active.pos;
      undefine o;
      o.valid := true;
      o.flow := f;
      o.first := cells[c].first;
      o.last := engines[e].active.pos;
      o.state := engines[e].active.state;
      o.matched := engines[e].active.matched;
      if o.matched then
        o.match := engines[e].active.match;
      endif;
      o.epoch := cells[c].epoch;
      o.handed := engines[e].active.start = FROM_HANDOFF;
      if o.handed then
        o.pred := engines[e].active.from;
      endif;
      if engines[e].match.valid | engines[e].completion_next.valid then
        engines[e].queued := o;
      else
        RaiseOutputs(e, o);
      endif;
    else
      engines[e].early.valid := true;
      engines[e].early.ptr := cells[c].rec;
      engines[e].early.cell := c;
      engines[e].early.flow := f;
      engines[e].early.link := records[cells[c].rec].link;
      engines[e].early.seq := cells[c].seq;
      engines[e].early.len := cells[c].len;
      engines[e].early.epoch := cells[c].epoch;
      k := TrueCandidate(f, cells[c].seq);
      for j: cand_t do
        if j = k then
          engines[e].early.pass[j].last := (cells[c].seq + cells[c].len) % SPACE;
          engines[e].early.pass[j].matched := false;
          for i: 0..MAX_LEN-1 do
            if i < cells[c].len & !engines[e].early.pass[j].matched
               & MatchAt(f, (cells[c].seq + i) % SPACE) then
              engines[e].early.pass[j].matched := true;
              engines[e].early.pass[j].match := (cells[c].seq + i) % SPACE;
            endif;
          endfor;
        else
          engines[e].early.pass[j].last := WRONG;
          engines[e].early.pass[j].matched := false;
        endif;
      endfor;
    endif;
    Retire(c);

    -- slots move up
    if engines[e].second.valid then
      engines[e].active := engines[e].second;
      engines[e].second := engines[e].third;
      undefine engines[e].third;
      engines[e].third.valid := false;
      if engines[e].active.start = FROM_CHAIN then
        assert cells[engines[e].active.cell].flow = f "chained cell behind a cell of another flow";
      elsif engines[e].active.start = FROM_HANDOFF then
        error "handoff descriptor reached a busy engine";
      endif;
    else
      undefine engines[e].active;
      engines[e].active.valid := false;
      Forget(e);
    endif;
  end;

  -- The head is free once its match has left and the completion queue has
  -- room.
  rule "engine raises the entry behind the head"
    engines[e].queued.valid
    & !engines[e].match.valid & !engines[e].completion_next.valid
  ==>
  var o: output_r;
  begin
    o := engines[e].queued;
    undefine engines[e].queued;
    engines[e].queued.valid := false;
    RaiseOutputs(e, o);
  end;

  -- completion to the flow context

  rule "engine raises a completion that has waited"
    engines[e].completion.valid & !engines[e].completion.raised
    & engines[e].completion.wait = 0
  ==>
  begin
    Present(e);
  end;

  rule "engine moves its completion queue up"
    !engines[e].completion.valid & engines[e].completion_next.valid
  ==>
  begin
    engines[e].completion := engines[e].completion_next;
    undefine engines[e].completion_next;
    engines[e].completion_next.valid := false;
    Present(e);
  end;

  -- Completions are taken in the order in which they were raised, because a
  -- handed-off successor can end before its predecessor's completion is
  -- taken. The tracker's count falls only when a completion is written, so
  -- one skips the macros only when the count less the flow's completions
  -- already taken shows a later in-order cell, whose completion writes the
  -- state.
  rule "flow context takes completion"
    engines[e].completion.valid & engines[e].completion.raised
    & done_order[0] = e
  ==>
  var f: flow_t;
  begin
    assert !EarlierHeld(engines[e].completion.flow,
                        engines[e].completion.first) "completion taken ahead of an earlier-ended completion of its flow";
    for i: engine_t do
      if i + 1 < done_count then
        done_order[i] := done_order[i + 1];
      endif;
    endfor;
    done_count := done_count - 1;
    undefine done_order[done_count];
    f := engines[e].completion.flow;
    writes[write_count].flow := f;
    writes[write_count].first := engines[e].completion.first;
    writes[write_count].state := engines[e].completion.state;
    writes[write_count].skip := flows[f].pending - Taken(f) > 1;
    write_count := write_count + 1;
    undefine engines[e].completion;
    engines[e].completion.valid := false;
  end;

  -- early record to resolve

  rule "resolve writes early record"
    engines[e].early.valid
  ==>
  var r: rec_t;
  var f: flow_t;
  begin
    r := engines[e].early.ptr;
    f := engines[e].early.flow;
    assert records[r].allocated & records[r].cell = engines[e].early.cell "early record written into a record that its cell does not own";
    assert !records[r].written "early record written twice";
    records[r].written := true;
    records[r].link := engines[e].early.link;
    records[r].seq := engines[e].early.seq;
    records[r].len := engines[e].early.len;
    records[r].epoch := engines[e].early.epoch;
    records[r].pass := engines[e].early.pass;
    flows[f].early := flows[f].early - 1;
    Queue(f);
    undefine engines[e].early;
    engines[e].early.valid := false;
  end;
end;

-- The flow context's write stage takes completions in the order of its read
-- stage. The tracker lets a flow go when its last completion is written.
rule "flow context writes completion"
  write_count > 0
==>
var f: flow_t;
begin
  f := writes[0].flow;
  assert flows[f].recent = writes[0].first "completions of one flow written out of order";
  if !writes[0].skip then
    flows[f].state := writes[0].state;
  endif;
  flows[f].recent := writes[0].state;
  flows[f].pending := flows[f].pending - 1;
  for c: cell_t do
    if cells[c].stage = STAGE_WAITING & cells[c].flow = f & Ordered(c)
       & cells[c].ahead != 0 then
      cells[c].ahead := cells[c].ahead - 1;
    endif;
  endfor;
  for i: cell_t do
    if i + 1 < write_count then
      writes[i] := writes[i + 1];
    endif;
  endfor;
  write_count := write_count - 1;
  undefine writes[write_count];
  Queue(f);
end;

-- resolve

ruleset f: flow_t do
  rule "resolve starts flow"
    resolve_phase = RESOLVE_IDLE & flows[f].queued
  ==>
  begin
    assert !InFlight(f) "resolve started while a cell of the flow is in flight";
    flows[f].queued := false;
    resolve_flow := f;
    if flows[f].rescan = RESCAN_PENDING then
      resolve_phase := RESOLVE_RESCAN;
    else
      assert flows[f].due "resolve started for a flow that is not due";
      resolve_phase := RESOLVE_APPLY;
    endif;
    if flows[f].rescan != RESCAN_PENDING | flows[f].reason != 6 then
      assert flows[f].state = flows[f].expect "resolve read a state that is not the flow's in-order state";
      assert scanned[f] = flows[f].expect "resolve ran before the flow's in-order data was scanned";
    endif;
    CheckList(f);
  end;
end;

rule "resolve applies nearest record"
  resolve_phase = RESOLVE_APPLY & !resolve_match.valid
==>
var f: flow_t;
var r: rec_ref_t;
var d: diff_t;
var k: 0..CANDIDATES;
begin
  f := resolve_flow;
  r := RECORDS;
  for p: rec_t do
    if records[p].allocated & records[p].flow = f
       & (r = RECORDS
          | Signed(records[p].seq, flows[f].expect)
            < Signed(records[r].seq, flows[f].expect)) then
      r := p;
    endif;
  endfor;
  if r = RECORDS then
    Relink(f);
    flows[f].due := false;
    resolve_phase := RESOLVE_IDLE;
    undefine resolve_flow;
  else
    d := Signed(records[r].seq, flows[f].expect);
    if d < 0 then
      if d + records[r].len <= 0 then
        FreeRecord(r);
      else
        flows[f].reason := 2;
        resolve_phase := RESOLVE_RESCAN;
      endif;
    elsif d = 0 then
      k := TrueCandidate(f, flows[f].state);
      if records[r].stale then
        flows[f].reason := 3;
        resolve_phase := RESOLVE_RESCAN;
      elsif k = CANDIDATES then
        flows[f].reason := 1;
        resolve_phase := RESOLVE_RESCAN;
      else
        assert records[r].pass[k].last != WRONG "resolve kept a pass from a wrong start state";
        if records[r].pass[k].matched then
          resolve_match.valid := true;
          resolve_match.flow := f;
          resolve_match.pos := records[r].pass[k].match;
          resolve_match.epoch := records[r].epoch;
          Raise(ENGINES);
        endif;
        flows[f].expect := (records[r].seq + records[r].len) % SPACE;
        flows[f].state := records[r].pass[k].last;
        scanned[f] := flows[f].expect;
        FreeRecord(r);
      endif;
    else
      Relink(f);
      flows[f].due := false;
      resolve_phase := RESOLVE_IDLE;
      undefine resolve_flow;
    endif;
  endif;
end;

rule "resolve sends rescan request"
  resolve_phase = RESOLVE_RESCAN & !rescan_out.valid
==>
var f: flow_t;
begin
  f := resolve_flow;
  assert !InFlight(f) "rescan sent while a cell of the flow is in flight";
  if flows[f].reason != 6 then
    assert flows[f].state = flows[f].expect "rescan carries a state that is not the flow's in-order state";
    assert scanned[f] = flows[f].expect "rescan sent before the flow's in-order data was scanned";
  endif;
  rescan_out.valid := true;
  rescan_out.flow := f;
  rescan_out.seq := flows[f].expect;
  rescan_out.state := flows[f].state;
  rescan_out.reason := flows[f].reason;
  FreeFlowRecords(f);
  flows[f].due := false;
  flows[f].rescan := RESCAN_SENT;
  resolve_phase := RESOLVE_IDLE;
  undefine resolve_flow;
end;

rule "rescan queue takes request"
  rescan_out.valid
==>
begin
  undefine rescan_out;
  rescan_out.valid := false;
end;

-- configuration barrier

rule "dispatcher hands over configuration cell"
  taken < generated & cells[taken].kind != PAYLOAD
  & config_phase = CONFIG_IDLE & BarrierClear()
==>
var c: cell_t;
begin
  c := taken;
  taken := taken + 1;
  cells[c].stage := STAGE_ISSUED;
  config_cell := c;
  switch cells[c].kind
  case TABLE_WRITE:
    for r: rec_t do
      if records[r].allocated then
        records[r].stale := true;
      endif;
    endfor;

    -- the write address passes through every engine's macro address
    for e: engine_t do
      engines[e].addr := WRONG;
    endfor;
    config_phase := CONFIG_RELEASE;
  case FLOW_WRITE:
    config_phase := CONFIG_FREE;
  case FLOW_READ:
    response.valid := true;
    response.epoch := cells[c].epoch;
    Raise(ENGINES + 1);
    config_phase := CONFIG_RESPOND;
  endswitch;
end;

rule "resolve frees records for flow write"
  config_phase = CONFIG_FREE & resolve_phase = RESOLVE_IDLE
==>
begin
  FreeFlowRecords(cells[config_cell].flow);
  config_phase := CONFIG_WRITE;
end;

rule "flow context takes flow write"
  config_phase = CONFIG_WRITE
==>
var f: flow_t;
begin
  f := cells[config_cell].flow;
  assert flows[f].count = 0 "flow write left records behind";
  flows[f].expect := Base(f);
  flows[f].state := Base(f);
  flows[f].armed := cells[config_cell].armed;
  flows[f].rescan := RESCAN_NONE;
  undefine flows[f].reason;
  flows[f].due := false;
  scanned[f] := Base(f);
  last_match[f] := -1;
  config_phase := CONFIG_RELEASE;
end;

rule "configuration sees response leave"
  config_phase = CONFIG_RESPOND & !response.valid
==>
begin
  config_phase := CONFIG_RELEASE;
end;

rule "dispatcher resumes"
  config_phase = CONFIG_RELEASE
==>
begin
  Retire(config_cell);
  undefine config_cell;
  released := released + 1;
  config_phase := CONFIG_IDLE;
end;

-- match output

rule "match output moves oldest record"
  age_count > 0 & !fifo_full
==>
var s: source_t;
begin
  s := age[0];
  if s < ENGINES then
    CheckMatch(engines[s].match, false);
    undefine engines[s].match;
    engines[s].match.valid := false;
  elsif s = ENGINES then
    CheckMatch(resolve_match, true);
    undefine resolve_match;
    resolve_match.valid := false;
  else
    assert forall e: engine_t do !engines[e].match.valid endforall
           & !resolve_match.valid "response left before an earlier match record";
    assert forall c: cell_t do
             cells[c].stage = STAGE_NEW | cells[c].stage = STAGE_DONE
             | cells[c].kind != PAYLOAD | cells[c].epoch > response.epoch
           endforall "response left before an earlier cell finished";
    undefine response;
    response.valid := false;
  endif;
  for i: source_t do
    if i + 1 < age_count then
      age[i] := age[i + 1];
    endif;
  endfor;
  age_count := age_count - 1;
  undefine age[age_count];
  fifo_full := true;
end;

rule "event fabric takes record"
  fifo_full
==>
begin
  fifo_full := false;
end;

rule "run complete"
  Finished()
==>
begin
end;

-- ownership

invariant "a cell sits in at most one engine slot"
  forall c: cell_t do
    (cells[c].stage = STAGE_ISSUED & cells[c].kind = PAYLOAD)
    -> (exists e: engine_t do OnEngine(e, c) endexists)
  endforall
  & forall e: engine_t do
      forall o: engine_t do
        (engines[e].active.valid
         -> !Holds(engines[o].second, engines[e].active.cell)
            & !Holds(engines[o].third, engines[e].active.cell)
            & (o = e | !Holds(engines[o].active, engines[e].active.cell)))
        & (engines[e].second.valid
           -> !Holds(engines[o].third, engines[e].second.cell)
              & (o = e | !Holds(engines[o].second, engines[e].second.cell)))
        & (e != o & engines[e].third.valid
           -> !Holds(engines[o].third, engines[e].third.cell))
      endforall
    endforall;

invariant "cell slots have one owner"
  forall s: slot_t do
    slot_owner[s] != CELLS
    -> (cells[slot_owner[s]].stage != STAGE_NEW
        & cells[slot_owner[s]].stage != STAGE_DONE
        & cells[slot_owner[s]].slot = s)
  endforall;

invariant "record counts match the store"
  forall f: flow_t do
    flows[f].count = RecordsOf(f)
  endforall;

invariant "a settled flow holds no record that its data has reached"
  forall f: flow_t do
    forall r: rec_t do
      (records[r].allocated & records[r].flow = f & records[r].written
       & !InFlight(f) & !flows[f].due & !flows[f].queued
       & !(resolve_phase != RESOLVE_IDLE & resolve_flow = f))
      -> Signed(records[r].seq, flows[f].expect) > 0
    endforall
  endforall;

-- A waiting successor takes the end broadcast of the cell that ends where
-- it starts. Once that cell has ended and its results have left the entry
-- behind the head, nothing else will wake it.
invariant "successor missed its predecessor's end-state broadcast"
  forall e: engine_t do
    (engines[e].active.valid & engines[e].active.waiting)
    -> (scanned[cells[engines[e].active.cell].flow]
        != cells[engines[e].active.cell].first
        | (engines[engines[e].active.from].queued.valid
           & engines[engines[e].active.from].queued.flow
             = cells[engines[e].active.cell].flow
           & engines[engines[e].active.from].queued.last
             = cells[engines[e].active.cell].first))
  endforall;

-- The handle names the flow's last issued in-order cell until it ends.
invariant "a live handle names an issued in-order cell of its flow"
  forall f: flow_t do
    flows[f].pred_live
    -> (cells[flows[f].pred].stage = STAGE_ISSUED & Ordered(flows[f].pred)
        & cells[flows[f].pred].flow = f)
  endforall;

-- The last completion of a flow writes its state, so once the tracker lets
-- the flow go, the context holds the end state of its last scanned cell.
invariant "a flow with no cell in flight holds its true state"
  forall f: flow_t do
    (flows[f].armed & flows[f].rescan = RESCAN_NONE & !InFlight(f)
     & !(resolve_phase != RESOLVE_IDLE & resolve_flow = f))
    -> flows[f].state = scanned[f]
  endforall;

startstate "flows armed at their base"
begin
  for c: cell_t do
    undefine cells[c];
    cells[c].stage := STAGE_NEW;
  endfor;
  generated := 0;
  taken := 0;
  closed := false;
  configs := 0;
  released := 0;
  for s: slot_t do
    slot_owner[s] := CELLS;
  endfor;
  for e: engine_t do
    undefine engines[e];
    engines[e].active.valid := false;
    engines[e].second.valid := false;
    engines[e].third.valid := false;
    engines[e].completion.valid := false;
    engines[e].completion_next.valid := false;
    engines[e].queued.valid := false;
    engines[e].early.valid := false;
    engines[e].match.valid := false;
    engines[e].owned := false;
  endfor;
  for f: flow_t do
    undefine flows[f];
    flows[f].expect := Base(f);
    flows[f].state := Base(f);
    flows[f].armed := true;
    flows[f].rescan := RESCAN_NONE;
    flows[f].head := RECORDS;
    flows[f].count := 0;
    flows[f].near_valid := false;
    flows[f].due := false;
    flows[f].pending := 0;
    flows[f].early := 0;
    flows[f].pred_live := false;
    flows[f].queued := false;
    scanned[f] := Base(f);
    last_match[f] := -1;
  endfor;
  for r: rec_t do
    undefine records[r];
    records[r].allocated := false;
  endfor;
  resolve_phase := RESOLVE_IDLE;
  undefine resolve_flow;
  undefine resolve_match;
  resolve_match.valid := false;
  undefine rescan_out;
  rescan_out.valid := false;
  config_phase := CONFIG_IDLE;
  undefine config_cell;
  undefine response;
  response.valid := false;
  undefine age;
  age_count := 0;
  undefine done_order;
  done_count := 0;
  undefine writes;
  write_count := 0;
  fifo_full := false;
end;

-- reachability

cover "successor waits on an empty engine for the handoff"
  exists e: engine_t do
    engines[e].active.valid & engines[e].active.waiting
  endexists;

cover "successor chained in the owner's second slot"
  exists e: engine_t do
    engines[e].second.valid & engines[e].second.start = FROM_CHAIN
  endexists;

cover "successor chained in the owner's third slot"
  exists e: engine_t do
    engines[e].third.valid & engines[e].third.start = FROM_CHAIN
  endexists;

cover "completion waits behind the head while a later cell of its flow waits for the broadcast"
  exists e: engine_t do
    engines[e].queued.valid
    & exists o: engine_t do
        engines[o].active.valid & engines[o].active.waiting
        & engines[o].active.from = e
        & cells[engines[o].active.cell].flow = engines[e].queued.flow
      endexists
  endexists;

cover "end broadcast while the engine's last completion waits for the flow context"
  exists e: engine_t do
    engines[e].completion.valid & engines[e].completion_next.valid
  endexists;

cover "completion queue moves up"
  exists e: engine_t do
    !engines[e].completion.valid & engines[e].completion_next.valid
  endexists;

cover "handed-off completion waits while its predecessor's completion is unraised"
  exists e: engine_t do
    engines[e].completion.valid & engines[e].completion.wait > 0
    & ((engines[engines[e].completion.pred].completion.valid
        & !engines[engines[e].completion.pred].completion.raised
        & engines[engines[e].completion.pred].completion.flow
          = engines[e].completion.flow)
       | (engines[engines[e].completion.pred].completion_next.valid
          & engines[engines[e].completion.pred].completion_next.flow
            = engines[e].completion.flow))
  endexists;

cover "successor chained on an idle owner"
  exists e: engine_t do
    engines[e].active.valid & engines[e].active.start = FROM_CHAIN
    & engines[e].active.pos = cells[engines[e].active.cell].first
    & !isundefined(engines[e].addr)
    & scanned[cells[engines[e].active.cell].flow] = cells[engines[e].active.cell].first
  endexists;

cover "tiny successor waits for an empty engine while its owner has a free slot"
  exists c: cell_t do
    Successor(c) & Tiny(c)
    & exists e: engine_t do
        Owns(e, cells[c].flow) & Busy(e) & Room(e)
      endexists
  endexists;

cover "successor may take an empty engine while another cell follows its predecessor"
  exists c: cell_t do
    Successor(c) & flows[cells[c].flow].pred_live & AnyEmpty()
    & !exists e: engine_t do Owns(e, cells[c].flow) endexists
  endexists;

cover "successor waits on an empty engine for a predecessor that is second on its engine"
  exists e: engine_t do
    engines[e].active.valid & engines[e].active.waiting
    & engines[engines[e].active.from].second.valid
    & Ordered(engines[engines[e].active.from].second.cell)
    & cells[engines[engines[e].active.from].second.cell].flow
      = cells[engines[e].active.cell].flow
  endexists;

cover "tiny successor chained on a busy owner while no engine is empty"
  exists e: engine_t do
    engines[e].second.valid & engines[e].second.start = FROM_CHAIN
    & Tiny(engines[e].second.cell)
    & forall o: engine_t do Busy(o) endforall
  endexists;

cover "successor without an owner"
  exists c: cell_t do
    Successor(c)
    & !exists e: engine_t do Owns(e, cells[c].flow) endexists
  endexists;

cover "two parked cells of one flow"
  exists f: flow_t do ParkedCount(f) = 2 endexists;

cover "unparked successor in the pool"
  exists c: cell_t do
    cells[c].stage = STAGE_WAITING & cells[c].unparked & cells[c].ahead != 0
  endexists;

cover "completion taken while an earlier one of its flow waits for its write"
  write_count > 1 & writes[0].flow = writes[1].flow;

cover "skipped completion written"
  write_count > 0 & writes[0].skip;

cover "completion taken to write behind a skipped one of its flow"
  write_count > 1 & writes[0].flow = writes[1].flow
  & writes[0].skip & !writes[1].skip;

cover "overlapping cell on an engine"
  exists e: engine_t do
    engines[e].active.valid & cells[engines[e].active.cell].class = OVERLAP
  endexists;

cover "due flow with its gap-filling cell still in the dispatcher"
  exists c: cell_t do
    cells[c].stage = STAGE_WAITING & flows[cells[c].flow].due
  endexists;

cover "cell held for a due flow"
  exists c: cell_t do
    cells[c].stage = STAGE_HELD & flows[cells[c].flow].due
  endexists;

cover "resolved match raised"
  resolve_match.valid;

cover "configuration response raised"
  response.valid;

cover "stale record"
  exists r: rec_t do records[r].allocated & records[r].stale endexists;

cover "rescan for no candidate"
  rescan_out.valid & rescan_out.reason = 1;

cover "rescan for overlap"
  rescan_out.valid & rescan_out.reason = 2;

cover "rescan for stale record"
  rescan_out.valid & rescan_out.reason = 3;

cover "rescan for record limit"
  rescan_out.valid & rescan_out.reason = 4;

cover "rescan for far cell"
  rescan_out.valid & rescan_out.reason = 5;

cover "rescan for unarmed flow"
  rescan_out.valid & rescan_out.reason = 6;

cover "record left behind a gap after resolve"
  resolve_phase = RESOLVE_IDLE
  & exists r: rec_t do
      records[r].allocated & records[r].written
      & Signed(records[r].seq, flows[records[r].flow].expect) > 0
      & scanned[records[r].flow] != Base(records[r].flow)
    endexists;
