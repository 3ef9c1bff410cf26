-- ----------------------------------------------------------------------------
-- mvcc_messages.m  Message-level model of the engine and its host
-- ----------------------------------------------------------------------------
-- Cut down to run in minutes. Two slots, two keys and three timestamps per
-- epoch, two credits on each port where the engine has eight, one request
-- in flight per host agent, and two requests per transaction. Both keys
-- share one bucket of two ways, and the second bucket is left out. The
-- garbage collector uses lane 0 only, and a watermark always goes to the
-- highest value the host may send. A request takes effect when sent unless
-- its lane is blocked, since a later execution equals a later send.
-- Pointers, occupancy, the reserved opcodes and the rts and floor ordering
-- of writes against earlier reads have no reference check here.

const
  TS_MAX      : 3;
  CREDITS     : 2;
  RSP_CREDITS : 2;
  AGENTS      : 5;
  TXN_OPS     : 2;

  -- design rules under check, all true in the committed model
  LOOKUP_BEFORE_BUFFER : true;
  SUPERSEDE_BELOW_W    : true;
  HOST_CLEARS_CREDITS  : true;

  -- host may retract an old committed version of its own slot
  STRAY_RETRACT        : false;

type
  Ts       : 0..TS_MAX;
  TxnTs    : 1..TS_MAX;
  NextTs   : 1..TS_MAX + 1;
  KeyId    : 0..1;
  SlotId   : 0..1;
  LaneId   : 0..1;
  WayId    : 0..1;
  WayPick  : 0..2;
  AgentId  : 0..AGENTS - 1;
  Credit   : 0..2 * CREDITS;

  OpCode      : enum { OP_READ, OP_WRITE, OP_RECLAIM };
  Kind        : enum { K_SUPERSEDE, K_RETRACT, K_EVICT };
  Outcome     : enum { READ_HIT, READ_MISS, WRITE_INSTALLED, WRITE_REPLACED,
                       WRITE_ABORT_LATE, WRITE_ABORT_CONFLICT, WRITE_ABORT_FULL,
                       RECLAIM_FREED, RECLAIM_REFUSED };
  WriterState : enum { WS_NONE, WS_ACTIVE, WS_COMMITTED, WS_ABORTED };
  CmtOp       : enum { CMT_COMMIT, CMT_ABORT, CMT_WATERMARK };
  EntryState  : enum { E_NONE, E_COMMITTED, E_ABORTED };
  TxnPhase    : enum { T_IDLE, T_ACTIVE, T_MUST_ABORT };
  GhostVer    : enum { G_NONE, G_LIVE, G_EVICTED, G_SUPERSEDED };
  Fate        : enum { X_NONE, X_ACTIVE, X_COMMITTED, X_ABORTED };

  -- engine
  Way : record
    valid  : boolean;
    key    : KeyId;
    wts    : TxnTs;
    rts    : TxnTs;
    writer : SlotId;
  end;

  Request : record
    agent : AgentId;
    op    : OpCode;
    kind  : Kind;
    key   : KeyId;
    ts    : Ts;
    slot  : SlotId;
  end;

  Response : record
    lane    : LaneId;
    agent   : AgentId;
    op      : OpCode;
    outcome : Outcome;
    found   : boolean;
    wts     : TxnTs;
    writer  : SlotId;
    below_w : boolean;
    state   : WriterState;
  end;

  CmtMsg : record
    op   : CmtOp;
    slot : SlotId;
    ts   : Ts;
  end;

  LaneQueue : record
    count : 0..CREDITS;
    entry : array [0..CREDITS - 1] of Request;
  end;

  LookupQueue : record
    count : 0..2 * RSP_CREDITS;
    entry : array [0..2 * RSP_CREDITS - 1] of Response;
  end;

  RspQueue : record
    count : 0..2 * RSP_CREDITS;
    entry : array [0..2 * RSP_CREDITS - 1] of Response;
  end;

  CmtQueue : record
    count : 0..CREDITS;
    entry : array [0..CREDITS - 1] of CmtMsg;
  end;

  TableEntry : record
    state : EntryState;
    ts    : Ts;
  end;

  -- host
  Txn : record
    phase : TxnPhase;
    ts    : TxnTs;
    busy  : boolean;
    op    : OpCode;
    key   : KeyId;
    wrote : array [KeyId] of boolean;
    ops   : 0..TXN_OPS;
  end;

  Debt : record
    ts   : Ts;
    keys : array [KeyId] of boolean;
    busy : boolean;
    key  : KeyId;
  end;

  Expect : record
    count : 0..AGENTS;
    agent : array [0..AGENTS - 1] of AgentId;
  end;

var
  -- engine
  rows       : array [WayId] of Way;
  floor      : Ts;
  wm         : Ts;
  table      : array [SlotId] of TableEntry;
  lane_q     : array [LaneId] of LaneQueue;
  lookup_q   : LookupQueue;
  rsp_q      : array [LaneId] of RspQueue;
  cmt_q      : CmtQueue;
  link_up    : boolean;
  down_seen  : boolean;

  -- host
  txn         : array [SlotId] of Txn;
  debt        : array [SlotId] of Debt;
  gc_busy     : boolean;
  expect      : array [LaneId] of Expect;
  host_credit : array [LaneId] of Credit;
  host_cmt    : Credit;
  host_link   : boolean;
  host_wm     : Ts;
  next_ts     : NextTs;

  -- serial reference
  version : array [KeyId] of array [TxnTs] of GhostVer;
  fate    : array [TxnTs] of Fate;

-- ============================================================================
-- Engine
-- ============================================================================

function Visible(k: KeyId; t: Ts): WayPick;
var pick: WayPick;
begin
  pick := 2;
  for w: WayId do
    if rows[w].valid & rows[w].key = k & rows[w].wts <= t then
      if pick = 2 then
        pick := w;
      elsif rows[w].wts > rows[pick].wts then
        pick := w;
      endif;
    endif;
  end;
  return pick;
end;

function Target(k: KeyId; t: Ts): WayPick;
begin
  for w: WayId do
    if rows[w].valid & rows[w].key = k & rows[w].wts = t then
      return w;
    endif;
  end;
  return 2;
end;

function FreeWay(): WayPick;
begin
  for w: WayId do
    if !rows[w].valid then
      return w;
    endif;
  end;
  return 2;
end;

function Reclaimable(w: WayId; r: Request): boolean;
var t: TxnTs; other: boolean; only: boolean;
begin
  t := rows[w].wts;
  other := false;
  only := true;
  for x: WayId do
    if x != w & rows[x].valid & rows[x].key = r.key then
      only := false;
      if t < rows[x].wts & (rows[x].wts < wm | (!SUPERSEDE_BELOW_W & rows[x].wts = wm)) then
        other := true;
      endif;
    endif;
  end;
  switch r.kind
  case K_SUPERSEDE:
    return other;
  case K_RETRACT:
    return rows[w].writer = r.slot & t >= wm;
  case K_EVICT:
    return only & t < wm;
  endswitch;
  return false;
end;

procedure FreeWayAt(w: WayId);
begin
  rows[w].valid := false;
  undefine rows[w].key;
  undefine rows[w].wts;
  undefine rows[w].rts;
  undefine rows[w].writer;
end;

function WriterStateOf(r: Response): WriterState;
begin
  if !r.found then
    return WS_NONE;
  endif;
  if r.below_w then
    return WS_COMMITTED;
  endif;
  if table[r.writer].ts = r.wts & table[r.writer].state != E_NONE then
    if table[r.writer].state = E_COMMITTED then
      return WS_COMMITTED;
    endif;
    return WS_ABORTED;
  endif;
  if table[r.writer].ts > r.wts then
    return WS_COMMITTED;
  endif;
  return WS_ACTIVE;
end;

function InFlight(l: LaneId): 0..2 * RSP_CREDITS;
var n: 0..2 * RSP_CREDITS;
begin
  n := rsp_q[l].count;
  for i: 0..2 * RSP_CREDITS - 1 do
    if i < lookup_q.count then
      if lookup_q.entry[i].lane = l then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- ============================================================================
-- Serial reference checks
-- ============================================================================

function Expected(k: KeyId; t: Ts): Ts;
var e: Ts;
begin
  e := 0;
  for x: TxnTs do
    if x <= t & version[k][x] != G_NONE then
      e := x;
    endif;
  end;
  return e;
end;

procedure CheckRead(k: KeyId; t: Ts; v: WayPick);
var e: Ts;
begin
  e := Expected(k, t);
  if e = 0 then
    assert v = 2 "read returned a version that no serial order holds";
  else
    switch version[k][e]
    case G_LIVE:
      assert v != 2 "read missed the visible version";
      assert rows[v].wts = e "read returned an older version than the visible one";
    case G_EVICTED:
      assert v = 2 "read of an evicted version returned an older one";
    else
      error "read needs a superseded version";
    endswitch;
  endif;
end;

procedure CheckFree(w: WayId; r: Request);
var t: TxnTs; newer: boolean;
begin
  t := rows[w].wts;
  switch r.kind
  case K_RETRACT:
    assert fate[t] = X_ABORTED "retract freed a version whose writer did not abort";
    assert r.agent = 2 + r.slot & debt[r.slot].ts = t "version retracted by a transaction other than its writer";
    version[r.key][t] := G_NONE;
  case K_SUPERSEDE:
    newer := false;
    for u: TxnTs do
      if t < u & u < wm & version[r.key][u] = G_LIVE & fate[u] = X_COMMITTED then
        newer := true;
      endif;
    end;
    assert newer "committed version freed without a newer committed version below W";
    version[r.key][t] := G_SUPERSEDED;
  case K_EVICT:
    assert fate[t] = X_COMMITTED "evicted a version whose writer did not commit";
    version[r.key][t] := G_EVICTED;
  endswitch;
end;

-- ============================================================================
-- Engine actions
-- ============================================================================

procedure Execute(l: LaneId);
var req: Request; v: WayPick; w: WayPick; rsp: Response;
begin
  req := lane_q[l].entry[0];
  v := Visible(req.key, req.ts);

  -- response frame
  rsp.lane := l;
  rsp.agent := req.agent;
  rsp.op := req.op;
  undefine rsp.state;
  if v = 2 then
    rsp.found := false;
    undefine rsp.wts;
    undefine rsp.writer;
    rsp.below_w := false;
  else
    rsp.found := true;
    rsp.wts := rows[v].wts;
    rsp.writer := rows[v].writer;
    rsp.below_w := rows[v].wts < wm;
  endif;

  switch req.op
  case OP_READ:
    CheckRead(req.key, req.ts, v);
    if v != 2 then
      if rows[v].rts < req.ts then
        rows[v].rts := req.ts;
      endif;
      rsp.outcome := READ_HIT;
    else
      if floor < req.ts then
        floor := req.ts;
      endif;
      rsp.outcome := READ_MISS;
    endif;

  case OP_WRITE:
    if v != 2 & rows[v].rts > req.ts then
      rsp.outcome := WRITE_ABORT_LATE;
    elsif v = 2 & floor > req.ts then
      rsp.outcome := WRITE_ABORT_LATE;
    elsif v != 2 & rows[v].wts = req.ts & rows[v].writer = req.slot then
      rsp.outcome := WRITE_REPLACED;
    elsif v != 2 & rows[v].wts = req.ts then
      rsp.outcome := WRITE_ABORT_CONFLICT;
    else
      w := FreeWay();
      if w = 2 then
        rsp.outcome := WRITE_ABORT_FULL;
      else
        rows[w].valid := true;
        rows[w].key := req.key;
        rows[w].wts := req.ts;
        rows[w].rts := req.ts;
        rows[w].writer := req.slot;
        version[req.key][req.ts] := G_LIVE;
        rsp.outcome := WRITE_INSTALLED;
      endif;
    endif;

  case OP_RECLAIM:
    w := Target(req.key, req.ts);
    if w != 2 then
      if Reclaimable(w, req) then
        CheckFree(w, req);
        if floor < rows[w].rts then
          floor := rows[w].rts;
        endif;
        FreeWayAt(w);
        rsp.outcome := RECLAIM_FREED;
      else
        rsp.outcome := RECLAIM_REFUSED;
      endif;
    else
      rsp.outcome := RECLAIM_REFUSED;
    endif;
  endswitch;

  -- dequeue and return the lane credit
  for i: 0..CREDITS - 2 do
    lane_q[l].entry[i] := lane_q[l].entry[i + 1];
  end;
  undefine lane_q[l].entry[CREDITS - 1];
  lane_q[l].count := lane_q[l].count - 1;
  host_credit[l] := host_credit[l] + 1;

  lookup_q.entry[lookup_q.count] := rsp;
  lookup_q.count := lookup_q.count + 1;
end;

procedure CoreReset();
begin
  for w: WayId do
    FreeWayAt(w);
  end;
  floor := 0;
  wm := 0;
  for s: SlotId do
    table[s].state := E_NONE;
    table[s].ts := 0;
  end;
  for l: LaneId do
    lane_q[l].count := 0;
    undefine lane_q[l].entry;
    rsp_q[l].count := 0;
    undefine rsp_q[l].entry;
  end;
  lookup_q.count := 0;
  undefine lookup_q.entry;
  cmt_q.count := 0;
  undefine cmt_q.entry;
  link_up := false;
  down_seen := false;

  -- serial state goes with the rows
  for k: KeyId do
    for t: TxnTs do
      version[k][t] := G_NONE;
    end;
  end;
end;

-- ============================================================================
-- Host
-- ============================================================================

procedure SendRequest(l: LaneId; a: AgentId; op: OpCode; kind: Kind; k: KeyId; t: Ts; s: SlotId);
var req: Request;
begin
  req.agent := a;
  req.op := op;
  if op = OP_RECLAIM then
    req.kind := kind;
  else
    undefine req.kind;
  endif;
  req.key := k;
  req.ts := t;
  req.slot := s;

  host_credit[l] := host_credit[l] - 1;
  expect[l].agent[expect[l].count] := a;
  expect[l].count := expect[l].count + 1;

  -- valid is ignored while the link is down
  if link_up then
    if lane_q[l].count = CREDITS then
      error "lane FIFO overflow";
    endif;
    lane_q[l].entry[lane_q[l].count] := req;
    lane_q[l].count := lane_q[l].count + 1;
    if lane_q[l].count = 1 & InFlight(l) < RSP_CREDITS then
      Execute(l);
    endif;
  endif;
end;

procedure SendCommit(op: CmtOp; s: SlotId; t: Ts);
var msg: CmtMsg;
begin
  msg.op := op;
  if op = CMT_WATERMARK then
    undefine msg.slot;
  else
    msg.slot := s;
  endif;
  msg.ts := t;

  host_cmt := host_cmt - 1;
  if link_up then
    if cmt_q.count = CREDITS then
      error "commit FIFO overflow";
    endif;
    cmt_q.entry[cmt_q.count] := msg;
    cmt_q.count := cmt_q.count + 1;
  endif;
end;

function OutcomeFits(op: OpCode; o: Outcome): boolean;
begin
  switch op
  case OP_READ:
    return o = READ_HIT | o = READ_MISS;
  case OP_WRITE:
    return o = WRITE_INSTALLED | o = WRITE_REPLACED | o = WRITE_ABORT_LATE
         | o = WRITE_ABORT_CONFLICT | o = WRITE_ABORT_FULL;
  case OP_RECLAIM:
    return o = RECLAIM_FREED | o = RECLAIM_REFUSED;
  endswitch;
  return false;
end;

procedure CheckWriterState(r: Response);
begin
  if !r.found then
    assert r.state = WS_NONE "writer state without a version";
  else
    switch r.state
    case WS_COMMITTED:
      assert fate[r.wts] = X_COMMITTED "writer state committed for a writer that did not commit";
    case WS_ABORTED:
      assert fate[r.wts] = X_ABORTED "writer state aborted for a writer that did not abort";
    case WS_NONE:
      error "no writer state for a version";
    endswitch;
  endif;
end;

procedure Receive(r: Response);
var s: SlotId;
begin
  -- lane order
  assert expect[r.lane].count > 0 "response that no request asked for";
  assert expect[r.lane].agent[0] = r.agent "response out of lane order";
  for i: 0..AGENTS - 2 do
    if i + 1 < expect[r.lane].count then
      expect[r.lane].agent[i] := expect[r.lane].agent[i + 1];
    else
      undefine expect[r.lane].agent[i];
    endif;
  end;
  expect[r.lane].count := expect[r.lane].count - 1;

  assert OutcomeFits(r.op, r.outcome) "outcome does not fit the operation";
  CheckWriterState(r);

  if r.agent < 2 then
    -- transaction
    s := r.agent;
    assert txn[s].busy & txn[s].op = r.op "response that the transaction did not ask for";
    switch r.outcome
    case WRITE_INSTALLED:
      txn[s].wrote[txn[s].key] := true;
    case WRITE_REPLACED:
      assert txn[s].wrote[txn[s].key] "replaced a version that the transaction never wrote";
    case WRITE_ABORT_LATE, WRITE_ABORT_FULL:
      txn[s].phase := T_MUST_ABORT;
    case WRITE_ABORT_CONFLICT:
      error "write conflict between unique timestamps";
    else
    endswitch;
    txn[s].busy := false;
    undefine txn[s].op;
    undefine txn[s].key;

  elsif r.agent < 4 then
    -- retraction of an aborted transaction
    s := r.agent - 2;
    assert debt[s].busy "retract response that was not asked for";
    assert r.outcome = RECLAIM_FREED "retraction of an aborted version refused";
    debt[s].keys[debt[s].key] := false;
    debt[s].busy := false;
    undefine debt[s].key;
    if !debt[s].keys[0] & !debt[s].keys[1] then
      debt[s].ts := 0;
    endif;

  else
    -- garbage collector
    assert gc_busy "reclaim response that was not asked for";
    gc_busy := false;
  endif;
end;

procedure HostLinkDown();
begin
  host_link := false;
  if HOST_CLEARS_CREDITS then
    for l: LaneId do
      host_credit[l] := 0;
    end;
    host_cmt := 0;
  endif;

  -- work in flight is lost, the epoch restarts
  for s: SlotId do
    txn[s].phase := T_IDLE;
    undefine txn[s].ops;
    undefine txn[s].ts;
    txn[s].busy := false;
    undefine txn[s].op;
    undefine txn[s].key;
    for k: KeyId do
      txn[s].wrote[k] := false;
      debt[s].keys[k] := false;
    end;
    debt[s].ts := 0;
    debt[s].busy := false;
    undefine debt[s].key;
  end;
  gc_busy := false;
  for l: LaneId do
    expect[l].count := 0;
    undefine expect[l].agent;
  end;
  host_wm := 0;
  next_ts := 1;
  for t: TxnTs do
    fate[t] := X_NONE;
  end;
end;

function WmBound(): Ts;
var m: Ts;
begin
  if next_ts > TS_MAX then
    m := TS_MAX;
  else
    m := next_ts;
  endif;
  for s: SlotId do
    if txn[s].phase != T_IDLE & txn[s].ts < m then
      m := txn[s].ts;
    endif;
    if debt[s].ts != 0 & debt[s].ts < m then
      m := debt[s].ts;
    endif;
  end;
  return m;
end;

function EpochDone(): boolean;
begin
  if !link_up | !host_link | next_ts <= TS_MAX | gc_busy then
    return false;
  endif;
  for s: SlotId do
    if txn[s].phase != T_IDLE | debt[s].ts != 0 then
      return false;
    endif;
  end;
  for l: LaneId do
    if lane_q[l].count != 0 | rsp_q[l].count != 0 then
      return false;
    endif;
  end;
  return lookup_q.count = 0 & cmt_q.count = 0;
end;

function WriterOf(k: KeyId; t: TxnTs): WayPick;
var w: WayPick;
begin
  w := Target(k, t);
  if w = 2 then
    return 2;
  endif;
  return rows[w].writer;
end;

-- ============================================================================
-- Rule guards
-- ============================================================================

function CanTake(l: LaneId): boolean;
begin
  return link_up & lane_q[l].count > 0 & InFlight(l) < RSP_CREDITS;
end;

function CanWriteEntry(): boolean;
begin
  return cmt_q.count > 0 & cmt_q.entry[0].op != CMT_WATERMARK;
end;

function CanApplyWatermark(i: 0..CREDITS - 1): boolean;
begin
  return i < cmt_q.count & cmt_q.entry[i].op = CMT_WATERMARK;
end;

-- The engine clears its memories for far longer than the host takes to
-- sample link-up, so the host always sees the low phase.
function CanLinkUp(): boolean;
begin
  return !link_up & down_seen;
end;

function CanSeeDown(): boolean;
begin
  return !link_up & !down_seen;
end;

function CanSeeUp(): boolean;
begin
  return link_up & !host_link;
end;

function CanBegin(s: SlotId): boolean;
begin
  return host_link & txn[s].phase = T_IDLE & next_ts <= TS_MAX;
end;

function CanRetract(s: SlotId; k: KeyId): boolean;
begin
  return host_link & debt[s].ts != 0 & debt[s].keys[k] & !debt[s].busy & host_credit[s] > 0;
end;

-- A slot's next commit or abort waits for the retractions of the last abort.
function CanFinish(s: SlotId): boolean;
begin
  return host_link & txn[s].phase != T_IDLE & !txn[s].busy & debt[s].ts = 0 & host_cmt > 0;
end;

-- Every rule that must fire for the epoch to end, core reset excluded
function Progress(): boolean;
begin
  if EpochDone() | lookup_q.count > 0 | CanWriteEntry() then
    return true;
  endif;
  if CanLinkUp() | CanSeeDown() | CanSeeUp() then
    return true;
  endif;
  for l: LaneId do
    if CanTake(l) | rsp_q[l].count > 0 then
      return true;
    endif;
  end;
  for i: 0..CREDITS - 1 do
    if CanApplyWatermark(i) then
      return true;
    endif;
  end;
  for s: SlotId do
    if CanBegin(s) | CanFinish(s) | CanRetract(s, 0) | CanRetract(s, 1) then
      return true;
    endif;
  end;
  return false;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "power-up"
begin
  for l: LaneId do
    host_credit[l] := 0;
  end;
  host_cmt := 0;
  CoreReset();
  HostLinkDown();
  down_seen := true;
endstartstate;

-- ============================================================================
-- Engine rules
-- ============================================================================

ruleset l: LaneId do
  rule "take request"
    CanTake(l)
  ==>
  begin
    Execute(l);
  endrule;

  rule "send response"
    rsp_q[l].count > 0
  ==>
  var r: Response;
  begin
    r := rsp_q[l].entry[0];
    for i: 0..2 * RSP_CREDITS - 2 do
      rsp_q[l].entry[i] := rsp_q[l].entry[i + 1];
    end;
    undefine rsp_q[l].entry[2 * RSP_CREDITS - 1];
    rsp_q[l].count := rsp_q[l].count - 1;

    -- lookup after buffering, switch off only
    if isundefined(r.state) then
      r.state := WriterStateOf(r);
    endif;
    Receive(r);
  endrule;
endruleset;

-- Lookups follow execution order across both lanes.
rule "writer lookup"
  lookup_q.count > 0
==>
var r: Response;
begin
  r := lookup_q.entry[0];
  for i: 0..2 * RSP_CREDITS - 2 do
    lookup_q.entry[i] := lookup_q.entry[i + 1];
  end;
  undefine lookup_q.entry[2 * RSP_CREDITS - 1];
  lookup_q.count := lookup_q.count - 1;

  if LOOKUP_BEFORE_BUFFER then
    r.state := WriterStateOf(r);
  endif;
  rsp_q[r.lane].entry[rsp_q[r.lane].count] := r;
  rsp_q[r.lane].count := rsp_q[r.lane].count + 1;
endrule;

rule "write status entry"
  CanWriteEntry()
==>
begin
  if cmt_q.entry[0].op = CMT_COMMIT then
    table[cmt_q.entry[0].slot].state := E_COMMITTED;
  else
    table[cmt_q.entry[0].slot].state := E_ABORTED;
  endif;
  table[cmt_q.entry[0].slot].ts := cmt_q.entry[0].ts;
  for i: 0..CREDITS - 2 do
    cmt_q.entry[i] := cmt_q.entry[i + 1];
  end;
  undefine cmt_q.entry[CREDITS - 1];
  cmt_q.count := cmt_q.count - 1;
  host_cmt := host_cmt + 1;
endrule;

-- Watermarks bypass the commit queue.
ruleset i: 0..CREDITS - 1 do
  rule "apply watermark"
    CanApplyWatermark(i)
  ==>
  begin
    if wm < cmt_q.entry[i].ts then
      wm := cmt_q.entry[i].ts;
    endif;
    for j: 0..CREDITS - 2 do
      if j >= i then
        cmt_q.entry[j] := cmt_q.entry[j + 1];
      endif;
    end;
    undefine cmt_q.entry[CREDITS - 1];
    cmt_q.count := cmt_q.count - 1;
    host_cmt := host_cmt + 1;
  endrule;
endruleset;

-- Credit pulses reach the host as they leave.
rule "link up"
  CanLinkUp()
==>
begin
  link_up := true;
  for l: LaneId do
    host_credit[l] := host_credit[l] + CREDITS;
  end;
  host_cmt := host_cmt + CREDITS;
endrule;

rule "core reset"
  link_up
==>
begin
  CoreReset();
endrule;

-- Epoch changeover once the timestamps run out.
rule "epoch end"
  EpochDone()
==>
begin
  CoreReset();
endrule;

-- ============================================================================
-- Host rules
-- ============================================================================

rule "host sees link down"
  CanSeeDown()
==>
begin
  HostLinkDown();
  down_seen := true;
endrule;

rule "host sees link up"
  CanSeeUp()
==>
begin
  host_link := true;
endrule;

ruleset s: SlotId do
  rule "begin transaction"
    CanBegin(s)
  ==>
  begin
    txn[s].phase := T_ACTIVE;
    txn[s].ts := next_ts;
    txn[s].ops := 0;
    fate[next_ts] := X_ACTIVE;
    next_ts := next_ts + 1;
  endrule;

  ruleset k: KeyId do
    rule "read"
      host_link & txn[s].phase = T_ACTIVE & !txn[s].busy & txn[s].ops < TXN_OPS
      & host_credit[s] > 0
    ==>
    begin
      txn[s].ops := txn[s].ops + 1;
      txn[s].busy := true;
      txn[s].op := OP_READ;
      txn[s].key := k;
      SendRequest(s, s, OP_READ, K_SUPERSEDE, k, txn[s].ts, s);
    endrule;

    rule "write"
      host_link & txn[s].phase = T_ACTIVE & !txn[s].busy & txn[s].ops < TXN_OPS
      & host_credit[s] > 0
    ==>
    begin
      txn[s].ops := txn[s].ops + 1;
      txn[s].busy := true;
      txn[s].op := OP_WRITE;
      txn[s].key := k;
      SendRequest(s, s, OP_WRITE, K_SUPERSEDE, k, txn[s].ts, s);
    endrule;

    rule "retract aborted version"
      CanRetract(s, k)
    ==>
    begin
      debt[s].busy := true;
      debt[s].key := k;
      SendRequest(s, 2 + s, OP_RECLAIM, K_RETRACT, k, debt[s].ts, s);
    endrule;
  endruleset;

  rule "commit"
    CanFinish(s) & txn[s].phase = T_ACTIVE
  ==>
  begin
    fate[txn[s].ts] := X_COMMITTED;
    SendCommit(CMT_COMMIT, s, txn[s].ts);
    txn[s].phase := T_IDLE;
    undefine txn[s].ops;
    undefine txn[s].ts;
    for k: KeyId do
      txn[s].wrote[k] := false;
    end;
  endrule;

  rule "abort"
    CanFinish(s)
  ==>
  begin
    fate[txn[s].ts] := X_ABORTED;
    SendCommit(CMT_ABORT, s, txn[s].ts);
    if txn[s].wrote[0] | txn[s].wrote[1] then
      debt[s].ts := txn[s].ts;
      for k: KeyId do
        debt[s].keys[k] := txn[s].wrote[k];
      end;
    endif;
    txn[s].phase := T_IDLE;
    undefine txn[s].ops;
    undefine txn[s].ts;
    for k: KeyId do
      txn[s].wrote[k] := false;
    end;
  endrule;
endruleset;

ruleset k: KeyId; t: TxnTs; l: 0..0 do
  rule "reclaim supersede"
    host_link & !gc_busy & version[k][t] = G_LIVE & t < host_wm & host_credit[l] > 0
  ==>
  begin
    gc_busy := true;
    SendRequest(l, 4, OP_RECLAIM, K_SUPERSEDE, k, t, 0);
  endrule;

  rule "reclaim evict"
    host_link & !gc_busy & version[k][t] = G_LIVE & t < host_wm & host_credit[l] > 0
  ==>
  begin
    gc_busy := true;
    SendRequest(l, 4, OP_RECLAIM, K_EVICT, k, t, 0);
  endrule;
endruleset;

rule "watermark"
  host_link & host_wm < WmBound() & host_cmt > 0
==>
begin
  host_wm := WmBound();
  SendCommit(CMT_WATERMARK, 0, host_wm);
endrule;

ruleset s: SlotId; k: KeyId; t: TxnTs; l: LaneId do
  rule "stray retract"
    STRAY_RETRACT & host_link & txn[s].phase = T_ACTIVE & !txn[s].busy
    & fate[t] = X_COMMITTED & version[k][t] = G_LIVE & WriterOf(k, t) = s
    & host_credit[l] > 0
  ==>
  begin
    txn[s].busy := true;
    txn[s].op := OP_RECLAIM;
    txn[s].key := k;
    SendRequest(l, s, OP_RECLAIM, K_RETRACT, k, t, s);
  endrule;
endruleset;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "no credit overflow across a core reset"
  forall l: LaneId do host_credit[l] <= CREDITS end & host_cmt <= CREDITS;

invariant "lane credits balance"
  link_up -> forall l: LaneId do
    host_credit[l] + lane_q[l].count = CREDITS
  end;

invariant "commit credits balance"
  link_up -> host_cmt + cmt_q.count = CREDITS;

invariant "serial versions match the rows"
  forall k: KeyId do forall t: TxnTs do
    (version[k][t] = G_LIVE) = (Target(k, t) != 2)
  end end;

invariant "watermark below every active transaction"
  wm <= host_wm & forall s: SlotId do
    txn[s].phase != T_IDLE -> host_wm <= txn[s].ts
  end;

invariant "no deadlock short of a core reset"
  Progress();
