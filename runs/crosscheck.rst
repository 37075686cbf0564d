Checks across both levels
=========================

The sign-off command judges ``txb`` and ``upper_bank`` each on its own, with
the partition as its abstract at the top. The checks in ``mk/crosscheck.mk``
judge the two levels together: timing with the partition's netlist and
parasitics linked in place of ``u_upper_bank``, clock latency and SRAM clock
advance over the registers of both levels, the static IR drop of each rail
summed over the levels, and utilization and pin sides of the final layouts.
You run them all with ``make crosscheck``, or one at a time with
``make flat-timing``, ``make level-skew``, ``make ir-sum`` and
``make utilization``. Each prints its figures and ends with a PASS or FAIL
line, and ``make crosscheck-fail-cases`` shows each of them failing on a bad
input.

A level's netlist and parasitics come from its own sign-off run
(``layout/final.v`` and ``parasitics/CORNER.spef``) when that run judged the
current final layout, and from the flow's hand-off otherwise. The runs below
are on the layouts that the last whole sign-off run of each level passed
(final DEFs ``32def9b2`` for ``txb`` and ``81127f94`` for ``upper_bank``, by
their SHA-256), with both levels' netlists and parasitics from those runs.
Each mode and corner is timed in a session of its own, with the PDK's
Liberty of that corner for the cells and SRAMs and the mode's constraints,
which set the 5% derates. All four checks passed.

Flat timing
-----------

Every mode meets setup and hold at every corner, and TNS is 0 everywhere.
The last two columns give the worst path through the partition's pins,
which neither level times with the other's real clock tree. In
``func_sw_off`` no path crosses them, as the specification expects.

.. list-table:: Flat timing (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Setup through the pins
     - Hold through the pins
   * - ``func``
     - slow
     - 0.904
     - 0.310
     - 1.807
     - 0.479
   * - ``func_sw_off``
     - slow
     - 0.904
     - 0.310
     - none
     - none
   * - ``shift``
     - slow
     - 30.838
     - 0.310
     - 37.350
     - 0.479
   * - ``func``
     - typical
     - 2.388
     - 0.187
     - 3.608
     - 0.262
   * - ``func_sw_off``
     - typical
     - 2.387
     - 0.187
     - none
     - none
   * - ``shift``
     - typical
     - 31.177
     - 0.187
     - 38.297
     - 0.262
   * - ``func``
     - fast
     - 3.074
     - 0.102
     - 4.165
     - 0.162
   * - ``func_sw_off``
     - fast
     - 3.060
     - 0.102
     - none
     - none
   * - ``shift``
     - fast
     - 31.354
     - 0.102
     - 38.855
     - 0.162

The worst setup path at slow runs from
``u_queue_manager.next_capture_q[9]`` to ``B_MEN`` of the next-pointer SRAM.
At the typical and fast corners it ends at ``fh_dl_out[100]``, and the worst
hold at fast runs from ``rd_req_bytes[11]`` into its capture register.

The top's own sign-off run gives 1.145 ns of setup slack at slow on the same
layout, 0.24 ns more than the flat figure. The difference is the cell
Liberty and not the flat netlist. The sign-off command reads the flow
platform's copy of the slow library (revision 0.1.3), while the flow and
these checks read the PDK's (revision 0.1.4). With the platform's copy the
flat session gives the top's own figures within 4 ps:

.. list-table:: ``func`` at slow (ns)
   :header-rows: 1

   * - Run
     - Cell Liberty
     - Setup WNS
     - Hold WNS
   * - ``txb`` sign-off, partition as its abstract
     - platform, 0.1.3
     - 1.145
     - 0.334
   * - flat
     - platform, 0.1.3
     - 1.149
     - 0.335
   * - flat
     - PDK, 0.1.4
     - 0.904
     - 0.310

The same scripts run in OpenSTA with ``FLAT_TIMER="sta -no_splash -exit"``
(about 2 minutes against 15 seconds for the nine sessions). Setup agrees to 1 ps
at slow and hold to 1 ps at every corner. Setup at the typical and fast
corners is 44 to 61 ps higher in OpenSTA, on ``fh_dl_out[100]``, whose budget
counts from a reference register. The layout tool takes that register's
early arrival for the required time (1.522 ns at typical) and OpenSTA its
late one (1.724 ns). OpenROAD itself is not usable here, because its
hierarchical link left 444 loaded nets at the partition's pins without
parasitics, which the sessions count and fail on.

Clock latency and SRAM advance
------------------------------

Latency is the arrival at each clock pin in ``func``, midway between early
and late. The SRAM advance is the lead of each macro's latest clock pin over
the earliest register that drives its inputs through buffers and inverters,
the measure that the clock tree stage uses. The limits are those of the
specification (SRAM read and input hold), at least 1.0 ns at slow and
0.45 ns at fast. The typical corner has none.

.. list-table:: ``clk_core`` latency and SRAM advance (ns)
   :header-rows: 1

   * - Corner
     - ``txb`` registers
     - ``upper_bank`` registers
     - SRAM clock pins
     - Skew over all registers
     - Least advance, ``txb`` / ``upper_bank``
     - Least SRAM input hold slack
   * - slow
     - 2.406 to 2.686
     - 2.547 to 2.643
     - 0.991 to 1.245
     - 0.280
     - 1.407 / 1.303
     - 0.608
   * - typical
     - 1.551 to 1.697
     - 1.621 to 1.684
     - 0.650 to 0.807
     - 0.146
     - 0.895 / 0.814
     - 0.372
   * - fast
     - 1.074 to 1.179
     - 1.087 to 1.128
     - 0.447 to 0.549
     - 0.105
     - 0.624 / 0.538
     - 0.237

Every register and SRAM clock pin of both levels is clocked, and all twelve
SRAMs meet their advance. On average the partition's registers are clocked
0.052 ns after the top's at slow and 0.017 ns before them at fast.
``clk_reg`` reaches its 85 registers within 10 ps.

The first run of this check, on the layouts before the wider TopMetal straps
(commit ``4963d50``), failed at fast on all four partition SRAMs:

.. code-block:: text

   FAIL  fast: u_upper_bank/u_bank.u_slice1.u_macro is clocked 0.408 ns ahead of its input registers, 0.450 needed
   FAIL  fast: u_upper_bank/u_bank.u_slice3.u_macro is clocked 0.408 ns ahead of its input registers, 0.450 needed

The route record had 0.456 to 0.474 ns for the same macros, on the flow's
own extraction, whose fast corner scales the typical capacitance by 0.88.
Timed alone, the partition showed the same gap, so it did not come from the
top: its SRAM clock pins arrived 0.323 ns after the port with the sign-off
parasitics and 0.257 ns with the flow's. Hold at the SRAM inputs still had
0.12 ns, so the shortfall was in the margin rather than in hold. On the
rebuilt partition the two extractions agree within 5 ps and the advance is
met. Why the old SRAM clock branch extracted 65 ps slower was not looked
into. The clock tree stage tunes the advance on the flow's extraction, so a
gap of this size can return with any new tree, and this check is the one
that sees it.

.. list-table:: Partition SRAM advance at fast, flat (ns)
   :header-rows: 1

   * - Layout
     - Flow's extraction
     - Sign-off extraction
     - Input hold slack
   * - before the wider straps
     - 0.459 to 0.477
     - 0.408 to 0.424
     - 0.121
   * - with the wider straps
     - 0.543 to 0.544
     - 0.538 to 0.539
     - 0.237

Static IR drop
--------------

The sum takes each level's drop on each rail from its sign-off report. It
fails when a report or a figure is missing, or when the report judged
another layout than the final one. The limit is 1.6% of 1.2 V (19.2 mV) at
the workload, for the sum. VDD is the top's drop alone. VDD_SW and VSS add
the partition's own drop to the top's, and the top's worst VDD_SW point is
at the partition's pins (1.197629 V in ``ir/VDD_SW.voltage.csv``).

.. list-table:: Static drop at the workload (mV)
   :header-rows: 1

   * - Rail
     - ``txb``
     - ``upper_bank``
     - Sum
     - Sum (%)
   * - VDD
     - 6.430
     - none
     - 6.430
     - 0.536
   * - VDD_SW
     - 2.370
     - 0.913
     - 3.283
     - 0.274
   * - VSS
     - 8.400
     - 0.587
     - 8.987
     - 0.749

Utilization and pin sides
-------------------------

Utilization by the specification's definition is 54.8% on the final DEFs:
31,127 standard cells of both levels (0.568 mm2, fill left out) and twelve
SRAMs (2.483 mm2) over the top's core of 5.569 mm2. The outline was sized
for 52.0% on the synthesized cells, and the clock trees, port buffers and
repair cells add the rest. The check holds it between 50.5% and the
placement limit of 65%.

.. list-table:: Port groups on the final ``txb`` DEF
   :header-rows: 1

   * - Ports
     - Edge
     - Count
     - Off their edge
   * - ingress (``s_axis_*``)
     - west
     - 155
     - 0
   * - ``fh_dl_in``
     - west, middle third
     - 160
     - 0
   * - ``fh_dl_out``
     - east, in the band
     - 160
     - 0
   * - read request, egress, commands and responses
     - south
     - 247
     - 0
   * - ``clk_core``, ``rst_core_n``
     - south, middle third
     - 2
     - 0
   * - register port, power control, test
     - north
     - 93
     - 0

All 285 signal ports of ``upper_bank`` are on its west edge.

Bad inputs
----------

``make crosscheck-fail-cases`` runs each check on an input of
``tests/cases/crosscheck`` and passes only when the check fails with every
expected line. All eight cases failed as expected.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failed with
   * - flat timing summary
     - a hold violation, a summary without its hold line, a cut line and a missing session
     - ``func at fast: hold WNS -0.042 ns``, ``the hold line is absent``, ``cannot parse``, ``no summary``
   * - flat timing session
     - a parasitics file that does not exist
     - ``input TOP_SPEF is missing``
   * - clock latency
     - an advance of 0.94 ns at slow, eleven SRAMs, three unclocked pins and no SRAM latency line
     - each of the four
   * - IR drop
     - 12.0 mV at the top and 7.8 mV in the partition on VDD_SW
     - ``VDD_SW drops 19.800 mV over both levels, at most 19.2 mV``
   * - IR drop
     - a report without ``ir_drop_mv`` and a level without a report
     - ``has no figure ir_drop_mv``, ``report.json is missing``
   * - IR drop
     - a report on another layout
     - ``judged another layout``
   * - utilization
     - a port on the wrong edge of each level and a core at 19% utilization
     - each of the three
   * - utilization
     - a DEF without its PINS section
     - ``section PINS is absent``

Not checked
-----------

Skew has no limit of its own in the specification and is reported only,
since flat timing judges its effect. The SRAM advance at the typical corner
has no limit either. The IR sum reads the drops at the sign-off command's
workload and corner, and current density is not read.
