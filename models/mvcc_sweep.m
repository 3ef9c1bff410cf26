-- ----------------------------------------------------------------------------
-- mvcc_sweep.m  Slice pipeline model with the reclaim sweep
-- ----------------------------------------------------------------------------
-- Cut down to run in minutes: BUCKETS buckets of WAYS ways, two tags, two
-- writer slots, timestamps 1 to 3 with one transaction each (1 and 3 share
-- slot 0), W from 0 to 4, at most OPS requests and RESETS core resets. The
-- queue is one head entry, credits and pointers are left out, and the memory
-- clear writes one bucket every two cycles.

const
  WAYS    : 2;
  BUCKETS : 2;
  TS_MAX  : 3;
  OPS     : 3;
  RESETS  : 1;

  -- sweep slots from any bucket and tag in place of pointer and hint slots
  FREE_SWEEP : false;

  -- reset value of the limit register, all ones when true and 0 otherwise
  LIMIT_RESET_ONES : false;

  -- sweep slots and round starts gated by L instead of W
  LIMIT_GATE : true;

  -- slot choice registered one cycle before the issue cycle
  DECISION_EARLY : false;

  -- host supersede and evict reclaims
  HOST_RECLAIMS : false;

  -- issue slots withheld from a request at the head
  HOLDS : true;

  -- bound on the free sweep slots of a run
  SWEEPS : 2;

  -- L for W = 0, above every timestamp
  ONES : TS_MAX + 1;

type
  Ts       : 0..TS_MAX;
  OpTs     : 1..TS_MAX;
  Wm       : 0..TS_MAX + 1;
  Limit    : 0..ONES;
  Tag      : scalarset(2);
  Slot     : 0..1;
  Bucket   : 0..BUCKETS - 1;
  WayId    : 0..WAYS - 1;
  WayPick  : 0..WAYS;
  Count    : 0..WAYS;
  Turn     : 0..3;
  Visit    : 0..WAYS + 1;

  OpCode   : enum { OP_READ, OP_WRITE, OP_RECLAIM, OP_SWEEP };
  Kind     : enum { K_SUPERSEDE, K_RETRACT, K_EVICT };
  SweepSrc : enum { SRC_FREE, SRC_POINTER, SRC_HINT };
  TxState  : enum { TX_WAIT, TX_ACTIVE, TX_COMMITTED, TX_ABORTED, TX_DONE };
  Outcome  : enum { READ_HIT, READ_MISS, WRITE_INSTALLED, WRITE_REPLACED,
                    WRITE_ABORT_LATE, WRITE_ABORT_CONFLICT, WRITE_ABORT_FULL,
                    RECLAIM_FREED, RECLAIM_REFUSED };
  AddrMode : enum { A_IDLE, A_READ, A_WRITE };

  Way : record
    valid  : boolean;
    tag    : Tag;
    wts    : OpTs;
    rts    : OpTs;
    writer : Slot;
  end;

  Row : array [WayId] of Way;

  Rsp : record
    outcome  : Outcome;
    found    : boolean;
    wts      : OpTs;
    writer   : Slot;
    lookup   : boolean;
    occupied : Count;
    versions : Count;
  end;

  Op : record
    valid    : boolean;
    op       : OpCode;
    kind     : Kind;
    source   : SweepSrc;
    probe    : boolean;
    bucket   : Bucket;
    tag      : Tag;
    ts       : OpTs;
    limit    : Limit;
    wm       : Wm;
    floor    : Ts;
    anchor   : WayPick;
    next_way : WayPick;
    next_tag : Tag;
    hint     : boolean;
  end;

  Source : record
    valid   : boolean;
    bucket  : Bucket;
    row     : Row;
    written : boolean;
  end;

  Addr : record
    mode   : AddrMode;
    bucket : Bucket;
  end;

var
  -- macros and registers
  rows      : array [Bucket] of Row;
  addr      : Addr;
  macro_out : Row;
  out_valid : boolean;
  row_reg   : Row;
  sel_new   : boolean;
  sel_old   : boolean;
  s_row     : Row;
  src_new   : Source;
  src_old   : Source;
  floor     : Ts;
  cand      : Ts;
  cand_valid : boolean;
  wm        : Wm;
  clearing  : 0..BUCKETS;

  -- stages
  issue_cycle : boolean;
  head        : Op;
  early_free  : boolean;
  op_m        : Op;
  op_r        : Op;
  op_s        : Op;
  op_u        : Op;

  -- sweep registers
  limit        : Limit;
  round_flag   : boolean;
  round_active : boolean;
  round_limit  : Limit;
  pointer      : Bucket;
  anchor_valid : boolean;
  anchor_tag   : Tag;
  anchor_way   : WayId;
  pointer_busy : boolean;
  visit_slots  : Visit;
  hint_valid   : boolean;
  hint_bucket  : Bucket;
  hint_tag     : Tag;
  turn         : Turn;

  -- host and serial reference
  tx           : array [OpTs] of TxState;
  shadow_rows  : array [Bucket] of Row;
  shadow_floor : Ts;
  shadow_raise : Ts;
  shadow_raise_valid : boolean;
  ops_left     : 0..OPS;
  sweeps_left  : 0..SWEEPS;
  resets_left  : 0..RESETS;

-- ============================================================================
-- Helpers
-- ============================================================================

function SlotOf(ts: OpTs): Slot;
begin
  return (ts + 1) % 2;
end;

function LimitOf(w: Wm): Limit;
begin
  if w = 0 then
    return ONES;
  endif;
  return w - 1;
end;

procedure ClearWay(var w: Way);
begin
  w.valid := false;
  undefine w.tag;
  undefine w.wts;
  undefine w.rts;
  undefine w.writer;
end;

procedure ClearRow(var r: Row);
begin
  for w: WayId do
    ClearWay(r[w]);
  end;
end;

procedure ClearOp(var o: Op);
begin
  o.valid := false;
  undefine o.op;
  undefine o.kind;
  undefine o.source;
  undefine o.probe;
  undefine o.bucket;
  undefine o.tag;
  undefine o.ts;
  undefine o.limit;
  undefine o.wm;
  undefine o.floor;
  undefine o.anchor;
  undefine o.next_way;
  undefine o.next_tag;
  undefine o.hint;
end;

procedure ClearSource(var s: Source);
begin
  s.valid := false;
  undefine s.bucket;
  undefine s.row;
  undefine s.written;
end;

-- A request of transaction ts still in the slice
function InFlight(ts: OpTs): boolean;
begin
  return (head.valid & head.op != OP_SWEEP & head.ts = ts)
       | (op_m.valid & op_m.op != OP_SWEEP & op_m.ts = ts)
       | (op_r.valid & op_r.op != OP_SWEEP & op_r.ts = ts)
       | (op_s.valid & op_s.op != OP_SWEEP & op_s.ts = ts)
       | (op_u.valid & op_u.op != OP_SWEEP & op_u.ts = ts);
end;

function HasVersion(ts: OpTs): boolean;
begin
  for b: Bucket do
    for w: WayId do
      if shadow_rows[b][w].valid & shadow_rows[b][w].wts = ts then
        return true;
      endif;
    end;
  end;
  return false;
end;

-- Largest W that obligations 2 and 3 allow
function WmBound(): Wm;
begin
  for ts: OpTs do
    if tx[ts] = TX_WAIT | tx[ts] = TX_ACTIVE | tx[ts] = TX_ABORTED then
      return ts;
    endif;
  end;
  return TS_MAX + 1;
end;

procedure StartTransactions();
begin
  for ts: OpTs do
    if ts <= 2 then
      tx[ts] := TX_ACTIVE;
    else
      tx[ts] := TX_WAIT;
    endif;
  end;
end;

-- The next transaction of a slot starts once the previous one is over
procedure EndTransaction(ts: OpTs; s: TxState);
begin
  tx[ts] := s;
  if ts + 2 <= TS_MAX then
    tx[ts + 2] := TX_ACTIVE;
  endif;
end;

-- ============================================================================
-- Request on one row, interface 4.2 and 4.3
-- ============================================================================

procedure Request(var r: Row; var f: Ts; o: Op; var rsp: Rsp);
var v: WayPick; target: WayPick; free: WayPick; other: boolean; only: boolean; ok: boolean;
begin
  -- visible version, target and lowest free way
  v := WAYS;
  target := WAYS;
  free := WAYS;
  for w: WayId do
    if r[w].valid then
      if r[w].tag = o.tag & r[w].wts <= o.ts then
        if v = WAYS then
          v := w;
        elsif r[w].wts > r[v].wts then
          v := w;
        endif;
      endif;
      if r[w].tag = o.tag & r[w].wts = o.ts then
        target := w;
      endif;
    elsif free = WAYS then
      free := w;
    endif;
  end;

  -- V as it was before the operation
  if v = WAYS then
    rsp.found := false;
    undefine rsp.wts;
    undefine rsp.writer;
    rsp.lookup := false;
  else
    rsp.found := true;
    rsp.wts := r[v].wts;
    rsp.writer := r[v].writer;
    rsp.lookup := r[v].wts >= o.wm;
  endif;

  switch o.op
  case OP_READ:
    if v != WAYS then
      if r[v].rts < o.ts then
        r[v].rts := o.ts;
      endif;
      rsp.outcome := READ_HIT;
    else
      if f < o.ts then
        f := o.ts;
      endif;
      rsp.outcome := READ_MISS;
    endif;

  case OP_WRITE:
    if v != WAYS & r[v].rts > o.ts then
      rsp.outcome := WRITE_ABORT_LATE;
    elsif v = WAYS & f > o.ts then
      rsp.outcome := WRITE_ABORT_LATE;
    elsif v != WAYS & r[v].wts = o.ts & r[v].writer = SlotOf(o.ts) then
      rsp.outcome := WRITE_REPLACED;
    elsif v != WAYS & r[v].wts = o.ts then
      rsp.outcome := WRITE_ABORT_CONFLICT;
    elsif free != WAYS then
      r[free].valid := true;
      r[free].tag := o.tag;
      r[free].wts := o.ts;
      r[free].rts := o.ts;
      r[free].writer := SlotOf(o.ts);
      rsp.outcome := WRITE_INSTALLED;
    else
      rsp.outcome := WRITE_ABORT_FULL;
    endif;

  case OP_RECLAIM:
    ok := false;
    if target != WAYS then
      other := false;
      only := true;
      for w: WayId do
        if w != target & r[w].valid then
          if r[w].tag = o.tag then
            only := false;
            if r[target].wts < r[w].wts & r[w].wts < o.wm then
              other := true;
            endif;
          endif;
        endif;
      end;
      switch o.kind
      case K_SUPERSEDE:
        ok := other;
      case K_RETRACT:
        ok := r[target].writer = SlotOf(o.ts) & r[target].wts >= o.wm;
      case K_EVICT:
        ok := only & r[target].wts < o.wm;
      endswitch;
    endif;
    if ok then
      if f < r[target].rts then
        f := r[target].rts;
      endif;
      ClearWay(r[target]);
      rsp.outcome := RECLAIM_FREED;
    else
      rsp.outcome := RECLAIM_REFUSED;
    endif;

  case OP_SWEEP:
    error "sweep slot executed as a request";
  endswitch;

  -- occupancy and versions after the operation
  rsp.occupied := 0;
  rsp.versions := 0;
  for w: WayId do
    if r[w].valid then
      rsp.occupied := rsp.occupied + 1;
      if r[w].tag = o.tag then
        rsp.versions := rsp.versions + 1;
      endif;
    endif;
  end;
end;

-- ============================================================================
-- Sweep slot on one row, design specification 12.1 and 12.5
-- ============================================================================

-- Frees every candidate but the newest, the raise of F is the newest freed rts
procedure Sweep(var r: Row; o: Op; var raised: boolean; var raise: Ts);
var k: WayPick; newest: WayPick;
begin
  raised := false;
  undefine raise;
  if !o.probe then
    k := WAYS;
    for w: WayId do
      if r[w].valid & r[w].tag = o.tag & r[w].wts <= o.limit then
        if k = WAYS then
          k := w;
        elsif r[w].wts > r[k].wts then
          k := w;
        endif;
      endif;
    end;

    newest := WAYS;
    for w: WayId do
      if w != k & r[w].valid & r[w].tag = o.tag & r[w].wts <= o.limit then
        if newest = WAYS then
          newest := w;
        elsif r[w].wts > r[newest].wts then
          newest := w;
        endif;
      endif;
    end;

    if newest != WAYS then
      raised := true;
      raise := r[newest].rts;
    endif;

    for w: WayId do
      if r[w].valid & r[w].tag = o.tag & r[w].wts <= o.limit & w != k then
        ClearWay(r[w]);
      endif;
    end;
  endif;
end;

-- Request in flight on the key with lo <= ts <= hi, 0 is the head
function ReadsOp(o: Op; b: Bucket; t: Tag; lo: OpTs; hi: Ts): boolean;
begin
  if !o.valid then
    return false;
  endif;
  if o.op = OP_SWEEP | o.op = OP_RECLAIM then
    return false;
  endif;
  return o.bucket = b & o.tag = t & lo <= o.ts & o.ts <= hi;
end;

function Reads(n: 0..4; b: Bucket; t: Tag; lo: OpTs; hi: Ts): boolean;
begin
  switch n
  case 0: return ReadsOp(head, b, t, lo, hi);
  case 1: return ReadsOp(op_m, b, t, lo, hi);
  case 2: return ReadsOp(op_r, b, t, lo, hi);
  case 3: return ReadsOp(op_s, b, t, lo, hi);
  else return false;
  endswitch;
end;

-- Checks of a sweep slot against the serial row before it
procedure CheckSweep(r: Row; after: Row; b: Bucket; raised: boolean; raise: Ts);
var kept: boolean; next: Ts; top: Ts; any: boolean;
begin
  any := false;
  top := 0;
  for x: WayId do
    if r[x].valid & !after[x].valid then
      any := true;
      assert tx[r[x].wts] = TX_COMMITTED "sweep freed a version that is not committed";

      kept := false;
      next := TS_MAX;
      for y: WayId do
        if after[y].valid & after[y].tag = r[x].tag & r[x].wts < after[y].wts then
          if after[y].wts < wm & tx[after[y].wts] = TX_COMMITTED then
            kept := true;
          endif;
          if after[y].wts - 1 < next then
            next := after[y].wts - 1;
          endif;
        endif;
      end;
      assert kept "sweep freed a version without a newer committed version below W";

      -- requests issued after the slot read it between x.wts and the next version
      for o: 0..4 do
        assert !(Reads(o, b, r[x].tag, r[x].wts, next))
          "sweep freed a version that a request in flight can read";
      end;

      if top < r[x].rts then
        top := r[x].rts;
      endif;
    endif;
  end;

  assert raised = any "floor raise without a freed version";
  assert !raised | raise = top "floor raise differs from the largest freed rts";
  assert !raised | raise < wm "sweep raised the floor to W or above";
end;

-- ============================================================================
-- S stage picks of a sweep slot and a request
-- ============================================================================

-- Next key of a visit, lowest qualifying way above the anchor
procedure PickNext(var o: Op; r: Row);
begin
  o.next_way := WAYS;
  undefine o.next_tag;
  for w: WayId do
    if o.next_way = WAYS & r[w].valid then
      if o.probe then
        if r[w].wts <= o.limit then
          o.next_way := w;
          o.next_tag := r[w].tag;
        endif;
      elsif w > o.anchor & r[w].wts <= o.limit & r[w].tag != o.tag then
        o.next_way := w;
        o.next_tag := r[w].tag;
      endif;
    endif;
  end;
end;

-- V below W and an older valid version of the key
function HintTest(o: Op; r: Row): boolean;
var v: WayPick; older: boolean;
begin
  v := WAYS;
  for w: WayId do
    if r[w].valid & r[w].tag = o.tag & r[w].wts <= o.ts then
      if v = WAYS then
        v := w;
      elsif r[w].wts > r[v].wts then
        v := w;
      endif;
    endif;
  end;
  if v = WAYS then
    return false;
  endif;
  older := false;
  for w: WayId do
    if r[w].valid & r[w].tag = o.tag & r[w].wts < r[v].wts then
      older := true;
    endif;
  end;
  return r[v].wts < o.wm & older;
end;

-- No version left that the round's limit makes eligible
function RoundComplete(l: Limit): boolean;
begin
  for b: Bucket do
    for x: WayId do
      for y: WayId do
        if shadow_rows[b][x].valid & shadow_rows[b][y].valid
           & shadow_rows[b][x].tag = shadow_rows[b][y].tag
           & shadow_rows[b][x].wts < shadow_rows[b][y].wts
           & shadow_rows[b][y].wts <= l then
          return false;
        endif;
      end;
    end;
  end;
  return true;
end;

function Drained(): boolean;
begin
  return !op_m.valid & !op_r.valid & !op_s.valid & !op_u.valid
       & !cand_valid & !shadow_raise_valid
       & (!src_new.valid | src_new.written)
       & (!src_old.valid | src_old.written);
end;

-- ============================================================================
-- Limit register and round flag, every edge
-- ============================================================================

procedure LimitEdge();
var next: Limit; changed: boolean;
begin
  next := LimitOf(wm);
  changed := next != limit;
  if !FREE_SWEEP then
    if !round_active & pointer = 0 & round_flag & (!LIMIT_GATE | limit != ONES) then
      round_active := true;
      round_limit := limit;
      visit_slots := 0;
      round_flag := changed;
    elsif changed then
      round_flag := true;
    endif;
  endif;
  limit := next;
end;

-- Sweep slots may issue at all, ready high and the gate open
function SweepGate(): boolean;
begin
  if clearing != 0 then
    return false;
  endif;
  if LIMIT_GATE then
    return limit != ONES;
  endif;
  return wm > 0;
end;

-- ============================================================================
-- Clock edges
-- ============================================================================

-- End of an M and S cycle
procedure OddEdge(arrival: Op);
begin
  -- macro read
  assert addr.mode != A_WRITE "write-back address in a read cycle";
  if addr.mode = A_READ then
    macro_out := rows[addr.bucket];
    out_valid := true;
  else
    undefine macro_out;
    out_valid := false;
  endif;

  -- S: forwarding select, W, next anchor and hint test
  if op_s.valid then
    if sel_new then
      s_row := src_new.row;
    elsif sel_old then
      s_row := src_old.row;
    else
      s_row := row_reg;
    endif;
    op_u := op_s;
    op_u.wm := wm;
    op_u.floor := floor;
    if op_u.op = OP_SWEEP then
      if op_u.source = SRC_POINTER then
        PickNext(op_u, s_row);
      endif;
    else
      op_u.hint := HintTest(op_u, s_row);
    endif;
  else
    undefine s_row;
    ClearOp(op_u);
  endif;
  ClearOp(op_s);
  undefine row_reg;
  sel_new := false;
  sel_old := false;

  -- floor candidate of the sweep slot that left U, after the S compare
  if cand_valid then
    if floor < cand then
      floor := cand;
    endif;
    cand_valid := false;
    undefine cand;
  endif;

  op_r := op_m;
  ClearOp(op_m);

  -- write-back address of the newest new row
  if src_new.valid & !src_new.written then
    addr.mode := A_WRITE;
    addr.bucket := src_new.bucket;
  else
    addr.mode := A_IDLE;
    undefine addr.bucket;
  endif;

  -- memory clear, one bucket a cycle
  if clearing != 0 then
    ClearRow(rows[BUCKETS - clearing]);
    clearing := clearing - 1;
  endif;

  -- queue head, and the choice of a registered decision
  if DECISION_EARLY then
    early_free := !head.valid;
  endif;
  if arrival.valid then
    assert !head.valid "arrival at a full head";
    head := arrival;
    ops_left := ops_left - 1;
  endif;

  LimitEdge();
  issue_cycle := true;
end;

-- End of an I, R and U cycle
procedure EvenEdge(hold: boolean);
var next: Source; rsp: Rsp; expect: Rsp; row: Row; before: Row; f: Ts;
    raised: boolean; raise: Ts; pending: boolean; pending_raise: Ts;
    take_request: boolean; take_pointer: boolean; take_hint: boolean;
    pointer_may: boolean; o: Op;
begin
  -- slot choice from the registers of the issue cycle
  pointer_may := !FREE_SWEEP & SweepGate() & round_active & !pointer_busy;
  take_request := head.valid & !hold;
  if DECISION_EARLY & early_free & (pointer_may | !FREE_SWEEP & hint_valid & SweepGate()) then
    take_request := false;
  endif;
  take_pointer := false;
  take_hint := false;
  if !take_request then
    if pointer_may & turn = 3 then
      take_pointer := true;
    elsif !FREE_SWEEP & hint_valid & SweepGate() then
      take_hint := true;
    elsif pointer_may then
      take_pointer := true;
    endif;
  endif;
  assert !head.valid | hold | take_request "request at the head delayed by a sweep slot";

  -- macro write of the newest new row
  if addr.mode = A_WRITE then
    assert src_new.valid & src_new.bucket = addr.bucket "write-back data from the wrong source";
    rows[addr.bucket] := src_new.row;
    src_new.written := true;
  endif;

  -- R: row registers load only after a read, selects from the preceding slots
  if op_r.valid then
    assert out_valid "row register loaded without a read";
    row_reg := macro_out;
    sel_new := op_u.valid & op_u.bucket = op_r.bucket;
    sel_old := src_new.valid & src_new.bucket = op_r.bucket;
  endif;
  undefine macro_out;
  out_valid := false;

  -- U: new row against serial execution in issue order, where the raise of
  -- F by a sweep slot takes effect after the operation of the next slot
  pending := shadow_raise_valid;
  if pending then
    pending_raise := shadow_raise;
  endif;
  shadow_raise_valid := false;
  undefine shadow_raise;
  if op_u.valid then
    row := s_row;
    before := shadow_rows[op_u.bucket];
    if op_u.op = OP_SWEEP then
      Sweep(row, op_u, raised, raise);
      if raised then
        cand_valid := true;
        cand := raise;
      endif;
      Sweep(shadow_rows[op_u.bucket], op_u, raised, raise);
      CheckSweep(before, shadow_rows[op_u.bucket], op_u.bucket, raised, raise);
      if raised then
        shadow_raise_valid := true;
        shadow_raise := raise;
      endif;
    else
      f := op_u.floor;
      Request(row, f, op_u, rsp);
      if floor < f then
        floor := f;
      endif;
      f := shadow_floor;
      Request(shadow_rows[op_u.bucket], f, op_u, expect);
      shadow_floor := f;
      assert rsp = expect "response differs from serial execution";
      assert !(op_u.op = OP_RECLAIM & op_u.kind = K_RETRACT) | rsp.outcome = RECLAIM_FREED
        "retraction refused";
      if op_u.hint & !hint_valid & !FREE_SWEEP then
        hint_valid := true;
        hint_bucket := op_u.bucket;
        hint_tag := op_u.tag;
      endif;
    endif;
    assert row = shadow_rows[op_u.bucket] "new row differs from serial execution";

    -- pointer: next anchor or next bucket
    if op_u.op = OP_SWEEP & op_u.source = SRC_POINTER then
      pointer_busy := false;
      assert visit_slots < WAYS + 1 "visit longer than one probe and one slot a way";
      visit_slots := visit_slots + 1;
      if op_u.next_way != WAYS then
        anchor_valid := true;
        anchor_tag := op_u.next_tag;
        anchor_way := op_u.next_way;
      else
        anchor_valid := false;
        undefine anchor_tag;
        undefine anchor_way;
        visit_slots := 0;
        if pointer = BUCKETS - 1 then
          pointer := 0;
          assert RoundComplete(round_limit) "round left a version eligible under its limit";
          round_active := false;
          undefine round_limit;
        else
          pointer := pointer + 1;
        endif;
      endif;
    endif;

    next.valid := true;
    next.bucket := op_u.bucket;
    next.row := row;
    next.written := false;
  else
    ClearSource(next);
  endif;
  if pending & shadow_floor < pending_raise then
    shadow_floor := pending_raise;
  endif;
  assert floor = shadow_floor "floor differs from serial execution";
  undefine s_row;
  ClearOp(op_u);

  -- sources shift once per slot
  src_old := src_new;
  src_new := next;

  op_s := op_r;
  ClearOp(op_r);

  -- I: the chosen slot and its read address
  ClearOp(o);
  if take_request then
    o := head;
    ClearOp(head);
  elsif take_pointer then
    o.valid := true;
    o.op := OP_SWEEP;
    o.source := SRC_POINTER;
    o.bucket := pointer;
    o.limit := limit;
    o.probe := !anchor_valid;
    if anchor_valid then
      o.tag := anchor_tag;
      o.anchor := anchor_way;
    endif;
    pointer_busy := true;
    turn := 0;
  elsif take_hint then
    o.valid := true;
    o.op := OP_SWEEP;
    o.source := SRC_HINT;
    o.probe := false;
    o.bucket := hint_bucket;
    o.tag := hint_tag;
    o.limit := limit;
    hint_valid := false;
    undefine hint_bucket;
    undefine hint_tag;
    if turn < 3 then
      turn := turn + 1;
    endif;
  endif;
  op_m := o;
  if o.valid then
    addr.mode := A_READ;
    addr.bucket := o.bucket;
  else
    addr.mode := A_IDLE;
    undefine addr.bucket;
  endif;

  LimitEdge();
  issue_cycle := false;
end;

-- ============================================================================
-- Reset state
-- ============================================================================

procedure CoreReset();
begin
  for b: Bucket do
    ClearRow(shadow_rows[b]);
  end;
  addr.mode := A_IDLE;
  undefine addr.bucket;
  undefine macro_out;
  out_valid := false;
  undefine row_reg;
  sel_new := false;
  sel_old := false;
  undefine s_row;
  ClearSource(src_new);
  ClearSource(src_old);
  floor := 0;
  cand_valid := false;
  undefine cand;
  shadow_floor := 0;
  shadow_raise_valid := false;
  undefine shadow_raise;
  wm := 0;
  clearing := BUCKETS;
  ClearOp(head);
  early_free := true;
  ClearOp(op_m);
  ClearOp(op_r);
  ClearOp(op_s);
  ClearOp(op_u);
  issue_cycle := true;

  if LIMIT_RESET_ONES then
    limit := ONES;
  else
    limit := 0;
  endif;
  round_flag := false;
  round_active := false;
  undefine round_limit;
  pointer := 0;
  anchor_valid := false;
  undefine anchor_tag;
  undefine anchor_way;
  pointer_busy := false;
  visit_slots := 0;
  hint_valid := false;
  undefine hint_bucket;
  undefine hint_tag;
  turn := 0;

  StartTransactions();
end;

startstate "power-up reset"
begin
  for b: Bucket do
    ClearRow(rows[b]);
  end;
  CoreReset();
  ops_left := OPS;
  sweeps_left := SWEEPS;
  resets_left := RESETS;
endstartstate;

-- ============================================================================
-- Clock edges with the host's requests
-- ============================================================================

rule "odd edge"
  !issue_cycle
==>
var o: Op;
begin
  ClearOp(o);
  OddEdge(o);
endrule;

ruleset b: Bucket; t: Tag; ts: OpTs do
  rule "read arrives"
    !issue_cycle & clearing = 0 & !head.valid & ops_left > 0 & tx[ts] = TX_ACTIVE
  ==>
  var o: Op;
  begin
    ClearOp(o);
    o.valid := true;
    o.op := OP_READ;
    o.bucket := b;
    o.tag := t;
    o.ts := ts;
    OddEdge(o);
  endrule;

  rule "write arrives"
    !issue_cycle & clearing = 0 & !head.valid & ops_left > 0 & tx[ts] = TX_ACTIVE
  ==>
  var o: Op;
  begin
    ClearOp(o);
    o.valid := true;
    o.op := OP_WRITE;
    o.bucket := b;
    o.tag := t;
    o.ts := ts;
    OddEdge(o);
  endrule;

  -- a retract names a version that the aborted transaction installed
  rule "retract arrives"
    !issue_cycle & clearing = 0 & !head.valid & ops_left > 0 & tx[ts] = TX_ABORTED
    & !InFlight(ts)
    & exists w: WayId do
        shadow_rows[b][w].valid & shadow_rows[b][w].tag = t & shadow_rows[b][w].wts = ts
      end
  ==>
  var o: Op;
  begin
    ClearOp(o);
    o.valid := true;
    o.op := OP_RECLAIM;
    o.kind := K_RETRACT;
    o.bucket := b;
    o.tag := t;
    o.ts := ts;
    OddEdge(o);
  endrule;

  ruleset k: Kind do
    rule "supersede or evict arrives"
      HOST_RECLAIMS & !issue_cycle & clearing = 0 & !head.valid & ops_left > 0
      & k != K_RETRACT
    ==>
    var o: Op;
    begin
      ClearOp(o);
      o.valid := true;
      o.op := OP_RECLAIM;
      o.kind := k;
      o.bucket := b;
      o.tag := t;
      o.ts := ts;
      OddEdge(o);
    endrule;
  endruleset;
endruleset;

rule "issue edge"
  issue_cycle
==>
begin
  EvenEdge(false);
endrule;

rule "issue edge, head held"
  HOLDS & issue_cycle & head.valid
==>
begin
  EvenEdge(true);
endrule;

-- Sweep slot of any bucket and stored tag in a slot without a request
ruleset b: Bucket; t: Tag do
  rule "free sweep slot"
    FREE_SWEEP & issue_cycle & !head.valid & SweepGate() & sweeps_left > 0
    & exists w: WayId do shadow_rows[b][w].valid & shadow_rows[b][w].tag = t end
  ==>
  var l: Limit;
  begin
    sweeps_left := sweeps_left - 1;
    l := limit;
    EvenEdge(false);
    op_m.valid := true;
    op_m.op := OP_SWEEP;
    op_m.source := SRC_FREE;
    op_m.probe := false;
    op_m.bucket := b;
    op_m.tag := t;
    op_m.limit := l;
    addr.mode := A_READ;
    addr.bucket := b;
  endrule;
endruleset;

-- ============================================================================
-- Host messages between edges
-- ============================================================================

ruleset ts: OpTs do
  -- a transaction ends once every response is back (interface 4.6)
  rule "commit"
    issue_cycle & !InFlight(ts) & tx[ts] = TX_ACTIVE
  ==>
  begin
    EndTransaction(ts, TX_COMMITTED);
  endrule;

  rule "abort"
    issue_cycle & tx[ts] = TX_ACTIVE & !InFlight(ts)
  ==>
  begin
    tx[ts] := TX_ABORTED;
  endrule;

  rule "retractions received"
    issue_cycle & tx[ts] = TX_ABORTED & !InFlight(ts) & !HasVersion(ts)
  ==>
  begin
    EndTransaction(ts, TX_DONE);
  endrule;
endruleset;

ruleset w: Wm do
  rule "watermark"
    issue_cycle & clearing = 0 & w > wm & w <= WmBound()
  ==>
  begin
    wm := w;
  endrule;
endruleset;

-- a core reset while a sweep slot is in flight or a round or hint is pending
rule "core reset"
  issue_cycle & resets_left > 0
  & (op_r.valid & op_r.op = OP_SWEEP | op_u.valid & op_u.op = OP_SWEEP | round_active | hint_valid)
==>
begin
  resets_left := resets_left - 1;
  CoreReset();
  if ops_left > 1 then
    ops_left := 1;
  endif;
endrule;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "rows equal serial execution once drained"
  (Drained() & clearing = 0) -> (forall b: Bucket do rows[b] = shadow_rows[b] end & floor = shadow_floor);

invariant "watermark within the host obligations"
  wm <= WmBound();

invariant "sweep waits only with nothing eligible under L"
  (!FREE_SWEEP & !round_active & !round_flag & pointer = 0 & clearing = 0 & limit != ONES
   & !op_m.valid & !op_r.valid & !op_s.valid & !op_u.valid)
  -> RoundComplete(limit);
