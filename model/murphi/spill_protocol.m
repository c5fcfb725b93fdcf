-- SIZES
const
  PARTITIONS: 2;
  WARPS: 1;
  SLOTS: 2;
  DEPTH_LIMIT: 2; -- a drain at this depth is refused
  BEATS: 2;       -- a one-register frame

  -- 0: valid bit and busy count per slot
  -- 1: old rule, a slot is freed at the end of a refill or of an eviction
  -- 2: old rule, a slot is freed at the end of an eviction only
  SLOT_RULE: 0;

  -- 0: a refill that takes the frame under eviction stops the eviction's writes
  -- 1: old rule, the eviction goes on after a refill takes its frame
  EVICTION_RULE: 0;

type
  partition_t: scalarset(PARTITIONS);
  warp_t: scalarset(WARPS);
  slot_t: scalarset(SLOTS);
  depth_t: 0..DEPTH_LIMIT;
  level_t: 0..DEPTH_LIMIT-1;
  beat_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;
  mark_t: 0..BEATS; -- the one beat that carries 1, BEATS for none
  value_t: 0..1;
  busy_t: 0..2;

  phase_t: enum { IDLE, DRAIN_ASK, DRAIN_OPEN, FILL_ASK, FILL_OPEN };

  tag_t: record
    partition: partition_t;
    warp: warp_t;
    level: level_t;
  end;

  -- PARTITION SIDE
  partition_state_t: record
    phase: phase_t;
    warp: warp_t;
    mark: mark_t;                   -- of the drained frame, or of the frame the refill owes
    done: array[beat_t] of boolean; -- beats sent or taken
  end;

  -- Frames as the partition expects them back, kept apart from the top's state
  spilled_t: record
    depth: depth_t;
    mark: array[level_t] of mark_t;
  end;

  -- SPILL ENGINE AND CACHE
  slot_state_t: record
    valid: boolean;
    busy: busy_t;
    tag: tag_t;
    data: array[beat_t] of value_t;
    live: boolean; -- frame not yet taken back by a refill
  end;

  drain_state_t: record
    open: boolean;
    tag: tag_t;
    slot: slot_t;
    taken: array[beat_t] of boolean;
  end;

  eviction_state_t: record
    active: boolean;
    slot: slot_t;
    read: beat_count_t;
    written: beat_count_t;
    dropped: boolean; -- a refill took the frame, so no further write is loaded
  end;

  fill_state_t: record
    open: boolean;
    tag: tag_t;
    hit: boolean;
    slot: slot_t;
    issued: beat_count_t;   -- beats read from the slot, or L1 reads sent
    returned: beat_count_t; -- L1 responses taken
    sent: beat_count_t;     -- beats taken by the partition
  end;

  fill_beat_t: record
    valid: boolean;
    index: beat_t;
    data: value_t;
  end;

  -- L1 PORT
  mem_request_t: record
    valid: boolean;
    write: boolean;
    tag: tag_t;
    index: beat_t;
    data: value_t;
  end;

var
  partition: array[partition_t] of partition_state_t;
  spilled: array[partition_t] of array[warp_t] of spilled_t;

  depth: array[partition_t] of array[warp_t] of depth_t;
  slot: array[slot_t] of slot_state_t;
  drain: drain_state_t;
  eviction: eviction_state_t;
  fill: fill_state_t;
  fill_beat: fill_beat_t;

  mem_request: mem_request_t;
  responses: array[beat_t] of value_t;
  response_count: beat_count_t;

  -- Undefined where a cell holds no evicted copy of a live frame
  l1: array[partition_t] of array[warp_t] of array[level_t] of array[beat_t] of value_t;

  reset_done: boolean;

-- HELPERS
function same_tag(a: tag_t; b: tag_t): boolean;
begin
  return a.partition = b.partition & a.warp = b.warp & a.level = b.level;
end;

function beat_value(m: mark_t; i: beat_t): value_t;
begin
  if m = i then return 1; else return 0; end;
end;

-- Readers that still have a beat of the slot to read
function readers(s: slot_t): busy_t;
var count: busy_t;
begin
  count := 0;
  if eviction.active & !eviction.dropped & eviction.slot = s & eviction.read < BEATS then count := count + 1; end;
  if fill.open & fill.hit & fill.slot = s & fill.issued < BEATS then count := count + 1; end;
  return count;
end;

-- An eviction holds its slot until the L1 has taken its last write
function holders(s: slot_t): busy_t;
var count: busy_t;
begin
  count := 0;
  if eviction.active & eviction.slot = s then count := count + 1; end;
  if fill.open & fill.hit & fill.slot = s & fill.issued < BEATS then count := count + 1; end;
  return count;
end;

function writing(s: slot_t): boolean;
begin
  return drain.open & drain.slot = s;
end;

function slot_free(s: slot_t): boolean;
begin
  if SLOT_RULE = 0 then
    return !slot[s].valid & slot[s].busy = 0 & !writing(s);
  else
    return !slot[s].valid & !writing(s);
  end;
end;

function any_slot_free(): boolean;
begin
  return exists s: slot_t do slot_free(s) end;
end;

-- A drain can be answered now when it will be refused or a slot is free
function drain_ready(p: partition_t): boolean;
begin
  return partition[p].phase = DRAIN_ASK
       & (depth[p][partition[p].warp] = DEPTH_LIMIT | any_slot_free());
end;

function drain_waits_for_slot(): boolean;
begin
  return !any_slot_free()
       & exists p: partition_t do
           partition[p].phase = DRAIN_ASK & depth[p][partition[p].warp] < DEPTH_LIMIT
         end;
end;

-- A mix of two frames, or of two beats of one frame, shows on the path where
-- the beat that was read in error is the marked one
function marked_in_use(): boolean;
begin
  return exists p: partition_t do
           partition[p].phase != IDLE & partition[p].phase != FILL_ASK & partition[p].mark != BEATS
         end
       | exists p: partition_t do exists w: warp_t do exists l: level_t do
           l < spilled[p][w].depth & spilled[p][w].mark[l] != BEATS
         end end end;
end;

procedure tidy_slot(s: slot_t);
begin
  if !slot[s].valid & slot[s].busy = 0 & holders(s) = 0 & !writing(s) then
    undefine slot[s].tag;
    undefine slot[s].data;
    undefine slot[s].live;
  end;
end;

procedure clear_partition(p: partition_t);
begin
  partition[p].phase := IDLE;
  undefine partition[p].warp;
  undefine partition[p].mark;
  undefine partition[p].done;
end;

procedure clear_all();
begin
  for p: partition_t do
    clear_partition(p);
    for w: warp_t do
      spilled[p][w].depth := 0;
      undefine spilled[p][w].mark;
      depth[p][w] := 0;
    end;
  end;
  for s: slot_t do
    slot[s].valid := false;
    slot[s].busy := 0;
    undefine slot[s].tag;
    undefine slot[s].data;
    undefine slot[s].live;
  end;
  drain.open := false;
  undefine drain.tag;
  undefine drain.slot;
  undefine drain.taken;
  eviction.active := false;
  undefine eviction.slot;
  undefine eviction.read;
  undefine eviction.written;
  undefine eviction.dropped;
  fill.open := false;
  undefine fill.tag;
  undefine fill.hit;
  undefine fill.slot;
  undefine fill.issued;
  undefine fill.returned;
  undefine fill.sent;
  fill_beat.valid := false;
  undefine fill_beat.index;
  undefine fill_beat.data;
  mem_request.valid := false;
  undefine mem_request.write;
  undefine mem_request.tag;
  undefine mem_request.index;
  undefine mem_request.data;
  undefine responses;
  response_count := 0;
  undefine l1;
end;

procedure end_eviction();
var s: slot_t;
begin
  s := eviction.slot;
  slot[s].valid := false;
  if SLOT_RULE = 0 then slot[s].busy := slot[s].busy - 1; end;
  eviction.active := false;
  undefine eviction.slot;
  undefine eviction.read;
  undefine eviction.written;
  undefine eviction.dropped;
  tidy_slot(s);
end;

-- The top takes every drain beat in the cycle it arrives
procedure take_drain_beat(p: partition_t; i: beat_t; v: value_t);
var s: slot_t;
begin
  if !drain.open then error "drain beat without an open drain"; end;
  if drain.tag.partition != p then error "drain beat from a partition whose drain is not open"; end;
  if drain.taken[i] then error "drain beat index repeated"; end;
  s := drain.slot;
  assert readers(s) = 0 "cache slot written while a reader holds it";
  slot[s].data[i] := v;
  drain.taken[i] := true;

  if forall j: beat_t do drain.taken[j] end then
    slot[s].valid := true;
    drain.open := false;
    undefine drain.tag;
    undefine drain.slot;
    undefine drain.taken;
  end;
end;

startstate "power up"
begin
  clear_all();
  reset_done := false;
end;

-- PARTITION
ruleset p: partition_t; w: warp_t; m: mark_t do
  rule "call needs a drain"
    partition[p].phase = IDLE & (m = BEATS | !marked_in_use())
  ==>
  begin
    partition[p].phase := DRAIN_ASK;
    partition[p].warp := w;
    partition[p].mark := m;
    for b: beat_t do partition[p].done[b] := false; end;
  end;
end;

ruleset p: partition_t; w: warp_t do
  rule "return needs a refill"
    partition[p].phase = IDLE
  ==>
  begin
    partition[p].phase := FILL_ASK;
    partition[p].warp := w;
  end;
end;

-- Beats leave in any order, as free banks allow
ruleset p: partition_t; i: beat_t do
  rule "drain beat"
    partition[p].phase = DRAIN_OPEN & !partition[p].done[i]
  ==>
  begin
    take_drain_beat(p, i, beat_value(partition[p].mark, i));
    partition[p].done[i] := true;
    if forall j: beat_t do partition[p].done[j] end then
      clear_partition(p);
    end;
  end;
end;

-- SPILL ENGINE
-- Arbitration and the choice among free slots are left free, which covers
-- round robin and every slot order
ruleset p: partition_t; s: slot_t do
  rule "drain request taken"
    !drain.open & drain_ready(p)
    & (depth[p][partition[p].warp] = DEPTH_LIMIT | slot_free(s))
  ==>
  var w: warp_t;
      d: depth_t;
  begin
    w := partition[p].warp;
    d := depth[p][w];

    if d = DEPTH_LIMIT then
      cover "drain refused at the depth limit" true;
      assert spilled[p][w].depth = DEPTH_LIMIT "drain refused below the depth limit";
      clear_partition(p);
    else
      assert readers(s) = 0 "drain takes a cache slot that a reader holds";
      depth[p][w] := d + 1;
      drain.open := true;
      drain.tag.partition := p;
      drain.tag.warp := w;
      drain.tag.level := d;
      drain.slot := s;
      for b: beat_t do drain.taken[b] := false; end;
      slot[s].tag := drain.tag;
      undefine slot[s].data;
      slot[s].live := true;

      spilled[p][w].mark[d] := partition[p].mark;
      spilled[p][w].depth := d + 1;
      partition[p].phase := DRAIN_OPEN;
    end;
  end;
end;

-- The victim is left free, which covers oldest first
ruleset s: slot_t do
  rule "eviction starts"
    !eviction.active & slot[s].valid & drain_waits_for_slot()
  ==>
  begin
    cover "drain waits on a full cache" true;
    eviction.active := true;
    eviction.slot := s;
    eviction.read := 0;
    eviction.written := 0;
    eviction.dropped := false;
    if SLOT_RULE = 0 then slot[s].busy := slot[s].busy + 1; end;
  end;
end;

rule "eviction reads a beat"
  eviction.active & !eviction.dropped & eviction.read < BEATS & !mem_request.valid
==>
var s: slot_t;
begin
  s := eviction.slot;
  mem_request.valid := true;
  mem_request.write := true;
  mem_request.tag := slot[s].tag;
  mem_request.index := eviction.read;
  mem_request.data := slot[s].data[eviction.read];
  eviction.read := eviction.read + 1;
end;

-- A write already at the port is still taken, and only then does the eviction end
rule "eviction ends after a refill took its frame"
  eviction.active & eviction.dropped & !(mem_request.valid & mem_request.write)
==>
begin
  cover "eviction dropped by a refill" true;
  if fill.open & fill_beat.valid & fill.sent + 1 = BEATS then
    cover "last refill beat held until the eviction ends" true;
  end;
  end_eviction();
end;

ruleset p: partition_t do
  rule "refill request taken"
    !fill.open & partition[p].phase = FILL_ASK
  ==>
  var w: warp_t;
      d: depth_t;
  begin
    w := partition[p].warp;
    d := depth[p][w];

    if d = 0 then
      cover "refill refused at depth 0" true;
      assert spilled[p][w].depth = 0 "refill refused with a frame spilled";
      clear_partition(p);
    else
      depth[p][w] := d - 1;
      fill.open := true;
      fill.tag.partition := p;
      fill.tag.warp := w;
      fill.tag.level := d - 1;
      fill.hit := false;
      fill.issued := 0;
      fill.returned := 0;
      fill.sent := 0;
      for s: slot_t do
        if slot[s].valid & same_tag(slot[s].tag, fill.tag) then
          fill.hit := true;
          fill.slot := s;
        end;
      end;
      if fill.hit & SLOT_RULE = 0 then
        slot[fill.slot].valid := false;
        slot[fill.slot].busy := slot[fill.slot].busy + 1;
      end;
      if fill.hit & eviction.active & eviction.slot = fill.slot then
        cover "refill hits a slot under eviction" true;
        -- Only the busy count holds the slot for the refill once the eviction ends, so the old
        -- slot rules keep the old eviction rule.
        if EVICTION_RULE = 0 & SLOT_RULE = 0 then eviction.dropped := true; end;
      end;
      if !fill.hit & eviction.active then
        cover "refill misses while an eviction writes the L1" true;
      end;

      for s: slot_t do
        if !isundefined(slot[s].tag.partition) & same_tag(slot[s].tag, fill.tag) then
          slot[s].live := false;
        end;
      end;
      if fill.hit then undefine l1[p][w][d - 1]; end;
      partition[p].mark := spilled[p][w].mark[d - 1];
      undefine spilled[p][w].mark[d - 1];
      spilled[p][w].depth := d - 1;
      for b: beat_t do partition[p].done[b] := false; end;
      partition[p].phase := FILL_OPEN;
    end;
  end;
end;

rule "refill reads a cache beat"
  fill.open & fill.hit & fill.issued < BEATS & !fill_beat.valid
==>
var s: slot_t;
begin
  s := fill.slot;
  fill_beat.valid := true;
  fill_beat.index := fill.issued;
  fill_beat.data := slot[s].data[fill.issued];
  fill.issued := fill.issued + 1;

  if fill.issued = BEATS then
    if SLOT_RULE = 0 then slot[s].busy := slot[s].busy - 1; end;
    if SLOT_RULE = 1 then slot[s].valid := false; end;
    tidy_slot(s);
  end;
end;

rule "refill sends an L1 read"
  fill.open & !fill.hit & fill.issued < BEATS & !mem_request.valid
==>
begin
  mem_request.valid := true;
  mem_request.write := false;
  mem_request.tag := fill.tag;
  mem_request.index := fill.issued;
  undefine mem_request.data;
  fill.issued := fill.issued + 1;
end;

-- L1 responses are taken only while the refill beat register is free
rule "L1 response taken"
  response_count > 0 & !fill_beat.valid
==>
begin
  if !fill.open then error "L1 response without an open refill"; end;
  if fill.hit then error "L1 response for a refill that hit the cache"; end;
  if fill.returned >= fill.issued then error "L1 response without a read"; end;
  cover "refill data from the L1" true;
  fill_beat.valid := true;
  fill_beat.index := fill.returned;
  fill_beat.data := responses[0];
  for i: beat_t do
    if i + 1 < response_count then responses[i] := responses[i + 1]; end;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
  fill.returned := fill.returned + 1;
end;

ruleset p: partition_t do
  rule "refill beat taken"
    fill_beat.valid & fill.open & fill.tag.partition = p
    & !(fill.sent + 1 = BEATS & eviction.active & eviction.dropped)
  ==>
  var i: beat_t;
  begin
    i := fill_beat.index;
    if partition[p].phase != FILL_OPEN then error "refill beat at a partition with no open refill"; end;
    if partition[p].done[i] then error "refill beat index repeated"; end;
    assert fill_beat.data = beat_value(partition[p].mark, i) "refill returns data other than the drained frame";
    partition[p].done[i] := true;
    fill_beat.valid := false;
    undefine fill_beat.index;
    undefine fill_beat.data;
    fill.sent := fill.sent + 1;

    if fill.sent = BEATS then
      fill.open := false;
      undefine fill.tag;
      undefine fill.hit;
      undefine fill.slot;
      undefine fill.issued;
      undefine fill.returned;
      undefine fill.sent;
      clear_partition(p);
    end;
  end;
end;

-- L1
-- The L1 may take a request at any time, and a write is seen by every later read
rule "L1 takes a request"
  mem_request.valid
==>
var t: tag_t;
    i: beat_t;
begin
  t := mem_request.tag;
  i := mem_request.index;

  if mem_request.write then
    if !eviction.active then error "L1 write without an eviction"; end;
    if slot[eviction.slot].live then
      l1[t.partition][t.warp][t.level][i] := mem_request.data;
    else
      undefine l1[t.partition][t.warp][t.level][i];
    end;
    if eviction.dropped then cover "write at the port taken after its frame left the cache" true; end;
    eviction.written := eviction.written + 1;
    if eviction.written = BEATS then
      end_eviction();
    end;
  else
    assert !isundefined(l1[t.partition][t.warp][t.level][i]) "refill reads the L1 ahead of the frame's eviction write";
    responses[response_count] := l1[t.partition][t.warp][t.level][i];
    undefine l1[t.partition][t.warp][t.level][i];
    response_count := response_count + 1;
  end;

  mem_request.valid := false;
  undefine mem_request.write;
  undefine mem_request.tag;
  undefine mem_request.index;
  undefine mem_request.data;
end;

-- CORE RESET
-- Both ends and the L1 port are cleared and no L1 data is live after it, so
-- the reset returns to the power-up state. It is taken once, so that every
-- state after it is also checked for liveness with no reset left to take.
rule "core reset"
  !reset_done
==>
begin
  if drain.open then cover "core reset with a drain open" true; end;
  if eviction.active & fill.open then cover "core reset during an eviction and a refill" true; end;
  clear_all();
  reset_done := true;
end;

-- PROPERTIES
invariant "one live copy of a frame in the lookup"
  forall a: slot_t do forall b: slot_t do
    (a != b & slot[a].valid & slot[b].valid) -> !same_tag(slot[a].tag, slot[b].tag)
  end end;

invariant "busy count equals the holders of the slot"
  SLOT_RULE != 0 | forall s: slot_t do slot[s].busy = holders(s) end;

invariant "at most one spill operation per partition"
  forall p: partition_t do
    (drain.open & drain.tag.partition = p) -> !(fill.open & fill.tag.partition = p)
  end;

-- The ring master may move SPILL_BASE in such a state, so the old area must see no later write
invariant "no eviction write once nothing is spilled"
  (!drain.open & !fill.open
   & forall s: slot_t do !slot[s].valid end
   & forall p: partition_t do
       partition[p].phase = IDLE & forall w: warp_t do depth[p][w] = 0 end
     end)
  -> (!eviction.active & !(mem_request.valid & mem_request.write));

liveness "every partition and the engine fall idle"
  !drain.open & !eviction.active & !fill.open & !mem_request.valid & response_count = 0
  & forall p: partition_t do partition[p].phase = IDLE end;
