-- ----------------------------------------------------------------------------
-- mvcc_pipeline.m  Cycle model of the slice pipeline and forwarding
-- ----------------------------------------------------------------------------
-- Cut down to run in minutes. Two buckets of two ways, two tags, two slots,
-- a one-bit pointer and timestamps 1 to 2, with W fixed for a run. A run
-- issues at most OPS operations from cleared rows, with idle slots and
-- other-bucket slots anywhere. The queue, credits, issue hold, clear after
-- reset and watermark changes are left out.

const
  WAYS   : 2;
  TS_MAX : 2;
  OPS    : 4;

  -- forwarding from the new row two slots back (DR-1), true in the committed model
  FORWARD_TWO_BACK : true;

type
  Ts       : 0..TS_MAX;
  OpTs     : 1..TS_MAX;
  Wm       : 0..TS_MAX + 1;
  Tag      : scalarset(2);
  Slot     : scalarset(2);
  Bucket   : scalarset(2);
  Ptr      : 0..1;
  WayId    : 0..WAYS - 1;
  WayPick  : 0..WAYS;
  Count    : 0..WAYS;

  OpCode   : enum { OP_READ, OP_WRITE, OP_RECLAIM };
  Kind     : enum { K_SUPERSEDE, K_RETRACT, K_EVICT };
  Outcome  : enum { READ_HIT, READ_MISS, WRITE_INSTALLED, WRITE_REPLACED,
                    WRITE_ABORT_LATE, WRITE_ABORT_CONFLICT, WRITE_ABORT_FULL,
                    RECLAIM_FREED, RECLAIM_REFUSED };
  AddrMode : enum { A_IDLE, A_READ, A_WRITE };

  Way : record
    valid  : boolean;
    tag    : Tag;
    wts    : OpTs;
    rts    : OpTs;
    ptr    : Ptr;
    writer : Slot;
  end;

  Row : array [WayId] of Way;

  Rsp : record
    outcome  : Outcome;
    found    : boolean;
    ptr      : Ptr;
    wts      : OpTs;
    writer   : Slot;
    lookup   : boolean;
    occupied : Count;
    versions : Count;
  end;

  Op : record
    valid  : boolean;
    op     : OpCode;
    kind   : Kind;
    bucket : Bucket;
    tag    : Tag;
    ts     : OpTs;
    slot   : Slot;
    ptr    : Ptr;
    expect : Rsp;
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
  wm        : Wm;

  -- stages
  issue_cycle : boolean;
  op_m        : Op;
  op_r        : Op;
  op_s        : Op;
  op_u        : Op;

  -- serial reference
  shadow_rows  : array [Bucket] of Row;
  shadow_floor : Ts;
  ops_left     : 0..OPS;

-- ============================================================================
-- Operation on one row, interface 4.2 and 4.3
-- ============================================================================

procedure ClearWay(var w: Way);
begin
  w.valid := false;
  undefine w.tag;
  undefine w.wts;
  undefine w.rts;
  undefine w.ptr;
  undefine w.writer;
end;

procedure ClearRow(var r: Row);
begin
  for w: WayId do
    ClearWay(r[w]);
  end;
end;

procedure Apply(var r: Row; var f: Ts; o: Op; var rsp: Rsp);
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
    undefine rsp.ptr;
    undefine rsp.wts;
    undefine rsp.writer;
    rsp.lookup := false;
  else
    rsp.found := true;
    rsp.ptr := r[v].ptr;
    rsp.wts := r[v].wts;
    rsp.writer := r[v].writer;
    rsp.lookup := r[v].wts >= wm;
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
    elsif v != WAYS & r[v].wts = o.ts & r[v].writer = o.slot then
      r[v].ptr := o.ptr;
      rsp.outcome := WRITE_REPLACED;
    elsif v != WAYS & r[v].wts = o.ts then
      rsp.outcome := WRITE_ABORT_CONFLICT;
    elsif free != WAYS then
      r[free].valid := true;
      r[free].tag := o.tag;
      r[free].wts := o.ts;
      r[free].rts := o.ts;
      r[free].ptr := o.ptr;
      r[free].writer := o.slot;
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
            if r[target].wts < r[w].wts & r[w].wts < wm then
              other := true;
            endif;
          endif;
        endif;
      end;
      switch o.kind
      case K_SUPERSEDE:
        ok := other;
      case K_RETRACT:
        ok := r[target].writer = o.slot & r[target].wts >= wm;
      case K_EVICT:
        ok := only & r[target].wts < wm;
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

procedure ClearOp(var o: Op);
begin
  o.valid := false;
  undefine o.op;
  undefine o.kind;
  undefine o.bucket;
  undefine o.tag;
  undefine o.ts;
  undefine o.slot;
  undefine o.ptr;
  undefine o.expect;
end;

procedure ClearSource(var s: Source);
begin
  s.valid := false;
  undefine s.bucket;
  undefine s.row;
  undefine s.written;
end;

function Drained(): boolean;
begin
  return !op_m.valid & !op_r.valid & !op_s.valid & !op_u.valid
       & (!src_new.valid | src_new.written)
       & (!src_old.valid | src_old.written);
end;

-- ============================================================================
-- Clock edges
-- ============================================================================

-- End of an M and S cycle
procedure OddEdge();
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

  -- S: forwarding select, newer source first
  if op_s.valid then
    if sel_new then
      s_row := src_new.row;
    elsif sel_old then
      s_row := src_old.row;
    else
      s_row := row_reg;
    endif;
    op_u := op_s;
  else
    undefine s_row;
    ClearOp(op_u);
  endif;
  ClearOp(op_s);
  undefine row_reg;
  sel_new := false;
  sel_old := false;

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

  issue_cycle := true;
end;

-- End of an I, R and U cycle
procedure EvenEdge(o: Op);
var next: Source; rsp: Rsp; row: Row; f: Ts;
begin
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
    sel_old := FORWARD_TWO_BACK & src_new.valid & src_new.bucket = op_r.bucket;
  endif;
  undefine macro_out;
  out_valid := false;

  -- U: new row and response
  if op_u.valid then
    row := s_row;
    f := floor;
    Apply(row, f, op_u, rsp);
    assert rsp = op_u.expect "response differs from serial execution";
    floor := f;
    next.valid := true;
    next.bucket := op_u.bucket;
    next.row := row;
    next.written := false;
  else
    ClearSource(next);
  endif;
  undefine s_row;
  ClearOp(op_u);

  -- sources shift once per slot
  src_old := src_new;
  src_new := next;

  op_s := op_r;
  ClearOp(op_r);

  -- I: serial execution at issue, then the read address
  if o.valid then
    op_m := o;
    f := shadow_floor;
    Apply(shadow_rows[o.bucket], f, o, op_m.expect);
    shadow_floor := f;
    ops_left := ops_left - 1;
    addr.mode := A_READ;
    addr.bucket := o.bucket;
  else
    ClearOp(op_m);
    addr.mode := A_IDLE;
    undefine addr.bucket;
  endif;

  issue_cycle := false;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset w: Wm do
  startstate "cleared rows"
  begin
    for b: Bucket do
      ClearRow(rows[b]);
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
    shadow_floor := 0;
    wm := w;
    ClearOp(op_m);
    ClearOp(op_r);
    ClearOp(op_s);
    ClearOp(op_u);
    ops_left := OPS;
    issue_cycle := true;
  endstartstate;
endruleset;

-- ============================================================================
-- Rules, one clock edge each
-- ============================================================================

rule "odd edge"
  !issue_cycle
==>
begin
  OddEdge();
endrule;

rule "idle slot"
  issue_cycle
==>
var o: Op;
begin
  ClearOp(o);
  EvenEdge(o);
endrule;

ruleset b: Bucket; t: Tag; ts: OpTs do
  rule "issue read"
    issue_cycle & ops_left > 0
  ==>
  var o: Op;
  begin
    ClearOp(o);
    o.valid := true;
    o.op := OP_READ;
    o.bucket := b;
    o.tag := t;
    o.ts := ts;
    EvenEdge(o);
  endrule;

  ruleset s: Slot; p: Ptr do
    rule "issue write"
      issue_cycle & ops_left > 0
    ==>
    var o: Op;
    begin
      ClearOp(o);
      o.valid := true;
      o.op := OP_WRITE;
      o.bucket := b;
      o.tag := t;
      o.ts := ts;
      o.slot := s;
      o.ptr := p;
      EvenEdge(o);
    endrule;

    rule "issue retract"
      issue_cycle & ops_left > 0 & p = 0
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
      o.slot := s;
      EvenEdge(o);
    endrule;
  endruleset;

  ruleset k: Kind do
    rule "issue supersede or evict"
      issue_cycle & ops_left > 0 & k != K_RETRACT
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
      EvenEdge(o);
    endrule;
  endruleset;
endruleset;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "rows equal serial execution once drained"
  Drained() -> (forall b: Bucket do rows[b] = shadow_rows[b] end & floor = shadow_floor);
