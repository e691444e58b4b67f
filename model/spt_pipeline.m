-- Bolero-SPT dispatch, handoff and resolve pipeline, one rule per clock cycle.
--
-- Left out: the cell-buffer read and byte feed (a cell can look up in the
-- cycle after it reaches a slot, so the handoff margin for the fetch is not
-- checked), more than one candidate, table writes, flow writes and unarmed
-- flows (the only configuration cell is a flow read, taken straight from the
-- context behind the barrier), the rescan queue's ready (always high), the
-- capacity of the tracker, work queue, record prefetch and write buffer (the
-- buffer writes back every word in the first cycle without a read), the
-- cell-buffer full stall (three slots for three cells), sequence numbers
-- wider than 4 bits, cell lengths other than 1, 2 and 5 lookups (so every
-- predecessor ends within the 16 and 8 lookups of the handoff rule), the
-- one-cycle lag of an engine's idle flag, and resets. Each run has both
-- flows in one flow-context word, where every two operations in a row clash,
-- or one word each, where a completion goes ahead of the other flow's
-- dispatch.

const
  FLOWS: 2;
  ENGINES: 2;
  CELLS: 3;
  SLOTS: 3;
  QUEUE: 2;
  POOL: 3;
  PARK: 2;
  TRACK: 2;
  RECORDS: 2;
  FLOW_RECORDS: 2;
  SPACE: 16;
  HALF: 8;
  WINDOW: 4;
  LENGTHS: 3;
  MAX_LEN: 5;
  MAX_OFFSET: 3;
  CHAIN_MIN: 3;
  HAND_LEFT: 16;
  HAND_SHORT: 8;
  CALM: 2;
  SPACING: 4;
  COMPLETIONS: 2;
  OUTSIDE: 7;
  SOURCES: ENGINES + 2;
  WRONG: 16;
  LATE: 4;
  PAYLOADS: 24;
  ARRIVALS: 26;

type
  flow_t: 0..FLOWS-1;
  engine_t: 0..ENGINES-1;
  engine_ref_t: 0..ENGINES;
  cell_t: 0..CELLS-1;
  cell_ref_t: 0..CELLS;
  pool_index_t: 0..POOL-1;
  track_t: 0..TRACK-1;
  track_ref_t: 0..TRACK;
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
  calm_t: 0..CALM;
  quiet_t: 1..SPACING;
  wait_t: 0..COMPLETIONS;
  arrival_t: 0..ARRIVALS;

  stage_t: enum {STAGE_NEW, STAGE_QUEUED, STAGE_PIPE, STAGE_READY,
                 STAGE_HELD, STAGE_ORDER, STAGE_GO, STAGE_RETRY,
                 STAGE_ISSUING, STAGE_PARKED, STAGE_SENT, STAGE_DONE};
  class_t: enum {IN_ORDER, OVERLAP, EARLY};
  start_t: enum {FROM_STATE, FROM_CHAIN, FROM_HANDOFF};
  kind_t: enum {OP_DISPATCH, OP_COMPLETE, OP_SKIP, OP_READ, OP_WRITE};
  rescan_t: enum {RESCAN_NONE, RESCAN_PENDING, RESCAN_SENT};
  resolve_phase_t: enum {RESOLVE_IDLE, RESOLVE_CTX_READ, RESOLVE_CTX_WAIT,
                         RESOLVE_RECORD_READ, RESOLVE_RECORD_DATA,
                         RESOLVE_APPLY, RESOLVE_LINK, RESOLVE_RESCAN,
                         RESOLVE_CTX_WRITE, RESOLVE_CTX_DONE};
  config_phase_t: enum {CONFIG_IDLE, CONFIG_READ, CONFIG_RESPOND};

  -- A pool entry with unparked set waits for no older entry of its flow.
  -- A waiting in-order entry holds its flow's handle (pred, live until that
  -- cell makes its last lookup).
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
    trk: track_t;
    ahead: count_t;
    unparked: boolean;
    pred_live: boolean;
    pred: cell_t;
  end;

  -- behind: a chained cell that moved up from the second slot when its
  -- predecessor ended
  work_r: record
    valid: boolean;
    cell: cell_t;
    start: start_t;
    from: engine_t;
    waiting: boolean;
    behind: boolean;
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
    last: seq_t;
    state: state_t;
  end;

  -- An entry of the completion queue. A handed-off cell's entry waits for
  -- that many raises of its predecessor's engine (pred). The count kept is
  -- the one after this cycle's raises, so it is zero in the cycle in which
  -- the entry can be raised.
  completion_r: record
    valid: boolean;
    raised: boolean;
    flow: flow_t;
    trk: track_t;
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
    trk: track_t;
    first: seq_t;
    last: seq_t;
    state: state_t;
    matched: boolean;
    match: seq_t;
    epoch: epoch_t;
    handed: boolean;
    pred: engine_t;
  end;

  early_r: record
    valid: boolean;
    cell: cell_t;
    ptr: rec_t;
    flow: flow_t;
    trk: track_t;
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

  -- addr: the macro address the engine keeps, which a chained cell starts
  -- from; owner and owner_trk: the tracker entry of the engine's last cell
  -- when that cell was in order; match and finish come from the head of the
  -- output queue and queued is the entry behind it; completion is the head
  -- of the completion queue, raised to the flow context, and completion_next
  -- the entry behind it; calm: cycles in a row with the entry behind the
  -- head or the record output free; quiet: cycles since the engine's last
  -- cell end
  engine_r: record
    desc: work_r;
    active: work_r;
    second: work_r;
    third: work_r;
    finish: broadcast_r;
    handoff: broadcast_r;
    completion: completion_r;
    completion_next: completion_r;
    queued: output_r;
    early: early_r;
    match: match_r;
    addr: state_t;
    owner: boolean;
    owner_trk: track_t;
    calm_order: calm_t;
    calm_early: calm_t;
    quiet: quiet_t;
  end;

  -- flow-context operation in stages M, C and W
  op_r: record
    valid: boolean;
    kind: kind_t;
    flow: flow_t;
    cell: cell_t;
    trk: track_t;
    first: seq_t;
    state: state_t;
  end;

  issue_r: record
    valid: boolean;
    cell: cell_t;
    engine: engine_t;
    start: start_t;
    from: engine_t;
  end;

  unpark_r: record
    valid: boolean;
    trk: track_t;
  end;

  -- pred: the flow's last issued in-order cell, the handle's cell
  tracker_r: record
    valid: boolean;
    flow: flow_t;
    pending: count_t;
    early: count_t;
    state: state_t;
    pred_live: boolean;
    pred: cell_t;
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
    rescan: boolean;
    cursor: rec_ref_t;
    loaded: array [rec_t] of boolean;
  end;

  response_r: record
    valid: boolean;
    epoch: epoch_t;
  end;

  system_r: record
    -- flow-context words: both flows in one, or one each
    shared: boolean;

    -- ingress
    cells: array [cell_t] of cell_r;
    generated: count_t;
    configs: epoch_t;
    released: epoch_t;
    queue: array [0..QUEUE-1] of cell_t;
    queue_count: 0..QUEUE;
    slots_used: 0..SLOTS;

    -- flow context: macros, write buffer, pipeline stages
    macro_expect: array [flow_t] of seq_t;
    macro_flow: array [flow_t] of stored_r;
    pending: array [flow_t] of pending_r;
    stage_m: op_r;
    stage_c: op_r;
    stage_w: op_r;

    -- dispatcher: pool in age order, tracker, issue and unpark registers
    pool: array [pool_index_t] of cell_t;
    pool_count: 0..POOL;
    tracker: array [track_t] of tracker_r;
    issue: issue_r;
    unpark: unpark_r;
    wanted: array [flow_t] of boolean;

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

    -- cycles of the run in which the flow-context port served an engine
    -- outside the model
    outside: 0..OUTSIDE;

    -- reference values
    true_expect: array [flow_t] of seq_t;
    scanned: array [flow_t] of seq_t;
    since: array [flow_t] of since_t;
    last_match: array [flow_t] of -1..SPACE-1;
  end;

  raises_t: array [engine_t] of boolean;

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

-- Cell lengths in lookups: two tiny cells, which take the handoff rather
-- than a chain on a busy owner, and one that chains.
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

-- An operation reads the context in W here, where the block reads it in M
-- with the word of W forwarded. Both see every earlier operation on the
-- word, because two operations on one word never follow each other.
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

function FlowState(f: flow_t): state_t;
var v: view_r;
begin
  v := View(f);
  return v.state;
end;

function Dirty(f: flow_t): boolean;
begin
  return s.pending[f].expect_dirty | s.pending[f].state_dirty
         | s.pending[f].due_dirty | s.pending[f].rescan_dirty
         | s.pending[f].list_dirty;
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

-- cells and pool

function Ordered(c: cell_t): boolean;
begin
  return s.cells[c].class != EARLY;
end;

function InPool(c: cell_t): boolean;
begin
  return s.cells[c].stage = STAGE_READY | s.cells[c].stage = STAGE_HELD
         | s.cells[c].stage = STAGE_ORDER | s.cells[c].stage = STAGE_GO
         | s.cells[c].stage = STAGE_RETRY | s.cells[c].stage = STAGE_ISSUING;
end;

function HeldLike(c: cell_t): boolean;
begin
  return s.cells[c].stage = STAGE_HELD | s.cells[c].stage = STAGE_ORDER
         | s.cells[c].stage = STAGE_GO | s.cells[c].stage = STAGE_RETRY;
end;

function PoolPosition(c: cell_t): pool_index_t;
var p: pool_index_t;
begin
  p := 0;
  for i: pool_index_t do
    if i < s.pool_count & s.pool[i] = c then
      p := i;
    endif;
  endfor;
  return p;
end;

-- o entered the pool before c and is of the same flow
function Older(o: cell_t; c: cell_t): boolean;
begin
  return o != c & InPool(o) & s.cells[o].flow = s.cells[c].flow
         & PoolPosition(o) < PoolPosition(c);
end;

function Blocked(c: cell_t): boolean;
begin
  return !s.cells[c].unparked
         & exists o: cell_t do Older(o, c) endexists;
end;

function Waiting(c: cell_t; t: track_t): boolean;
begin
  return s.cells[c].stage = STAGE_READY & s.cells[c].trk = t;
end;

function ParkedCount(t: track_t): count_t;
var k: count_t;
begin
  k := 0;
  for c: cell_t do
    if s.cells[c].stage = STAGE_PARKED & s.cells[c].trk = t then
      k := k + 1;
    endif;
  endfor;
  return k;
end;

function ParkedTotal(): count_t;
var k: count_t;
begin
  k := 0;
  for c: cell_t do
    if s.cells[c].stage = STAGE_PARKED then
      k := k + 1;
    endif;
  endfor;
  return k;
end;

procedure PoolAdd(var n: system_r; c: cell_t);
begin
  assert n.pool_count < POOL "dispatcher pool overflow";
  n.pool[n.pool_count] := c;
  n.pool_count := n.pool_count + 1;
end;

procedure PoolRemove(var n: system_r; c: cell_t);
var found: boolean;
begin
  found := false;
  for i: pool_index_t do
    if i < n.pool_count then
      if n.pool[i] = c then
        found := true;
      endif;
      if found & i + 1 < n.pool_count then
        n.pool[i] := n.pool[i + 1];
      endif;
    endif;
  endfor;
  assert found "cell left a pool entry that it does not hold";
  n.pool_count := n.pool_count - 1;
  undefine n.pool[n.pool_count];
end;

-- tracker

function TrackOf(f: flow_t): track_ref_t;
var t: track_ref_t;
begin
  t := TRACK;
  for i: track_t do
    if s.tracker[i].valid & s.tracker[i].flow = f then
      t := i;
    endif;
  endfor;
  return t;
end;

function FreeTrack(): track_ref_t;
var t: track_ref_t;
begin
  t := TRACK;
  for i: track_t do
    if t = TRACK & !s.tracker[i].valid then
      t := i;
    endif;
  endfor;
  return t;
end;

-- Entry of a flow for a cell classified now, allocated when the flow has none.
procedure Track(var n: system_r; f: flow_t; state: state_t; var t: track_t);
var hit: track_ref_t;
begin
  hit := TrackOf(f);
  if hit = TRACK then
    hit := FreeTrack();
    assert hit != TRACK "tracker has no free entry";
    n.tracker[hit].valid := true;
    n.tracker[hit].flow := f;
    n.tracker[hit].pending := 0;
    n.tracker[hit].early := 0;
    n.tracker[hit].state := state;
    n.tracker[hit].pred_live := false;
  endif;
  t := hit;
end;

procedure FreeTrackers(var n: system_r);
begin
  for t: track_t do
    if n.tracker[t].valid & n.tracker[t].pending = 0 & n.tracker[t].early = 0 then
      undefine n.tracker[t];
      n.tracker[t].valid := false;
    endif;
  endfor;
end;

-- engines

function Holds(w: work_r; c: cell_t): boolean;
begin
  return w.valid & w.cell = c;
end;

function Used(e: engine_t): 0..5;
var k: 0..5;
begin
  k := 0;
  if s.engines[e].active.valid then k := k + 1; endif;
  if s.engines[e].second.valid then k := k + 1; endif;
  if s.engines[e].third.valid then k := k + 1; endif;
  if s.engines[e].desc.valid then k := k + 1; endif;
  if s.issue.valid & s.issue.engine = e then k := k + 1; endif;
  return k;
end;

-- A last lookup waits until the engine's previous cell end is four cycles
-- back and the output that it needs has been free for two cycles.
function Held(e: engine_t): boolean;
begin
  if s.cells[s.engines[e].active.cell].class = EARLY then
    return s.engines[e].quiet < SPACING | s.engines[e].calm_early < CALM;
  endif;
  return s.engines[e].quiet < SPACING | s.engines[e].calm_order < CALM;
end;

function Retiring(e: engine_t): boolean;
begin
  return s.engines[e].active.valid & !s.engines[e].active.waiting
         & s.engines[e].active.left = 1 & !Held(e);
end;

-- A slot that frees by a retire in this cycle counts as free, because a
-- descriptor chosen now reaches the engine two cycles later.
function Kept(e: engine_t): 0..5;
begin
  if Retiring(e) then
    return Used(e) - 1;
  endif;
  return Used(e);
end;

function Owns(e: engine_t; t: track_t): boolean;
begin
  return s.engines[e].owner & s.engines[e].owner_trk = t;
end;

function OutputsHeld(e: engine_t): boolean;
begin
  return s.engines[e].completion.valid | s.engines[e].completion_next.valid
         | s.engines[e].queued.valid | s.engines[e].early.valid
         | s.engines[e].match.valid;
end;

function Rested(e: engine_t): boolean;
begin
  return Used(e) = 0 & !OutputsHeld(e);
end;

function EngineQuiet(e: engine_t): boolean;
begin
  return Rested(e) & !s.engines[e].finish.valid & !s.engines[e].handoff.valid;
end;

-- issue choices, from the registers of this cycle

function Ready(c: cell_t): boolean;
begin
  return s.cells[c].stage = STAGE_READY & !Blocked(c);
end;

function Successor(c: cell_t): boolean;
begin
  return Ready(c) & Ordered(c) & s.cells[c].ahead != 0;
end;

function Free(c: cell_t): boolean;
begin
  return Ready(c) & (!Ordered(c) | s.cells[c].ahead = 0);
end;

function Reserved(e: engine_t): boolean;
begin
  return exists c: cell_t do
           Successor(c) & Owns(e, s.cells[c].trk)
         endexists;
end;

function Tiny(c: cell_t): boolean;
begin
  return s.cells[c].len < CHAIN_MIN;
end;

function EmptyEngine(e: engine_t): boolean;
begin
  return Used(e) = 0 & !Reserved(e);
end;

function AnyEmpty(): boolean;
begin
  return exists e: engine_t do EmptyEngine(e) endexists;
end;

-- A successor may take its owner's third slot. A tiny one chains on a busy
-- owner only while no engine is empty.
function CanChain(c: cell_t): boolean;
begin
  return Successor(c)
         & exists e: engine_t do
             Owns(e, s.cells[c].trk) & Kept(e) < 3
             & !(Tiny(c) & AnyEmpty() & Used(e) > 0)
           endexists;
end;

-- The predecessor that the handle names has reached its engine and ends
-- within 16 lookups, or within 8 and 8 behind the engine's active cell.
-- Every cell of the model is that short, so only a predecessor on its way
-- keeps an empty engine from waiting.
function PredNear(p: cell_t): boolean;
begin
  return exists e: engine_t do
           (Holds(s.engines[e].active, p)
            & s.engines[e].active.left <= HAND_LEFT)
           | ((Holds(s.engines[e].second, p) | Holds(s.engines[e].third, p))
              & s.engines[e].active.left <= HAND_SHORT
              & s.cells[p].len <= HAND_SHORT)
         endexists;
end;

function PredEngine(p: cell_t): engine_ref_t;
var o: engine_ref_t;
begin
  o := ENGINES;
  for e: engine_t do
    if Holds(s.engines[e].active, p) | Holds(s.engines[e].second, p)
       | Holds(s.engines[e].third, p) then
      o := e;
    endif;
  endfor;
  return o;
end;

-- When the owner holds two cells, another cell follows the predecessor, or
-- the cell is tiny. A chain on the owner goes first.
function CanHand(c: cell_t): boolean;
begin
  return Successor(c) & s.cells[c].pred_live & PredNear(s.cells[c].pred)
         & (Tiny(c)
            | !exists e: engine_t do
                 Owns(e, s.cells[c].trk) & Kept(e) < 2
               endexists);
end;

function OpenEngine(e: engine_t): boolean;
begin
  return Used(e) > 0 & Kept(e) < 2 & !Reserved(e);
end;

-- Empty engines with free outputs first, then those that own no flow.
function PickEmpty(): engine_ref_t;
var best: engine_ref_t;
var rank: 0..4;
var r: 0..4;
begin
  best := ENGINES;
  rank := 0;
  for e: engine_t do
    if EmptyEngine(e) then
      r := 1;
      if Rested(e) then
        r := r + 2;
        if !s.engines[e].owner then
          r := r + 1;
        endif;
      elsif !s.engines[e].owner then
        r := r + 1;
      endif;
      if r > rank then
        rank := r;
        best := e;
      endif;
    endif;
  endfor;
  return best;
end;

function PickOpen(): engine_ref_t;
var best: engine_ref_t;
begin
  best := ENGINES;
  for e: engine_t do
    if best = ENGINES & OpenEngine(e) then
      best := e;
    endif;
  endfor;
  return best;
end;

-- flow-context pipeline occupancy

function DispatchOp(o: op_r): boolean;
begin
  return o.valid & o.kind = OP_DISPATCH;
end;

function NewOp(o: op_r): boolean;
begin
  return DispatchOp(o) & s.cells[o.cell].stage = STAGE_PIPE;
end;

function InflightAll(): 0..3;
var k: 0..3;
begin
  k := 0;
  if DispatchOp(s.stage_m) then k := k + 1; endif;
  if DispatchOp(s.stage_c) then k := k + 1; endif;
  if DispatchOp(s.stage_w) then k := k + 1; endif;
  return k;
end;

function InflightNew(): 0..3;
var k: 0..3;
begin
  k := 0;
  if NewOp(s.stage_m) then k := k + 1; endif;
  if NewOp(s.stage_c) then k := k + 1; endif;
  if NewOp(s.stage_w) then k := k + 1; endif;
  return k;
end;

function PoolClaim(): 0..4;
begin
  if s.unpark.valid then
    return InflightNew() + 1;
  endif;
  return InflightNew();
end;

function UnparkTrack(): track_ref_t;
var t: track_ref_t;
begin
  t := TRACK;
  for i: track_t do
    if t = TRACK & ParkedCount(i) > 0
       & !exists c: cell_t do Waiting(c, i) endexists then
      t := i;
    endif;
  endfor;
  return t;
end;

function UnparkPick(): boolean;
begin
  return !s.unpark.valid & UnparkTrack() != TRACK
         & POOL - s.pool_count > PoolClaim();
end;

function InFlight(f: flow_t): boolean;
begin
  return TrackOf(f) != TRACK;
end;

function BarrierClear(): boolean;
begin
  return !s.stage_m.valid & !s.stage_c.valid & !s.stage_w.valid
         & s.pool_count = 0 & ParkedTotal() = 0 & !s.unpark.valid
         & !s.issue.valid
         & (forall e: engine_t do EngineQuiet(e) endforall)
         & (forall t: track_t do !s.tracker[t].valid endforall)
         & (forall f: flow_t do !s.wanted[f] & !Dirty(f) endforall)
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
         & BarrierClear() & (s.shared | !s.fifo_full)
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

-- write buffer back to the macros in a cycle without a read

procedure Drain(var n: system_r);
begin
  for f: flow_t do
    if s.pending[f].expect_dirty then
      n.macro_expect[f] := s.pending[f].expect;
    endif;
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
    undefine n.pending[f];
    n.pending[f].expect_dirty := false;
    n.pending[f].state_dirty := false;
    n.pending[f].due_dirty := false;
    n.pending[f].rescan_dirty := false;
    n.pending[f].list_dirty := false;
  endfor;
end;

-- cells leave

procedure Retire(var n: system_r; c: cell_t);
begin
  undefine n.cells[c];
  n.cells[c].stage := STAGE_DONE;
  n.slots_used := n.slots_used - 1;
end;

procedure Pop(var n: system_r);
begin
  for i: 0..QUEUE-1 do
    if i + 1 < n.queue_count then
      n.queue[i] := n.queue[i + 1];
    endif;
  endfor;
  n.queue_count := n.queue_count - 1;
  undefine n.queue[n.queue_count];
end;

-- handoff

-- A waiting successor takes the broadcast of the engine it was sent to
-- watch, one or two cycles after the predecessor's results reach the head
-- of that engine's output queue. Once the predecessor's data is scanned and
-- its results have passed the entry behind the head and the broadcast, it
-- is lost.
function Watching(w: work_r): boolean;
begin
  return w.valid & w.start = FROM_HANDOFF & w.waiting;
end;

function Carries(b: broadcast_r; f: flow_t; p: seq_t): boolean;
begin
  return b.valid & b.flow = f & b.last = p;
end;

procedure CheckWatch(c: cell_t; from: engine_t);
var f: flow_t;
begin
  f := s.cells[c].flow;
  if s.scanned[f] = s.cells[c].first
     & !(s.engines[from].queued.valid & s.engines[from].queued.flow = f
         & s.engines[from].queued.last = s.cells[c].first)
     & !Carries(s.engines[from].finish, f, s.cells[c].first)
     & !Carries(s.engines[from].handoff, f, s.cells[c].first) then
    error "successor missed its predecessor's end-state broadcast";
  endif;
end;

procedure CheckHandoffs();
begin
  if s.issue.valid & s.issue.start = FROM_HANDOFF then
    CheckWatch(s.issue.cell, s.issue.from);
  endif;
  for e: engine_t do
    if Watching(s.engines[e].desc) then
      CheckWatch(s.engines[e].desc.cell, s.engines[e].desc.from);
    endif;
    if Watching(s.engines[e].active) then
      CheckWatch(s.engines[e].active.cell, s.engines[e].active.from);
    endif;
  endfor;
end;

-- engines

-- A handle stops naming its cell once the cell has made its last lookup.
procedure Unlive(var n: system_r; c: cell_t);
begin
  for t: track_t do
    if n.tracker[t].valid & n.tracker[t].pred_live & n.tracker[t].pred = c then
      n.tracker[t].pred_live := false;
      undefine n.tracker[t].pred;
    endif;
  endfor;
  for o: cell_t do
    if n.cells[o].stage = STAGE_READY & n.cells[o].class != EARLY
       & n.cells[o].pred_live & n.cells[o].pred = c then
      n.cells[o].pred_live := false;
      undefine n.cells[o].pred;
    endif;
  endfor;
end;

-- completions that the engine holds and has not raised
function Unraised(e: engine_t): wait_t;
var k: wait_t;
begin
  k := 0;
  if s.engines[e].completion.valid & !s.engines[e].completion.raised then
    k := k + 1;
  endif;
  if s.engines[e].completion_next.valid then
    k := k + 1;
  endif;
  return k;
end;

-- The head of the completion queue is raised once it waits for no raise,
-- and takes its place in the flow context's age order.
procedure Present(var n: system_r; e: engine_t; var raised: raises_t);
begin
  if n.engines[e].completion.wait = 0 then
    n.engines[e].completion.raised := true;
    n.done_order[n.done_count] := e;
    n.done_count := n.done_count + 1;
    raised[e] := true;
  endif;
end;

-- An entry that waits counts the raises of its predecessor's engine in the
-- cycle in which they show.
procedure CountRaises(var n: system_r; raised: raises_t);
begin
  for e: engine_t do
    if n.engines[e].completion.valid & n.engines[e].completion.wait > 0
       & raised[n.engines[e].completion.pred] then
      n.engines[e].completion.wait := n.engines[e].completion.wait - 1;
    endif;
    if n.engines[e].completion_next.valid
       & n.engines[e].completion_next.wait > 0
       & raised[n.engines[e].completion_next.pred] then
      n.engines[e].completion_next.wait := n.engines[e].completion_next.wait - 1;
    endif;
  endfor;
end;

-- The head of the output queue raises the match, puts the end state on the
-- engine's end bus and hands the completion to the completion queue. A
-- handed-off cell's completion counts the completions that its
-- predecessor's engine holds unraised at that moment.
procedure Lead(var n: system_r; e: engine_t; o: output_r;
               var raised: raises_t);
var q: completion_r;
begin
  n.since[o.flow] := 1;
  n.engines[e].finish.valid := true;
  n.engines[e].finish.flow := o.flow;
  n.engines[e].finish.last := o.last;
  n.engines[e].finish.state := o.state;

  undefine q;
  q.valid := true;
  q.raised := false;
  q.flow := o.flow;
  q.trk := o.trk;
  q.first := o.first;
  q.state := o.state;
  q.handed := o.handed;
  q.wait := 0;
  if o.handed then
    q.pred := o.pred;
    q.wait := Unraised(o.pred);
  endif;
  assert !s.engines[e].completion_next.valid "output head loaded while the completion queue was full";
  if s.engines[e].completion.valid then
    n.engines[e].completion_next := q;
  else
    n.engines[e].completion := q;
    Present(n, e, raised);
  endif;

  if o.matched then
    n.engines[e].match.valid := true;
    n.engines[e].match.flow := o.flow;
    n.engines[e].match.pos := o.match;
    n.engines[e].match.epoch := o.epoch;
    Raise(n, e);
  endif;
end;

procedure Engine(var n: system_r; e: engine_t; var raised: raises_t);
var w: work_r;
var d: work_r;
var c: cell_t;
var f: flow_t;
var h: broadcast_r;
var o: output_r;
var head_free: boolean;
var ended: boolean;
begin
  w := s.engines[e].active;
  ended := false;
  n.engines[e].handoff := s.engines[e].finish;
  undefine n.engines[e].finish;
  n.engines[e].finish.valid := false;

  -- end state from the handoff stage
  if Watching(w) then
    c := w.cell;
    f := s.cells[c].flow;
    h := s.engines[w.from].handoff;
    if Carries(h, f, s.cells[c].first) then
      n.engines[e].active.waiting := false;
      n.engines[e].active.state := h.state;
    endif;
  endif;

  -- completion queue, which moves up in the cycle after a take
  if n.engines[e].completion.valid then
    if !n.engines[e].completion.raised then
      Present(n, e, raised);
    endif;
  elsif !s.engines[e].completion.valid
        & s.engines[e].completion_next.valid then
    n.engines[e].completion := s.engines[e].completion_next;
    undefine n.engines[e].completion_next;
    n.engines[e].completion_next.valid := false;
    Present(n, e, raised);
  endif;

  -- The head is free once its match has left and the completion queue has
  -- room, both on the registers, so the entry behind it moves up in the
  -- cycle after the match output takes the match.
  head_free := !s.engines[e].match.valid
               & !s.engines[e].completion_next.valid;
  if head_free & s.engines[e].queued.valid then
    Lead(n, e, s.engines[e].queued, raised);
    undefine n.engines[e].queued;
    n.engines[e].queued.valid := false;
    head_free := false;
  endif;

  -- lookup
  if w.valid & !w.waiting & w.left > 0 then
    c := w.cell;
    f := s.cells[c].flow;
    if w.left = 1 & Held(e) then
      n.engines[e].active.stalled := true;
    else
      if Ordered(c) & w.pos = s.cells[c].first then
        if w.start = FROM_CHAIN then
          assert !isundefined(s.engines[e].addr) "chained cell started on an engine that keeps no end state";
          w.state := s.engines[e].addr;
        endif;
        assert w.state = w.pos "cell started from a state that is not its flow's in-order state";
        assert s.scanned[f] = w.pos "cells of one flow scanned out of sequence order";
        if w.behind & !w.stalled then
          assert s.engines[e].quiet = 1 "chained cell did not start in the cycle after its predecessor";
        endif;
        if w.start = FROM_HANDOFF & !w.stalled then
          assert s.since[f] = 3 "handed-off cell did not start two cycles after its predecessor's end broadcast";
        endif;
      endif;
      if Ordered(c) & !w.matched & MatchAt(f, w.pos) then
        w.matched := true;
        w.match := w.pos;
      endif;
      if Ordered(c) then
        w.state := (w.pos + 1) % SPACE;
        n.engines[e].addr := w.state;
      else
        -- candidate passes leave no usable state on the address
        undefine w.state;
        n.engines[e].addr := WRONG;
      endif;
      w.pos := (w.pos + 1) % SPACE;
      w.left := w.left - 1;
      w.behind := false;
      n.engines[e].active := w;

      if w.left = 0 then
        ended := true;
        if Ordered(c) then
          assert !s.engines[e].queued.valid "engine ended a cell while the entry behind its output head was held";
          Unlive(n, c);
          n.scanned[f] := w.pos;
          undefine o;
          o.valid := true;
          o.flow := f;
          o.trk := s.cells[c].trk;
          o.first := s.cells[c].first;
          o.last := w.pos;
          o.state := w.state;
          o.matched := w.matched;
          if w.matched then
            o.match := w.match;
          endif;
          o.epoch := s.cells[c].epoch;
          o.handed := w.start = FROM_HANDOFF;
          if o.handed then
            o.pred := w.from;
          endif;
          if head_free then
            Lead(n, e, o, raised);
          else
            n.engines[e].queued := o;
          endif;
        else
          assert !s.engines[e].early.valid "engine ended an early cell while its record was held";
          n.engines[e].early.valid := true;
          n.engines[e].early.cell := c;
          n.engines[e].early.ptr := s.cells[c].rec;
          n.engines[e].early.flow := f;
          n.engines[e].early.trk := s.cells[c].trk;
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

        -- slots move up
        if s.engines[e].second.valid then
          n.engines[e].active := s.engines[e].second;
          n.engines[e].active.behind := s.engines[e].second.start = FROM_CHAIN;
          if s.engines[e].second.start = FROM_CHAIN then
            assert s.cells[s.engines[e].second.cell].flow = f "chained cell behind a cell of another flow";
          endif;
          n.engines[e].second := s.engines[e].third;
          undefine n.engines[e].third;
          n.engines[e].third.valid := false;
        else
          undefine n.engines[e].active;
          n.engines[e].active.valid := false;
        endif;
      endif;
    endif;
  endif;

  -- output and spacing history for the hold of a last lookup
  if s.engines[e].queued.valid then
    n.engines[e].calm_order := 0;
  elsif s.engines[e].calm_order < CALM then
    n.engines[e].calm_order := s.engines[e].calm_order + 1;
  endif;
  if s.engines[e].early.valid then
    n.engines[e].calm_early := 0;
  elsif s.engines[e].calm_early < CALM then
    n.engines[e].calm_early := s.engines[e].calm_early + 1;
  endif;
  if ended then
    n.engines[e].quiet := 1;
  elsif s.engines[e].quiet < SPACING then
    n.engines[e].quiet := s.engines[e].quiet + 1;
  endif;

  -- descriptor register into a free slot
  if s.engines[e].desc.valid then
    d := s.engines[e].desc;
    c := d.cell;
    if d.start = FROM_HANDOFF then
      h := s.engines[d.from].handoff;
      if Carries(h, s.cells[c].flow, s.cells[c].first) then
        d.waiting := false;
        d.state := h.state;
      endif;
    endif;
    assert !s.engines[e].third.valid "descriptor offered to an engine with no free slot";
    if !n.engines[e].active.valid then
      n.engines[e].active := d;
    else
      assert d.start != FROM_HANDOFF "handoff descriptor reached a busy engine";
      if !n.engines[e].second.valid then
        n.engines[e].second := d;
      else
        assert d.start = FROM_CHAIN "third slot taken by a cell that does not chain on its owner";
        n.engines[e].third := d;
      endif;
    endif;
    undefine n.engines[e].desc;
    n.engines[e].desc.valid := false;
  endif;
end;

-- An engine that owns no flow and holds no cell keeps nothing of use on its
-- address. With no cell on its way either, its next lookup is three cycles
-- off at the earliest, by when its hold history no longer matters.
procedure Forget(var n: system_r);
begin
  for e: engine_t do
    if !n.engines[e].active.valid & !n.engines[e].second.valid
       & !n.engines[e].third.valid & !n.engines[e].desc.valid
       & !(n.issue.valid & n.issue.engine = e) then
      n.engines[e].calm_order := CALM;
      n.engines[e].calm_early := CALM;
      n.engines[e].quiet := SPACING;
      if !n.engines[e].owner then
        undefine n.engines[e].addr;
        undefine n.engines[e].owner_trk;
      endif;
    endif;
  endfor;

  -- the time since a flow's end broadcast counts only for a handed-off
  -- cell that has not yet looked up
  for f: flow_t do
    if !(n.issue.valid & n.issue.start = FROM_HANDOFF
         & n.cells[n.issue.cell].flow = f)
       & !exists e: engine_t do
            (n.engines[e].desc.valid
             & n.engines[e].desc.start = FROM_HANDOFF
             & n.cells[n.engines[e].desc.cell].flow = f)
            | (n.engines[e].active.valid
               & n.engines[e].active.start = FROM_HANDOFF
               & n.cells[n.engines[e].active.cell].flow = f
               & n.engines[e].active.pos = n.cells[n.engines[e].active.cell].first)
          endexists then
      n.since[f] := LATE;
    endif;
  endfor;
end;

-- early records, one write a cycle, ahead of resolve

function RecordPortBusy(): boolean;
begin
  return exists e: engine_t do s.engines[e].early.valid endexists;
end;

procedure WriteRecord(var n: system_r);
var done: boolean;
var r: rec_t;
var t: track_t;
begin
  done := false;
  for e: engine_t do
    if !done & s.engines[e].early.valid then
      done := true;
      r := s.engines[e].early.ptr;
      t := s.engines[e].early.trk;
      assert s.records[r].allocated & s.records[r].cell = s.engines[e].early.cell "early record written into a record that its cell does not own";
      assert !s.records[r].written "early record written twice";
      assert s.tracker[t].valid & s.tracker[t].flow = s.engines[e].early.flow "early record of a flow that the tracker does not hold";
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
      n.tracker[t].early := n.tracker[t].early - 1;
      undefine n.engines[e].early;
      n.engines[e].early.valid := false;
    endif;
  endfor;
end;

-- resolve

procedure ResolveEnd(var n: system_r; f: flow_t);
begin
  n.wanted[f] := false;
  for c: cell_t do
    if s.cells[c].stage = STAGE_HELD & s.cells[c].flow = f then
      n.cells[c].stage := STAGE_GO;
    endif;
  endfor;
  undefine n.resolve;
  n.resolve.phase := RESOLVE_IDLE;
end;

procedure ResolveStart(var n: system_r);
begin
  if s.resolve.phase = RESOLVE_IDLE then
    for f: flow_t do
      if n.resolve.phase = RESOLVE_IDLE & s.wanted[f] & !InFlight(f) then
        n.resolve.phase := RESOLVE_CTX_READ;
        n.resolve.flow := f;
      endif;
    endfor;
  endif;
end;

-- context read, in W of the resolve read
procedure ResolveRead(var n: system_r);
var f: flow_t;
var v: view_r;
begin
  f := s.resolve.flow;
  v := View(f);
  assert !InFlight(f) "resolve read the flow context with a cell of the flow in flight";
  assert v.expect = s.true_expect[f] "resolve read a stale expected sequence";
  assert v.state = v.expect & s.scanned[f] = v.expect "resolve read a state that is still in flight";
  n.resolve.expect := v.expect;
  n.resolve.state := v.state;
  n.resolve.rescan := false;
  for p: rec_t do
    n.resolve.loaded[p] := false;
  endfor;
  if v.rescan = RESCAN_PENDING then
    n.resolve.phase := RESOLVE_RESCAN;
  elsif v.head = RECORDS then
    n.resolve.phase := RESOLVE_CTX_WRITE;
  else
    n.resolve.cursor := v.head;
    n.resolve.phase := RESOLVE_RECORD_READ;
  endif;
end;

-- context write, in W of the resolve write
procedure ResolveWrite(var n: system_r);
var f: flow_t;
var head: rec_ref_t;
var count: 0..FLOW_RECORDS;
begin
  f := s.resolve.flow;
  SetExpect(n, f, s.resolve.expect);
  SetState(n, f, s.resolve.state);
  SetDue(n, f, false);
  if s.resolve.rescan then
    SetRescan(n, f, RESCAN_SENT);
    SetList(n, f, RECORDS, 0, false, 0);
  else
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
    if head = RECORDS then
      SetList(n, f, RECORDS, 0, false, 0);
    else
      SetList(n, f, s.resolve.cursor, count, true, s.records[head].seq);
    endif;
  endif;
  n.true_expect[f] := s.resolve.expect;
  ResolveEnd(n, f);
end;

-- record walk, apply and relink, which need no flow-context port
procedure Resolve(var n: system_r);
var f: flow_t;
var r: rec_ref_t;
var d: diff_t;
begin
  switch s.resolve.phase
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
      n.resolve.phase := RESOLVE_CTX_WRITE;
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
        n.resolve.phase := RESOLVE_CTX_WRITE;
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
    n.resolve.rescan := true;
    n.resolve.phase := RESOLVE_CTX_WRITE;
  else
  endswitch;
end;

-- dispatcher: W stage of a dispatch or a retry

-- An in-order entry copies its flow's handle as it enters the pool, with
-- this cycle's changes.
procedure CopyHandle(var n: system_r; c: cell_t; t: track_t);
begin
  n.cells[c].pred_live := n.tracker[t].pred_live;
  undefine n.cells[c].pred;
  if n.tracker[t].pred_live then
    n.cells[c].pred := n.tracker[t].pred;
  endif;
end;

procedure Drop(var n: system_r; c: cell_t; retry: boolean);
begin
  if retry then
    PoolRemove(n, c);
  endif;
  Retire(n, c);
end;

procedure Classify(var n: system_r);
var c: cell_t;
var f: flow_t;
var v: view_r;
var retry: boolean;
var older_held: boolean;
var d: diff_t;
var stop: seq_t;
var r: rec_ref_t;
var t: track_t;
var hit: track_ref_t;
var ahead: count_t;
begin
  c := s.stage_w.cell;
  f := s.cells[c].flow;
  v := View(f);
  retry := s.cells[c].stage = STAGE_RETRY;
  older_held := exists o: cell_t do
                  o != c & HeldLike(o) & s.cells[o].flow = f
                  & (!retry | Older(o, c))
                endexists;

  if older_held | v.due then
    if older_held then
      n.cells[c].stage := STAGE_ORDER;
    else
      n.cells[c].stage := STAGE_HELD;
    endif;
    if !retry then
      PoolAdd(n, c);
    endif;

  elsif v.rescan != RESCAN_NONE then
    Drop(n, c, retry);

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
      hit := TrackOf(f);
      if hit = TRACK then
        ahead := 0;
      else
        ahead := s.tracker[hit].pending;
      endif;
      Track(n, f, v.state, t);
      n.tracker[t].pending := n.tracker[t].pending + 1;
      n.cells[c].trk := t;

      -- A new in-order cell parks while its flow has a cell waiting in
      -- the pool, parked, or on its way out of the park list.
      if !retry
         & (ParkedCount(t) > 0 | (s.unpark.valid & s.unpark.trk = t)
            | exists o: cell_t do Waiting(o, t) endexists) then
        assert ParkedTotal() < PARK "park store overflow";
        n.cells[c].stage := STAGE_PARKED;
      else
        n.cells[c].ahead := ahead;
        n.cells[c].stage := STAGE_READY;
        CopyHandle(n, c, t);
        if !retry then
          PoolAdd(n, c);
        endif;
      endif;

    elsif d < 0 then
      Drop(n, c, retry);

    elsif d + s.cells[c].len > WINDOW then
      SetRescan(n, f, RESCAN_PENDING);
      n.wanted[f] := true;
      Drop(n, c, retry);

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
        Drop(n, c, retry);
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
        Track(n, f, v.state, t);
        n.tracker[t].early := n.tracker[t].early + 1;
        n.cells[c].trk := t;
        n.cells[c].stage := STAGE_READY;
        if !retry then
          PoolAdd(n, c);
        endif;
      endif;
    endif;
  endif;
end;

-- W stage of a completion: a skipped one writes no state

procedure Complete(var n: system_r);
var f: flow_t;
var t: track_t;
begin
  f := s.stage_w.flow;
  t := s.stage_w.trk;
  assert s.tracker[t].valid & s.tracker[t].flow = f "completion of a flow that the tracker does not hold";
  assert s.tracker[t].state = s.stage_w.first "completions of one flow taken out of order";
  if s.stage_w.kind = OP_COMPLETE then
    SetState(n, f, s.stage_w.state);
  endif;
  n.tracker[t].pending := n.tracker[t].pending - 1;
  n.tracker[t].state := s.stage_w.state;
  for c: cell_t do
    if s.cells[c].stage = STAGE_READY
       & Ordered(c) & s.cells[c].trk = t & s.cells[c].ahead != 0 then
      n.cells[c].ahead := s.cells[c].ahead - 1;
    endif;
  endfor;
end;

procedure StageW(var n: system_r);
begin
  if s.stage_w.valid then
    switch s.stage_w.kind
    case OP_DISPATCH:
      Classify(n);
    case OP_COMPLETE, OP_SKIP:
      Complete(n);
    case OP_READ:
      ResolveRead(n);
    case OP_WRITE:
      ResolveWrite(n);
    endswitch;
  endif;
end;

-- dispatcher: held cells

procedure Unblock(var n: system_r);
begin
  for c: cell_t do
    if s.cells[c].stage = STAGE_ORDER
       & !exists o: cell_t do Older(o, c) & HeldLike(o) endexists then
      n.cells[c].stage := STAGE_GO;
    endif;
  endfor;
end;

-- dispatcher: unpark, the entry written a cycle after its pick

procedure Unpark(var n: system_r);
var c: cell_ref_t;
var t: track_t;
var ahead: count_t;
begin
  if s.unpark.valid then
    t := s.unpark.trk;
    c := CELLS;
    for i: cell_t do
      if c = CELLS & s.cells[i].stage = STAGE_PARKED & s.cells[i].trk = t then
        c := i;
      endif;
    endfor;
    assert c != CELLS "unpark found no parked cell";
    ahead := s.tracker[t].pending - ParkedCount(t);
    if s.stage_w.valid & (s.stage_w.kind = OP_COMPLETE | s.stage_w.kind = OP_SKIP)
       & s.stage_w.trk = t then
      ahead := ahead - 1;
    endif;
    n.cells[c].stage := STAGE_READY;
    n.cells[c].unparked := true;
    n.cells[c].ahead := ahead;
    CopyHandle(n, c, t);
    PoolAdd(n, c);
  endif;

  undefine n.unpark;
  n.unpark.valid := false;
  if UnparkPick() then
    n.unpark.valid := true;
    n.unpark.trk := UnparkTrack();
  endif;
end;

-- dispatcher: issue, S1 picks a cell and an engine, S2 loads the descriptor

procedure IssueLoad(var n: system_r);
var c: cell_t;
var e: engine_t;
var w: work_r;
begin
  if s.issue.valid then
    c := s.issue.cell;
    e := s.issue.engine;
    undefine w;
    w.valid := true;
    w.cell := c;
    w.start := s.issue.start;
    w.waiting := s.issue.start = FROM_HANDOFF;
    w.behind := false;
    if s.issue.start = FROM_HANDOFF then
      w.from := s.issue.from;
    endif;
    if Ordered(c) then
      w.pos := s.cells[c].first;
      w.left := Dist((s.cells[c].seq + s.cells[c].len) % SPACE, s.cells[c].first);
      if s.issue.start = FROM_STATE then
        assert s.tracker[s.cells[c].trk].valid "cell issued from a tracker entry that is free";
        w.state := s.tracker[s.cells[c].trk].state;
      endif;
    else
      w.pos := s.cells[c].seq;
      w.left := s.cells[c].len;
    endif;
    w.matched := false;
    w.stalled := false;
    n.engines[e].desc := w;
    n.cells[c].stage := STAGE_SENT;
    undefine n.cells[c].ahead;
    n.cells[c].unparked := false;
    undefine n.cells[c].pred_live;
    undefine n.cells[c].pred;
    PoolRemove(n, c);
  endif;
end;

procedure IssuePick(var n: system_r);
var pick: cell_ref_t;
var start: start_t;
var target: engine_ref_t;
var from: engine_ref_t;
var t: track_t;
begin
  undefine n.issue;
  n.issue.valid := false;
  if !s.issue.valid then
    pick := CELLS;
    for i: pool_index_t do
      if pick = CELLS & i < s.pool_count then
        if CanChain(s.pool[i]) then
          pick := s.pool[i];
        endif;
      endif;
    endfor;
    if pick != CELLS then
      start := FROM_CHAIN;
      target := ENGINES;
      for e: engine_t do
        if Owns(e, s.cells[pick].trk) & Kept(e) < 3 then
          target := e;
        endif;
      endfor;
    else
      target := PickEmpty();
      if target != ENGINES then
        for i: pool_index_t do
          if pick = CELLS & i < s.pool_count then
            if CanHand(s.pool[i]) then
              pick := s.pool[i];
            endif;
          endif;
        endfor;
      endif;
      if pick != CELLS then
        start := FROM_HANDOFF;
        from := PredEngine(s.cells[pick].pred);
      else
        if target = ENGINES then
          target := PickOpen();
        endif;
        if target != ENGINES then
          for i: pool_index_t do
            if pick = CELLS & i < s.pool_count then
              if Free(s.pool[i]) then
                pick := s.pool[i];
              endif;
            endif;
          endfor;
        endif;
        start := FROM_STATE;
      endif;
    endif;

    if pick != CELLS then
      t := s.cells[pick].trk;
      n.cells[pick].stage := STAGE_ISSUING;
      n.issue.valid := true;
      n.issue.cell := pick;
      n.issue.engine := target;
      n.issue.start := start;
      if start = FROM_HANDOFF then
        n.issue.from := from;
      endif;

      -- ownership: the engine's last cell, taken from others by a newer
      -- in-order cell of the flow and ended by an early cell
      for e: engine_t do
        if e = target then
          n.engines[e].owner := Ordered(pick);
          n.engines[e].owner_trk := t;
        elsif Ordered(pick) & Owns(e, t) then
          n.engines[e].owner := false;
        endif;
      endfor;

      -- the flow's handle, in the tracker and in its waiting entries
      if Ordered(pick) then
        n.tracker[t].pred_live := true;
        n.tracker[t].pred := pick;
        for c: cell_t do
          if c != pick & n.cells[c].stage = STAGE_READY
             & n.cells[c].class != EARLY & n.cells[c].trk = t then
            n.cells[c].pred_live := true;
            n.cells[c].pred := pick;
          endif;
        endfor;
      endif;
    endif;
  endif;
end;

-- flow-context port: resolve, then completions, then dispatch

function Word(f: flow_t): flow_t;
begin
  if s.shared then
    return 0;
  endif;
  return f;
end;

-- An operation may not follow one on its word in the next cycle.
function Clash(f: flow_t): boolean;
begin
  return s.stage_m.valid & s.stage_m.kind != OP_SKIP
         & Word(s.stage_m.flow) = Word(f);
end;

function Completing(o: op_r; t: track_t): boolean;
begin
  return o.valid & (o.kind = OP_COMPLETE | o.kind = OP_SKIP) & o.trk = t;
end;

-- The oldest completion alone may ask. It skips the macros, and so neither
-- clashes nor needs buffer space, when the tracker's count less the flow's
-- completions in M, C and W shows a later in-order cell. The count falls
-- only in W.
function SkipCompletion(): boolean;
var t: track_t;
var ahead: 0..3;
begin
  if s.done_count = 0 then
    return false;
  endif;
  t := s.engines[s.done_order[0]].completion.trk;
  ahead := 0;
  if Completing(s.stage_m, t) then ahead := ahead + 1; endif;
  if Completing(s.stage_c, t) then ahead := ahead + 1; endif;
  if Completing(s.stage_w, t) then ahead := ahead + 1; endif;
  return s.tracker[t].pending >= ahead + 2;
end;

function RetryCell(): cell_ref_t;
var retry: cell_ref_t;
begin
  retry := CELLS;
  for i: pool_index_t do
    if retry = CELLS & i < s.pool_count then
      if s.cells[s.pool[i]].stage = STAGE_GO then
        retry := s.pool[i];
      endif;
    endif;
  endfor;
  return retry;
end;

-- A retry goes before a new cell, and a new cell needs a pool entry that
-- no cell in the pipeline or unpark has claimed.
function DispatchAsks(): boolean;
var new_cell: boolean;
var claim: 0..5;
begin
  new_cell := s.config_phase = CONFIG_IDLE & s.queue_count > 0
              & !s.cells[s.queue[0]].config;
  claim := PoolClaim();
  if UnparkPick() then
    claim := claim + 1;
  endif;
  return PARK - ParkedTotal() > InflightAll()
         & (RetryCell() != CELLS | (new_cell & POOL - s.pool_count > claim));
end;

function DispatchFlow(): flow_t;
var retry: cell_ref_t;
begin
  retry := RetryCell();
  if retry != CELLS then
    return s.cells[retry].flow;
  endif;
  return s.cells[s.queue[0]].flow;
end;

function CompletionAsks(): boolean;
begin
  return s.done_count > 0
         & (SkipCompletion()
            | !Clash(s.engines[s.done_order[0]].completion.flow));
end;

function DispatchGoes(): boolean;
begin
  return DispatchAsks() & !Clash(DispatchFlow());
end;

-- A dispatch to the completion's own word goes first, because the
-- completion would block it for two cycles.
function GrantKind(): 0..3;
begin
  if (s.resolve.phase = RESOLVE_CTX_READ | s.resolve.phase = RESOLVE_CTX_WRITE)
     & !Clash(s.resolve.flow) then
    return 1;
  endif;
  if CompletionAsks()
     & !(DispatchGoes()
         & Word(DispatchFlow())
           = Word(s.engines[s.done_order[0]].completion.flow)) then
    return 2;
  endif;
  if DispatchGoes() then
    return 3;
  endif;
  return 0;
end;

-- a completion of the flow that ended before the one given and is still
-- held by an engine
function EarlierHeld(f: flow_t; first: seq_t): boolean;
begin
  return exists e: engine_t do
           (s.engines[e].completion.valid
            & s.engines[e].completion.flow = f
            & Offset(f, s.engines[e].completion.first) < Offset(f, first))
           | (s.engines[e].completion_next.valid
              & s.engines[e].completion_next.flow = f
              & Offset(f, s.engines[e].completion_next.first)
                < Offset(f, first))
           | (s.engines[e].queued.valid & s.engines[e].queued.flow = f
              & Offset(f, s.engines[e].queued.first) < Offset(f, first))
         endexists;
end;

-- The take clears the head of the engine's completion queue, and the entry
-- behind it moves up in the next cycle.
procedure TakeCompletion(var n: system_r; outside: boolean);
var e: engine_t;
begin
  if GrantKind() = 2 & !outside then
    e := s.done_order[0];
    assert !EarlierHeld(s.engines[e].completion.flow,
                        s.engines[e].completion.first) "completion taken ahead of an earlier-ended completion of its flow";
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

procedure Grant(var n: system_r; outside: boolean);
var e: engine_t;
var retry: cell_ref_t;
var kind: 0..3;
begin
  n.stage_w := s.stage_c;
  n.stage_c := s.stage_m;
  undefine n.stage_m;
  n.stage_m.valid := false;

  -- An older completion of an engine outside the model takes the port, on
  -- a word of its own. The model's two engines alone never keep a
  -- completion from the port for long enough to fill a completion queue.
  kind := GrantKind();
  if outside then
    n.outside := s.outside + 1;
    kind := 0;
  endif;

  switch kind
  case 1:
    n.stage_m.valid := true;
    n.stage_m.flow := s.resolve.flow;
    if s.resolve.phase = RESOLVE_CTX_READ then
      n.stage_m.kind := OP_READ;
      n.resolve.phase := RESOLVE_CTX_WAIT;
    else
      n.stage_m.kind := OP_WRITE;
      n.resolve.phase := RESOLVE_CTX_DONE;
    endif;

  case 2:
    e := s.done_order[0];
    n.stage_m.valid := true;
    if SkipCompletion() then
      n.stage_m.kind := OP_SKIP;
    else
      n.stage_m.kind := OP_COMPLETE;
    endif;
    n.stage_m.flow := s.engines[e].completion.flow;
    n.stage_m.trk := s.engines[e].completion.trk;
    n.stage_m.first := s.engines[e].completion.first;
    n.stage_m.state := s.engines[e].completion.state;

  case 3:
    retry := RetryCell();
    n.stage_m.valid := true;
    n.stage_m.kind := OP_DISPATCH;
    if retry != CELLS then
      n.stage_m.cell := retry;
      n.stage_m.flow := s.cells[retry].flow;
      n.cells[retry].stage := STAGE_RETRY;
    else
      n.stage_m.cell := s.queue[0];
      n.stage_m.flow := s.cells[s.queue[0]].flow;
      n.cells[s.queue[0]].stage := STAGE_PIPE;
      Pop(n);
    endif;
  else
  endswitch;
end;

-- configuration: a flow read behind the barrier

procedure Config(var n: system_r);
var c: cell_t;
var v: view_r;
var f: flow_t;
begin
  switch s.config_phase
  case CONFIG_IDLE:
    if ConfigStarts() then
      c := s.queue[0];
      n.config_cell := c;
      n.cells[c].stage := STAGE_SENT;
      n.config_phase := CONFIG_READ;
      Pop(n);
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

-- ingress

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
    n.cells[c].unparked := false;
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

-- An engine outside the model may take the port from a completion seven
-- times a run, and only in runs with one word for each flow and while a
-- cell sits in an engine, to keep the run time.
function OutsideMay(): boolean;
begin
  return !s.shared & s.outside < OUTSIDE & GrantKind() = 2
         & exists e: engine_t do s.engines[e].active.valid endexists;
end;

-- one clock cycle

ruleset arrival: arrival_t; take: boolean; outside: boolean do
  rule "clock"
    (arrival = 0 | CanArrive()) & (!take | s.fifo_full)
    & (!outside | OutsideMay())
  ==>
  var n: system_r;
  var raised: raises_t;
  begin
    n := s;
    CheckHandoffs();
    if GrantKind() = 0 then
      Drain(n);
    endif;

    for f: flow_t do
      if s.since[f] < LATE then
        n.since[f] := s.since[f] + 1;
      endif;
    endfor;

    MatchOutput(n, take);
    TakeCompletion(n, outside);
    for e: engine_t do
      raised[e] := false;
    endfor;
    for e: engine_t do
      Engine(n, e, raised);
    endfor;
    CountRaises(n, raised);
    IssueLoad(n);
    Unpark(n);
    StageW(n);
    Unblock(n);
    WriteRecord(n);
    Resolve(n);
    ResolveStart(n);
    IssuePick(n);
    Grant(n, outside);
    Config(n);
    Arrive(n, arrival);
    FreeTrackers(n);
    Forget(n);

    s := n;
  end;
end;

-- checks over every state

function Places(c: cell_t): 0..4*ENGINES+1;
var k: 0..4*ENGINES+1;
begin
  k := 0;
  if s.issue.valid & s.issue.cell = c then k := k + 1; endif;
  for e: engine_t do
    if Holds(s.engines[e].desc, c) then k := k + 1; endif;
    if Holds(s.engines[e].active, c) then k := k + 1; endif;
    if Holds(s.engines[e].second, c) then k := k + 1; endif;
    if Holds(s.engines[e].third, c) then k := k + 1; endif;
  endfor;
  return k;
end;

invariant "a cell holds exactly one engine slot or register"
  forall c: cell_t do
    (s.cells[c].stage = STAGE_ISSUING) = (s.issue.valid & s.issue.cell = c)
    & ((s.cells[c].stage = STAGE_ISSUING
        | (s.cells[c].stage = STAGE_SENT & !s.cells[c].config))
       -> Places(c) = 1)
    & (!(s.cells[c].stage = STAGE_ISSUING
         | (s.cells[c].stage = STAGE_SENT & !s.cells[c].config))
       -> Places(c) = 0)
  endforall;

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
       & !InFlight(f) & !s.wanted[f])
      -> Signed(s.records[r].start, s.true_expect[f]) > 0
    endforall
  endforall;

invariant "a due flow is waiting for resolve"
  forall f: flow_t do
    (s.pending[f].due_dirty & s.pending[f].due)
    | (!s.pending[f].due_dirty & s.macro_flow[f].due)
    -> s.wanted[f]
  endforall;

-- A handle names the flow's last issued in-order cell until that cell's last
-- lookup, and every waiting in-order entry holds the tracker's handle.
invariant "a live handle names an issued in-order cell of its flow"
  forall t: track_t do
    (s.tracker[t].valid & s.tracker[t].pred_live)
    -> ((s.cells[s.tracker[t].pred].stage = STAGE_ISSUING
         | s.cells[s.tracker[t].pred].stage = STAGE_SENT)
        & Ordered(s.tracker[t].pred)
        & s.cells[s.tracker[t].pred].flow = s.tracker[t].flow)
  endforall;

invariant "a waiting in-order entry holds its flow's handle"
  forall c: cell_t do
    (s.cells[c].stage = STAGE_READY & Ordered(c))
    -> (s.cells[c].pred_live = s.tracker[s.cells[c].trk].pred_live
        & (s.cells[c].pred_live
           -> s.cells[c].pred = s.tracker[s.cells[c].trk].pred))
  endforall;

-- The last completion of a flow writes its state, so once the tracker lets
-- the flow go, the context holds the end state of its last scanned cell.
invariant "a flow with no cell in flight holds its true state"
  forall f: flow_t do
    (!InFlight(f)
     & !(s.resolve.phase != RESOLVE_IDLE & s.resolve.flow = f))
    -> FlowState(f) = s.scanned[f]
  endforall;

-- reachability

cover "successor waits on an empty engine for the handoff"
  exists e: engine_t do
    s.engines[e].active.valid & s.engines[e].active.waiting
  endexists;

cover "successor chained in the owner's second slot"
  exists e: engine_t do
    s.engines[e].second.valid & s.engines[e].second.start = FROM_CHAIN
  endexists;

cover "successor chained in the owner's third slot"
  exists e: engine_t do
    s.engines[e].third.valid & s.engines[e].third.start = FROM_CHAIN
  endexists;

cover "completion waits behind the head while a later cell of its flow waits for the broadcast"
  exists e: engine_t do
    s.engines[e].queued.valid
    & exists o: engine_t do
        (Watching(s.engines[o].active) & s.engines[o].active.from = e
         & s.cells[s.engines[o].active.cell].flow = s.engines[e].queued.flow)
        | (Watching(s.engines[o].desc) & s.engines[o].desc.from = e
           & s.cells[s.engines[o].desc.cell].flow = s.engines[e].queued.flow)
      endexists
  endexists;

cover "completion waits behind the head"
  exists e: engine_t do s.engines[e].queued.valid endexists;

cover "end broadcast while the engine's last completion waits for the flow context"
  exists e: engine_t do
    s.engines[e].finish.valid & s.engines[e].completion_next.valid
  endexists;

cover "completion queue moves up"
  exists e: engine_t do
    !s.engines[e].completion.valid & s.engines[e].completion_next.valid
  endexists;

cover "handed-off completion waits for a raise of its predecessor's engine"
  exists e: engine_t do
    (s.engines[e].completion.valid & s.engines[e].completion.wait > 0)
    | (s.engines[e].completion_next.valid
       & s.engines[e].completion_next.wait > 0)
  endexists;

cover "handed-off completion waits while its predecessor's completion is unraised"
  exists e: engine_t do
    s.engines[e].completion.valid & s.engines[e].completion.wait > 0
    & ((s.engines[s.engines[e].completion.pred].completion.valid
        & !s.engines[s.engines[e].completion.pred].completion.raised
        & s.engines[s.engines[e].completion.pred].completion.flow
          = s.engines[e].completion.flow)
       | (s.engines[s.engines[e].completion.pred].completion_next.valid
          & s.engines[s.engines[e].completion.pred].completion_next.flow
            = s.engines[e].completion.flow))
  endexists;

cover "successor chained on an idle owner"
  exists e: engine_t do
    s.engines[e].desc.valid & s.engines[e].desc.start = FROM_CHAIN
    & !s.engines[e].active.valid
  endexists;

cover "successor may take an empty engine while its predecessor is second on its engine"
  exists c: cell_t do
    CanHand(c) & AnyEmpty()
    & exists e: engine_t do Holds(s.engines[e].second, s.cells[c].pred) endexists
  endexists;

cover "tiny successor chains on a busy owner while no engine is empty"
  exists c: cell_t do
    CanChain(c) & Tiny(c)
    & exists e: engine_t do
        Owns(e, s.cells[c].trk) & Used(e) = 1
      endexists
  endexists;

cover "tiny successor waits for an empty engine while its owner has a free slot"
  exists c: cell_t do
    Successor(c) & Tiny(c)
    & exists e: engine_t do
        Owns(e, s.cells[c].trk) & Used(e) = 1
      endexists
  endexists;

cover "cell parked"
  exists c: cell_t do s.cells[c].stage = STAGE_PARKED endexists;

cover "unparked successor in the pool"
  exists c: cell_t do
    s.cells[c].stage = STAGE_READY & s.cells[c].unparked & s.cells[c].ahead != 0
  endexists;

cover "skipped completion"
  s.stage_w.valid & s.stage_w.kind = OP_SKIP;

cover "completion writes the state behind a skipped one of its flow"
  s.stage_w.valid & s.stage_w.kind = OP_SKIP
  & ((s.stage_c.valid & s.stage_c.kind = OP_COMPLETE
      & s.stage_c.trk = s.stage_w.trk)
     | (s.stage_m.valid & s.stage_m.kind = OP_COMPLETE
        & s.stage_m.trk = s.stage_w.trk));

cover "dispatch waits behind a completion"
  GrantKind() = 2 & DispatchGoes();

cover "dispatch to the completion's own word goes first"
  GrantKind() = 3 & CompletionAsks();

cover "classification reads a buffered expected sequence"
  s.stage_w.valid & s.stage_w.kind = OP_DISPATCH
  & s.pending[s.stage_w.flow].expect_dirty;

cover "cell held for a due flow"
  exists c: cell_t do
    s.cells[c].stage = STAGE_HELD
  endexists;

cover "gap-filling cell waits while the flow is due"
  exists c: cell_t do
    s.cells[c].stage = STAGE_READY & s.wanted[s.cells[c].flow]
  endexists;

cover "resolved match raised"
  s.resolve_match.valid;

cover "resolve writes back a remaining record"
  s.resolve.phase = RESOLVE_LINK;

cover "rescan"
  s.resolve.phase = RESOLVE_RESCAN;

cover "engine stalled on held outputs"
  exists e: engine_t do
    s.engines[e].active.valid & !s.engines[e].active.waiting
    & s.engines[e].active.left = 1
    & ((Ordered(s.engines[e].active.cell) & s.engines[e].calm_order < CALM)
       | (!Ordered(s.engines[e].active.cell)
          & s.engines[e].calm_early < CALM))
  endexists;

cover "last lookup held for the spacing of cell ends"
  exists e: engine_t do
    s.engines[e].active.valid & !s.engines[e].active.waiting
    & s.engines[e].active.left = 1 & s.engines[e].quiet < SPACING
  endexists;

cover "configuration response raised"
  s.response.valid;

procedure Reset(shared: boolean; full: boolean);
begin
  undefine s;
  s.shared := shared;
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
    s.wanted[f] := false;
    s.true_expect[f] := Base(f);
    s.scanned[f] := Base(f);
    s.since[f] := LATE;
    s.last_match[f] := -1;
  endfor;
  s.stage_m.valid := false;
  s.stage_c.valid := false;
  s.stage_w.valid := false;
  s.pool_count := 0;
  for t: track_t do
    s.tracker[t].valid := false;
  endfor;
  s.issue.valid := false;
  s.unpark.valid := false;
  for e: engine_t do
    s.engines[e].desc.valid := false;
    s.engines[e].active.valid := false;
    s.engines[e].second.valid := false;
    s.engines[e].third.valid := false;
    s.engines[e].finish.valid := false;
    s.engines[e].handoff.valid := false;
    s.engines[e].completion.valid := false;
    s.engines[e].completion_next.valid := false;
    s.engines[e].queued.valid := false;
    s.engines[e].early.valid := false;
    s.engines[e].match.valid := false;
    s.engines[e].owner := false;
    s.engines[e].calm_order := CALM;
    s.engines[e].calm_early := CALM;
    s.engines[e].quiet := SPACING;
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
  s.fifo_full := full;
  s.outside := 0;
end;

-- Every run ends drained and starts again, so a state in which the clock
-- changes nothing is a deadlock. With both flows in one word, the next run
-- may start before the event fabric has taken the last record, which lets a
-- match of the new run wait at its engine with three cells. The other layout
-- waits for the fabric, to keep the run time.
rule "drained run starts again"
  Drained() & s.generated = CELLS
==>
var shared: boolean;
var full: boolean;
begin
  shared := s.shared;
  full := s.fifo_full;
  Reset(shared, full);
end;

ruleset shared: boolean do
  startstate "idle after the sweep"
  begin
    Reset(shared, false);
  end;
end;
