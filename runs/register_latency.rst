Register access latency
=======================

A register access crosses into ``clk_core`` through the request ``sync_cell`` of the register port and takes effect at edge 4 in simulation. In silicon the first flip-flop can resolve one edge late, and the access then takes effect at edge 5 (*Transmit buffer interface*, Register port). Until this run the bench had only seen edge 4, and its rules for a drain's start, the rise of ``pwr_sw_en``, the close of the data ports at ``BIST_START`` and the dips of ``pwr_good`` were all counted from edge 4.

Synchronizer model
------------------

``tb/sync_cell_late.sv`` is a module ``sync_cell`` with the ports of the RTL's. It keeps a third flip-flop and hands a change on from it instead of the second, so that the change reaches ``q`` one edge later. ``+sync_latency=late`` delays every change. ``+sync_latency=random`` draws each change with a chance of one half from ``+sync_seed`` and the instance's name, so a run repeats exactly. A change that follows a late one by one edge is also delayed, which keeps the order of changes and never shortens or loses a level. The model draws its next two changes ahead (``next_late`` and ``following_late``) and counts the changes that took the extra edge. It stands in for all three synchronizers: the request and the acknowledge of the register port and ``pwr_good`` in the power controller.

The file list of ``make sim-sync-late`` takes the model in place of ``rtl/sync_cell.sv`` and defines ``SYNC_CELL_LATE``. Only under that define does the bench read the model, so the Verilator bench and the sign-off bench build as before (the design check still reports ``0 places where the bench reaches inside the design``).

Bench rules
-----------

Each rule that counts from a write's edge now adds the extra edge that the request synchronizer has drawn for that access. The bench reads the draw after it aligns the access and before the access starts.

.. list-table::
   :header-rows: 1

   * - Rule
     - Case
     - At the extra edge
   * - ``pwr_sw_en`` rises 5 edges after the start of a ``POWER_UP`` write
     - ``drain_last_block``
     - 6 edges
   * - Drain start, last block served up to D+1
     - ``drain_last_block``
     - D one edge later, and the acknowledge one edge later, so each point keeps its offset
   * - Switch rise that times a sweep (calibrated from a first ``POWER_UP``)
     - ``power`` (SDUs beside a power-down, loss during a drain), ``bist_window``, ``bist_after_drop``
     - calibration taken as if at edge 4, and each later write adds its own edge
   * - Ready low in the cycle after ``BIST_START`` takes effect
     - ``bist_window``
     - one edge later
   * - Dip of ``pwr_good`` against a ``STATUS`` read or clearing write
     - ``power`` (``SUPPLY_LOST`` beside a clearing write)
     - dip moved by the access's edge, less the late fall of synchronized ``pwr_good``, and a dip that a late rise stretches to two cycles counts as seen in both
   * - ``REGSTART`` line, drain start in the transcript model
     - every run with the model
     - ``extra=1`` on the line, drain one edge later

With the model the bench also checks every access at the register file's strobe (``access_valid``). It must come at exactly edge 4 after the ``clk_reg`` edge that raises the request level, or edge 5 when the access was drawn late, else ``register access took effect at clk_core edge N after its start, expected edge M``. At the end the bench prints ``FIGURE sync_late_changes``, ``sync_late_accesses`` and ``sync_timed_accesses``, and fails a late or random run in which no change took the extra edge, or a run that asks for the model without it.

Commands
--------

::

   make sim-sync-late THREADS=2          # 12 runs late, then at random with seeds 1 and 2
   make sim-sync-late-fault THREADS=2    # drain_last_block late with the rules at edge 4, must fail
   make sim-four-state THREADS=2         # 28 runs, normal synchronizer
   make sim THREADS=2                    # Verilator, 28 runs

All ran on two cores (``taskset -c 10-11``). ``make sim-sync-late`` took 73 s wall, the three sets of 12 runs 20.8 s, 17.1 s and 20.2 s, while a Verilator build shared the cores. Each transcript is checked by the reference model at the latency that its ``REGSTART`` lines give.

Results
-------

.. list-table:: Runs of ``make sim-sync-late``, changes and accesses that took the extra edge
   :header-rows: 1

   * - Run
     - Late: changes
     - Late: accesses
     - Seed 1: changes
     - Seed 1: accesses late of timed
     - Seed 2: changes
     - Seed 2: accesses late of timed
   * - ``power``
     - 5826
     - 1391
     - 3158
     - 749 of 1538
     - 3153
     - 745 of 1536
   * - ``bist``
     - 12368
     - 3077
     - 7116
     - 1736 of 3619
     - 7118
     - 1743 of 3613
   * - ``drain_ready``
     - 324
     - 79
     - 203
     - 43 of 92
     - 183
     - 51 of 94
   * - ``drain_last_block``
     - 642
     - 156
     - 359
     - 87 of 171
     - 343
     - 92 of 174
   * - ``reseed_acknowledge``
     - 88
     - 21
     - 56
     - 13 of 22
     - 48
     - 12 of 22
   * - ``reseed_lower``
     - 92
     - 22
     - 58
     - 14 of 23
     - 48
     - 12 of 23
   * - ``bist_window``
     - 1256
     - 303
     - 710
     - 158 of 350
     - 689
     - 173 of 352
   * - ``bist_after_drop``
     - 5592
     - 1395
     - 3206
     - 772 of 1642
     - 3219
     - 815 of 1639
   * - ``resets``
     - 233
     - 55
     - 128
     - 30 of 55
     - 103
     - 27 of 55
   * - ``access_reset``
     - 1235
     - 276
     - 613
     - 125 of 275
     - 597
     - 136 of 279
   * - ``commands``
     - 1258
     - 314
     - 620
     - 153 of 314
     - 598
     - 151 of 314
   * - ``random:1``
     - 50
     - 12
     - 31
     - 7 of 12
     - 25
     - 7 of 12

All 36 runs passed and the model agreed with all 36 transcripts. In the late runs every timed access took edge 5. The sweep of ``drain_last_block`` gave the same ``s_axis_tready`` patterns at edge 5 as at edge 4, for example::

   [3114] drain 2 edges after the response: s_axis_tready HHHHLLH from edge -1, first beat at edge 5, SDU dropped and counted
   [12634] drain 3 edges after the response: s_axis_tready HHHHLLLH from edge -1, first beat at edge 6, SDU dropped and counted

Outside the target, all 28 runs of ``TXB_RUNS`` passed late and at random (``+sync_seed=3``) in the four-state simulator, and the model agreed with all 56 transcripts.

With the design's own synchronizer the bench is unchanged in effect. ``make sim-four-state`` passed all 28 runs in 24.3 s. ``make sim`` built the bench in Verilator in 21 min 30 s on two cores and passed all 28 runs in 8.5 s, and ``make model-check`` then agreed with all 28 transcripts and rejected the 9 planted ones with their own messages. ``signoff run signoff/txb.toml --only lock,design,bench`` passed its design check (14 of 14, ``0 places where the bench reaches inside the design``) and its bench (16 of 16 items, 102 s), and was not run further.

.. list-table:: Runs of the register-timing set before and after the rules followed the latency (seed 1 for random)
   :header-rows: 1

   * - Run
     - Late, before
     - Late, after
     - Random, before
     - Random, after
   * - ``power``
     - 60 errors
     - pass
     - 17 errors
     - pass
   * - ``drain_last_block``
     - 60 errors
     - pass
     - 57 errors
     - pass
   * - ``bist``
     - pass
     - pass
     - 6 errors
     - pass
   * - ``bist_window``
     - pass
     - pass
     - 4 errors
     - pass
   * - the other 8
     - pass
     - pass
     - pass
     - pass

Before, the late runs failed on ``pwr_sw_en rose 6 edges after the clk_reg edge that started the POWER_UP write, expected 5`` and on the ``s_axis_tready`` table of the drain's start. The random runs also failed where a calibrating write and a later write drew different edges (``a POWER_UP write raised pwr_sw_en after 15 cycles, the first after 16``, ``ready high in the cycle after BIST_START took effect``). ``bist``, ``bist_window`` and ``bist_after_drop`` passed late before, because they calibrate from a write of the same run, which was late as well. The transcript model rejected the late ``drain_last_block`` transcript (``response op, queue, bytes, blocks, error (1, 243, 64, 1, 0), expected (1, 243, 0, 0, 0)``) until it took the extra edge from the ``REGSTART`` line.

No case failed at edge 5, so no fault of the design or of the interface's rule was found.

Bad input
---------

``make sim-sync-late-fault`` runs ``drain_last_block`` late with ``+sync_rule=edge4``, which holds every rule at edge 4. It failed as it must::

   drain_last_block fails as it must: ERROR at cycle 1459 (14163.3 ns): pwr_sw_en rose 6 edges after the clk_reg edge that started the POWER_UP write, expected 5
   drain_last_block fails as it must: ERROR at cycle 1333 (12948.3 ns): register access took effect at clk_core edge 5 after its start, expected edge 4

``make sim-sync-late SYNC_RULE=edge4`` fails every one of the 12 late runs on the strobe check. Only ``power`` and ``drain_last_block`` also fail on a case rule there (62 and 60 errors), for the reason above. The transcript model, given ``extra=0`` on those lines, rejected that ``drain_last_block`` transcript as well (``overflow counter 58, expected 59 to 59``).

Acknowledge timing
------------------

*Transmit buffer interface*, Register port, now gives the access time in ``clk_reg`` edges in place of about 10 cycles. Counted from the edge that starts the access, ``reg_ack`` is first sampled high at edge 4, because the core's acknowledge rises at ``clk_core`` edge 4, at most 38.84 ns after the start and so before ``clk_reg`` edge 1. In silicon each crossing can take one edge more, which gives edges 4 to 6. The port can start the next access 3 edges after the edge that sampled ``reg_ack`` high, or 4 in silicon. With ``reg_req`` low for a single cycle between accesses, ``reg_ack`` therefore comes 5 edges after ``reg_req`` is first seen high, and at most 8 in silicon.

The bench times every access that follows an acknowledged access with no reset of either domain between. It takes the start as the later of the first edge that samples ``reg_req`` high and the port's return, and fails with ``reg_ack first sampled high N clk_reg edges after reg_req, expected A to B``. The design's synchronizer must give exactly the simulation figures and the model must stay within the silicon figures. The first access after a reset is not timed, because the port first waits to see the end of that reset. The bench's own accesses leave ``reg_req`` low long enough for the port to return, so ``resets`` now also makes four write and read pairs of ``SCRATCH`` back to back, which wait for it. They are kept out of ``workload``, whose cycle count is a recorded sign-off figure (3852).

.. list-table:: Edges from the first edge that samples ``reg_req`` high to the first that samples ``reg_ack`` high
   :header-rows: 1

   * - Runs
     - Accesses timed
     - 4
     - 5
     - 6
     - 7
     - 8
   * - ``make sim-four-state``, 32 runs
     - 9,695
     - 9,688
     - 7
     - 0
     - 0
     - 0
   * - ``make sim``, 32 runs
     - 9,695
     - 9,688
     - 7
     - 0
     - 0
     - 0
   * - sign-off ``gatesim``, 12 runs from 4 starts on the synthesis netlist
     - 26,464
     - 26,436
     - 28
     - 0
     - 0
     - 0
   * - the same on the final netlist
     - 26,464
     - 26,436
     - 28
     - 0
     - 0
     - 0
   * - ``make sim-sync-late``, 12 runs late
     - 6,890
     - 0
     - 63
     - 1,031
     - 5,789
     - 7
   * - the same runs at random, seed 1
     - 7,910
     - 1,236
     - 3,274
     - 2,698
     - 700
     - 2
   * - the same runs at random, seed 2
     - 7,902
     - 1,276
     - 3,194
     - 2,728
     - 704
     - 0

With the design's synchronizer every access took 4 edges, and the 7 back-to-back accesses of ``resets`` 5, on the RTL and on both netlists. In the late runs most accesses took 7 edges, because the bench raises ``reg_req`` at the third edge after the last ``reg_ack`` and the late return holds the start one edge, and the back-to-back accesses took 8. The 63 accesses of 5 edges found the port idle, and their late ``clk_core`` edge 5 still came before ``clk_reg`` edge 1. No access broke the rule in any run.

``make sim-reg-ack-fault`` runs ``resets`` with ``+reg_ack_rule=tight``, which allows one edge less at the latest ``reg_ack``, once with the design's synchronizer and once with every change late. Both failed as they must::

   resets fails as it must, 56 times: ERROR at cycle 336 (3263.3 ns): reg_ack first sampled high 4 clk_reg edges after reg_req, expected 4 to 3
   resets fails as it must, 50 times: ERROR at cycle 357 (3463.3 ns): reg_ack first sampled high 7 clk_reg edges after reg_req, expected 4 to 6

The target is part of ``make checks-release``.

``make sim`` built the bench in Verilator in 1,308 s on four cores and passed all 32 runs in 8.7 s, and ``make model-check`` agreed with all 32 transcripts and rejected the 9 planted ones. Sign-off was run in parts, each in a folder of its own::

   signoff run signoff/txb.toml --only lock,design,bench,gatesim --out DIR -j 4
   signoff run signoff/txb.toml --only lock,design,bench,mutants --out DIR -j 4

On commit ``a048bb9`` the first gave ``PASS bench 16 of 16 items`` (254 s) and ``PASS gatesim 24 of 24 items`` (294 s), after ``make build/txb/6_filled.def`` had built the final layout that ``gatesim`` reads, and ``bench_cycles`` stayed at 3852. The second gave ``PASS mutants``, with 27 of 30 mutants caught over all modules and 15 of 20 in control logic. Neither is a whole sign-off.

Final netlist
-------------

The late model cannot stand in for ``sync_cell`` on the top's final netlist. It was built from commit ``a048bb9`` with ``make build/txb/6_final.v`` (both levels, ``THREADS=4``). ``build/txb/6_final.v``, like the synthesis netlist ``build/txb/synth/txb.v`` that sign-off also simulates, holds one module, ``txb``, with the partition ``upper_bank`` and the SRAM macros as instances, and no module or instance ``sync_cell`` remains. The netlist that sign-off's ``gatesim`` writes from ``build/txb/6_filled.def`` is the same, one module with no ``sync_cell``. Synthesis flattens the hierarchy, so each synchronizer is left as two flip-flops named after the RTL registers.

.. list-table:: Synchronizer flip-flops in the top's final netlist
   :header-rows: 1

   * - RTL instance
     - Flip-flops
     - Cell
     - Stored value
   * - ``u_register_port.u_request_sync`` (reset value 1)
     - ``stage1_q$_DFF_PP1_``, ``stage2_q$_DFF_PP1_``
     - ``sg13g2_sdfrbpq_1``
     - complement, with an inverter on ``D`` from ``request_level_q``
   * - ``u_register_port.u_acknowledge_sync`` (reset value 1)
     - ``stage1_q$_DFF_PN1_``, ``stage2_q$_DFF_PN1_``
     - ``sg13g2_sdfrbpq_1``
     - complement, with an inverter on ``D`` from ``ack_level_q``
   * - ``u_power_control.u_pwr_good_sync``
     - ``stage1_q$_DFF_PP0_``, ``stage2_q$_DFF_PP0_``
     - ``sg13g2_sdfrbpq_1``
     - true

Synthesis maps these registers to a reset flip-flop (``sg13g2_dfrbpq_1``, which the scan swap makes ``sg13g2_sdfrbpq_1``), so the four flip-flops that reset to 1 hold the complement, and the output ``q`` is not a net of its own but enters the following gates inverted. All six are scan flip-flops stitched into the chains (``SCD`` and ``SCE`` connected). A replacement would have to be a netlist edit of six cells and their inverters, not the model standing in for a module, so ``make sim-sync-late-gate`` was not added. Keeping ``sync_cell`` as a module would need a change to synthesis that keeps that hierarchy, which was not made. The flow's equivalence check compares that netlist with the RTL register by register, so the late runs on the RTL stand for the logic around the synchronizers. It was not run here.

Not run or not checked
----------------------

The model never drops a change, while a ``pwr_good`` dip of one cycle may be missed in silicon, which the interface allows. ``tb/power_cycle_tb.sv`` (``make checks``) and the sign-off bench still run with the design's own synchronizer only. The gate-level runs were not repeated with the model, because the final netlist has no ``sync_cell`` module (see Final netlist). The ``reg_ack`` figures of silicon are bounds from the model, which never resolves later than one edge.
