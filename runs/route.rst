Clock tree and routing of both levels
=====================================

These runs took ``upper_bank`` and then ``txb`` from detailed placement to
GDS with ``make gds-upper views-upper`` and ``make handoff``. Each stage is a
script of ``flow/`` (``cts.tcl``, ``route.tcl``, ``finish.tcl``,
``views.tcl``) and saves its own database. Timing is repaired at the slow and
the fast corner together, and the figures below are the flow's own, on
extracted wires, unless the sign-off command is named.

SRAM clock advance
------------------

The SRAM clock pins are taken off the clock port's net before the tree is
built. After the register tree stands they are hung on a branch of their own
from a buffer beside the port, and delay cells go between the port and the
register tree until every macro is clocked at least 1.05 ns (slow) and
0.45 ns (fast) ahead of its earliest input register. The first partition
tree was built with a buffer distance of 200 um, which put repeaters on
every long branch. Its registers then needed two long delay cells and ended
near 3.0 ns. Without the buffer distance both branches are shorter, and a
short delay cell takes the last step, so that the fast corner, which binds,
is met without a second long cell. The top needs no delay cell, because its
registers wait for the partition's own latency.

.. list-table::
   :header-rows: 1

   * - Partition tree
     - Registers (ns)
     - SRAM branch (ns)
     - Delay cells
   * - buffer distance 200 um
     - 1.50 to 1.60
     - 1.01
     - 2 long
   * - no buffer distance
     - 0.86 to 0.92
     - 0.37
     - 1 long, 2 short

The advance below is read on the extracted final layout, midway between
early and late arrivals. It is 0.2 to 0.4 ns smaller at slow than the
estimate after the tree, and the partition's fast figure is now the tightest
margin, 6 ps over the need.

.. list-table::
   :header-rows: 1

   * - Level
     - Macros
     - Advance, slow (ns)
     - Advance, fast (ns)
     - Delay cells
     - SRAM inputs behind a hold cell
   * - ``upper_bank``
     - 4
     - 1.11 to 1.15
     - 0.46 to 0.47
     - 3
     - 0
   * - ``txb``
     - 8
     - 1.24 to 1.42
     - 0.55 to 0.57
     - 0
     - 0

Global routing
--------------

The partition's first global route overflowed by 46 tracks on Metal2, at the
west strip where its 285 ports turn towards the bank channel. Metal2 and
Metal3 adjustments of 0.5 cleared the vertical edges, and Metal1 at 0.75
cleared the last horizontal one. At the top the bus turns at the mouths of
the bank channels and the band left edges over the adjusted capacity, all
with free tracks, and detailed routing closed them in its first iterations.
On the same clock tree database, adjustments of 0.4 on Metal2 and Metal3 cut
these edges from 40 to 16 at the first global route. The routing stage
now stops before detailed routing only while an edge has more wires than free
tracks.

With the floorplan at 1.6:1 and the port buffers of ``buffer_ports``, the top
stopped at global routing, crowded most in the lower bank's channel beside
the east edge. Its overflow and slack reports read:

.. code-block:: text

   gcell edges short of free tracks: 7295
   slow  setup  -1.556 ns (TNS    -8.355)  hold   0.279 ns (TNS     0.000)

The 160 output buffers of ``fh_dl_out`` were not members of the
``passthrough_out`` group, so legalization put them in the lower bank's
channel, about 500 um south of their pins, and each output wire crossed the
top row of SRAMs. With those buffers moved into the band beside their pins
by a scratch script, the same stages routed with no edge short of tracks.
The placement stage now adds the pass-through's port buffers to the groups
of its two stages, and the top routes from a clean build with no edge short
of tracks and no router violation.

Timing on the routed wires
--------------------------

The first top route, on the earlier floorplan, missed fast hold by 34 ps at
two scan inputs, whose capture registers sit 0.15 ns behind the register that
the port budgets count from. The routing stage now extracts its own wires,
and repairs and routes again where setup fails or hold falls below 0.05 ns.
Building the top tree without a skew limit raised slow setup after the tree
from 0.50 to 0.99 ns on the same placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
     - Edges short / over adjustment
     - Router violations
   * - first route, earlier floorplan
     - ``txb``
     - 0.367 / 3.284
     - 0.060 / -0.034
     - 0 / 48
     - 0
   * - 1.6:1, buffers outside the band
     - ``txb``
     - -1.556 / 0.568 (global route)
     - 0.279 / 0.101 (global route)
     - 7295 / 0
     - not routed
   * - 1.6:1, buffers in the band
     - ``txb``
     - 0.840 / 3.132
     - 0.255 / 0.073
     - 0 / 17
     - 0
   * - 1.6:1
     - ``upper_bank``
     - 1.254 / 2.307
     - 0.300 / 0.067
     - 0 / 0
     - 0

The sign-off command's layout and timing checks (placement, macros, grid,
routing, antenna, parasitics, slack, clocks, electrical) passed on both
levels of the last run, in every mode at the slow, typical and fast corners:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Clock latency (ns)
     - Clock skew (ns)
     - Port skew (ns)
   * - ``upper_bank``
     - 1.377
     - 0.106
     - 1.82
     - 0.102
     - 0.060
   * - ``txb``
     - 1.092
     - 0.116
     - 2.35
     - 0.229
     - 0.114

The kit's DRC deck, with its extra rules, found no marker in either GDS
(69 minutes for the top, 2 for the partition). LVS passed on the partition.
At the top every item passed except the partition's own, which asks for a
passing sign-off run of the partition that the open rows of the pending list
still hold back. The stricter antenna deck for ihp-sg13g2 from the sign-off
command's notes on closing found one net at a ratio of 208 against 200, on
two gates in the partition's west strip, which is within the 220 that those
notes allow.

Not checked
-----------

The top's partition timing rests on the routed partition's Liberty views;
flat timing of both levels is a script of its own (cross-level record). The
stricter antenna deck that the sign-off command's notes on closing give for
ihp-sg13g2 found one net at ratio 208 in the partition's west strip, within
the 220 those notes allow, on the layout before the grid change; it was not
run again after it. The figures above come from the runs before the TopMetal
straps were widened (IR drop record); the rebuilt layout routes with the same
result and its sign-off figures are in the sign-off records.
