-- Cache ordering as messages between the request side, the tag pipeline, the
-- dispatch queue, the AXI fabric and the lanes. A block's data is the address
-- it was read from.

const
  SETS: 2;
  WAYS: 2;
  BLOCKS: 4;
  QUEUE_DEPTH: 4;
  READ_LIMIT: 4;
  FIFO_DEPTH: 3;
  RREADY_MARGIN: 3;

type
  set_t: 0..SETS - 1;
  way_t: 0..WAYS - 1;
  block_t: 0..BLOCKS - 1;
  stray_t: 0..BLOCKS;
  kind_t: enum { Marker, Hit, Miss };

  tag_t: record
    valid: boolean;
    block: block_t;
  end;

  item_t: record
    command: boolean;
    block: block_t;
  end;

  entry_t: record
    kind: kind_t;
    block: block_t;
    way: way_t;
  end;

  -- stray marks a beat of a read that a core reset discarded
  beat_t: record
    valid: boolean;
    data: block_t;
    stray: boolean;
  end;

var
  -- request side, and what the lanes expect next, oldest first
  lookup_valid: boolean;
  lookup: item_t;
  expected: array [0..QUEUE_DEPTH] of item_t;
  expected_count: 0..QUEUE_DEPTH + 1;

  -- tag pipeline
  tags: array [set_t] of array [way_t] of tag_t;
  least_recent: array [set_t] of way_t;
  ar: array [0..READ_LIMIT - 1] of block_t;
  ar_count: 0..READ_LIMIT;
  outstanding: 0..READ_LIMIT;
  awaiting: 0..READ_LIMIT;

  -- data SRAMs and dispatch queue
  blocks: array [set_t] of array [way_t] of block_t;
  queue: array [0..QUEUE_DEPTH - 1] of entry_t;
  queue_count: 0..QUEUE_DEPTH;

  -- read path behind the pins
  pins: beat_t;
  rready: boolean;
  fifo: array [0..FIFO_DEPTH - 1] of block_t;
  fifo_count: 0..FIFO_DEPTH;

  -- fabric
  fabric: array [0..READ_LIMIT - 1] of block_t;
  fabric_count: 0..READ_LIMIT;
  stray_valid: boolean;
  stray_data: block_t;

-- With two sets the last block sits alone in set 1.
function set_of(block: block_t): set_t;
begin
  if block = BLOCKS - 1 then
    return SETS - 1;
  end;
  return 0;
end;

-- Way that holds the block, or WAYS for a miss
function hit_way(block: block_t): 0..WAYS;
var set: set_t;
begin
  set := set_of(block);
  for way: way_t do
    if tags[set][way].valid then
      if tags[set][way].block = block then
        return way;
      end;
    end;
  end;
  return WAYS;
end;

function victim(set: set_t): way_t;
begin
  for way: way_t do
    if !tags[set][way].valid then
      return way;
    end;
  end;
  return least_recent[set];
end;

function misses_queued(set: set_t; way: way_t): boolean;
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].kind = Miss & set_of(queue[i].block) = set & queue[i].way = way then
        return true;
      end;
    end;
  end;
  return false;
end;

function misses(): 0..QUEUE_DEPTH;
var count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].kind = Miss then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Queue position of the n-th queued miss, oldest first
function nth_miss(n: 0..QUEUE_DEPTH - 1): 0..QUEUE_DEPTH - 1;
var count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].kind = Miss then
        if count = n then
          return i;
        end;
        count := count + 1;
      end;
    end;
  end;
  error "fewer misses queued than reads in flight";
end;

function reads(): 0..READ_LIMIT + 2;
begin
  return fifo_count + (pins.valid ? 1 : 0) + fabric_count + ar_count;
end;

-- Block of the n-th read in flight, oldest first: read FIFO, pin register,
-- fabric, reads waiting for AR
function nth_read(n: 0..READ_LIMIT + 1): block_t;
var later: 0..READ_LIMIT + 1;
begin
  if n < fifo_count then
    return fifo[n];
  end;
  later := n - fifo_count;
  if pins.valid then
    if later = 0 then
      return pins.data;
    end;
    later := later - 1;
  end;
  if later < fabric_count then
    return fabric[later];
  end;
  return ar[later - fabric_count];
end;

procedure enqueue(kind: kind_t; block: block_t; way: way_t);
begin
  queue[queue_count].kind := kind;
  queue[queue_count].block := block;
  queue[queue_count].way := way;
  queue_count := queue_count + 1;
  lookup_valid := false;
  undefine lookup;
end;

procedure dequeue();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

-- The lanes take blocks in the order they were looked up.
procedure lanes_take(command: boolean);
begin
  assert expected_count > 0 "block dispatched that was never looked up";
  assert expected[0].command = command "block and command marker out of order";
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < expected_count then
      expected[i] := expected[i + 1];
    else
      undefine expected[i];
    end;
  end;
  undefine expected[QUEUE_DEPTH];
  expected_count := expected_count - 1;
end;

procedure lanes_take_block(data: block_t);
begin
  assert expected_count > 0 "block dispatched that was never looked up";
  assert !expected[0].command "block dispatched in place of a command marker";
  assert expected[0].block = data "block carries the data of another address";
  lanes_take(false);
end;

-- One clock of the read path. The pin register goes into the FIFO, a beat
-- offered while rready is high is taken into the pin register, and rready
-- follows the free space seen at the start of the cycle, so it falls a
-- cycle late.
procedure clock_read_path(offered: boolean; data: block_t; stray: boolean);
var free: 0..FIFO_DEPTH;
begin
  free := FIFO_DEPTH - fifo_count;

  if pins.valid then
    assert !pins.stray "beat sent before the fabric's reset was kept";
    assert fifo_count < FIFO_DEPTH "read FIFO overflow";
    fifo[fifo_count] := pins.data;
    fifo_count := fifo_count + 1;
  end;
  undefine pins;
  pins.valid := false;

  if offered then
    cover "beat taken while rready falls" free < RREADY_MARGIN;
    cover "beat dropped as unexpected" awaiting = 0;
    -- no read awaits a beat: dropped and flagged as unexpected
    if awaiting > 0 then
      awaiting := awaiting - 1;
      pins.valid := true;
      pins.data := data;
      pins.stray := stray;
    end;
  end;

  rready := free >= RREADY_MARGIN;
end;

procedure reset_block();
begin
  lookup_valid := false;
  undefine lookup;
  undefine expected;
  expected_count := 0;

  for set: set_t do
    for way: way_t do
      tags[set][way].valid := false;
      undefine tags[set][way].block;
    end;
    least_recent[set] := 0;
  end;
  undefine ar;
  ar_count := 0;
  outstanding := 0;
  awaiting := 0;

  -- contents of an invalid way are never read
  undefine blocks;
  undefine queue;
  queue_count := 0;

  undefine pins;
  pins.valid := false;
  rready := false;
  undefine fifo;
  fifo_count := 0;

  undefine fabric;
  fabric_count := 0;
end;

-- After a core reset (and at power-up) the fabric may still send one beat of
-- a read that the reset discarded.
ruleset stray: stray_t do
  startstate "after core reset"
  begin
    reset_block();
    stray_valid := stray < BLOCKS;
    if stray < BLOCKS then
      stray_data := stray;
    else
      undefine stray_data;
    end;
  end;
end;

-- Request side

ruleset block: block_t do
  rule "request side issues a block lookup"
    !lookup_valid & expected_count <= QUEUE_DEPTH
  ==>
  begin
    lookup_valid := true;
    lookup.command := false;
    lookup.block := block;
    expected[expected_count] := lookup;
    expected_count := expected_count + 1;
  end;
end;

rule "request side issues a command marker"
  !lookup_valid & expected_count <= QUEUE_DEPTH
==>
begin
  lookup_valid := true;
  lookup.command := true;
  undefine lookup.block;
  expected[expected_count] := lookup;
  expected_count := expected_count + 1;
end;

-- Tag pipeline

rule "tag pipeline queues a command marker"
  lookup_valid & queue_count < QUEUE_DEPTH & lookup.command
==>
begin
  queue[queue_count].kind := Marker;
  queue_count := queue_count + 1;
  lookup_valid := false;
  undefine lookup;
end;

rule "tag pipeline hit"
  lookup_valid & queue_count < QUEUE_DEPTH & !lookup.command
  & hit_way(lookup.block) < WAYS
==>
var way: way_t;
begin
  way := hit_way(lookup.block);
  least_recent[set_of(lookup.block)] := WAYS - 1 - way;
  enqueue(Hit, lookup.block, way);
end;

-- A miss allocates its way at once and queues its read for AR, but its data
-- is written only at the head of the dispatch queue.
rule "tag pipeline miss"
  lookup_valid & queue_count < QUEUE_DEPTH & !lookup.command
  & outstanding < READ_LIMIT & hit_way(lookup.block) = WAYS
==>
var
  set: set_t;
  way: way_t;
begin
  set := set_of(lookup.block);
  way := victim(set);
  tags[set][way].valid := true;
  tags[set][way].block := lookup.block;
  least_recent[set] := WAYS - 1 - way;
  ar[ar_count] := lookup.block;
  ar_count := ar_count + 1;
  outstanding := outstanding + 1;
  enqueue(Miss, lookup.block, way);
end;

-- AXI fabric: one ID, reads return in order

-- The fabric finishes its reset, sending or dropping the beat it still holds,
-- before it takes a new read.
rule "fabric accepts AR"
  ar_count > 0 & !stray_valid
==>
begin
  fabric[fabric_count] := ar[0];
  fabric_count := fabric_count + 1;
  awaiting := awaiting + 1;
  for i := 0 to READ_LIMIT - 2 do
    if i + 1 < ar_count then
      ar[i] := ar[i + 1];
    else
      undefine ar[i];
    end;
  end;
  undefine ar[READ_LIMIT - 1];
  ar_count := ar_count - 1;
end;

rule "read path clock without a beat"
  pins.valid | rready != (FIFO_DEPTH - fifo_count >= RREADY_MARGIN)
==>
begin
  clock_read_path(false, 0, false);
end;

rule "fabric sends R beat"
  rready & fabric_count > 0
==>
var data: block_t;
begin
  data := fabric[0];
  for i := 0 to READ_LIMIT - 2 do
    if i + 1 < fabric_count then
      fabric[i] := fabric[i + 1];
    else
      undefine fabric[i];
    end;
  end;
  undefine fabric[READ_LIMIT - 1];
  fabric_count := fabric_count - 1;
  clock_read_path(true, data, false);
end;

rule "fabric sends a beat from before its reset"
  rready & stray_valid
==>
var data: block_t;
begin
  data := stray_data;
  stray_valid := false;
  undefine stray_data;
  clock_read_path(true, data, true);
end;

rule "fabric drops a beat from before its reset"
  stray_valid
==>
begin
  stray_valid := false;
  undefine stray_data;
end;

-- Dispatch queue head

rule "dispatch command marker"
  queue_count > 0 & queue[0].kind = Marker
==>
begin
  lanes_take(true);
  dequeue();
end;

rule "dispatch hit"
  queue_count > 0 & queue[0].kind = Hit
==>
var
  set: set_t;
  way: way_t;
begin
  set := set_of(queue[0].block);
  way := queue[0].way;
  assert !isundefined(blocks[set][way]) "hit reads a way that was never filled";
  lanes_take_block(blocks[set][way]);
  dequeue();
end;

rule "fill and dispatch miss"
  queue_count > 0 & fifo_count > 0 & queue[0].kind = Miss
==>
var
  set: set_t;
  way: way_t;
begin
  set := set_of(queue[0].block);
  way := queue[0].way;
  assert fifo[0] = queue[0].block "read FIFO head belongs to another miss";
  blocks[set][way] := fifo[0];
  lanes_take_block(fifo[0]);

  for i := 0 to FIFO_DEPTH - 2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    else
      undefine fifo[i];
    end;
  end;
  undefine fifo[FIFO_DEPTH - 1];
  fifo_count := fifo_count - 1;
  outstanding := outstanding - 1;
  dequeue();
end;

-- Properties

invariant "a filled way holds the block its tag names"
  forall set: set_t do
    forall way: way_t do
      tags[set][way].valid & !misses_queued(set, way) ->
      blocks[set][way] = tags[set][way].block
    endforall
  endforall;

invariant "a block is cached in one way at most"
  forall set: set_t do
    !(tags[set][0].valid & tags[set][1].valid) | tags[set][0].block != tags[set][1].block
  endforall;

invariant "reads in flight follow the queued misses"
  reads() = misses()
  & (pins.valid -> !pins.stray)
  & forall n: 0..QUEUE_DEPTH - 1 do
      n < reads() -> nth_read(n) = queue[nth_miss(n)].block
    endforall;

invariant "outstanding reads are counted"
  outstanding = reads() & awaiting = fabric_count;

liveness "every lookup is dispatched"
  expected_count = 0;

cover "read FIFO full"
  fifo_count = FIFO_DEPTH;

cover "hit queued ahead of a miss that evicted its way"
  exists i: 0..QUEUE_DEPTH - 2 do
    exists j: 1..QUEUE_DEPTH - 1 do
      i < j & j < queue_count
      & queue[i].kind = Hit & queue[j].kind = Miss
      & set_of(queue[i].block) = set_of(queue[j].block) & queue[i].way = queue[j].way
    endexists
  endexists;

-- set 0 holds B and D, miss A in set 1 heads the queue, hits B and D follow,
-- then miss C evicts B, with both reads already returned
cover "hits between two misses whose beats came back to back"
  queue_count = 4
  & queue[0].kind = Miss & queue[1].kind = Hit & queue[2].kind = Hit & queue[3].kind = Miss
  & set_of(queue[0].block) != set_of(queue[3].block)
  & queue[1].way != queue[2].way & queue[3].way = queue[1].way
  & set_of(queue[1].block) = set_of(queue[3].block)
  & set_of(queue[2].block) = set_of(queue[3].block)
  & fifo_count + (pins.valid ? 1 : 0) = 2;
