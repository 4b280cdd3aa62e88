const
  -- one set and three pmt entries, because a second set takes longer than five minutes
  SETS: 1;
  WAYS: 4;
  TAGS: 5;
  QUEUE_ENTRIES: 6;
  REPLY_SLOTS: 6;
  PMT_ENTRIES: 3;
  CACHE_ENTRIES: 3;

type
  SetIndex: 0..SETS-1;
  Tag: scalarset(TAGS);
  Way: 0..WAYS-1;
  WayCount: 0..WAYS;
  PmtIndex: 0..PMT_ENTRIES-1;
  PmtCount: 0..PMT_ENTRIES;
  CacheIndex: 0..CACHE_ENTRIES-1;
  QueueIndex: 0..QUEUE_ENTRIES-1;
  QueueCount: 0..QUEUE_ENTRIES;
  ReplyIndex: 0..REPLY_SLOTS-1;
  ReplyCount: 0..REPLY_SLOTS;
  GrantKind: enum { GRANT_NONE, GRANT_LANE, GRANT_OTHER };
  Source: enum { FROM_LANE, FROM_OTHER };
  Traffic: enum { SHARD_TRAFFIC, LANE_TRAFFIC };

  Key: record
    set: SetIndex;
    tag: Tag;
  end;

  Request: record
    valid: boolean;
    source: Source;
    pmt: PmtIndex;
    key: Key;
  end;

  Result: record
    valid: boolean;
    source: Source;
    pmt: PmtIndex;
    key: Key;
    way: Way;
    insert: boolean;
    overflow: boolean;
  end;

  Insert: record
    valid: boolean;
    set: SetIndex;
    way: Way;
    tag: Tag;
  end;

  Word: record
    valid: boolean;
    tag: Tag;
  end;

  Reply: record
    source: Source;
    pmt: PmtIndex;
    way: Way;
    overflow: boolean;
  end;

  LaneReply: record
    valid: boolean;
    pmt: PmtIndex;
    way: Way;
    overflow: boolean;
  end;

  PmtEntry: record
    valid: boolean;
    issued: boolean;
    key: Key;
  end;

  CacheEntry: record
    valid: boolean;
    key: Key;
    way: Way;
  end;

  LaneRequest: record
    valid: boolean;
    pmt: PmtIndex;
    key: Key;
  end;

  Lookup: record
    valid: boolean;
    key: Key;
  end;

var
  traffic: Traffic;

  -- request crossbar at the shard
  stage2: Request;
  credits: QueueCount;
  creditReturn: boolean;
  creditCounted: boolean;

  -- shard table
  queue: array[QueueIndex] of Request;
  queueCount: QueueCount;
  flop: Request;
  compare: Request;
  result: Result;
  buffer: Insert;
  replies: array[ReplyIndex] of Reply;
  replyCount: ReplyCount;
  memory: array[SetIndex] of array[Way] of Word;

  -- lane front end
  hashRegister: Lookup;
  replyFlop: LaneReply;
  pmt: array[PmtIndex] of PmtEntry;
  age: array[PmtIndex] of PmtIndex;
  ageCount: PmtCount;
  laneRequest: LaneRequest;
  barred: boolean;
  cache: array[CacheIndex] of CacheEntry;
  victim: CacheIndex;
  pointer: CacheIndex;

  -- checker state, never read by the design
  claimed: array[SetIndex] of array[Way] of Word;
  filledLastCycle: boolean;
  lastFilled: CacheIndex;
  stopped: boolean;

function SameKey(a: Key; b: Key): boolean;
begin
  return a.set = b.set & a.tag = b.tag;
end;

function Holds(s: SetIndex; w: Way; t: Tag): boolean;
begin
  return claimed[s][w].valid & claimed[s][w].tag = t;
end;

function ClaimedWays(s: SetIndex): WayCount;
var count: WayCount;
begin
  count := 0;
  for w: Way do
    if claimed[s][w].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function PmtFree(): PmtCount;
var count: PmtCount;
begin
  count := 0;
  for p: PmtIndex do
    if !pmt[p].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- checks a code handed to the lane against the claims made at the shard
procedure CheckCode(k: Key; w: Way);
begin
  assert Holds(k.set, w, k.tag) "a hit returns a way that does not hold the tag";
end;

procedure Cycle(grant: GrantKind; grantKey: Key; pop: boolean; look: boolean; lookKey: Key);
var
  slotsUsed: 0..REPLY_SLOTS + 2;
  drain: boolean;
  readEnable: boolean;
  writeEnable: boolean;
  unwritten: WayCount;
  view: array[Way] of Word;
  found: boolean;
  nextResult: Result;
  nextBuffer: Insert;
  nextFlop: Request;
  nextCompare: Request;
  nextStage2: Request;
  nextCreditReturn: boolean;
  arrivalTaken: boolean;
  head: Reply;
  popped: boolean;
  nextReplyFlop: LaneReply;
  replied: PmtIndex;
  repliedKey: Key;
  matches: 0..CACHE_ENTRIES;
  filled: boolean;
  allocate: boolean;
  allocated: boolean;
  nextLaneRequest: LaneRequest;
  candidate: PmtIndex;
  candidateFound: boolean;
  refused: boolean;
  s: SetIndex;
  t: Tag;
begin
  -- read or write, decided from registered state
  slotsUsed := replyCount;
  if compare.valid then slotsUsed := slotsUsed + 1; end;
  if result.valid then slotsUsed := slotsUsed + 1; end;
  drain := buffer.valid & result.valid & result.insert;
  readEnable := flop.valid & slotsUsed < REPLY_SLOTS & !drain;
  writeEnable := buffer.valid & (drain | !readEnable);
  assert !(readEnable & writeEnable) "the sram is read and written in one cycle";

  -- compare with the stored words and the two unwritten inserts
  -- the read data equal the stored words during the compare, because the edge that took the
  -- address wrote nothing
  undefine nextResult;
  nextResult.valid := false;
  if compare.valid then
    s := compare.key.set;
    t := compare.key.tag;

    unwritten := 0;
    for w: Way do
      if claimed[s][w].valid & !memory[s][w].valid then
        unwritten := unwritten + 1;
      end;
    end;
    assert unwritten <= 2 "more than two unwritten inserts during a compare";

    for w: Way do
      view[w] := memory[s][w];
    end;
    if buffer.valid & buffer.set = s then
      assert !view[buffer.way].valid "insert buffer holds a way that is already written";
      view[buffer.way].valid := true;
      view[buffer.way].tag := buffer.tag;
    end;
    if result.valid & result.insert & result.key.set = s then
      assert !view[result.way].valid "result register claims a way that is already taken";
      view[result.way].valid := true;
      view[result.way].tag := result.key.tag;
    end;
    for w: Way do
      assert view[w].valid = claimed[s][w].valid "the compare misses a claimed way";
      if view[w].valid then
        assert view[w].tag = claimed[s][w].tag "the compare sees a stale tag";
      end;
    end;

    nextResult.valid := true;
    nextResult.source := compare.source;
    if compare.source = FROM_LANE then
      nextResult.pmt := compare.pmt;
    end;
    nextResult.key := compare.key;
    nextResult.insert := false;
    nextResult.overflow := false;
    found := false;
    for w: Way do
      if view[w].valid & view[w].tag = t then
        assert !found "two ways hold one tag";
        found := true;
        nextResult.way := w;
        CheckCode(compare.key, w);
      end;
    end;
    for w: Way do
      if !found & !view[w].valid then
        found := true;
        assert !claimed[s][w].valid "a way is claimed twice";
        assert ClaimedWays(s) = w "the claimed way is not the first free way";
        claimed[s][w].valid := true;
        claimed[s][w].tag := t;
        nextResult.way := w;
        nextResult.insert := true;
      end;
    end;
    if !found then
      assert ClaimedWays(s) = WAYS "overflow with a free way";
      nextResult.way := 0;
      nextResult.overflow := true;
    end;
  end;

  -- insert buffer
  nextBuffer := buffer;
  if writeEnable then
    assert !memory[buffer.set][buffer.way].valid "a written way is written again";
    memory[buffer.set][buffer.way].valid := true;
    memory[buffer.set][buffer.way].tag := buffer.tag;
    undefine nextBuffer;
    nextBuffer.valid := false;
  end;
  if result.valid & result.insert then
    assert !nextBuffer.valid "an insert is dropped";
    nextBuffer.valid := true;
    nextBuffer.set := result.key.set;
    nextBuffer.way := result.way;
    nextBuffer.tag := result.key.tag;
  end;

  -- reply queue
  undefine nextReplyFlop;
  nextReplyFlop.valid := false;
  popped := pop & replyCount > 0;
  if popped then
    head := replies[0];
    for i: ReplyIndex do
      if i + 1 < replyCount then
        replies[i] := replies[i + 1];
      end;
    end;
    replyCount := replyCount - 1;
    undefine replies[replyCount];
    if head.source = FROM_LANE then
      nextReplyFlop.valid := true;
      nextReplyFlop.pmt := head.pmt;
      nextReplyFlop.way := head.way;
      nextReplyFlop.overflow := head.overflow;
    end;
  end;
  if result.valid then
    assert replyCount < REPLY_SLOTS "reply queue overflow";
    replies[replyCount].source := result.source;
    if result.source = FROM_LANE then
      replies[replyCount].pmt := result.pmt;
      replies[replyCount].way := result.way;
      replies[replyCount].overflow := result.overflow;
    end;
    replyCount := replyCount + 1;
  end;

  -- request flop and request queue with bypass
  undefine nextCompare;
  nextCompare.valid := false;
  if readEnable then
    nextCompare := flop;
  end;

  nextFlop := flop;
  nextCreditReturn := false;
  arrivalTaken := false;
  if !flop.valid | readEnable then
    undefine nextFlop;
    nextFlop.valid := false;
    if queueCount > 0 then
      nextFlop := queue[0];
      for i: QueueIndex do
        if i + 1 < queueCount then
          queue[i] := queue[i + 1];
        end;
      end;
      queueCount := queueCount - 1;
      undefine queue[queueCount];
      nextCreditReturn := true;
    elsif stage2.valid then
      nextFlop := stage2;
      arrivalTaken := true;
      nextCreditReturn := true;
    end;
  end;
  if stage2.valid & !arrivalTaken then
    assert queueCount < QUEUE_ENTRIES "request queue overflow";
    queue[queueCount] := stage2;
    queueCount := queueCount + 1;
  end;

  -- arbitration at stage 2
  undefine nextStage2;
  nextStage2.valid := false;
  refused := false;
  if grant != GRANT_NONE then
    assert credits > 0 "grant without a credit";
    credits := credits - 1;
    nextStage2.valid := true;
    if grant = GRANT_LANE then
      nextStage2.source := FROM_LANE;
      nextStage2.pmt := laneRequest.pmt;
      nextStage2.key := laneRequest.key;
    else
      nextStage2.source := FROM_OTHER;
      nextStage2.key := grantKey;
    end;
  end;
  if laneRequest.valid & grant != GRANT_LANE then
    refused := true;
  end;
  if creditCounted then
    assert credits < QUEUE_ENTRIES "credit returned twice";
    credits := credits + 1;
  end;

  -- lane reply, cache fill and pmt free
  filled := false;
  if replyFlop.valid then
    replied := replyFlop.pmt;
    assert pmt[replied].valid & pmt[replied].issued "reply for an entry that is not waiting";
    repliedKey := pmt[replied].key;
    if replyFlop.overflow then
      assert ClaimedWays(repliedKey.set) = WAYS "overflow reply with a free way";
      assert !exists w: Way do Holds(repliedKey.set, w, repliedKey.tag) end "overflow reply for a stored key";
    else
      CheckCode(repliedKey, replyFlop.way);
      if !exists c: CacheIndex do cache[c].valid & SameKey(cache[c].key, repliedKey) end then
        assert !(filledLastCycle & lastFilled = victim) "back-to-back fills use one entry";
        filled := true;
      end;
    end;
  end;

  -- lane lookup against the registered cache, the reply of this cycle and the pmt
  allocate := false;
  if hashRegister.valid then
    matches := 0;
    for c: CacheIndex do
      if cache[c].valid & SameKey(cache[c].key, hashRegister.key) then
        matches := matches + 1;
        CheckCode(hashRegister.key, cache[c].way);
      end;
    end;
    assert matches <= 1 "two cache entries match one lookup";

    if matches = 0 then
      if replyFlop.valid & SameKey(repliedKey, hashRegister.key) then
        if replyFlop.overflow then
          allocate := true;
        else
          CheckCode(hashRegister.key, replyFlop.way);
        end;
      elsif exists p: PmtIndex do pmt[p].valid & SameKey(pmt[p].key, hashRegister.key) end then
        for p: PmtIndex do
          if pmt[p].valid & SameKey(pmt[p].key, hashRegister.key) then
            assert !(replyFlop.valid & p = replied) "a lookup merges into the entry freed by the reply";
          end;
        end;
      else
        allocate := true;
      end;
    end;
  end;

  -- request issue from registered state
  undefine nextLaneRequest;
  nextLaneRequest.valid := false;
  candidateFound := false;
  if !barred then
    for i: PmtIndex do
      if !candidateFound & i < ageCount then
        if !pmt[age[i]].issued then
          candidateFound := true;
          candidate := age[i];
        end;
      end;
    end;
  end;

  -- lane updates at the edge
  if refused then
    pmt[laneRequest.pmt].issued := false;
  end;
  barred := refused;
  if candidateFound then
    pmt[candidate].issued := true;
    nextLaneRequest.valid := true;
    nextLaneRequest.pmt := candidate;
    nextLaneRequest.key := pmt[candidate].key;
  end;

  if filled then
    cache[victim].valid := true;
    cache[victim].key := repliedKey;
    cache[victim].way := replyFlop.way;
    pointer := (pointer + 1) % CACHE_ENTRIES;
  end;
  filledLastCycle := filled;
  if filled then
    lastFilled := victim;
  else
    undefine lastFilled;
  end;
  found := false;
  for c: CacheIndex do
    if !found & !cache[c].valid then
      found := true;
      victim := c;
    end;
  end;
  if !found then
    victim := pointer;
  end;

  if replyFlop.valid then
    undefine pmt[replied];
    pmt[replied].valid := false;
    pmt[replied].issued := false;
    found := false;
    for i: PmtIndex do
      if i < ageCount & age[i] = replied then
        found := true;
      end;
      if found & i + 1 < ageCount then
        age[i] := age[i + 1];
      end;
    end;
    ageCount := ageCount - 1;
    undefine age[ageCount];
  end;

  if allocate then
    -- the free entry is taken from the registered valid bits, so the entry freed in this
    -- cycle is not a candidate
    allocated := false;
    for p: PmtIndex do
      if !allocated & !pmt[p].valid & !(replyFlop.valid & p = replied) then
        allocated := true;
        pmt[p].valid := true;
        pmt[p].issued := false;
        pmt[p].key := hashRegister.key;
        age[ageCount] := p;
        ageCount := ageCount + 1;
      end;
    end;
    if !allocated then
      stopped := true;
    end;
  end;

  -- registers
  undefine hashRegister;
  hashRegister.valid := look;
  if look then
    hashRegister.key := lookKey;
  end;
  replyFlop := nextReplyFlop;
  laneRequest := nextLaneRequest;
  stage2 := nextStage2;
  creditCounted := creditReturn;
  creditReturn := nextCreditReturn;
  flop := nextFlop;
  compare := nextCompare;
  -- fields that no later stage reads are dropped to keep the state space small
  if nextResult.valid & !nextResult.insert then
    undefine nextResult.key;
    if nextResult.source = FROM_OTHER then
      undefine nextResult.way;
      undefine nextResult.overflow;
    end;
  end;
  result := nextResult;
  buffer := nextBuffer;
end;

procedure Reset();
begin
  undefine stage2;
  stage2.valid := false;
  credits := QUEUE_ENTRIES;
  creditReturn := false;
  creditCounted := false;

  undefine queue;
  queueCount := 0;
  undefine flop;
  flop.valid := false;
  undefine compare;
  compare.valid := false;
  undefine result;
  result.valid := false;
  undefine buffer;
  buffer.valid := false;
  undefine replies;
  replyCount := 0;
  undefine memory;
  undefine claimed;
  for s: SetIndex do
    for w: Way do
      memory[s][w].valid := false;
      claimed[s][w].valid := false;
    end;
  end;

  undefine hashRegister;
  hashRegister.valid := false;
  undefine replyFlop;
  replyFlop.valid := false;
  undefine pmt;
  for p: PmtIndex do
    pmt[p].valid := false;
    pmt[p].issued := false;
  end;
  undefine age;
  ageCount := 0;
  undefine laneRequest;
  laneRequest.valid := false;
  barred := false;
  undefine cache;
  for c: CacheIndex do
    cache[c].valid := false;
  end;
  victim := 0;
  pointer := 0;
  filledLastCycle := false;
  undefine lastFilled;
  stopped := false;
end;

-- the traffic is split, because both together take longer than five minutes: other lanes at
-- full rate with the lane idle, or the lane alone with the set already holding 0 to 4 keys of
-- other lanes
startstate "shard traffic"
begin
  Reset();
  traffic := SHARD_TRAFFIC;
end;

ruleset held: WayCount do
  startstate "lane traffic"
  var count: WayCount;
  begin
    Reset();
    traffic := LANE_TRAFFIC;
    count := 0;
    for t: Tag do
      if count < held then
        memory[0][count].valid := true;
        memory[0][count].tag := t;
        claimed[0][count] := memory[0][count];
        count := count + 1;
      end;
    end;
  end;
end;

-- one rule per clock cycle, with the inputs of the cycle as parameters

ruleset grant: GrantKind; pop: boolean do
  rule "cycle"
    grant != GRANT_OTHER &
    (grant = GRANT_LANE) = (laneRequest.valid & credits > 0) &
    (pop -> replyCount > 0)
  ==>
  var none: Key;
  begin
    undefine none;
    Cycle(grant, none, pop, false, none);
  end;
end;

ruleset s: SetIndex; t: Tag; pop: boolean do
  rule "cycle with a request of another lane"
    traffic = SHARD_TRAFFIC & credits > 0 & (pop -> replyCount > 0)
  ==>
  var key: Key; none: Key;
  begin
    key.set := s;
    key.tag := t;
    undefine none;
    Cycle(GRANT_OTHER, key, pop, false, none);
  end;
end;

ruleset grant: GrantKind; pop: boolean; s: SetIndex; t: Tag do
  rule "cycle with a lookup"
    traffic = LANE_TRAFFIC & grant != GRANT_OTHER &
    (grant = GRANT_LANE) = (laneRequest.valid & credits > 0) &
    (pop -> replyCount > 0)
  ==>
  var key: Key; none: Key;
  begin
    key.set := s;
    key.tag := t;
    undefine none;
    Cycle(grant, none, pop, true, key);
  end;
end;

-- properties

-- a lookup that finds no free pmt entry is discarded, which stands for the lane stop threshold
assume "the lane stop threshold holds" !stopped;

invariant "ways fill in order"
  forall s: SetIndex do forall w: Way do
    w > 0 & claimed[s][w].valid -> claimed[s][w - 1].valid
  end end;

invariant "a written way holds its claimed tag"
  forall s: SetIndex do forall w: Way do
    memory[s][w].valid -> claimed[s][w].valid & memory[s][w].tag = claimed[s][w].tag
  end end;

invariant "the cache never holds a key twice"
  forall c1: CacheIndex do forall c2: CacheIndex do
    c1 != c2 & cache[c1].valid & cache[c2].valid -> !SameKey(cache[c1].key, cache[c2].key)
  end end;

invariant "the pmt never holds a key twice"
  forall p1: PmtIndex do forall p2: PmtIndex do
    p1 != p2 & pmt[p1].valid & pmt[p2].valid -> !SameKey(pmt[p1].key, pmt[p2].key)
  end end;

invariant "the age order holds every pmt entry"
  ageCount = PMT_ENTRIES - PmtFree();

invariant "credits are conserved"
  credits + (creditReturn ? 1 : 0) + (creditCounted ? 1 : 0) + (stage2.valid ? 1 : 0) +
    queueCount = QUEUE_ENTRIES;

invariant "every request in the pipeline has a reply slot"
  replyCount + (compare.valid ? 1 : 0) + (result.valid ? 1 : 0) <= REPLY_SLOTS;
