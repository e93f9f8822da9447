-- SIZES
const
  WALKS: 2;
  QUEUE_DEPTH: 2;
  BATCH_DEPTH: 1;
  SETS: 2;
  PIPELINE_DEPTH: 2;
  SYNCS_OUTSTANDING: 2;
  SYNC_NUMBERS: 3;

-- RULE SELECTION
  -- an EA invalidation with RIC 1 or 2 may cover every walk of its process
  MARK_EA_DIRECTORY_BY_PROCESS: true;
  -- the splinter flag is set by a splintering fill in its issue slot
  SPLINTER_SET_IN_ISSUE_SLOT: true;
  -- the splinter flag is cleared by an all-scope TLB clear in its issue slot
  SPLINTER_CLEAR_IN_ISSUE_SLOT: true;
  -- a walk that starts at the edge an invalidation enters the queue is compared with it
  START_SEES_ARRIVAL: true;
  -- a marked walk holds back only the syncs up to its stamp
  MARKS_STAMPED: true;
  -- every internal step is followed by a partition invalidation, and walks restart but never retire
  STREAM: false;
  -- memory changes are watched
  WATCHING: true;
  -- every sync can still be acknowledged from every state; too slow for the full run
  CHECK_LIVENESS: false;

type
  WalkId: scalarset(WALKS);
  Context: 0..1;                  -- 0 is LPID 0 PID 0 with large guest pages, 1 is LPID 0 PID 1
  Address: 0..1;
  Path: 0..2;                     -- context 0 address 0, context 1 address 0, context 1 address 1
  Lpid: 0..1;
  SetIndex: 0..SETS-1;
  BatchId: 0..1;
  SyncNumber: 0..SYNC_NUMBERS-1;
  Ric: 0..2;
  Code: 0..29;
  QueueCount: 0..QUEUE_DEPTH;
  QueueIndex: 0..QUEUE_DEPTH-1;
  StagingCount: 0..BATCH_DEPTH;
  StagingIndex: 0..BATCH_DEPTH-1;
  PipelineCount: 0..PIPELINE_DEPTH;
  PipelineIndex: 0..PIPELINE_DEPTH-1;

  Scope: enum { SCOPE_EA, SCOPE_EA_HOST, SCOPE_PROCESS, SCOPE_PARTITION, SCOPE_ALL };

  Invalidation: record
    scope: Scope;
    ric: Ric;
    lpid: Lpid;
    context: Context;
    address: Address;
    stamp: SyncNumber;
  end;

  MessageKind: enum { MESSAGE_INVALIDATION, MESSAGE_SYNC };

  Message: record
    kind: MessageKind;
    invalidation: Invalidation;
    number: SyncNumber;
  end;

  BatchEntry: record
    lpid: Lpid;
    anyProcess: boolean;
    context: Context;
    tlb: boolean;
    pwc: boolean;
    table: boolean;
    stamp: SyncNumber;
  end;

  BatchState: enum { BATCH_FREE, BATCH_WAITING, BATCH_SWEEPING, BATCH_DRAINING };

  BatchSet: record
    state: BatchState;
    next: SetIndex;
    count: StagingCount;
    entry: array[StagingIndex] of BatchEntry;
  end;

  -- TLB entries of the three paths, guest page-walk cache of each context, host
  -- page-walk cache, process-table cache of each context
  CacheEntry: 0..7;

  OperationKind: enum { OP_LOOKUP, OP_FILL, OP_EA_CLEAR, OP_ALL_CLEAR, OP_SWEEP_READ };

  Operation: record
    kind: OperationKind;
    walk: WalkId;
    entry: CacheEntry;            -- entry filled; entry 0 is a splinter
    stale: boolean;               -- fill made from a walk that read the watched object early
    batch: BatchId;
    set: SetIndex;
    context: Context;
    address: Address;
    tlb: boolean;
    pwc: boolean;
    table: boolean;
    stamp: SyncNumber;
  end;

  Walk: record
    live: boolean;
    path: Path;
    read: boolean;                -- has read the watched object
    stale: boolean;               -- read it before its change
    waiting: boolean;             -- lookup issued, response due
    marked: boolean;
    mark: SyncNumber;
    atArrival: boolean;           -- started at the edge of the watched arrival
  end;

  Object: enum { HOST_LEAF, HOST_DIRECTORY, PROCESS_TABLE_0, PROCESS_TABLE_1,
                 DIRECTORY_0, DIRECTORY_1, LEAF_0, LEAF_1_0, LEAF_1_1 };

  WatchState: enum { WATCH_IDLE, WATCH_CHANGED, WATCH_CHOOSING, WATCH_SENT };

var
  -- SNOOP QUEUE AND BATCHES
  queue: array[QueueIndex] of Message;
  queueCount: QueueCount;
  staging: array[StagingIndex] of BatchEntry;
  stagingCount: StagingCount;
  batch: array[BatchId] of BatchSet;

  -- PIPELINE IN ISSUE ORDER
  pipeline: array[PipelineIndex] of Operation;
  pipelineCount: PipelineCount;

  -- CACHES: ONLY VALID COPIES OF THE WATCHED OBJECT READ BEFORE ITS CHANGE
  staleCopy: array[CacheEntry] of boolean;
  splintered: boolean;            -- a splinter of the large page is valid
  splinter: boolean;              -- splinter flag of the small bank

  -- WALK TRACKER
  walk: array[WalkId] of Walk;

  -- SYNCS, NUMBERED FROM THE OLDEST OUTSTANDING
  nextSync: SyncNumber;
  syncWaiting: boolean;
  syncNumber: SyncNumber;

  -- WATCHED CHANGE
  watch: WatchState;
  watched: Object;
  watchStamp: SyncNumber;

-- PATHS AND CACHE ENTRIES
function PathContext(p: Path): Context;
begin
  if p = 0 then return 0; else return 1; end;
end;

function PathAddress(p: Path): Address;
begin
  if p = 2 then return 1; else return 0; end;
end;

-- the guest page-walk cache row is read with set 1, the host row with set 0, and
-- process-table tag s with set s
function EntrySet(e: CacheEntry): SetIndex;
begin
  switch e
  case 0, 1, 5, 6: return 0;
  else return 1;
  end;
end;

function EntryContext(e: CacheEntry): Context;
begin
  switch e
  case 0, 3, 5, 6: return 0;
  else return 1;
  end;
end;

function IsTlbEntry(e: CacheEntry): boolean;
begin
  return e <= 2;
end;

-- SYNC NUMBER ORDER
function Age(number: SyncNumber): SyncNumber;
begin
  return (nextSync - number + SYNC_NUMBERS) % SYNC_NUMBERS;
end;

function NotNewer(number: SyncNumber; reference: SyncNumber): boolean;
begin
  return Age(number) >= Age(reference);
end;

function Older(number: SyncNumber; reference: SyncNumber): boolean;
begin
  return Age(number) > Age(reference);
end;

-- OBJECTS
function OnPath(o: Object; p: Path): boolean;
begin
  switch o
  case HOST_LEAF, HOST_DIRECTORY: return true;
  case PROCESS_TABLE_0, DIRECTORY_0, LEAF_0: return p = 0;
  case PROCESS_TABLE_1, DIRECTORY_1: return p != 0;
  case LEAF_1_0: return p = 1;
  case LEAF_1_1: return p = 2;
  end;
  return false;
end;

-- leaves are read from memory and held in the TLB; a TLB entry holds the host leaf too
function InTlb(o: Object): boolean;
begin
  switch o
  case HOST_LEAF, LEAF_0, LEAF_1_0, LEAF_1_1: return true;
  else return false;
  end;
end;

-- the copy of an object that a walk on path p reads or fills
function CopyEntry(o: Object; p: Path): CacheEntry;
begin
  switch o
  case HOST_LEAF, LEAF_0, LEAF_1_0, LEAF_1_1: return p;
  case DIRECTORY_0: return 3;
  case DIRECTORY_1: return 4;
  case HOST_DIRECTORY: return 5;
  case PROCESS_TABLE_0: return 6;
  case PROCESS_TABLE_1: return 7;
  end;
  return 0;
end;

function IsCopy(o: Object; e: CacheEntry): boolean;
begin
  return exists p: Path do OnPath(o, p) & CopyEntry(o, p) = e end;
end;

procedure ClearStale();
begin
  for e: CacheEntry do staleCopy[e] := false; end;
  for w: WalkId do
    walk[w].read := false;
    walk[w].stale := false;
  end;
  for k: PipelineIndex do
    if k < pipelineCount then
      if pipeline[k].kind = OP_FILL then
        pipeline[k].stale := false;
      end;
    end;
  end;
end;

-- INVALIDATIONS
function Decode(code: Code): Invalidation;
var i: Invalidation;
begin
  undefine i;
  i.ric := code % 3;
  i.lpid := 0;
  i.context := 0;
  i.address := 0;
  if code < 9 then
    i.scope := SCOPE_EA;
    i.context := PathContext(code / 3);
    i.address := PathAddress(code / 3);
  elsif code < 15 then
    i.scope := SCOPE_EA_HOST;
    i.lpid := (code - 9) / 3;
  elsif code < 21 then
    i.scope := SCOPE_PROCESS;
    i.context := (code - 15) / 3;
  elsif code < 27 then
    i.scope := SCOPE_PARTITION;
    i.lpid := (code - 21) / 3;
  else
    i.scope := SCOPE_ALL;
  end;
  return i;
end;

-- What the operating system may send after changing an object. Partition and all scopes
-- are offered with the narrowest RIC only, and an EA invalidation for a table entry of
-- context 1 names address 0 only.
function Legal(o: Object; i: Invalidation): boolean;
var leafRic: boolean; directoryRic: boolean; guest: boolean;
begin
  leafRic := i.ric != 1;
  directoryRic := i.ric != 0;
  if i.scope = SCOPE_ALL | (i.scope = SCOPE_PARTITION & i.lpid = 0) then
    switch o
    case HOST_LEAF, LEAF_0, LEAF_1_0, LEAF_1_1: return i.ric = 0;
    case HOST_DIRECTORY, DIRECTORY_0, DIRECTORY_1: return i.ric = 1;
    else return i.ric = 2;
    end;
  end;
  guest := i.scope = SCOPE_EA | i.scope = SCOPE_PROCESS;
  switch o
  case HOST_LEAF: return i.scope = SCOPE_EA_HOST & i.lpid = 0 & leafRic;
  case HOST_DIRECTORY: return i.scope = SCOPE_EA_HOST & i.lpid = 0 & directoryRic;
  case PROCESS_TABLE_0: return guest & i.context = 0 & i.ric = 2;
  case PROCESS_TABLE_1: return guest & i.context = 1 & i.address = 0 & i.ric = 2;
  case DIRECTORY_0: return guest & i.context = 0 & directoryRic;
  case DIRECTORY_1: return guest & i.context = 1 & i.address = 0 & directoryRic;
  case LEAF_0: return guest & i.context = 0 & leafRic;
  case LEAF_1_0: return guest & i.context = 1 & leafRic & (i.scope = SCOPE_PROCESS | i.address = 0);
  case LEAF_1_1: return guest & i.context = 1 & leafRic & (i.scope = SCOPE_PROCESS | i.address = 1);
  end;
  return false;
end;

-- every walk is on LPID 0; the large page of context 0 holds both addresses
function MayCover(i: Invalidation; p: Path): boolean;
begin
  switch i.scope
  case SCOPE_ALL: return true;
  case SCOPE_EA_HOST, SCOPE_PARTITION: return i.lpid = 0;
  case SCOPE_PROCESS: return i.context = PathContext(p);
  case SCOPE_EA:
    if MARK_EA_DIRECTORY_BY_PROCESS & i.ric != 0 then
      return i.context = PathContext(p);
    end;
    return i.context = PathContext(p) & (i.context = 0 | i.address = PathAddress(p));
  end;
  return false;
end;

function BatchCovers(e: BatchEntry; p: Path): boolean;
begin
  return e.lpid = 0 & (e.anyProcess | e.context = PathContext(p));
end;

function IsClear(op: Operation): boolean;
begin
  return op.kind = OP_ALL_CLEAR | op.kind = OP_EA_CLEAR;
end;

function OperationCovers(op: Operation; p: Path): boolean;
begin
  switch op.kind
  case OP_ALL_CLEAR: return true;
  case OP_EA_CLEAR: return op.context = PathContext(p) & (op.context = 0 | op.address = PathAddress(p));
  else return false;
  end;
end;

-- WALK MARKS
procedure MarkOnArrival(i: Invalidation);
begin
  for w: WalkId do
    if walk[w].live & !walk[w].marked then
      if MayCover(i, walk[w].path) then
        walk[w].marked := true;
        walk[w].mark := i.stamp;
      end;
    end;
  end;
end;

procedure Consider(var found: boolean; var oldest: SyncNumber; stamp: SyncNumber);
begin
  if !found then
    found := true;
    oldest := stamp;
  elsif Older(stamp, oldest) then
    oldest := stamp;
  end;
end;

procedure StartWalk(w: WalkId; p: Path; skipNewest: boolean);
var found: boolean; oldest: SyncNumber;
begin
  found := false;
  undefine oldest;
  for q: QueueIndex do
    if q < queueCount & !(skipNewest & q = queueCount - 1) then
      if queue[q].kind = MESSAGE_INVALIDATION then
        if MayCover(queue[q].invalidation, p) then
          Consider(found, oldest, queue[q].invalidation.stamp);
        end;
      end;
    end;
  end;
  for s: StagingIndex do
    if s < stagingCount then
      if BatchCovers(staging[s], p) then
        Consider(found, oldest, staging[s].stamp);
      end;
    end;
  end;
  for b: BatchId do
    for s: StagingIndex do
      if s < batch[b].count then
        if BatchCovers(batch[b].entry[s], p) then
          Consider(found, oldest, batch[b].entry[s].stamp);
        end;
      end;
    end;
  end;
  for k: PipelineIndex do
    if k < pipelineCount then
      if IsClear(pipeline[k]) then
        if OperationCovers(pipeline[k], p) then
          Consider(found, oldest, pipeline[k].stamp);
        end;
      end;
    end;
  end;

  assert !walk[w].waiting "walk restarted with its lookup outstanding";
  undefine walk[w];
  walk[w].live := true;
  walk[w].path := p;
  walk[w].read := false;
  walk[w].stale := false;
  walk[w].waiting := false;
  walk[w].atArrival := false;
  walk[w].marked := found;
  if found then
    walk[w].mark := oldest;
  end;
end;

procedure RetireWalk(w: WalkId);
begin
  assert !walk[w].waiting "walk retired with its lookup outstanding";
  undefine walk[w];
  walk[w].live := false;
  walk[w].read := false;
  walk[w].stale := false;
  walk[w].waiting := false;
  walk[w].atArrival := false;
  walk[w].marked := false;
end;

-- QUEUE
procedure Arrive(i: Invalidation);
begin
  assert queueCount < QUEUE_DEPTH "snoop accepted while the queue is full";
  queue[queueCount].kind := MESSAGE_INVALIDATION;
  queue[queueCount].invalidation := i;
  queue[queueCount].invalidation.stamp := nextSync;
  undefine queue[queueCount].number;
  queueCount := queueCount + 1;
  MarkOnArrival(queue[queueCount - 1].invalidation);
end;

procedure Pop();
begin
  for q: QueueIndex do
    if q + 1 < queueCount then
      queue[q] := queue[q + 1];
    end;
  end;
  queueCount := queueCount - 1;
  undefine queue[queueCount];
end;

function SyncsOutstanding(): 0..QUEUE_DEPTH + 1;
var n: 0..QUEUE_DEPTH + 1;
begin
  n := 0;
  if syncWaiting then n := n + 1; end;
  for q: QueueIndex do
    if q < queueCount then
      if queue[q].kind = MESSAGE_SYNC then n := n + 1; end;
    end;
  end;
  return n;
end;

-- DECODE AT THE QUEUE HEAD
function NeedsSlot(i: Invalidation): boolean;
begin
  return i.scope = SCOPE_ALL | (i.scope = SCOPE_EA & i.ric != 1);
end;

function NeedsBatch(i: Invalidation): boolean;
begin
  switch i.scope
  case SCOPE_ALL: return false;
  case SCOPE_EA: return i.ric != 0 | (i.context = 0 & splinter);
  else return true;
  end;
end;

function BatchFor(i: Invalidation): BatchEntry;
var e: BatchEntry;
begin
  e.lpid := i.lpid;
  e.stamp := i.stamp;
  e.tlb := i.ric != 1;
  e.pwc := i.ric != 0;
  e.table := i.ric = 2;
  switch i.scope
  case SCOPE_EA:
    -- the splinter entry and the page-walk cache entry share one entry here
    e.anyProcess := false;
    e.context := i.context;
    e.tlb := i.ric != 1 & i.context = 0 & splinter;
  case SCOPE_PROCESS:
    e.anyProcess := false;
    e.context := i.context;
  else
    e.anyProcess := true;
    undefine e.context;
  end;
  return e;
end;

-- PIPELINE
procedure Issue(op: Operation);
begin
  assert pipelineCount < PIPELINE_DEPTH "issue into a full pipeline";
  pipeline[pipelineCount] := op;
  pipelineCount := pipelineCount + 1;
end;

-- host entries carry no PID, so only an LPID entry reaches them
function BatchMatches(b: BatchId; e: CacheEntry): boolean;
begin
  return exists s: StagingIndex do
    s < batch[b].count &
    batch[b].entry[s].lpid = 0 &
    (batch[b].entry[s].anyProcess | (e != 5 & batch[b].entry[s].context = EntryContext(e))) &
    ((IsTlbEntry(e) & batch[b].entry[s].tlb) |
     ((e = 3 | e = 4 | e = 5) & batch[b].entry[s].pwc) |
     ((e = 6 | e = 7) & batch[b].entry[s].table))
  end;
end;

procedure Complete(op: Operation);
var w: WalkId;
begin
  switch op.kind
  case OP_LOOKUP:
    w := op.walk;
    assert walk[w].live & walk[w].waiting "lookup response that no walk waits for";
    if watch != WATCH_IDLE then
      if OnPath(watched, walk[w].path) & !InTlb(watched) then
        -- a miss reads memory, which is current
        walk[w].read := true;
        walk[w].stale := staleCopy[CopyEntry(watched, walk[w].path)];
      end;
    end;
    walk[w].waiting := false;

  case OP_FILL:
    if op.stale then
      assert watch != WATCH_IDLE & IsCopy(watched, op.entry) "old value filled without a watched change";
      staleCopy[op.entry] := true;
    end;
    if op.entry = 0 then
      splintered := true;
      if !SPLINTER_SET_IN_ISSUE_SLOT then
        splinter := true;
      end;
    end;

  case OP_EA_CLEAR:
    -- context 0 pages are large and sit in the small bank only as splinters
    if op.context = 1 then
      staleCopy[1 + op.address] := false;
    end;

  case OP_ALL_CLEAR:
    for e: CacheEntry do
      if (IsTlbEntry(e) & op.tlb) | ((e = 3 | e = 4 | e = 5) & op.pwc) | ((e = 6 | e = 7) & op.table) then
        staleCopy[e] := false;
      end;
    end;
    if op.tlb then
      splintered := false;
      if !SPLINTER_CLEAR_IN_ISSUE_SLOT then
        splinter := false;
      end;
    end;

  case OP_SWEEP_READ:
    assert batch[op.batch].state = BATCH_SWEEPING | batch[op.batch].state = BATCH_DRAINING
      "sweep read of a free batch register set";
    for e: CacheEntry do
      if EntrySet(e) = op.set & staleCopy[e] & BatchMatches(op.batch, e) then
        staleCopy[e] := false;
      end;
    end;
    if op.set = 0 & BatchMatches(op.batch, 0) then
      splintered := false;
    end;
    if op.set = SETS - 1 then
      assert batch[op.batch].state = BATCH_DRAINING "last sweep read ahead of its issue";
      undefine batch[op.batch];
      batch[op.batch].state := BATCH_FREE;
      batch[op.batch].count := 0;
    end;
  end;
end;

-- SYNC ACKNOWLEDGE
function Unapplied(number: SyncNumber): boolean;
begin
  return
    (exists q: QueueIndex do q < queueCount & queue[q].kind = MESSAGE_INVALIDATION &
      NotNewer(queue[q].invalidation.stamp, number) end) |
    (exists s: StagingIndex do s < stagingCount & NotNewer(staging[s].stamp, number) end) |
    (exists b: BatchId do exists s: StagingIndex do
      s < batch[b].count & NotNewer(batch[b].entry[s].stamp, number) end end) |
    (exists k: PipelineIndex do k < pipelineCount & IsClear(pipeline[k]) &
      NotNewer(pipeline[k].stamp, number) end);
end;

function MarkedWalk(number: SyncNumber): boolean;
begin
  return exists w: WalkId do
    walk[w].live & walk[w].marked & (!MARKS_STAMPED | NotNewer(walk[w].mark, number))
  end;
end;

procedure Renumber();
begin
  nextSync := (nextSync + SYNC_NUMBERS - 1) % SYNC_NUMBERS;
  for q: QueueIndex do
    if q < queueCount then
      if queue[q].kind = MESSAGE_SYNC then
        queue[q].number := (queue[q].number + SYNC_NUMBERS - 1) % SYNC_NUMBERS;
      else
        queue[q].invalidation.stamp := (queue[q].invalidation.stamp + SYNC_NUMBERS - 1) % SYNC_NUMBERS;
      end;
    end;
  end;
  for s: StagingIndex do
    if s < stagingCount then
      staging[s].stamp := (staging[s].stamp + SYNC_NUMBERS - 1) % SYNC_NUMBERS;
    end;
  end;
  for b: BatchId do
    for s: StagingIndex do
      if s < batch[b].count then
        batch[b].entry[s].stamp := (batch[b].entry[s].stamp + SYNC_NUMBERS - 1) % SYNC_NUMBERS;
      end;
    end;
  end;
  for k: PipelineIndex do
    if k < pipelineCount then
      if IsClear(pipeline[k]) then
        pipeline[k].stamp := (pipeline[k].stamp + SYNC_NUMBERS - 1) % SYNC_NUMBERS;
      end;
    end;
  end;
  for w: WalkId do
    if walk[w].marked then
      walk[w].mark := (walk[w].mark + SYNC_NUMBERS - 1) % SYNC_NUMBERS;
    end;
  end;
  if watch = WATCH_SENT then
    watchStamp := (watchStamp + SYNC_NUMBERS - 1) % SYNC_NUMBERS;
  end;
end;

-- Moves that no other unit can observe are taken at once: a sync to the acknowledge
-- register, a batch entry to the staging batch, and the staging batch to a free set.
procedure Advance();
var moved: boolean; b: BatchId;
begin
  moved := true;
  while moved do
    moved := false;
    if queueCount > 0 then
      if queue[0].kind = MESSAGE_SYNC & !syncWaiting then
        syncWaiting := true;
        syncNumber := queue[0].number;
        Pop();
        moved := true;
      elsif queue[0].kind = MESSAGE_INVALIDATION & !NeedsSlot(queue[0].invalidation) &
            stagingCount < BATCH_DEPTH then
        staging[stagingCount] := BatchFor(queue[0].invalidation);
        stagingCount := stagingCount + 1;
        Pop();
        moved := true;
      end;
    end;
    if stagingCount > 0 & (batch[0].state = BATCH_FREE | batch[1].state = BATCH_FREE) then
      if batch[0].state = BATCH_FREE then b := 0; else b := 1; end;
      for s: StagingIndex do
        if s < stagingCount then
          batch[b].entry[s] := staging[s];
        end;
      end;
      batch[b].count := stagingCount;
      undefine staging;
      stagingCount := 0;
      if batch[1 - b].state = BATCH_SWEEPING | batch[1 - b].state = BATCH_WAITING then
        batch[b].state := BATCH_WAITING;
      else
        batch[b].state := BATCH_SWEEPING;
        batch[b].next := 0;
      end;
      moved := true;
    end;
  end;
end;

-- The stream is a partition invalidation of LPID 0, RIC 2, which covers every walk. It
-- keeps the queue full after every internal step, less one entry while no sync is
-- outstanding so that the next sync can get in.
procedure Settle(internal: boolean);
begin
  Advance();
  if STREAM & internal then
    while queueCount < QUEUE_DEPTH - 1 | (queueCount < QUEUE_DEPTH & SyncsOutstanding() > 0) do
      Arrive(Decode(23));
      Advance();
    end;
  end;
end;

startstate
begin
  undefine queue;
  queueCount := 0;
  undefine staging;
  stagingCount := 0;
  for b: BatchId do
    undefine batch[b];
    batch[b].state := BATCH_FREE;
    batch[b].count := 0;
  end;
  undefine pipeline;
  pipelineCount := 0;
  for e: CacheEntry do staleCopy[e] := false; end;
  splintered := false;
  splinter := false;
  for w: WalkId do
    undefine walk[w];
    walk[w].live := false;
    walk[w].read := false;
    walk[w].stale := false;
    walk[w].waiting := false;
    walk[w].atArrival := false;
    walk[w].marked := false;
  end;
  nextSync := 0;
  syncWaiting := false;
  undefine syncNumber;
  watch := WATCH_IDLE;
  undefine watched;
  undefine watchStamp;
  Settle(true);
end;

-- a watched change and its arrival are one step, in which nothing else moves
function Running(): boolean;
begin
  return watch = WATCH_IDLE | watch = WATCH_SENT;
end;

-- SNOOP PORT
-- Background traffic is a process invalidation in a batch (code 16) that changes
-- nothing. One is in the block at a time, and none arrives while a change is watched.
function Quiet(): boolean;
begin
  return !(exists q: QueueIndex do q < queueCount & queue[q].kind = MESSAGE_INVALIDATION end) &
         stagingCount = 0 & batch[0].state = BATCH_FREE & batch[1].state = BATCH_FREE &
         !(exists k: PipelineIndex do k < pipelineCount & IsClear(pipeline[k]) end);
end;

ruleset code: Code do
  rule "snoop invalidation"
    watch = WATCH_IDLE & !STREAM & queueCount < QUEUE_DEPTH & code = 16 & Quiet()
  ==>
  begin
    Arrive(Decode(code));
    Settle(false);
  end;
end;

rule "snoop sync"
  Running() & queueCount < QUEUE_DEPTH & SyncsOutstanding() < SYNCS_OUTSTANDING &
  (!STREAM | SyncsOutstanding() = 0)
==>
begin
  assert SyncsOutstanding() < SYNC_NUMBERS - 1 "sync numbers wrap onto an outstanding sync";
  queue[queueCount].kind := MESSAGE_SYNC;
  undefine queue[queueCount].invalidation;
  queue[queueCount].number := nextSync;
  queueCount := queueCount + 1;
  nextSync := (nextSync + 1) % SYNC_NUMBERS;
  Settle(false);
end;

-- Memory changes and its invalidation arrives. Any copy, live walk or fill in flight may
-- hold the old value by then, so the next steps pick which do before anything else moves.
-- The directory and process-table entry of context 0 and the first leaf of context 1
-- behave as their twins do and are left out.
ruleset o: Object do
  rule "watched change"
    Running() & WATCHING & watch = WATCH_IDLE & queueCount < QUEUE_DEPTH &
    o != DIRECTORY_0 & o != PROCESS_TABLE_0 & o != LEAF_1_0
  ==>
  begin
    watched := o;
    watch := WATCH_CHANGED;
  end;
end;

ruleset code: Code do
  rule "watched invalidation arrives"
    watch = WATCH_CHANGED & Legal(watched, Decode(code))
  ==>
  begin
    watch := WATCH_CHOOSING;
    watchStamp := nextSync;
    Arrive(Decode(code));
  end;
end;

ruleset e: CacheEntry do
  rule "copy holds the old value"
    watch = WATCH_CHOOSING & !staleCopy[e] & IsCopy(watched, e) & (e != 0 | splintered)
  ==>
  begin
    staleCopy[e] := true;
  end;
end;

ruleset w: WalkId do
  rule "walk read the old value"
    watch = WATCH_CHOOSING & walk[w].live & !walk[w].read & !walk[w].waiting & !walk[w].atArrival &
    OnPath(watched, walk[w].path)
  ==>
  begin
    walk[w].read := true;
    walk[w].stale := true;
  end;
end;

ruleset k: PipelineIndex do
  rule "fill in flight holds the old value"
    watch = WATCH_CHOOSING & k < pipelineCount & pipeline[k].kind = OP_FILL &
    !pipeline[k].stale & IsCopy(watched, pipeline[k].entry)
  ==>
  begin
    pipeline[k].stale := true;
  end;
end;

-- Start and arrival register at one edge. The start is compared only with older
-- invalidations, and the arrival marked only walks that were already live.
ruleset w: WalkId; p: Path do
  rule "walk start at the edge of the watched invalidation"
    !START_SEES_ARRIVAL & watch = WATCH_CHOOSING & !walk[w].waiting &
    !(exists v: WalkId do walk[v].atArrival end)
  ==>
  begin
    StartWalk(w, p, true);
    walk[w].atArrival := true;
  end;
end;

rule "old values chosen"
  watch = WATCH_CHOOSING
==>
begin
  for w: WalkId do walk[w].atArrival := false; end;
  watch := WATCH_SENT;
  Settle(false);
end;

-- CORE PORT
ruleset w: WalkId; p: Path do
  rule "walk start"
    Running() & !walk[w].waiting
  ==>
  begin
    StartWalk(w, p, false);
  end;
end;

ruleset w: WalkId do
  rule "walk retire"
    Running() & !STREAM & walk[w].live & !walk[w].waiting
  ==>
  begin
    RetireWalk(w);
  end;

  -- a walk always probes a table cache first, and a miss reads memory
  rule "walk reads memory"
    watch = WATCH_SENT & walk[w].live & !walk[w].read & InTlb(watched) &
    OnPath(watched, walk[w].path)
  ==>
  begin
    walk[w].read := true;
  end;

  rule "walk lookup"
    watch = WATCH_SENT & walk[w].live & !walk[w].read & !walk[w].waiting &
    OnPath(watched, walk[w].path) & !InTlb(watched) & pipelineCount < PIPELINE_DEPTH
  ==>
  var op: Operation;
  begin
    undefine op;
    op.kind := OP_LOOKUP;
    op.walk := w;
    Issue(op);
    walk[w].waiting := true;
  end;
end;

function CopyFill(w: WalkId; tlbFill: boolean): boolean;
begin
  return watch != WATCH_IDLE & OnPath(watched, walk[w].path) & InTlb(watched) = tlbFill;
end;

-- The mark is tested in the issue slot, and a dropped fill writes nothing. Only fills
-- that can matter are offered: a copy of the watched object, after the walk has read it,
-- and a TLB fill that splinters.
ruleset w: WalkId; tlbFill: boolean do
  rule "walk fill"
    Running() & walk[w].live & pipelineCount < PIPELINE_DEPTH &
    (CopyFill(w, tlbFill) -> walk[w].read) & (CopyFill(w, tlbFill) | (tlbFill & walk[w].path = 0))
  ==>
  var op: Operation;
  begin
    if !walk[w].marked then
      undefine op;
      op.kind := OP_FILL;
      if tlbFill then
        op.entry := walk[w].path;
      else
        op.entry := CopyEntry(watched, walk[w].path);
      end;
      op.stale := walk[w].stale & CopyFill(w, tlbFill);
      Issue(op);
      if tlbFill & walk[w].path = 0 & SPLINTER_SET_IN_ISSUE_SLOT then
        splinter := true;
      end;
    end;
  end;
end;

-- INVALIDATION SEQUENCER
rule "invalidation leaves the queue"
  Running() & queueCount > 0 & queue[0].kind = MESSAGE_INVALIDATION & NeedsSlot(queue[0].invalidation) &
  pipelineCount < PIPELINE_DEPTH &
  (!NeedsBatch(queue[0].invalidation) | stagingCount < BATCH_DEPTH)
==>
var i: Invalidation; op: Operation;
begin
  i := queue[0].invalidation;
  if NeedsBatch(i) then
    staging[stagingCount] := BatchFor(i);
    stagingCount := stagingCount + 1;
  end;
  undefine op;
  op.stamp := i.stamp;
  if i.scope = SCOPE_ALL then
    op.kind := OP_ALL_CLEAR;
    op.tlb := i.ric != 1;
    op.pwc := i.ric != 0;
    op.table := i.ric = 2;
    if op.tlb & SPLINTER_CLEAR_IN_ISSUE_SLOT then
      splinter := false;
    end;
  else
    op.kind := OP_EA_CLEAR;
    op.context := i.context;
    op.address := i.address;
  end;
  Issue(op);
  Pop();
  Settle(true);
end;

ruleset b: BatchId do
  rule "sweep read"
    Running() & batch[b].state = BATCH_SWEEPING & pipelineCount < PIPELINE_DEPTH
  ==>
  var op: Operation;
  begin
    undefine op;
    op.kind := OP_SWEEP_READ;
    op.batch := b;
    op.set := batch[b].next;
    Issue(op);
    if batch[b].next = SETS - 1 then
      batch[b].state := BATCH_DRAINING;
      undefine batch[b].next;
      if batch[1 - b].state = BATCH_WAITING then
        batch[1 - b].state := BATCH_SWEEPING;
        batch[1 - b].next := 0;
      end;
    else
      batch[b].next := batch[b].next + 1;
    end;
    Settle(true);
  end;
end;

rule "pipeline completes"
  Running() & pipelineCount > 0
==>
var op: Operation;
begin
  op := pipeline[0];
  for k: PipelineIndex do
    if k + 1 < pipelineCount then
      pipeline[k] := pipeline[k + 1];
    end;
  end;
  pipelineCount := pipelineCount - 1;
  undefine pipeline[pipelineCount];
  Complete(op);
  Settle(true);
end;

rule "sync acknowledge"
  Running() & syncWaiting & !Unapplied(syncNumber) & !MarkedWalk(syncNumber)
==>
begin
  assert syncNumber = 0 "sync acknowledged out of order";

  if watch = WATCH_SENT & watchStamp = syncNumber then
    for e: CacheEntry do
      assert !staleCopy[e] "entry of the old value valid after sync_ack";
    end;
    for w: WalkId do
      assert !(walk[w].live & walk[w].stale) "walk that read the old value live after sync_ack";
    end;
    for k: PipelineIndex do
      if k < pipelineCount then
        assert !(pipeline[k].kind = OP_FILL & pipeline[k].stale)
          "fill of the old value in flight at sync_ack";
      end;
    end;
    ClearStale();
    watch := WATCH_IDLE;
    undefine watched;
    undefine watchStamp;
  end;

  syncWaiting := false;
  undefine syncNumber;
  Renumber();
  Settle(true);
end;

-- PROPERTIES
invariant "stale data only while a change is watched"
  watch != WATCH_IDLE |
  ((forall e: CacheEntry do !staleCopy[e] end) &
   (forall w: WalkId do !walk[w].stale & !walk[w].read end));

invariant "stale copies only of the watched object"
  forall e: CacheEntry do staleCopy[e] -> IsCopy(watched, e) end;

invariant "a valid splinter is covered by the splinter flag"
  splintered ->
    (splinter |
     exists k: PipelineIndex do
       k < pipelineCount & pipeline[k].kind = OP_ALL_CLEAR & pipeline[k].tlb
     end);

invariant "stale splinter only while a splinter is valid"
  staleCopy[0] -> splintered;

invariant "no mark is older than the waiting sync"
  forall w: WalkId do
    (syncWaiting & walk[w].live & walk[w].marked) -> NotNewer(syncNumber, walk[w].mark)
  end;

liveness "every sync is acknowledged"
  !CHECK_LIVENESS |
  (!syncWaiting & !(exists q: QueueIndex do q < queueCount & queue[q].kind = MESSAGE_SYNC end));
