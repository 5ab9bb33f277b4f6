-- Tag pipeline, dispatch queue and read path, one rule firing per clock cycle.
-- A block's data is the address it was read from.

const
  SETS: 1;
  WAYS: 2;
  BLOCKS: 3;
  QUEUE_DEPTH: 3;
  READ_LIMIT: 2;
  FIFO_DEPTH: 3;
  RREADY_MARGIN: 3;
  BYPASS_DEPTH: 2;

type
  set_t: 0..SETS - 1;
  way_t: 0..WAYS - 1;
  block_t: 0..BLOCKS - 1;
  request_t: 0..BLOCKS;
  kind_t: enum { Hit, Miss };
  phase_t: enum { Running, Waiting, Sweeping };

  -- old marks a tag written before the last invalidate write
  tag_t: record
    valid: boolean;
    block: block_t;
    old: boolean;
  end;
  word_t: array [way_t] of tag_t;

  stage_t: record
    valid: boolean;
    block: block_t;
    word: word_t;
  end;

  allocation_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    tag: tag_t;
  end;

  write_t: record
    valid: boolean;
    set: set_t;
    word: word_t;
  end;

  entry_t: record
    kind: kind_t;
    block: block_t;
    way: way_t;
  end;

var
  -- blocks looked up and not yet taken by the lanes, oldest first
  expected: array [0..QUEUE_DEPTH + 1] of block_t;
  expected_count: 0..QUEUE_DEPTH + 2;

  -- tag SRAM, LRU bits, bypass (newest first) and the two read stages
  sram: array [set_t] of word_t;
  least_recent: array [set_t] of way_t;
  pending: write_t;
  bypass: array [0..1] of allocation_t;
  stage: array [1..2] of stage_t;

  -- invalidate
  phase: phase_t;
  sweep_set: set_t;

  -- data SRAMs and dispatch queue
  blocks: array [set_t] of array [way_t] of block_t;
  queue: array [0..QUEUE_DEPTH - 1] of entry_t;
  queue_count: 0..QUEUE_DEPTH;

  -- reads
  ar: array [0..READ_LIMIT - 1] of block_t;
  ar_count: 0..READ_LIMIT;
  outstanding: 0..READ_LIMIT;
  awaiting: 0..READ_LIMIT;
  fabric: array [0..READ_LIMIT - 1] of block_t;
  fabric_count: 0..READ_LIMIT;
  pins_valid: boolean;
  pins_data: block_t;
  rready: boolean;
  fifo: array [0..FIFO_DEPTH - 1] of block_t;
  fifo_count: 0..FIFO_DEPTH;

-- With two sets the last block sits alone in set 1.
function set_of(block: block_t): set_t;
begin
  if block = BLOCKS - 1 then
    return SETS - 1;
  end;
  return 0;
end;

function other(way: way_t): way_t;
begin
  return WAYS - 1 - way;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  for way: way_t do
    if a[way].valid != b[way].valid then
      return false;
    end;
    if a[way].valid then
      if a[way].block != b[way].block | a[way].old != b[way].old then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Tag SRAM word of a set once every write made so far has landed
function architectural(set: set_t): word_t;
begin
  if pending.valid then
    if pending.set = set then
      return pending.word;
    end;
  end;
  return sram[set];
end;

function cached(set: set_t; way: way_t): boolean;
var word: word_t;
begin
  word := architectural(set);
  return word[way].valid;
end;

function cached_block(set: set_t; way: way_t): block_t;
var word: word_t;
begin
  word := architectural(set);
  return word[way].block;
end;

function cached_before_invalidate(set: set_t; way: way_t): boolean;
var word: word_t;
begin
  word := architectural(set);
  return word[way].old;
end;

-- Word as read, with the bypassed allocations of its set laid over it
function view(lookup: stage_t): word_t;
var
  word: word_t;
  entry: 0..1;
begin
  word := lookup.word;
  for age := 0 to 1 do
    entry := 1 - age;
    if bypass[entry].valid then
      if bypass[entry].set = set_of(lookup.block) then
        word[bypass[entry].way] := bypass[entry].tag;
      end;
    end;
  end;
  return word;
end;

-- Way that holds the block, or WAYS for a miss
function hit_way(word: word_t; block: block_t): 0..WAYS;
begin
  for way: way_t do
    if word[way].valid then
      if word[way].block = block then
        return way;
      end;
    end;
  end;
  return WAYS;
end;

function victim(word: word_t; set: set_t): way_t;
begin
  for way: way_t do
    if !word[way].valid then
      return way;
    end;
  end;
  return least_recent[set];
end;

function stage_two_misses(): boolean;
var word: word_t;
begin
  word := view(stage[2]);
  return hit_way(word, stage[2].block) = WAYS;
end;

-- Stage 2 holds its lookup while the queue is full, or, for a miss, while
-- the read limit is reached.
function stalled(): boolean;
begin
  if !stage[2].valid then
    return false;
  end;
  if queue_count = QUEUE_DEPTH then
    return true;
  end;
  if stage_two_misses() then
    return outstanding = READ_LIMIT;
  end;
  return false;
end;

function can_issue(): boolean;
begin
  return phase = Running & !pending.valid & !stalled();
end;

function idle(): boolean;
begin
  return queue_count = 0 & outstanding = 0
    & !stage[1].valid & !stage[2].valid & !pending.valid;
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

function reads(): 0..READ_LIMIT + FIFO_DEPTH + 2;
begin
  return fifo_count + (pins_valid ? 1 : 0) + fabric_count + ar_count;
end;

-- Block of the n-th read in flight, oldest first: read FIFO, pin register,
-- fabric, reads waiting for AR
function nth_read(n: 0..READ_LIMIT + FIFO_DEPTH + 1): block_t;
var later: 0..READ_LIMIT + FIFO_DEPTH + 1;
begin
  if n < fifo_count then
    return fifo[n];
  end;
  later := n - fifo_count;
  if pins_valid then
    if later = 0 then
      return pins_data;
    end;
    later := later - 1;
  end;
  if later < fabric_count then
    return fabric[later];
  end;
  return ar[later - fabric_count];
end;

procedure lanes_take(data: block_t);
begin
  assert expected_count > 0 "block dispatched that was never looked up";
  assert expected[0] = data "block carries the data of another address";
  for i := 0 to QUEUE_DEPTH do
    if i + 1 < expected_count then
      expected[i] := expected[i + 1];
    else
      undefine expected[i];
    end;
  end;
  undefine expected[QUEUE_DEPTH + 1];
  expected_count := expected_count - 1;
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

procedure enqueue(kind: kind_t; block: block_t; way: way_t);
begin
  queue[queue_count].kind := kind;
  queue[queue_count].block := block;
  queue[queue_count].way := way;
  queue_count := queue_count + 1;
end;

-- A hit reads its way at the head. A miss writes its block into its way and
-- forwards it at the head once its data is at the head of the read FIFO.
procedure dispatch();
var
  set: set_t;
  way: way_t;
begin
  set := set_of(queue[0].block);
  way := queue[0].way;
  if queue[0].kind = Hit then
    assert !isundefined(blocks[set][way]) "hit reads a way that was never filled";
    lanes_take(blocks[set][way]);
  else
    assert fifo[0] = queue[0].block "read FIFO head belongs to another miss";
    blocks[set][way] := fifo[0];
    lanes_take(fifo[0]);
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
  end;
  dequeue();
end;

-- Stage 2 decides hit or miss from the word it read two cycles ago and the
-- last two allocations. A miss writes the whole set word, as it saw it, in
-- the next cycle.
procedure resolve();
var
  block: block_t;
  set: set_t;
  word: word_t;
  way: 0..WAYS;
  changed: 0..WAYS;
begin
  block := stage[2].block;
  set := set_of(block);
  word := view(stage[2]);
  assert same_word(word, architectural(set)) "lookup sees a tag word that an earlier write has changed";

  changed := 0;
  for w: way_t do
    if stage[2].word[w].valid != word[w].valid then
      changed := changed + 1;
    elsif word[w].valid then
      if stage[2].word[w].block != word[w].block then
        changed := changed + 1;
      end;
    end;
  end;
  cover "lookup needs one bypassed allocation" changed = 1;
  cover "lookup needs two bypassed allocations" changed = 2;
  cover "lookup hits on a block whose allocation write has not landed"
    hit_way(word, block) < WAYS & hit_way(stage[2].word, block) = WAYS;

  way := hit_way(word, block);
  if way < WAYS then
    least_recent[set] := other(way);
    enqueue(Hit, block, way);
    return;
  end;

  way := victim(word, set);
  word[way].valid := true;
  word[way].block := block;
  word[way].old := false;
  pending.valid := true;
  pending.set := set;
  pending.word := word;
  if BYPASS_DEPTH = 2 then
    bypass[1] := bypass[0];
  end;
  if BYPASS_DEPTH >= 1 then
    bypass[0].valid := true;
    bypass[0].set := set;
    bypass[0].way := way;
    bypass[0].tag := word[way];
  end;
  least_recent[set] := other(way);
  ar[ar_count] := block;
  ar_count := ar_count + 1;
  outstanding := outstanding + 1;
  enqueue(Miss, block, way);
end;

procedure clear_tag(var tag: tag_t);
begin
  tag.valid := false;
  undefine tag.block;
  undefine tag.old;
end;

procedure mark_old(var word: word_t);
begin
  for way: way_t do
    if word[way].valid then
      word[way].old := true;
    end;
  end;
end;

-- One clock cycle. Every decision reads the registers as they were at the
-- start of the cycle.
procedure clock(request: request_t; take: boolean; arready: boolean; rvalid: boolean;
                write_invalidate: boolean);
var
  stall: boolean;
  sweep_start: boolean;
  port_busy: boolean;
  fifo_start: 0..FIFO_DEPTH;
  issued: stage_t;
begin
  stall := stalled();
  sweep_start := phase = Waiting & idle();
  port_busy := pending.valid;
  fifo_start := fifo_count;

  -- dispatch queue head
  if take then
    dispatch();
  end;

  -- AR channel
  if arready then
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

  -- R channel: pin register into the FIFO, then a new beat into the pin
  -- register. rready follows the free space at the start of the cycle, so
  -- it falls a cycle late.
  if pins_valid then
    assert fifo_start < FIFO_DEPTH "read FIFO overflow";
    fifo[fifo_count] := pins_data;
    fifo_count := fifo_count + 1;
    pins_valid := false;
    undefine pins_data;
  end;
  if rvalid then
    cover "beat taken while rready falls" FIFO_DEPTH - fifo_start < RREADY_MARGIN;
    pins_valid := true;
    pins_data := fabric[0];
    awaiting := awaiting - 1;
    for i := 0 to READ_LIMIT - 2 do
      if i + 1 < fabric_count then
        fabric[i] := fabric[i + 1];
      else
        undefine fabric[i];
      end;
    end;
    undefine fabric[READ_LIMIT - 1];
    fabric_count := fabric_count - 1;
  end;
  rready := FIFO_DEPTH - fifo_start >= RREADY_MARGIN;

  -- tag SRAM port: last cycle's allocation lands, stage 2 resolves, then a
  -- sweep write or a new read takes the port if it is free
  if pending.valid then
    sram[pending.set] := pending.word;
    pending.valid := false;
    undefine pending.set;
    undefine pending.word;
  end;

  if stage[2].valid & !stall then
    resolve();
  end;

  if phase = Sweeping & !port_busy then
    for way: way_t do
      clear_tag(sram[sweep_set][way]);
    end;
    least_recent[sweep_set] := 0;
    for i := 0 to 1 do
      if bypass[i].valid then
        if bypass[i].set = sweep_set then
          bypass[i].valid := false;
          undefine bypass[i].set;
          undefine bypass[i].way;
          undefine bypass[i].tag;
        end;
      end;
    end;
    if sweep_set = SETS - 1 then
      phase := Running;
      undefine sweep_set;
    else
      sweep_set := sweep_set + 1;
    end;
  end;

  issued.valid := false;
  undefine issued.block;
  undefine issued.word;
  if request < BLOCKS then
    issued.valid := true;
    issued.block := request;
    issued.word := sram[set_of(request)];
    expected[expected_count] := request;
    expected_count := expected_count + 1;
  end;
  if !stall then
    stage[2] := stage[1];
    stage[1] := issued;
  end;

  -- invalidate: wait for the cache to drain, then sweep
  if sweep_start then
    phase := Sweeping;
    sweep_set := 0;
  end;
  if write_invalidate then
    phase := Waiting;
    for set: set_t do
      mark_old(sram[set]);
    end;
    if pending.valid then
      mark_old(pending.word);
    end;
    for i := 1 to 2 do
      if stage[i].valid then
        mark_old(stage[i].word);
      end;
    end;
    for i := 0 to 1 do
      if bypass[i].valid then
        bypass[i].tag.old := true;
      end;
    end;
  end;
end;

startstate "after core reset"
begin
  undefine expected;
  expected_count := 0;
  for set: set_t do
    for way: way_t do
      clear_tag(sram[set][way]);
    end;
    least_recent[set] := 0;
  end;
  pending.valid := false;
  undefine pending.set;
  undefine pending.word;
  for i := 0 to 1 do
    bypass[i].valid := false;
    undefine bypass[i].set;
    undefine bypass[i].way;
    undefine bypass[i].tag;
  end;
  for i := 1 to 2 do
    stage[i].valid := false;
    undefine stage[i].block;
    undefine stage[i].word;
  end;
  phase := Running;
  undefine sweep_set;
  undefine blocks;
  undefine queue;
  queue_count := 0;
  undefine ar;
  ar_count := 0;
  outstanding := 0;
  awaiting := 0;
  undefine fabric;
  fabric_count := 0;
  pins_valid := false;
  undefine pins_data;
  rready := false;
  undefine fifo;
  fifo_count := 0;
end;

-- Per cycle the request side may offer a lookup, the lanes may take a block,
-- the fabric may accept the AR and offer a beat, and software may write
-- CONTROL.invalidate. Choices that cannot change anything are left out.
ruleset request: request_t; take: boolean; arready: boolean; rvalid: boolean;
        write_invalidate: boolean do
  rule "clock"
    (request < BLOCKS -> can_issue())
    & (take -> queue_count > 0 & (queue[0].kind = Hit | fifo_count > 0))
    & (arready -> ar_count > 0)
    & (rvalid -> rready & fabric_count > 0)
    & (write_invalidate -> phase = Running)
  ==>
  begin
    clock(request, take, arready, rvalid, write_invalidate);
  end;
end;

-- Properties

invariant "a filled way holds the block its tag names"
  forall set: set_t do
    forall way: way_t do
      cached(set, way) & !misses_queued(set, way) ->
      blocks[set][way] = cached_block(set, way)
    endforall
  endforall;

invariant "a block is cached in one way at most"
  forall set: set_t do
    !(cached(set, 0) & cached(set, 1)) | cached_block(set, 0) != cached_block(set, 1)
  endforall;

invariant "no tag from before an invalidate survives its sweep"
  phase = Running ->
  forall set: set_t do
    forall way: way_t do
      cached(set, way) -> !cached_before_invalidate(set, way)
    endforall
  endforall;

invariant "reads in flight follow the queued misses"
  reads() = misses()
  & forall n: 0..QUEUE_DEPTH - 1 do
      n < reads() -> nth_read(n) = queue[nth_miss(n)].block
    endforall;

invariant "outstanding reads are counted"
  outstanding = reads() & awaiting = fabric_count;

liveness "every lookup is dispatched"
  expected_count = 0;

liveness "every invalidate finishes"
  phase = Running;

cover "miss waits on the read limit"
  stage[2].valid & outstanding = READ_LIMIT & queue_count < QUEUE_DEPTH
  & stage_two_misses();

cover "hit queued ahead of a miss that evicted its way"
  exists i: 0..QUEUE_DEPTH - 2 do
    exists j: 1..QUEUE_DEPTH - 1 do
      i < j & j < queue_count
      & queue[i].kind = Hit & queue[j].kind = Miss
      & set_of(queue[i].block) = set_of(queue[j].block) & queue[i].way = queue[j].way
    endexists
  endexists;

cover "invalidate waits for a read"
  phase = Waiting & outstanding > 0;
