Floorplan check on the final layouts
====================================

``make check-floorplan`` holds the placed design and the flow's settings to the floorplan and scan targets. Given a final DEF, it stopped at the NONDEFAULTRULES section, so the clock tree, repair buffers, spare, antenna, decap and filler cells and the routed wires were never held to those targets. The DEF reader of ``scripts/check_floorplan.py`` now parses every statement of every section that a final layout holds (VIAS, NONDEFAULTRULES, REGIONS, COMPONENTS, PINS, BLOCKAGES, FILLS, SPECIALNETS, NETS, GROUPS and PROPERTYDEFINITIONS). It stops with the file's line number on any statement, option or wire that it does not parse, on an unknown section and on a missing one. With ``--final`` it also requires VIAS and NONDEFAULTRULES and adds these checks on each level:

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - filler and decap cells
     - either count is zero
   * - placement
     - a cell is unplaced
   * - routing
     - a net with two or more pins has no wire
   * - wire rules
     - a net names a non-default rule that the DEF does not define
   * - supply wires
     - no supply net carries a wire

Both modes now also fail on a cell whose master has no LEF and on a wire that names a via defined in neither the DEF nor the LEF.

Run
---

You can run it on release 2.1's final layouts by copying ``txb/6_final.def``, ``upper_bank/6_final.def``, both ``synth/*.v`` and ``upper_bank/views/upper_bank.lef`` from that build into your build folder::

    make check-floorplan-final check-floorplan-final-fail THREADS=3 CPU_SET=12-14

All 174 checks passed in 10 s. Some of the lines::

    Reading build/txb/6_final.def and build/upper_bank/6_final.def
    pass  band between the banks 90.9 um, at least 70.0
    pass  placed utilization 56.4 %, at most 65 %
    pass  txb: every flop is a scan flop (0 plain, 72 spare flops aside)
    pass  chain 0 holds 1392 flops
    pass  txb: clock gates take a test enable (0 of 9 do not)
    pass  txb: 151364 filler cells
    pass  txb: 15128 decap cells
    pass  txb: every net with two or more pins is routed (0 not)
    pass  txb: 15 nets on 2 non-default rules, all defined (none missing)
    pass  upper_bank: 6669 decap cells
    check_floorplan: all checks passed

The first run on the final layouts failed the scan trace, with 5,566 of the top's scan flops off every chain, chains 0 to 3 ending nowhere and the partition's chain clocked by an unknown source. Three changes after placement caused it. The clock advance puts delay cells (``sg13g2_dlygate4sd3_1``) into the register clock. Timing repair moved the scan input of ``u_queue_manager.sdu_bytes_q[7]`` behind two inverters (``_23331_``, which also drives logic, and ``rebuffer11724``) and put a delay cell (``sg13g2_dlygate4sd1_1``) and inverter pairs into the ``scan_en`` tree, so that 85 flops of chain 4 and all 9 clock gates of the top lost their test enable. The spares stage adds plain flops (``spare_N_flop_M``). The trace now passes delay cells, counts inverters and accepts a scan input only behind an even number of them, and it counts spare flops apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed layout (``5_place``)
     - Final layout (``6_final``)
   * - Checks passed
     - 162 of 162
     - 174 of 174
   * - Cell utilization of the core, fill and decap aside
     - 55.8%
     - 56.4%
   * - Scan flops on chains 0 to 4 of ``txb``
     - 1,392 / 1,392 / 1,392 / 1,390 / 85
     - 1,392 / 1,392 / 1,392 / 1,390 / 85
   * - Spare flops set apart, ``txb`` / ``upper_bank``
     - none
     - 72 / 2
   * - Filler and decap cells, ``txb``
     - none
     - 151,364 and 15,128
   * - Filler and decap cells, ``upper_bank``
     - none
     - 5,629 and 6,669

Faults
------

``make check-floorplan-final-fail`` runs the check on four copies of the partition's final layout, each changed by one file of ``tests/cases/``, and passes only when each run fails with its message::

    fails as it must: check_floorplan: build/checks/floorplan_final/rule.def:278: non-default rule not understood: - CTS_NDR_0
    fails as it must: check_floorplan: build/checks/floorplan_final/no_rules.def: missing NONDEFAULTRULES
    fails as it must: check_floorplan: build/checks/floorplan_final/fills.def:67163: fill not understood: - LAYER Metal2 RECT ( 1000 1000 )
    fails as it must: FAIL  no cell in a macro keep-out (1 found)

The last copy moves ``decap_1`` onto the origin of ``u_bank.u_slice0.u_macro``. It has to change when the floorplan moves that SRAM.

Not run
-------

The flow was not run on this branch. ``make check-floorplan`` ran on release 2.1's placed layouts, with ``make -o`` on both ``5_place.odb`` so that make did not rebuild them, and passed as before. ``make check-floorplan-fail`` still fails on its bad case with the same 46 failures. The filled layouts (``6_filled.def``) pass as well, run by hand. ``make checks-release``, which now holds both new targets, was not run as a whole.
