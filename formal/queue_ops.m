-- Queue operations and block ownership

-- A byte here stands for a 32-byte unit, so a block holds two and a cursor
-- offset has one bit. That keeps the case the cursor-at-end flag exists for.
const
  QUEUE_COUNT: 2;
  BLOCK_COUNT: 4;
  FIRST_UPPER: 2;
  BLOCK_BYTES: 2;
  MAX_BUDGET: 2;
  MAX_ACKNOWLEDGE: 2;
  PREFETCH_DEPTH: 1;

type
  queue_t: scalarset(QUEUE_COUNT);
  block_t: 0..BLOCK_COUNT-1;
  offset_t: 0..BLOCK_BYTES-1;
  length_t: 1..BLOCK_BYTES;
  -- Counts of a queue under an acknowledge walk still include the blocks
  -- that the walk has freed, which may be queued again meanwhile.
  bytes_t: 0..2*BLOCK_COUNT*BLOCK_BYTES;
  blocks_t: 0..2*BLOCK_COUNT;
  entry_t: 0..2*BLOCK_COUNT-1;
  budget_t: 1..MAX_BUDGET;
  acknowledge_t: 0..MAX_ACKNOWLEDGE;
  slot_t: 0..1;
  slots_t: 0..2;

  link_t: record
    next: block_t;
    length: length_t;
    sdu_end: boolean;
  end;

  queue_entry_t: record
    head: block_t;
    cursor: block_t;
    tail: block_t;
    at_end: boolean;
    held_bytes: bytes_t;
    held_blocks: blocks_t;
    offset: offset_t;
  end;

  ingress_state_t: enum { INGRESS_IDLE, INGRESS_WRITING, INGRESS_DROPPING };
  ingress_t: record
    state: ingress_state_t;
    queue: queue_t;
    blocks: array [slot_t] of block_t;
    count: slots_t;
  end;

  egress_t: record
    busy: boolean;
    queue: queue_t;
    block: block_t;
    offset: offset_t;
    remaining: bytes_t;
    tail: block_t;
    expected: bytes_t;
  end;

  update_t: record
    valid: boolean;
    queue: queue_t;
    block: block_t;
    offset: offset_t;
    at_tail_end: boolean;
  end;

  walk_phase_t: enum { WALK_IDLE, WALK_STEP, WALK_LAST_PASS };
  walk_t: record
    phase: walk_phase_t;
    queue: queue_t;
    budget: acknowledge_t;
    expected: bytes_t;
    position: block_t;
    tail: block_t;
    sdu_first: block_t;
    sdu_bytes: bytes_t;
    held: block_t;
    deleted_bytes: bytes_t;
    deleted_blocks: blocks_t;
    cursor_match: boolean;
  end;

  power_t: enum { POWER_OFF, POWER_UP, POWER_ON, POWER_DOWN };

var
  links: array [block_t] of link_t;
  queues: array [queue_t] of queue_entry_t;
  free: array [block_t] of boolean;
  drained: array [block_t] of boolean;
  prefetched: array [block_t] of boolean;

  ingress: ingress_t;
  egress: egress_t;
  update_box: update_t;
  walk: walk_t;

  power: power_t;
  reseed_next: block_t;
  quiet: boolean;

  reference: array [queue_t] of array [entry_t] of block_t;
  reference_count: array [queue_t] of blocks_t;
  reference_sent: array [queue_t] of bytes_t;

-- Free list

function is_upper(block: block_t): boolean;
begin
  return block >= FIRST_UPPER;
end;

-- Leave an upper block out of use while the bank drains.
function usable(block: block_t): boolean;
begin
  return !(power = POWER_DOWN & is_upper(block));
end;

function drained_count(): blocks_t;
var count: blocks_t;
begin
  count := 0;
  for b: block_t do
    if drained[b] then count := count + 1; end;
  end;
  return count;
end;

function prefetch_count(): blocks_t;
var count: blocks_t;
begin
  count := 0;
  for b: block_t do
    if prefetched[b] then count := count + 1; end;
  end;
  return count;
end;

-- Take a pointer back into the free list. While the upper bank drains, an
-- upper pointer is dropped here instead, which is how drained blocks leave.
procedure receive_free(block: block_t);
begin
  assert !free[block] & !drained[block] "block freed twice";
  undefine links[block];
  if usable(block) then
    free[block] := true;
  else
    drained[block] := true;
  end;
end;

-- Reference model

function reference_bytes(q: queue_t): bytes_t;
var total: bytes_t;
begin
  total := 0;
  for i: entry_t do
    if i < reference_count[q] then
      total := total + links[reference[q][i]].length;
    end;
  end;
  return total;
end;

function reference_holds(q: queue_t; block: block_t): boolean;
begin
  return exists i: entry_t do i < reference_count[q] & reference[q][i] = block end;
end;

-- Find the block and offset of a byte of queue q in send order.
function reference_block(q: queue_t; index: bytes_t): block_t;
var position: bytes_t;
begin
  position := 0;
  for i: entry_t do
    if i < reference_count[q] then
      if index < position + links[reference[q][i]].length then
        return reference[q][i];
      end;
      position := position + links[reference[q][i]].length;
    end;
  end;
  error "byte beyond the queue";
end;

function reference_offset(q: queue_t; index: bytes_t): bytes_t;
var position: bytes_t;
begin
  position := 0;
  for i: entry_t do
    if i < reference_count[q] then
      if index < position + links[reference[q][i]].length then
        return index - position;
      end;
      position := position + links[reference[q][i]].length;
    end;
  end;
  error "byte beyond the queue";
end;

-- Count the bytes of the whole SDUs at the head that fit in the count.
function reference_acknowledged(q: queue_t; count: acknowledge_t): bytes_t;
var deleted: bytes_t; sdu: bytes_t;
begin
  deleted := 0;
  sdu := 0;
  for i: entry_t do
    if i < reference_count[q] then
      sdu := sdu + links[reference[q][i]].length;
      if links[reference[q][i]].sdu_end then
        if deleted + sdu > count then
          return deleted;
        end;
        deleted := deleted + sdu;
        sdu := 0;
      end;
    end;
  end;
  return deleted;
end;

procedure reference_delete(q: queue_t; blocks: blocks_t; bytes: bytes_t);
begin
  for b: block_t do
    if b < blocks then
      for i: entry_t do
        if i + 1 < reference_count[q] then
          reference[q][i] := reference[q][i + 1];
        end;
      end;
      reference_count[q] := reference_count[q] - 1;
      undefine reference[q][reference_count[q]];
    end;
  end;
  if reference_sent[q] > bytes then
    reference_sent[q] := reference_sent[q] - bytes;
  else
    reference_sent[q] := 0;
  end;
end;

-- Ownership

-- The walk frees blocks from the head onwards and keeps the last deleted
-- block until its last pass, so the blocks still queued start there.
function live_head(q: queue_t): block_t;
begin
  if walk.phase != WALK_IDLE & walk.queue = q & !isundefined(walk.held) then
    return walk.held;
  end;
  return queues[q].head;
end;

function queued(q: queue_t; block: block_t): boolean;
var position: block_t;
begin
  if queues[q].held_blocks = 0 then
    return false;
  end;
  position := live_head(q);
  for i: block_t do
    if position = block then
      return true;
    end;
    if position = queues[q].tail then
      return false;
    end;
    position := links[position].next;
  end;
  error "queue chain does not reach its tail";
end;

function ownership_holds(): boolean;
var count: array [block_t] of 0..8; position: block_t; done: boolean;
begin
  for b: block_t do
    count[b] := 0;
    if free[b] then count[b] := count[b] + 1; end;
    if drained[b] then count[b] := count[b] + 1; end;
    if prefetched[b] then count[b] := count[b] + 1; end;
  end;
  for i: slot_t do
    if ingress.state != INGRESS_IDLE & i < ingress.count then
      count[ingress.blocks[i]] := count[ingress.blocks[i]] + 1;
    end;
  end;
  for q: queue_t do
    if queues[q].held_blocks > 0 then
      position := live_head(q);
      done := false;
      for i: block_t do
        if !done then
          count[position] := count[position] + 1;
          if position = queues[q].tail then
            done := true;
          else
            position := links[position].next;
          end;
        end;
      end;
      if !done then
        return false;
      end;
    end;
  end;
  return forall b: block_t do count[b] = 1 end;
end;

-- Compare a queue that no walk is changing with the reference, in order.
function chain_matches(q: queue_t): boolean;
var position: block_t;
begin
  if queues[q].held_blocks != reference_count[q] | queues[q].held_bytes != reference_bytes(q) then
    return false;
  end;
  if reference_count[q] = 0 then
    return true;
  end;
  position := queues[q].head;
  for i: entry_t do
    if i < reference_count[q] then
      if position != reference[q][i] then
        return false;
      end;
      if i + 1 < reference_count[q] then
        position := links[position].next;
      end;
    end;
  end;
  return position = queues[q].tail;
end;

-- Queue manager actions

function grant_in_flight(q: queue_t): boolean;
begin
  return (egress.busy & egress.queue = q) | (update_box.valid & update_box.queue = q);
end;

procedure walk_free(block: block_t);
begin
  if queues[walk.queue].cursor = block then
    walk.cursor_match := true;
  end;
  receive_free(block);
end;

procedure stop_walk();
begin
  walk.phase := WALK_LAST_PASS;
  undefine walk.position;
  undefine walk.sdu_first;
  walk.sdu_bytes := 0;
end;

-- Start

startstate "reset"
begin
  undefine links;
  undefine queues;
  for q: queue_t do
    queues[q].held_blocks := 0;
    queues[q].held_bytes := 0;
  end;

  for b: block_t do
    free[b] := !is_upper(b);
    drained[b] := is_upper(b);
    prefetched[b] := false;
  end;

  undefine ingress;
  ingress.state := INGRESS_IDLE;
  ingress.count := 0;
  undefine egress;
  egress.busy := false;
  undefine update_box;
  update_box.valid := false;
  undefine walk;
  walk.phase := WALK_IDLE;

  power := POWER_OFF;
  undefine reseed_next;
  quiet := false;

  undefine reference;
  for q: queue_t do
    reference_count[q] := 0;
    reference_sent[q] := 0;
  end;
end;

-- Free list and power

-- The free list is a set here. Any pop order covers the FIFO's own order.
ruleset b: block_t do
  rule "fetch free block"
    free[b] & prefetch_count() < PREFETCH_DEPTH
  ==>
  begin
    free[b] := false;
    if usable(b) then
      prefetched[b] := true;
    else
      drained[b] := true;
    end;
  end;

  rule "drop upper block from free list"
    free[b] & !usable(b)
  ==>
  begin
    free[b] := false;
    drained[b] := true;
  end;

  rule "hand back prefetched block"
    prefetched[b] & !usable(b)
  ==>
  begin
    prefetched[b] := false;
    receive_free(b);
  end;
end;

rule "request power up"
  power = POWER_OFF & !quiet
==>
begin
  power := POWER_UP;
  reseed_next := FIRST_UPPER;
end;

rule "reseed block"
  power = POWER_UP
==>
begin
  assert drained[reseed_next] "reseed of a block that is in use";
  drained[reseed_next] := false;
  free[reseed_next] := true;
  if reseed_next = BLOCK_COUNT - 1 then
    power := POWER_ON;
    undefine reseed_next;
  else
    reseed_next := reseed_next + 1;
  end;
end;

rule "request power down"
  power = POWER_ON & !quiet
==>
begin
  power := POWER_DOWN;
end;

rule "finish drain"
  power = POWER_DOWN & drained_count() = BLOCK_COUNT - FIRST_UPPER
==>
begin
  power := POWER_OFF;
end;

-- Stop new traffic once a drain has every upper block back. The drain must
-- then finish by itself, or the checker stops on a state with no rule left.
rule "stop traffic"
  !quiet & power = POWER_DOWN
  & forall b: block_t do !is_upper(b) | free[b] | drained[b] | prefetched[b] end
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

-- Ingress

procedure take_block(block: block_t);
var previous: block_t;
begin
  prefetched[block] := false;
  if ingress.count > 0 then
    previous := ingress.blocks[ingress.count - 1];
    links[previous].next := block;
    links[previous].length := BLOCK_BYTES;
    links[previous].sdu_end := false;
  end;
  ingress.blocks[ingress.count] := block;
  ingress.count := ingress.count + 1;
end;

ruleset q: queue_t; b: block_t do
  rule "start SDU"
    ingress.state = INGRESS_IDLE & !quiet & prefetched[b] & usable(b)
  ==>
  begin
    ingress.state := INGRESS_WRITING;
    ingress.queue := q;
    take_block(b);
  end;
end;

ruleset b: block_t do
  rule "extend SDU"
    ingress.state = INGRESS_WRITING & ingress.count = 1 & prefetched[b] & usable(b)
  ==>
  begin
    take_block(b);
  end;
end;

-- A malformed SDU and one that finds no block are dropped alike.
rule "drop SDU"
  ingress.state = INGRESS_WRITING
==>
begin
  ingress.state := INGRESS_DROPPING;
end;

rule "return dropped block"
  ingress.state = INGRESS_DROPPING
==>
begin
  ingress.count := ingress.count - 1;
  receive_free(ingress.blocks[ingress.count]);
  undefine ingress.blocks[ingress.count];
  if ingress.count = 0 then
    undefine ingress;
    ingress.state := INGRESS_IDLE;
    ingress.count := 0;
  end;
end;

-- Commit the SDU to its queue once its last block is written.
ruleset last_length: length_t do
  rule "end SDU"
    ingress.state = INGRESS_WRITING
  ==>
  var q: queue_t; first: block_t; last: block_t; blocks: blocks_t;
  begin
    q := ingress.queue;
    first := ingress.blocks[0];
    last := ingress.blocks[ingress.count - 1];
    blocks := ingress.count;
    links[last].length := last_length;
    links[last].sdu_end := true;
    undefine links[last].next;

    if queues[q].held_blocks = 0 then
      queues[q].head := first;
      queues[q].cursor := first;
      queues[q].offset := 0;
      queues[q].at_end := false;
    else
      links[queues[q].tail].next := first;
      if queues[q].at_end then
        queues[q].cursor := first;
        queues[q].offset := 0;
        queues[q].at_end := false;
      end;
    end;
    queues[q].tail := last;
    queues[q].held_bytes := queues[q].held_bytes + (blocks - 1) * BLOCK_BYTES + last_length;
    queues[q].held_blocks := queues[q].held_blocks + blocks;

    reference[q][reference_count[q]] := first;
    reference_count[q] := reference_count[q] + 1;
    if blocks = 2 then
      reference[q][reference_count[q]] := last;
      reference_count[q] := reference_count[q] + 1;
    end;

    undefine ingress;
    ingress.state := INGRESS_IDLE;
    ingress.count := 0;
  end;
end;

-- Read requests and grants

-- Hold the lookup while an acknowledge of the same queue runs or while a
-- transmit update for it is not yet written.
ruleset q: queue_t; budget: budget_t do
  rule "read request"
    !egress.busy & !quiet
    & !(walk.phase != WALK_IDLE & walk.queue = q)
    & !(update_box.valid & update_box.queue = q)
  ==>
  var pending: bytes_t;
  begin
    pending := reference_bytes(q) - reference_sent[q];
    if pending > budget then
      pending := budget;
    end;

    if queues[q].held_blocks = 0 | queues[q].at_end then
      assert pending = 0 "grant of zero bytes from a queue with pending data";
    else
      assert pending > 0 "queue with nothing pending has a live cursor";
      egress.busy := true;
      egress.queue := q;
      egress.block := queues[q].cursor;
      egress.offset := queues[q].offset;
      egress.remaining := budget;
      egress.tail := queues[q].tail;
      egress.expected := reference_sent[q] + pending;
    end;
  end;
end;

procedure send_update(at_tail_end: boolean);
begin
  assert reference_sent[egress.queue] = egress.expected "grant size differs from the pending data";
  assert !update_box.valid "transmit update overrun";
  update_box.valid := true;
  update_box.queue := egress.queue;
  update_box.block := egress.block;
  update_box.at_tail_end := at_tail_end;
  if at_tail_end then
    undefine update_box.offset;
  else
    update_box.offset := egress.offset;
  end;
  undefine egress;
  egress.busy := false;
end;

rule "send byte"
  egress.busy & !update_box.valid
==>
var q: queue_t; index: bytes_t; at_block_end: boolean;
begin
  q := egress.queue;
  index := reference_sent[q];
  assert reference_holds(q, egress.block) "byte of another queue or of a free block sent";
  assert index < reference_bytes(q) "byte sent beyond the queued data";
  assert reference_block(q, index) = egress.block & reference_offset(q, index) = egress.offset "byte sent out of order";
  reference_sent[q] := index + 1;
  egress.remaining := egress.remaining - 1;

  at_block_end := egress.offset + 1 = links[egress.block].length;
  if !at_block_end then
    egress.offset := egress.offset + 1;
  end;

  if at_block_end & egress.block = egress.tail then
    send_update(true);
  else
    if at_block_end then
      egress.block := links[egress.block].next;
      egress.offset := 0;
    end;
    if egress.remaining = 0 then
      send_update(false);
    end;
  end;
end;

-- A grant that ended at the end of its tail sets the flag only when the
-- tail has not moved. Otherwise it moves the cursor to the block that the
-- enqueue linked.
rule "write transmit update"
  update_box.valid
==>
var q: queue_t;
begin
  q := update_box.queue;
  assert queues[q].held_blocks > 0 "transmit update for an empty queue";
  if update_box.at_tail_end then
    if queues[q].tail = update_box.block then
      queues[q].cursor := update_box.block;
      queues[q].at_end := true;
      undefine queues[q].offset;
    else
      queues[q].cursor := links[update_box.block].next;
      queues[q].offset := 0;
      queues[q].at_end := false;
    end;
  else
    queues[q].cursor := update_box.block;
    queues[q].offset := update_box.offset;
    queues[q].at_end := false;
  end;
  undefine update_box;
  update_box.valid := false;
end;

-- Commands

-- A command waits until a grant in flight for its queue has written its
-- transmit update.
ruleset q: queue_t do
  rule "rewind"
    walk.phase = WALK_IDLE & !quiet & !grant_in_flight(q)
  ==>
  begin
    if queues[q].held_blocks > 0 then
      queues[q].cursor := queues[q].head;
      queues[q].offset := 0;
      queues[q].at_end := false;
    end;
    reference_sent[q] := 0;
  end;

  rule "size query"
    walk.phase = WALK_IDLE & !quiet & !grant_in_flight(q)
  ==>
  begin
    assert queues[q].held_bytes = reference_bytes(q) & queues[q].held_blocks = reference_count[q] "size differs from the reference";
  end;

  ruleset count: acknowledge_t do
    rule "acknowledge"
      walk.phase = WALK_IDLE & !quiet & !grant_in_flight(q)
    ==>
    begin
      if queues[q].held_blocks = 0 then
        assert reference_count[q] = 0 "empty queue holds data in the reference";
      else
        walk.phase := WALK_STEP;
        walk.queue := q;
        walk.budget := count;
        walk.expected := reference_acknowledged(q, count);
        walk.position := queues[q].head;
        walk.tail := queues[q].tail;
        undefine walk.sdu_first;
        walk.sdu_bytes := 0;
        undefine walk.held;
        walk.deleted_bytes := 0;
        walk.deleted_blocks := 0;
        walk.cursor_match := false;
      end;
    end;
  end;
end;

-- Walk one block. An SDU is deleted only once its end shows that it fits,
-- and its last block is kept until a later SDU is deleted or the last pass.
rule "walk block"
  walk.phase = WALK_STEP
==>
var block: block_t;
begin
  block := walk.position;
  walk.sdu_bytes := walk.sdu_bytes + links[block].length;

  if links[block].sdu_end then
    if walk.deleted_bytes + walk.sdu_bytes <= walk.budget then
      if !isundefined(walk.held) then
        walk_free(walk.held);
      end;
      walk.deleted_blocks := walk.deleted_blocks + 1;
      if !isundefined(walk.sdu_first) then
        walk_free(walk.sdu_first);
        walk.deleted_blocks := walk.deleted_blocks + 1;
      end;
      walk.held := block;
      walk.deleted_bytes := walk.deleted_bytes + walk.sdu_bytes;
      if block = walk.tail then
        stop_walk();
      else
        walk.position := links[block].next;
        undefine walk.sdu_first;
        walk.sdu_bytes := 0;
      end;
    else
      stop_walk();
    end;
  else
    if walk.deleted_bytes + walk.sdu_bytes >= walk.budget then
      stop_walk();
    else
      walk.sdu_first := block;
      walk.position := links[block].next;
    end;
  end;
end;

-- Apply the walk as a change to the counts, so enqueues made meanwhile stay.
-- The kept block's next pointer is read here, after any such enqueue.
rule "walk last pass"
  walk.phase = WALK_LAST_PASS
==>
var q: queue_t; held: block_t;
begin
  q := walk.queue;
  assert walk.deleted_bytes = walk.expected "acknowledge deleted other bytes than the reference";
  if !isundefined(walk.held) then
    held := walk.held;
    if queues[q].cursor = held then
      walk.cursor_match := true;
    end;

    queues[q].held_bytes := queues[q].held_bytes - walk.deleted_bytes;
    queues[q].held_blocks := queues[q].held_blocks - walk.deleted_blocks;
    if queues[q].held_blocks = 0 then
      assert queues[q].tail = held "queue emptied but its tail is kept";
      undefine queues[q];
      queues[q].held_blocks := 0;
      queues[q].held_bytes := 0;
    else
      assert queues[q].tail != held "tail freed from a queue that holds blocks";
      queues[q].head := links[held].next;
      if walk.cursor_match then
        queues[q].cursor := queues[q].head;
        queues[q].offset := 0;
        queues[q].at_end := false;
      end;
    end;
    undefine walk.held;
    receive_free(held);
  end;
  reference_delete(q, walk.deleted_blocks, walk.deleted_bytes);
  undefine walk;
  walk.phase := WALK_IDLE;
end;

-- Properties

invariant "every block in exactly one place"
  ownership_holds();

invariant "queue chains match the reference"
  forall q: queue_t do
    (walk.phase != WALK_IDLE & walk.queue = q) | chain_matches(q)
  end;

invariant "cursor lies inside the queued data"
  forall q: queue_t do
    queues[q].held_blocks = 0
    | (walk.phase != WALK_IDLE & walk.queue = q)
    | (queues[q].at_end & queues[q].cursor = queues[q].tail)
    | (!queues[q].at_end & queued(q, queues[q].cursor) & queues[q].offset < links[queues[q].cursor].length)
  end;

invariant "an unpowered bank holds no block"
  power != POWER_OFF | forall b: block_t do !is_upper(b) | drained[b] end;

invariant "drain never takes a lower block"
  forall b: block_t do is_upper(b) | !drained[b] end;
