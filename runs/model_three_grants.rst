Pipeline model with three grants held
=====================================

The pipeline model of *Protocol models* was checked with three grants held
in the egress and found no error. Three grants are the depth of the egress
as built, the streaming grant and the lookups of the next two requests
(*Transmit buffer specification*, Staging depth). They add a grant of another
queue waiting between two grants of one queue, which is the case that the
idle-free queue switch of release 2.0 rests on. The run of ``make model``
holds two grants, because three did not finish within its limit of 300 s.

The model was first checked while a lookup of a queue with a transmit update
waiting waited for that update. The RTL now forwards the position of the
newest waiting update with the lookup, and the lookup waits only when that
grant ended at the end of its tail block. The model follows it
(``LOOKUP_FORWARD`` 1) and was checked again with two and three grants. The
last pass's wait for the egress's next-pointer reads, which came with the
same RTL change, is outside the model, because the model leaves the port B
slots out.

Run
---

The model is ``formal/qm_pipeline.m`` of commit ``e53874a`` with
``GRANT_SLOTS`` 3 and every other constant as committed, checked with Rumur
v2025.02.02-1, 3 threads on CPUs 11 to 13, no time limit and an
address-space limit of 14 GB::

   taskset -c 11-13 make model-three-grants

The end of its log reads::

   Status:

           No error found.

   State Space Explored:

           67797610 states, 199671638 rules fired in 888s.
   model: qm_pipeline took 888 s, exit 0

The two-grant figures are from ``taskset -c 11-13 make model
MODEL_THREADS=3`` on the same commit and CPUs. The earlier figures are from
the model of commit ``058ff57``, whose lookup waited for the update.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two grants, waiting lookup
     - Two grants, forwarded lookup
     - Three grants, waiting lookup
     - Three grants, forwarded lookup
   * - States
     - 19,531,426
     - 19,778,474
     - 67,212,160
     - 67,797,610
   * - Rules fired
     - 53,835,654
     - 54,518,390
     - 198,003,605
     - 199,671,638
   * - Time on 3 threads
     - 218 s
     - 236 s
     - 831 s
     - 888 s
   * - Peak memory
     - not measured
     - not measured
     - 8.8 GB
     - 9.0 GB
   * - Farthest state from reset
     - not measured
     - not measured
     - 83 steps
     - not measured
   * - Result
     - no error
     - no error
     - no error
     - no error

The forwarded lookup adds 1.3 % of states with two grants and 0.9 % with
three. The two-grant run uses 236 s of the 300 s that ``make model`` allows.
The peak of 9.0 GB is the largest address space (``VmPeak``, 8,828,588 kB)
of the checker, sampled every 5 s.

A first run with packed states and a state set of 2^28 slots reached the
same state and rule counts in 820 s with a peak of 7.7 GB. The earlier
attempt, on the model before the rewound bit, stopped at 300 s on 2 threads
after 21,940,000 states.

A breadth-first run with one thread, given in *Protocol models*, found the
same 67,212,160 states and no error in 2,461 s, and placed the farthest
states 83 steps from reset.

Not checked
-----------

The breadth-first depth and the runs with packed states were not repeated
on the forwarded lookup. The run keeps every other bound of the model: two queues, three blocks,
budgets of one block and acknowledges of two blocks, and the items that
*Protocol models* lists as left out. Of the wrong-rule switches, only
``ACK_STOPS_AT_CURSOR`` false was run with this target on the model that
waited for the update. It stopped on the assertion that a byte of another
queue or of a free block was sent, after 40,916 states. On the forwarded
lookup, ``LOOKUP_FORWARD`` 2 (the update forwarded also when its grant ended
at the end of its tail block) stopped after 646,618 states in 5 s on a grant
of zero bytes from a queue with data left to send, and
``ACK_HOLDS_LATER_REQUESTS`` false stopped after 2,090,416 states in 17 s on
a byte of another queue or of a free block sent. ``REWIND_HOLDS_LATER_REQUESTS``
false stopped after 454,603 states in 4 s on a following grant that starts
elsewhere than the reference. ``LOOKUP_FORWARD`` 0, checked by hand with two
grants, restores the earlier model exactly: 19,531,426 states, 53,835,654
rules and no error in 227 s. The other switches were not run again.
