Release 2.0
===========

Release 2.0 is commit ``ad92715``: new RTL with an idle-free queue switch in any order of queues, beside commands and for a requester that keeps ``rd_req_valid`` high, the two-ring free list and the closing of the ports for BIST, taken through the whole flow at both levels inside release 1.3's boundary. It was built from a fresh clone of that commit, with ``build/`` linked to an empty folder, by one command::

   make signoff THREADS=8 CPU_SET=4-11 SIGNOFF_FLAGS=--record

The run took 50 min 6 s (3,006 s) and ended with exit 0. It built both levels from the RTL to their filled GDS and hand-off views (223 s), rebuilt release 1.3 from its commit for the boundary (213 s), signed off ``upper_bank`` (261 s) and then ``txb`` (2,008 s, of which DRC with density 2,002 s and LVS 865 s ran side by side with the rest), and ran the project's own checks (298 s). No metal-only stage is part of release 2.0. ``CPU_SET`` only moved the run off four cores that a simulation still held.

Both levels gave SIGNOFF PASS with ``signoff/pending`` empty, every project check passed, and the release bars passed at both levels afterwards (below). Release 2.0 is signed off.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS upper_bank: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   PASS  mutants      2 of 2 items passed, 959 s
   SIGNOFF PASS txb: 31 passed; not applicable: rebuilt, faults, record

At the top, ``frozen`` held the ports, pins, pin order and outline to release 1.3's final DEF (4 of 4), ``slack`` passed in every mode and corner (66 of 66), ``drc`` with density found no marker (3 of 3), ``lvs`` passed with the partition taken from its own run (13 of 13), and ``bench``, ``gatesim`` and ``coverage`` passed on the RTL and the final netlists (lines 99.2%, branches 98.4%). The mutant draw over all modules caught 26 of 30 (86.7%, bar 85%) and the control draw 15 of 20 (75%, bar 70%). The survivors are 15, 16, 23 and 32, and 92, 96, 99, 102 and 105 (*Surviving mutants of release 2.0*). The record check is not applicable in a run that writes the record, which renewed ``runs/signoff.csv``.

The project's checks (``make checks-release``) all passed: supply pins of both levels against release 1.3, the four-state reset check on RTL and netlists, scan shift through six chains (1,381 flops four times on ``clk_core``, 85 on ``clk_reg``, 280 in the partition), the power cycle with VDD_SW held unknown on RTL and netlists, BIST read back through the register port (10,490 cycles) with the macros' BIST pins watched on RTL and netlists (20 macro runs, 40 BIST enable changes, at least 9 low edges before and 3 after each), flat timing in all 9 mode and corner runs, level skew with every SRAM advance met, the IR sum, utilization and pin sides, the read-back of every hand-off view, current density on both grids and the fill's timing. Every planted bad input failed as it must, mutants 15 and 16 in the BIST pin check included.

Checksums
---------

The partition's RTL did not change since commit ``f68235e``, and its filled GDS equals release 2.0's recorded one at that commit byte for byte. The top's RTL did change (the egress, the queue manager and their joining in ``txb``), so its GDS differs from the one recorded at ``f68235e``. It equals, byte for byte, the GDS of a development build of the same RTL made before the run. The digests with dates cleared (``build/txb/handoff/checksums.txt``) and the raw checksums are:

.. code-block:: text

   5bdbbcc0aea4482bd6446b61f9b7777f8e35c43e997ee3ebb3c9879545a28741  build/upper_bank/6_filled.gds  (795367 records, dates cleared)
   04efdbab95233eddd532d7453351e4d30d83939a87edf90220ecfe2eb5b23adf  build/txb/6_filled.gds  (10302176 records, dates cleared)
   04efdbab95233eddd532d7453351e4d30d83939a87edf90220ecfe2eb5b23adf  build/txb/handoff/txb.gds (raw)
   5bdbbcc0aea4482bd6446b61f9b7777f8e35c43e997ee3ebb3c9879545a28741  build/upper_bank/6_filled.gds (raw)

The layout picture ``runs/txb_route.png`` was drawn from this run's build by ``make picture-route``.

Before and after
----------------

Release 1.3's figures are from its release run (*Release 1.3*), the two columns of release 2.0 from the run at ``f68235e`` and from the run above. Slack in ns at the slow corner for setup and the worst corner for hold, over every mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ``f68235e``
     - Release 2.0 (``ad92715``)
   * - Setup slack, ``txb`` / ``upper_bank``
     - +1.107 / +1.239
     - +0.927 / +1.239
     - +1.171 / +1.239
   * - Hold slack, ``txb`` / ``upper_bank``
     - +0.096 / +0.123
     - +0.086 / +0.123
     - +0.109 / +0.123
   * - Flat timing of both levels, setup / hold
     - +0.884 / +0.052
     - +0.718 / +0.029
     - +1.006 / +0.070
   * - SRAM clock advance, slow / fast (at least 1.0 / 0.45)
     - 1.312 / 0.541
     - 1.312 / 0.541
     - 1.312 / 0.541
   * - Clock skew and mean insertion at the top (sign-off, slow)
     - not recorded
     - 0.332 ns, 2.52 ns
     - 0.240 ns, 2.52 ns
   * - Power at the workload, ``txb``
     - 177.58 mW
     - 179.82 mW
     - 180.72 mW
   * - Synthesized cells, ``txb``
     - 22,563
     - 25,662
     - 26,315
   * - Standard-cell area, ``txb``
     - 561,276 um2
     - 609,954 um2
     - 620,149 um2
   * - Cells at detailed placement, both levels (spare cells left out)
     - not recorded
     - 31,906
     - 32,506
   * - Cells on the final layout, both levels
     - 32,888
     - 36,176
     - 36,815
   * - Utilization of the final layout
     - 55.2%
     - 56.1%
     - 56.3%
   * - Wire length, ``txb``
     - 2,983,000 um
     - 3,116,546 um
     - 3,147,519 um
   * - Static IR drop summed over the levels, VDD / VDD_SW / VSS
     - 0.54% / 0.29% / 1.06%
     - 0.55% / 0.29% / 1.07%
     - 0.56% / 0.29% / 1.07%
   * - Density of the top with fill, Activ / Metal1 to Metal5 / TopMetal1 / TopMetal2
     - 35.90% / 38.3% to 40.0% / 49.1% / 57.8%
     - 36.00% / 37.8% to 40.0% / 49.3% / 58.0%
     - 36.03% / 37.7% to 39.9% / 49.3% / 58.0%
   * - Setup cost of the fill, slow corner (flow's Liberty)
     - 0.132 ns
     - 0.136 ns
     - 0.342 ns
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - Scan chains
     - 1,266 to 1,269 (4), 85, 280
     - 1,373 (4), 85, 280
     - 1,381 (4), 85, 280
   * - Least request lead of an idle-free queue switch (bench)
     - not stated
     - 14 edges promised, a held request 9 edges ahead idled once
     - 9 edges, met by every held request
   * - Queue switch idle cycles (bench)
     - 0 under release 1.3's conditions, 4 after short grants
     - 0 in any order of queues and beside acknowledges and size queries, 0 after a rewind, 3 after short grants
     - as at ``f68235e``, and 0 over every back-to-back pair of 4- and 5-beat grants
   * - ``s_axis_tready`` low at a drain's start
     - 243 cycles
     - 0 cycles
     - 0 cycles
   * - Acknowledge walk, 100 blocks beside full-rate rotations
     - not measured
     - 214 cycles
     - 214 cycles
   * - Mutants caught, all modules / control
     - 26 of 30 / 17 of 20
     - 25 of 30 / 15 of 20
     - 26 of 30 / 15 of 20

The top's setup slack rose by 0.24 ns over the run at ``f68235e``. Its worst path at sign-off now runs from ``cmd_queue[2]`` to ``u_queue_manager.command_reach_q``, and the path to the next-pointer RAM's ``B_MEN`` that was worst before keeps +0.91 ns in the flat timing on the flow's Liberty. With the fill taken as ground, the flow's Liberty gives +0.568 ns at the slow corner, on a path from the BIST engine's phase register, so the fill costs 0.342 ns there, against 0.136 ns at ``f68235e`` on the ``B_MEN`` path. The two runs place different netlists, and the nets of that path pass through denser fill.

What failed on the way
----------------------

* The run at commit ``f68235e``, made in the same way (``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, 47 min 47 s, exit 0), passed every check at both levels but one: the mutant draw over all modules of ``txb`` caught 25 of 30, one short of its bar, and the item stood in ``signoff/pending``. ``signoff run --release`` then passed at ``upper_bank`` and failed at ``txb`` on that item alone. Survivor 8 changes ``s_axis_tready`` at a drain's start and the fate of an SDU offered while a block is freed, which no run reached because the bench failed itself whenever an SDU needed a block within 16 cycles of a response. The interface now gives the edge from which a freed block serves a beat (the fifth after the response) and ``s_axis_tready`` at every edge of a drain's start, the bench decides every SDU's fate by that rule, and the case ``drain_last_block`` catches mutant 8 (*Surviving mutants of release 2.0*).
* The promise of an idle-free queue switch asked for a request lead of 14 edges, which a requester that keeps ``rd_req_valid`` high does not always give: the second request of a burst is accepted 9 edges before the last beat of a 4-beat grant ahead. The sweep ``request_leads`` (leads 1 to 18, rotations of two and three queues, grants of 4 to 8 beats from every word of a block, acknowledges and size queries running) found a held request accepted 9 edges ahead that cost one idle cycle. Two delays of the RTL added to the block crossing of a word-3 cursor: the lookup waited a cycle for its queue's transmit update, which the plan says it must not, and an acknowledge's last pass took the next-pointer read port from the waiting grant's entry read, where commands must take only what the egress leaves. The lookup now takes its position from the waiting transmit update, and the last pass waits while the egress has a read waiting, unless it is overdue. The least lead is 9 edges, with no idle cycle over 1,107 pairs at 9 or more and 529 held requests, and the interface now states 9 (row H5 of *Design review*). The pipeline model took the new lookup rule and found no error with two grants held (19,778,474 states) or three (67,797,610 states, 888 s, *Protocol models*).
* The transcript model learned of a drain only from ``STATUS`` or ``pwr_sw_en``, after the SDUs of the race, and ``make model-check`` rejected the power and ``drain_last_block`` transcripts. The bench now prints the ``clk_reg`` edge that starts each register write, and the model starts the drain at the edge that the interface gives.
* The macros' BIST pin rules were checked by no kept run, since a monitor in the Verilator build of the bench had reported the free list's BIST enables low. The cause was the bench as Verilator built it: the line that arms the monitors was dropped from the built model, so no monitor was armed, and the free list only showed first. The monitor is now part of ``make check-bist`` in the four-state simulator on the RTL and on the final netlists (*Macro BIST pin check*).

Release bars
------------

``--release`` and ``--record`` cannot share a run, so the release bars were applied afterwards on the same build, one level at a time, with ``-j 8`` on the same eight cores. Both passed, the renewed record included.

.. code-block:: text

   signoff run signoff/upper_bank.toml --release -j 8 --out ...   362 s
   PASS  mutants      2 of 2 items passed, 152 s
   PASS  record       17 of 17 items passed
   SIGNOFF PASS upper_bank: 30 passed; not applicable: rebuilt, levels, goals, faults
   signoff run signoff/txb.toml --release -j 8 --out ...          1,305 s
   PASS  mutants      2 of 2 items passed, 1048 s
           all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 1298 s
   PASS  record       33 of 33 items passed
   SIGNOFF PASS txb: 32 passed; not applicable: rebuilt, faults

What was not run
----------------

``make test`` (every run of ``make sim`` and ``make sim-upper``, and ``make model-check``) passed on the release's RTL and bench in a development build, not in the release run. The three models of ``make model`` and ``make model-three-grants`` were run on the release's model files outside the run. A lookup still waits for its queue's transmit update when the grant ahead of it in that queue ended at the end of its tail block, and the request lead sweep, which keeps a spare block in every queue, does not reach that case. Dynamic IR drop was not analysed. The latency of a register write in silicon, one edge more than in simulation at most, was not tested.
