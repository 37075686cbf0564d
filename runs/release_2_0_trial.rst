Release 2.0 flow, trial on the present RTL
==========================================

Release 2.0 takes new RTL through the whole flow at both levels and keeps release 1.3's boundary. Before that RTL is ready, the flow and its sign-off were run on the present RTL, which has release 1.3's function. Both levels were built from synthesis to their filled GDS, release 1.3 was rebuilt from its commit as the reference of the boundary, each level was signed off on its own, and the project's checks ran on the results. Two runs decided something: the first found the top's pins moved, and the second, with the pins taken from release 1.3, is the trial's result.

The steps of ``make signoff`` were run one by one, with the sign-off output in a folder of its own::

   make handoff THREADS=4 CPU_SET=4-7
   make reference THREADS=4 CPU_SET=4-7
   make signoff-upper THREADS=8 CPU_SET=0-7 SIGNOFF_OUT=build/signoff_trial
   make signoff-top THREADS=8 CPU_SET=0-7 SIGNOFF_OUT=build/signoff_trial
   make checks-release THREADS=8 CPU_SET=0-7 SIGNOFF_OUT=build/signoff_trial

Each of the two ``signoff-`` targets runs ``signoff run signoff/LEVEL.toml --out build/signoff_trial/LEVEL -j 8``, the top's with the partition's report named through ``-D signoff_out``.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
   * - Flow of both levels to the filled GDS and hand-off views (``make handoff``)
     - 4
     - 348 s, of which 59 s and 203 s are the fill of the partition and of the top
   * - Release 1.3 rebuilt from commit ``a42f9b2`` (``make reference``), release 1.0 from ``824c9ba`` inside it
     - 4
     - 401 s
   * - Sign-off of ``upper_bank``
     - 8
     - 325 s, DRC 314 s of it
   * - Sign-off of ``txb``
     - 8
     - about 1,860 s, DRC 1,855 s of it and LVS 819 s beside it
   * - Project checks (``make checks-release``)
     - 8
     - 247 s

The rebuilt release 1.3 equals the release record byte for byte: the four checksums of its final DEF and filled GDS at both levels are those of the release 1.3 record.

First run: pins placed by the flow
----------------------------------

The first run placed each level's pins with the flow's pin placer, as release 1.0 did. The partition came out as release 1.3's, and its whole sign-off passed (``SIGNOFF PASS upper_bank: 30 passed``). The top did not keep its boundary. Its frozen check against release 1.3 failed::

   fail pins: 793 changes: clk_reg (was Metal2 844.22 1883.58 844.42 1884.3, is Metal2 848.06 1883.58 848.26 1884.3), ...
   fail pin_order: 777 changes: clk_reg (was top edge after reg_rdata[3], is top edge after reg_we), ...
   pass ports, pass outline

The pin placer places pins for the netlist in hand. Release 1.3's top pins were placed for release 1.0's netlist, and the present RTL differs from it by the change of release 1.1. The floorplan of each level now places every signal pin from a file with release 1.3's layer, centre and size of each pin, which ``make pin-placement`` writes from the rebuilt release 1.3 (``flow/pins_txb.tcl``, 817 pins, and ``flow/pins_upper_bank.tcl``, 284 pins). The pin placer and its edge constraints left the flow.

The frozen check does not compare supply pins. A copy of release 1.3's partition with its northmost VDD_SW pin moved 0.52 um south still passed ``pins``. ``make check-boundary`` (``scripts/supply_pins.py``) compares every supply pin shape of each level with release 1.3's, which covers the top's sixteen taps and the partition's 46 TopMetal2 pins, and it fails on that moved pin::

   supply pins of upper_bank: FAIL, 1 nets differ
     lost TopMetal2 (25.000, 870.000) to (1430.400, 882.000)

With ``layers = ["TopMetal2"]`` the frozen check also failed on the top's own mesh (``VDD (via6_7_10000_12000_6_5_1960_1960 new at 1560.08 983.1)``). The full flow's grid differs from the grid that release 1.3's stage cut out of release 1.1's: the VDD TopMetal1 strap at x 1,560.08 um runs the whole die height instead of stopping at 975.87 um, and the 22 VDD TopMetal2 straps west of the partition end at 1,565.08 um instead of 1,525.08 um, with 23 TopVia2 arrays more. These shapes lie inside the top, not on its boundary, so ``layers`` was taken out of ``[frozen]``, and the taps are held by ``check-boundary``.

Flow of the second run
----------------------

Slack from the flow's own timer at the slow corner (setup) and the worse of slow and fast (hold), in ns. Overflow is gcell edges short of free tracks, with those over the adjusted capacity alone in parentheses.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``txb`` first run
     - ``txb`` second run
     - ``upper_bank``
   * - Detailed placement, setup
     - +0.137
     - +0.362
     - +0.760
   * - Clock tree, setup / hold
     - -0.827 (TNS -2.552) / +0.100
     - +0.377 / +0.100
     - +0.845 / +0.101
   * - Global route before and after repair, setup
     - -0.262, +0.861
     - +0.595, +0.610
     - +1.191, +1.191
   * - Overflow
     - 0 (17)
     - 0 (18)
     - 0 (0)
   * - Detailed route, setup / hold
     - +0.447 / +0.061
     - +0.493 / +0.047, repaired to +0.107
     - +1.125 / +0.091
   * - Router markers on the final layout
     - 0
     - 0
     - 70
   * - Frozen against release 1.3
     - failed, pins and pin order
     - passed
     - passed

The first run's worst path after the clock tree ran from ``u_queue_manager.next_capture_q[11]`` to the enable ``B_MEN`` of ``u_queue_manager.u_next.u_macro``, with the flop clocked at 2.73 ns and the SRAM at 0.90 ns, and the repair after the tree closed it. With release 1.3's pins the same path has +0.377 ns after the tree. Detailed routing took 0.117 ns of setup at the top (0.41 ns in the first run), because the extracted load of the long nets on the worst paths came out 25% to 45% above the global-route estimate (``_19004_/Y`` 52 to 65 fF, ``_19009_/Y`` 25 to 36 fF in the first run).

The partition's 70 markers are all ``Outside Die``, on the ends of its TopMetal1 straps, which stand 0.22 um outside the outline (0.63 um on the two westmost VSS straps) to enclose the via stacks on the Metal1 rails along the north and south edges. Release 1.3's partition has the same shapes (its stage did not route again), and sign-off's routing, DRC and LVS pass on them at both levels. The layout picture after placement shows release 1.0's floorplan, with the standard cells west of the banks and the region between the queue manager's SRAMs and the partition mostly empty.

Sign-off of the second run
--------------------------

.. code-block:: text

   SIGNOFF PASS upper_bank: 30 passed; not applicable: rebuilt, levels, goals, faults
   SIGNOFF FAIL txb (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults
     fail setup_slack_ns: 0.78719, recorded as 1.1072 (within 0.194)

The top's only failure is the record check, which compares the run's figures with ``runs/signoff.csv``, and that file holds release 1.3's. The new layout's setup slack is 0.320 ns below release 1.3's, outside the 2% band. Every other recorded figure is within it. Release 2.0's own run, with ``SIGNOFF_FLAGS=--record``, renews the file. It was not renewed from this trial, whose RTL is not release 2.0's.

Slack in ns, the same in ``func`` and ``func_sw_off``:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``txb`` func, func_sw_off
     - +0.787
     - +2.528
     - +3.174
     - +0.295
     - +0.168
     - +0.081
   * - ``txb`` shift
     - +30.700
     - +31.107
     - +31.321
     - +0.295
     - +0.168
     - +0.081
   * - ``upper_bank`` func
     - +1.239
     - +1.933
     - +2.323
     - +0.392
     - +0.215
     - +0.123
   * - ``upper_bank`` shift
     - +38.465
     - +38.960
     - +39.241
     - +0.392
     - +0.215
     - +0.123

The top's worst setup path runs from ``u_queue_manager.next_capture_q[9]`` to ``u_queue_manager.u_next.u_macro/B_MEN``, and its worst hold path lies in the memory BIST's table engine (``expected_pipe[1][16]`` to ``expected_pipe[2][4]``, scan input). The partition's figures, its power (93.433 mW) and its record check equal release 1.3's, since its layout is release 1.3's cell for cell (``cells_moved 0``).

.. list-table::
   :header-rows: 1

   * - Item
     - ``txb``
     - ``upper_bank``
   * - Frozen (ports, pins, pin order, outline)
     - pass, 0 changes
     - pass, 0 changes
   * - Supply pins (``make check-boundary``)
     - VDD 6, VDD_SW 4, VSS 6, as in release 1.3
     - VDD_SW 24, VSS 22, as in release 1.3
   * - Static IR drop
     - VDD 0.544%, VDD_SW 0.075%, VSS 0.851%
     - VDD_SW 0.215%, VSS 0.210%
   * - DRC with density
     - 0 markers, 862 rules
     - 0 markers, 862 rules
   * - LVS
     - clean, 192,188 instances, 31,523 nets, 820 ports, the partition from its passed run
     - clean, 12,487 instances, 2,347 nets, 286 ports
   * - Density after fill
     - Activ 35.89%, Metal1 to Metal5 38.2% to 40.0%, TopMetal1 49.28%, TopMetal2 57.98%
     - Activ 38.43%, Metal1 to Metal5 36.2% to 45.1%, TopMetal1 49.67%, TopMetal2 58.85%
   * - Power at the workload
     - 177.69 mW
     - 93.43 mW
   * - Placed cells, utilization of the core
     - 30,779, 55.2%
     - 1,935

Project checks
--------------

``make checks-release`` passed every check, and every planted bad input failed as it must:

.. code-block:: text

   supply pins of upper_bank: PASS; supply pins of txb: PASS
   reset on the netlists: pass in 0.6 s, output_checks 8314 unknown_samples 0 cycles 831
   scan shift on the netlists: pass in 0.6 s, chains of 1268, 1268, 1268, 1268, 85 and 280 flops
   power cycle on the netlists: pass in 43.8 s, sdus 562 held_cycles 5690 lost_cycles 8098 cycles 63728
   BIST on the netlists: pass in 1.3 s, bist_cycles 10490
   flat-timing: PASS, setup and hold met in all 9 mode and corner runs (+0.553 ns setup, +0.060 ns hold)
   level-skew: PASS, SRAM advance at least 1.312 ns slow and 0.541 ns fast
   ir-sum: PASS, VDD 0.543%, VDD_SW 0.290%, VSS 1.060%
   utilization: PASS, 55.2%
   check-handoff: PASS, 4 of 4 parts passed
   check-current: pass, worst ratio 0.285 (VDD_SW TopMetal2, the eastern north tab)
   fill timing: all slack positive, at most 0.165 ns of setup lost with the fill as ground

The case that ties a scan mux's select needs a netlist with such a mux, which only release 1.1's change made. It now runs on the rebuilt release 1.3's netlists.

The whole command
-----------------

After the last flow change (the floorplan now stops on a port without a pin, and gave the same databases), ``make signoff`` ran as one command on the same build::

   make signoff THREADS=8 CPU_SET=0-7 SIGNOFF_FLAGS=--record

It took 35 min 19 s and ended with exit 0. The flow and the reference were up to date (16 s and 18 s), the partition's sign-off took 270 s, the top's 1,606 s and the project's checks 208 s:

.. code-block:: text

   SIGNOFF PASS upper_bank: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS txb: 31 passed; not applicable: rebuilt, faults, record

``make ci THREADS=8 CPU_SET=0-7`` passed afterwards on the same build in 6 min 39 s (7 of 7 steps, the flow through global placement already up to date). A run that writes the record skips the record check. The figures equal those of the second run above. The ``runs/signoff.csv`` that it wrote was not committed, since the trial's RTL is not release 2.0's.

Not run or open
---------------

* The top's record check fails until release 2.0's run renews ``runs/signoff.csv``.
* ``make signoff`` ran as one command only on the trial's build, not on an empty build folder (see the section above).
* The partition's 70 router markers outside its outline remain, as in release 1.3.
* Dynamic IR drop, as in release 1.3.

For the new RTL
---------------

* Setup margin is smallest on the SRAM input paths of the queue manager: +0.787 ns at sign-off on ``u_next``'s enable, +0.309 ns in the flat fill check with the PDK's Liberty and the fill as ground. Those paths start from registers clocked about 1.85 ns after the SRAMs at the slow corner, where 1.0 ns is needed. The egress paths from ``u_queue_manager.stage2_queue_q`` to ``u_egress.current_info_q`` have about +1.0 ns in the flow's timing, which a compare and select in the egress lookup will spend.
* Detailed routing lost 0.1 to 0.4 ns against the global-route estimate on the worst paths. The flow repairs again after routing only when setup is negative or hold under 0.05 ns.
* About 250 more flops lengthen each of the four ``clk_core`` chains from 1,268 to about 1,330 flops. The core has room between the queue manager's SRAMs and the partition (55.2% utilization against the 65% limit of ``make utilization``).
* The pins come from ``flow/pins_txb.tcl`` and ``flow/pins_upper_bank.tcl``. A new or renamed port has no place there, and the floorplan then stops, so the boundary can only change with release 1.3's reference.
