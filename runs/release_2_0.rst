Release 2.0
===========

Release 2.0 is commit ``f68235e``: new RTL with an idle-free queue switch in any order of queues and beside commands, the two-ring free list and the closing of the ports for BIST, taken through the whole flow at both levels inside release 1.3's boundary. It was built from a fresh clone of that commit, with ``build/`` linked to an empty folder, by one command::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

The run took 47 min 47 s (2,867 s) and ended with exit 0. It built both levels from the RTL to their filled GDS and hand-off views (223 s), rebuilt release 1.3 from its commit for the boundary (231 s), signed off ``upper_bank`` (325 s) and then ``txb`` (1,831 s, of which DRC with density 1,825 s and LVS 816 s ran side by side with the rest), and ran the project's own checks (255 s). No metal-only stage is part of release 2.0.

Release 2.0 is not signed off. Every check passed at both levels but one: the mutant draw over all modules of ``txb`` catches 25 of 30 (83.3%), where the bar is 85%. The five survivors cannot be seen at the ports (*Surviving mutants of release 2.0*), and the item stays in ``signoff/pending`` with that cause. Release 1.3 stays the signed-off release.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS upper_bank: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   OPEN  mutants      1 of 2 items passed, 906 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF OPEN txb (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

At the top, ``frozen`` held the ports, pins, pin order and outline to release 1.3's final DEF (4 of 4), ``slack`` passed in every mode and corner (66 of 66), ``drc`` with density found no marker (3 of 3), ``lvs`` passed with the partition taken from its own run (13 of 13), and ``bench``, ``gatesim`` and ``coverage`` passed on the RTL and the final netlists (lines 99.2%, branches 98.4%). The control draw of the mutants passes at 75% (15 of 20, bar 70%). The record check is not applicable in a run that writes the record, which renewed ``runs/signoff.csv``.

The project's checks (``make checks-release``) all passed: supply pins of both levels against release 1.3, the four-state reset check on RTL and netlists, scan shift through six chains (1,373 flops four times on ``clk_core``, 85 on ``clk_reg``, 280 in the partition), the power cycle with VDD_SW held unknown on RTL and netlists, BIST read back through the register port (10,490 cycles), flat timing in all 9 mode and corner runs, level skew with every SRAM advance met, the IR sum, utilization and pin sides, the read-back of every hand-off view, current density on both grids and the fill's timing. Every planted bad input failed as it must.

The release bars (``signoff run --release``) were applied afterwards on the same build: the partition passed them, and the top failed them on the same mutant item alone.

Checksums
---------

Both filled GDS are the same, byte for byte, as those of the development build of the same commit's RTL. The digests with dates cleared (``build/txb/handoff/checksums.txt``) and the raw checksums are:

.. code-block:: text

   5bdbbcc0aea4482bd6446b61f9b7777f8e35c43e997ee3ebb3c9879545a28741  build/upper_bank/6_filled.gds  (795367 records, dates cleared)
   887d6a98ba0a5f564d8e0a2d0acbb5ddc106da229c5371d408a9805761df1b40  build/txb/6_filled.gds  (10270212 records, dates cleared)
   887d6a98ba0a5f564d8e0a2d0acbb5ddc106da229c5371d408a9805761df1b40  build/txb/handoff/txb.gds (raw)
   5bdbbcc0aea4482bd6446b61f9b7777f8e35c43e997ee3ebb3c9879545a28741  build/upper_bank/6_filled.gds (raw)

The partition's RTL did not change, and its layout is release 1.3's flow result on the same pins. The layout picture ``runs/txb_route.png`` was drawn from this run's build by ``make picture-route``.

Before and after
----------------

Release 1.3's figures are from its release run (*Release 1.3*), release 2.0's from the run above. Slack in ns at the slow corner for setup and the worst corner for hold, over every mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - Setup slack, ``txb`` / ``upper_bank``
     - +1.107 / +1.239
     - +0.927 / +1.239
   * - Hold slack, ``txb`` / ``upper_bank``
     - +0.096 / +0.123
     - +0.086 / +0.123
   * - Flat timing of both levels, setup / hold
     - +0.884 / +0.052
     - +0.718 / +0.029
   * - SRAM clock advance, slow / fast (at least 1.0 / 0.45)
     - 1.312 / 0.541
     - 1.312 / 0.541
   * - Clock skew and mean insertion at the top (sign-off, slow)
     - not recorded
     - 0.332 ns, 2.52 ns
   * - Power at the workload, ``txb``
     - 177.58 mW
     - 179.82 mW
   * - Synthesized cells, ``txb``
     - 22,563
     - 25,662
   * - Standard-cell area, ``txb``
     - 561,276 um2
     - 609,954 um2
   * - Cells on the final layout, both levels
     - 32,888
     - 36,176
   * - Utilization of the final layout
     - 55.2%
     - 56.1%
   * - Wire length, ``txb``
     - 2,983,000 um
     - 3,116,546 um
   * - Static IR drop summed over the levels, VDD / VDD_SW / VSS
     - 0.54% / 0.29% / 1.06%
     - 0.55% / 0.29% / 1.07%
   * - Density of the top with fill, Activ / Metal1 to Metal5 / TopMetal1 / TopMetal2
     - 35.90% / 38.3% to 40.0% / 49.1% / 57.8%
     - 36.00% / 37.8% to 40.0% / 49.3% / 58.0%
   * - Setup cost of the fill, slow corner
     - 0.132 ns
     - 0.136 ns
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - Scan chains
     - 1,266 to 1,269 (4), 85, 280
     - 1,373 (4), 85, 280
   * - Queue switch idle cycles (bench)
     - 0 under release 1.3's conditions, 4 after short grants
     - 0 in any order of queues and beside acknowledges and size queries, 0 after a rewind, 3 after short grants
   * - ``s_axis_tready`` low at a drain's start
     - 243 cycles
     - 0 cycles
   * - Acknowledge walk, 100 blocks beside full-rate rotations
     - not measured
     - 214 cycles
   * - Mutants caught, all modules / control
     - 26 of 30 / 17 of 20
     - 25 of 30 / 15 of 20

The top's setup slack fell by 0.18 ns. Its worst path runs from the queue manager's command stage to the enable ``B_MEN`` of the next-pointer RAM (``u_queue_manager.stage2_queue_q[6]`` to ``u_queue_manager.u_next.u_macro/B_MEN``), which the new table ordering and the forwarding from the newest grant lengthen. It keeps 0.52 ns with the fill taken as ground.

What failed on the way
----------------------

Every fault below was found and fixed before the release run, and none needed a change of the layout scripts.

* The commands run failed at 25 edges for an acknowledge under back-to-back one-beat grants, where the interface allowed 24. The bound of 16 + 4n edges had been derived for grants of 4 beats or more and did not count the four pass-overs that each table pass of a command may take under one-beat grants. The interface now gives 24 + 4n edges for that case, and 4 more edges for the one pass of a rewind or size query.
* The pipeline model, brought up to the rewound-bit rule, found that the mark which followed an acknowledge's free of the cursor's block dropped the transmit update of a later grant that sends an SDU linked during the walk, so that SDU was sent twice without a rewind (row M6 of *Design review*). The testbench case ``ack_linked_during_walk`` failed on that RTL in 14 of its 278 rounds. The mark was removed from the specification and the RTL. The wait for continuing grants to start stays, and the case and the model pass.
* ``ID`` still read 0x54584202, the value of releases 1.1 to 1.3. Release 2.0 changes what an acknowledge may delete, so it reads 0x54584203.
* The project's power-cycle check acknowledged data that it had never read, which release 2.0 refuses unless the queue was rewound first, and it stopped with ``acknowledge of 1024 bytes of queue 100 answered with queue 100, 0 bytes, error 1``. The check and the supply-loss procedure of the interface now rewind each queue before they acknowledge it.
* The reference model still let any acknowledge delete unsent data, and ``make model-check`` failed in 8 of 26 runs. The model now keeps the rewound bit, and every run agrees with it. The four-state runs of ``make sim-four-state`` were all reported as failed because the simulator prints a line after the bench's verdict, and the verdict is now read from the bench's own line.
* The mutant draw over all modules caught 24 of 30. The new case ``tail_continuation`` catches one more. A monitor at the macro pins caught two more in the four-state simulator, but the sign-off bench may not reach inside the design and the Verilator build reported the free list's BIST enables low, so it was not kept. The five survivors cannot be seen at the ports.

Release bars
------------

``--release`` and ``--record`` cannot share a run, so the release bars were applied afterwards on the same build, one level at a time, with ``-j 8``.

.. code-block:: text

   signoff run signoff/txb.toml --release -j 8 --out ...          1,242 s
   PASS  record       34 of 34 items passed
   FAIL  mutants      1 of 2 items passed, 979 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF FAIL txb (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults
   signoff run signoff/upper_bank.toml --release -j 8 --out ...   327 s
   PASS  record       17 of 17 items passed
   SIGNOFF PASS upper_bank: 30 passed; not applicable: rebuilt, levels, goals, faults

The release bars admit no open item, so the pending row of the mutant draw turns into a failure at the top. Every other check of both levels passed, the renewed record included. (A first attempt at the partition's bars stopped at once on a define that only the top's configuration has, and was repeated without it.)

What was not run
----------------

The three models of ``make model`` passed within 300 s each (*Protocol models*), but the pipeline model holds two grants in that run, not three. ``make model-check`` and ``make sim`` passed on this commit's RTL in a development build, not in the release run. The request lead of the idle-free promise stays at 14 edges (row H5). Dynamic IR drop was not analysed.
