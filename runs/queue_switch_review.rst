Queue switch, second attempt: fixes from the review
===================================================

A review of the first attempt, made from the requirements and the updated
specification, worked cases through it and found two serious faults (rows
L1 and L2 of the review table) and gaps in the stated conditions (row L3).

Faults
------

L1, wrong data. A request of budget 0 that continued from a grant of its
queue counted as a grant that sends data, so a third request of that queue
continued from it. When the first grant had ended at the end of its tail
block and the tail had since moved, the third grant took its next block
from a stale capture register, sent 64 bytes of another queue and wrote that
block into its own cursor. The latency run's zero-budget case shows it::

   ERROR at cycle 4563: beat data 155b24a3... wrong in lane 0 (expected 76) at byte 0
     of a grant of queue 1

L2, one idle cycle after a block end. Queue 73's grant, with its cursor in
word 3, reached the pending slot only about five cycles before it started.
Its cursor entry arrived in the cycle it started, so the successor read
went out one cycle later and lost port B to the update of the grant before
it, which had ended at a block end::

   ERROR at cycle 2881: block end then word 3: 1 idle cycles from the last beat of
     queue 71 (offset 48, 5 beats) at cycle 2861 to the last beat of queue 73

Changes
-------

* A waiting continuation of budget 0 counts as sending nothing, so a request
  of the same queue behind it waits until it has left.
* The successor read of a waiting grant is issued in the cycle that its
  cursor entry arrives, from the arriving entry itself.
* A lookup may be issued while one earlier lookup is still in the
  pipeline, as long as the waiting grants and lookups in flight stay at two.
  A lookup in flight is never continued from.
* The interface states the conditions of the promise in full (grants of at
  least 4 beats, whole-block SDUs, no command of any queue, no queue two
  places apart unless also just ahead) and the limit outside them. The first
  statement of that limit, 2 idle cycles, was not measured; the testbench
  showed 4, for a short or zero-budget grant between two grants of one
  queue, and the limit now reads 4.

A further change, no successor read for a grant that ends inside its
current block, also removed idle cycles during an acknowledge walk, but put
the ends-of-grant compare in front of the next-pointer RAM's read port. The
flow's slow setup slack at routing fell from +0.801 ns to +0.340 ns on that
path (``u_queue_manager.next_capture_q`` to ``u_queue_manager.u_next.u_macro``),
and without it the review's cases under the stated conditions still showed
no idle cycle, so it was taken out. It came back to +0.672 ns.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (latency run, depth 9)
     - Frozen RTL
     - First attempt
     - Second attempt
   * - ``switch_idle_cycles`` (limit 0)
     - 1
     - 1
     - 0
   * - ``block_switch_idle_cycles`` (limit 0)
     - 2
     - 0
     - 0
   * - ``switch_idle_short_cycles`` (stated limit 4)
     - 4
     - 4
     - 4
   * - ``read_latency_cycles``
     - 7
     - 7
     - 7
   * - wrong data
     - none
     - zero-budget case
     - none

Every one of the twelve testbench runs passes on the second attempt in
Verilator and in the four-state simulator, and the reference model agrees
with all twelve transcripts. The review's own bench (eleven directed cases
and 40 random seeds with back-pressure and budgets of 0) gave no data error;
under its cases outside the stated conditions it showed idle cycles as the
interface now describes. The figures above are from the latency run of the
second attempt at commit ``f2ce9b9``; the sign-off figures of that design are
in the sign-off records.

Not covered: the pipeline model follows the lookahead, the continuation and
the command hold, at three blocks; what it leaves out is listed in
*Protocol models*.
