-- SIZES
const
  SETS: 1;
  WAYS: 2;
  TAGS: 2;
  DEPTH: 6;                       -- edges from issue to response
  IN_FLIGHT: 3;                   -- operations between issue and response at one time
  BATCHES: 2;                     -- batch register sets
  TLB_REQUESTS: true;             -- lookups, fills and EA invalidations of the TLB ways are offered
  PWC_REQUESTS: true;             -- lookups and fills of the page-walk cache are offered

-- RULE SELECTION
  -- edge at which an all-scope invalidation clears the valid bits
  CLEAR_ALL_EDGE: 3;
  -- a page-walk cache fill is followed by an empty slot
  EMPTY_SLOT_AFTER_PWC_FILL: true;
  -- a lookup hits only if the way was also valid just before its edge 5
  LOOKUP_CHECKS_EDGE_5: true;
  -- the valid bits a lookup reads at edge 3 include the clears of that edge
  LOOKUP_SAMPLES_AFTER_CLEAR: true;
  -- sync_ack waits for the responses of every request issued up to the last clear
  ACK_WAITS_FOR_RESPONSES: true;
  -- a batch register set is free again only after edge 5 of its last sweep read
  FREE_AFTER_LAST_READ: true;

type
  SetIndex: 0..SETS-1;
  Way: 0..WAYS-1;
  Tag: scalarset(TAGS);
  Stage: 1..DEPTH;
  BatchId: 0..BATCHES-1;

  Kind: enum { OP_NONE, OP_LOOKUP, OP_PWC_LOOKUP, OP_FILL, OP_PWC_FILL, OP_INVALIDATE,
               OP_CLEAR_ALL, OP_SWEEP };

  Data: record
    tag: Tag;
    old: boolean;                 -- written by a fill issued before the watched invalidation began
  end;

  Operation: record
    kind: Kind;
    set: SetIndex;
    tag: Tag;
    old: boolean;                 -- fill: data predates the watched invalidation
    batch: BatchId;               -- sweep
    watched: boolean;             -- invalidation or sweep read of the watched invalidation
    last: boolean;                -- last clear of the watched invalidation
    sampled: array[Way] of boolean;   -- valid bits read at edge 3
    row: array[Way] of Data;          -- SRAM row read at edge 3
    pwcRow: array[Way] of Data;       -- sweep: page-walk cache row read at edge 3
    way: Way;                     -- page-walk cache fill way
    staleHit: boolean;            -- lookup hit on an entry that the watched invalidation covers
  end;

  BatchState: enum { BATCH_EMPTY, BATCH_LOADED, BATCH_SWEEPING, BATCH_DRAINING };

  BatchSet: record
    state: BatchState;
    tag: Tag;
    next: SetIndex;
    watched: boolean;
  end;

  WatchKind: enum { WATCH_EA, WATCH_ALL, WATCH_BATCH };

  WatchState: enum { WATCH_NONE, WATCH_ARMED, WATCH_ISSUED, WATCH_APPLIED, WATCH_ACKED };

var
  -- ISSUED OPERATIONS BY EDGES PASSED
  stage: array[Stage] of Operation;

  -- TLB WAYS: ONE SRAM EACH, VALID BITS IN FLOPS
  tlbRow: array[SetIndex] of array[Way] of Data;
  tlbValid: array[SetIndex] of array[Way] of boolean;
  replace: array[SetIndex] of Way;

  -- PAGE-WALK CACHE: BOTH WAYS IN ONE SRAM ROW
  pwcRow: array[SetIndex] of array[Way] of Data;
  pwcValid: array[SetIndex] of array[Way] of boolean;
  pwcReplace: array[SetIndex] of Way;

  batch: array[BatchId] of BatchSet;
  lastWasPwcFill: boolean;

  -- WATCHED INVALIDATION
  watch: WatchState;
  watchKind: WatchKind;
  watchSet: SetIndex;
  watchTag: Tag;
  sinceAck: 0..DEPTH;

-- COVERAGE OF THE WATCHED INVALIDATION
function Covers(tlb: boolean; s: SetIndex; d: Data): boolean;
begin
  if watch = WATCH_NONE | watch = WATCH_ARMED then return false; end;
  switch watchKind
  case WATCH_EA: return tlb & s = watchSet & d.tag = watchTag;
  case WATCH_ALL: return true;
  case WATCH_BATCH: return d.tag = watchTag;
  end;
  return false;
end;

-- the watched invalidation begins: every row and every fill in flight now holds old data
procedure StartWatch();
begin
  watch := WATCH_ISSUED;
  for s: SetIndex do
    for w: Way do
      tlbRow[s][w].old := true;
      pwcRow[s][w].old := true;
    end;
  end;
  for k: Stage do
    if stage[k].kind = OP_FILL | stage[k].kind = OP_PWC_FILL then
      stage[k].old := true;
    end;
  end;
end;

function IsRequest(op: Operation): boolean;
begin
  return op.kind = OP_LOOKUP | op.kind = OP_PWC_LOOKUP | op.kind = OP_FILL | op.kind = OP_PWC_FILL;
end;

function IsLookup(op: Operation): boolean;
begin
  return op.kind = OP_LOOKUP | op.kind = OP_PWC_LOOKUP;
end;

-- a request issued up to and including the last clear is not answered before this edge
function Unanswered(): boolean;
begin
  return exists k: Stage do
    k <= 5 & IsRequest(stage[k]) & (exists m: Stage do m <= k & stage[m].kind != OP_NONE & stage[m].last end)
  end;
end;

function NoOperation(): Operation;
var op: Operation;
begin
  undefine op;
  op.kind := OP_NONE;
  return op;
end;

function LowestInvalid(valid: array[Way] of boolean; fallback: Way): Way;
begin
  for w: Way do
    if !valid[w] then return w; end;
  end;
  return fallback;
end;

-- ONE CLOCK EDGE
-- Every action reads the state from before the edge. Sets and clears of one valid bit at
-- one edge leave it clear.
procedure Edge(issued: Operation);
var
  next: array[Stage] of Operation;
  tlbSet: array[SetIndex] of array[Way] of boolean;
  tlbClear: array[SetIndex] of array[Way] of boolean;
  pwcSet: array[SetIndex] of array[Way] of boolean;
  pwcClear: array[SetIndex] of array[Way] of boolean;
  op: Operation;
  pwcAccess: boolean;
  applied: boolean;
  s: SetIndex;
  w: Way;
begin
  for i: SetIndex do
    for j: Way do
      tlbSet[i][j] := false;
      tlbClear[i][j] := false;
      pwcSet[i][j] := false;
      pwcClear[i][j] := false;
    end;
  end;
  pwcAccess := false;
  applied := false;

  -- EDGE 3
  op := stage[2];
  if op.kind != OP_NONE then s := op.set; end;
  switch op.kind
  case OP_LOOKUP:
    for j: Way do
      op.sampled[j] := tlbValid[s][j];
      op.row[j] := tlbRow[s][j];
    end;
  case OP_INVALIDATE:
    for j: Way do
      op.row[j] := tlbRow[s][j];
    end;
  case OP_PWC_LOOKUP:
    pwcAccess := true;
    for j: Way do
      op.sampled[j] := pwcValid[s][j];
      op.row[j] := pwcRow[s][j];
    end;
  case OP_SWEEP:
    pwcAccess := true;
    for j: Way do
      op.row[j] := tlbRow[s][j];
      op.pwcRow[j] := pwcRow[s][j];
    end;
  case OP_FILL:
    w := LowestInvalid(tlbValid[s], replace[s]);
    if !exists j: Way do !tlbValid[s][j] end then
      replace[s] := (replace[s] + 1) % WAYS;
    end;
    tlbRow[s][w].tag := op.tag;
    tlbRow[s][w].old := op.old;
    tlbSet[s][w] := true;
  case OP_PWC_FILL:
    pwcAccess := true;
    op.way := LowestInvalid(pwcValid[s], pwcReplace[s]);
    if !exists j: Way do !pwcValid[s][j] end then
      pwcReplace[s] := (pwcReplace[s] + 1) % WAYS;
    end;
    for j: Way do
      op.row[j] := pwcRow[s][j];
    end;
  case OP_CLEAR_ALL:
    if CLEAR_ALL_EDGE = 3 then
      for i: SetIndex do
        for j: Way do
          tlbClear[i][j] := true;
          pwcClear[i][j] := true;
        end;
      end;
      applied := op.watched;
    end;
  end;
  stage[2] := op;

  -- EDGE 4
  op := stage[3];
  if op.kind = OP_PWC_FILL then
    s := op.set;
    assert !pwcAccess "page-walk cache SRAM read and written at one edge";
    pwcAccess := true;
    -- the write-back carries the other way as read at edge 3
    for j: Way do
      if j = op.way then
        pwcRow[s][j].tag := op.tag;
        pwcRow[s][j].old := op.old;
      else
        assert pwcRow[s][j].tag = op.row[j].tag "read-merge-write fill destroys the other way";
      end;
    end;
    pwcSet[s][op.way] := true;
  end;

  -- EDGE 5
  op := stage[4];
  if op.kind != OP_NONE & !IsRequest(op) | IsLookup(op) then s := op.set; end;
  switch op.kind
  case OP_LOOKUP, OP_PWC_LOOKUP:
    op.staleHit := false;
    for j: Way do
      if op.sampled[j] & op.row[j].tag = op.tag &
         (!LOOKUP_CHECKS_EDGE_5 |
          (op.kind = OP_LOOKUP & tlbValid[s][j]) | (op.kind = OP_PWC_LOOKUP & pwcValid[s][j])) then
        if op.row[j].old & Covers(op.kind = OP_LOOKUP, s, op.row[j]) then
          op.staleHit := true;
        end;
      end;
    end;
  case OP_INVALIDATE:
    for j: Way do
      if op.row[j].tag = op.tag then
        tlbClear[s][j] := true;
      end;
    end;
    applied := op.watched;
  case OP_SWEEP:
    -- the batch register set is read here, not at issue
    assert batch[op.batch].state = BATCH_SWEEPING | batch[op.batch].state = BATCH_DRAINING
      "sweep compare with a free batch register set";
    for j: Way do
      if op.row[j].tag = batch[op.batch].tag then
        tlbClear[s][j] := true;
      end;
      if op.pwcRow[j].tag = batch[op.batch].tag then
        pwcClear[s][j] := true;
      end;
    end;
    applied := op.watched & op.last;
    if op.set = SETS - 1 & FREE_AFTER_LAST_READ then
      undefine batch[op.batch];
      batch[op.batch].state := BATCH_EMPTY;
    end;
  case OP_CLEAR_ALL:
    if CLEAR_ALL_EDGE = 5 then
      for i: SetIndex do
        for j: Way do
          tlbClear[i][j] := true;
          pwcClear[i][j] := true;
        end;
      end;
      applied := op.watched;
    end;
  end;
  stage[4] := op;

  -- an all-scope clear must take every fill issued before it and none issued after it
  if applied & watchKind = WATCH_ALL then
    for i: SetIndex do
      for j: Way do
        assert !((tlbValid[i][j] | tlbSet[i][j]) & !tlbRow[i][j].old)
          "TLB fill issued after the all-scope invalidation is cleared by it";
        assert !((pwcValid[i][j] | pwcSet[i][j]) & !pwcRow[i][j].old)
          "page-walk cache fill issued after the all-scope invalidation is cleared by it";
      end;
    end;
  end;

  -- VALID BITS
  for i: SetIndex do
    for j: Way do
      tlbValid[i][j] := (tlbValid[i][j] | tlbSet[i][j]) & !tlbClear[i][j];
      pwcValid[i][j] := (pwcValid[i][j] | pwcSet[i][j]) & !pwcClear[i][j];
    end;
  end;
  if LOOKUP_SAMPLES_AFTER_CLEAR & IsLookup(stage[2]) then
    for j: Way do
      if stage[2].kind = OP_LOOKUP then
        stage[2].sampled[j] := stage[2].sampled[j] & !tlbClear[stage[2].set][j];
      else
        stage[2].sampled[j] := stage[2].sampled[j] & !pwcClear[stage[2].set][j];
      end;
    end;
  end;

  if applied then
    watch := WATCH_APPLIED;
    for i: SetIndex do
      for j: Way do
        assert !(tlbValid[i][j] & tlbRow[i][j].old & Covers(true, i, tlbRow[i][j]))
          "TLB entry survives the invalidation that covers it";
        assert !(pwcValid[i][j] & pwcRow[i][j].old & Covers(false, i, pwcRow[i][j]))
          "page-walk cache entry survives the invalidation that covers it";
      end;
    end;
  end;

  -- SYNC ACKNOWLEDGE
  -- The sync covering the watched invalidation is acknowledged at the first edge that the
  -- rule allows. A request answered at this edge is answered in the cycle of sync_ack.
  if watch = WATCH_APPLIED & (!ACK_WAITS_FOR_RESPONSES | !Unanswered()) then
    assert !(IsLookup(stage[5]) & stage[5].staleHit) "stale hit answered in the cycle of sync_ack";
    for i: SetIndex do
      for j: Way do
        assert !(tlbValid[i][j] & tlbRow[i][j].old & Covers(true, i, tlbRow[i][j]))
          "TLB entry valid at sync_ack";
        assert !(pwcValid[i][j] & pwcRow[i][j].old & Covers(false, i, pwcRow[i][j]))
          "page-walk cache entry valid at sync_ack";
      end;
    end;
    watch := WATCH_ACKED;
    sinceAck := 0;
  elsif watch = WATCH_ACKED then
    -- every lookup issued up to the acknowledge has decided once five more edges pass
    sinceAck := sinceAck + 1;
    if sinceAck = 5 then
      watch := WATCH_NONE;
      undefine watchKind;
      undefine watchSet;
      undefine watchTag;
      undefine sinceAck;
      for i: SetIndex do
        for j: Way do
          tlbRow[i][j].old := false;
          pwcRow[i][j].old := false;
        end;
      end;
      for k: Stage do
        if stage[k].kind = OP_FILL | stage[k].kind = OP_PWC_FILL then
          stage[k].old := false;
        end;
        if IsLookup(stage[k]) then
          stage[k].staleHit := false;
        end;
        if stage[k].kind != OP_NONE then
          stage[k].watched := false;
          stage[k].last := false;
        end;
      end;
    end;
  end;
  if watch = WATCH_ACKED then
    assert !(IsLookup(stage[4]) & stage[4].staleHit) "stale hit answered after sync_ack";
  end;

  -- SHIFT
  for k: Stage do
    if k = 1 then
      next[k] := issued;
    else
      next[k] := stage[k - 1];
    end;
  end;
  stage := next;

  -- canonical form: fields that no later edge reads are undefined
  for k: Stage do
    op := stage[k];
    if op.kind = OP_NONE | k = DEPTH then
      stage[k] := NoOperation();
    elsif k >= 5 | (k >= 4 & op.kind = OP_PWC_FILL) | (k >= 3 & op.kind = OP_FILL) then
      stage[k] := NoOperation();
      stage[k].kind := op.kind;
      stage[k].last := op.last;
      if k = 5 & IsLookup(op) then
        stage[k].staleHit := op.staleHit;
      end;
    end;
  end;
end;

-- rows start invalid and holding one tag
ruleset initial: Tag do
startstate
begin
  for k: Stage do stage[k] := NoOperation(); end;
  for s: SetIndex do
    for w: Way do
      tlbRow[s][w].tag := initial;
      tlbRow[s][w].old := false;
      tlbValid[s][w] := false;
      pwcRow[s][w].tag := initial;
      pwcRow[s][w].old := false;
      pwcValid[s][w] := false;
    end;
    replace[s] := 0;
    pwcReplace[s] := 0;
  end;
  for b: BatchId do
    undefine batch[b];
    batch[b].state := BATCH_EMPTY;
  end;
  lastWasPwcFill := false;
  watch := WATCH_NONE;
  undefine watchKind;
  undefine watchSet;
  undefine watchTag;
  undefine sinceAck;
end;
end;

-- ISSUE SLOT
function SlotOpen(): boolean;
var busy: 0..DEPTH;
begin
  busy := 0;
  for k: Stage do
    if k <= 5 & stage[k].kind != OP_NONE then busy := busy + 1; end;
  end;
  return !(EMPTY_SLOT_AFTER_PWC_FILL & lastWasPwcFill) & busy < IN_FLIGHT;
end;

rule "empty slot"
  true
==>
begin
  Edge(NoOperation());
  lastWasPwcFill := false;
end;

ruleset kind: Kind; s: SetIndex; t: Tag do
  rule "core request"
    SlotOpen() &
    (((kind = OP_LOOKUP | kind = OP_FILL) & TLB_REQUESTS) |
     ((kind = OP_PWC_LOOKUP | kind = OP_PWC_FILL) & PWC_REQUESTS))
  ==>
  var op: Operation;
  begin
    op := NoOperation();
    op.kind := kind;
    op.set := s;
    op.tag := t;
    if kind = OP_FILL | kind = OP_PWC_FILL then
      op.old := false;
    end;
    op.watched := false;
    op.last := false;
    Edge(op);
    lastWasPwcFill := kind = OP_PWC_FILL;
  end;
end;

ruleset s: SetIndex; t: Tag; watched: boolean do
  rule "EA invalidation"
    SlotOpen() & TLB_REQUESTS & (!watched | watch = WATCH_NONE)
  ==>
  var op: Operation;
  begin
    op := NoOperation();
    op.kind := OP_INVALIDATE;
    op.set := s;
    op.tag := t;
    op.watched := watched;
    op.last := watched;
    if watched then
      watchKind := WATCH_EA;
      watchSet := s;
      watchTag := t;
      StartWatch();
    end;
    Edge(op);
    lastWasPwcFill := false;
  end;
end;

ruleset watched: boolean do
  rule "all-scope invalidation"
    SlotOpen() & (!watched | watch = WATCH_NONE)
  ==>
  var op: Operation;
  begin
    op := NoOperation();
    op.kind := OP_CLEAR_ALL;
    op.set := 0;
    op.watched := watched;
    op.last := watched;
    if watched then
      watchKind := WATCH_ALL;
      undefine watchSet;
      undefine watchTag;
      StartWatch();
    end;
    Edge(op);
    lastWasPwcFill := false;
  end;
end;

-- a waiting batch starts only after the running sweep has issued its last read
ruleset b: BatchId do
  rule "sweep read"
    SlotOpen() &
    (batch[b].state = BATCH_SWEEPING |
     (batch[b].state = BATCH_LOADED & !exists o: BatchId do batch[o].state = BATCH_SWEEPING end))
  ==>
  var op: Operation;
  begin
    if batch[b].state = BATCH_LOADED then
      batch[b].state := BATCH_SWEEPING;
      batch[b].next := 0;
      if batch[b].watched then
        StartWatch();
      end;
    end;
    op := NoOperation();
    op.kind := OP_SWEEP;
    op.set := batch[b].next;
    op.batch := b;
    op.watched := batch[b].watched;
    op.last := batch[b].watched & batch[b].next = SETS - 1;
    if batch[b].next < SETS - 1 then
      batch[b].next := batch[b].next + 1;
    elsif FREE_AFTER_LAST_READ then
      batch[b].state := BATCH_DRAINING;
      undefine batch[b].next;
    else
      undefine batch[b];
      batch[b].state := BATCH_EMPTY;
    end;
    Edge(op);
    lastWasPwcFill := false;
  end;
end;

-- The batch bus loads a register set beside the issue slot. It is modelled as loading at
-- the edge of an empty slot.
ruleset b: BatchId; t: Tag; watched: boolean do
  rule "batch load"
    SlotOpen() & batch[b].state = BATCH_EMPTY &
    (!watched | watch = WATCH_NONE)
  ==>
  begin
    batch[b].state := BATCH_LOADED;
    batch[b].tag := t;
    batch[b].watched := watched;
    undefine batch[b].next;
    if watched then
      watch := WATCH_ARMED;
      watchKind := WATCH_BATCH;
      undefine watchSet;
      watchTag := t;
    end;
    Edge(NoOperation());
    lastWasPwcFill := false;
  end;
end;
