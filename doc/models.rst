Protocol models
===============

The queue manager keeps 256 linked lists of blocks and changes them from five
sources: SDU commits from the ingress, lookups and transmit updates for the
egress, acknowledge walks and rewinds from the command port. The free list
hands the blocks out from two rings and takes them back from the walks, the
reseed and the drain. Three Murphi models in ``formal/`` check their ordering
and replay rules with Rumur. They are small on purpose, at the smallest size
at which the requests that the rules order can collide.

.. list-table::
   :header-rows: 1

   * - Model
     - Holds
     - Size
   * - ``queue_ops.m``
     - messages between ingress, queue manager, egress, command port and a
       free list modelled as a set
     - 2 queues, 4 blocks (2 lower, 2 upper)
   * - ``qm_pipeline.m``
     - the queue manager's table pipeline cycle by cycle, the egress with its
       waiting grants and transmit updates, the walk and the commands
     - 2 queues, 3 blocks, 2 grants held and 1 transmit update waiting (3
       grants in ``make model-three-grants``, 3 grants and 2 updates in
       ``make model-two-updates``)
   * - ``free_list.m``
     - the free list's two rings with their four pointers, the walk's frees,
       the reseed, the drain and the closing of the ports for BIST
     - 1 queue, 5 blocks (2 lower, 3 upper)

Running the models
------------------

Run ``make model``. It installs the Debian package ``rumur`` when the
command is missing, generates each checker's C code, compiles it with
``cc -O2 -mcx16`` and runs it with ``MODEL_THREADS`` threads (4 by
default). A checker that reports an error, or runs longer than 300 s, fails
the target, so a time-out is never a pass. The generated code, the checkers
and the logs are placed in ``build/model/``. A log is kept under the model's
name only when its run found no error, otherwise the run's output, with the
trace, is left in ``build/model/NAME.log.run``. The pipeline model with
three grants held, and the one with two transmit updates waiting, take
longer than that limit and have targets of their own outside CI (see
*Three grants held* and *Two transmit updates waiting*). Pin the run to
your CPUs with ``taskset``, for example::

   taskset -c 12-14 make model MODEL_THREADS=3

.. list-table:: Results of ``make model`` (Rumur v2025.02.02-1)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time on 3 threads
     - Time on 1 thread
     - Result
   * - ``queue_ops.m``
     - 10,031,902
     - 43,598,375
     - 182 s
     - 514 s
     - no error
   * - ``qm_pipeline.m``
     - 21,219,240
     - 58,594,915
     - 256 s
     - not measured
     - no error
   * - ``free_list.m``
     - 2,889,600
     - 9,268,056
     - 52 s
     - 122 s
     - no error

The three-thread times are from ``taskset -c 3-5 make model MODEL_THREADS=3`` on the model of release 2.3 (commit ``649ddb4``), beside other runs on the machine, with no error in any model. The one-thread column is from one run of ``taskset -c 14 prlimit
--as=12000000000 make model MODEL_THREADS=1 MODEL_SECONDS=3600`` at commit
``0ba0275``, which took 23 min 32 s with generation and compilation. The
limit was raised for it, because on one thread the pipeline model needs more
than 300 s. The three-thread column is from ``taskset -c 11-13 make model
MODEL_THREADS=3`` on the model before the enqueue links, when the pipeline
model held 19,778,474 states and took 236 s. The enqueue links add 1,450,438
states (7.3 %). With them, ``taskset -c 0-3 make model`` at its default of 4
threads checked the pipeline model's 21,228,912 states in 189 s, the
message-level model's 10,031,902 states in 119 s and the free-list model's
2,889,600 states in 30 s, all with no error (whole target 371 s, at commit
``53bb93b`` with the model of this change). The pipeline model holds twice as many states as before the
rewound bit, mainly because the first acknowledge after a rewind now waits
for the earlier grants. The message-level model with acknowledge counts up
to 3 bytes did not finish within 300 s on 2 threads, so its counts end at 2
bytes (one block).

The pipeline model's row is from the model at commit ``dd41fba``, with the
tail mark in place of the wait for continuing grants but raised only by a
last pass that emptied the queue or freed the cursor's block. The model of
the current rule, which raises it at every last pass, was run with three
grants only (see *Switches and wrong rules*). Its checker, generated for 3 threads, ran
alone as ``taskset -c 3 make build/model/qm_pipeline.log
MODEL_SECONDS=1500`` beside other work, because ``taskset -c 3-5 make
model MODEL_THREADS=3`` on the same busy CPUs passed the message-level
model (the same 10,031,902 states, in 281 s) and was stopped before the
pipeline model reached its 300 s limit. The target was not run whole on
this model. The wait for continuing grants had given 9,672 states more.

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
  head, and the cursor too when it lay in a deleted SDU. It may delete any
  SDUs that fit, which release 2.0 allows only after a rewind. The pipeline
  model checks the stop at the cursor.
* Rewind and size query.
* Power-up reseeds blocks 2 and 3. Power-down drains them: the free list
  drops upper pointers as it meets them, and the ingress's upper spare is
  taken out.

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

The model keeps release 1.3's order of messages. A read request is looked
up only when the previous grant has ended and its transmit update has been
written, and a command waits for the grants of its queue. Every such run is
also a run of release 2.0, which only adds overlaps, so the model still
checks the message semantics. The overlaps of release 2.0 are checked in
the pipeline model and the two rings in the free list model. The model
leaves out the following:

* byte packing into 16-byte words, TKEEP and the staging buffer;
* overlapped grants, and commands that run beside a grant of their queue;
* the order of the free list, which is modelled as a set, so any pop order
  is checked, the alternation between the rings included;
* the second ingress prefetch register (one is modelled);
* reset, initialization, BIST, and refused or timed-out power requests;
* acknowledge counts of more than one block, which the run of release 1.3
  with 4 threads covered.

Pipeline model
--------------

``formal/qm_pipeline.m`` models the queue manager's read-modify-write
pipeline one clock cycle per step, with two queues and three blocks. The
pointer and count tables are read and written together at the queue's
address, and the next-pointer table at the block's address. Every op takes
four stages:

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
enqueue in the same way. The ops are enqueue, lookup, transmit update,
rewind, the acknowledge's first pass and its last pass. One op is issued
per cycle in the order of the specification: enqueue, lookup, transmit
update, then the command's passes. An acknowledge's first pass goes ahead of
a waiting transmit update of its own queue, and a command pass that has been
passed over four times goes ahead of lookups and updates.

The egress holds ``GRANT_SLOTS`` grants in order: the active grant, which
streams, and the waiting grants. The run of ``make model`` holds two. The
wrong-rule runs and ``make model-three-grants`` hold three, so that a grant
of another queue can wait between two grants of one queue. A lookup result joins the back of that
order and starts at once when nothing is ahead of it. The active grant sends
one block per step, samples the block's next-pointer word one edge later,
and then moves to the next block or ends. The egress may stall before any
send or sample. A grant ends with its transmit update.

The egress keeps ``UPDATE_SLOTS`` transmit updates for the queue manager:
the older one, which the queue manager takes next, and with two places a
newer one behind it, as in the RTL. A grant that ends while every place is
taken holds until the queue manager takes the older update. With two places
it may end on the edge that issues the older update, and with one it ends on
the next edge at the earliest. The run of ``make model`` keeps one place,
and ``make model-two-updates`` keeps two (see *Two transmit updates
waiting*).

A lookup takes its position from the newest grant of its queue that the
egress holds, wherever that grant waits, and is then a following grant. The
newest grant is decided on the egress state before the edge that issues the
lookup. A following grant keeps its own budget and the tail that its own
lookup reads. When the grant before it ends, its end is handed over: the
block that its transmit update stores, or the tail block with the flag that
it ended after that block's data. The hand-over reaches the following grant
whether it waits in the egress or is still a lookup in the pipeline. A
grant that starts after the end of a tail block starts at the block that an
enqueue has linked after it, or sends nothing when its own tail is that
block. It takes the linked block from the egress's record of that link, and
reads the old tail's next pointer again only when the egress has seen no
link.

The egress watches the enqueue links that the queue manager writes. Every
grant notes a link after its own tail from its lookup result on, the end
handed to a following grant notes a link after its block, and a waiting
transmit update whose grant ended at the end of its tail block notes a link
after that block. A grant that ends at the end of its tail block passes its
record on to its transmit update and to the grant that continues it. A link
is noted on the edge that writes it, so a lookup issued on that edge sees it.
A lookup result's own tail already follows every enqueue ahead of its
lookup, so no earlier link can name it.

A lookup of a queue with no grant held but a transmit update waiting takes
its position from the newest waiting update of its queue, and takes the
tail and the counts from the tables. The position is the block that the
update stores. When the update's grant ended at the end of its tail block,
it is the block linked after that tail if the update has noted the link,
and otherwise the end of the tail. The queue manager moves an end of the
tail to the linked block when one of the three enqueues ahead of the lookup
(in the write stage or among the two words written before it) links that
tail, and the grant otherwise sends nothing. Such a lookup never waits for
the update. The position is taken on the egress state before the edge that
issues the lookup, and no other write in the pipeline replaces it. Otherwise
a lookup takes the position from the tables, with every write ahead of it
forwarded. A lookup waits while the newest grant of its queue is a lookup in
the pipeline or a waiting grant that sends nothing. A zero grant (budget 0,
or a queue found empty or at its end) writes no transmit update and leaves
the egress as it reaches the front.

The commands follow the table of the specification, Hazard rules. A request
accepted before a command of its queue is earlier, and one accepted after it
is later. A rewind waits for the lookups of the earlier requests, marks the
earlier grants in flight as rewound when its pass is issued and holds the
later requests until then. A rewound grant sends its data, writes no
transmit update and is never continued. The pass also drops the transmit
updates of earlier grants that still wait in the egress, because a pass
passed over four times goes ahead of them and an update written after it
would move the cursor off the head. The RTL of release 2.0 kept those
updates. ``REWIND_DROPS_WAITING_UPDATES`` false keeps them, and with two
updates and two grants the model then found no error in 13,190,000 states
in 900 s, which does not decide the case.

Each queue has a rewound bit. The rewind's pass sets it when it is issued,
and the end of the queue's next acknowledge clears it: its last pass in the
capture stage, its first pass when it finds the queue empty, or its walk
when it deletes nothing. An acknowledge takes the bit on the edge that
accepts it. Both kinds of acknowledge wait for the earlier grants' last
reads and transmit updates, and for nothing accepted after them. At a
last pass, every grant of the queue that follows another and whose tail is
the last freed block becomes a grant of zero bytes that no lookup continues, and when the queue is left empty every
following lookup in the pipeline as well, on the edge that writes the pass
(``EMPTIED_ACK_VOIDS_FOLLOWERS``). The RTL does the same one edge later,
also to a lookup issued on that edge. The two kinds then differ as follows:

.. list-table:: Acknowledges in the pipeline model
   :header-rows: 1

   * - Rewound bit
     - Walk
     - Cursor
     - Later requests of the queue
   * - clear
     - stops at the SDU that holds the cursor of the first pass, unless the
       cursor is at the end
     - unchanged
     - not held
   * - set
     - deletes any SDUs that fit
     - moved to the new head when it lay in a deleted SDU
     - held until the last pass is issued, or until the walk ends when it
       deletes nothing

An earlier specification also let a walk that frees the cursor's block mark
the grants of its queue in flight as rewound, one cycle after the free. The
switch ``CURSOR_FREE_MARKS_GRANTS`` adds that mark. It is off in the run of
``make model``, because it drops the transmit update of a grant that sends
an SDU linked during the walk (see Findings), and the specification and the
RTL no longer have it.

The reference model keeps each queue's blocks in order, the position where
the next lookup starts, and the position that the table's cursor has once
every transmit update issued has been written. Each grant keeps its own
reference position and the bytes it has still to send. A rewind sets the
next lookup's position to the head, also when a later lookup overtakes it.
The reference keeps a rewound bit of its own for each queue, set when a
rewind is accepted and cleared when an acknowledge is accepted, as the
*Transmit buffer interface*, Command port, defines it. It expects the
acknowledge to delete the SDUs that fit in its count, and to stop before
the SDU that holds the cursor unless its bit was set or the cursor was at
the end. The bit that the pipeline keeps follows the timing of the queue
manager, so the comparison also checks when that bit is set and cleared.
The checker stops on any of these:

* a byte sent out of order, beyond its grant, from another queue or from a
  free block;
* a grant whose size differs from the smaller of its budget and the bytes
  that the reference holds beyond the earlier grants;
* a following grant that starts elsewhere than the reference, or a lookup
  that reads another cursor than the reference;
* an acknowledge whose deletion differs from the reference, or that deletes
  data that a grant in flight has still to send;
* a queue with nothing in flight whose chain, counts or cursor differ from
  the reference;
* a queue word or next pointer read on the edge of its write and not
  forwarded, a block freed twice, or a next pointer of a free block read
  by a following grant;
* with new traffic stopped, a state whose only clock step leaves it
  unchanged, which is reported as a deadlock.

The model leaves out the following:

* a fourth block, and with it two SDUs of two blocks at once;
* bytes within a block (a block holds one byte, so the offset is always 0).
  A forwarded lookup therefore always starts at the block after the
  update's last block, and a forwarded offset other than 0 is not checked;
* in the run of ``make model``, the egress's second waiting transmit
  update, which ``make model-two-updates`` holds (see *Two transmit updates
  waiting*);
* read requests with budgets other than one block, and acknowledge counts
  other than two blocks;
* in the run of ``make model``, a third grant held, and with it a grant of
  another queue waiting between two grants of one queue. The run of
  ``make model-three-grants`` holds three and finds no error in 49 min on
  one thread (see *Three grants held*), and most wrong-rule runs below hold
  three as well;
* the release walk of dropped SDUs, which parks while an acknowledge holds
  the walker;
* size queries, which wait for nothing and hold nothing;
* the power sequences and the free list order;
* the slots of the next-pointer table's read port, which the walk, the
  pointer loop, the lookup and the last pass share, and the duplicate reads
  that the specification removes. The last pass's wait while the egress
  has an entry read to make is therefore not modelled;
* the entries that a grant hands to the grant that continues it. The model
  reads a next pointer when it is used;
* the timing of the output: an acknowledge waits for the earlier grants'
  transmit updates to enter the tables, and the egress can finish a block
  in two cycles where the RTL needs four;
* idle cycles of the queue manager while an op waits.

Free list model
---------------

``formal/free_list.m`` models the free list's two rings as the specification
gives them, each with a head, a committed pointer, a mark and a tail, with
a wrap bit, on one queue and five blocks: two lower and three upper. Three
upper blocks are the fewest that hold an SDU being acknowledged, a reseed
entry written behind its frees and one more block for the drain to count.
Each step is one message:

* Allocation takes the committed entry at the head of either ring, in any
  order between them, or of the lower ring alone during a drain. The output
  queue and the ingress's two spares are modelled as one spare.
* The ingress starts an SDU with its spare, extends it to two blocks and
  commits it to the queue.
* The acknowledge walk sends each block that it passes to its ring's tail.
  At an SDU's end it marks, or it cancels when the SDU does not fit. Its
  last pass commits both rings and takes the deleted SDUs off the queue.
  During a drain an upper free moves the tail without writing and is counted
  when the drain passes it.
* The reseed writes blocks 2 to 4 in order, each while the upper ring holds
  no uncommitted free, and commits each entry at once.
* The drain drops an upper spare and moves the upper ring's head to its
  committed pointer without reading, counting every entry that it passes.
  It ends when it has counted three blocks.
* A BIST request closes the ports. The ingress finishes the SDU that it has
  begun, BIST starts once the ingress is between SDUs and no walk runs, and
  its end seeds both rings again and empties the queue.

The checker stops on a block that is not in exactly one place (a committed
ring entry, the spare, the SDU being written, the queue, or drained out), on
pointers out of order, on an unpowered bank that still holds a block, on a
drain that takes a lower block or counts more than three, and on a state in
which no rule is enabled. New traffic stops once no upper block is queued,
so a drain that cannot finish by itself shows as such a state.

The model leaves out the following:

* dropped SDUs and their release walk, which writes, marks and commits like
  an acknowledge that fits;
* the last pass and the commit as separate cycles, and the five edges after
  a response before its blocks are handed out;
* the write port's slots, since every write is its own step;
* power requests that are refused or time out, and a second queue.

Switches and wrong rules
------------------------

Constants in ``qm_pipeline.m`` and ``free_list.m`` remove one rule each,
except two. ``CURSOR_FREE_MARKS_GRANTS`` adds the mark that the
specification had before this finding. ``LOOKUP_FORWARD`` chooses what a
lookup does while a transmit update of its queue waits and no grant of
that queue is held:

.. list-table::
   :header-rows: 1

   * - ``LOOKUP_FORWARD``
     - Lookup
   * - 0
     - waits until the update has been issued, as the RTL did before it
       forwarded the update
   * - 1
     - takes its cursor from the update, and waits only when the update's
       grant ended at the end of its tail block, as the RTL of release 2.0
       does
   * - 2 (wrong)
     - takes its cursor from every update, so a grant that ended at the end
       of its tail block leaves the lookup at the end even when an enqueue
       has linked a block since
   * - 3 (committed)
     - never waits, and takes the block linked after the update's tail from
       the egress's record of the link, or the end of the tail, which the
       queue manager moves to a block linked by an enqueue ahead of the
       lookup

With ``LOOKUP_FORWARD`` 3, ``LOOKUP_CHECKS_LINKS`` false drops the queue
manager's check of the enqueues ahead of the lookup, so an end of the tail
is never moved. ``UPDATE_SLOTS`` gives the places for transmit updates in
the egress, and with two places ``FORWARD_NEWEST_UPDATE`` false makes a
lookup take its position from the older of two updates of its queue.
``REWIND_DROPS_UPDATES`` false keeps every transmit update of a rewound
grant, and ``REWIND_DROPS_WAITING_UPDATES`` false keeps only those that
already wait in the egress when the rewind's pass is issued.

To see a finding again, set the constant and run
the checker by hand, for example::

   rumur --threads 3 --deadlock-detection stuttering --pack-state off --output check.c formal/qm_pipeline.m
   cc -O2 -mcx16 -o check check.c -lpthread
   taskset -c 12-14 timeout 300 ./check

Use ``--deadlock-detection stuck`` for ``free_list.m``. For the pipeline
model, ``make model-three-grants THREE_GRANTS_SWITCHES=NAME=value
THREE_GRANTS_SECONDS=300`` does the same with three grants held, and
``make model-two-updates TWO_UPDATES_SWITCHES=NAME=value`` with two
transmit updates. Every switch below was set to its wrong value in turn,
and each run stopped on an error. The older pipeline runs held three grants
(``GRANT_SLOTS`` 3), used 3 threads and a limit of 300 s. The runs of
``LOOKUP_FORWARD`` 2, ``REWIND_HOLDS_LATER_REQUESTS`` false and
``ACK_HOLDS_LATER_REQUESTS`` false were made on the model of release 2.0's
lookup rule on CPUs 11 to 13, and the other older pipeline rows on the model
before the forwarded lookup, on CPUs 12 to 14. The runs of
``LOOKUP_CHECKS_LINKS`` and ``FORWARD_NEWEST_UPDATE`` were made with
``make model-two-updates`` on the committed model, one thread on CPU 14 and
a limit of 600 s and 900 s, with the grants given in the table. The second
of them shared its CPU with another run. The free list rows are from
earlier runs with 2 threads on CPUs 13 and 14. The number of states that a
run with several threads explores before its error changes a little from
run to run, because the threads share the work in a different order.

.. list-table:: Wrong-rule runs (Rumur v2025.02.02-1)
   :header-rows: 1

   * - Model and switch
     - Fault shown
     - States
     - Time
     - Error
   * - ``qm_pipeline.m``, ``REWIND_HOLDS_LATER_REQUESTS`` false
     - a grant accepted after a rewind continues the rewound grant
     - 454,603
     - 4 s
     - following grant starts elsewhere than the reference
   * - ``qm_pipeline.m``, ``REWIND_DROPS_UPDATES`` false
     - a rewound grant's transmit update overwrites the rewound cursor
     - 656,148
     - 5 s
     - quiet queue matches the reference (invariant)
   * - ``qm_pipeline.m``, ``ACK_STOPS_AT_CURSOR`` false
     - an acknowledge of a queue that is not rewound deletes the SDU that a
       later grant is sending
     - 40,097
     - 1 s
     - byte of another queue or of a free block sent
   * - ``qm_pipeline.m``, ``ACK_HOLDS_LATER_REQUESTS`` false
     - a request accepted after the first acknowledge after a rewind is
       looked up before the last pass and sends a deleted block
     - 2,090,416
     - 17 s
     - byte of another queue or of a free block sent
   * - ``qm_pipeline.m``, ``REWOUND_ACK_WAITS_FOR_GRANTS`` false
     - the first acknowledge after a rewind deletes an SDU that an earlier
       grant has still to send
     - 1,320,179
     - 10 s
     - byte of another queue or of a free block sent
   * - ``qm_pipeline.m``, ``EMPTIED_ACK_VOIDS_FOLLOWERS`` false
     - a grant continues from the end of a block that an acknowledge has
       freed
     - 29,536,982
     - 663 s
     - following grant reads the next pointer of a free block
   * - ``qm_pipeline.m``, ``CURSOR_FREE_MARKS_GRANTS`` true
     - the mark drops the transmit update of a grant that sends an SDU
       linked during the walk
     - 17,451,384
     - 168 s
     - quiet queue matches the reference (invariant)
   * - ``qm_pipeline.m``, ``LOOKUP_FORWARD`` 2
     - a grant ends at the end of its tail block, an enqueue links a block,
       and the next lookup of the queue takes the end from the waiting
       transmit update and sends nothing
     - 646,618
     - 5 s
     - grant of zero bytes from a queue with data left to send
   * - ``qm_pipeline.m``, ``LOOKUP_CHECKS_LINKS`` false, 2 updates, 2
       grants
     - a grant ends at the end of its tail block before the link of an
       enqueue ahead is written, and the next lookup of the queue, sent at
       the end of that tail, sends nothing
     - 826,214
     - 19 s
     - grant of zero bytes from a queue with data left to send
   * - ``qm_pipeline.m``, ``FORWARD_NEWEST_UPDATE`` false, 2 updates, 3
       grants
     - two grants of a queue end while a lookup of another queue and an
       enqueue keep the first update waiting, and the next lookup of the
       queue takes the older update's block, which the second grant has sent
     - 9,804,150
     - 542 s
     - live cursor on a queue with nothing left to send
   * - ``free_list.m``, ``RESEED_WRITE`` 1
     - the reseed writes behind an acknowledge's uncommitted frees, and the
       cancel loses its entry
     - 552
     - 0 s
     - every block in exactly one place (invariant)
   * - ``free_list.m``, ``RESEED_WRITE`` 2
     - the reseed entry commits the frees before it, and a block is shared
     - 410
     - 0 s
     - every block in exactly one place (invariant)

Before the forwarded lookup, ``REWIND_HOLDS_LATER_REQUESTS`` false stopped
on the same assertion after 153,390 states in 1 s, and
``ACK_HOLDS_LATER_REQUESTS`` false after 2,049,109 states in 16 s.
``LOOKUP_FORWARD`` 0 is the earlier rule, not a wrong one. With two grants
it explores exactly the 19,531,426 states and 53,835,654 rules of the model
before the change and finds no error (227 s on CPUs 11 to 13, checker
compiled by hand as above). The
pipeline model's ``LINK_READ_RETRY`` and ``FORWARD_DEPTH``, and the
free list model's ``RESEED_MOVES_MARK``, were not run again. The faults
that they show are in *Findings*, from runs of earlier versions. With two
grants held, ``CURSOR_FREE_MARKS_GRANTS`` true stops on the same invariant
after 7,119,344 states in 69 s.
``EMPTIED_ACK_VOIDS_FOLLOWERS`` false ran as ``taskset -c 4-5 make
model-three-grants THREE_GRANTS_THREADS=2
THREE_GRANTS_SWITCHES=EMPTIED_ACK_VOIDS_FOLLOWERS=false``, beside other
work on those CPUs. The case needs a grant of another queue between two
grants of the emptied queue, so two grants held never reach it: the
two-grant model at commit ``dd41fba`` explores the same 21,219,240 states
with the void and without it, and finds no error either way.

Three grants held
-----------------

``make model-three-grants`` checks the pipeline model with three grants
held, which is the smallest size at which a grant of another queue waits
between two grants of one queue. The egress as built holds three, the
streaming grant and the lookups of the next two requests (*Transmit buffer
specification*, Staging depth). The queue switch of release 2.0 without
idle cycles rests on that case. The committed model keeps ``GRANT_SLOTS``
at 2, so ``make model`` is unchanged. The target writes a copy of the model
with ``GRANT_SLOTS`` 3 to ``build/model/three_grants/``, generates and
compiles its checker as ``make model`` does, and runs it with no time limit.
The target is not part of CI. It fails on every outcome but ``No error
found``, so an error trace, a time-out, a memory stop and a crash all fail
it. The whole output of the checker is kept in
``build/model/three_grants/qm_pipeline.log``, and its last line gives the
run time and the exit status. Pin the run to your CPUs, for example::

   taskset -c 11-13 make model-three-grants

.. list-table:: Settings of ``make model-three-grants``
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``THREE_GRANTS_THREADS``
     - 3
     - checker threads
   * - ``THREE_GRANTS_SECONDS``
     - 0
     - time limit in seconds, 0 for none
   * - ``THREE_GRANTS_MEMORY``
     - 14000000000
     - address space of the checker in bytes, set with ``prlimit --as``
   * - ``THREE_GRANTS_SET_CAPACITY``
     - 8388608
     - ``rumur --set-capacity``, the initial size of the state set
   * - ``THREE_GRANTS_PACK_STATE``
     - off
     - ``rumur --pack-state``
   * - ``THREE_GRANTS_SWITCHES``
     - empty
     - switches of the model as ``NAME=value`` words, for a wrong-rule run.
       The names are added to the file names.

The checker has no memory limit of its own. It doubles its state set when
the set is three quarters full and allocates the states in 8 MB pools until
an allocation fails, so the address-space limit is the hard stop. The
checker then prints ``out of memory`` and the target reports the run as
undecided.

.. list-table:: Results of ``make model-three-grants`` (Rumur v2025.02.02-1)
   :header-rows: 1

   * - Settings
     - States
     - Rules fired
     - Time
     - Peak memory
     - Result
   * - ``THREE_GRANTS_THREADS=1 THREE_GRANTS_MEMORY=12000000000
       THREE_GRANTS_PACK_STATE=on``, enqueue links
     - 73,479,906
     - 216,585,448
     - 2,902 s
     - 8.6 GB
     - no error
   * - defaults, lookup of release 2.0
     - 67,797,610
     - 199,671,638
     - 888 s
     - 9.0 GB
     - no error
   * - defaults, lookup waiting for the update
     - 67,212,160
     - 198,003,605
     - 831 s
     - 8.8 GB
     - no error
   * - ``THREE_GRANTS_PACK_STATE=on THREE_GRANTS_SET_CAPACITY=180000000000``,
       lookup waiting for the update
     - 67,212,160
     - 198,003,605
     - 820 s
     - 7.7 GB
     - no error

The first row is the committed model at commit ``66db696``, which follows
the enqueue links, run with one thread on CPU 14 and a limit of 12 GB. The
other rows ran with 3 threads on CPUs 11 to 13 and a limit of 14 GB. The
second row is the model of release 2.0's lookup rule, whose lookup takes
its cursor from a waiting transmit update. The last two rows are from the
model before that, which made the lookup wait for the update. Those two
runs explore the same state space at about 81,000 states/s. The forwarded
lookup adds 585,450 states (0.9 %), and its run averaged 76,000 states/s.
The enqueue links add 5,682,296 states (8.4 %) to it, and one thread
explored 25,000 states/s. The deadlock check is part of every run. Three
grants hold 3.5 times the states of two. Peak memory is the checker's
address space. For the first two rows it is the largest ``VmPeak``
(8,639,180 kB and 8,828,588 kB), sampled every 5 s and at most 5 s before
the end. For the other two it is the last sample, taken every 30 s and at
most 11 s before the end.

The depth comes from a breadth-first run by hand of the model before the
forwarded lookup, which was not repeated on the committed model. With one
thread the checker expands the states in the order in which it finds them, so each
state is stored at its shortest distance from reset in steps (a clock edge,
or a new SDU, request or command). A bound that is never reached makes the
checker keep that distance, and its memory trace prints the states found at
each distance when it ends::

   rumur --threads 1 --deadlock-detection stuttering --pack-state off --bound 1000 \
     --trace memory_usage --output levels.c build/model/three_grants/qm_pipeline.m
   cc -O2 -mcx16 -o levels levels.c -lpthread
   taskset -c 11 prlimit --as=14000000000 ./levels

It found the same 67,212,160 states and no error in 2,461 s, with a peak of
8.4 GB. The farthest states lie 83 steps from reset, and the widest level,
at 24 steps, holds 3,362,058 states. The bound was not reached, so nothing
was cut.

Before the first full run, a run of 600 s with the defaults explored
48,690,000 states at 82,000 states/s on average, falling to 77,000
states/s, and held 6.2 GB at 47,000,000 states. Each state then takes about
130 bytes (74 bytes of state, 38 bytes of trace data and padding, and its
slot in the state set), so the limit holds about 105 million states. That
run could not tell whether the space was larger, so the first full run
packed its states to 83 bytes and allocated the state set at once at 2^28
slots (2 GiB), which it never doubles within the limit. The capacity is
given in bytes of a full set, and the log reports the slots that it gives.
The space fits with the defaults as well, so the defaults keep the settings
of ``make model``. Symmetry reduction stays heuristic, because the
exhaustive reduction explored 15,938,402 states of the two-grant model in
535 s, against 19,531,426 states in 218 s.

The target was seen to fail on three bad inputs, each on CPUs 11 to 13 with
3 threads and on the model before the forwarded lookup:

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - ``THREE_GRANTS_SECONDS=20``
     - stopped at the time limit after 2,060,000 states, exit 124
   * - ``THREE_GRANTS_MEMORY=1000000000``
     - ``out of memory`` after 6,290,000 states in 59 s
   * - ``THREE_GRANTS_SWITCHES=ACK_STOPS_AT_CURSOR=false``
     - byte of another queue or of a free block sent, after 40,916 states
       in 0 s

Two transmit updates waiting
----------------------------

``make model-two-updates`` checks the pipeline model with ``UPDATE_SLOTS``
2, as in the egress as built: a grant's transmit update waits behind the
one that the queue manager takes next, and a lookup takes its position from
the newer update of its queue. The target holds three grants by default,
so it checks the full depth of the egress. It writes a copy of the model
to ``build/model/two_updates/``, named after the number of grants and the
switches, and otherwise works as ``make model-three-grants`` does: it runs
the checker with no time limit and fails on every outcome but ``No error
found``, and it reports a time-out or a memory stop as undecided. The
target is not part of CI. Pin the run to your CPUs, for example::

   taskset -c 14 make model-two-updates TWO_UPDATES_PACK_STATE=on

.. list-table:: Settings of ``make model-two-updates``
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``TWO_UPDATES_GRANT_SLOTS``
     - 3
     - grants held, set as ``GRANT_SLOTS``
   * - ``TWO_UPDATES_THREADS``
     - 1
     - checker threads
   * - ``TWO_UPDATES_SECONDS``
     - 0
     - time limit in seconds, 0 for none
   * - ``TWO_UPDATES_MEMORY``
     - 12000000000
     - address space of the checker in bytes, set with ``prlimit --as``
   * - ``TWO_UPDATES_SET_CAPACITY``
     - 8388608
     - ``rumur --set-capacity``
   * - ``TWO_UPDATES_PACK_STATE``
     - off
     - ``rumur --pack-state``
   * - ``TWO_UPDATES_SWITCHES``
     - empty
     - switches as ``NAME=value`` words, added to the file names

.. list-table:: Results with two transmit updates (Rumur v2025.02.02-1, 1 thread, CPU 14, limit 12 GB)
   :header-rows: 1

   * - Grants, lookup rule
     - States
     - Rules fired
     - Time
     - Peak memory
     - Result
   * - 3, enqueue links (defaults, packed states)
     - 60,686,554
     - 175,884,252
     - 2,763 s, CPU shared
     - 7.3 GB
     - no error
   * - 3, release 2.0 (``LOOKUP_FORWARD`` 1, packed states)
     - 59,832,450
     - 174,286,690
     - 2,379 s
     - 7.2 GB
     - no error
   * - 2, enqueue links (packed states)
     - 18,738,168
     - 50,432,045
     - 1,179 s, CPU shared
     - not measured
     - no error
   * - 2, release 2.0 (``LOOKUP_FORWARD`` 1)
     - 18,359,186
     - 49,802,642
     - 616 s
     - not measured
     - no error

The first row is ``make model-two-updates TWO_UPDATES_PACK_STATE=on`` at
commit ``66db696``, and the second the same with
``TWO_UPDATES_SWITCHES=LOOKUP_FORWARD=1 TWO_UPDATES_SECONDS=2820`` at commit
``a0ec3f8``. The third is the same target with
``TWO_UPDATES_GRANT_SLOTS=2`` at commit ``0ba0275``. The last was checked
by hand at commit ``6b6bfab`` with unpacked states. The first run shared its
CPU with a wrong-rule run for its last 12 minutes, and the third for 15 of
its 20 minutes. Peak memory is the largest ``VmPeak`` of the checker
(7,334,768 kB and 7,234,260 kB), sampled every 5 s and at most 5 s before
the end. The deadlock check is
part of every run.

With two grants the second update lowers the count, because a grant that
ends behind a waiting update no longer holds: the rule of release 2.0
explores 18,359,186 states with two updates against 19,778,474 with one.
With two grants, though, a lookup was never issued while two updates of its
own queue waited. A probe invariant that forbids it held over 13,630,000 states in
600 s, and ``FORWARD_NEWEST_UPDATE`` false found no error in 9,270,000
states in 600 s. With three grants the same switch stops on an error (see
*Switches and wrong rules*), so the choice of the newer update is checked
there.

Transcript check
----------------

The testbench prints every transfer at the ports as a ``TXN`` line, and
``make model-check`` runs the reference model in ``model/txb_model.py``
over the transcript of each run of the last ``make sim``. A run fails on
the first response, beat or register read that the model does not allow,
on a ``TXN`` line that does not parse, and when its transcript is missing
or empty. The target also feeds the model the planted transcripts in
``tests/cases/transcript_*.log``. Each holds one fault and names the
model's message for it on an ``EXPECT`` line, which the model passes over.
The target fails when the model accepts a planted transcript, rejects it
with another message, or finds no ``EXPECT`` line in it.

The model follows release 2.0 of *Transmit buffer interface*. It keeps one
rewound bit per queue, set by a rewind and cleared by the next acknowledge.
An acknowledge waits for the grants of its queue accepted on or before its
own edge, and unless its queue is rewound it deletes only the SDUs wholly
before the cursor that those grants leave. Where the interface leaves an
outcome free, every allowed outcome is accepted. An SDU whose last beat is
printed on the cycle of a size query, a rewind or the first acknowledge
after a rewind may be counted by its response or not, and the model then
takes the state that the response shows. Each data port closes for BIST at
its next transfer boundary, so the one SDU in progress when ``BIST_START``
takes effect may end after the write, and a BIST run accepted while a queue
surely held data is a fault. The model ends a BIST run when ``BIST_BUSY``
clears and drops the queues then, because ``READY`` returns only after the
initialization. A drain starts at ``clk_core`` edge 5 counted from the
``clk_reg`` edge that the ``REGSTART`` line of a ``POWER_DOWN`` write gives
(*Transmit buffer interface*, Register port), or at edge 6 when the line
carries ``extra=1``. Only the runs of ``make sim-sync-late`` print that field,
and that target checks each of their transcripts. From the drain's first cycle on
the model takes out every free upper block and every upper block freed later.
The last free block, an upper one, therefore serves only a beat at edges 5 to
D+1 after its response, where D is the drain's starting edge. The bank of an SDU's blocks is known only when one bank
had no free block as the SDU was stored, and when a drain finds free blocks
of unknown bank the model leaves capacity unchecked until ``pwr_sw_en`` falls.

The table gives the transcripts of ``make sim`` on the RTL of commit
f2c598c (identifier revision 0x03), checked by the model before and after
its update to release 2.0. The 18 runs not listed agree with both models.

.. list-table::
   :header-rows: 1

   * - Run
     - Earlier model
     - Updated model
   * - ``latency``
     - fails at cycle 19314, acknowledge of a rewound queue deletes 192 bytes
     - agrees
   * - ``power``
     - fails at cycle 128281, acknowledge keeps an unsent SDU
     - agrees
   * - ``bist``
     - fails at cycle 22456, SDU in progress at ``BIST_START`` ends after it
     - agrees
   * - ``random:1``
     - fails at cycle 363, acknowledge keeps an unsent SDU
     - agrees
   * - ``random:2``
     - fails at cycle 3302, grant starts where an acknowledge of unsent data would leave the queue
     - agrees
   * - ``random:3``
     - fails at cycle 340, acknowledge keeps an unsent SDU
     - agrees
   * - ``reseed_acknowledge``
     - fails at cycle 1529, acknowledge keeps an unsent SDU
     - agrees
   * - ``rotation_acknowledges``
     - fails at cycle 795, acknowledge of a rewound queue deletes 192 bytes
     - agrees

All 26 runs passed in ``make sim``, and their transcripts agree with the
model. The transcripts of ``make sim-four-state`` from the same RTL agree
as well. In the ``commands`` and ``ack_linked_during_walk`` runs, 17 SDUs
end on the cycle of a command of their own queue, and for none of them do
the two outcomes differ, so the choice between them was checked only on
short hand-written transcripts.

.. list-table:: Planted transcripts
   :header-rows: 1

   * - Case
     - Fault
     - Rejected at
   * - ``transcript_ack_unsent``
     - acknowledge deletes the SDU that an open grant has not sent
     - cycle 345
   * - ``transcript_ack_unsent_idle``
     - acknowledge of a queue that is not rewound deletes an unsent SDU, with no grant open
     - cycle 330
   * - ``transcript_bad_beat``
     - one data byte of a beat changed
     - cycle 329
   * - ``transcript_bad_response``
     - size query reports one byte too many
     - cycle 359
   * - ``transcript_bist_open_port``
     - read request accepted after ``BIST_START``
     - cycle 390
   * - ``transcript_bist_queue_held``
     - ``BIST_START`` accepted while queue 5 holds an SDU
     - cycle 390
   * - ``transcript_bist_second_sdu``
     - a second SDU accepted after ``BIST_START``
     - cycle 390
   * - ``transcript_free_count``
     - ``FREE_COUNT`` counts the two blocks that the ingress holds
     - cycle 336
   * - ``transcript_drain_last_block``
     - a rewind reports the SDU whose first beat came after the drain's first
       cycle took the last free block, an upper one, out
     - cycle 3078

Each planted transcript agrees with the model once its fault is corrected.

Findings
--------

Each finding below is a counterexample of a model, and each is a testbench
case. The findings of release 1.3 (forwarding depth, next-pointer reads on
the edge of a link write, lookups in flight as grants, stale cursors behind
grants of other queues, continuations of budget 0, count widths) still hold
and are not repeated.

**A continuing grant reads an old tail that an acknowledge has freed.** The
specification lets a grant continue a grant that ended at the end of its
tail, and then reads the old tail's entry again once an enqueue has linked
a new SDU. An acknowledge of a queue that is not rewound deletes every SDU
wholly before the cursor of its first pass, or every SDU when that cursor
is at the end, and that can include the old tail. The continuing grant is a
later one, which the acknowledge then neither waited for nor held, and it
can wait in the egress behind a grant of another queue for as long as
``m_axis_tready`` stays low. The trace below was found before the rewound
bit was added, and queue 1 is not rewound in it.

1. Queue 1 holds SDU X in block 1. A request R1 of queue 1 (one block) is
   accepted, then an acknowledge of queue 1 for two blocks.
2. SDU Y (block 2) is committed to queue 0 and request R2 of queue 0 is
   looked up behind R1.
3. Request R3 of queue 1 is looked up while R1 waits and continues R1.
4. R1 sends block 1 and ends at the end of its tail, and its transmit
   update sets the cursor at the end. The acknowledge's first pass finds
   the cursor at the end.
5. SDU Z (block 0) is committed to queue 1. R3 still waits behind R2.
6. Request R4 of queue 1 is looked up on the edge at which R3 leaves as a
   grant of zero bytes, and continues it. The walk deletes X and frees
   block 1.
7. R4 starts after the end of block 1 and reads block 1's next pointer,
   which by then may belong to another SDU.

A wait of the acknowledge until each grant of its queue that continues
another has started closes the case, but a stream of requests of the queue
can then hold the acknowledge, and every command after it, without end.
The specification therefore voids the continuing grants that ended at the
freed tail instead (Lookup forwarding, the tail mark). The switch
``EMPTIED_ACK_VOIDS_FOLLOWERS`` false removes the void, and the checker
then stops on the same read of a free block. ``ACK_WAITS_FOR_CONTINUING_GRANTS``
true adds the wait back.

A void limited to a last pass that empties the queue is not enough. With
three grants held the checker stopped on ``grant size differs from the
pending data``: an SDU is linked after the old tail during the walk, so the
queue keeps data, a continuing grant looked up while the old tail was the
tail still waits behind a grant of another queue, the freed block comes
back as the queue's new tail, and a later grant that continues the waiting
one finds its own tail equal to its start and sends nothing. The void
therefore also covers every continuing grant whose tail is the freed block.
Limited to a last pass that frees the block of the first pass's cursor, it
stopped on the same assertion after 59,818,530 states (1,514 s): an SDU is
linked after the old tail before the first pass, so the cursor has moved
to it, and the walk still frees the old tail at which the continuing grants
start. The void therefore comes with every last pass. The model of that rule,
with three grants held, ``make model-three-grants`` with three threads on
CPUs 3 to 5 shared with other runs, found no error in 91,327,376 states
(271,477,649 rules fired, 1,667 s), the whole state space.

**The mark after the free of the cursor's block sends data twice.** The
specification marks every grant of the queue in flight as rewound one cycle
after the walk frees the block that held its first pass's cursor. For a
queue that is not rewound that happens only when the cursor was at the end,
and the queue then holds only SDUs linked during the walk. A later grant
can already be sending such an SDU, and the mark drops its transmit update,
so the cursor stays at the start of data that has been sent.

1. Queue 0 holds SDU A in block 0 and is not rewound. Request R1 of queue 0
   (one block) is accepted, then an acknowledge of queue 0 for two blocks.
2. R1 sends block 0 and ends at the end of its tail. Its transmit update
   sets the cursor at the end of block 0.
3. The acknowledge's first pass reads the cursor at the end, so the walk may
   delete A.
4. SDU Z (block 2) is committed to queue 0. The enqueue finds the cursor at
   the end and moves it to block 2. Request R2 of queue 0, which is later
   and not held, is looked up at block 2.
5. The walk deletes A, the cursor's SDU. On the next edge the mark reaches
   R2's lookup result, so R2's grant is rewound.
6. The last pass moves the head to block 2 and leaves the cursor there,
   because the enqueue moved it after the first pass.
7. R2 sends block 2 and ends, and its transmit update is dropped. The next
   request of queue 0 sends block 2 again without a rewind.

The checker stops on the invariant that a quiet queue matches the
reference. The RTL had the same path: the egress marked the lookup result
and the active grant, and a rewound grant loads no transmit update. Without
the mark the full run finds no error, so within the model's bounds the
mark is not needed to keep a grant from reading a freed block's entry. The
tail mark touches only grants that follow another, and R2 read the tables. The mark was therefore removed from the specification and
the RTL, and the testbench case ``ack_linked_during_walk`` of the
``commands`` run sweeps the case (row M6 of *Design review*).

**A reseed entry must move the mark.** The specification commits each
reseed entry at once, and a commit moves the committed pointer to the
mark. If the reseed entry moves only the tail and the committed pointer,
the next commit moves the committed pointer back behind it.

1. The reseed writes block 256: the tail and the committed pointer move
   to 1, the mark stays at 0.
2. The ingress takes block 256 (the head moves to 1) and an SDU in it is
   committed to a queue.
3. An acknowledge of that queue deletes nothing. Its commit sets the
   committed pointer to 0, behind the head.

The model moves the tail, the mark and the committed pointer together for
a reseed entry, as for an entry of the initialization. The switch
``RESEED_MOVES_MARK`` removes it.

**The end of a grant must be kept for each queue.** The hand-over of a
grant's end to a lookup that is still in the pipeline, or that is issued on
the edge at which the grant ends, was first modelled with one register. The
model then deadlocked: grant A1 of queue 0 ends on the edge that issues the
lookup of A2, which continues it, a waiting grant of queue 1 that continues
another grant leaves as a grant of zero bytes on the same edge, its end
overwrites A1's, and A2 waits for a start for ever. The model keeps the end
for each queue until the lookup's result arrives. The specification says
only that the end is loaded into the waiting grant at the edge at which the
active grant finishes, which does not cover a result that has not arrived.

Decisions
---------

The specification is silent on the following points. The models use the
choices below, and the specification should state them.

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
   * - End of a grant whose continuation is still a lookup in the pipeline
     - Kept for that lookup, also when the lookup is issued on the edge at
       which the grant ends and when a grant of another queue starts
       meanwhile.
   * - Earlier and later
     - A request accepted before a command of its queue is earlier. A lookup
       of a later request that overtakes a rewind would still have to start
       at the head, which is why the rewind holds it.
   * - Continuing grant whose tail an acknowledge frees
     - Sends nothing, and no lookup continues from it, from the edge that
       writes the last pass on. With the queue left empty, the same holds
       for a following lookup still in the pipeline. No acknowledge waits
       for either.
   * - Reseed entry
     - Moves the upper ring's tail, mark and committed pointer together.
   * - Forwarding depth
     - The write stage and the two words written before it, for the queue
       word and for the next pointer written by an enqueue.
   * - Next-pointer read on the edge of a link write to the same block
     - Repeated in the next cycle.
