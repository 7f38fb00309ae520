-- SIZES
const
  UNIT: 0;             -- 0 one scoreboard bank, 1 the sequence allocator
  ROWS: 2;             -- bank rows
  ROWBITS: 2;
  FULL: 3;             -- a row of ones
  SESSIONS: 2;         -- sequence rows
  SEQS: 4;
  WINDOW: 2;
  MAXADD: 2;           -- largest walk result
  SOURCES: 4;          -- link 0, link 1, retry queue, allocator
  RETRY_QUEUE: 2;      -- source of SET
  ALLOCATOR: 3;        -- source of WALK and CLEAR

  -- deliberate faults, 0 in the checked model
  FAULT_NO_FORWARD: 0;
  FAULT_NO_ROW_COMPARE: 0;
  FAULT_SHORT_PIPELINE: 0;   -- capture in the read cycle, write one cycle early

-- TYPES
type
  Parity: 0..1;
  Row: 0..ROWS-1;
  Mask: 0..FULL;
  Count: 0..ROWBITS;
  Session: 0..SESSIONS-1;
  Seq: 0..SEQS-1;
  Add: 0..MAXADD;

  BankSource: 0..SOURCES-1;
  OpKind: enum { OpMerge, OpSet, OpWalk, OpClear };
  BankOp: record
    kind: OpKind;
    row: Row;
    arg: Mask;             -- MERGE mask, SET bit, WALK start bit
    expect: Mask;          -- row after the op in acceptance order
    expectCount: Count;    -- WALK only
  end;
  BankStage: record
    valid: boolean;
    op: BankOp;
    data: Mask;
  end;

  LinkId: 0..1;
  AllocSource: 0..2;       -- link 0, link 1, walk result
  SeqRow: record
    next: Seq;
    ws: Seq;
  end;
  AllocOp: record
    grant: boolean;        -- a number request
    session: Session;
    add: Add;              -- walk result added to ws, 0 for none
    expect: SeqRow;        -- row after the op in acceptance order
    expectOk: boolean;
    expectSeq: Seq;
  end;
  AllocStage: record
    valid: boolean;
    op: AllocOp;
    data: SeqRow;
  end;

-- STATE
var
  parity: Parity;          -- 0 when the next edge is a read edge

  -- bank
  sram: array [Row] of Mask;
  ref: array [Row] of Mask;
  request: array [BankSource] of BankOp;
  requestValid: array [BankSource] of boolean;
  rr: BankSource;
  out: BankStage;          -- SRAM read data
  cap: BankStage;          -- capture flop
  wdValid: boolean;        -- write-data flop
  wdRow: Row;
  wdData: Mask;
  wdPending: boolean;

  -- allocator
  seqSram: array [Session] of SeqRow;
  seqRef: array [Session] of SeqRow;
  linkReq: array [LinkId] of Session;
  linkReqValid: array [LinkId] of boolean;
  walkSession: Session;
  walkAdd: Add;
  walkValid: boolean;
  allocRr: AllocSource;
  aOut: AllocStage;
  aCap: AllocStage;
  aWdValid: boolean;
  aWdSession: Session;
  aWdData: SeqRow;
  aWdPending: boolean;

-- ROW OPERATIONS
function Dist(a: Seq; b: Seq): Seq;
begin
  return (b + SEQS - a) % SEQS;
end;

function WalkCount(row: Mask; start: Mask): Count;
var c: Count;
    stop: boolean;
begin
  c := 0;
  stop := false;
  for b := 0 to ROWBITS - 1 do
    if b >= start & !stop then
      if ((row >> b) & 1) = 1 then
        c := c + 1;
      else
        stop := true;
      end;
    end;
  end;
  return c;
end;

function Apply(var op: BankOp; row: Mask): Mask;
var cleared: Mask;
begin
  switch op.kind
  case OpMerge, OpSet:
    return (row + 0) | op.arg;
  case OpWalk:
    cleared := ((1 << WalkCount(row, op.arg)) - 1) << op.arg;
    return (row + 0) & (FULL - cleared);
  case OpClear:
    return 0;
  end;
end;

function SeqApply(var op: AllocOp; row: SeqRow): SeqRow;
var r: SeqRow;
begin
  r := row;
  r.ws := (r.ws + op.add) % SEQS;
  if op.grant & Dist(r.ws, r.next) < WINDOW then
    r.next := (r.next + 1) % SEQS;
  end;
  return r;
end;

function SeqGrants(var op: AllocOp; row: SeqRow): boolean;
begin
  return op.grant & Dist((row.ws + op.add) % SEQS, row.next) < WINDOW;
end;

-- BANK CLOCK EDGE
procedure BankArbitrate(var picked: BankStage);
var s: BankSource;
begin
  picked.valid := false;
  s := rr;
  for i := 0 to SOURCES - 1 do
    if !picked.valid & requestValid[s] then
      picked.valid := true;
      picked.op := request[s];
      requestValid[s] := false;
      undefine request[s];
      rr := (s + 1) % SOURCES;
    end;
    s := (s + 1) % SOURCES;
  end;
end;

procedure BankEdge();
var merged: Mask;
    base: Mask;
    read: BankStage;
begin
  -- merge in the cycle that ends at this edge
  if cap.valid then
    base := cap.data;
    if FAULT_NO_FORWARD = 0 & wdValid & (wdRow = cap.op.row | FAULT_NO_ROW_COMPARE = 1) then
      base := wdData;
    end;
    merged := Apply(cap.op, base);
    if cap.op.kind = OpWalk then
      assert WalkCount(base, cap.op.arg) = cap.op.expectCount
        "WALK count differs from acceptance order";
    end;
    assert merged = cap.op.expect "row lost or gained an update";
  end;

  -- single SRAM port: writes on odd edges, reads on even edges
  undefine read;
  read.valid := false;
  if parity = 1 then
    if wdPending then
      sram[wdRow] := wdData;
      wdPending := false;
    end;
  else
    assert !wdPending "write and read on one edge";
    BankArbitrate(read);
    if read.valid then
      read.data := sram[read.op.row];
      if read.op.kind = OpWalk then
        read.op.expectCount := WalkCount(ref[read.op.row], read.op.arg);
      end;
      ref[read.op.row] := Apply(read.op, ref[read.op.row]);
      read.op.expect := ref[read.op.row];
    end;
  end;

  if cap.valid then
    assert !wdPending "write-data flop loaded before its write";
    wdValid := true;
    wdRow := cap.op.row;
    wdData := merged;
    wdPending := true;
  end;

  if FAULT_SHORT_PIPELINE = 1 then
    cap := read;
  else
    cap := out;
    out := read;
  end;
  if !cap.valid then undefine cap; cap.valid := false; end;
  if !out.valid then undefine out; out.valid := false; end;
  parity := 1 - parity;
end;

-- ALLOCATOR CLOCK EDGE
-- The walk result is a requester in the round robin with the links, so it
-- waits a bounded time. A request of its session that wins first takes the
-- add along.
procedure AllocArbitrate(var picked: AllocStage);
var s: AllocSource;
begin
  picked.valid := false;
  s := allocRr;
  for i := 0 to 2 do
    if !picked.valid then
      if s < 2 then
        if linkReqValid[s] then
          picked.valid := true;
          picked.op.grant := true;
          picked.op.session := linkReq[s];
          picked.op.add := 0;
          if walkValid & walkSession = linkReq[s] then
            picked.op.add := walkAdd;
            walkValid := false;
            undefine walkSession;
            undefine walkAdd;
          end;
          linkReqValid[s] := false;
          undefine linkReq[s];
          allocRr := (s + 1) % 3;
        end;
      elsif walkValid then
        picked.valid := true;
        picked.op.grant := false;
        picked.op.session := walkSession;
        picked.op.add := walkAdd;
        walkValid := false;
        undefine walkSession;
        undefine walkAdd;
        allocRr := 0;
      end;
    end;
    s := (s + 1) % 3;
  end;
end;

procedure AllocEdge();
var merged: SeqRow;
    base: SeqRow;
    read: AllocStage;
    ok: boolean;
begin
  if aCap.valid then
    base := aCap.data;
    if FAULT_NO_FORWARD = 0 & aWdValid & (aWdSession = aCap.op.session | FAULT_NO_ROW_COMPARE = 1) then
      base := aWdData;
    end;
    merged := SeqApply(aCap.op, base);
    ok := SeqGrants(aCap.op, base);
    assert merged = aCap.op.expect "sequence row lost or gained an update";
    assert ok = aCap.op.expectOk "grant or refusal differs from acceptance order";
    if ok then
      assert aCap.op.expectSeq = base.next "number differs from acceptance order";
      assert Dist(merged.ws, base.next) < WINDOW "grant outside the window";
    end;
  end;

  undefine read;
  read.valid := false;
  if parity = 1 then
    if aWdPending then
      seqSram[aWdSession] := aWdData;
      aWdPending := false;
    end;
  else
    assert !aWdPending "write and read on one edge";
    AllocArbitrate(read);
    if read.valid then
      read.data := seqSram[read.op.session];
      read.op.expectOk := SeqGrants(read.op, seqRef[read.op.session]);
      if read.op.expectOk then
        read.op.expectSeq := seqRef[read.op.session].next;
      end;
      seqRef[read.op.session] := SeqApply(read.op, seqRef[read.op.session]);
      read.op.expect := seqRef[read.op.session];
    end;
  end;

  if aCap.valid then
    assert !aWdPending "write-data flop loaded before its write";
    aWdValid := true;
    aWdSession := aCap.op.session;
    aWdData := merged;
    aWdPending := true;
  end;

  if FAULT_SHORT_PIPELINE = 1 then
    aCap := read;
  else
    aCap := aOut;
    aOut := read;
  end;
  if !aCap.valid then undefine aCap; aCap.valid := false; end;
  if !aOut.valid then undefine aOut; aOut.valid := false; end;
  parity := 1 - parity;
end;

-- START
startstate "after the reset sweep"
begin
  parity := 0;

  for r: Row do
    sram[r] := 0;
    ref[r] := 0;
  end;
  undefine request;
  for s: BankSource do requestValid[s] := false; end;
  rr := 0;
  undefine out;
  out.valid := false;
  undefine cap;
  cap.valid := false;
  wdValid := false;
  undefine wdRow;
  undefine wdData;
  wdPending := false;

  for s: Session do
    seqSram[s].next := 0;
    seqSram[s].ws := 0;
  end;
  seqRef := seqSram;
  undefine linkReq;
  for l: LinkId do linkReqValid[l] := false; end;
  undefine walkSession;
  undefine walkAdd;
  walkValid := false;
  allocRr := 0;
  undefine aOut;
  aOut.valid := false;
  undefine aCap;
  aCap.valid := false;
  aWdValid := false;
  undefine aWdSession;
  undefine aWdData;
  aWdPending := false;
end;

-- BANK CYCLES
rule "bank cycle"
  UNIT = 0
==>
begin
  BankEdge();
end;

-- One new operation is raised in a cycle, and it waits for the arbiter from
-- the next one.
ruleset s: BankSource; kind: OpKind; row: Row; arg: Mask do
  rule "bank cycle with a new operation"
    UNIT = 0 & !requestValid[s]
    & ((s < RETRY_QUEUE & kind = OpMerge & arg > 0)
       | (s = RETRY_QUEUE & kind = OpSet & (arg = 1 | arg = 2))
       | (s = ALLOCATOR & kind = OpWalk & arg < ROWBITS)
       | (s = ALLOCATOR & kind = OpClear & arg = 0))
  ==>
  begin
    BankEdge();
    undefine request[s];
    request[s].kind := kind;
    request[s].row := row;
    request[s].arg := arg;
    requestValid[s] := true;
  end;
end;

-- ALLOCATOR CYCLES
rule "allocator cycle"
  UNIT = 1
==>
begin
  AllocEdge();
end;

ruleset l: LinkId; s: Session do
  rule "allocator cycle with a request"
    UNIT = 1 & !linkReqValid[l]
  ==>
  begin
    AllocEdge();
    linkReq[l] := s;
    linkReqValid[l] := true;
  end;
end;

-- A walk result never covers more than the numbers granted and not yet
-- walked, as seen in acceptance order.
ruleset s: Session; add: Add do
  rule "allocator cycle with a walk result"
    UNIT = 1 & !walkValid & add > 0 & add <= Dist(seqRef[s].ws, seqRef[s].next)
  ==>
  begin
    AllocEdge();
    walkSession := s;
    walkAdd := add;
    walkValid := true;
  end;
end;

-- PROPERTIES
invariant "window never larger than W"
  forall s: Session do Dist(seqRef[s].ws, seqRef[s].next) <= WINDOW end;

invariant "idle bank holds the rows of acceptance order"
  (!out.valid & !cap.valid & !wdPending) ->
  forall r: Row do sram[r] = ref[r] end;

invariant "idle allocator holds the rows of acceptance order"
  (!aOut.valid & !aCap.valid & !aWdPending) ->
  forall s: Session do seqSram[s] = seqRef[s] end;
