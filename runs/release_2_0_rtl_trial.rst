Release 2.0 flow on the new RTL
===============================

After the flow of release 2.0 had been proven on release 1.3's function (*Release 2.0 flow, trial on the present RTL*), it was run on the first RTL of release 2.0: the egress lookup that continues a queue from its newest grant in flight, the command rules of the queue manager, the free list in two rings and the closing of the ports for BIST. That RTL is the merge commit ``1ffc571`` of the integration work. The flow ran from synthesis to the filled GDS of both levels, and sign-off ran on each level with the frozen check against release 1.3, rebuilt from its commit::

   make handoff THREADS=8 CPU_SET=0-7
   make reference THREADS=8 CPU_SET=0-7
   make signoff-upper THREADS=8 CPU_SET=0-7 SIGNOFF_OUT=build/signoff_int
   make signoff-top THREADS=8 CPU_SET=0-7 SIGNOFF_OUT=build/signoff_int
   make checks-release THREADS=8 CPU_SET=0-7 SIGNOFF_OUT=build/signoff_int

The partition's RTL did not change, and its layout came out as release 1.3's. Sign-off of ``upper_bank`` passed (30 checks, 265 s). The top passed every layout and timing check and failed only on its testbench items and on the record:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        66 of 66 items passed
   PASS  ir           3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed, 1788 s
   FAIL  bench        15 of 21 items passed
   FAIL  record       18 of 27 items passed
   SIGNOFF FAIL txb (not signed off): 26 passed; failed: bench, coverage, record; open: mutants, gatesim, goals

The bench failed in its ``bist`` run, which still expected ``BIST_START`` to be accepted with data queued, where the specification refuses it (the run was changed afterwards). The record fails because ``runs/signoff.csv`` holds release 1.3's figures and the new RTL moves several of them (cells, wire length, bench figures that did not exist). The project checks stopped at the power-cycle check on RTL, whose sweep no longer found an upper spare at the drain's start because allocation now alternates between the rings (its sweep was changed afterwards). Every check before it passed: supply pins of both levels against release 1.3, reset on RTL and netlists, scan shift through six chains (1,312, 1,312, 1,312, 1,309, 85 and 280 flops).

Before and after
----------------

Release 1.3's figures are from its release run (*Release 1.3*), the new figures from this run. Slack in ns at the slow corner for setup and the worst corner for hold, in every mode.

.. list-table::
   :header-rows: 1

   * - Figure (``txb``)
     - Release 1.3
     - New RTL
   * - Setup slack, func and func_sw_off
     - +1.107
     - +1.143
   * - Hold slack
     - +0.096
     - +0.115
   * - Power at the workload
     - 177.58 mW
     - 179.04 mW
   * - Synthesized cells
     - 22,563
     - 24,042
   * - Standard-cell area
     - 561,276 um2
     - 584,005 um2
   * - Wire length
     - 2,983,000 um
     - 3,096,519 um
   * - Clock skew, insertion delay (sign-off)
     - not recorded
     - 0.291 ns, 2.42 ns
   * - Static IR drop, VSS of the top
     - 0.851%
     - 0.854%
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - Frozen against release 1.3
     - not applicable
     - pass, ports, pins, pin order and outline unchanged
   * - Queue switch idle cycles (bench)
     - 0 under release 1.3's conditions, 4 after short grants
     - 0 in any order of queues and beside acknowledges and size queries, 3 after short grants

What was not run: the whole ``make signoff`` from an empty build folder on this RTL, the record renewal, ``--release``, and the project checks after the power-cycle check. The RTL changed after this run (the rules for the BIST request and the release walk), so these figures are those of a trial and not of a release.
