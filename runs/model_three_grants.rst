Pipeline model with three grants held
=====================================

The pipeline model of *Protocol models* was checked with three grants held
in the egress and found no error. Three grants are the depth of the egress
as built, the streaming grant and the lookups of the next two requests
(*Transmit buffer specification*, Staging depth). They add a grant of another
queue waiting between two grants of one queue, which is the case that the
idle-free queue switch of release 2.0 rests on. The run of ``make model``
holds two grants, because three did not finish within its limit of 300 s.

Run
---

The model is ``formal/qm_pipeline.m`` of commit ``058ff57`` with
``GRANT_SLOTS`` 3 and every other constant as committed, checked with Rumur
v2025.02.02-1, 3 threads on CPUs 11 to 13, no time limit and an
address-space limit of 14 GB::

   taskset -c 11-13 make model-three-grants

The end of its log reads::

   Status:

           No error found.

   State Space Explored:

           67212160 states, 198003605 rules fired in 831s.
   model: qm_pipeline took 832 s, exit 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Two grants (``make model``)
     - Three grants
   * - States
     - 19,531,426
     - 67,212,160
   * - Rules fired
     - 53,835,654
     - 198,003,605
   * - Time on 3 threads
     - 218 s
     - 831 s
   * - Peak memory
     - not measured
     - 8.8 GB
   * - Farthest state from reset
     - not measured
     - 83 steps
   * - Result
     - no error
     - no error

A first run with packed states and a state set of 2^28 slots reached the
same state and rule counts in 820 s with a peak of 7.7 GB. The earlier
attempt, on the model before the rewound bit, stopped at 300 s on 2 threads
after 21,940,000 states.

A breadth-first run with one thread, given in *Protocol models*, found the
same 67,212,160 states and no error in 2,461 s, and placed the farthest
states 83 steps from reset.

Not checked
-----------

The run keeps every other bound of the model: two queues, three blocks,
budgets of one block and acknowledges of two blocks, and the items that
*Protocol models* lists as left out. The wrong-rule switches were not run
again with this target, apart from ``ACK_STOPS_AT_CURSOR`` false, which
stopped on the assertion that a byte of another queue or of a free block
was sent, after 40,916 states.
