-- SIZES
const
  LINKS: 2;
  HANDLES: 3;          -- MPDUs in circulation, reused once finished
  WINDOW: 2;           -- W
  ROWBITS: 2;          -- scoreboard row width
  ROWS: 2;
  SBBITS: 4;           -- ROWS * ROWBITS, the scoreboard of the session
  SEQS: 4;             -- sequence space, the size of the scoreboard
  AMPDU_MAX: 2;        -- MPDU count limit C on both links
  ACK_SETS: 4;         -- 2 ^ AMPDU_MAX bitmaps of one A-MPDU
  RESERVE: 1;          -- slots kept back, also the largest pull answer
  SLOTS: 3;            -- RESERVE + 2
  INPUT_DEPTH: 2;      -- descriptors held at the input, also its requests in flight
  RQ_DEPTH: 2;         -- retry queue
  RETRY_LIMIT: 2;
  CREDITS: 1;          -- rty buffer
  NEAR_END: 1;         -- walk when next is this close to the window end
  OVERSIZE_LINK: 0;    -- oversize MPDUs are too long for this link only
  DISABLE: 1;          -- 0 keeps the session enabled

  -- deliberate faults, 0 in the checked model
  FAULT_REFUSAL_NOT_STICKY: 0;
  FAULT_NO_CLEAR: 0;
  FAULT_RESEND_OFFERED: 0;
  FAULT_WALK_NO_FOLLOW: 0;
  FAULT_INPUT_IGNORES_COUNT: 0;
  FAULT_INPUT_NOT_STICKY: 0;
  FAULT_OVER_UNNUMBERED: 0;
  FAULT_INPUT_NO_DRAIN: 0;
  FAULT_BUSY_IGNORES_INPUT: 0;
  FAULT_NO_HELD_PLACES: 0;

-- TYPES
type
  LinkId: 0..LINKS-1;
  Handle: scalarset(HANDLES);
  Seq: 0..SEQS-1;
  Pos: 0..SBBITS-1;
  Row: 0..ROWS-1;
  Retries: 0..RETRY_LIMIT;
  Index: 0..SLOTS-1;
  Count: 0..SLOTS;
  Age: 0..HANDLES-1;

  Entry: record
    handle: Handle;
    oversize: boolean;     -- longer than the A-MPDU limit of OVERSIZE_LINK
    numbered: boolean;     -- seq_valid
    seq: Seq;
    retries: Retries;
    exclude: array [LinkId] of boolean;
    over: boolean;         -- rty_over, only on the way to the retry queue
    retry: boolean;        -- handed by a pull, kept at the head of the queue
    asked: boolean;        -- number request of the input outstanding
    stale: boolean;        -- left from the use before the last enable
  end;

  List: record
    e: array [Index] of Entry;
    n: Count;
  end;

  ReqChan: record
    first: array [0..1] of boolean;
    n: 0..2;
  end;

  Tally: record
    own: array [Handle] of 0..15;
    uses: array [Seq] of 0..15;
    numbered: array [Handle] of boolean;
    seq: array [Handle] of Seq;
  end;

  Mode: enum { Starting, Enabled, Disabled };
  Answer: enum { Grant, Refusal, Discard };
  LinkState: enum { Free, Pulling, Building, Outstanding };
  ReportKind: enum { Bitmap, Partial, NoBlockAck };

  Link: record
    state: LinkState;
    queue: List;           -- queued slots, retries first
    ampdu: List;           -- A-MPDU being built or outstanding
    failed: List;          -- RETRY slots, oldest first
    offered: List;         -- OFFERED slots, their entries sit in the top's rty buffer
    pending: 0..2;         -- number requests outstanding
    sentFirst: boolean;
    refused: boolean;
    lastGrant: Seq;        -- last number granted into this A-MPDU
    pulled: 0..RESERVE;    -- retries received in this pull answer
  end;

-- STATE
var
  link: array [LinkId] of Link;
  req: array [LinkId] of ReqChan;
  rty: array [LinkId] of List;

  inbox: List;             -- descriptors at the input, in arrival order
  inReq: ReqChan;
  inSticky: boolean;
  inFirst: boolean;        -- the next input request goes out marked first
  unnumbered: 0..HANDLES;  -- MPDUs without a number in a link or at the input
  home: LinkId;            -- link that holds them, undefined while none is in a link
  age: array [Handle] of Age;  -- arrival order of the MPDUs in circulation

  mode: Mode;
  clearPending: array [Row] of boolean;
  next: Seq;
  ws: Seq;
  sticky: array [LinkId] of boolean;
  walkWanted: boolean;

  retryQueue: List;
  pullQueue: array [0..LINKS-1] of LinkId;
  pullCount: 0..LINKS;
  serving: boolean;
  servedLink: LinkId;
  servedCount: 0..RESERVE;

  bits: array [Pos] of boolean;
  owner: array [Pos] of Seq;   -- number that set the bit, for checking

-- ARITHMETIC
function Dist(a: Seq; b: Seq): Seq;
begin
  return (b + SEQS - a) % SEQS;
end;

function InWindow(n: Seq): boolean;
begin
  return Dist(ws, n) < Dist(ws, next);
end;

function PosOf(n: Seq): Pos;
begin
  return n % SBBITS;
end;

function RowOf(n: Seq): Row;
begin
  return (n % SBBITS) / ROWBITS;
end;

function Fits(var x: Entry; k: LinkId): boolean;
begin
  return !(x.oversize & k = OVERSIZE_LINK);
end;

-- LISTS
procedure Push(var l: List; x: Entry);
begin
  l.e[l.n] := x;
  l.n := l.n + 1;
end;

procedure RemoveAt(var l: List; i: Index);
begin
  for j: Index do
    if j >= i & j + 1 < l.n then
      l.e[j] := l.e[j + 1];
    end;
  end;
  l.n := l.n - 1;
  undefine l.e[l.n];
end;

procedure InsertAt(var l: List; i: Index; x: Entry);
begin
  for j := SLOTS - 1 to 1 by -1 do
    if j > i & j <= l.n then
      l.e[j] := l.e[j - 1];
    end;
  end;
  l.e[i] := x;
  l.n := l.n + 1;
end;

procedure ClearList(var l: List);
begin
  undefine l.e;
  l.n := 0;
end;

procedure MarkStale(var l: List);
begin
  for i: Index do
    if i < l.n then l.e[i].stale := true; end;
  end;
end;

-- CENSUS OF OWNED ENTRIES
procedure CountList(var l: List; var t: Tally);
begin
  for i: Index do
    if i < l.n then
      t.own[l.e[i].handle] := t.own[l.e[i].handle] + 1;
      if l.e[i].numbered then
        t.uses[l.e[i].seq] := t.uses[l.e[i].seq] + 1;
        t.numbered[l.e[i].handle] := true;
        t.seq[l.e[i].handle] := l.e[i].seq;
      end;
    end;
  end;
end;

-- OFFERED slots are not owners, because their entries sit in the rty buffer.
procedure Census(var t: Tally);
begin
  undefine t;
  for h: Handle do
    t.own[h] := 0;
    t.numbered[h] := false;
  end;
  for n: Seq do t.uses[n] := 0; end;
  CountList(inbox, t);
  CountList(retryQueue, t);
  for k: LinkId do
    CountList(link[k].queue, t);
    CountList(link[k].ampdu, t);
    CountList(link[k].failed, t);
    CountList(rty[k], t);
  end;
end;

function NumberLive(n: Seq): boolean;
var t: Tally;
begin
  Census(t);
  return t.uses[n] > 0;
end;

function Live(): 0..HANDLES;
var c: 0..HANDLES;
begin
  c := 0;
  for h: Handle do
    if !isundefined(age[h]) then c := c + 1; end;
  end;
  return c;
end;

function ListHasOversize(var l: List): boolean;
begin
  for i: Index do
    if i < l.n then
      if l.e[i].oversize then return true; end;
    end;
  end;
  return false;
end;

function OversizeInUse(): boolean;
begin
  if ListHasOversize(retryQueue) | ListHasOversize(inbox) then return true; end;
  for k: LinkId do
    if ListHasOversize(link[k].queue) | ListHasOversize(link[k].ampdu)
       | ListHasOversize(link[k].failed) | ListHasOversize(link[k].offered)
       | ListHasOversize(rty[k]) then
      return true;
    end;
  end;
  return false;
end;

function FreeSlots(k: LinkId): Count;
begin
  return SLOTS - link[k].queue.n - link[k].ampdu.n - link[k].failed.n - link[k].offered.n;
end;

-- Places of the retry queue kept for a link's returns: the slots by which it
-- falls short of the reserve. Handing an entry to a link below the reserve
-- turns the entry's place into one held for the link, and each entry that
-- the queue then takes from the link frees a slot and uses one.
function Held(k: LinkId): 0..RESERVE;
begin
  if FAULT_NO_HELD_PLACES = 0 & FreeSlots(k) < RESERVE then
    return RESERVE - FreeSlots(k);
  end;
  return 0;
end;

function HeldTotal(): 0..LINKS * RESERVE;
var c: 0..LINKS * RESERVE;
begin
  c := 0;
  for k: LinkId do c := c + Held(k); end;
  return c;
end;

-- A disabled session has an empty link mask, so a pull finds none of its entries.
function OldestFor(k: LinkId): Count;
begin
  if mode != Enabled then return SLOTS; end;
  for i: Index do
    if i < retryQueue.n then
      if !retryQueue.e[i].exclude[k] then return i; end;
    end;
  end;
  return SLOTS;
end;

function Busy(): boolean;
begin
  return unnumbered != 0 | ws != next | (FAULT_BUSY_IGNORES_INPUT = 0 & inbox.n > 0);
end;

-- ARRIVAL ORDER
procedure Release(h: Handle);
begin
  for g: Handle do
    if !isundefined(age[g]) then
      if age[g] > age[h] then age[g] := age[g] - 1; end;
    end;
  end;
  undefine age[h];
end;

function UnnumberedInLinks(): boolean;
begin
  for k: LinkId do
    for i: Index do
      if i < link[k].queue.n then
        if !link[k].queue.e[i].numbered then return true; end;
      end;
    end;
  end;
  return false;
end;

-- A refused descriptor still at the input picks a new home link when the
-- old one holds no unnumbered MPDU.
procedure CountDown();
begin
  unnumbered := unnumbered - 1;
  if !UnnumberedInLinks() then undefine home; end;
end;

-- Every MPDU that arrived before the one numbered must have its number already.
procedure CheckGrant(var x: Entry);
var t: Tally;
begin
  if x.stale then
    error "MPDU of an earlier use numbered in the new one";
  end;
  Census(t);
  for g: Handle do
    if !isundefined(age[g]) then
      if age[g] < age[x.handle] & !t.numbered[g] then
        error "number granted ahead of an earlier descriptor";
      end;
    end;
  end;
end;

-- SCOREBOARD
procedure SetBit(var x: Entry);
var p: Pos;
begin
  p := PosOf(x.seq);
  if x.stale then
    error "scoreboard bit set by an MPDU of an earlier use";
  end;
  assert InWindow(x.seq) "scoreboard bit set for a number outside the window";
  assert !NumberLive(x.seq) "scoreboard bit set while the MPDU is still owned";
  assert !bits[p] "scoreboard bit set twice";
  bits[p] := true;
  owner[p] := x.seq;
end;

-- ALLOCATOR
-- A requester owed refusals is refused even when the session is disabled,
-- because its builder has let go of the followers of the refused entry.
procedure Decide(var owed: boolean; first: boolean; notSticky: boolean; var a: Answer);
begin
  if first then owed := false; end;
  if owed then
    a := Refusal;
  elsif mode != Enabled then
    a := Discard;
  elsif Dist(ws, next) >= WINDOW then
    if !notSticky then owed := true; end;
    a := Refusal;
  else
    a := Grant;
  end;
end;

procedure PopRequest(var r: ReqChan; var first: boolean);
begin
  first := r.first[0];
  if r.n = 2 then r.first[0] := r.first[1]; end;
  r.n := r.n - 1;
  undefine r.first[r.n];
end;

function TakeNumber(): Seq;
var n: Seq;
begin
  n := next;
  next := (next + 1) % SEQS;
  if Dist(next, (ws + WINDOW) % SEQS) <= NEAR_END then
    walkWanted := true;
  end;
  return n;
end;

-- LINK
procedure StartBuild(k: LinkId);
begin
  link[k].state := Building;
  link[k].pending := 0;
  link[k].sentFirst := false;
  link[k].refused := false;
  undefine link[k].lastGrant;
end;

procedure CloseBuild(k: LinkId);
begin
  link[k].sentFirst := false;
  link[k].refused := false;
  undefine link[k].lastGrant;
  if link[k].ampdu.n = 0 then
    link[k].state := Free;
  else
    link[k].state := Outstanding;
  end;
end;

-- A handed retry goes behind the retries already queued, and one that still
-- needs a number also behind every retry that has one. A numbered retry
-- behind an unnumbered one deadlocks a full window, because the unnumbered
-- one is refused until the numbered one is acknowledged.
function RetryTail(k: LinkId; numbered: boolean): Index;
var t: Count;
begin
  t := 0;
  for i: Index do
    if i < link[k].queue.n then
      if link[k].queue.e[i].retry & (link[k].queue.e[i].numbered | !numbered) & t = i then
        t := t + 1;
      end;
    end;
  end;
  return t;
end;

function ReturnsUnnumbered(var x: Entry; k: LinkId): boolean;
begin
  return FAULT_OVER_UNNUMBERED = 1 & !x.numbered & !Fits(x, k);
end;

-- The entry at the builder's position can be returned, added or requested.
function CanAdvance(k: LinkId): boolean;
var p: Count;
begin
  p := link[k].pending;
  if link[k].queue.n <= p | link[k].ampdu.n + p >= AMPDU_MAX then
    return false;
  end;
  if link[k].queue.e[p].numbered then
    return !Fits(link[k].queue.e[p], k) | p = 0;
  end;
  return ReturnsUnnumbered(link[k].queue.e[p], k) | p < 2;
end;

procedure ReturnOver(k: LinkId; var x: Entry);
begin
  x.over := true;
  x.retry := false;
  Push(link[k].failed, x);
end;

procedure TakeAnswer(k: LinkId; a: Answer; n: Seq);
var x: Entry;
begin
  if link[k].state != Building | link[k].pending = 0 then
    error "grant answer with no request outstanding";
  end;
  link[k].pending := link[k].pending - 1;
  x := link[k].queue.e[0];
  switch a
  case Grant:
    if link[k].refused then
      error "grant after a refusal in one A-MPDU";
    end;
    assert !x.numbered "grant for an entry that has a number";
    CheckGrant(x);
    RemoveAt(link[k].queue, 0);
    x.numbered := true;
    x.seq := n;
    CountDown();

    -- An over-limit MPDU leaves at its grant and can finish before the next
    -- grant of the A-MPDU, so only the numbers that join are compared.
    if Fits(x, k) then
      if !isundefined(link[k].lastGrant) then
        assert Dist(link[k].lastGrant, n) > 0 & Dist(link[k].lastGrant, n) < SEQS / 2
          "numbers of one A-MPDU out of order";
      end;
      link[k].lastGrant := n;
      x.retry := false;
      Push(link[k].ampdu, x);
    else
      ReturnOver(k, x);
    end;
  case Refusal:
    link[k].refused := true;
  case Discard:
    RemoveAt(link[k].queue, 0);
    Release(x.handle);
    CountDown();
  end;
end;

-- START
startstate "stale scoreboard"
begin
  undefine link;
  undefine req;
  undefine rty;
  for k: LinkId do
    link[k].state := Free;
    ClearList(link[k].queue);
    ClearList(link[k].ampdu);
    ClearList(link[k].failed);
    ClearList(link[k].offered);
    link[k].pending := 0;
    link[k].sentFirst := false;
    link[k].refused := false;
    link[k].pulled := 0;
    req[k].n := 0;
    ClearList(rty[k]);
    sticky[k] := false;
  end;

  ClearList(inbox);
  undefine inReq;
  inReq.n := 0;
  inSticky := false;
  inFirst := false;
  unnumbered := 0;
  undefine home;
  undefine age;

  mode := Starting;
  next := 0;
  ws := 0;
  walkWanted := false;

  ClearList(retryQueue);
  undefine pullQueue;
  pullCount := 0;
  serving := false;
  undefine servedLink;
  undefine servedCount;

  -- a previous use of the session left every bit set
  for p: Pos do
    bits[p] := true;
  end;
  undefine owner;

  -- SESS_CMD enable clears every row of the session first
  for r: Row do
    clearPending[r] := FAULT_NO_CLEAR = 0;
  end;
end;

-- SESSION ENABLE AND DISABLE
ruleset r: Row do
  rule "bank accepts CLEAR"
    clearPending[r]
  ==>
  begin
    for b := 0 to ROWBITS - 1 do
      bits[r * ROWBITS + b] := false;
      undefine owner[r * ROWBITS + b];
    end;
    clearPending[r] := false;
  end;
end;

ruleset start: Seq do
  rule "sequence row written"
    mode = Starting & (forall r: Row do !clearPending[r] end)
  ==>
  begin
    next := start;
    ws := start;
    mode := Enabled;
  end;
end;

rule "session disabled"
  DISABLE = 1 & mode = Enabled
==>
begin
  mode := Disabled;
end;

-- Anything still in circulation belongs to the old use, and is marked so
-- that a number or a bit it takes in the new use stops the run.
rule "session enabled again"
  DISABLE = 1 & mode = Disabled & !Busy()
==>
begin
  MarkStale(inbox);
  MarkStale(retryQueue);
  for k: LinkId do
    MarkStale(link[k].queue);
    MarkStale(link[k].ampdu);
    MarkStale(link[k].failed);
    MarkStale(link[k].offered);
    MarkStale(rty[k]);
  end;
  for r: Row do
    clearPending[r] := FAULT_NO_CLEAR = 0;
  end;
  mode := Starting;
end;

-- DESCRIPTOR INPUT
-- Any free handle will do, the handles being symmetric. At most one
-- oversize MPDU is in circulation. After a refusal the input takes nothing
-- until its requests in flight are answered, so that its first-marked
-- request cannot clear a refusal still owed to an earlier one.
ruleset h: Handle; oversize: boolean do
  rule "descriptor arrives"
    mode = Enabled & isundefined(age[h]) & inbox.n < INPUT_DEPTH
    & !(FAULT_INPUT_NO_DRAIN = 0 & inFirst & inReq.n > 0)
    & (!oversize | !OversizeInUse())
  ==>
  var x: Entry;
  begin
    undefine x;
    x.handle := h;
    x.oversize := oversize;
    x.numbered := false;
    x.retries := 0;
    for j: LinkId do x.exclude[j] := false; end;
    x.over := false;
    x.retry := false;
    x.stale := false;
    age[h] := Live();
    if unnumbered = 0 | FAULT_INPUT_IGNORES_COUNT = 1 then
      x.asked := true;
      inReq.first[inReq.n] := inFirst;
      inReq.n := inReq.n + 1;
      inFirst := false;
    else
      x.asked := false;
      unnumbered := unnumbered + 1;
    end;
    Push(inbox, x);
  end;
end;

rule "allocator answers input request"
  inReq.n > 0
==>
var first: boolean;
    i: Count;
    a: Answer;
begin
  PopRequest(inReq, first);
  i := SLOTS;
  for j := INPUT_DEPTH - 1 to 0 by -1 do
    if j < inbox.n then
      if inbox.e[j].asked then i := j; end;
    end;
  end;
  if i = SLOTS then
    error "input answer with no request outstanding";
  end;

  Decide(inSticky, first, FAULT_INPUT_NOT_STICKY = 1, a);
  switch a
  case Grant:
    CheckGrant(inbox.e[i]);
    inbox.e[i].numbered := true;
    inbox.e[i].seq := TakeNumber();
    inbox.e[i].asked := false;
  case Refusal:
    inbox.e[i].asked := false;
    unnumbered := unnumbered + 1;
    inFirst := true;
  case Discard:
    Release(inbox.e[i].handle);
    RemoveAt(inbox, i);
  end;
end;

-- Steering keeps the link mask that the descriptor was checked with, so it
-- goes on after a disable.
ruleset k: LinkId do
  rule "input steers descriptor"
    inbox.n > 0 & !inbox.e[0].asked & FreeSlots(k) > RESERVE
    & (inbox.e[0].numbered | isundefined(home) | home = k)
  ==>
  var x: Entry;
  begin
    x := inbox.e[0];
    RemoveAt(inbox, 0);
    if !x.numbered & isundefined(home) then home := k; end;
    Push(link[k].queue, x);
  end;
end;

-- LINK: PULL
ruleset k: LinkId do
  -- An idle link pulls again only when the pull can find something, to keep
  -- the state space small. Its other pulls return END 0 and change nothing.
  rule "free link pulls"
    link[k].state = Free
    & (link[k].queue.n > 0 | OldestFor(k) < SLOTS)
  ==>
  begin
    pullQueue[pullCount] := k;
    pullCount := pullCount + 1;
    link[k].state := Pulling;
  end;
end;

-- LINK: BUILDER
ruleset k: LinkId do
  -- Steps that touch only the link are taken together.
  rule "builder advances"
    link[k].state = Building & !link[k].refused & CanAdvance(k)
  ==>
  var x: Entry;
      p: Count;
  begin
    while CanAdvance(k) do
      p := link[k].pending;
      x := link[k].queue.e[p];
      if (x.numbered & !Fits(x, k)) | ReturnsUnnumbered(x, k) then
        RemoveAt(link[k].queue, p);
        ReturnOver(k, x);
      elsif x.numbered then
        RemoveAt(link[k].queue, 0);
        x.retry := false;
        Push(link[k].ampdu, x);
      else
        req[k].first[req[k].n] := !link[k].sentFirst;
        req[k].n := req[k].n + 1;
        link[k].sentFirst := true;
        link[k].pending := link[k].pending + 1;
      end;
    end;
  end;

  rule "builder closes A-MPDU"
    link[k].state = Building & link[k].pending = 0
    & (link[k].refused | link[k].queue.n = 0 | link[k].ampdu.n = AMPDU_MAX)
  ==>
  begin
    CloseBuild(k);
  end;

  -- reachable only with the fault: an OFFERED slot sent again (R4)
  rule "builder resends offered slot"
    FAULT_RESEND_OFFERED = 1 & link[k].state = Building & !link[k].refused
    & link[k].pending = 0 & link[k].offered.n > 0 & link[k].ampdu.n < AMPDU_MAX
  ==>
  begin
    Push(link[k].ampdu, link[k].offered.e[0]);
  end;
end;

-- MAC AND RESOLVER
-- The row updates of a report are merged as it is resolved, row by row, and
-- the last one starts a walk.
ruleset k: LinkId; kind: ReportKind; acks: 0..ACK_SETS-1 do
  rule "report resolved"
    link[k].state = Outstanding
    & acks < (1 << link[k].ampdu.n)
    & (kind != NoBlockAck | acks = 0)
    & (kind != Partial | acks < (1 << (link[k].ampdu.n - 1)))
  ==>
  var x: Entry;
  begin
    for i := 0 to AMPDU_MAX - 1 do
      if i < link[k].ampdu.n then
        x := link[k].ampdu.e[i];
        if ((acks >> i) & 1) = 0 then
          x.retries := x.retries + 1;
          x.over := false;
          Push(link[k].failed, x);
        end;
      end;
    end;
    for r: Row do
      for i := 0 to AMPDU_MAX - 1 do
        if i < link[k].ampdu.n & ((acks >> i) & 1) = 1 then
          if RowOf(link[k].ampdu.e[i].seq) = r then
            link[k].ampdu.e[i].numbered := false;
            SetBit(link[k].ampdu.e[i]);
            Release(link[k].ampdu.e[i].handle);
          end;
        end;
      end;
    end;
    walkWanted := true;
    ClearList(link[k].ampdu);
    link[k].state := Free;
  end;
end;

ruleset k: LinkId do
  rule "link offers RETRY slot"
    link[k].failed.n > 0 & rty[k].n < CREDITS
  ==>
  var x: Entry;
  begin
    x := link[k].failed.e[0];
    RemoveAt(link[k].failed, 0);
    Push(rty[k], x);
    Push(link[k].offered, x);
  end;
end;

-- ALLOCATOR: LINK REQUESTS
ruleset k: LinkId do
  rule "allocator answers link request"
    req[k].n > 0
  ==>
  var first: boolean;
      a: Answer;
      n: Seq;
  begin
    PopRequest(req[k], first);
    Decide(sticky[k], first, FAULT_REFUSAL_NOT_STICKY = 1, a);
    if a = Grant then
      n := TakeNumber();
    else
      n := 0;
    end;
    TakeAnswer(k, a, n);
  end;
end;

-- A walk is taken as one step, from the read of its row to the add to ws.
-- A trigger during a walk starts another after it, so at most one walk of the
-- session is in flight.
rule "walk"
  mode != Starting & walkWanted
==>
var p: Pos;
    r: Row;
    count: 0..ROWBITS;
    stop: boolean;
begin
  walkWanted := false;
  p := PosOf(ws);
  r := RowOf(ws);
  count := 0;
  stop := false;
  for b := 0 to ROWBITS - 1 do
    if b >= p % ROWBITS & !stop then
      if bits[r * ROWBITS + b] then
        if isundefined(owner[r * ROWBITS + b]) then
          error "walk counted a stale bit";
        end;
        if owner[r * ROWBITS + b] != (ws + count) % SEQS then
          error "walk counted a bit of another number";
        end;
        bits[r * ROWBITS + b] := false;
        undefine owner[r * ROWBITS + b];
        count := count + 1;
      else
        stop := true;
      end;
    end;
  end;

  assert count <= Dist(ws, next) "window start passed next";
  ws := (ws + count) % SEQS;
  if !stop & ws != next & FAULT_WALK_NO_FOLLOW = 0 then
    walkWanted := true;
  end;
end;

-- RETRY QUEUE
procedure Drop(var x: Entry);
begin
  if x.numbered then
    SetBit(x);
    walkWanted := true;
  end;
  Release(x.handle);
end;

-- An entry from a link that has a place held uses it, whether it is stored or
-- dropped. Any other entry needs a place that is neither taken nor held.
ruleset k: LinkId do
  rule "retry queue takes rty entry"
    rty[k].n > 0 & (retryQueue.n + HeldTotal() < RQ_DEPTH | Held(k) > 0)
  ==>
  var x: Entry;
      all: boolean;
  begin
    x := rty[k].e[0];
    RemoveAt(rty[k], 0);
    if link[k].offered.n = 0 then
      error "rty credit with no OFFERED slot";
    end;
    assert link[k].offered.e[0].handle = x.handle "rty credit frees another slot";
    RemoveAt(link[k].offered, 0);

    if mode != Enabled | x.retries >= RETRY_LIMIT then
      Drop(x);
    elsif x.over then
      x.exclude[k] := true;
      x.over := false;
      all := true;
      for j: LinkId do
        if !x.exclude[j] then all := false; end;
      end;
      if all then
        Drop(x);
      else
        Push(retryQueue, x);
      end;
    else
      Push(retryQueue, x);
    end;
  end;
end;

-- A pull's scan may pass any entry, so any entry of a disabled session can
-- be dropped next.
ruleset i: Index do
  rule "retry queue drops entry of a disabled session"
    mode != Enabled & i < retryQueue.n
  ==>
  var x: Entry;
  begin
    x := retryQueue.e[i];
    RemoveAt(retryQueue, i);
    Drop(x);
  end;
end;

rule "retry queue starts a pull"
  !serving & pullCount > 0
==>
begin
  serving := true;
  servedLink := pullQueue[0];
  servedCount := 0;
  for i := 0 to LINKS - 1 do
    if i + 1 < pullCount then pullQueue[i] := pullQueue[i + 1]; end;
  end;
  pullCount := pullCount - 1;
  undefine pullQueue[pullCount];
end;

rule "retry queue hands an entry"
  serving & servedCount < RESERVE & OldestFor(servedLink) < SLOTS
  & FreeSlots(servedLink) > 0
==>
var i: Index;
    x: Entry;
begin
  if link[servedLink].state != Pulling then
    error "retry entry for a link that has not pulled";
  end;
  i := OldestFor(servedLink);
  x := retryQueue.e[i];
  RemoveAt(retryQueue, i);
  x.retry := true;
  InsertAt(link[servedLink].queue, RetryTail(servedLink, x.numbered), x);
  link[servedLink].pulled := link[servedLink].pulled + 1;
  servedCount := servedCount + 1;
end;

-- The answer is limited to the link's room, so it never waits for a slot.
rule "retry queue ends a pull"
  serving & (servedCount = RESERVE | OldestFor(servedLink) = SLOTS
             | (FAULT_NO_HELD_PLACES = 0 & FreeSlots(servedLink) = 0))
==>
var k: LinkId;
begin
  k := servedLink;
  if link[k].state != Pulling then
    error "END for a link that has not pulled";
  end;
  if servedCount != link[k].pulled then
    error "END count differs from the retries handed";
  end;
  link[k].pulled := 0;
  if link[k].queue.n > 0 then
    StartBuild(k);
  else
    link[k].state := Free;
  end;
  serving := false;
  undefine servedLink;
  undefine servedCount;
end;

-- PROPERTIES
function OwnershipHolds(): boolean;
var t: Tally;
begin
  Census(t);
  for h: Handle do
    if t.own[h] > 1 then return false; end;
  end;
  for n: Seq do
    if t.uses[n] > 1 then return false; end;
  end;
  return true;
end;

function AgesHold(): boolean;
var t: Tally;
begin
  Census(t);
  for h: Handle do
    if isundefined(age[h]) != (t.own[h] = 0) then return false; end;
    if !isundefined(age[h]) then
      if age[h] >= Live() then return false; end;
    end;
  end;
  return true;
end;

function NumbersInWindow(): boolean;
var t: Tally;
begin
  Census(t);
  for n: Seq do
    if t.uses[n] > 0 & !InWindow(n) then return false; end;
  end;
  return true;
end;

-- Numbers are compared by their distance from ws, which the window keeps
-- below W.
function NumbersFollowArrival(): boolean;
var t: Tally;
begin
  Census(t);
  for g: Handle do
    for h: Handle do
      if t.numbered[g] & t.numbered[h] & !isundefined(age[g]) & !isundefined(age[h]) then
        if age[g] < age[h] & Dist(ws, t.seq[g]) >= Dist(ws, t.seq[h]) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function ListNumbered(var l: List): boolean;
begin
  for i: Index do
    if i < l.n then
      if !l.e[i].numbered then return false; end;
    end;
  end;
  return true;
end;

function RetriesNumbered(): boolean;
begin
  if !ListNumbered(retryQueue) then return false; end;
  for k: LinkId do
    if !ListNumbered(link[k].failed) | !ListNumbered(link[k].offered)
       | !ListNumbered(rty[k]) then
      return false;
    end;
    for i: Index do
      if i < link[k].queue.n then
        if link[k].queue.e[i].retry & !link[k].queue.e[i].numbered then return false; end;
      end;
    end;
  end;
  return true;
end;

function UnnumberedCounted(): boolean;
var c: 0..HANDLES;
begin
  c := 0;
  for i: Index do
    if i < inbox.n then
      if !inbox.e[i].numbered & !inbox.e[i].asked then c := c + 1; end;
    end;
  end;
  for k: LinkId do
    for i: Index do
      if i < link[k].queue.n then
        if !link[k].queue.e[i].numbered then
          if isundefined(home) then return false; end;
          if home != k then return false; end;
          c := c + 1;
        end;
      end;
    end;
  end;
  return c = unnumbered & (isundefined(home) = !UnnumberedInLinks());
end;

function ScoreboardClean(): boolean;
var t: Tally;
begin
  if mode = Starting then return true; end;
  Census(t);
  for p: Pos do
    if bits[p] then
      if isundefined(owner[p]) then return false; end;
      if PosOf(owner[p]) != p | !InWindow(owner[p]) | t.uses[owner[p]] > 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

function Drained(): boolean;
var t: Tally;
begin
  if mode = Starting | ws != next | walkWanted | unnumbered != 0 then
    return false;
  end;
  for k: LinkId do
    if link[k].offered.n > 0 then return false; end;
  end;
  Census(t);
  for h: Handle do
    if t.own[h] > 0 then return false; end;
  end;
  return true;
end;

invariant "one owner per MPDU and one MPDU per number"
  OwnershipHolds();

invariant "arrival order kept for every MPDU in circulation"
  AgesHold();

invariant "numbers in use lie in the window"
  NumbersInWindow();

invariant "window never larger than W"
  Dist(ws, next) <= WINDOW;

invariant "numbers follow the arrival order"
  NumbersFollowArrival();

invariant "every retry has a number"
  RetriesNumbered();

invariant "unnumbered MPDUs counted and held by the home link"
  UnnumberedCounted();

invariant "scoreboard holds only finished numbers of the window"
  ScoreboardClean();

invariant "places taken and held fit in the retry queue"
  retryQueue.n + HeldTotal() <= RQ_DEPTH;

liveness "every MPDU finishes and the window catches up"
  Drained();
