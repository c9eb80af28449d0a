-- SIZES

const
  LANES: 2;
  LINKS: 3;
  WORD: 2;          -- free addresses per free-list word, 8 in the design
  QUEUE: 4;         -- read-ahead queue, 16 in the design
  PUSH: 2;          -- push buffer, 8 in the design
  FAULT: 0;         -- seeded fault, 0 for none

type
  LaneId: 0..LANES-1;
  Addr: 0..LINKS-1;
  Pointer: 0..LINKS;               -- LINKS is the null pointer

  Place: enum {InWord, InQueue, InPush, InToken, InPipe};

  TokenRow: record
    live: boolean;
    head: Pointer;
    tail: Pointer;
  end;

  LinkWord: record
    next: Pointer;                 -- link next, or next free-list word
    other: Pointer;                -- second address of a free-list word
  end;

  AccessKind: enum {Insert, HoldRead, ListWrite};
  Stage: record
    valid: boolean;
    kind: AccessKind;
    lane: LaneId;
    reserved: Pointer;             -- queue head reserved at edge 2
    data: TokenRow;                -- row latched by the bank at edge 2
    wrote: boolean;                -- result register holds a row write
    beforeHold: boolean;           -- granted no later than the hold
  end;

  Grant: enum {GrantNone, GrantLane0, GrantLane1, GrantPipe};
  Outcome: enum {Update, Lower, Collide};

  PipePhase: enum {PipeIdle, PipeHold, PipeReadRequest, PipeReadWait,
                   PipeWalk, PipeWalkWait, PipeJudge, PipeRewrite,
                   PipeEnd, PipeWriteRequest, PipeWriteWait};

var
  row: TokenRow;
  queued: boolean;                 -- compaction queue and queued bit

  link: array [Addr] of LinkWord;
  owner: array [Addr] of Place;
  listHead: Pointer;
  headRead: boolean;               -- head-word read data due this cycle
  headReadAddr: Addr;
  queue: record
    count: 0..QUEUE;
    item: array [0..QUEUE-1] of Addr;
  end;
  push: record
    count: 0..PUSH;
    item: array [0..PUSH-1] of Addr;
  end;

  request: array [LaneId] of boolean;     -- lane request registers
  held: boolean;
  s1: Stage;                       -- out station
  s2: Stage;                       -- stage 2 register
  s3: Stage;                       -- result register
  editing: boolean;                -- from the hold read to the list write

  pipe: record
    phase: PipePhase;
    request: boolean;              -- token access waiting for a grant
    tail: Pointer;
    current: Pointer;
    currentNext: Pointer;
    first: Pointer;
    previous: Pointer;
    previousNext: Pointer;
    readDue: boolean;              -- walk read data due this cycle
  end;

-- HELPERS

procedure Empty(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

function Count(p: Place): 0..LINKS;
var n: 0..LINKS;
begin
  n := 0;
  for a: Addr do
    if owner[a] = p then n := n + 1; end;
  end;
  return n;
end;

function ListOk(): boolean;
var ptr: Pointer; last: Pointer; steps: 0..LINKS; seen: array [Addr] of boolean;
begin
  if !row.live then return Count(InToken) = 0; end;
  if (row.head = LINKS) != (row.tail = LINKS) then return false; end;
  for a: Addr do seen[a] := false; end;
  ptr := row.head;
  last := LINKS;
  steps := 0;
  while ptr != LINKS do
    if seen[ptr] | owner[ptr] != InToken then return false; end;
    seen[ptr] := true;
    last := ptr;
    ptr := link[ptr].next;
    steps := steps + 1;
  end;
  return last = row.tail & steps = Count(InToken);
end;

function FreeListOk(): boolean;
var ptr: Pointer; steps: 0..LINKS; seen: array [Addr] of boolean; done: boolean;
begin
  for a: Addr do seen[a] := false; end;
  ptr := listHead;
  steps := 0;
  done := (ptr = LINKS);
  while !done do
    if seen[ptr] | owner[ptr] != InWord then return false; end;
    seen[ptr] := true;
    steps := steps + 1;
    if link[ptr].other != LINKS then
      if seen[link[ptr].other] | owner[link[ptr].other] != InWord then return false; end;
      seen[link[ptr].other] := true;
      steps := steps + 1;
    end;
    if link[ptr].next = ptr then
      done := true;
    else
      ptr := link[ptr].next;
    end;
  end;
  return steps = Count(InWord);
end;

procedure QueueAdd(a: Addr);
begin
  assert owner[a] = InWord "queued address not in a free-list word";
  assert queue.count < QUEUE "read-ahead queue overflow";
  queue.item[queue.count] := a;
  queue.count := queue.count + 1;
  owner[a] := InQueue;
end;

procedure QueuePop();
begin
  for i := 0 to QUEUE - 2 do
    if i + 1 < queue.count then queue.item[i] := queue.item[i + 1]; end;
  end;
  undefine queue.item[queue.count - 1];
  queue.count := queue.count - 1;
end;

-- START

startstate "reset"
begin
  undefine row;
  row.live := false;
  queued := false;

  -- word 0 holds links 0 and 1, word 2 holds link 2
  undefine link;
  link[0].other := 1;
  link[0].next := 2;
  link[2].other := LINKS;
  link[2].next := 2;
  for a: Addr do owner[a] := InWord; end;
  listHead := 0;
  headRead := false;
  undefine headReadAddr;
  undefine queue;
  queue.count := 0;
  undefine push;
  push.count := 0;

  for l: LaneId do request[l] := false; end;
  held := false;
  Empty(s1);
  Empty(s2);
  Empty(s3);
  editing := false;

  undefine pipe;
  pipe.phase := PipeIdle;
  pipe.request := false;
  pipe.readDue := false;
end;

-- CYCLE

-- One rule is one clock cycle. The parameters are the hub's grant, the
-- station's compare result, the pipe's judgement and the lanes' new arcs.
ruleset grant: Grant; outcome: Outcome; unlink: boolean; arc0: boolean; arc1: boolean do
  rule "cycle"
    (grant != GrantLane0 | request[0] & (!held | FAULT = 2))
    & (grant != GrantLane1 | request[1] & (!held | FAULT = 2))
    & (grant != GrantPipe | pipe.request)
    & (outcome = Update | s2.valid & s2.kind = Insert & row.live)
    & (!unlink | pipe.readDue | pipe.phase = PipeJudge)
    & (!arc0 | !request[0] | grant = GrantLane0)
    & (!arc1 | !request[1] | grant = GrantLane1)
  ==>
  var data: TokenRow; latched: TokenRow; next1: Stage; busy: boolean;
      w: Addr; readWord: Pointer; reserve: Pointer; holdGrant: boolean; release: boolean;
  begin
    latched := row;
    busy := false;
    release := false;

    -- cycle 3 at the station
    if s2.valid then
      if s3.valid & s3.wrote & FAULT != 1 then
        data := s3.data;
      else
        data := s2.data;
      end;
      s2.wrote := false;

      switch s2.kind
      case Insert:
        if editing then
          error "insert acts on a token that the pipe is editing";
        end;
        if !data.live | outcome != Collide then
          if s2.reserved != LINKS then
            w := s2.reserved;
            assert queue.count > 0 & queue.item[0] = w "reserved address left the queue";
            QueuePop();
            owner[w] := InToken;
            undefine link[w];
            link[w].next := (data.live ? data.head : LINKS);
            busy := true;
            if data.live & data.head != LINKS & outcome = Lower then
              queued := true;
            end;
            if !data.live | data.head = LINKS then data.tail := w; end;
            data.head := w;
          elsif !data.live then
            data.head := LINKS;
            data.tail := LINKS;
          end;
          data.live := true;
          row := data;
          s2.data := data;
          s2.wrote := true;
        end;

      case HoldRead:
        assert held "hold read of a slot that is not held";
        assert !s1.valid | !s1.beforeHold "hold read passes an insert granted before the hold";
        assert pipe.phase = PipeReadWait "hold read data at a pipe that does not expect it";
        pipe.current := data.head;
        pipe.tail := data.tail;
        pipe.first := LINKS;
        pipe.previous := LINKS;
        undefine pipe.previousNext;
        pipe.phase := PipeWalk;
        editing := true;

      case ListWrite:
        assert editing "list write without a hold read";
        data.head := pipe.first;
        data.tail := pipe.previous;
        row := data;
        s2.data := data;
        s2.wrote := true;
        editing := false;
        pipe.phase := PipeIdle;
        undefine pipe.tail;
        undefine pipe.current;
        undefine pipe.currentNext;
        undefine pipe.first;
        undefine pipe.previous;
        undefine pipe.previousNext;
      end;
    end;

    -- an insert in the out station reserves the queue head at this edge
    reserve := (queue.count > 0 ? queue.item[0] : LINKS);

    -- head-word read data returns
    readWord := LINKS;
    if headRead then
      readWord := headReadAddr;
      headRead := false;
      undefine headReadAddr;
    end;

    -- pipe walk data returns
    if pipe.readDue then
      pipe.readDue := false;
      pipe.currentNext := (pipe.current = pipe.tail ? LINKS : link[pipe.current].next);
      pipe.phase := PipeJudge;
    end;

    -- pipe judges a link, and frees it into the push buffer
    if pipe.phase = PipeJudge then
      if unlink then
        if push.count < PUSH then
          assert owner[pipe.current] = InToken "unlinked link not on the list";
          push.item[push.count] := pipe.current;
          push.count := push.count + 1;
          owner[pipe.current] := InPush;
          undefine link[pipe.current];
          pipe.current := pipe.currentNext;
          undefine pipe.currentNext;
          pipe.phase := PipeWalk;
        end;
      else
        if pipe.first = LINKS then pipe.first := pipe.current; end;
        if pipe.previous != LINKS & pipe.previousNext != pipe.current then
          pipe.phase := PipeRewrite;
        else
          pipe.previous := pipe.current;
          pipe.previousNext := pipe.currentNext;
          pipe.current := pipe.currentNext;
          undefine pipe.currentNext;
          pipe.phase := PipeWalk;
        end;
      end;
    end;
    if pipe.phase = PipeWalk & pipe.current = LINKS then
      pipe.phase := PipeEnd;
    end;

    -- the link RAM serves one operation besides an insert
    if !busy & queue.count = 0 & listHead != LINKS & (readWord = LINKS | FAULT = 7) then
      headRead := true;
      headReadAddr := listHead;
      busy := true;
    end;
    if !busy & pipe.phase = PipeWalk then
      pipe.readDue := true;
      pipe.phase := PipeWalkWait;
      busy := true;
    elsif !busy & pipe.phase = PipeRewrite then
      assert owner[pipe.previous] = InToken "rewrite of a link not on the list";
      link[pipe.previous].next := pipe.current;
      pipe.previous := pipe.current;
      pipe.previousNext := pipe.currentNext;
      pipe.current := pipe.currentNext;
      undefine pipe.currentNext;
      pipe.phase := PipeWalk;
      busy := true;
    elsif !busy & pipe.phase = PipeEnd then
      if pipe.previous != LINKS & pipe.previousNext != LINKS then
        assert owner[pipe.previous] = InToken "rewrite of a link not on the list";
        link[pipe.previous].next := LINKS;
        pipe.previousNext := LINKS;
        busy := true;
      end;
      pipe.phase := PipeWriteRequest;
      pipe.request := true;
    end;
    if !busy & queue.count <= QUEUE - WORD & listHead != LINKS
       & (readWord = LINKS | FAULT = 7) then
      headRead := true;
      headReadAddr := listHead;
      busy := true;
    end;
    if !busy & push.count = PUSH & (readWord = LINKS | FAULT = 7) then
      w := push.item[PUSH - 1];
      link[w].other := push.item[0];
      link[w].next := (listHead = LINKS ? w : listHead);
      listHead := w;
      for i := 0 to PUSH - 1 do owner[push.item[i]] := InWord; end;
      undefine push;
      push.count := 0;
      busy := true;
    end;

    -- the returned head word joins the queue
    if readWord != LINKS then
      if link[readWord].other != LINKS then QueueAdd(link[readWord].other); end;
      QueueAdd(readWord);
      if listHead = readWord then
        listHead := (link[readWord].next = readWord ? LINKS : link[readWord].next);
      end;
      undefine link[readWord];
    end;

    -- hub
    undefine next1;
    next1.valid := false;
    holdGrant := pipe.phase = PipeHold & !held;
    switch grant
    case GrantLane0, GrantLane1:
      next1.valid := true;
      next1.kind := Insert;
      next1.lane := (grant = GrantLane0 ? 0 : 1);
      next1.beforeHold := holdGrant;
      request[next1.lane] := false;
    case GrantPipe:
      next1.valid := true;
      next1.kind := (pipe.phase = PipeReadRequest ? HoldRead : ListWrite);
      next1.beforeHold := false;
      pipe.request := false;
      if next1.kind = HoldRead then
        pipe.phase := PipeReadWait;
      else
        pipe.phase := PipeWriteWait;
        release := true;
      end;
    end;
    if holdGrant then
      if s1.valid & s1.kind = Insert then s1.beforeHold := true; end;
      if s2.valid & s2.kind = Insert then s2.beforeHold := true; end;
      pipe.phase := PipeReadRequest;
      pipe.request := true;
    end;
    if pipe.phase = PipeIdle & queued then
      queued := false;
      pipe.phase := PipeHold;
    end;

    -- registers at the clock edge
    if holdGrant then held := true; end;
    if release | (FAULT = 5 & pipe.phase = PipeWriteRequest) then held := false; end;
    if s2.valid & s2.wrote then s3 := s2; else Empty(s3); end;
    if s1.valid then
      s2 := s1;
      s2.data := latched;
      if s1.kind = Insert then s2.reserved := reserve; end;
    else
      Empty(s2);
    end;
    s1 := next1;
    if arc0 then request[0] := true; end;
    if arc1 then request[1] := true; end;
  end;
end;

-- OWNERSHIP AND DATA

invariant "free-list words hold exactly the links owned there"
  FreeListOk();

invariant "queue holds exactly the links owned there"
  queue.count = Count(InQueue)
  & forall i: 0..QUEUE-1 do i < queue.count -> owner[queue.item[i]] = InQueue end;

invariant "push buffer holds exactly the links owned there"
  push.count = Count(InPush)
  & forall i: 0..PUSH-1 do i < push.count -> owner[push.item[i]] = InPush end;

invariant "token list is whole"
  editing | ListOk();

-- PROGRESS

liveness "lanes are granted" !request[0] & !request[1];
liveness "holds are released" !held & pipe.phase = PipeIdle;

-- REACH

cover "a pipe edits a list" editing & push.count > 0;
cover "an insert waits on a hold" held & (request[0] | request[1]);
cover "back-to-back inserts" s2.valid & s3.valid & s2.kind = Insert & s3.kind = Insert;
cover "a free-list word is read and written" listHead != LINKS & Count(InPush) = 0 & Count(InToken) = 0 & queue.count > 0;
