-- SIZES

const
  LANES: 2;
  ARCS: 3;          -- arcs the lanes send in one frame
  LINKS: 3;
  WORD: 2;          -- free addresses per free-list word, 8 in the design
  QUEUE: 4;         -- read-ahead queue, 16 in the design
  PUSH: 2;          -- push buffer, 8 in the design
  ACCESSES: 4;      -- token accesses between grant and decision
  SPILLS: 3;
  DIRECTORY: 1;     -- frames not yet passed, 32 in the design
  FAULT: 0;         -- seeded fault, 0 for none

type
  LaneId: scalarset(LANES);
  Addr: 0..LINKS-1;
  Pointer: 0..LINKS;               -- LINKS is the null pointer
  Half: 0..1;
  DirIndex: 0..DIRECTORY-1;

  -- The tag is held against the frame number, which the model keeps mod 2.
  Tag: enum {TagDead, TagCurrent, TagNext};

  Place: enum {InWord, InQueue, InPush, InToken, InThread, InChain, InDead,
               InDirChain, InDirDead, InSpill};
  Owner: record
    place: Place;
    index: 0..1;                   -- token half or directory entry
  end;

  TokenRow: record
    tag: Tag;
    head: Pointer;
    tail: Pointer;
  end;

  LinkWord: record
    next: Pointer;                 -- link next, or next free-list word
    other: Pointer;                -- second address of a free-list word
  end;

  AccessKind: enum {Insert, Retire, HoldRead, ListWrite};
  Access: record
    kind: AccessKind;
    lane: LaneId;
  end;

  LanePhase: enum {LaneIdle, LaneRequest, LaneWait};
  Lane: record
    phase: LanePhase;
    marker: boolean;               -- passed its end-of-frame marker
  end;

  StreamPhase: enum {StreamScan, StreamRequest, StreamWait, StreamDone};

  CompactPhase: enum {CompactIdle, CompactHold, CompactReadRequest,
                      CompactReadWait, CompactWalk, CompactWriteRequest,
                      CompactRelease, CompactWritten, CompactWriteWait};
  Outcome: enum {Create, Update, Lower, Collide};   -- Lower also marks an emitted token

  PassPhase: enum {PassIdle, PassDead, PassChain, PassDrain};

var
  -- frame control
  frame: Half;

  -- token table, one slot in each half
  row: array [Half] of TokenRow;
  queued: boolean;                 -- compaction queue and queued bit

  -- link bank
  link: array [Addr] of LinkWord;
  owner: array [Addr] of Owner;
  listHead: Pointer;
  queue: record
    count: 0..QUEUE;
    item: array [0..QUEUE-1] of Addr;
  end;
  push: record
    count: 0..PUSH;
    item: array [0..PUSH-1] of Addr;
  end;
  thread: record                   -- thread queue, one entry
    valid: boolean;
    head: Pointer;
    tail: Pointer;
    emit: boolean;
  end;
  chainHead: Pointer;
  deadHead: Pointer;

  -- lanes, hub and station
  lane: array [LaneId] of Lane;
  arcs: 0..ARCS;                   -- arcs left in this frame
  held: boolean;
  fifo: record
    count: 0..ACCESSES;
    item: array [0..ACCESSES-1] of Access;
  end;
  editing: boolean;                -- from the hold read to the list write

  stream: StreamPhase;

  -- compaction engine of the pipe
  compact: record
    phase: CompactPhase;
    tail: Pointer;
    current: Pointer;
    first: Pointer;
    previous: Pointer;
    previousNext: Pointer;
  end;

  -- pass engine of the pipe, pass control and frame directory
  pass: PassPhase;
  directory: array [DirIndex] of record
    chain: Pointer;
    dead: Pointer;
  end;
  dirOldest: DirIndex;
  dirCount: 0..DIRECTORY;

  -- spill
  spill: record
    count: 0..SPILLS;
    item: array [0..SPILLS-1] of Addr;
  end;

-- HELPERS

procedure CompactDone();
begin
  undefine compact;
  compact.phase := CompactIdle;
end;

function NextHalf(): Half;
begin
  return (frame + 1) % 2;
end;

function CurrentHalf(): Half;
begin
  return frame;
end;

function Live(h: Half; t: Tag): boolean;
begin
  return row[h].tag = t;
end;

procedure Own(a: Addr; p: Place; i: 0..1);
begin
  owner[a].place := p;
  owner[a].index := i;
end;

procedure Expect(a: Addr; p: Place; i: 0..1);
begin
  if owner[a].place != p | owner[a].index != i then
    error "link taken from a place that does not own it";
  end;
end;

procedure OwnList(head: Pointer; p: Place; i: 0..1; source: Place; sourceIndex: 0..1);
var ptr: Pointer; steps: 0..LINKS;
begin
  ptr := head;
  steps := 0;
  while ptr != LINKS do
    assert steps < LINKS "cycle in a list";
    Expect(ptr, source, sourceIndex);
    Own(ptr, p, i);
    ptr := link[ptr].next;
    steps := steps + 1;
  end;
end;

function Count(p: Place; i: 0..1): 0..LINKS;
var n: 0..LINKS;
begin
  n := 0;
  for a: Addr do
    if owner[a].place = p & owner[a].index = i then n := n + 1; end;
  end;
  return n;
end;

-- The list from head has no repeat, every link on it is owned by (p, i),
-- it reaches every link so owned, and it ends at tail if checkTail.
function ListOk(head: Pointer; tail: Pointer; checkTail: boolean; p: Place; i: 0..1): boolean;
var ptr: Pointer; last: Pointer; steps: 0..LINKS; seen: array [Addr] of boolean;
begin
  for a: Addr do seen[a] := false; end;
  ptr := head;
  last := LINKS;
  steps := 0;
  while ptr != LINKS do
    if seen[ptr] then return false; end;
    if owner[ptr].place != p | owner[ptr].index != i then return false; end;
    seen[ptr] := true;
    last := ptr;
    ptr := link[ptr].next;
    steps := steps + 1;
  end;
  if checkTail & last != tail then return false; end;
  return steps = Count(p, i);
end;

function FreeListOk(): boolean;
var ptr: Pointer; steps: 0..LINKS; seen: array [Addr] of boolean; done: boolean;
begin
  for a: Addr do seen[a] := false; end;
  ptr := listHead;
  steps := 0;
  done := (ptr = LINKS);
  while !done do
    if seen[ptr] | owner[ptr].place != InWord then return false; end;
    seen[ptr] := true;
    steps := steps + 1;
    if link[ptr].other != LINKS then
      if seen[link[ptr].other] | owner[link[ptr].other].place != InWord then return false; end;
      seen[link[ptr].other] := true;
      steps := steps + 1;
    end;
    if link[ptr].next = ptr then
      done := true;
    else
      ptr := link[ptr].next;
    end;
  end;
  return steps = Count(InWord, 0);
end;

-- FREE LIST

-- The read-ahead and the push-word write are done as soon as they are due,
-- since their cycle timing is the subject of the pipeline model.
procedure Settle();
var w: Addr;
begin
  if listHead != LINKS & queue.count <= QUEUE - WORD then
    w := listHead;
    if link[w].other != LINKS then
      Expect(link[w].other, InWord, 0);
      queue.item[queue.count] := link[w].other;
      queue.count := queue.count + 1;
      Own(link[w].other, InQueue, 0);
    end;
    Expect(w, InWord, 0);
    queue.item[queue.count] := w;
    queue.count := queue.count + 1;
    Own(w, InQueue, 0);
    listHead := (link[w].next = w ? LINKS : link[w].next);
    undefine link[w];
  end;

  if push.count = PUSH then
    w := push.item[PUSH - 1];
    link[w].other := push.item[0];
    link[w].next := (listHead = LINKS ? w : listHead);
    listHead := w;
    for i := 0 to PUSH - 1 do
      Own(push.item[i], InWord, 0);
    end;
    undefine push;
    push.count := 0;
  end;
end;

procedure Free(a: Addr);
begin
  assert push.count < PUSH "push buffer overflow";
  push.item[push.count] := a;
  push.count := push.count + 1;
  Own(a, InPush, 0);
  undefine link[a];
  Settle();
end;

procedure Allocate(h: Half; var address: Pointer);
begin
  if queue.count > 0 then
    address := queue.item[0];
    for i := 0 to QUEUE - 2 do
      if i + 1 < queue.count then queue.item[i] := queue.item[i + 1]; end;
    end;
    undefine queue.item[queue.count - 1];
    queue.count := queue.count - 1;
    Expect(address, InQueue, 0);
    Own(address, InToken, h);
    undefine link[address];
    Settle();
  else
    address := LINKS;
  end;
end;

-- START

startstate "reset"
begin
  frame := 0;
  for h: Half do
    undefine row[h];
    row[h].tag := TagDead;
  end;
  queued := false;

  -- word 0 holds links 0 and 1, word 2 holds link 2
  undefine link;
  link[0].other := 1;
  link[0].next := 2;
  link[2].other := LINKS;
  link[2].next := 2;
  for a: Addr do Own(a, InWord, 0); end;
  listHead := 0;
  undefine queue;
  queue.count := 0;
  undefine push;
  push.count := 0;
  Settle();
  undefine thread;
  thread.valid := false;
  chainHead := LINKS;
  deadHead := LINKS;

  undefine lane;
  for l: LaneId do
    lane[l].phase := LaneIdle;
    lane[l].marker := false;
  end;
  arcs := ARCS;
  held := false;
  undefine fifo;
  fifo.count := 0;
  editing := false;

  stream := StreamScan;

  undefine compact;
  compact.phase := CompactIdle;

  pass := PassIdle;
  undefine directory;
  dirOldest := 0;
  dirCount := 0;

  undefine spill;
  spill.count := 0;
end;

-- LANES

ruleset l: LaneId do
  rule "lane issues an arc"
    lane[l].phase = LaneIdle & !lane[l].marker & arcs > 0
  ==>
  begin
    lane[l].phase := LaneRequest;
    arcs := arcs - 1;
  end;

  rule "lane passes its marker"
    lane[l].phase = LaneIdle & !lane[l].marker
  ==>
  begin
    lane[l].marker := true;
  end;
end;

-- HUB

procedure Grant(k: AccessKind);
begin
  assert fifo.count < ACCESSES "access pipeline overflow";
  undefine fifo.item[fifo.count];
  fifo.item[fifo.count].kind := k;
  fifo.count := fifo.count + 1;
end;

ruleset l: LaneId do
  rule "hub grants a lane"
    lane[l].phase = LaneRequest & (!held | FAULT = 2)
  ==>
  begin
    Grant(Insert);
    fifo.item[fifo.count - 1].lane := l;
    lane[l].phase := LaneWait;
  end;
end;

rule "hub grants the streamer"
  stream = StreamRequest
==>
begin
  Grant(Retire);
  stream := StreamWait;
end;

rule "hub grants a hold"
  compact.phase = CompactHold & !held
==>
begin
  held := true;
  compact.phase := CompactReadRequest;
end;

rule "hub grants a hold read"
  compact.phase = CompactReadRequest
==>
begin
  Grant(HoldRead);
  compact.phase := CompactReadWait;
end;

rule "hub grants a list write"
  compact.phase = CompactWriteRequest
==>
begin
  Grant(ListWrite);
  compact.phase := CompactRelease;
end;

-- STATION

-- The station's compare of state and cost is left open: a live row may hold
-- the arc's state (an update, which may lower the cost) or another state.
procedure InsertAccess(l: LaneId; outcome: Outcome);
var h: Half; address: Pointer; old: Pointer;
begin
  if editing then
    error "insert acts on a token that a pipe is editing";
  end;
  if lane[l].phase != LaneWait then
    error "insert response at a lane that does not expect one";
  end;
  lane[l].phase := LaneIdle;
  h := NextHalf();

  if !Live(h, TagNext) then
    if FAULT = 3 then old := row[h].head; else old := LINKS; end;
    Allocate(h, address);
    row[h].tag := TagNext;
    row[h].head := address;
    row[h].tail := address;
    if address != LINKS then link[address].next := old; end;

  elsif outcome != Collide then
    old := row[h].head;
    Allocate(h, address);
    if address != LINKS then
      link[address].next := old;
      row[h].head := address;
      if old = LINKS then row[h].tail := address; end;
    end;
    if outcome = Lower & old != LINKS & pass != PassIdle then
      queued := true;
    end;
  end;
end;

procedure RetireAccess(emit: boolean);
var h: Half;
begin
  if stream != StreamWait then
    error "retire response at a streamer that does not expect one";
  end;
  stream := StreamDone;
  h := CurrentHalf();
  if Live(h, TagCurrent) & row[h].head != LINKS then
    thread.valid := true;
    thread.head := row[h].head;
    thread.tail := row[h].tail;
    thread.emit := emit;
    OwnList(row[h].head, InThread, 0, InToken, h);
  end;

  -- a dead row keeps stale fields, which the model leaves undefined
  undefine row[h];
  row[h].tag := TagDead;
end;

procedure HoldReadAccess();
var h: Half;
begin
  if !held then
    error "hold read of a slot that is not held";
  end;
  if compact.phase != CompactReadWait then
    error "hold read data at a pipe that does not expect it";
  end;
  h := NextHalf();
  if Live(h, TagNext) | FAULT = 4 then
    compact.current := row[h].head;
    compact.tail := row[h].tail;
    compact.first := LINKS;
    compact.previous := LINKS;
    compact.phase := CompactWalk;
    editing := true;
  else
    -- the slot was retired by a swap after it was queued
    held := false;
    CompactDone();
  end;
end;

procedure ListWriteAccess();
var h: Half;
begin
  if !editing then
    error "list write without a hold read";
  end;
  if compact.phase != CompactWriteWait & compact.phase != CompactRelease then
    error "list write response at a pipe that does not expect one";
  end;
  h := NextHalf();
  row[h].head := compact.first;
  row[h].tail := compact.previous;
  editing := false;
  if compact.phase = CompactWriteWait then
    CompactDone();
  else
    compact.phase := CompactWritten;
  end;
end;

ruleset outcome: Outcome do
  rule "station decides"
    fifo.count > 0 & !(fifo.item[0].kind = Retire & thread.valid)
    & (outcome = Create | fifo.item[0].kind = Insert & Live(NextHalf(), TagNext)
       | fifo.item[0].kind = Retire & outcome = Lower & Live(CurrentHalf(), TagCurrent))
  ==>
  var a: Access;
  begin
    a := fifo.item[0];
    for i := 0 to ACCESSES - 2 do
      if i + 1 < fifo.count then fifo.item[i] := fifo.item[i + 1]; end;
    end;
    undefine fifo.item[fifo.count - 1];
    fifo.count := fifo.count - 1;

    switch a.kind
    case Insert:
      InsertAccess(a.lane, outcome);
    case Retire:
      RetireAccess(outcome = Lower);
    case HoldRead:
      HoldReadAccess();
    case ListWrite:
      ListWriteAccess();
    end;
  end;
end;

-- STREAMER AND THREADING

rule "streamer requests a retire"
  stream = StreamScan & !thread.valid
==>
begin
  stream := StreamRequest;
end;

rule "link bank threads a list"
  thread.valid
==>
begin
  if thread.emit then
    OwnList(thread.head, InChain, 0, InThread, 0);
    link[thread.tail].next := chainHead;
    chainHead := thread.head;
  else
    OwnList(thread.head, InDead, 0, InThread, 0);
    link[thread.tail].next := deadHead;
    deadHead := thread.head;
  end;
  undefine thread;
  thread.valid := false;
end;

-- COMPACTION

rule "pipe takes a queued slot"
  compact.phase = CompactIdle & queued
==>
begin
  queued := false;
  compact.phase := CompactHold;
end;

-- A kept link after unlinked ones gets its predecessor rewritten, and the
-- last kept link gets a null next.
ruleset unlink: boolean do
  rule "pipe walks the held list"
    compact.phase = CompactWalk & (compact.current != LINKS | !unlink)
  ==>
  var a: Addr; n: Pointer;
  begin
    if compact.current = LINKS then
      if compact.previous != LINKS & compact.previousNext != LINKS then
        Expect(compact.previous, InToken, NextHalf());
        link[compact.previous].next := LINKS;
      end;
      if FAULT = 5 then held := false; end;
      compact.phase := CompactWriteRequest;
    else
      a := compact.current;
      Expect(a, InToken, NextHalf());
      n := (a = compact.tail ? LINKS : link[a].next);
      if unlink then
        Free(a);
      else
        if compact.previous != LINKS & compact.previousNext != a then
          link[compact.previous].next := a;
        end;
        if compact.first = LINKS then compact.first := a; end;
        compact.previous := a;
        compact.previousNext := n;
      end;
      compact.current := n;
    end;
  end;
end;

rule "pipe releases its hold"
  compact.phase = CompactRelease | compact.phase = CompactWritten
==>
begin
  held := false;
  if compact.phase = CompactWritten then
    CompactDone();
  else
    compact.phase := CompactWriteWait;
  end;
end;

-- PASS

rule "pass starts"
  pass = PassIdle & dirCount > 0
==>
begin
  pass := PassDead;
end;

ruleset survive: boolean do
  rule "pass walks a chain"
    (pass = PassDead | pass = PassChain) & !(survive & pass = PassDead)
  ==>
  var a: Addr; p: Pointer;
  begin
    p := (pass = PassDead ? directory[dirOldest].dead : directory[dirOldest].chain);
    if p = LINKS then
      if survive then return; end;
      pass := (pass = PassDead ? PassChain : PassDrain);
    else
      a := p;
      if pass = PassDead then
        Expect(a, InDirDead, dirOldest);
        directory[dirOldest].dead := link[a].next;
      else
        Expect(a, InDirChain, dirOldest);
        directory[dirOldest].chain := link[a].next;
      end;
      if survive then
        assert spill.count < SPILLS "spill overflow";
        spill.item[spill.count] := a;
        spill.count := spill.count + 1;
        Own(a, InSpill, 0);
      else
        Free(a);
      end;
    end;
  end;
end;

rule "pass ends"
  pass = PassDrain & spill.count = 0
==>
begin
  undefine directory[dirOldest];
  dirOldest := (dirOldest + 1) % DIRECTORY;
  dirCount := dirCount - 1;
  pass := PassIdle;
end;

-- SPILL

rule "spill releases a link after its write response"
  spill.count > 0
==>
var a: Addr;
begin
  a := spill.item[0];
  for i := 0 to SPILLS - 2 do
    if i + 1 < spill.count then spill.item[i] := spill.item[i + 1]; end;
  end;
  undefine spill.item[spill.count - 1];
  spill.count := spill.count - 1;
  Expect(a, InSpill, 0);
  Free(a);
end;

-- HALF SWAP

rule "half swap"
  forall l: LaneId do lane[l].marker & lane[l].phase = LaneIdle end
  & stream = StreamDone & !thread.valid & !held & dirCount < DIRECTORY
  & (fifo.count = 0 | FAULT = 6)
==>
var d: DirIndex;
begin
  d := (dirOldest + dirCount) % DIRECTORY;
  directory[d].chain := chainHead;
  directory[d].dead := deadHead;
  OwnList(chainHead, InDirChain, d, InChain, 0);
  OwnList(deadHead, InDirDead, d, InDead, 0);
  dirCount := dirCount + 1;
  chainHead := LINKS;
  deadHead := LINKS;

  for h: Half do
    assert row[h].tag != TagCurrent "swap with a row not read out";
    if row[h].tag = TagNext then row[h].tag := TagCurrent; end;
  end;
  frame := NextHalf();
  queued := false;
  for l: LaneId do lane[l].marker := false; end;
  arcs := ARCS;
  stream := StreamScan;
end;

-- OWNERSHIP AND DATA

invariant "free-list words hold exactly the links owned there"
  FreeListOk();

invariant "queue holds exactly the links owned there"
  queue.count = Count(InQueue, 0)
  & forall i: 0..QUEUE-1 do i < queue.count -> owner[queue.item[i]].place = InQueue end;

invariant "push buffer holds exactly the links owned there"
  push.count = Count(InPush, 0)
  & forall i: 0..PUSH-1 do i < push.count -> owner[push.item[i]].place = InPush end;

invariant "spill holds exactly the links owned there"
  spill.count = Count(InSpill, 0)
  & forall i: 0..SPILLS-1 do i < spill.count -> owner[spill.item[i]].place = InSpill end;

invariant "next-half token list is whole"
  editing
  | (Live(NextHalf(), TagNext)
       ? ListOk(row[NextHalf()].head, row[NextHalf()].tail, true, InToken, NextHalf())
       : Count(InToken, NextHalf()) = 0);

invariant "current-half token list is whole"
  Live(CurrentHalf(), TagCurrent)
    ? ListOk(row[CurrentHalf()].head, row[CurrentHalf()].tail, true, InToken, CurrentHalf())
    : Count(InToken, CurrentHalf()) = 0;

invariant "thread request holds a whole list"
  thread.valid ? ListOk(thread.head, thread.tail, true, InThread, 0) : Count(InThread, 0) = 0;

invariant "chains are whole"
  ListOk(chainHead, LINKS, false, InChain, 0) & ListOk(deadHead, LINKS, false, InDead, 0);

invariant "directory chains are whole"
  forall d: DirIndex do
    ((d + DIRECTORY - dirOldest) % DIRECTORY < dirCount)
      ? ListOk(directory[d].chain, LINKS, false, InDirChain, d)
        & ListOk(directory[d].dead, LINKS, false, InDirDead, d)
      : Count(InDirChain, d) = 0 & Count(InDirDead, d) = 0
  end;

invariant "head and tail agree"
  forall h: Half do
    row[h].tag != TagDead -> ((row[h].head = LINKS) = (row[h].tail = LINKS))
  end;

-- PROGRESS

liveness "lanes are answered" forall l: LaneId do lane[l].phase = LaneIdle end;
liveness "holds are released" !held;
liveness "frames advance" frame = 0 & stream = StreamScan;
liveness "passes end" pass = PassIdle & dirCount = 0;
liveness "spilled links come back" spill.count = 0;
