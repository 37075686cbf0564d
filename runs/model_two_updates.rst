Pipeline model with two transmit updates waiting
================================================

The pipeline model of *Protocol models* was checked with the egress's second
waiting transmit update and three grants held, the full depth of the egress
as built, and found no error. The egress keeps the update that the queue
manager takes next and a newer one behind it, so that a grant can end while
the older update still waits, and a lookup of a queue with two updates
waiting takes its position from the newer one. Until now the model kept one
update and held a grant's end until the update before it had been issued.

The same model follows the enqueue links that the egress now watches
(*Transmit buffer specification*, Lookup forwarding). A grant, the end that
it hands to the grant that continues it, and a waiting transmit update note
a link after their tail block. A lookup of a queue whose update ended at the
end of its tail block no longer waits for that update. It takes the linked
block when the link has been seen, or the end of the tail, which the queue
manager moves to the linked block when one of the three enqueues ahead of
the lookup linked it. ``LOOKUP_FORWARD`` 3 selects this rule and is the
committed setting. ``LOOKUP_FORWARD`` 1 keeps the rule of release 2.0.

Run
---

The model is ``formal/qm_pipeline.m`` of commit ``66db696`` with
``UPDATE_SLOTS`` 2 and ``GRANT_SLOTS`` 3, checked with Rumur v2025.02.02-1,
one thread on CPU 14, packed states, no time limit and an address-space
limit of 12 GB::

   taskset -c 14 make model-two-updates TWO_UPDATES_PACK_STATE=on

The end of its log reads::

   Status:

           No error found.

   State Space Explored:

           60686554 states, 175884252 rules fired in 2762s.
   model: qm_pipeline_grants_3 took 2763 s, exit 0

.. list-table::
   :header-rows: 1

   * - Figure
     - 1 update, 2 grants
     - 2 updates, 2 grants
     - 1 update, 3 grants
     - 2 updates, 3 grants
   * - States, release 2.0 rule
     - 19,778,474
     - 18,359,186
     - 67,797,610
     - 59,832,450
   * - States, enqueue links
     - 21,228,912
     - 18,738,168
     - 73,479,906
     - 60,686,554
   * - Rules fired, enqueue links
     - 58,583,673
     - 50,432,045
     - 216,585,448
     - 175,884,252
   * - Time on 1 thread, enqueue links
     - 738 s
     - 1,179 s, CPU shared
     - 2,902 s
     - 2,763 s, CPU shared
   * - Peak memory, enqueue links
     - not measured
     - not measured
     - 8.6 GB
     - 7.3 GB
   * - Result
     - no error
     - no error
     - no error
     - no error

All runs with the enqueue links were made on CPU 14 with one thread. The
one-update, two-grant figures are from ``make model MODEL_THREADS=1
MODEL_SECONDS=3600`` at commit ``0ba0275``, and the two-update, two-grant
figures from ``make model-two-updates TWO_UPDATES_GRANT_SLOTS=2
TWO_UPDATES_PACK_STATE=on`` at the same commit. The one-update, three-grant
figures are from ``make model-three-grants THREE_GRANTS_THREADS=1
THREE_GRANTS_MEMORY=12000000000 THREE_GRANTS_PACK_STATE=on`` at commit
``66db696``. The three-grant figure of release 2.0 with one update is the
run of *Pipeline model with three grants held* on 3 threads. With two
updates and the rule of release 2.0, ``make model-two-updates
TWO_UPDATES_SWITCHES=LOOKUP_FORWARD=1 TWO_UPDATES_PACK_STATE=on
TWO_UPDATES_SECONDS=2820`` at commit ``a0ec3f8`` found no error in 2,379 s,
with 174,286,690 rules fired and a peak of 7.2 GB. Two runs shared their CPU with
a wrong-rule run, the two-update, three-grant run for its last 12 minutes
and the two-update, two-grant run for 15 of its 20 minutes. Peak memory is
the largest ``VmPeak`` of the checker, sampled every 5 s.

The second update lowers the count, by 12 % with two grants and 17 % with
three, because a grant that ends behind a waiting update no longer holds in
the egress. With three grants a lookup can also be issued while two updates
of its queue wait, which two grants never reached. Commit ``861802a``
changed only what ``REWIND_DROPS_WAITING_UPDATES`` false keeps, so the
two-grant runs at ``0ba0275`` were not repeated after it.

Wrong rules
-----------

``LOOKUP_CHECKS_LINKS`` false drops the queue manager's check of the
enqueues ahead of a lookup. With two updates and two grants it stopped
after 826,214 states in 19 s::

   Assertion failed: ...: grant of zero bytes from a queue with data left to send

The trace commits SDU X (block 1) to queue 1 and looks up request R1 of
queue 1. SDU Y (block 0) is committed to queue 1 and its enqueue is issued.
R1 sends block 1 and ends at the end of its tail before Y's link is written,
so its transmit update holds no link. Request R2 of queue 1 is looked up
with the end of block 1 from that update, and without the check it sends
nothing although Y is queued.

``FORWARD_NEWEST_UPDATE`` false makes a lookup take its position from the
older of two updates of its queue. With two updates and three grants it
stopped after 9,804,150 states in 542 s, on a CPU shared with the full
run::

   Assertion failed: ...: live cursor on a queue with nothing left to send

The trace commits an SDU of blocks 1 and 2 to queue 1 and looks up
requests R1 and R2 of queue 1, R2 continuing R1. R1 sends block 1 and
ends, and its update stores block 2. A lookup of queue 0 is issued while R2
sends block 2, and an SDU of queue 0 is enqueued on the edge at which R2
ends at the end of its tail, so R2's update waits behind R1's. Request R3
of queue 1 is looked up with both updates waiting, takes block 2 from the
older one and would send it again. With two grants the same switch found
no error in 9,270,000 states in 600 s, because a lookup was never issued
there while two updates of its queue waited.

``REWIND_DROPS_WAITING_UPDATES`` false keeps the transmit updates that
already wait when a rewind's pass is issued, as the RTL of release 2.0 did.
The model drops them by default, as the RTL now does. It first
stopped after 840,054 states on a grant of zero bytes, because the switch
also kept the update of a grant that ended on the rewind's own edge, which
the RTL never loads. That was a fault of the model, and it was corrected in
commit ``861802a``. The run then found no error in 13,190,000 states in
900 s, which does not decide it.

Not checked
-----------

``make model`` was run with one thread only, because one CPU
was available. On one thread its pipeline model takes 738 s, beyond the
limit of 300 s that CI sets, and the run with 3 threads was not measured
(*Protocol models*, Running the models). ``REWIND_DROPS_WAITING_UPDATES``
false is undecided, and ``FORWARD_NEWEST_UPDATE`` false is checked only
with three grants. The breadth-first depth was not measured. The other
wrong-rule switches were not run again on this model.

The model reads a next pointer when it is used and leaves the next-pointer
read port out, so it does not check when the RTL reads the entry of a block
linked after a tail, nor the read that a transmit update makes when the
egress saw no link. The run keeps every other bound of the model: two
queues, three blocks, budgets of one block and acknowledges of two blocks,
and the items that *Protocol models* lists as left out.
