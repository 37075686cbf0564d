-- Free list rings and upper bank power

-- The constants below the sizes remove one rule each, as listed in the
-- models document. RESEED_WRITE gives what a reseed entry does: 0 waits
-- until the upper ring holds no uncommitted free and commits the entry,
-- 1 writes at once and leaves an entry behind uncommitted frees
-- uncommitted with them, 2 writes at once and commits every entry up to it.
const
  LOWER_COUNT: 2;
  UPPER_COUNT: 3;
  BLOCK_COUNT: 5;
  RING_SLOTS: 3;
  MAX_SDU_BLOCKS: 2;

  RESEED_WRITE: 0;
  RESEED_MOVES_MARK: true;
  DRAIN_TO_COMMITTED: true;
  DRAIN_COUNTS_AT_COMMIT: true;
  INGRESS_FINISHES_SDU: true;
  BIST_WAITS_FOR_SDU_END: true;

type
  block_t: 0..BLOCK_COUNT-1;
  ring_index_t: 0..1;
  slot_t: 0..RING_SLOTS-1;
  pointer_t: 0..2*RING_SLOTS-1;
  distance_t: 0..2*RING_SLOTS;
  position_t: 0..BLOCK_COUNT-1;
  length_t: 0..BLOCK_COUNT;
  sdu_t: 0..MAX_SDU_BLOCKS-1;
  sdu_length_t: 0..MAX_SDU_BLOCKS;

  -- Pointers carry a wrap bit, as in the RTL. An entry that a drain-time
  -- free leaves unwritten is undefined.
  ring_t: record
    entry: array [slot_t] of block_t;
    head: pointer_t;
    committed: pointer_t;
    mark: pointer_t;
    tail: pointer_t;
  end;

  queue_t: record
    block: array [position_t] of block_t;
    sdu_end: array [position_t] of boolean;
    length: length_t;
  end;

  ingress_t: record
    busy: boolean;
    block: array [sdu_t] of block_t;
    length: sdu_length_t;
  end;

  -- passed: blocks sent to the free list, marked: those of whole SDUs that fit
  walk_t: record
    busy: boolean;
    passed: length_t;
    marked: length_t;
  end;

  power_t: enum { POWER_OFF, POWER_UP, POWER_ON, POWER_DOWN };
  bist_t: enum { BIST_IDLE, BIST_CLOSING, BIST_RUNNING };

var
  ring: array [ring_index_t] of ring_t;
  queue: queue_t;
  ingress: ingress_t;
  spare: block_t;
  walk: walk_t;

  -- drained: out of circulation in the model's own account, drain_total:
  -- the drain's count as the free list keeps it, counted: an upper free of
  -- the running walk taken during the drain
  drained: array [block_t] of boolean;
  counted: array [block_t] of boolean;
  drain_total: length_t;

  power: power_t;
  reseed_next: block_t;
  bist: bist_t;
  quiet: boolean;

-- Rings

function is_upper(block: block_t): boolean;
begin
  return block >= LOWER_COUNT;
end;

function ring_of(block: block_t): ring_index_t;
begin
  return is_upper(block) ? 1 : 0;
end;

function size(r: ring_index_t): distance_t;
begin
  return r = 1 ? UPPER_COUNT : LOWER_COUNT;
end;

function advance(r: ring_index_t; pointer: pointer_t): pointer_t;
begin
  return (pointer + 1) % (2 * size(r));
end;

function distance(r: ring_index_t; first: pointer_t; last: pointer_t): distance_t;
begin
  return (last + 2 * size(r) - first) % (2 * size(r));
end;

function slot(r: ring_index_t; pointer: pointer_t): slot_t;
begin
  return pointer % size(r);
end;

function readable(r: ring_index_t): distance_t;
begin
  return distance(r, ring[r].head, ring[r].committed);
end;

function uncommitted(r: ring_index_t): boolean;
begin
  return ring[r].tail != ring[r].committed;
end;

-- Write at the tail, or with no entry move the tail alone.
procedure push(r: ring_index_t; block: block_t; write: boolean);
begin
  assert distance(r, ring[r].head, ring[r].tail) < size(r) "free list ring overflow";
  if write then
    ring[r].entry[slot(r, ring[r].tail)] := block;
  else
    undefine ring[r].entry[slot(r, ring[r].tail)];
  end;
  ring[r].tail := advance(r, ring[r].tail);
end;

procedure pop(r: ring_index_t);
begin
  undefine ring[r].entry[slot(r, ring[r].head)];
  ring[r].head := advance(r, ring[r].head);
end;

procedure mark(r: ring_index_t);
begin
  ring[r].mark := ring[r].tail;
end;

-- Drop the entries between the mark and the tail.
procedure cancel(r: ring_index_t);
begin
  while ring[r].tail != ring[r].mark do
    ring[r].tail := (ring[r].tail + 2 * size(r) - 1) % (2 * size(r));
    undefine ring[r].entry[slot(r, ring[r].tail)];
  end;
end;

procedure commit(r: ring_index_t);
begin
  ring[r].committed := ring[r].mark;
end;

procedure clear_ring(r: ring_index_t);
begin
  undefine ring[r];
  ring[r].head := 0;
  ring[r].committed := 0;
  ring[r].mark := 0;
  ring[r].tail := 0;
end;

-- Seed an entry in a ring that holds no uncommitted free.
procedure seed(r: ring_index_t; block: block_t);
begin
  push(r, block, true);
  ring[r].mark := ring[r].tail;
  ring[r].committed := ring[r].tail;
end;

-- Ownership

function queued(block: block_t): boolean;
begin
  return exists i: position_t do i < queue.length & queue.block[i] = block end;
end;

function passed(block: block_t): boolean;
begin
  return exists i: position_t do i < walk.passed & queue.block[i] = block end;
end;

-- Entries from the head to the committed pointer are free blocks. An entry
-- beyond it holds the free of a block that the walk has passed, or else a
-- block that only the ring holds.
function ownership_holds(): boolean;
var count: array [block_t] of 0..8; pointer: pointer_t; block: block_t;
begin
  for b: block_t do
    count[b] := 0;
    if drained[b] then count[b] := count[b] + 1; end;
    if queued(b) then count[b] := count[b] + 1; end;
  end;
  if !isundefined(spare) then
    count[spare] := count[spare] + 1;
  end;
  for i: sdu_t do
    if ingress.busy & i < ingress.length then
      count[ingress.block[i]] := count[ingress.block[i]] + 1;
    end;
  end;
  for r: ring_index_t do
    pointer := ring[r].head;
    while pointer != ring[r].tail do
      if !isundefined(ring[r].entry[slot(r, pointer)]) then
        block := ring[r].entry[slot(r, pointer)];
        if distance(r, ring[r].head, pointer) < readable(r) | !queued(block) then
          count[block] := count[block] + 1;
        elsif !passed(block) then
          return false;
        end;
      end;
      pointer := advance(r, pointer);
    end;
  end;
  return forall b: block_t do count[b] = 1 end;
end;

function pointers_in_order(): boolean;
begin
  return forall r: ring_index_t do
    readable(r) <= distance(r, ring[r].head, ring[r].tail)
    & distance(r, ring[r].head, ring[r].tail) <= size(r)
  end;
end;

-- Start

startstate "reset"
begin
  for r: ring_index_t do
    clear_ring(r);
  end;
  for b: block_t do
    if !is_upper(b) then
      seed(0, b);
    end;
    drained[b] := is_upper(b);
    counted[b] := false;
  end;
  drain_total := 0;

  undefine queue;
  queue.length := 0;
  undefine ingress;
  ingress.busy := false;
  ingress.length := 0;
  undefine spare;
  undefine walk;
  walk.busy := false;

  power := POWER_OFF;
  undefine reseed_next;
  bist := BIST_IDLE;
  quiet := false;
end;

-- Allocation

-- Any order between the rings is taken, the alternation included. The
-- output queue and the two spares are modelled as one spare.
ruleset r: ring_index_t do
  rule "fetch spare"
    isundefined(spare) & readable(r) > 0 & bist != BIST_RUNNING
    & !(r = 1 & power = POWER_DOWN)
  ==>
  begin
    assert !isundefined(ring[r].entry[slot(r, ring[r].head)]) "allocation of an entry that was never written";
    spare := ring[r].entry[slot(r, ring[r].head)];
    pop(r);
  end;
end;

-- A beat in the drain's first cycle can still take an upper spare, so the
-- drop races with the start of an SDU.
rule "drop upper spare"
  power = POWER_DOWN & !isundefined(spare) & is_upper(spare)
==>
begin
  drained[spare] := true;
  drain_total := drain_total + 1;
  undefine spare;
end;

-- Ingress

function ingress_open(): boolean;
begin
  return bist = BIST_IDLE | (INGRESS_FINISHES_SDU & bist = BIST_CLOSING);
end;

rule "start SDU"
  !ingress.busy & !quiet & bist = BIST_IDLE & !isundefined(spare)
==>
begin
  ingress.busy := true;
  ingress.block[0] := spare;
  ingress.length := 1;
  undefine spare;
end;

rule "extend SDU"
  ingress.busy & ingress.length < MAX_SDU_BLOCKS & ingress_open() & !isundefined(spare)
==>
begin
  ingress.block[ingress.length] := spare;
  ingress.length := ingress.length + 1;
  undefine spare;
end;

rule "end SDU"
  ingress.busy & ingress_open()
==>
begin
  for i: sdu_t do
    if i < ingress.length then
      queue.block[queue.length] := ingress.block[i];
      queue.sdu_end[queue.length] := i + 1 = ingress.length;
      queue.length := queue.length + 1;
    end;
  end;
  undefine ingress;
  ingress.busy := false;
  ingress.length := 0;
end;

-- Acknowledge walk

rule "acknowledge"
  !walk.busy & !quiet & bist = BIST_IDLE & queue.length > 0
==>
begin
  walk.busy := true;
  walk.passed := 0;
  walk.marked := 0;
end;

function at_sdu_end(): boolean;
begin
  return walk.passed > walk.marked & queue.sdu_end[walk.passed - 1];
end;

-- Send the next block to the free list. During a drain an upper free moves
-- the tail without a write and is counted when the drain passes it. With
-- DRAIN_COUNTS_AT_COMMIT false it is counted at once and moves nothing.
rule "walk block"
  walk.busy & walk.passed < queue.length & !at_sdu_end()
==>
var block: block_t;
begin
  block := queue.block[walk.passed];
  if power = POWER_DOWN & is_upper(block) then
    counted[block] := true;
    if DRAIN_COUNTS_AT_COMMIT then
      push(1, block, false);
    else
      drain_total := drain_total + 1;
    end;
  else
    push(ring_of(block), block, true);
  end;
  walk.passed := walk.passed + 1;
end;

-- The SDU just passed fits in the count.
rule "mark SDU"
  walk.busy & at_sdu_end()
==>
begin
  for r: ring_index_t do
    mark(r);
  end;
  walk.marked := walk.passed;
end;

-- Commit the kept frees and take the deleted SDUs off the queue.
procedure finish_walk();
var kept: length_t;
begin
  for r: ring_index_t do
    commit(r);
  end;
  for i: position_t do
    if i < walk.marked then
      if counted[queue.block[i]] then
        counted[queue.block[i]] := false;
        drained[queue.block[i]] := true;
      end;
    end;
  end;
  kept := queue.length - walk.marked;
  for i: position_t do
    if i < kept then
      queue.block[i] := queue.block[i + walk.marked];
      queue.sdu_end[i] := queue.sdu_end[i + walk.marked];
    end;
  end;
  for i: position_t do
    if i >= kept then
      undefine queue.block[i];
      undefine queue.sdu_end[i];
    end;
  end;
  queue.length := kept;
  undefine walk;
  walk.busy := false;
end;

-- The SDU being walked does not fit in the count. Its frees are dropped,
-- and a count taken at once for them stays.
rule "cancel SDU"
  walk.busy & walk.passed > walk.marked
==>
begin
  for r: ring_index_t do
    cancel(r);
  end;
  for i: position_t do
    if i >= walk.marked & i < walk.passed & DRAIN_COUNTS_AT_COMMIT then
      counted[queue.block[i]] := false;
    end;
  end;
  walk.passed := walk.marked;
  finish_walk();
end;

rule "last pass"
  walk.busy & walk.passed = walk.marked
==>
begin
  finish_walk();
end;

-- Power

rule "request power up"
  power = POWER_OFF & !quiet & bist = BIST_IDLE
==>
begin
  power := POWER_UP;
  reseed_next := LOWER_COUNT;
end;

rule "reseed block"
  power = POWER_UP & (RESEED_WRITE != 0 | !uncommitted(1))
==>
var hidden: boolean;
begin
  assert drained[reseed_next] "reseed of a block that is in use";
  drained[reseed_next] := false;
  hidden := RESEED_WRITE = 1 & uncommitted(1);
  push(1, reseed_next, true);
  if !hidden then
    ring[1].committed := ring[1].tail;
    if RESEED_MOVES_MARK then
      ring[1].mark := ring[1].tail;
    end;
  end;
  if reseed_next = BLOCK_COUNT - 1 then
    power := POWER_ON;
    undefine reseed_next;
  else
    reseed_next := reseed_next + 1;
  end;
end;

rule "request power down"
  power = POWER_ON & !quiet & bist = BIST_IDLE
==>
begin
  power := POWER_DOWN;
  drain_total := 0;
end;

-- Count the upper ring's entries up to the committed pointer, or with
-- DRAIN_TO_COMMITTED false up to the tail, and move the head there
-- without reading them.
rule "empty upper ring"
  power = POWER_DOWN & ring[1].head != (DRAIN_TO_COMMITTED ? ring[1].committed : ring[1].tail)
==>
var last: pointer_t;
begin
  last := DRAIN_TO_COMMITTED ? ring[1].committed : ring[1].tail;
  while ring[1].head != last do
    if !isundefined(ring[1].entry[slot(1, ring[1].head)]) then
      drained[ring[1].entry[slot(1, ring[1].head)]] := true;
    end;
    drain_total := drain_total + 1;
    pop(1);
  end;
  if !DRAIN_TO_COMMITTED then
    ring[1].committed := last;
    ring[1].mark := last;
  end;
end;

rule "finish drain"
  power = POWER_DOWN & drain_total = UPPER_COUNT
==>
begin
  power := POWER_OFF;
  drain_total := 0;
end;

-- Stop new traffic once the queue and the ingress hold no upper block. The
-- drain must then finish by itself, or the checker stops on a state with no
-- rule left.
rule "stop traffic"
  !quiet & power = POWER_DOWN & !walk.busy & !ingress.busy
  & forall b: block_t do !is_upper(b) | !queued(b) end
==>
begin
  quiet := true;
end;

rule "resume traffic"
  quiet & power = POWER_OFF
==>
begin
  quiet := false;
end;

-- Memory BIST

-- The request closes the ports at their next transfer boundary. BIST runs
-- once the ingress is between SDUs and no walk runs, and its end seeds the
-- rings again and empties the queue.
rule "request BIST"
  bist = BIST_IDLE & !quiet & (power = POWER_OFF | power = POWER_ON)
==>
begin
  bist := BIST_CLOSING;
end;

rule "start BIST"
  bist = BIST_CLOSING & !walk.busy & (!BIST_WAITS_FOR_SDU_END | !ingress.busy)
==>
begin
  bist := BIST_RUNNING;
end;

rule "finish BIST"
  bist = BIST_RUNNING
==>
begin
  for r: ring_index_t do
    clear_ring(r);
  end;
  for b: block_t do
    if !is_upper(b) | power = POWER_ON then
      seed(ring_of(b), b);
    end;
    drained[b] := is_upper(b) & power != POWER_ON;
    counted[b] := false;
  end;
  undefine queue;
  queue.length := 0;
  undefine spare;
  bist := BIST_IDLE;
end;

-- Properties

invariant "every block in exactly one place"
  ownership_holds();

invariant "free list pointers in order"
  pointers_in_order();

-- A block that the running walk has counted may still be queued until its
-- last pass.
invariant "an unpowered bank holds no block"
  power != POWER_OFF
  | forall b: block_t do !is_upper(b) | drained[b] | (walk.busy & counted[b] & passed(b)) end;

invariant "drain never takes a lower block"
  forall b: block_t do is_upper(b) | !drained[b] end;

invariant "drain count within the bank"
  drain_total <= UPPER_COUNT;
