Placement run
=============

This run places both levels of the transmit buffer: first the ``upper_bank``
partition, then ``txb`` with the partition's abstract. Timing is at the slow
corner (1.08 V, 125 C) with ideal clocks and placement parasitics. The
staging buffer is 9 words deep, the RTL default. You can repeat the run
from an empty build folder::

    make ci-flow
    make place check-floorplan

The equivalence check of each level ran on the same placed netlists and
passed. From an empty folder on 8 threads, ``make ci-flow`` took 14 s, the
equivalence check of ``txb`` 20 s (with the detailed placement of the top),
that of ``upper_bank`` 1 s and ``make check-floorplan`` 3 s.

.. image:: txb_place.png
   :width: 800

.. image:: upper_bank_place.png
   :width: 800

Settings
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die of ``txb``
     - 3,014.88 x 1,884.30 um, 1.6000:1
   * - Core of ``txb``
     - 2,994.72 x 1,859.76 um at (10.08, 11.34), 6,239 sites by 492 rows
   * - Partition
     - 1,430.40 x 884.52 um, bank channel 113.6 um
   * - Lower bank channel and band
     - 113.6 um and 90.9 um
   * - Capture strips
     - 4 rows beyond the 8 um keep-out of each SRAM's pin edge
   * - Placement density and seed
     - 0.60 and 1

The die width is a whole number of sites (6,281) and the height is the width
divided by 1.6, so the ratio is exact. The height is not a whole number of
rows, so the margin above the core is 13.20 um against 11.34 um below it. A
die on the row grid as well must have a height that is a multiple of
18.9 um, and the two nearest such outlines give 52.7 % and 51.6 % in place
of 52.0 %.

Utilization is the synthesized standard-cell area of both levels
(0.413 mm2) plus the SRAMs (2.483 mm2) over the core (5.569 mm2), which is
52.0 %. After port buffers and repair the placed cells fill 54.4 %.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis cells
     - Placed instances
     - Tie cells
     - Port buffers
     - WNS (ns)
     - TNS (ns)
   * - ``upper_bank``
     - 309
     - 1,793
     - 792
     - 282
     - +0.752
     - 0.000
   * - ``txb``
     - 21,856
     - 28,273
     - 1,389
     - 813
     - +0.202
     - 0.000
   * - Both levels
     -
     - 30,066
     - 2,181
     - 1,095
     -
     -

Placed instances are every component of the placed DEF, SRAMs and tie cells
included, with no fill. The partition's own instance is left out at the top,
so its cells count once. No pin of either level breaks a slew, capacitance
or fanout limit.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst path start
     - Worst path end
     - Slack (ns)
   * - ``txb``
     - ``s_axis_tkeep[1]`` (input, 3.9 ns budget)
     - ``u_ingress.sdu_bytes_q[15]``
     - +0.20
   * - ``upper_bank``
     - ``u_bank.read_data_q[55]``
     - ``read_data[55]`` (output, 6.5 ns budget)
     - +0.75

The top's worst path is the TKEEP byte count and the SDU byte sum in the
ingress, 5.7 ns of logic after the input budget. In the runs below the top's
worst slack moved between +0.19 and +0.79 ns from one placement to the
next, on this path or on the scan enable's tree into the band and the
partition.

Staging depth
-------------

Each depth was synthesized and placed with the final flow and outline.

.. list-table::
   :header-rows: 1

   * - Depth
     - Synthesis cells of ``txb``
     - Placed ``txb``
     - Placed ``upper_bank``
     - Tie cells
     - Whole design
     - Without tie cells
   * - 8
     - 21,284
     - 27,382
     - 1,793
     - 2,181
     - 29,175
     - 26,994
   * - 9
     - 21,856
     - 28,273
     - 1,793
     - 2,181
     - 30,066
     - 27,885
   * - 10
     - 22,509
     - 29,157
     - 1,793
     - 2,181
     - 30,950
     - 28,769
   * - 12
     - 23,642
     - 30,360
     - 1,793
     - 2,181
     - 32,153
     - 29,972

With tie cells counted, a depth of 9 comes nearest 30,000. Without them, 12
would. At a depth of 8 the same core holds 51.8 %.

Changes
-------

The flow read the PDK's technology and cell LEFs, while sign-off reads those
of the flow platform. The two name their via rules differently, so the early
sign-off run stopped on ``viaTop1Array`` in the flow's DEF. The flow now
reads the platform's LEFs, takes the TopMetal tracks from their pitch and
offset, and stops if the cell grid is not the LEF's pitch on Metal1 to
Metal5.

``make ci-flow`` failed because ``pwr_good`` had no input delay, which left
``u_power_control.u_pwr_good_sync.stage1_q/D`` unconstrained. The port now
has the common input budget (3.9 ns, minimum 0) against the mean clock
arrival, and keeps its one-period bound and its cut hold check. The resets
leave no endpoint unconstrained in any mode and were not changed.

The outline was a core size of 1.601:1. It is now a die size of exactly
1.6:1 in ``flow/settings.tcl``, from which the flow derives the core, the
partition height and the band. The core height beyond two banks, their
100 um channels and the 70 um band is split evenly between the channels and
the band.

The free list's read data was captured about 250 um from its pins, so each
``B_DOUT`` pin drove 0.085 pF against its 0.06 pF limit. The registers that
capture every SRAM's outputs, with the gates in front of them, are now held
in a strip along the pin edge, and after global placement each is moved
along the strip to its own pin.

The partition's ``scan_out`` and ``read_data[127]`` shared one net, so its
abstract gave each pin 0.21 pF of its own, over the 0.15 pF limit at the
top. Every port of both levels now has a buffer of its own, which sign-off
also asks for. The remaining slew misses on the free list's ``B_ADDR[6]``
and the lower bank's ``A_DIN[21]`` went away with the new placement, and the
last repair now runs after the placement is improved.

The VDD and VSS taps on the south and north edges were TopMetal1 pins, so
sign-off fed them only at the coordinates typed into ``signoff/txb.toml``.
Each of them is now a 10 um TopMetal2 pad over the end of its TopMetal1
strap, joined by 16 vias, so every tap is a TopMetal2 pin and no coordinates
are needed.

A staging depth that is not a power of two lets the staging pointers power
up in codes that no reset reaches. The equivalence check of ``txb`` from
power-up gave no answer at a depth of 9, and it now compares both designs
from reset.

.. list-table::
   :header-rows: 1

   * - Item
     - Before (depth 8)
     - After (depth 9)
   * - Early sign-off, both levels
     - error on ``viaTop1Array``
     - partial, every check that it runs passed
   * - ``make ci-flow``
     - failed on ``stage1_q/D``
     - passed
   * - Die
     - 2,997.60 x 1,882.44 um, 1.5924:1
     - 3,014.88 x 1,884.30 um, 1.6000:1
   * - Synthesized utilization
     - 52.1 %
     - 52.0 %
   * - Placed instances
     - 28,170
     - 30,066
   * - WNS of ``txb`` and ``upper_bank``
     - +0.579 and +0.814 ns
     - +0.202 and +0.752 ns
   * - Free list ``B_DOUT[0]`` load
     - 0.085 pF
     - 0.006 pF
   * - Free list ``B_ADDR[6]`` slew
     - 0.60 ns
     - 0.27 ns
   * - Lower bank ``u_slice1`` ``A_DIN[21]`` slew
     - 0.63 ns
     - 0.24 ns
   * - Partition ``read_data[127]`` and ``scan_out`` load
     - 0.22 pF each, limit 0.15 pF
     - 0.144 and 0.011 pF, limit 0.30 pF
   * - Slew and capacitance misses
     - 3 and 9
     - none
   * - Supply taps
     - TopMetal2 and TopMetal1, fed at typed coordinates
     - TopMetal2 only

Open points
-----------

No clock tree, hold repair or routing was run, and hold was not reported.
The drop through the new TopMetal2 taps was not measured. The partition's
``read_data[127]`` wire reaches its clamp about 780 um away with a 0.9 ns
slew, which is inside the limits.
