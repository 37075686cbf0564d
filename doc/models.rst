Protocol models
===============

The queue manager keeps 256 linked lists of blocks and changes them from five
sources: SDU commits from the ingress, lookups and transmit updates for the
egress, acknowledge walks and rewinds from the command port. Two Murphi models
in ``formal/`` check its ordering and replay rules with Rumur. They are small
on purpose. Two queues and four blocks (0 and 1 in the lower bank, 2 and 3 in
the upper bank) are the smallest size at which SDUs of one or two blocks,
grants, acknowledges and a drain all meet on one queue and one block.

Running the models
------------------

Run ``make model``. It installs the Debian package ``rumur`` when the
command is missing, generates each checker's C code, compiles it with
``cc -O2 -mcx16`` and runs it with 4 threads. A checker that reports an
error, or runs longer than 300 s, fails the target. The generated code,
the checkers and the logs are placed in ``build/model/``. A log is kept
under the model's name only when its run found no error, otherwise the run's
output, with the trace, is left in ``build/model/NAME.log.run``.

.. list-table:: Results of ``make model`` (Rumur 2025.02.02, 4 threads)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``queue_ops.m``
     - 21,684,294
     - 89,074,948
     - 247 s
     - no error
   * - ``qm_pipeline.m``
     - 39,447,066
     - 123,047,842
     - 214 s
     - no error

Note that ``queue_ops.m`` uses about 80% of the time limit. Any rule or
value that you add to it must be paid for with a cut elsewhere.

Message-level model
-------------------

``formal/queue_ops.m`` models the queue operations one message at a time.
It keeps the real structures: head, cursor, tail and cursor-at-end flag per
queue, held bytes, held blocks and cursor offset, and per block the next
pointer, length and SDU-end bit. A byte in this model stands for 32 bytes,
so a block holds two and the cursor offset has one bit. That keeps the case
that the cursor-at-end flag exists for, because the offset cannot say 2.

The model contains these actions:

* Ingress takes a prefetched block, links the SDU's blocks and commits the
  SDU to its queue. It can drop an SDU at any point and return its blocks.
* A read request looks up the cursor and snapshots the tail. The grant then
  sends one byte per step and ends with a transmit update message, which the
  queue manager writes later.
* Acknowledge walks the queue from the head one block per step and frees
  whole SDUs. Its last pass applies the counts as a change and moves the
  head, and the cursor too when it lay in a deleted SDU.
* Rewind and size query.
* Power-up reseeds blocks 2 and 3. Power-down drains them: the free list
  drops upper pointers as it meets them, and the ingress hands back a
  prefetched upper block.

A reference model holds each queue's blocks in order and the number of bytes
sent since the last rewind. The checker stops on any of these:

* a block that is not in exactly one place (free list, ingress prefetch, an
  SDU being written, a queue, or drained out);
* a byte sent out of order, beyond the queued data, from another queue or
  from a free block, or a second time without a rewind;
* a grant whose size differs from the smaller of its budget and the pending
  bytes, or a size query or acknowledge whose figures differ from the
  reference;
* a queue chain or count that differs from the reference while no walk runs
  on it, or a stored cursor that points outside the queued data;
* a message that its receiver does not expect, for example a transmit update
  for an empty queue or a block freed twice;
* a drain that cannot finish once every upper block is back. When that is
  the case, the model may stop all new traffic, and a state in which no rule
  is then enabled is reported as a deadlock.

The model leaves out the following:

* byte packing into 16-byte words, TKEEP and the staging buffer;
* overlapped grants, so a read request is looked up only when the previous
  grant has ended;
* the order of the free list, which is modelled as a set, so any pop order
  is checked, the FIFO's own order included;
* the second ingress prefetch register (one is modelled);
* reset, initialization, BIST, and refused or timed-out power requests.

Pipeline model
--------------

``formal/qm_pipeline.m`` models the queue manager's read-modify-write
pipeline one clock cycle per step, with two queues and three blocks. The
pointer and count tables are read and written together at the queue's
address, and the next-pointer table at the block's address. Every op takes four stages:

.. list-table:: Queue manager stages (edge 0 loads the issue register)
   :header-rows: 1

   * - Stage
     - Edge
     - Work
   * - issue
     - 0
     - table address registered
   * - read
     - 1
     - tables sampled
   * - capture
     - 2
     - words captured at the macro pins, newest word selected, op applied
   * - write
     - 3
     - write register loaded, table written at edge 4

A read that samples an address on the edge that writes it returns no usable
data. The capture stage takes the newest word for its address from the write
stage and the two words written before it, and the next pointer written by an
enqueue in the same way. The ops are enqueue, lookup, transmit update, the
acknowledge first pass and the acknowledge last pass. One op is issued per
cycle in the order of the RTL: enqueue, then transmit update, then the
command's passes, then lookup. A transmit update that waits at the queue
manager is therefore always issued ahead of a later lookup. The model also
contains these waits:

* a lookup for a queue waits while an acknowledge of that queue runs, until
  its last pass has left the write stage;
* a lookup waits while the lookup before it is in the issue stage, so
  lookups are issued at least two cycles apart and two can be in the
  pipeline at once;
* a lookup waits unless the grants waiting behind the active grant and the
  lookups in the pipeline, itself included, number at most two;
* a lookup for queue q waits while a lookup of q is in the pipeline, and
  while the egress holds a grant of q unless the grant just ahead of it is a
  live grant of q held by the egress (see below);
* a command for a queue waits while the egress holds any grant of that
  queue, while a lookup of that queue is in the pipeline, and while a
  transmit update of that queue waits or is in the pipeline;
* the last pass reads the kept block's next pointer, uses it as the new head
  when the tail has moved, and frees the kept block only after its own write;
* a transmit update that ended at the end of its tail compares that block
  with the current tail and, if an enqueue moved the tail, stores the newly
  linked block as the cursor with the flag clear;
* a next-pointer read by the walk or the pointer loop that meets a link write
  to the same block on one edge is repeated in the next cycle.

The egress holds up to three grants in order: the active grant, which
streams, a pending grant and a queued grant. A lookup result joins the back
of that order and starts at once when nothing is ahead of it. The active
grant sends one block per step, samples the block's next-pointer word one
edge later, and then moves to the next block or ends. The egress may stall
before any send or sample. A grant ends with its transmit update, and it
holds while the update of the grant before it still waits for the queue
manager.

A request carries a budget of 0, 1 or 2 bytes. A zero grant is a grant
of budget 0, or a grant whose own lookup found its queue empty or its
cursor at the end. It writes no transmit update and leaves the egress as
it reaches the front. Every other grant is live. The grant just ahead of a
new lookup is the newest of the lookups in the pipeline and the grants
held. A lookup in the pipeline is never continued from, because its result
is not known yet. A lookup for queue q whose grant just ahead is a live
grant of q held by the egress is marked as following. The following grant
ignores the cursor that its lookup returns and keeps its own budget and the
tail from its lookup. When it reaches the front it starts at the place
where the grant before it ended, as follows:

* after a grant that ended on its budget inside the queue, at the block
  that the grant's transmit update stores as the cursor;
* after a grant that ended at its tail, at the block that follows that tail,
  read again from the next-pointer table;
* when its own tail is the tail at which the grant before it ended, it is a
  grant of zero bytes. It leaves at once and the place stays for the
  grant that follows it;
* with budget 0 it leaves at once. When the grant before it ended at its
  tail and an enqueue has since moved the tail, it drops the egress's copy
  of the old tail's next pointer, as the RTL does. Only a grant that sends
  reads that pointer again.

The continuation is decided on the egress state before the edge that
issues the lookup. A lookup whose grant joins the egress on that same edge
still counts as in the pipeline.

The checks are those of the message-level model, evaluated every cycle.
Each grant is checked against the bytes that the reference holds beyond
those sent and those that the grants ahead of it on its queue will send. A
queue with nothing in flight must match the reference, including its
cursor. With new traffic stopped, a state whose only clock step leaves it
unchanged is reported as a deadlock.

The model leaves out the following:

* a fourth block. With four blocks the model did not finish within the time
  limit, with two or with three grants held. Three blocks still hold a
  two-block SDU beside a one-block SDU, but never two two-block SDUs at once;
* bytes within a block (a block holds one byte, so the offset is always 0);
* rewind and size query, whose writes take the same path and forwarding as
  every other op;
* the power sequences and the free list order;
* the slots of the next-pointer table's read port, which the walk, the
  pointer loop and the lookup share;
* the egress's copy of a block's next pointer read ahead of its use. The
  model reads an old tail's next pointer only when a following grant that
  sends starts, so a copy read before an enqueue linked that tail is not
  checked. Only the drop of that copy by a following grant of budget 0 is
  modelled;
* the cycle that a zero grant spends at the front of the egress, and a
  grant's first send in the cycle straight after the last send of the grant
  before it (the model always has that grant's sample step in between);
* idle cycles of the queue manager while an op waits, and any issue order
  other than the RTL's;
* the order of a request and a command of the same queue. A request and a
  command may wait together, and either can be issued first.

Five constants in ``qm_pipeline.m`` switch off the rules found by the model,
and ``GRANT_SLOTS`` sets the number of grants that the egress holds.
To see a finding again, set the constant and run the checker by hand, for
example::

   rumur --threads 4 --deadlock-detection stuttering --output check.c formal/qm_pipeline.m
   cc -O2 -mcx16 -o check check.c -lpthread
   ./check

.. list-table:: Fix switches
   :header-rows: 1

   * - Constant
     - Value for the fix
     - Value that shows the finding
   * - ``FORWARD_DEPTH``
     - 3
     - 1
   * - ``LINK_READ_RETRY``
     - true
     - false
   * - ``COMMAND_WAITS_FOR_LOOKUP``
     - true
     - false
   * - ``LOOKUP_WAITS_FOR_EARLIER_GRANT``
     - true
     - false
   * - ``ZERO_CONTINUATION_WAITS``
     - true
     - false

Every switch was set to its finding value in turn, and each run stopped on
an error:

.. list-table:: Runs with one rule removed (4 threads)
   :header-rows: 1

   * - Constant
     - First error
     - States
     - Time
   * - ``FORWARD_DEPTH`` = 1
     - empty queue holds data in the reference
     - 42,880
     - 0 s
   * - ``LINK_READ_RETRY`` = false
     - walk read a block on the edge of its link write
     - 140,865
     - 0 s
   * - ``COMMAND_WAITS_FOR_LOOKUP`` = false
     - byte of another queue or of a free block sent
     - 526,487
     - 2 s
   * - ``LOOKUP_WAITS_FOR_EARLIER_GRANT`` = false
     - live cursor on a queue with nothing left to send
     - 95,787
     - 0 s
   * - ``ZERO_CONTINUATION_WAITS`` = false
     - following grant starts from a next pointer it never read
     - 2,735,974
     - 10 s

Two rules without a switch were removed by editing an earlier version of
the model, which had one lookup in the pipeline and budgets of 1 and 2, with
the same result. A command that waits only for the active grant of its queue frees
the blocks of a pending grant, which then sends a free block (6,681,621
states, 26 s). A free issue order lets a lookup go ahead of a waiting
transmit update of its queue, and the lookup finds a cursor that has
already been sent (590,725 states, 2 s).

Findings
--------

Each finding below is a counterexample of the model with the plan's rules
alone, and each is a testbench case. Cycle numbers count clock edges from
the first issue.

**Forwarding covers one op of three.** The write stage alone does not hold
every newer word. Two ops for one queue issued two cycles apart miss each
other, and three cycles apart they collide on the table.

1. SDU A (blocks 2 and 3) is committed to queue 1 and issued at cycle 0.
2. SDU B (block 1) is committed to queue 1 and issued at cycle 3.
3. B samples the queue word at edge 4, the edge on which A writes it, and A
   has left the write stage when B is captured. B's word is undefined.

With B issued at cycle 2 instead, B reads the word from before A, so B's link
and tail overwrite A's and A's blocks leak. A lookup two cycles after an
enqueue reports the queue empty. The fix compares the capture stage with the
write stage and the two words written before it, newest first.

**A next-pointer read meets a link write.** The forwarding protects the
queue tables, but an enqueue also writes the old tail's next pointer, and the
walk and the pointer loop read that block's word for its length and SDU-end
bit.

1. SDU A (block 2) is committed to queue 1 and issued at cycle 0.
2. A read request for queue 1, budget 1, is issued at cycle 1 and sees A.
3. SDU B (block 0) is committed to queue 1 and issued at cycle 2.
4. The grant loads block 2 and samples its next-pointer word on edge 6, the
   edge on which B writes block 2's next pointer. The word read is undefined.

The same happens to an acknowledge walk that reads its last block while an
enqueue links it. The fix repeats such a read in the next cycle. The pointer
loop has one spare cycle per block, which this can take.

**A lookup in the pipeline is a grant in flight.** A command waits for a
grant only once the egress holds it.

1. SDU A (blocks 2 and 3) is committed to queue 1 and issued at cycle 0.
2. A read request for queue 1, budget 1, is issued at cycle 1.
3. An acknowledge of 2 bytes for queue 1 is issued at cycle 2, because no
   grant for queue 1 is held by the egress yet.
4. The lookup gives a grant starting at block 2. The walk deletes A, frees
   block 2 and keeps block 3 for its last pass, all before the egress, which
   stalls for two cycles, sends block 2.

The grant then sends a free block. The fix counts a lookup as a grant in
flight from the cycle it is issued.

**A lookup behind a grant of another queue reads a stale cursor.** With
lookups running ahead of the output, a grant of the same queue can be held
without being the newest grant, so the lookup can neither continue it nor
trust the table.

1. SDU A (one block) is committed to queue 0.
2. A read request for queue 0, budget 1, is looked up and gives grant G1,
   which starts at A. The egress stalls before sending A.
3. A read request for queue 1, which is empty, is looked up and gives a zero
   grant, held behind G1.
4. A second read request for queue 0, budget 1, is looked up. G1 has
   neither sent A nor written its transmit update, so the cursor still
   points at A, and the new grant would send A a second time.

The fix holds a lookup of a queue while the egress holds a grant of that
queue, unless the newest grant held is of that queue and not a zero grant.
In that case the new grant follows the one before it. The request of step
4 waits until G1 has ended. The queue manager then issues G1's transmit
update ahead of the lookup, which finds the cursor at the end and gives a
zero grant.

**A continuation of budget 0 loses the next pointer.** A grant of budget 0
that follows a grant of its queue sends nothing, but the egress still takes
its tail. When the tail has moved, the copy of the old tail's next pointer
is dropped, and no read is made for it because the grant does not send.

1. An acknowledge for queue 0, which is empty, is issued at cycle 0 and
   only holds the pipeline.
2. SDU A (blocks 1 and 2) is committed to queue 1 and issued at cycle 1.
3. A read request for queue 1, budget 2, is issued at cycle 2 and gives
   grant G1, which starts at block 1 and ends at tail block 2. The egress
   stalls until cycle 10.
4. SDU B (block 0) is committed to queue 1 and issued at cycle 4. It moves
   the tail to block 0 and links block 2 to it at edge 8.
5. A read request for queue 1, budget 0, is issued at cycle 6 and follows
   G1. Its grant G2 has tail block 0.
6. A read request for queue 1, budget 1, is issued at cycle 10 and follows
   G2, which is counted as live.
7. G1 sends blocks 1 and 2 and ends at its tail at edge 13. G2 starts, drops
   the copy of block 2's next pointer and leaves. The third grant then
   starts from a next pointer that was never read, which in the RTL is
   whatever the next-pointer read port returns, possibly a block of another
   queue.

The fix counts a following grant of budget 0 as a zero grant. The request
of step 6 waits until G1 and G2 have left, and its lookup then finds the
cursor that G1's transmit update has stored.

**Counts during a walk exceed the queue size.** A walk subtracts its
deletion only in its last pass, so the held counts still include the blocks
that it has freed, and those can be queued again on the same queue before the
last pass. At full size the held-block count can reach 512 + 511 = 1023 and
the held-byte count 65,472, which 10 and 16 bits hold exactly. A count must
never be narrowed below these widths.

Decisions
---------

The plan is silent on the following points. The models use the choices below,
and the specification should state them.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision
   * - Grant that ends at the end of the tail's data
     - The cursor-at-end flag is set whether the tail block is full or not.
       A grant that ends at the end of any other block stores the next block
       with offset 0. A stored cursor therefore never points at the end of a
       block.
   * - Range of an acknowledge
     - Bounded by the tail read in its first pass. SDUs committed later are
       kept even when the byte count would cover them.
   * - Freeing during a walk
     - An SDU's blocks are freed only once the walk has read its last block
       and found that the SDU fits. The last deleted block is kept until the
       last pass has been written.
   * - Acknowledge of 0 bytes on a queue that holds data
     - Deletes nothing and reports no error.
   * - Grant of zero bytes
     - Writes no transmit update.
   * - Read request of budget 0
     - Gives a zero grant, also when it follows a grant of its queue. A
       later request of that queue does not follow it and waits until it
       has left.
   * - Read request for a queue with a transmit update not yet issued
     - In the message-level model it waits for that update. In the pipeline
       model the update is issued first by the queue manager's order, and a
       request made while a grant of its queue is held follows that grant
       or waits as described under `Pipeline model`_.
   * - Issue order in the queue manager
     - Enqueue, transmit update, command, lookup, as in the RTL. Only this
       order is checked. Starvation was not checked.
   * - Forwarding depth
     - The write stage and the two words written before it, for the queue
       word and for the next pointer written by an enqueue.
   * - Next-pointer read on the edge of a link write to the same block
     - Repeated in the next cycle.
   * - Start of a grant in flight, for the command wait
     - The issue of its lookup to the queue manager.
