Release 2.1
===========

Release 2.1 is commit ``a8b01c6``. It closes three gaps of release 2.0: no queue switch idles after a grant that takes all of its queue's data, the register port is run at the synchronizer's longer silicon latency, and both levels hold decoupling capacitance. It was built from a fresh clone of that commit, with ``build/`` linked to an empty folder, by one command::

   make signoff THREADS=8 CPU_SET=0-7 SIGNOFF_FLAGS=--record

The run took 50 min 13 s (3,013 s) and ended with exit 0. It built both levels from the RTL to their filled GDS and hand-off views (215 s), rebuilt release 1.3 from its commit for the boundary (249 s), signed off ``upper_bank`` (323 s) and then ``txb`` (1,906 s), and ran the project's own checks (318 s). No metal-only stage is part of release 2.1.

Both levels gave SIGNOFF PASS with ``signoff/pending`` empty, every project check passed, and the release bars passed at both levels afterwards (below). Release 2.1 is signed off.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS upper_bank: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   PASS  drc          3 of 3 items passed, 322 s
   SIGNOFF PASS txb: 31 passed; not applicable: rebuilt, faults, record
   PASS  lvs          13 of 13 items passed, 915 s
   PASS  mutants      2 of 2 items passed, 1052 s

At the top, ``frozen`` held the ports, pins, pin order and outline to release 1.3's final DEF (4 of 4), ``slack`` passed in every mode and corner (66 of 66), ``drc`` with density found no marker with the decap cells in place (3 of 3), ``lvs`` compared 201,822 instances with the partition taken from its own run (13 of 13), and ``bench``, ``gatesim`` and ``coverage`` passed on the RTL and the final netlists (lines 98.8%, branches 97.8%). The mutant draw over all modules caught 27 of 30 (90%, bar 85%) and the control draw 15 of 20 (75%, bar 70%), with the survivors and verdicts of *Surviving mutants of release 2.0*, Draw on release 2.1's RTL. The record check is not applicable in a run that writes the record, which renewed ``runs/signoff.csv``.

The project's checks (``make checks-release``) all passed: supply pins of both levels against release 1.3, the four-state reset check, scan shift through six chains (1,392 flops three times and 1,390 on ``clk_core``, 85 on ``clk_reg``, 280 in the partition), the power cycle with VDD_SW held unknown, BIST read back through the register port (10,490 cycles) with the macros' BIST pins watched, flat timing in all 9 mode and corner runs, level skew with every SRAM advance met, the IR sum, utilization and pin sides, the read-back of every hand-off view, current density on both grids, the fill's timing, the register-timing runs at edge 5 late and at random (36 runs), and the decap check. Every planted bad input failed as it must, among them the one-cycle lookup hold (``make sim-fault-tail-lookup``), the edge-4 rules at edge 5 (``make sim-sync-late-fault``), the egress from before each review fix (``make sim-before-fix``) and a netlist without some decap cells (``make check-decap-fault``)::

   emptying_rotations fails as it must: ERROR at cycle 496 (4816.2 ns): 3-queue emptying rotation, lead 9, arrival offset -17: 1 idle cycles after the last beat of queue 201 (8 beats) ...
   zero_grant_link fails as it must: ERROR at cycle 2344 (22765.1 ns): beat data 87985aa5... wrong in lane 0 (expected 6e) at byte 64 of a grant of queue 70
   overdue_rewind fails as it must: ERROR at cycle 3166 (30746.7 ns): beat data 88ed655f... wrong in lane 0 (expected 7a) at byte 0 of a grant of queue 192
   check-decap-fault: pass, ERROR: 5788 of 15128 decap cells are missing from the netlist, first decap_10

Release bars
------------

``signoff run --release`` then ran on the same build at each level (``-j 8``), each with its own output folder. Both passed, the record check included, which compares the run with the renewed ``runs/signoff.csv``::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS upper_bank: 30 passed; not applicable: rebuilt, levels, goals, faults      (279 s)
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS txb: 32 passed; not applicable: rebuilt, faults                            (1,334 s)

Checksums
---------

Both levels changed, the top by its RTL and both by the decap cells, so neither GDS equals release 2.0's. Each equals, byte for byte, the GDS of a development build of the same commit's RTL and flow made before the run. The digests with dates cleared (``build/txb/handoff/checksums.txt``) are:

.. code-block:: text

   091d0c635af701de435212a558b660b1e980408ddb14af6a9510d0da1815dbd4  build/upper_bank/6_filled.gds  (800308 records, dates cleared)
   8942ba7555a6de2e16a2826ac765ba56244f4d08e89474523c7bc0ffe10c6dc1  build/txb/6_filled.gds  (10418283 records, dates cleared)

The layout picture ``runs/txb_route.png`` was drawn from this run's build by ``make picture-route``.

Before and after
----------------

Release 2.0's figures are from its release run (*Release 2.0*). Slack in ns at the slow corner for setup and the worst corner for hold, over every mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (``ad92715``)
     - Release 2.1 (``a8b01c6``)
   * - Setup slack, ``txb`` / ``upper_bank``
     - +1.171 / +1.239
     - +0.863 / +1.674
   * - Hold slack, ``txb`` / ``upper_bank``
     - +0.109 / +0.123
     - +0.093 / +0.092
   * - Flat timing of both levels, setup / hold
     - +1.006 / +0.070
     - +0.616 / +0.054
   * - SRAM clock advance, slow / fast (at least 1.0 / 0.45)
     - 1.312 / 0.541
     - 1.294 / 0.534
   * - Clock skew and mean insertion at the top (slow)
     - 0.240 ns, 2.52 ns
     - 0.231 ns, 2.63 ns
   * - Power at the workload, ``txb`` / ``upper_bank``
     - 180.72 / 93.43 mW
     - 180.24 / 93.55 mW
   * - Synthesized cells, ``txb``
     - 26,315
     - 26,695
   * - Standard-cell area, ``txb``
     - 620,149 um2
     - 623,350 um2
   * - Standard cells at placement, both levels (placement stage's cell report, macros left out)
     - 34,687
     - 35,285
   * - Cells on the final layout, both levels (fill and decap left out)
     - 36,815
     - 37,245
   * - Decap cells, ``txb`` / ``upper_bank``
     - none
     - 15,128 (683.7 pF) / 6,669 (310.2 pF)
   * - Utilization of the final layout
     - 56.3%
     - 56.4%
   * - Wire length, ``txb``
     - 3,147,519 um
     - 3,191,520 um
   * - Static IR drop summed over the levels, VDD / VDD_SW / VSS
     - 0.56% / 0.29% / 1.07%
     - 0.56% / 0.29% / 1.07%
   * - Density of the top with fill, Activ / Metal1 to Metal5 / TopMetal1 / TopMetal2
     - 36.03% / 37.7% to 39.9% / 49.3% / 58.0%
     - 36.36% / 37.6% to 39.8% / 49.3% / 58.0%
   * - Setup cost of the fill, slow corner (flow's Liberty)
     - 0.342 ns, leaving +0.568 ns
     - 0.104 ns, leaving +0.426 ns
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - Scan chains
     - 1,381 (4), 85, 280
     - 1,392 (3) and 1,390, 85, 280
   * - Queue switch after a grant that took all of its queue's data (bench ``emptying_rotations``)
     - up to 4 idle cycles at every lead from 9 to 18 edges
     - 0 idle cycles over 1,129 judged pairs
   * - Register writes at edge 5 (``make sim-sync-late``)
     - not run
     - 36 runs pass, late and at random
   * - Mutants caught, all modules / control
     - 26 of 30 / 15 of 20
     - 27 of 30 / 15 of 20

The placement count of release 2.0 was taken again from its release build with the method above. The README of release 2.0 gave 32,506, counted in another way that its record does not state.

The top's setup slack fell by 0.31 ns. Its worst path at sign-off runs from ``u_queue_manager.stage2_queue_q[4]`` to the next-pointer RAM's ``B_MEN``, through the port B choice, which now also weighs the read ahead of a linked block's entry for a waiting grant. The fill costs less than in release 2.0 (0.104 ns on that path, against 0.342 ns on a BIST-engine path), so the slack left with the fill on the flow's Liberty is +0.426 ns against +0.568 ns. The partition's setup slack rose by 0.43 ns with its new placement around the decap cells, and its hold fell by 0.031 ns to +0.092 ns on ``write_data[84]`` at the fast corner.

Decoupling by rail
------------------

``scripts/decap_capacitance.py`` was run on each level's final DEF and sign-off report of this run, with the kit's cell netlists, low-voltage MOS parameters and typical Liberty (the top with ``--exclude-mw 93.5525 --rail VDD``, the partition with ``--rail VDD_SW``)::

   rail VDD     decap_pf 683.7  quiet_logic_pf 261.5 (estimate)  charge_pc 701.4  droop_total_mv 742 (estimate)
   rail VDD_SW  decap_pf 310.2  quiet_logic_pf 7.4 (estimate)    charge_pc 757.0  droop_total_mv 2384 (estimate)

The droop is a first-order estimate that takes a whole cycle's charge from the on-die capacitance alone. It shows that the decap carries the start of each edge and not a cycle (*Transmit buffer specification*, Decoupling). Dynamic IR drop was not analysed.

What failed on the way
----------------------

* The emptying rotations failed on release 2.0's RTL with up to 4 idle cycles per switch. A grant that linked to a hand-over ending at the end of its tail block re-read the old tail's entry when it started. The queue manager now reports its enqueue links to the egress (*Transmit buffer specification*, Lookup forwarding).
* A review of that change from the requirements and the specification reported four faults (rows K1 to K4 of *Design review*). Two held in the RTL in a form the review had not drawn, a zero-budget grant's read ahead and the re-read of a continuing grant, and one more, the overdue rewind pass ahead of a waiting transmit update, was found while fixing them (row K5). Each RTL fix has a case that fails on the egress before it.
* The first development build of the decap stage put 3 decap cells within 10 um of a spare flop that the router's legalizer had moved. The stage now fixes the spare cells before it places (decap record).

Not run
-------

* Dynamic IR drop, and the decap's effect on it.
* The gate-level bench at the synchronizer's longer latency. The late model runs on the RTL only.
* The pipeline model's runs with the enqueue links are recorded in *Pipeline model with two transmit updates waiting*. They are not part of ``make signoff``.
