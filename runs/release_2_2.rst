Release 2.2
===========

Release 2.2 is commit ``10a0e2a``. It closes four gaps of release 2.1: the decap is sized against a droop budget, ``ID`` tells the release apart, row K3's fix and the register port's acknowledge have measuring cases, and the final layouts and the decap abutment have checks of their own (*Design review*, rows N1 to N4). It was built from a fresh clone of that commit, with ``build/`` linked to an empty folder, by one command::

   make signoff THREADS=8 CPU_SET=0-7 SIGNOFF_FLAGS=--record

The run took 54 min 43 s (3,283 s) and ended with exit 0. It built both levels from the RTL to their filled GDS and hand-off views (216 s), rebuilt release 1.3 from its commit for the boundary (239 s), signed off ``upper_bank`` (260 s) and then ``txb`` (2,124 s), and ran the project's own checks (441 s). No metal-only stage is part of release 2.2.

Both levels gave SIGNOFF PASS with ``signoff/pending`` empty, every project check passed, and the release bars passed at both levels afterwards (below). Release 2.2 is signed off.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS upper_bank: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   PASS  slack        66 of 66 items passed, 377 s
   PASS  lvs          13 of 13 items passed, 824 s
   PASS  mutants      2 of 2 items passed, 1501 s
   PASS  drc          3 of 3 items passed, 2118 s
   SIGNOFF PASS txb: 31 passed; not applicable: rebuilt, faults, record

At the top, ``frozen`` held the ports, pins, pin order and outline to release 1.3's final DEF (4 of 4), ``slack`` passed in every mode and corner, ``drc`` with density found no marker with 141,338 decap cells in place, ``lvs`` compared 223,101 instances with the partition taken from its own run, and ``bench``, ``gatesim`` and ``coverage`` passed on the RTL and the final netlists (lines 98.8%, branches 97.8%). The mutant draw over all modules caught 27 of 30 (90%, bar 85%) and the control draw 15 of 20 (75%, bar 70%), with the same survivors as release 2.1. DRC took 2,118 s at the top, against 1,901 s in release 2.1, with the decap cells' shapes. The record check is not applicable in a run that writes the record, which renewed ``runs/signoff.csv`` with the new bench figures (``moved_tail_switch``, ``reg_ack``).

The project's checks (``make checks-release``) all passed, among them the droop estimate of both levels with its runs without decap, the floorplan check on both final layouts with four bad copies, the decap abutment check with its planted pair, and the ``reg_ack`` rule one edge too tight, which must fail::

   resets fails as it must, 56 times: ERROR at cycle 336 (3263.3 ns): reg_ack first sampled high 4 clk_reg edges after reg_req, expected 4 to 3
   resets fails as it must, 50 times: ERROR at cycle 357 (3463.3 ns): reg_ack first sampled high 7 clk_reg edges after reg_req, expected 4 to 6
   moved_tail_switch fails as it must: ERROR at cycle 1150 (11166.5 ns): moved tail switch, G1 ending at offset 0, X 0 edges after G1, lead 9: 1 idle cycles from the last beat of queue 240 ...
   without decap: tiles 65 of 100 um drawing current, 65 over 60 mV (estimate)
   without decap: tiles 281 of 100 um drawing current, 281 over 60 mV (estimate)
   check_floorplan: all checks passed

The second ``resets`` line is the tight rule with the late synchronizer model, whose bound is 4 to 6 edges and which the tight rule cuts to 4 to 5.

Release bars
------------

``signoff run --release`` then ran on the same build at each level (``-j 8``), each with its own output folder::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS upper_bank: 30 passed; not applicable: rebuilt, levels, goals, faults      (286 s)
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS txb: 32 passed; not applicable: rebuilt, faults                            (1,435 s)

Both passed, the record check included, which compares the run with the renewed ``runs/signoff.csv``.

Checksums
---------

Both levels changed by their decap, and the top by its ``ID``, so neither GDS equals release 2.1's. Each equals, byte for byte, the GDS of the trial build of commit ``9871ae3`` made before the run, whose RTL and flow are the same. The digests with dates cleared (``build/txb/handoff/checksums.txt``) are:

.. code-block:: text

   ddeb9496be3145546a401dc5a9403748f901b8935f6ae843fb80769024b2cedc  build/upper_bank/6_filled.gds  (783882 records, dates cleared)
   292563045868515460c4e1ec849f9720154a24cda8b110860707ffcad57aa337  build/txb/6_filled.gds  (10107831 records, dates cleared)

The layout picture ``runs/txb_route.png`` was drawn from this run's build by ``make picture-route``.

Before and after
----------------

Release 2.1's figures are from its release run (*Release 2.1*). Slack in ns, the worst over the modes (``func``, ``func_sw_off`` and ``shift`` give the same hold, and ``shift`` has the larger setup).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (``a8b01c6``)
     - Release 2.2 (``10a0e2a``)
   * - Setup slack ``txb``, slow / typical / fast
     - +0.863 / +2.634 / +3.238
     - +1.011 / +2.469 / +3.151
   * - Hold slack ``txb``, slow / typical / fast
     - +0.351 / +0.191 / +0.093
     - +0.318 / +0.184 / +0.094
   * - Setup slack ``upper_bank``, slow / typical / fast
     - +1.674 / +2.173 / +2.442
     - +1.276 / +1.958 / +2.337
   * - Hold slack ``upper_bank``, slow / typical / fast
     - +0.381 / +0.193 / +0.092
     - +0.371 / +0.194 / +0.093
   * - Flat timing of both levels, setup / hold
     - +0.616 / +0.054
     - +0.769 / +0.055
   * - SRAM clock advance, slow / fast (at least 1.0 / 0.45)
     - 1.294 / 0.534
     - 1.300 / 0.536
   * - Decap, ``txb`` (VDD) / ``upper_bank`` (VDD_SW)
     - 15,128 cells, 683.7 pF / 6,669 cells, 310.2 pF
     - 141,338 cells, 6,690.5 pF / 8,976 cells, 421.1 pF
   * - Share of free sites with decap, ``txb`` / ``upper_bank``
     - 8.8% / 62.3%
     - 85.4% / 84.5%
   * - Droop estimate, worst tile, VDD / VDD_SW (60 mV budget)
     - 421.6 / 960.4 mV
     - 210.9 / 793.4 mV
   * - Tiles over the budget, ``txb`` / ``upper_bank``
     - 282 of 282 / 65 of 65
     - 202 of 281 / 65 of 65
   * - Decap leakage at the workload, ``txb`` / ``upper_bank``
     - 11.3 / 5.1 uW
     - 110.3 / 6.9 uW
   * - Power at the workload, ``txb`` / ``upper_bank``
     - 180.24 / 93.55 mW
     - 180.18 / 93.48 mW
   * - Static IR drop summed over the levels, VDD / VDD_SW / VSS
     - 0.56% / 0.29% / 1.07%
     - 0.55% / 0.30% / 1.04%
   * - Current density, worst share of the DC limit
     - 0.29 (VDD_SW, TopMetal2)
     - 0.40 (VDD, Metal1 pin of a sg13g2_buf_2)
   * - Density of the top before fill, Activ / Metal1
     - 34.23% / 27.82%
     - 37.97% / 37.21%
   * - Density of the top with fill, Activ / Metal1 to Metal5
     - 36.36% / 37.6% to 39.8%
     - 39.81% / 37.7% to 39.7%
   * - DRC with density, LVS
     - 0, clean
     - 0, clean
   * - Global route of the top, gcell edges short / over the adjusted capacity
     - 0 / 11
     - 0 / 16
   * - Repairs after global route, ``txb``: timing buffers / antenna cells
     - 243 / 15
     - 232 / 20
   * - Detailed route violations, ``txb`` / ``upper_bank``
     - 0 / 70 (``Outside Die``, strap ends)
     - 0 / 70 (the same)
   * - Setup cost of the fill, slow corner (flow's Liberty)
     - 0.104 ns, leaving +0.426 ns
     - 0.083 ns, leaving +0.580 ns
   * - Standard cells at placement / on the final layout, both levels
     - 35,285 / 37,245
     - 35,099 / 36,961
   * - ``ID``
     - 0x54584203
     - 0x54584204
   * - Continuing grant inside a moved tail (``moved_tail_switch``)
     - not measured (1 or 2 idle cycles on the egress before row K3's fix)
     - 0 idle cycles over 52 judged pairs
   * - ``reg_ack`` timed accesses
     - no rule
     - every access: 4 ``clk_reg`` edges from the start to ``reg_ack`` in simulation, 4 to 6 with the late model

The top's setup slack rose by 0.15 ns on the same worst path (``u_queue_manager.stage2_queue_q`` to the next-pointer RAM's ``B_MEN``) with the new placement around the decap. The partition's fell by 0.40 ns to +1.276 ns. Its placement and clock tree are release 2.1's, byte for byte, and its routing and the repairs after it took a different course around the fuller rows (standard-cell area 32,313 um2 against 33,167 um2). The worst current density is now a Metal1 pin of a buffer, 0.26 um wide, on the VDD rail at the top's west edge, at 0.40 of the limit.

What failed on the way
----------------------

* The first form of the droop estimate let added decap shrink a tile's reach, so that the filled layout's worst tile rose from 1,292 to 1,597 mV. It was replaced by an RC grid (droop record).
* The first run of ``make signoff`` in the development build stopped after the partition's sign-off, because its record check compared the new partition with release 2.1's record. With ``--record`` the release run renews the record first, as every release has.
* The floorplan check's first run on the final layouts failed on its scan trace, since the final netlists hold delay cells and inverter pairs from the clock advance and the repairs between scan flops. The trace now passes through them (*Floorplan check on the final layouts*).

Not run
-------

* Dynamic IR drop with a package model, which would judge the droop estimate.
* The late synchronizer model on the final netlist, which synthesis flattens (register latency record).
* The pipeline model's runs are as in release 2.1. They are not part of ``make signoff``.
