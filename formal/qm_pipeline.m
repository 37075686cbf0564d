-- Queue manager pipeline

-- One block holds one byte here, so the cursor offset is always 0 and a
-- grant that sends a tail block ends at the end of the queued data.
-- FORWARD_DEPTH is the number of written words that a capture compares
-- with: 1 is the write stage alone, 3 adds the two words written before it.
-- The other switches remove one rule each when false, as listed in the
-- models document. CURSOR_FREE_MARKS_GRANTS adds the mark that follows the
-- free of the cursor's block. It is off because it drops the transmit update
-- of a grant that sends an SDU linked during the walk.
-- EMPTIED_ACK_VOIDS_FOLLOWERS makes the last pass of an acknowledge turn
-- every grant of its queue that follows another and whose tail is the last
-- freed block into one of zero bytes that no lookup continues, and every
-- following lookup as well when the queue is left empty. It stands in for the wait for continuing grants,
-- which ACK_WAITS_FOR_CONTINUING_GRANTS adds back. LOOKUP_FORWARD gives
-- what a lookup does while a transmit update of its queue waits: 0 waits
-- for the update, 1 takes the position from it unless the grant ended at the
-- end of its tail block, 2 takes it from every update, 3 follows the
-- enqueue links after the tails of grants and updates in flight and never
-- waits. With 3, LOOKUP_CHECKS_LINKS false drops the queue manager's check
-- of the links ahead of a lookup that the egress sent at the end of the
-- tail. UPDATE_SLOTS is the number of transmit updates that the egress
-- keeps for the queue manager. With 2 a lookup takes its position from the
-- newer update of its queue when both are of that queue, or from the older
-- one when FORWARD_NEWEST_UPDATE is false.
const
  QUEUE_COUNT: 2;
  BLOCK_COUNT: 3;
  MIN_BUDGET: 1;
  MAX_BUDGET: 1;
  MIN_ACKNOWLEDGE: 2;
  MAX_ACKNOWLEDGE: 2;
  GRANT_SLOTS: 2;
  FORWARD_DEPTH: 3;
  LINK_READ_RETRY: true;
  REWIND_HOLDS_LATER_REQUESTS: true;
  REWIND_DROPS_UPDATES: true;
  REWIND_DROPS_WAITING_UPDATES: true;
  ACK_STOPS_AT_CURSOR: true;
  ACK_WAITS_FOR_CONTINUING_GRANTS: false;
  EMPTIED_ACK_VOIDS_FOLLOWERS: true;
  ACK_HOLDS_LATER_REQUESTS: true;
  REWOUND_ACK_WAITS_FOR_GRANTS: true;
  CURSOR_FREE_MARKS_GRANTS: false;
  LOOKUP_FORWARD: 3;
  LOOKUP_CHECKS_LINKS: true;
  UPDATE_SLOTS: 1;
  FORWARD_NEWEST_UPDATE: true;
  STARVE_LIMIT: 4;

type
  queue_t: scalarset(QUEUE_COUNT);
  block_t: scalarset(BLOCK_COUNT);
  blocks_t: 0..2*BLOCK_COUNT;
  entry_t: 0..2*BLOCK_COUNT-1;
  budget_t: MIN_BUDGET..MAX_BUDGET;
  left_t: 0..MAX_BUDGET;
  acknowledge_t: MIN_ACKNOWLEDGE..MAX_ACKNOWLEDGE;
  history_t: 1..2;
  slot_t: 1..GRANT_SLOTS;
  slots_t: 0..GRANT_SLOTS;

  word_t: record
    head: block_t;
    cursor: block_t;
    tail: block_t;
    at_end: boolean;
    held_blocks: blocks_t;
  end;

  link_t: record
    next: block_t;
    sdu_end: boolean;
  end;

  kind_t: enum { ENQUEUE, LOOKUP, UPDATE, ACKNOWLEDGE, REWIND, LAST_PASS };

  -- first: enqueue first block, update block, last pass kept block, start
  -- handed to a following lookup
  -- last: enqueue last block, last pass cursor read by the first pass
  -- flag: update ended at its tail, lookup follows a grant, last pass
  -- moves the cursor
  -- early: request or grant accepted before the command of its queue
  -- rewound: lookup whose grant an acknowledge marked while in the pipeline
  -- index: reference position after an update, handed to a following lookup
  -- forwarded: lookup that takes first and at_tail from a waiting update
  -- linked: an enqueue has linked successor after the block first of an
  -- update that ended at its tail, or of a start handed to a lookup
  -- fresh: update loaded on the current edge
  op_t: record
    valid: boolean;
    kind: kind_t;
    queue: queue_t;
    first: block_t;
    last: block_t;
    count: blocks_t;
    flag: boolean;
    early: boolean;
    rewound: boolean;
    resolved: boolean;
    at_tail: boolean;
    index: blocks_t;
    forwarded: boolean;
    linked: boolean;
    successor: block_t;
    fresh: boolean;
  end;

  -- link is the next pointer read for the op, or in the write stage the
  -- block whose next pointer an enqueue writes
  stage_t: record
    op: op_t;
    word: word_t;
    word_valid: boolean;
    link: block_t;
    link_valid: boolean;
  end;

  written_t: record
    valid: boolean;
    queue: queue_t;
    word: word_t;
    link_valid: boolean;
    link_block: block_t;
    link_next: block_t;
  end;

  -- zero: budget 0, or found empty or at its end by a lookup of its own
  -- resolved: start and at_tail are known. A following grant gets them when
  -- the grant before it ends, and at_tail then says that it starts after
  -- the end of the tail block start.
  -- index: reference position of its next byte, left: bytes still to send
  -- tail_linked, start_linked: an enqueue has linked tail_next after the
  -- tail, or start_next after the start block
  grant_t: record
    queue: queue_t;
    follows: boolean;
    zero: boolean;
    early: boolean;
    rewound: boolean;
    resolved: boolean;
    at_tail: boolean;
    start: block_t;
    tail: block_t;
    remaining: left_t;
    index: blocks_t;
    left: left_t;
    tail_linked: boolean;
    tail_next: block_t;
    start_linked: boolean;
    start_next: block_t;
  end;

  phase_t: enum { SEND, SAMPLE, DECIDE };

  -- Slot 1 streams, the others wait in order.
  egress_t: record
    held: slots_t;
    grant: array [slot_t] of grant_t;
    phase: phase_t;
    block: block_t;
    next: block_t;
  end;

  walk_t: record
    busy: boolean;
    queue: queue_t;
    budget: acknowledge_t;
    expected: blocks_t;
    position: block_t;
    tail: block_t;
    sdu_first: block_t;
    held: block_t;
    deleted: blocks_t;
    cursor: block_t;
    at_end: boolean;
    cursor_match: boolean;
  end;

  -- end of a grant of a queue that no grant or lookup continues yet, kept
  -- for a lookup issued on the same edge
  handed_t: record
    valid: boolean;
    block: block_t;
    at_tail: boolean;
    index: blocks_t;
    linked: boolean;
    successor: block_t;
  end;

  -- reaching: an acknowledge that found its queue's rewound bit set
  -- allowed: the reference lets the acknowledge delete unsent data
  -- marking: the walk freed the cursor's block on the last edge
  command_t: record
    active: boolean;
    kind: kind_t;
    queue: queue_t;
    reaching: boolean;
    allowed: boolean;
    holding: boolean;
    marking: boolean;
    reference_reset: boolean;
  end;

var
  table: array [queue_t] of word_t;
  links: array [block_t] of link_t;
  free: array [block_t] of boolean;

  enqueue_pending: op_t;
  request_pending: op_t;
  command_pending: op_t;
  update_pending: op_t;
  update_spare: op_t;
  update_issued: op_t;
  last_pass_pending: op_t;

  issue: stage_t;
  read: stage_t;
  capture: stage_t;
  write: stage_t;
  written: array [history_t] of written_t;

  egress: egress_t;
  walk: walk_t;
  command: command_t;
  handed: array [queue_t] of handed_t;
  rewound: array [queue_t] of boolean;

  -- cursor: where the next lookup starts, table_cursor: where the table's
  -- cursor points once every update issued has been written
  reference: array [queue_t] of array [entry_t] of block_t;
  reference_count: array [queue_t] of blocks_t;
  reference_cursor: array [queue_t] of blocks_t;
  reference_table_cursor: array [queue_t] of blocks_t;
  reference_rewound: array [queue_t] of boolean;
  quiet: boolean;
  passed_over: 0..STARVE_LIMIT;

-- Reference model

function reference_holds(q: queue_t; block: block_t): boolean;
begin
  return exists i: entry_t do i < reference_count[q] & reference[q][i] = block end;
end;

-- Count the blocks of the whole SDUs at the head that fit in the count and
-- end before limit.
function reference_acknowledged(q: queue_t; count: acknowledge_t; limit: blocks_t): blocks_t;
var deleted: blocks_t; sdu: blocks_t;
begin
  deleted := 0;
  sdu := 0;
  for i: entry_t do
    if i < reference_count[q] then
      sdu := sdu + 1;
      if links[reference[q][i]].sdu_end then
        if deleted + sdu > count | i >= limit then
          return deleted;
        end;
        deleted := deleted + sdu;
        sdu := 0;
      end;
    end;
  end;
  return deleted;
end;

function shifted(index: blocks_t; count: blocks_t): blocks_t;
begin
  return index > count ? index - count : 0;
end;

function carries_index(op: op_t; q: queue_t): boolean;
begin
  return op.valid & op.queue = q & (op.kind = UPDATE | (op.kind = LOOKUP & op.resolved));
end;

-- Delete blocks at the head, and move every position of the queue with
-- them. A grant must never have unsent data among them. The capture stage
-- holds the last pass itself.
procedure reference_delete(q: queue_t; count: blocks_t);
begin
  for b: entry_t do
    if b < count then
      for i: entry_t do
        if i + 1 < reference_count[q] then
          reference[q][i] := reference[q][i + 1];
        end;
      end;
      reference_count[q] := reference_count[q] - 1;
      undefine reference[q][reference_count[q]];
    end;
  end;
  reference_cursor[q] := shifted(reference_cursor[q], count);
  reference_table_cursor[q] := shifted(reference_table_cursor[q], count);
  for s: slot_t do
    if s <= egress.held & egress.grant[s].queue = q then
      assert egress.grant[s].left = 0 | egress.grant[s].index >= count
        "acknowledge deleted data that a grant has still to send";
      egress.grant[s].index := shifted(egress.grant[s].index, count);
    end;
  end;
  if update_pending.valid & update_pending.queue = q then
    update_pending.index := shifted(update_pending.index, count);
  end;
  if update_spare.valid & update_spare.queue = q then
    update_spare.index := shifted(update_spare.index, count);
  end;
  if update_issued.valid & update_issued.queue = q then
    update_issued.index := shifted(update_issued.index, count);
  end;
  if carries_index(issue.op, q) then
    issue.op.index := shifted(issue.op.index, count);
  end;
  if carries_index(read.op, q) then
    read.op.index := shifted(read.op.index, count);
  end;
  if handed[q].valid then
    handed[q].index := shifted(handed[q].index, count);
  end;
end;

-- Pipeline helpers

function op_of(op: op_t; q: queue_t; kind: kind_t): boolean;
begin
  return op.valid & op.queue = q & op.kind = kind;
end;

function op_in_flight(q: queue_t; kind: kind_t): boolean;
begin
  return op_of(issue.op, q, kind) | op_of(read.op, q, kind)
    | op_of(capture.op, q, kind) | op_of(write.op, q, kind);
end;

-- A lookup counts as ahead until its grant joins the egress.
function lookup_ahead(q: queue_t): boolean;
begin
  return op_of(issue.op, q, LOOKUP) | op_of(read.op, q, LOOKUP) | op_of(capture.op, q, LOOKUP);
end;

function lookups_ahead(): slots_t;
var count: slots_t;
begin
  count := 0;
  if issue.op.valid & issue.op.kind = LOOKUP then
    count := count + 1;
  end;
  if read.op.valid & read.op.kind = LOOKUP then
    count := count + 1;
  end;
  if capture.op.valid & capture.op.kind = LOOKUP then
    count := count + 1;
  end;
  return count;
end;

function results_waiting(): slots_t;
begin
  return (egress.held > 0 ? egress.held - 1 : 0) + lookups_ahead();
end;

function grant_held(q: queue_t): boolean;
begin
  return exists s: slot_t do s <= egress.held & egress.grant[s].queue = q end;
end;

-- The newest held grant of a queue that a lookup may continue, or 0
function newest_grant(q: queue_t): slots_t;
var newest: slots_t;
begin
  newest := 0;
  for s: slot_t do
    if s <= egress.held & egress.grant[s].queue = q & !egress.grant[s].rewound then
      newest := s;
    end;
  end;
  return newest;
end;

-- The waiting transmit update of a queue that a lookup takes its position
-- from: 1 the older, 2 the newer, 0 none. The older one waits for the
-- queue manager, and the newer one only ever waits behind it.
function forwarded_update(q: queue_t): 0..2;
begin
  if update_spare.valid & update_spare.queue = q
     & (FORWARD_NEWEST_UPDATE | !(update_pending.queue = q)) then
    return 2;
  end;
  if update_pending.valid & update_pending.queue = q then
    return 1;
  end;
  return 0;
end;

function forwarded_at_tail_end(q: queue_t): boolean;
begin
  return forwarded_update(q) = 2 ? update_spare.flag : update_pending.flag;
end;

-- A lookup of a queue with no grant held waits for a transmit update of
-- its queue that it cannot take its position from.
function lookup_waits_for_update(q: queue_t): boolean;
begin
  if newest_grant(q) > 0 | forwarded_update(q) = 0 then
    return false;
  end;
  return LOOKUP_FORWARD = 0 | (LOOKUP_FORWARD = 1 & forwarded_at_tail_end(q));
end;

-- A lookup waits while the newest grant of its queue is a lookup in the
-- pipeline, or a grant that sends nothing and has not started.
function lookup_allowed(q: queue_t): boolean;
var newest: slots_t;
begin
  if lookup_ahead(q) then
    return false;
  end;
  newest := newest_grant(q);
  return newest = 0 | !egress.grant[newest].zero;
end;

-- Requests accepted after a rewind wait for its first pass, and those
-- accepted after an acknowledge that may reach the cursor for its last pass.
function request_held(q: queue_t): boolean;
begin
  return command.active & command.queue = q & command.holding & !request_pending.early
    & ((command.kind = REWIND & REWIND_HOLDS_LATER_REQUESTS)
       | (command.kind = ACKNOWLEDGE & ACK_HOLDS_LATER_REQUESTS));
end;

function early_in_flight(q: queue_t): boolean;
begin
  return (request_pending.valid & request_pending.queue = q & request_pending.early)
    | (issue.op.valid & issue.op.kind = LOOKUP & issue.op.queue = q & issue.op.early)
    | (read.op.valid & read.op.kind = LOOKUP & read.op.queue = q & read.op.early)
    | (capture.op.valid & capture.op.kind = LOOKUP & capture.op.queue = q & capture.op.early);
end;

function early_grant(q: queue_t): boolean;
begin
  return (exists s: slot_t do s <= egress.held & egress.grant[s].queue = q & egress.grant[s].early end)
    | (update_pending.valid & update_pending.queue = q & update_pending.early)
    | (update_spare.valid & update_spare.queue = q & update_spare.early);
end;

-- A grant that continues another has started once it has left the
-- pipeline, reached slot 1 and read the old tail's next pointer again when
-- it starts after the end of that block.
function continuing_waits(q: queue_t): boolean;
begin
  return (exists s: slot_t do
            s <= egress.held & egress.grant[s].queue = q & egress.grant[s].follows
            & (s > 1 | isundefined(egress.phase) | egress.grant[s].at_tail)
          end)
    | (issue.op.valid & issue.op.kind = LOOKUP & issue.op.queue = q & issue.op.flag)
    | (read.op.valid & read.op.kind = LOOKUP & read.op.queue = q & read.op.flag)
    | (capture.op.valid & capture.op.kind = LOOKUP & capture.op.queue = q & capture.op.flag);
end;

function command_ready(): boolean;
begin
  if !command_pending.valid then
    return false;
  end;
  if command_pending.kind = REWIND then
    return !early_in_flight(command_pending.queue);
  end;
  if command.reaching & !REWOUND_ACK_WAITS_FOR_GRANTS then
    return true;
  end;
  return !early_in_flight(command_pending.queue) & !early_grant(command_pending.queue)
    & !(ACK_WAITS_FOR_CONTINUING_GRANTS & continuing_waits(command_pending.queue));
end;

function queue_busy(q: queue_t): boolean;
begin
  return (issue.op.valid & issue.op.queue = q)
    | (read.op.valid & read.op.queue = q)
    | (capture.op.valid & capture.op.queue = q)
    | (write.op.valid & write.op.queue = q)
    | (enqueue_pending.valid & enqueue_pending.queue = q)
    | (request_pending.valid & request_pending.queue = q)
    | (update_pending.valid & update_pending.queue = q)
    | (update_spare.valid & update_spare.queue = q)
    | (last_pass_pending.valid & last_pass_pending.queue = q)
    | (command.active & command.queue = q)
    | (walk.busy & walk.queue = q)
    | grant_held(q);
end;

function reads_link(op: op_t): boolean;
begin
  return op.kind = LAST_PASS | (op.kind = UPDATE & op.flag);
end;

-- A written word stays only while an op that can take it is on its way to
-- the capture stage.
function takes_written(stage: stage_t; entry: written_t): boolean;
begin
  return stage.op.valid & (stage.op.queue = entry.queue | (reads_link(stage.op) & entry.link_valid));
end;

function writes_word(op: op_t): boolean;
begin
  return op.kind != LOOKUP & op.kind != ACKNOWLEDGE;
end;

procedure free_block(block: block_t; q: queue_t);
begin
  assert !free[block] "block freed twice";
  assert reference_holds(q, block) "block freed from a queue that does not hold it";
  undefine links[block];
  free[block] := true;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

-- Start

startstate "reset"
begin
  undefine table;
  for q: queue_t do
    table[q].held_blocks := 0;
    reference_count[q] := 0;
    reference_cursor[q] := 0;
    reference_table_cursor[q] := 0;
    rewound[q] := false;
    reference_rewound[q] := false;
  end;
  undefine reference;
  undefine links;
  for b: block_t do
    free[b] := true;
  end;

  clear_op(enqueue_pending);
  clear_op(request_pending);
  clear_op(command_pending);
  clear_op(update_pending);
  clear_op(update_spare);
  clear_op(update_issued);
  clear_op(last_pass_pending);

  undefine issue;
  issue.op.valid := false;
  undefine read;
  read.op.valid := false;
  undefine capture;
  capture.op.valid := false;
  undefine write;
  write.op.valid := false;
  undefine written;
  for h: history_t do
    written[h].valid := false;
  end;

  undefine egress;
  egress.held := 0;
  undefine walk;
  walk.busy := false;
  undefine command;
  command.active := false;
  undefine handed;
  for q: queue_t do
    handed[q].valid := false;
  end;
  quiet := false;
  passed_over := 0;
end;

-- Ingress

-- Allocate and link an SDU's blocks, then offer its commit.
ruleset q: queue_t; first: block_t; last: block_t do
  rule "SDU written"
    !quiet & !enqueue_pending.valid & free[first] & free[last]
  ==>
  begin
    free[first] := false;
    free[last] := false;
    if first != last then
      links[first].next := last;
      links[first].sdu_end := false;
    end;
    links[last].sdu_end := true;
    undefine links[last].next;

    clear_op(enqueue_pending);
    enqueue_pending.valid := true;
    enqueue_pending.kind := ENQUEUE;
    enqueue_pending.queue := q;
    enqueue_pending.first := first;
    enqueue_pending.last := last;
    enqueue_pending.count := (first = last) ? 1 : 2;
  end;
end;

-- Requests and commands

ruleset q: queue_t; budget: budget_t do
  rule "read request"
    !quiet & !request_pending.valid
  ==>
  begin
    clear_op(request_pending);
    request_pending.valid := true;
    request_pending.kind := LOOKUP;
    request_pending.queue := q;
    request_pending.count := budget;
    request_pending.early := false;
    request_pending.rewound := false;
  end;
end;

-- Mark every request and grant of the queue accepted so far as earlier
-- than the new command.
procedure accept_command(q: queue_t; kind: kind_t; count: blocks_t);
begin
  clear_op(command_pending);
  command_pending.valid := true;
  command_pending.kind := kind;
  command_pending.queue := q;
  command_pending.count := count;

  undefine command;
  command.active := true;
  command.kind := kind;
  command.queue := q;
  command.reaching := kind = ACKNOWLEDGE & rewound[q];
  command.holding := kind = REWIND | command.reaching;
  command.marking := false;
  command.reference_reset := false;

  -- let the first acknowledge after a rewind delete unsent data
  if kind = ACKNOWLEDGE then
    command.allowed := reference_rewound[q];
    reference_rewound[q] := false;
  else
    command.allowed := false;
    reference_rewound[q] := true;
  end;

  if request_pending.valid & request_pending.queue = q then
    request_pending.early := true;
  end;
  if issue.op.valid & issue.op.kind = LOOKUP & issue.op.queue = q then
    issue.op.early := true;
  end;
  if read.op.valid & read.op.kind = LOOKUP & read.op.queue = q then
    read.op.early := true;
  end;
  if capture.op.valid & capture.op.kind = LOOKUP & capture.op.queue = q then
    capture.op.early := true;
  end;
  for s: slot_t do
    if s <= egress.held & egress.grant[s].queue = q then
      egress.grant[s].early := true;
    end;
  end;
  if update_pending.valid & update_pending.queue = q then
    update_pending.early := true;
  end;
  if update_spare.valid & update_spare.queue = q then
    update_spare.early := true;
  end;
end;

ruleset q: queue_t do
  ruleset count: acknowledge_t do
    rule "acknowledge command"
      !quiet & !command.active
    ==>
    begin
      accept_command(q, ACKNOWLEDGE, count);
    end;
  end;

  rule "rewind command"
    !quiet & !command.active
  ==>
  begin
    accept_command(q, REWIND, 0);
  end;
end;

-- Once a command has written its last word, nothing is earlier or later
-- than it any more.
procedure finish_command();
begin
  undefine command;
  command.active := false;
  if request_pending.valid then
    request_pending.early := false;
  end;
  if issue.op.valid & issue.op.kind = LOOKUP then
    issue.op.early := false;
  end;
  if read.op.valid & read.op.kind = LOOKUP then
    read.op.early := false;
  end;
  if capture.op.valid & capture.op.kind = LOOKUP then
    capture.op.early := false;
  end;
  for s: slot_t do
    if s <= egress.held then
      egress.grant[s].early := false;
    end;
  end;
  if update_pending.valid then
    update_pending.early := false;
  end;
  if update_spare.valid then
    update_spare.early := false;
  end;
end;

function command_done(): boolean;
begin
  return command.active & !command_pending.valid & !walk.busy & !last_pass_pending.valid
    & !op_in_flight(command.queue, ACKNOWLEDGE) & !op_in_flight(command.queue, REWIND)
    & !op_in_flight(command.queue, LAST_PASS);
end;

-- Grant order

procedure shift();
begin
  for s: slot_t do
    if s < GRANT_SLOTS then
      egress.grant[s] := egress.grant[s + 1];
    end;
  end;
  undefine egress.grant[GRANT_SLOTS];
  egress.held := egress.held - 1;
  undefine egress.phase;
  undefine egress.block;
  undefine egress.next;
end;

-- Hand the end of a grant to the next grant of its queue when that one
-- continues it. The next grant may still be a lookup in the pipeline, or be
-- issued on this edge.
procedure resolve_op(var op: op_t; block: block_t; at_tail: boolean; index: blocks_t;
                     linked: boolean; successor: block_t);
begin
  if op.flag & !op.resolved then
    op.resolved := true;
    op.first := block;
    op.at_tail := at_tail;
    op.index := index;
    op.linked := linked;
    if linked then
      op.successor := successor;
    end;
  end;
end;

procedure hand_over(q: queue_t; block: block_t; at_tail: boolean; index: blocks_t;
                    linked: boolean; successor: block_t);
begin
  for s: slot_t do
    if s <= egress.held & egress.grant[s].queue = q then
      if egress.grant[s].follows & !egress.grant[s].resolved then
        egress.grant[s].resolved := true;
        egress.grant[s].start := block;
        egress.grant[s].at_tail := at_tail;
        egress.grant[s].start_linked := linked;
        if linked then
          egress.grant[s].start_next := successor;
        end;
        assert egress.grant[s].index = index "following grant starts elsewhere than the reference";
      end;
      return;
    end;
  end;
  if capture.op.valid & capture.op.kind = LOOKUP & capture.op.queue = q then
    resolve_op(capture.op, block, at_tail, index, linked, successor);
  elsif read.op.valid & read.op.kind = LOOKUP & read.op.queue = q then
    resolve_op(read.op, block, at_tail, index, linked, successor);
  elsif issue.op.valid & issue.op.kind = LOOKUP & issue.op.queue = q then
    resolve_op(issue.op, block, at_tail, index, linked, successor);
  else
    handed[q].valid := true;
    handed[q].block := block;
    handed[q].at_tail := at_tail;
    handed[q].index := index;
    handed[q].linked := linked;
    if linked then
      handed[q].successor := successor;
    end;
  end;
end;

-- Start the grant that has reached slot 1. A grant of zero bytes leaves at
-- once, and one that follows hands its start on unchanged. A grant that
-- starts after the end of a tail block reads that block's next pointer
-- again.
procedure start_next();
var zero: boolean; grant: grant_t;
begin
  for s: slot_t do
    if egress.held > 0 & isundefined(egress.phase) then
      if egress.grant[1].follows & !egress.grant[1].resolved then
        return;
      end;
      grant := egress.grant[1];
      zero := grant.zero | (grant.follows & grant.at_tail & grant.tail = grant.start);
      if zero then
        assert grant.left = 0 "grant size differs from the pending data";
        shift();
        if grant.follows then
          hand_over(grant.queue, grant.start, grant.at_tail, grant.index, grant.start_linked,
                    grant.start_linked ? grant.start_next : grant.start);
        end;
      elsif grant.follows & grant.at_tail & grant.start_linked then
        -- start at the block linked after the old tail without reading it
        egress.block := grant.start_next;
        egress.grant[1].at_tail := false;
        egress.phase := SEND;
      else
        egress.block := grant.start;
        egress.phase := (grant.follows & grant.at_tail) ? SAMPLE : SEND;
      end;
    end;
  end;
end;

procedure add_grant(grant: grant_t);
begin
  assert egress.held < GRANT_SLOTS "lookup result with no free slot";
  egress.held := egress.held + 1;
  egress.grant[egress.held] := grant;
  start_next();
end;

-- Capture stage

-- Take the newest word for the capture stage's address from the write stage
-- and the words written before it, then the table read.
procedure forward(var stage: stage_t);
var found_word: boolean; found_link: boolean;
begin
  found_word := false;
  found_link := false;
  if write.op.valid & write.op.queue = stage.op.queue & writes_word(write.op) then
    stage.word := write.word;
    stage.word_valid := true;
    found_word := true;
  end;
  if reads_link(stage.op) & write.op.valid & write.op.kind = ENQUEUE & write.link_valid then
    if write.link = stage.op.first then
      stage.link := write.op.first;
      stage.link_valid := true;
      found_link := true;
    end;
  end;
  for h: history_t do
    if h < FORWARD_DEPTH & written[h].valid then
      if !found_word & written[h].queue = stage.op.queue then
        stage.word := written[h].word;
        stage.word_valid := true;
        found_word := true;
      end;
      if !found_link & reads_link(stage.op) & written[h].link_valid & written[h].link_block = stage.op.first then
        stage.link := written[h].link_next;
        stage.link_valid := true;
        found_link := true;
      end;
    end;
  end;
  assert stage.word_valid "queue word read on the edge of its write and not forwarded";
end;

-- Find the block that an enqueue ahead of the capture stage linked after a
-- block, in the write stage or in the words written before it.
procedure find_link_ahead(block: block_t; var found: boolean; var linked_block: block_t);
begin
  found := false;
  if write.op.valid & write.op.kind = ENQUEUE & write.link_valid & write.link = block then
    found := true;
    linked_block := write.op.first;
    return;
  end;
  for h: history_t do
    if !found & h < FORWARD_DEPTH & written[h].valid & written[h].link_valid
       & written[h].link_block = block then
      found := true;
      linked_block := written[h].link_next;
    end;
  end;
end;

-- A lookup of a request accepted after a rewind starts at the head, even
-- when it overtakes the rewind. A lookup that the egress sent at the end of
-- a tail block starts at the block that an enqueue ahead of it linked there.
procedure lookup(var stage: stage_t);
var q: queue_t; grant: grant_t; pending: blocks_t; moved: boolean; moved_block: block_t;
begin
  q := stage.op.queue;
  if command.active & command.queue = q & command.kind = REWIND & !stage.op.early & !command.reference_reset then
    reference_cursor[q] := 0;
    command.reference_reset := true;
  end;

  undefine grant;
  grant.queue := q;
  grant.follows := stage.op.flag;
  grant.early := stage.op.early;
  grant.rewound := stage.op.rewound;
  grant.index := reference_cursor[q];
  pending := reference_count[q] - reference_cursor[q];
  if pending > stage.op.count then
    pending := stage.op.count;
  end;
  grant.left := pending;
  reference_cursor[q] := reference_cursor[q] + grant.left;
  grant.remaining := stage.op.count;
  grant.tail_linked := false;
  grant.start_linked := false;

  moved := false;
  if !stage.op.flag & stage.op.forwarded & stage.op.at_tail & LOOKUP_FORWARD = 3 & LOOKUP_CHECKS_LINKS then
    find_link_ahead(stage.op.first, moved, moved_block);
  end;

  if stage.op.flag then
    grant.zero := stage.op.count = 0 | stage.word.held_blocks = 0;
    if stage.word.held_blocks > 0 then
      grant.tail := stage.word.tail;
    end;
    grant.resolved := stage.op.resolved;
    if stage.op.resolved then
      grant.start := stage.op.first;
      grant.at_tail := stage.op.at_tail;
      grant.start_linked := stage.op.at_tail & stage.op.linked;
      if grant.start_linked then
        grant.start_next := stage.op.successor;
      end;
      assert grant.index = stage.op.index "following grant starts elsewhere than the reference";
    else
      grant.at_tail := false;
    end;
  elsif stage.word.held_blocks = 0 | stage.op.count = 0
        | (stage.op.forwarded ? (stage.op.at_tail & !moved) : stage.word.at_end) then
    assert grant.left = 0 "grant of zero bytes from a queue with data left to send";
    grant.zero := true;
    grant.resolved := true;
    grant.at_tail := false;
  else
    assert grant.left > 0 "live cursor on a queue with nothing left to send";
    if !stage.op.forwarded then
      grant.start := stage.word.cursor;
    elsif moved then
      grant.start := moved_block;
    else
      grant.start := stage.op.first;
    end;
    assert reference[q][grant.index] = grant.start "lookup found a cursor other than the reference";
    grant.zero := false;
    grant.resolved := true;
    grant.at_tail := false;
    grant.tail := stage.word.tail;
  end;
  add_grant(grant);
end;

-- Apply the op in the capture stage and build the write stage.
procedure modify(var stage: stage_t);
var q: queue_t; limit: blocks_t;
begin
  q := stage.op.queue;
  forward(stage);

  switch stage.op.kind
  case ENQUEUE:
    stage.link_valid := false;
    undefine stage.link;
    if stage.word.held_blocks = 0 then
      stage.word.head := stage.op.first;
      stage.word.cursor := stage.op.first;
      stage.word.at_end := false;
    else
      stage.link := stage.word.tail;
      stage.link_valid := true;
      if stage.word.at_end then
        stage.word.cursor := stage.op.first;
        stage.word.at_end := false;
      end;
    end;
    stage.word.tail := stage.op.last;
    stage.word.held_blocks := stage.word.held_blocks + stage.op.count;

    reference[q][reference_count[q]] := stage.op.first;
    reference_count[q] := reference_count[q] + 1;
    if stage.op.count = 2 then
      reference[q][reference_count[q]] := stage.op.last;
      reference_count[q] := reference_count[q] + 1;
    end;

  case LOOKUP:
    lookup(stage);
    undefine stage.link;
    stage.link_valid := false;

  case UPDATE:
    assert stage.word.held_blocks > 0 "transmit update for an empty queue";
    if stage.op.flag then
      if stage.word.tail = stage.op.first then
        stage.word.cursor := stage.op.first;
        stage.word.at_end := true;
      else
        assert stage.link_valid "moved tail seen without its new link";
        stage.word.cursor := stage.link;
        stage.word.at_end := false;
      end;
    else
      stage.word.cursor := stage.op.first;
      stage.word.at_end := false;
    end;
    reference_table_cursor[q] := stage.op.index;
    undefine stage.link;
    stage.link_valid := false;

  case REWIND:
    if stage.word.held_blocks > 0 then
      stage.word.cursor := stage.word.head;
      stage.word.at_end := false;
    end;
    if !command.reference_reset then
      reference_cursor[q] := 0;
      command.reference_reset := true;
    end;
    reference_table_cursor[q] := 0;
    undefine stage.link;
    stage.link_valid := false;

  case ACKNOWLEDGE:
    if stage.word.held_blocks = 0 then
      assert reference_count[q] = 0 "empty queue holds data in the reference";
      command.holding := false;
      rewound[q] := false;
    else
      -- expect only SDUs wholly before the cursor unless the queue was
      -- rewound since its last acknowledge
      assert command.allowed | stage.word.at_end
        | reference[q][reference_table_cursor[q]] = stage.word.cursor
        "first pass read a cursor other than the reference";
      limit := (command.allowed | stage.word.at_end | !ACK_STOPS_AT_CURSOR)
               ? 2 * BLOCK_COUNT : reference_table_cursor[q];
      walk.busy := true;
      walk.queue := q;
      walk.budget := stage.op.count;
      walk.expected := reference_acknowledged(q, stage.op.count, limit);
      walk.position := stage.word.head;
      walk.tail := stage.word.tail;
      undefine walk.sdu_first;
      undefine walk.held;
      walk.deleted := 0;
      walk.cursor := stage.word.cursor;
      walk.at_end := stage.word.at_end;
      walk.cursor_match := false;
    end;
    undefine stage.link;
    stage.link_valid := false;

  case LAST_PASS:
    rewound[q] := false;
    stage.word.held_blocks := stage.word.held_blocks - stage.op.count;
    if stage.word.held_blocks = 0 then
      assert stage.word.tail = stage.op.first "queue emptied but its tail is kept";
      undefine stage.word;
      stage.word.held_blocks := 0;
    else
      assert stage.word.tail != stage.op.first "tail freed from a queue that holds blocks";
      assert stage.link_valid "kept block's next pointer read stale";
      stage.word.head := stage.link;
      -- move a cursor that the walk met, unless an update moved it since
      if (stage.op.flag & stage.word.cursor = stage.op.last)
         | stage.word.cursor = stage.op.first then
        stage.word.cursor := stage.word.head;
        stage.word.at_end := false;
      end;
    end;
    reference_delete(q, stage.op.count);
    undefine stage.link;
    stage.link_valid := false;

  end;
end;

-- Sample the tables for the op in the issue stage. A read on the edge that
-- writes the same address returns nothing usable.
procedure sample(var stage: stage_t);
begin
  stage.word_valid := !(write.op.valid & writes_word(write.op) & write.op.queue = stage.op.queue);
  if stage.word_valid then
    stage.word := table[stage.op.queue];
  else
    undefine stage.word;
  end;
  stage.link_valid := false;
  undefine stage.link;
  if reads_link(stage.op) & !isundefined(stage.op.first) then
    if !(write.op.valid & write.link_valid & write.link = stage.op.first) & !isundefined(links[stage.op.first].next) then
      stage.link := links[stage.op.first].next;
      stage.link_valid := true;
    end;
  end;
end;

-- Egress

procedure note_update_link(var update: op_t; block: block_t; next: block_t);
begin
  if update.valid & update.flag & !update.linked & update.first = block then
    update.linked := true;
    update.successor := next;
  end;
end;

procedure note_op_link(var op: op_t; block: block_t; next: block_t);
begin
  if op.valid & op.kind = LOOKUP & op.flag & op.resolved & op.at_tail & !op.linked
     & op.first = block then
    op.linked := true;
    op.successor := next;
  end;
end;

-- Note an enqueue link in every record that watches the block it links:
-- the tail of each grant from its lookup result on, the end handed to a
-- following grant, and a transmit update that ended at its tail.
procedure note_link(block: block_t; next: block_t);
begin
  for s: slot_t do
    if s <= egress.held then
      if !isundefined(egress.grant[s].tail) & !egress.grant[s].tail_linked
         & egress.grant[s].tail = block then
        egress.grant[s].tail_linked := true;
        egress.grant[s].tail_next := next;
      end;
      if egress.grant[s].follows & egress.grant[s].resolved & egress.grant[s].at_tail
         & !egress.grant[s].start_linked & egress.grant[s].start = block then
        egress.grant[s].start_linked := true;
        egress.grant[s].start_next := next;
      end;
    end;
  end;
  note_update_link(update_pending, block, next);
  note_update_link(update_spare, block, next);
  note_op_link(issue.op, block, next);
  note_op_link(read.op, block, next);
  note_op_link(capture.op, block, next);
end;

procedure send_block();
var q: queue_t; index: blocks_t;
begin
  q := egress.grant[1].queue;
  index := egress.grant[1].index;
  assert !free[egress.block] & reference_holds(q, egress.block) "byte of another queue or of a free block sent";
  assert egress.grant[1].left > 0 & index < reference_count[q] "byte sent beyond the grant";
  assert reference[q][index] = egress.block "byte sent out of order";
  egress.grant[1].index := index + 1;
  egress.grant[1].left := egress.grant[1].left - 1;
  egress.grant[1].remaining := egress.grant[1].remaining - 1;
end;

-- Build the transmit update of a grant that ends, with the block linked
-- after its tail when the grant has seen that link
procedure load_update(var update: op_t; grant: grant_t; block: block_t; at_tail_end: boolean);
begin
  clear_op(update);
  update.valid := true;
  update.kind := UPDATE;
  update.queue := grant.queue;
  update.first := block;
  update.flag := at_tail_end;
  update.early := grant.early;
  update.index := grant.index;
  update.fresh := true;
  update.linked := at_tail_end & grant.tail_linked;
  if update.linked then
    update.successor := grant.tail_next;
  end;
end;

-- End the active grant at a block, or after the end of its tail block. A
-- rewound grant writes no transmit update.
procedure end_grant(block: block_t; at_tail_end: boolean);
var grant: grant_t;
begin
  grant := egress.grant[1];
  assert grant.left = 0 "grant size differs from the pending data";
  if !grant.rewound | !REWIND_DROPS_UPDATES then
    if !update_pending.valid then
      load_update(update_pending, grant, block, at_tail_end);
    else
      assert UPDATE_SLOTS = 2 & !update_spare.valid "transmit update overrun";
      load_update(update_spare, grant, block, at_tail_end);
    end;
  end;
  shift();
  hand_over(grant.queue, block, at_tail_end, grant.index, at_tail_end & grant.tail_linked,
            (at_tail_end & grant.tail_linked) ? grant.tail_next : block);
  start_next();
end;

-- Send the block in the block register, sample its next-pointer word one
-- edge later, and move on or end the grant. A grant that ends with no room
-- for its transmit update holds in DECIDE. A grant that follows one which
-- ended at its tail starts by sampling that tail.
procedure egress_step(room: boolean);
var ending: boolean; rewound: boolean;
begin
  rewound := egress.grant[1].rewound & REWIND_DROPS_UPDATES;
  switch egress.phase
  case SEND:
    send_block();
    egress.phase := SAMPLE;
  case SAMPLE:
    if write.op.valid & write.link_valid & write.link = egress.block then
      assert LINK_READ_RETRY "pointer loop read a block on the edge of its link write";
      return;
    end;
    if egress.grant[1].follows & egress.grant[1].at_tail then
      assert !free[egress.block] "following grant reads the next pointer of a free block";
      egress.block := links[egress.block].next;
      egress.grant[1].at_tail := false;
      egress.phase := SEND;
      return;
    end;
    ending := egress.block = egress.grant[1].tail | egress.grant[1].remaining = 0;
    if !ending then
      egress.block := links[egress.block].next;
      egress.phase := SEND;
    elsif !room & !rewound then
      if egress.block != egress.grant[1].tail then
        egress.next := links[egress.block].next;
      end;
      egress.phase := DECIDE;
    elsif egress.block = egress.grant[1].tail then
      end_grant(egress.block, true);
    else
      end_grant(links[egress.block].next, false);
    end;
  case DECIDE:
    if !room then
      return;
    elsif egress.block = egress.grant[1].tail then
      end_grant(egress.block, true);
    else
      end_grant(egress.next, false);
    end;
  end;
end;

-- Acknowledge walk

procedure walk_free(block: block_t);
begin
  if walk.cursor = block then
    walk.cursor_match := true;
  end;
  free_block(block, walk.queue);
end;

procedure stop_walk();
begin
  assert walk.deleted = walk.expected "acknowledge deleted other bytes than the reference";
  if walk.deleted > 0 then
    clear_op(last_pass_pending);
    last_pass_pending.valid := true;
    last_pass_pending.kind := LAST_PASS;
    last_pass_pending.queue := walk.queue;
    last_pass_pending.first := walk.held;
    last_pass_pending.last := walk.cursor;
    last_pass_pending.count := walk.deleted;
    last_pass_pending.flag := walk.cursor_match;
  else
    command.holding := false;
    rewound[walk.queue] := false;
  end;
  undefine walk;
  walk.busy := false;
end;

-- Walk one block per cycle. An SDU is deleted only once its end shows that
-- it fits, and its last block is kept until a later SDU is deleted or the
-- last pass has written. An acknowledge of a queue that is not rewound stops
-- at the SDU that holds the cursor of its first pass. Freeing the cursor's
-- block marks the grants of the queue on the next edge.
procedure walk_step();
var block: block_t; sdu: blocks_t;
begin
  block := walk.position;
  if write.op.valid & write.link_valid & write.link = block then
    assert LINK_READ_RETRY "walk read a block on the edge of its link write";
    return;
  end;
  if ACK_STOPS_AT_CURSOR & !command.reaching & !walk.at_end & block = walk.cursor then
    stop_walk();
    return;
  end;
  sdu := isundefined(walk.sdu_first) ? 1 : 2;

  if links[block].sdu_end then
    if walk.deleted + sdu <= walk.budget then
      if !isundefined(walk.held) then
        walk_free(walk.held);
      end;
      if !isundefined(walk.sdu_first) then
        walk_free(walk.sdu_first);
      end;
      if block = walk.cursor | (!isundefined(walk.sdu_first) & walk.sdu_first = walk.cursor) then
        command.marking := CURSOR_FREE_MARKS_GRANTS;
      end;
      walk.held := block;
      walk.deleted := walk.deleted + sdu;
      undefine walk.sdu_first;
      if block = walk.tail then
        stop_walk();
      else
        walk.position := links[block].next;
      end;
    else
      stop_walk();
    end;
  else
    if walk.deleted + sdu >= walk.budget then
      stop_walk();
    else
      walk.sdu_first := block;
      walk.position := links[block].next;
    end;
  end;
end;

-- Clock

-- Sources: 1 enqueue, 2 lookup, 3 command first pass, 4 transmit update,
-- 5 last pass, 0 none
function eligible(source: 0..5): boolean;
begin
  switch source
  case 0:
    return true;
  case 1:
    return enqueue_pending.valid;
  case 2:
    return request_pending.valid
      & !(issue.op.valid & issue.op.kind = LOOKUP)
      & results_waiting() < GRANT_SLOTS - 1
      & !request_held(request_pending.queue)
      & lookup_allowed(request_pending.queue)
      & !lookup_waits_for_update(request_pending.queue);
  case 3:
    return command_ready();
  case 4:
    return update_pending.valid;
  case 5:
    return last_pass_pending.valid;
  end;
  return false;
end;

-- Issue enqueue, then lookup, then transmit update, then the command's
-- passes. A command pass passed over STARVE_LIMIT times goes ahead of
-- lookups and updates, and an acknowledge's first pass goes ahead of a
-- transmit update of its own queue.
function command_eligible(): boolean;
begin
  return eligible(3) | eligible(5);
end;

function chosen(): 0..5;
begin
  if eligible(1) then
    return 1;
  end;
  if command_eligible() & passed_over >= STARVE_LIMIT then
    return eligible(3) ? 3 : 5;
  end;
  if eligible(2) then
    return 2;
  end;
  if eligible(3) & command_pending.kind = ACKNOWLEDGE & !command.reaching & eligible(4)
     & update_pending.queue = command_pending.queue then
    return 3;
  end;
  if eligible(4) then
    return 4;
  end;
  if eligible(3) then
    return 3;
  end;
  if eligible(5) then
    return 5;
  end;
  return 0;
end;

-- Mark the earlier grants of the rewound queue. Their data is still sent,
-- and no lookup continues from them. The waiting transmit updates of
-- earlier grants are dropped as well. Without that drop, only the update of
-- a grant that ended on this edge is dropped, because the mark reaches the
-- grant as it ends.
procedure rewind_grants(q: queue_t);
begin
  for s: slot_t do
    if s <= egress.held & egress.grant[s].queue = q & egress.grant[s].early then
      egress.grant[s].rewound := true;
    end;
  end;
  if !REWIND_DROPS_UPDATES then
    return;
  end;
  if update_spare.valid & update_spare.queue = q & update_spare.early
     & (REWIND_DROPS_WAITING_UPDATES | update_spare.fresh) then
    clear_op(update_spare);
  end;
  if update_pending.valid & update_pending.queue = q & update_pending.early
     & (REWIND_DROPS_WAITING_UPDATES | update_pending.fresh) then
    update_pending := update_spare;
    clear_op(update_spare);
  end;
end;

-- Mark every grant of the queue in flight, and the lookups in the pipeline,
-- as rewound. Transmit updates already waiting are kept.
procedure mark_grants(q: queue_t);
begin
  for s: slot_t do
    if s <= egress.held & egress.grant[s].queue = q then
      egress.grant[s].rewound := true;
    end;
  end;
  if issue.op.valid & issue.op.kind = LOOKUP & issue.op.queue = q then
    issue.op.rewound := true;
  end;
  if read.op.valid & read.op.kind = LOOKUP & read.op.queue = q then
    read.op.rewound := true;
  end;
  if capture.op.valid & capture.op.kind = LOOKUP & capture.op.queue = q then
    capture.op.rewound := true;
  end;
end;

-- Turn the grants of a queue that follow another and end at the freed tail
-- into grants of zero bytes that no lookup continues, and when the queue is
-- empty every following grant and lookup. The freed block's number can
-- come back as a new tail.
procedure void_op(var op: op_t; q: queue_t);
begin
  if op.valid & op.kind = LOOKUP & op.queue = q & op.flag then
    op.rewound := true;
    op.count := 0;
  end;
end;

procedure void_followers(q: queue_t; freed: block_t; emptied: boolean);
begin
  for s: slot_t do
    if s <= egress.held & egress.grant[s].queue = q & egress.grant[s].follows
       & (emptied | (!isundefined(egress.grant[s].tail) & egress.grant[s].tail = freed)) then
      assert egress.grant[s].left = 0 "voided grant had data to send";
      egress.grant[s].rewound := true;
      egress.grant[s].zero := true;
    end;
  end;
  if emptied then
    void_op(issue.op, q);
    void_op(read.op, q);
  end;
end;

ruleset source: 0..5; egress_go: boolean do
  rule "clock"
    chosen() = source & (egress_go -> !isundefined(egress.phase))
  ==>
  var next_write: stage_t; next_capture: stage_t; next_read: stage_t; held: block_t; q: queue_t;
      follows: boolean; forwarded: boolean; forwarded_block: block_t; forwarded_at_tail: boolean;
      forwarded_update_op: op_t; room: boolean; emptied: boolean; emptied_queue: queue_t;
  begin
    -- count the cycles that pass a waiting command pass over
    if source = 3 | source = 5 | !command_eligible() then
      passed_over := 0;
    elsif passed_over < STARVE_LIMIT then
      passed_over := passed_over + 1;
    end;

    -- mark the grants in flight one edge after the walk freed the cursor's
    -- block
    if command.active & command.marking then
      mark_grants(command.queue);
      command.marking := false;
    end;

    -- note the enqueue link written on this edge before the egress uses its
    -- records
    if LOOKUP_FORWARD = 3 & write.op.valid & write.op.kind = ENQUEUE & write.link_valid then
      note_link(write.link, write.op.first);
    end;

    -- decide a lookup's continuation on the egress before it steps
    follows := false;
    if source = 2 then
      follows := newest_grant(request_pending.queue) > 0;
    end;

    -- take the position of a waiting update of the queue before the egress
    -- steps
    forwarded := source = 2 & !follows & forwarded_update(request_pending.queue) > 0;
    if forwarded then
      if forwarded_update(request_pending.queue) = 2 then
        forwarded_update_op := update_spare;
      else
        forwarded_update_op := update_pending;
      end;
      if forwarded_update_op.flag & forwarded_update_op.linked then
        forwarded_block := forwarded_update_op.successor;
        forwarded_at_tail := false;
      else
        forwarded_block := forwarded_update_op.first;
        forwarded_at_tail := forwarded_update_op.flag;
      end;
    end;

    -- take the older transmit update off the egress. With two places a
    -- grant may end on the edge that issues it.
    room := UPDATE_SLOTS = 2 ? (!update_spare.valid | source = 4) : !update_pending.valid;
    if source = 4 then
      update_issued := update_pending;
      update_pending := update_spare;
      clear_op(update_spare);
    end;

    -- step the walk and the egress on the old state
    if walk.busy then
      walk_step();
    end;
    if egress_go then
      egress_step(room);
    end;

    -- modify the capture stage into the write stage
    undefine next_write;
    next_write.op.valid := false;
    emptied := false;
    if capture.op.valid then
      next_write := capture;
      modify(next_write);
      if EMPTIED_ACK_VOIDS_FOLLOWERS & next_write.op.kind = LAST_PASS then
        emptied := next_write.word.held_blocks = 0;
        emptied_queue := next_write.op.queue;
        void_followers(emptied_queue, next_write.op.first, emptied);
      end;
      undefine next_write.word_valid;
      if !writes_word(next_write.op) then
        undefine next_write.word;
      end;

      -- drop the op fields that the write stage no longer uses
      undefine next_write.op.last;
      undefine next_write.op.count;
      undefine next_write.op.flag;
      undefine next_write.op.early;
      undefine next_write.op.rewound;
      undefine next_write.op.resolved;
      undefine next_write.op.at_tail;
      undefine next_write.op.index;
      undefine next_write.op.forwarded;
      undefine next_write.op.linked;
      undefine next_write.op.successor;
      if next_write.op.kind != ENQUEUE & next_write.op.kind != LAST_PASS then
        undefine next_write.op.first;
      end;
    end;

    next_capture := read;

    undefine next_read;
    next_read.op.valid := false;
    if issue.op.valid then
      next_read := issue;
      sample(next_read);
    end;

    -- write the tables and keep the words written
    written[2] := written[1];
    undefine written[1];
    written[1].valid := false;
    if write.op.valid then
      q := write.op.queue;
      if writes_word(write.op) then
        table[q] := write.word;
        written[1].valid := true;
        written[1].queue := q;
        written[1].word := write.word;
        written[1].link_valid := false;
      end;
      if write.op.kind = ENQUEUE & write.link_valid then
        links[write.link].next := write.op.first;
        written[1].link_valid := true;
        written[1].link_block := write.link;
        written[1].link_next := write.op.first;
      end;
      if write.op.kind = LAST_PASS then
        held := write.op.first;
        assert !free[held] "block freed twice";
        undefine links[held];
        free[held] := true;
      end;
    end;

    write := next_write;
    capture := next_capture;
    read := next_read;

    -- forget written words that no capture will take
    if written[2].valid & !takes_written(capture, written[2]) then
      undefine written[2];
      written[2].valid := false;
    end;
    if written[1].valid & !takes_written(capture, written[1]) & !takes_written(read, written[1]) then
      undefine written[1];
      written[1].valid := false;
    end;

    -- issue
    undefine issue;
    issue.op.valid := false;
    switch source
    case 1:
      issue.op := enqueue_pending;
      clear_op(enqueue_pending);
    case 2:
      issue.op := request_pending;
      issue.op.flag := follows;
      issue.op.resolved := false;
      issue.op.forwarded := forwarded;
      if forwarded then
        issue.op.first := forwarded_block;
        issue.op.at_tail := forwarded_at_tail;
      end;
      if follows & handed[issue.op.queue].valid then
        issue.op.resolved := true;
        issue.op.first := handed[issue.op.queue].block;
        issue.op.at_tail := handed[issue.op.queue].at_tail;
        issue.op.index := handed[issue.op.queue].index;
        issue.op.linked := handed[issue.op.queue].linked;
        if issue.op.linked then
          issue.op.successor := handed[issue.op.queue].successor;
        end;
      end;
      if emptied then
        void_op(issue.op, emptied_queue);
      end;
      clear_op(request_pending);
    case 3:
      issue.op := command_pending;
      if command_pending.kind = REWIND then
        rewind_grants(command_pending.queue);
        rewound[command_pending.queue] := true;
        command.holding := false;
      end;
      clear_op(command_pending);
    case 4:
      -- the queue manager finds the link itself
      issue.op := update_issued;
      undefine issue.op.linked;
      undefine issue.op.successor;
      undefine issue.op.fresh;
      clear_op(update_issued);
    case 5:
      issue.op := last_pass_pending;
      command.holding := false;
      clear_op(last_pass_pending);
    end;

    undefine handed;
    for r: queue_t do
      handed[r].valid := false;
    end;

    if update_pending.valid then
      update_pending.fresh := false;
    end;
    if update_spare.valid then
      update_spare.fresh := false;
    end;

    if command_done() then
      finish_command();
    end;
  end;
end;

-- Properties

invariant "quiet queue matches the reference"
  forall q: queue_t do
    queue_busy(q)
    | (table[q].held_blocks = reference_count[q]
       & reference_cursor[q] = reference_table_cursor[q]
       & (reference_count[q] = 0
          | (table[q].head = reference[q][0]
             & table[q].tail = reference[q][reference_count[q] - 1]
             & forall i: entry_t do
                 i + 1 >= reference_count[q] | links[reference[q][i]].next = reference[q][i + 1]
               end
             & (table[q].at_end
                  -> (table[q].cursor = table[q].tail & reference_cursor[q] = reference_count[q]))
             & (!table[q].at_end
                  -> (reference_cursor[q] < reference_count[q] & table[q].cursor = reference[q][reference_cursor[q]])))))
  end;

-- Stop new requests for a while. With traffic stopped, a state whose only
-- clock step leaves it unchanged is a deadlock.
rule "stop traffic"
  !quiet
==>
begin
  quiet := true;
end;

rule "resume traffic"
  quiet
  & !issue.op.valid & !read.op.valid & !capture.op.valid & !write.op.valid
  & !enqueue_pending.valid & !request_pending.valid & !command_pending.valid
  & !update_pending.valid & !update_spare.valid & !last_pass_pending.valid
  & egress.held = 0 & !walk.busy & !command.active
==>
begin
  quiet := false;
end;
