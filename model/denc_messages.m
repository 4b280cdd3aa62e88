const
  LANES: 2;
  KEYS: 3;
  WAYS: 2;
  PMT_ENTRIES: 2;
  ROB_ENTRIES: 3;
  CACHE_ENTRIES: 1;
  CREDITS: 1;
  REPLY_SLOTS: 1;

  -- the retirement pass proves the liveness property at two rob entries, because rumur's
  -- liveness proof of the full size takes longer than five minutes
  RETIREMENT_PASS: false;

type
  Lane: scalarset(LANES);
  Key: scalarset(KEYS);
  Way: 0..WAYS-1;
  PmtIndex: 0..PMT_ENTRIES-1;
  RobIndex: 0..ROB_ENTRIES-1;
  RobCount: 0..ROB_ENTRIES;
  CacheIndex: 0..CACHE_ENTRIES-1;
  InFlightIndex: 0..ROB_ENTRIES-1;
  InFlightCount: 0..ROB_ENTRIES;
  QueueIndex: 0..CREDITS-1;
  CreditCount: 0..CREDITS;
  ReplyIndex: 0..REPLY_SLOTS-1;
  ReplyCount: 0..REPLY_SLOTS;
  RefusalCount: 0..PMT_ENTRIES;

  Request: record
    valid: boolean;
    lane: Lane;
    pmt: PmtIndex;
    key: Key;
  end;

  Reply: record
    lane: Lane;
    pmt: PmtIndex;
    code: Way;
    first: boolean;
    overflow: boolean;
  end;

  PmtEntry: record
    valid: boolean;
    issued: boolean;
    key: Key;
  end;

  RobEntry: record
    done: boolean;
    pmt: PmtIndex;
    owner: boolean;
    code: Way;
    first: boolean;
    overflow: boolean;
  end;

  CacheEntry: record
    valid: boolean;
    key: Key;
    way: Way;
  end;

  TableWord: record
    valid: boolean;
    key: Key;
  end;

  Wait: record
    waiting: boolean;
    pmt: PmtIndex;
  end;

  LaneState: record
    pmt: array[PmtIndex] of PmtEntry;
    rob: array[RobIndex] of RobEntry;
    robCount: RobCount;
    cache: array[CacheIndex] of CacheEntry;
    cachePointer: CacheIndex;
    stage1: Request;
    refusals: array[PmtIndex] of PmtIndex;
    refusalCount: RefusalCount;
  end;

  ShardState: record
    credits: CreditCount;
    queue: array[QueueIndex] of Request;
    queueCount: CreditCount;
    replies: array[ReplyIndex] of Reply;
    replyCount: ReplyCount;
    table: array[Way] of TableWord;
    waits: array[Lane] of Wait;
  end;

  ClearState: enum { CLEAR_IDLE, CLEAR_DRAIN, CLEAR_SWEEP };

var
  lanes: array[Lane] of LaneState;
  shard: ShardState;
  clearState: ClearState;
  keyReady: boolean;

  -- checker state, never read by the design
  accepted: array[Lane] of array[InFlightIndex] of Key;
  acceptedCount: array[Lane] of InFlightCount;
  firstSeen: array[Key] of boolean;
  claimant: array[Key] of Lane;
  firstRefused: array[Lane] of Wait;

-- helpers

procedure EmptyRequest(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

function InTable(k: Key): boolean;
begin
  return exists w: Way do shard.table[w].valid & shard.table[w].key = k end;
end;

function SetFull(): boolean;
begin
  return forall w: Way do shard.table[w].valid end;
end;

function PmtFull(l: Lane): boolean;
begin
  return forall p: PmtIndex do lanes[l].pmt[p].valid end;
end;

function NothingInFlight(): boolean;
begin
  return forall l: Lane do acceptedCount[l] = 0 end;
end;

function Retrying(l: Lane): boolean;
begin
  return lanes[l].stage1.valid & shard.waits[l].waiting &
         lanes[l].stage1.pmt = shard.waits[l].pmt;
end;

function HeldOut(l: Lane): boolean;
begin
  return lanes[l].stage1.valid & shard.waits[l].waiting &
         lanes[l].stage1.pmt != shard.waits[l].pmt;
end;

-- a waiting lane's kept request has the shard to itself
function Eligible(l: Lane): boolean;
begin
  return lanes[l].stage1.valid & !HeldOut(l) &
         (Retrying(l) | !exists other: Lane do Retrying(other) end);
end;

procedure RobPush(l: Lane; entry: RobEntry);
begin
  assert lanes[l].robCount < ROB_ENTRIES "rob overrun at lookup";
  lanes[l].rob[lanes[l].robCount] := entry;
  lanes[l].robCount := lanes[l].robCount + 1;
end;

procedure Refuse(l: Lane);
begin
  alias lane: lanes[l] do
    assert lane.refusalCount < PMT_ENTRIES "refusal queue overrun";
    lane.refusals[lane.refusalCount] := lane.stage1.pmt;
    lane.refusalCount := lane.refusalCount + 1;

    -- join the waiting set
    if !shard.waits[l].waiting then
      shard.waits[l].waiting := true;
      shard.waits[l].pmt := lane.stage1.pmt;
    end;
    if !firstRefused[l].waiting then
      firstRefused[l].waiting := true;
      firstRefused[l].pmt := lane.stage1.pmt;
    end;

    EmptyRequest(lane.stage1);
  end;
end;

procedure ResetLane(var lane: LaneState);
begin
  undefine lane;
  for p: PmtIndex do
    lane.pmt[p].valid := false;
    lane.pmt[p].issued := false;
  end;
  lane.robCount := 0;
  for c: CacheIndex do
    lane.cache[c].valid := false;
  end;
  lane.cachePointer := 0;
  EmptyRequest(lane.stage1);
  lane.refusalCount := 0;
end;

procedure Retire(l: Lane);
var k: Key;
begin
  assert acceptedCount[l] > 0 "result without an accepted key";
  k := accepted[l][0];
  for i: InFlightIndex do
    if i + 1 < acceptedCount[l] then
      accepted[l][i] := accepted[l][i + 1];
    end;
  end;
  acceptedCount[l] := acceptedCount[l] - 1;
  undefine accepted[l][acceptedCount[l]];

  alias entry: lanes[l].rob[0] do
    if entry.overflow then
      assert !entry.first & entry.code = 0 "overflow result with a code or a first flag";
      assert SetFull() & !InTable(k) "overflow while the set has room or holds the key";
    else
      assert shard.table[entry.code].valid & shard.table[entry.code].key = k
        "result code is not the way that holds the key";
      if entry.first then
        assert !firstSeen[k] "second first occurrence of a key";
        assert claimant[k] = l "first occurrence on a lane whose request did not claim the way";
        firstSeen[k] := true;

        -- nothing reads the claimant after the first occurrence, and a kept one splits states by lane
        undefine claimant[k];
      end;
    end;
  end;

  alias lane: lanes[l] do
    for i: RobIndex do
      if i + 1 < lane.robCount then
        lane.rob[i] := lane.rob[i + 1];
      end;
    end;
    lane.robCount := lane.robCount - 1;
    undefine lane.rob[lane.robCount];
  end;
end;

-- done entries retire as soon as they reach the head, because retirement commutes with every
-- other rule and a later retirement adds states but no new outcome
procedure RetireDone(l: Lane);
begin
  while lanes[l].robCount > 0 & lanes[l].rob[0].done do
    Retire(l);
  end;
end;

startstate "reset"
begin
  for l: Lane do
    ResetLane(lanes[l]);
    undefine accepted[l];
    acceptedCount[l] := 0;
  end;

  undefine shard;
  shard.credits := CREDITS;
  shard.queueCount := 0;
  shard.replyCount := 0;
  for w: Way do
    shard.table[w].valid := false;
  end;
  for l: Lane do
    shard.waits[l].waiting := false;
  end;

  clearState := CLEAR_IDLE;
  keyReady := true;
  for k: Key do
    firstSeen[k] := false;
  end;
  undefine claimant;
  undefine firstRefused;
  for l: Lane do
    firstRefused[l].waiting := false;
  end;
end;

-- key_ready is a register, so it falls one edge after the sequencer leaves idle
rule "key_ready follows the clear sequencer"
  keyReady != (clearState = CLEAR_IDLE)
==>
begin
  keyReady := clearState = CLEAR_IDLE;
end;

-- the ingress, input and hash registers are left out, since the key looks up the lane's
-- tables as it is accepted
ruleset l: Lane; k: Key do
  rule "accept and look up"
    keyReady & lanes[l].robCount < ROB_ENTRIES & !PmtFull(l)
  ==>
  var
    entry: RobEntry;
    hits: 0..CACHE_ENTRIES;
    merged: boolean;
    allocated: boolean;
  begin
    accepted[l][acceptedCount[l]] := k;
    acceptedCount[l] := acceptedCount[l] + 1;

    alias lane: lanes[l] do
      undefine entry;
      hits := 0;
      for c: CacheIndex do
        if lane.cache[c].valid & lane.cache[c].key = k then
          hits := hits + 1;
          entry.done := true;
          entry.code := lane.cache[c].way;
          entry.first := false;
          entry.overflow := false;
        end;
      end;
      assert hits <= 1 "two cache entries match one key";

      if hits = 0 then
        entry.done := false;
        merged := false;
        for p: PmtIndex do
          if lane.pmt[p].valid & lane.pmt[p].key = k then
            assert !merged "two pmt entries hold one key";
            merged := true;
            entry.pmt := p;
            entry.owner := false;
          end;
        end;

        if !merged then
          allocated := false;
          for p: PmtIndex do
            if !allocated & !lane.pmt[p].valid then
              allocated := true;
              lane.pmt[p].valid := true;
              lane.pmt[p].issued := false;
              lane.pmt[p].key := k;
              entry.pmt := p;
              entry.owner := true;
            end;
          end;
          assert allocated "pmt overrun at lookup";
        end;
      end;

      RobPush(l, entry);
    end;
    RetireDone(l);
  end;
end;

-- request issue and the request crossbar

-- the oldest unsent entry is found through its owner in the rob, which is written in
-- allocation order
ruleset l: Lane do
  rule "issue request"
    !lanes[l].stage1.valid &
    exists p: PmtIndex do lanes[l].pmt[p].valid & !lanes[l].pmt[p].issued end
  ==>
  var
    found: boolean;
    p: PmtIndex;
  begin
    alias lane: lanes[l] do
      found := false;
      for position: RobIndex do
        if !found & position < lane.robCount then
          if !lane.rob[position].done then
            if lane.rob[position].owner & !lane.pmt[lane.rob[position].pmt].issued then
              found := true;
              p := lane.rob[position].pmt;
            end;
          end;
        end;
      end;
      assert found "unsent pmt entry without an owner in the rob";

      lane.pmt[p].issued := true;
      lane.stage1.valid := true;
      lane.stage1.lane := l;
      lane.stage1.pmt := p;
      lane.stage1.key := lane.pmt[p].key;
    end;
  end;
end;

-- a refused request leaves stage 1, because stage 1 is a plain register and cannot hold
rule "refuse every request"
  exists l: Lane do lanes[l].stage1.valid end &
  (shard.credits = 0 | !exists l: Lane do Eligible(l) end)
==>
begin
  for l: Lane do
    if lanes[l].stage1.valid then
      Refuse(l);
    end;
  end;
end;

-- the winner is any eligible lane, which covers every state of both round-robin pointers and
-- of the set of lanes granted once
ruleset winner: Lane do
  rule "arbitrate at the shard"
    shard.credits > 0 & Eligible(winner)
  ==>
  begin
    if firstRefused[winner].waiting then
      assert lanes[winner].stage1.pmt = firstRefused[winner].pmt
        "waiting lane granted a request other than its first refused one";
      undefine firstRefused[winner];
      firstRefused[winner].waiting := false;
    end;
    if shard.waits[winner].waiting then
      undefine shard.waits[winner];
      shard.waits[winner].waiting := false;
    end;

    assert shard.queueCount < CREDITS "request queue overrun";
    shard.queue[shard.queueCount] := lanes[winner].stage1;
    shard.queueCount := shard.queueCount + 1;
    shard.credits := shard.credits - 1;
    EmptyRequest(lanes[winner].stage1);

    for l: Lane do
      if lanes[l].stage1.valid then
        Refuse(l);
      end;
    end;
  end;
end;

-- the lane issues nothing in the step that takes a refusal, which stands for the shard's bar in
-- that cycle, and the refused entry is then sent again in age order
ruleset l: Lane do
  rule "refusal returns to the lane"
    lanes[l].refusalCount > 0
  ==>
  var refused: PmtIndex;
  begin
    alias lane: lanes[l] do
      refused := lane.refusals[0];
      assert lane.pmt[refused].valid & lane.pmt[refused].issued
        "refusal for an entry that is not issued";
      lane.pmt[refused].issued := false;
      for i: PmtIndex do
        if i + 1 < lane.refusalCount then
          lane.refusals[i] := lane.refusals[i + 1];
        end;
      end;
      lane.refusalCount := lane.refusalCount - 1;
      undefine lane.refusals[lane.refusalCount];
    end;
  end;
end;

-- shard table

rule "shard takes a request"
  shard.queueCount > 0 & shard.replyCount < REPLY_SLOTS & clearState != CLEAR_SWEEP
==>
var
  request: Request;
  result: Reply;
  found: boolean;
begin
  request := shard.queue[0];
  for i: QueueIndex do
    if i + 1 < shard.queueCount then
      shard.queue[i] := shard.queue[i + 1];
    end;
  end;
  shard.queueCount := shard.queueCount - 1;
  EmptyRequest(shard.queue[shard.queueCount]);

  -- the credit is counted at the top in this same step, since a refusal for want of it could as
  -- well come before the shard takes the request. Only a request sent after this request's reply
  -- would differ, and that reply leaves the queue two edges after the count at the earliest.
  assert shard.credits < CREDITS "credit returned twice";
  shard.credits := shard.credits + 1;

  result.lane := request.lane;
  result.pmt := request.pmt;
  result.first := false;
  result.overflow := false;
  found := false;
  for w: Way do
    if !found & shard.table[w].valid & shard.table[w].key = request.key then
      found := true;
      result.code := w;
    end;
  end;
  for w: Way do
    if !found & !shard.table[w].valid then
      found := true;
      shard.table[w].valid := true;
      shard.table[w].key := request.key;
      claimant[request.key] := request.lane;
      result.code := w;
      result.first := true;
    end;
  end;
  if !found then
    result.code := 0;
    result.overflow := true;
  end;

  shard.replies[shard.replyCount] := result;
  shard.replyCount := shard.replyCount + 1;
end;

-- reply crossbar and the lane's reply

ruleset l: Lane do
  rule "lane takes the reply"
    shard.replyCount > 0 & shard.replies[0].lane = l
  ==>
  var
    reply: Reply;
    p: PmtIndex;
    k: Key;
    owners: 0..ROB_ENTRIES;
    cached: boolean;
    victim: CacheIndex;
    invalidFound: boolean;
  begin
    reply := shard.replies[0];
    for i: ReplyIndex do
      if i + 1 < shard.replyCount then
        shard.replies[i] := shard.replies[i + 1];
      end;
    end;
    shard.replyCount := shard.replyCount - 1;
    undefine shard.replies[shard.replyCount];

    alias lane: lanes[l] do
      p := reply.pmt;
      assert lane.pmt[p].valid & lane.pmt[p].issued "reply for an entry that is not waiting";
      k := lane.pmt[p].key;

      owners := 0;
      for position: RobIndex do
        if position < lane.robCount then
          if !lane.rob[position].done & lane.rob[position].pmt = p then
            alias entry: lane.rob[position] do
              if entry.owner then
                owners := owners + 1;
              end;
              entry.done := true;
              entry.first := entry.owner & reply.first;
              entry.overflow := reply.overflow;
              if reply.overflow then
                entry.code := 0;
              else
                entry.code := reply.code;
              end;
              undefine entry.pmt;
              undefine entry.owner;
            end;
          end;
        end;
      end;
      assert owners = 1 "reply completes no owner entry or two";

      if !reply.overflow then
        cached := exists c: CacheIndex do lane.cache[c].valid & lane.cache[c].key = k end;
        if !cached then
          invalidFound := false;
          victim := lane.cachePointer;
          for c: CacheIndex do
            if !invalidFound & !lane.cache[c].valid then
              invalidFound := true;
              victim := c;
            end;
          end;
          lane.cache[victim].valid := true;
          lane.cache[victim].key := k;
          lane.cache[victim].way := reply.code;
          lane.cachePointer := (lane.cachePointer + 1) % CACHE_ENTRIES;
        end;
      end;

      undefine lane.pmt[p];
      lane.pmt[p].valid := false;
      lane.pmt[p].issued := false;
    end;
    RetireDone(l);
  end;
end;

-- clear

rule "clear requested"
  clearState = CLEAR_IDLE
==>
begin
  clearState := CLEAR_DRAIN;
end;

-- the drain test waits for key_ready to be low, because a key can still be accepted at the
-- edge where key_ready falls and would be missed by a count taken earlier
rule "drain complete"
  clearState = CLEAR_DRAIN & NothingInFlight() & !keyReady
==>
begin
  clearState := CLEAR_SWEEP;
end;

rule "sweep"
  clearState = CLEAR_SWEEP
==>
begin
  for l: Lane do
    assert acceptedCount[l] = 0 "key in flight during the sweep";
    assert lanes[l].robCount = 0 "lane busy during the sweep";
    assert forall p: PmtIndex do !lanes[l].pmt[p].valid end "pmt entry live during the sweep";
    assert !lanes[l].stage1.valid &
           lanes[l].refusalCount = 0 "message in flight during the sweep";
    assert !shard.waits[l].waiting "lane waiting during the sweep";
    for c: CacheIndex do
      undefine lanes[l].cache[c];
      lanes[l].cache[c].valid := false;
    end;
    lanes[l].cachePointer := 0;
  end;
  assert shard.queueCount = 0 & shard.replyCount = 0
    "shard busy during the sweep";

  for w: Way do
    undefine shard.table[w];
    shard.table[w].valid := false;
  end;
  for k: Key do
    firstSeen[k] := false;
  end;
  undefine claimant;
  clearState := CLEAR_IDLE;
end;

-- properties

invariant "ways fill in order"
  forall w: Way do
    w > 0 & shard.table[w].valid -> shard.table[w - 1].valid
  end;

invariant "no key holds two ways"
  forall w1: Way do forall w2: Way do
    w1 != w2 & shard.table[w1].valid & shard.table[w2].valid ->
      shard.table[w1].key != shard.table[w2].key
  end end;

invariant "a first occurrence names a claimed key"
  forall k: Key do firstSeen[k] -> InTable(k) end;

invariant "every claimed key has had its first occurrence once the lanes are idle"
  NothingInFlight() -> forall k: Key do InTable(k) -> firstSeen[k] end;

invariant "a pmt holds a key once"
  forall l: Lane do forall p1: PmtIndex do forall p2: PmtIndex do
    p1 != p2 & lanes[l].pmt[p1].valid & lanes[l].pmt[p2].valid ->
      lanes[l].pmt[p1].key != lanes[l].pmt[p2].key
  end end end;

invariant "credits are conserved"
  shard.credits + shard.queueCount = CREDITS;

invariant "the shard keeps each lane's first refused request"
  forall l: Lane do
    shard.waits[l].waiting = firstRefused[l].waiting &
    (shard.waits[l].waiting -> shard.waits[l].pmt = firstRefused[l].pmt)
  end;

invariant "a kept request stays in its lane's pmt"
  forall l: Lane do
    shard.waits[l].waiting -> lanes[l].pmt[shard.waits[l].pmt].valid
  end;

invariant "the rob holds every accepted key"
  forall l: Lane do
    acceptedCount[l] = lanes[l].robCount
  end;

liveness "every accepted key retires"
  !RETIREMENT_PASS | NothingInFlight();
