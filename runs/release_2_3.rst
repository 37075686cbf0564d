Release 2.3
===========

Release 2.3 is commit ``efbbfe8``. It mends six faults of release 2.2 against its interface (*Design review*, rows E1 to E6): an egress that took up another block's entry as a successor's, or an entry that an enqueue link had overtaken in flight, and sent wrong data; an acknowledge that waited for grants accepted after it and compared with the cursor that they moved; a dropped SDU whose release held the ingress and the acknowledge; two queue-switch idle cycles; and a register port whose core reset cleared the handshake asynchronously. It also takes sign-off power and IR drop over the workload's full-rate window (*Static IR drop of txb*). It was built from a fresh clone of that commit, with ``build/`` linked to an empty folder, by one command::

   make signoff THREADS=8 CPU_SET=0-7 SIGNOFF_FLAGS=--record

The run took 1 h 1 min (3,661 s). It built both levels from the RTL to their filled GDS and hand-off views (240 s), rebuilt release 1.3 from its commit for the boundary (216 s), signed off ``upper_bank`` (314 s) and then ``txb`` (2,486 s), and ran the project's own checks (404 s), which failed on one check of their own, as below. No metal-only stage is part of release 2.3.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS upper_bank: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   PASS  slack        66 of 66 items passed, 587 s
   PASS  mutants      2 of 2 items passed, 2131 s
   PASS  lvs          13 of 13 items passed, 1797 s
   PASS  drc          3 of 3 items passed, 2478 s
   SIGNOFF PASS txb: 31 passed; not applicable: rebuilt, faults, record

At the top, ``frozen`` held the ports, pins, pin order and outline to release 1.3's final DEF, ``slack`` passed in every mode and corner, ``drc`` with density found no marker, ``lvs`` passed with the partition taken from its own run, and ``bench``, ``gatesim`` and ``coverage`` passed on the RTL and the final netlists (lines 98.8%, branches 97.6%). The mutant draw over all modules caught 27 of 30 (90%, bar 85%) and the control draw 16 of 20 (80%, bar 70%). ``power`` and ``ir`` ran over the workload's full-rate window at both levels.

The project's checks (``make checks-release``) stopped on ``sim-before-fix``. Its runs on release 2.2's RTL and on older egress files took the four-state file list of the design, which now defines ``TXB_TB_PROBES`` for the tail mark case, and the older RTL has none of the signals that those probes read::

   zero_grant_link failed on the egress of 689e94c, but not with a wrong byte of queue 70
   tb/txb_tb_walk_cases.svh:483: error: lookup1_void is not declared in the scope that the path reaches

The make file now leaves the define out of those runs (commit ``1167eae``, which changes ``mk/sim.mk`` and documents only). With that commit checked out on the same build, ``make -k checks-release`` passed whole, with 40 bad inputs failing as they must, among them all eleven runs of ``sim-before-fix`` on their older RTL. Because the checks did not pass within the one clean run, release 2.3 is not signed off, and ``signoff/pending`` holds that item.

Release bars
------------

``signoff run --release`` then ran on the same build at each level (``-j 8``), each with its own output folder::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS upper_bank: 30 passed; not applicable: rebuilt, levels, goals, faults      (298 s)
   PASS  record       44 of 44 items passed, 0 s
   SIGNOFF PASS txb: 32 passed; not applicable: rebuilt, faults                            (2,214 s)

Both passed, the record check included, which compares the run with the renewed ``runs/signoff.csv``. The top's bar ran beside other jobs on the machine, which made it slower than release 2.2's (1,435 s).

What failed on the way
----------------------

Two release builds were stopped or failed before this one, and their findings went into this commit.

* The first, of commit ``649ddb4``, gave SIGNOFF PASS at both levels (``txb`` 31 checks, DRC 2,562 s), and its project checks stopped at ``check-scan-fault``: ``scan shift on scan_gates_without_test_enable.sed: passed on a bad input``. That copy ties the scan enable of every clock gate low. Synthesis now infers no clock gate in the top, because the eight that release 2.2 had were on ingress registers whose enables the mended release walk changed, and the one gate left, the upper bank's, is held open by ``test_mode``, so its scan enable does nothing in shift. The copy now ties each gate's enable low as well (``scan_gates_held_closed.sed``), and the shift check fails on it as it must (``ERROR: chain 5 shift 281: scan_out 0, expected 1``). Every other project check then passed on that build with ``make -k checks-release``.
* The second, of commit ``1a819f0``, was stopped in its flow, because the tail mark case of the bench read signals inside the design, which the sign-off bench may not (``fail bench/inside: 16 places where the bench reaches inside the design``, seen in a run of ``--only lock,design,bench,coverage,mutants``). Those probes now stand under ``TXB_TB_PROBES``, which only the project's own simulations define, and the case judges its data without them.

The planted fault of the tail lookup (``sim-fault-tail-lookup``) held a lookup for one cycle, which the mended egress absorbs, so the copy passed the rotations. It now holds the lookup until the grant's transmit update would be written, as the fault it stands for did.

Before and after
----------------

Release 2.2's figures are from its release run (*Release 2.2*). Slack in ns, the worst over the modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (``10a0e2a``)
     - Release 2.3 (``efbbfe8``)
   * - Setup slack ``txb``, slow / typical / fast
     - +1.011 / +2.469 / +3.151
     - +1.007 / +2.515 / +3.168
   * - Hold slack ``txb``, slow / typical / fast
     - +0.318 / +0.184 / +0.094
     - +0.347 / +0.204 / +0.103
   * - Setup slack ``upper_bank``, slow / typical / fast
     - +1.276 / +1.958 / +2.337
     - +1.276 / +1.958 / +2.337
   * - Hold slack ``upper_bank``, slow / typical / fast
     - +0.371 / +0.194 / +0.093
     - +0.371 / +0.194 / +0.093
   * - Flat timing of both levels, setup / hold
     - +0.769 / +0.055
     - +0.812 / +0.069
   * - SRAM clock advance, slow / fast (at least 1.0 / 0.45)
     - 1.300 / 0.536
     - 1.300 / 0.536
   * - Power, ``txb`` / ``upper_bank``
     - 180.18 / 93.48 mW over the whole run
     - 233.17 / 94.16 mW over the full-rate window
   * - Static IR drop summed over the levels, VDD / VDD_SW / VSS
     - 0.55% / 0.30% / 1.04%
     - 0.94% / 0.30% / 1.17%
   * - Current density, worst share of the DC limit
     - 0.40
     - 0.48 (VDD, Metal1 pin of a cell)
   * - Decap, ``txb``
     - 141,338 cells, 6,690.5 pF
     - 140,102 cells, 6,629.3 pF
   * - Droop estimate, worst tile, VDD / VDD_SW
     - 210.9 / 793.4 mV
     - 454.3 / 799.3 mV
   * - Density of the top with fill, Activ / Metal1 to Metal5
     - 39.81% / 37.7% to 39.7%
     - 39.79% / 37.6% to 39.7%
   * - DRC with density, LVS
     - 0, clean
     - 0, clean
   * - Global route of the top, gcell edges short / over the adjusted capacity
     - 0 / 16
     - 0 / 43
   * - Setup cost of the fill, slow corner (flow's Liberty)
     - 0.083 ns, leaving +0.580 ns
     - 0.038 ns, leaving +0.629 ns
   * - Standard cells at placement / on the final layout, both levels
     - 35,099 / 36,961
     - 36,272 / 38,244
   * - Clock gates inferred in the top
     - 8 (44 flops)
     - 0
   * - Scan chains of the top, clk_core / clk_reg
     - 1,392 x 3 and 1,390 / 85
     - 1,418 x 3 and 1,415 / 87
   * - Mutants over all modules / control
     - 27 of 30 / 15 of 20
     - 27 of 30 / 16 of 20
   * - Coverage, lines / branches
     - 98.8% / 97.8%
     - 98.8% / 97.6%
   * - ``ID``
     - 0x54584204
     - 0x54584205

Sign-off's worst setup path of the top is now an ingress input, ``s_axis_tkeep[1]`` to the SDU byte count (``u_ingress.sdu_bytes_q[15]``), and flat timing's worst runs from the queue manager's link registers into the egress's entry register (``write_link_block_q`` to ``current_info_q``). The power and drop rise because the window leaves out the quiet parts of the run, and the lower bank's macros draw 89.5 mW in it. Half of every macro's power is the double charge of its BIST pins, which the IR-drop record states as margin. Global route has 43 edges over the adjusted capacity with none short, and detailed routing ended with no violation in the top.

Checksums
---------

The partition's filled GDS equals release 2.2's byte for byte, since its RTL and flow did not change. The top's differs by its RTL, and it equals the GDS of the first release build (``649ddb4``) and of an integration build made before it. The digests with dates cleared (``build/txb/handoff/checksums.txt``) are:

.. code-block:: text

   ddeb9496be3145546a401dc5a9403748f901b8935f6ae843fb80769024b2cedc  build/upper_bank/6_filled.gds  (783882 records, dates cleared)
   29d07d27b452a5eeb3582a81749a30e86f63e39cca9961df4d8c812ab656fb9c  build/txb/6_filled.gds  (10312061 records, dates cleared)

The layout picture ``runs/txb_route.png`` was drawn from this run's build by ``make picture-route``.

CI's equivalence
----------------

A local CI run on a clean clone of the head after the release failed in ``make equivalence``, which compares the flow's placed netlist with the RTL: the comparison ended INCONCLUSIVE after 1,471 s of its 1,800 s budget, with no relation found for the egress's packer registers (``out_data_q``, ``residue_q``, ``flush_q``, ``flush_queue_q`` and their flags) and no run that tells the designs apart. Runs of the same job with other settings (registers that no reset sets coupled or chosen after the reset, an x of the RTL taken as a don't-care, the synthesis stages given the partition's box) had not decided after 360 to 1,140 s and were stopped. The comparison of the same placed netlist with the synthesized netlist decided EQUIVALENT in a few seconds, and NOT-EQUIVALENT on a copy with one NAND2 made a NOR2. CI now runs that comparison (``make equivalence-netlist``), and the synthesized netlist is held to the RTL by sign-off's ``rtl`` check, which passed in this release run. ``make equivalence`` stays as it was and is listed as open.

Not checked
-----------

Dynamic IR drop with a package model, the late synchronizer model on the final netlists, and ``make model-two-updates`` on the tail mark were not run. The Verilator runs of ``make sim`` and ``make model-check`` ran on the release commit's bench, outside the sign-off run (*Release 2.3*, README).
