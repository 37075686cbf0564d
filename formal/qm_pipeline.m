-- Queue manager pipeline

-- One block holds one byte here, so the cursor offset is always 0 and a
-- grant that sends a tail block ends at the end of the queued data.
-- FORWARD_DEPTH is the number of written words that a capture compares
-- with: 1 is the write stage alone, 3 adds the two words written before it.
-- LINK_READ_RETRY repeats a next-pointer read that meets a link write to the
-- same block on one edge. COMMAND_WAITS_FOR_LOOKUP counts a lookup in the
-- pipeline as a grant in flight. LOOKUP_WAITS_FOR_EARLIER_GRANT holds a
-- lookup while a lookup of its queue is in the pipeline or a grant of its
-- queue is held, unless the newest grant ahead is a held live grant of that
-- queue, in which case the new grant continues from where that one ends.
-- ZERO_CONTINUATION_WAITS makes a continuing grant of budget 0 a zero grant,
-- which no lookup continues.
const
  QUEUE_COUNT: 2;
  BLOCK_COUNT: 3;
  MAX_BUDGET: 2;
  MAX_ACKNOWLEDGE: 2;
  FORWARD_DEPTH: 3;
  LINK_READ_RETRY: true;
  COMMAND_WAITS_FOR_LOOKUP: true;
  LOOKUP_WAITS_FOR_EARLIER_GRANT: true;
  ZERO_CONTINUATION_WAITS: true;
  GRANT_SLOTS: 3;

type
  queue_t: scalarset(QUEUE_COUNT);
  block_t: scalarset(BLOCK_COUNT);
  blocks_t: 0..2*BLOCK_COUNT;
  entry_t: 0..2*BLOCK_COUNT-1;
  budget_t: 0..MAX_BUDGET;
  acknowledge_t: 1..MAX_ACKNOWLEDGE;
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

  kind_t: enum { ENQUEUE, LOOKUP, UPDATE, ACKNOWLEDGE, LAST_PASS };

  -- first: enqueue first block, update block, last pass kept block
  -- last: enqueue last block, last pass tail seen at the start of the walk
  -- flag: update ended at its tail, lookup continues the newest grant,
  -- last pass moves the cursor
  op_t: record
    valid: boolean;
    kind: kind_t;
    queue: queue_t;
    first: block_t;
    last: block_t;
    count: blocks_t;
    flag: boolean;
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
  grant_t: record
    queue: queue_t;
    follows: boolean;
    zero: boolean;
    start: block_t;
    tail: block_t;
    remaining: 0..MAX_BUDGET;
    expected: 0..MAX_BUDGET;
    sent: 0..MAX_BUDGET;
  end;

  phase_t: enum { SEND, SAMPLE, DECIDE };

  -- Slot 1 streams, the others wait in order. After a grant ends, block
  -- and at_tail give where a following grant of its queue starts.
  egress_t: record
    held: slots_t;
    grant: array [slot_t] of grant_t;
    phase: phase_t;
    block: block_t;
    next: block_t;
    at_tail: boolean;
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
    cursor_match: boolean;
  end;

var
  table: array [queue_t] of word_t;
  links: array [block_t] of link_t;
  free: array [block_t] of boolean;

  enqueue_pending: op_t;
  request_pending: op_t;
  command_pending: op_t;
  update_pending: op_t;
  last_pass_pending: op_t;

  issue: stage_t;
  read: stage_t;
  capture: stage_t;
  write: stage_t;
  written: array [history_t] of written_t;

  egress: egress_t;
  walk: walk_t;

  reference: array [queue_t] of array [entry_t] of block_t;
  reference_count: array [queue_t] of blocks_t;
  reference_sent: array [queue_t] of blocks_t;
  quiet: boolean;

-- Reference model

function reference_holds(q: queue_t; block: block_t): boolean;
begin
  return exists i: entry_t do i < reference_count[q] & reference[q][i] = block end;
end;

-- Count the blocks of the whole SDUs at the head that fit in the count.
function reference_acknowledged(q: queue_t; count: acknowledge_t): blocks_t;
var deleted: blocks_t; sdu: blocks_t;
begin
  deleted := 0;
  sdu := 0;
  for i: entry_t do
    if i < reference_count[q] then
      sdu := sdu + 1;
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
  if reference_sent[q] > count then
    reference_sent[q] := reference_sent[q] - count;
  else
    reference_sent[q] := 0;
  end;
end;

-- Pipeline helpers

function op_in_flight(q: queue_t; kind: kind_t): boolean;
begin
  return (issue.op.valid & issue.op.queue = q & issue.op.kind = kind)
    | (read.op.valid & read.op.queue = q & read.op.kind = kind)
    | (capture.op.valid & capture.op.queue = q & capture.op.kind = kind)
    | (write.op.valid & write.op.queue = q & write.op.kind = kind);
end;

function grant_held(q: queue_t): boolean;
begin
  return exists s: slot_t do s <= egress.held & egress.grant[s].queue = q end;
end;

-- Lookups whose grant has not reached the egress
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

function lookup_ahead(q: queue_t): boolean;
begin
  return (issue.op.valid & issue.op.kind = LOOKUP & issue.op.queue = q)
    | (read.op.valid & read.op.kind = LOOKUP & read.op.queue = q)
    | (capture.op.valid & capture.op.kind = LOOKUP & capture.op.queue = q);
end;

function live(grant: grant_t): boolean;
begin
  return !grant.zero | (grant.follows & !ZERO_CONTINUATION_WAITS);
end;

-- A lookup continues the grant just ahead of it when that grant is held, is
-- of its queue and is live. A lookup still in the pipeline is never
-- continued from.
function follows_newest(q: queue_t): boolean;
begin
  return lookups_ahead() = 0
    & egress.held > 0
    & egress.grant[egress.held].queue = q
    & live(egress.grant[egress.held]);
end;

function lookup_allowed(q: queue_t): boolean;
begin
  return !LOOKUP_WAITS_FOR_EARLIER_GRANT
    | (!lookup_ahead(q) & (!grant_held(q) | follows_newest(q)));
end;

-- Results waiting behind the active grant, counting lookups in the pipeline
function results_waiting(): slots_t;
begin
  return (egress.held > 0 ? egress.held - 1 : 0) + lookups_ahead();
end;

function following_lookup(): boolean;
begin
  return (issue.op.valid & issue.op.kind = LOOKUP & issue.op.flag)
    | (read.op.valid & read.op.kind = LOOKUP & read.op.flag)
    | (capture.op.valid & capture.op.kind = LOOKUP & capture.op.flag);
end;

-- Bytes that the held grants of a queue have still to send
function outstanding(q: queue_t): blocks_t;
var total: blocks_t;
begin
  total := 0;
  for s: slot_t do
    if s <= egress.held then
      if egress.grant[s].queue = q then
        total := total + egress.grant[s].expected - egress.grant[s].sent;
      end;
    end;
  end;
  return total;
end;

function queue_busy(q: queue_t): boolean;
begin
  return (issue.op.valid & issue.op.queue = q)
    | (read.op.valid & read.op.queue = q)
    | (capture.op.valid & capture.op.queue = q)
    | (write.op.valid & write.op.queue = q)
    | (enqueue_pending.valid & enqueue_pending.queue = q)
    | (update_pending.valid & update_pending.queue = q)
    | (last_pass_pending.valid & last_pass_pending.queue = q)
    | (command_pending.valid & command_pending.queue = q)
    | (walk.busy & walk.queue = q)
    | grant_held(q);
end;

-- Hold a command while a grant for its queue has not written its update.
function grant_in_flight(q: queue_t): boolean;
begin
  return grant_held(q)
    | (update_pending.valid & update_pending.queue = q)
    | op_in_flight(q, UPDATE)
    | (COMMAND_WAITS_FOR_LOOKUP & op_in_flight(q, LOOKUP));
end;

-- Hold a lookup while an acknowledge of its queue has not written its last
-- word.
function command_in_flight(q: queue_t): boolean;
begin
  return (walk.busy & walk.queue = q)
    | (last_pass_pending.valid & last_pass_pending.queue = q)
    | op_in_flight(q, ACKNOWLEDGE)
    | op_in_flight(q, LAST_PASS);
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

-- Start

startstate "reset"
begin
  undefine table;
  for q: queue_t do
    table[q].held_blocks := 0;
    reference_count[q] := 0;
    reference_sent[q] := 0;
  end;
  undefine reference;
  undefine links;
  for b: block_t do
    free[b] := true;
  end;

  undefine enqueue_pending;
  enqueue_pending.valid := false;
  undefine request_pending;
  request_pending.valid := false;
  undefine command_pending;
  command_pending.valid := false;
  undefine update_pending;
  update_pending.valid := false;
  undefine last_pass_pending;
  last_pass_pending.valid := false;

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
  quiet := false;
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

    enqueue_pending.valid := true;
    enqueue_pending.kind := ENQUEUE;
    enqueue_pending.queue := q;
    enqueue_pending.first := first;
    enqueue_pending.last := last;
    enqueue_pending.count := (first = last) ? 1 : 2;
    undefine enqueue_pending.flag;
  end;
end;

-- Requests and commands

ruleset q: queue_t; budget: budget_t do
  rule "read request"
    !quiet & !request_pending.valid
  ==>
  begin
    request_pending.valid := true;
    request_pending.kind := LOOKUP;
    request_pending.queue := q;
    undefine request_pending.first;
    undefine request_pending.last;
    request_pending.count := budget;
    undefine request_pending.flag;
  end;
end;

ruleset q: queue_t do
  ruleset count: acknowledge_t do
    rule "acknowledge command"
      !quiet & !command_pending.valid & !walk.busy & !last_pass_pending.valid
      & forall r: queue_t do !op_in_flight(r, ACKNOWLEDGE) & !op_in_flight(r, LAST_PASS) end
    ==>
    begin
      command_pending.valid := true;
      command_pending.kind := ACKNOWLEDGE;
      command_pending.queue := q;
      undefine command_pending.first;
      undefine command_pending.last;
      command_pending.count := count;
      undefine command_pending.flag;
    end;
  end;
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
end;

-- Start the grant that has reached slot 1. A following grant starts at the
-- block after the one before it ended, and rereads an old tail's next
-- pointer because that grant did not. A grant of zero bytes leaves at once
-- and moves nothing.
procedure start_next();
var zero: boolean;
begin
  for s: slot_t do
    if egress.held > 0 & isundefined(egress.phase) then
      if egress.grant[1].follows then
        assert !isundefined(egress.at_tail) "following grant without a grant before it";
        zero := egress.grant[1].zero | (egress.at_tail & egress.grant[1].tail = egress.block);

        -- A continuation whose tail has moved drops the copy of the old
        -- tail's next pointer. Only a grant that sends reads it again.
        if egress.grant[1].zero & egress.at_tail & egress.grant[1].tail != egress.block then
          undefine egress.block;
          egress.at_tail := false;
        end;
      else
        zero := egress.grant[1].zero;
      end;

      if zero then
        assert egress.grant[1].expected = 0 "grant size differs from the pending data";
        shift();
      elsif !egress.grant[1].follows then
        egress.block := egress.grant[1].start;
        undefine egress.next;
        undefine egress.at_tail;
        egress.phase := SEND;
      elsif egress.at_tail then
        egress.phase := SAMPLE;
      else
        assert !isundefined(egress.block) "following grant starts from a next pointer it never read";
        undefine egress.at_tail;
        egress.phase := SEND;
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

-- Apply the op in the capture stage and build the write stage.
procedure modify(var stage: stage_t);
var q: queue_t; pending: blocks_t; grant: grant_t;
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
    pending := reference_count[q] - reference_sent[q] - outstanding(q);
    if pending > stage.op.count then
      pending := stage.op.count;
    end;
    undefine grant;
    grant.queue := q;
    grant.follows := stage.op.flag;
    grant.zero := false;
    grant.expected := pending;
    grant.sent := 0;
    if stage.op.flag then
      assert stage.word.held_blocks > 0 "following grant on an empty queue";
      grant.zero := stage.op.count = 0;
      grant.remaining := stage.op.count;
      grant.tail := stage.word.tail;
    elsif stage.word.held_blocks = 0 | stage.word.at_end | stage.op.count = 0 then
      assert pending = 0 "grant of zero bytes from a queue with data left to send";
      grant.zero := true;
    else
      assert pending > 0 "live cursor on a queue with nothing left to send";
      grant.remaining := stage.op.count;
      grant.start := stage.word.cursor;
      grant.tail := stage.word.tail;
    end;
    add_grant(grant);
    undefine stage.link;
    stage.link_valid := false;

  case UPDATE:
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
    undefine stage.link;
    stage.link_valid := false;

  case ACKNOWLEDGE:
    if stage.word.held_blocks = 0 then
      assert reference_count[q] = 0 "empty queue holds data in the reference";
    else
      walk.busy := true;
      walk.queue := q;
      walk.budget := stage.op.count;
      walk.expected := reference_acknowledged(q, stage.op.count);
      walk.position := stage.word.head;
      walk.tail := stage.word.tail;
      undefine walk.sdu_first;
      undefine walk.held;
      walk.deleted := 0;
      walk.cursor := stage.word.cursor;
      walk.cursor_match := false;
    end;
    undefine stage.link;
    stage.link_valid := false;

  case LAST_PASS:
    stage.word.held_blocks := stage.word.held_blocks - stage.op.count;
    if stage.word.held_blocks = 0 then
      assert stage.word.tail = stage.op.first "queue emptied but its tail is kept";
      undefine stage.word;
      stage.word.held_blocks := 0;
    else
      assert stage.word.tail != stage.op.first "tail freed from a queue that holds blocks";
      assert stage.link_valid "kept block's next pointer read stale";
      stage.word.head := stage.link;
      if stage.op.flag | stage.word.cursor = stage.op.first then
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

procedure send_block();
var q: queue_t;
begin
  q := egress.grant[1].queue;
  assert !free[egress.block] & reference_holds(q, egress.block) "byte of another queue or of a free block sent";
  assert reference_sent[q] < reference_count[q] "byte sent beyond the queued data";
  assert reference[q][reference_sent[q]] = egress.block "byte sent out of order";
  reference_sent[q] := reference_sent[q] + 1;
  egress.grant[1].sent := egress.grant[1].sent + 1;
  egress.grant[1].remaining := egress.grant[1].remaining - 1;
end;

-- Leave block and at_tail where the next grant of the queue starts.
procedure end_grant(block: block_t; at_tail_end: boolean);
begin
  assert egress.grant[1].sent = egress.grant[1].expected "grant size differs from the pending data";
  assert !update_pending.valid "transmit update overrun";
  update_pending.valid := true;
  update_pending.kind := UPDATE;
  update_pending.queue := egress.grant[1].queue;
  update_pending.first := block;
  undefine update_pending.last;
  undefine update_pending.count;
  update_pending.flag := at_tail_end;
  egress.block := block;
  undefine egress.next;
  egress.at_tail := at_tail_end;
  shift();
  start_next();
end;

-- Send the block in the block register, sample its next-pointer word one
-- edge later, and move on or end the grant. A grant that ends while the
-- last update still waits for the queue manager holds in DECIDE.
procedure egress_step();
var ending: boolean;
begin
  switch egress.phase
  case SEND:
    send_block();
    egress.phase := SAMPLE;
  case SAMPLE:
    if write.op.valid & write.link_valid & write.link = egress.block then
      assert LINK_READ_RETRY "pointer loop read a block on the edge of its link write";
      return;
    end;
    ending := egress.block = egress.grant[1].tail | egress.grant[1].remaining = 0;
    if !ending then
      egress.block := links[egress.block].next;
      egress.phase := SEND;
    elsif update_pending.valid then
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
    if update_pending.valid then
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
    last_pass_pending.valid := true;
    last_pass_pending.kind := LAST_PASS;
    last_pass_pending.queue := walk.queue;
    last_pass_pending.first := walk.held;
    last_pass_pending.last := walk.tail;
    last_pass_pending.count := walk.deleted;
    last_pass_pending.flag := walk.cursor_match;
  end;
  undefine walk;
  walk.busy := false;
end;

-- Walk one block per cycle. An SDU is deleted only once its end shows that
-- it fits, and its last block is kept until a later SDU is deleted or the
-- last pass has written.
procedure walk_step();
var block: block_t; sdu: blocks_t;
begin
  block := walk.position;
  if write.op.valid & write.link_valid & write.link = block then
    assert LINK_READ_RETRY "walk read a block on the edge of its link write";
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
      & !command_in_flight(request_pending.queue)
      & lookup_allowed(request_pending.queue);
  case 3:
    return command_pending.valid & !grant_in_flight(command_pending.queue);
  case 4:
    return update_pending.valid;
  case 5:
    return last_pass_pending.valid;
  end;
  return false;
end;

-- Issue enqueue, then transmit update, then command, then lookup. An
-- update waiting here therefore goes ahead of every later lookup.
function selected(source: 0..5): boolean;
begin
  switch source
  case 0:
    return !exists other: 1..5 do eligible(other) end;
  case 1:
    return eligible(1);
  case 4:
    return eligible(4) & !eligible(1);
  case 3, 5:
    return eligible(source) & !eligible(1) & !eligible(4);
  case 2:
    return eligible(2) & !eligible(1) & !eligible(4) & !eligible(3) & !eligible(5);
  end;
  return false;
end;

ruleset source: 0..5; egress_go: boolean do
  rule "clock"
    selected(source) & (egress_go -> egress.held > 0)
  ==>
  var next_write: stage_t; next_capture: stage_t; next_read: stage_t; held: block_t; q: queue_t;
      follows: boolean;
  begin
    -- decide a lookup's continuation on the egress before it steps
    follows := false;
    if source = 2 then
      follows := follows_newest(request_pending.queue);
    end;

    -- step the walk and the egress on the old state
    if walk.busy then
      walk_step();
    end;
    if egress_go then
      egress_step();
    end;

    -- modify the capture stage into the write stage
    undefine next_write;
    next_write.op.valid := false;
    if capture.op.valid then
      next_write := capture;
      modify(next_write);
      undefine next_write.word_valid;
      if !writes_word(next_write.op) then
        undefine next_write.word;
      end;

      -- drop the op fields that the write stage no longer uses
      undefine next_write.op.last;
      undefine next_write.op.count;
      undefine next_write.op.flag;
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
      undefine enqueue_pending;
      enqueue_pending.valid := false;
    case 2:
      issue.op := request_pending;
      issue.op.flag := follows;
      undefine request_pending;
      request_pending.valid := false;
    case 3:
      issue.op := command_pending;
      undefine command_pending;
      command_pending.valid := false;
    case 4:
      issue.op := update_pending;
      undefine update_pending;
      update_pending.valid := false;
    case 5:
      issue.op := last_pass_pending;
      undefine last_pass_pending;
      last_pass_pending.valid := false;
    end;

    -- forget the end of the last grant once nothing can follow it
    if egress.held = 0 & !following_lookup() then
      undefine egress;
      egress.held := 0;
    end;
  end;
end;

-- Properties

invariant "quiet queue matches the reference"
  forall q: queue_t do
    queue_busy(q)
    | (table[q].held_blocks = reference_count[q]
       & (reference_count[q] = 0
          | (table[q].head = reference[q][0]
             & table[q].tail = reference[q][reference_count[q] - 1]
             & forall i: entry_t do
                 i + 1 >= reference_count[q] | links[reference[q][i]].next = reference[q][i + 1]
               end
             & (table[q].at_end
                  -> (table[q].cursor = table[q].tail & reference_sent[q] = reference_count[q]))
             & (!table[q].at_end
                  -> (reference_sent[q] < reference_count[q] & table[q].cursor = reference[q][reference_sent[q]])))))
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
  & !update_pending.valid & !last_pass_pending.valid
  & egress.held = 0 & !walk.busy
==>
begin
  quiet := false;
end;
