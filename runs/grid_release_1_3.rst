Partition grid of release 1.3
=============================

Release 1.2 signed off everything but two rows, both caused by the partition's TopMetal2. The top drew the partition's VDD_SW and VSS mesh on TopMetal2 in its own database, so the partition alone had no TopMetal2 and failed the kit's global minimum of 25% (``upper_bank:drc:rule/TM2.c``), and the top's LVS could not trust a partition whose own run had not passed (``txb:lvs:inside/upper_bank``). Release 1.3 moves that mesh into the partition, so that each level draws every supply shape inside its own outline (*Transmit buffer specification*, Power grid). The picture shows the partition's north-west VDD_SW tap on TopMetal1 (brown), TopVia2 (black) and TopMetal2 (blue): the top's stub runs up to the die edge from the partition's tab, which starts on the strap's centre line.

.. image:: txb_partition_tap.png

The stage
---------

The change is a stage on the released databases, ``make grid``, with its procedures in ``flow/partition_grid.tcl``:

* ``eco/grid_upper_bank.tcl`` reads release 1.0's partition, checks that it has nothing on TopVia2 and TopMetal2, and draws 22 VDD_SW and 22 VSS straps of 12 um on the tracks of the top's mesh, a 6 x 5 TopVia2 array at each of the 770 and 792 crossings with a TopMetal1 strap of the same net, and a 10 um VDD_SW tab from the northmost strap to the north edge at one and two thirds of the width. Those 24 and 22 TopMetal2 shapes become the partition's only supply pins, in place of its TopMetal1 straps. It writes the abstract from this database, with the TopMetal2 obstruction set to the outline (the abstract writer bloats every layer to the TopMetal1 straps' ends, 0.22 um outside the outline, which would have covered the top's stubs). The partition's timing views are release 1.0's, since no signal net changes.
* ``eco/grid_txb.tcl`` reads release 1.1's top DEF against that abstract (same size and origin), removes the 1,654 TopMetal2 and TopVia2 shapes of the partition's mesh, its ground bridges and the VDD_SW stubs, runs the top's 22 ground straps on to the partition's west edge, and draws the four VDD_SW stubs from the partition's tabs and strap ends to the die edge, with the tap pins where they were. It stops with an error if any supply shape of the top is left over the partition.

The new mesh is the old one moved: the same strap extents (ground from the west edge to 15.4 um short of the east edge, supply from 25 um inside the west edge to the east edge), the same via arrays at the same crossings, and the same tap places (x 2,051.2 and 2,528.0 um on the north edge, y 1,263.1 and 1,583.1 um on the east edge). The full flow's grid stage (``flow/pdn.tcl``, ``flow/supply_taps.tcl``) now calls the same procedures, and the flow through global placement gave the same counts: 22 straps of each net, 770 and 792 via arrays, 22 ground joins and the four stubs at the same places.

Masks
-----

A comparison of the filled GDS of release 1.2 and of this build, shape by shape for the cells ``txb`` and ``upper_bank`` (every other cell is a library cell and unchanged), found changes on TopVia2 (1,562 via arrays moved from ``txb`` to ``upper_bank``) and TopMetal2 drawn (208 to 142 shapes in ``txb``, 92 new in ``upper_bank``) only. TopMetal1 of the partition lost its pin datatype and two labels, since its pins moved to TopMetal2, and its drawn shapes have the same area to the square nanometre (exclusive-or area 0). The fill is unchanged on every layer of both levels. The partition's TopMetal2, now its own at 58.85%, needs none.

What the checks found on the way
--------------------------------

The first trial of the full flow stopped in the partition's grid stage: ``check_power_grid`` found the northmost VDD_SW strap and both tabs cut off. Without ``-pins TopMetal1`` the grid generator stopped the TopMetal1 straps at the rows, short of the northmost TopMetal2 strap, so 35 via arrays were missing (735 of 770). With the pins restored, the straps reach the outline as in release 1.0, and the mesh's own pins replace them.

The first trial of the current-density check on the top failed::

   FAIL VDD_SW TopMetal2: ratio 1.176 above 1 (4 over the limit), 37.6400 mA on 2.000 um of upper_bank pin

The tab then covered only the 2 um between the strap and the north edge, and the check takes a shape's shorter side as its width. The current in fact crosses the tab along those 2 um and has 10 um of width, but a 2 um step is what the check cannot tell from a narrow neck. Each tab now starts on the strap's centre line (8 x 10 um, overlapping the strap), and the same tap gives 0.285.

The design review's row G5 held that a join abutting the TopMetal2 obstruction would break the router's spacing rules. Sign-off's router check, with fixed wires held to the technology's rules, reported no marker at any of the 26 joins, and its grid check and LVS found each rail in one piece.

Power integrity
---------------

The partition's IR-drop run is fed at the points where the top meets it (``[power] sources``): the 22 ground strap ends 0.5 um inside its west edge, and the four VDD_SW taps (the two tabs at the north edge, the two strap ends at the east edge). Its figure holds the drop from those points to every load, the drop along its own TopMetal2 included. The top's run is fed at the top's 16 taps and takes the partition's power (93.43 mW, its own run's) at the partition's pins. It reports its worst VSS and VDD_SW points inside the partition's outline, on those pins, so it also holds part of the drop along the partition's straps. The sum over the levels therefore counts that part twice, which overstates the drop, and no resistance is left out.

Drop at the workload, in percent of 1.2 V. Release 1.2 (the same grid as release 1.1) is from its release run, and release 1.3 from the trial runs on the working build (partition: whole sign-off run; top: ``--only frozen,grid,routing,macros,power,ir,lvs,levels``):

.. list-table::
   :header-rows: 1

   * - Rail
     - ``txb`` 1.2
     - ``txb`` 1.3
     - ``upper_bank`` 1.2
     - ``upper_bank`` 1.3
     - Sum 1.2
     - Sum 1.3
     - Limit of the sum
   * - VDD
     - 0.544
     - 0.544
     -
     -
     - 0.544
     - 0.544
     - 1.6
   * - VDD_SW
     - 0.214
     - 0.075
     - 0.081
     - 0.215
     - 0.295
     - 0.290
     - 1.6
   * - VSS
     - 0.703
     - 0.851
     - 0.043
     - 0.210
     - 0.745
     - 1.061
     - 1.6

The partition's drop rises because it is now fed at 26 points on its edge instead of along every TopMetal1 strap, and VSS at the top rises because the partition's 78 mA of ground current now enters the top only at the partition's west edge. Each level stays within its share (1.0% and 0.6%), and each sum within 1.6%.

Current density, worst ratio of current to the technology's DC limit on the top metals (``make check-current``):

.. list-table::
   :header-rows: 1

   * - Level, rail and layer
     - Release 1.2
     - Release 1.3
   * - ``upper_bank`` VDD_SW TopMetal1
     - 0.000 (fed along it)
     - 0.031
   * - ``upper_bank`` VDD_SW TopVia2, TopMetal2
     - none
     - 0.023, 0.082 (15.7 mA in a 12 um strap at an east tap)
   * - ``upper_bank`` VSS TopMetal1, TopVia2, TopMetal2
     - 0.000, none, none
     - 0.007, 0.003, 0.022
   * - ``txb`` VDD_SW TopMetal1, TopVia2
     - 0.033, 0.025
     - none (no such shapes at the top)
   * - ``txb`` VDD_SW TopMetal2
     - 0.111 (17.9 mA at an east stub)
     - 0.285 (36.5 mA through the eastern north tab, 8 um)
   * - ``txb`` VSS TopMetal2
     - 0.202
     - 0.202

The four VDD_SW taps keep their number and sides. The worst of them carries 36.5 mA in the top's run, a little under half of the partition's supply current, against 128 mA that a 8 um TopMetal2 path may carry.

Not run here: dynamic drop, and an IR run of both levels flat in one grid, which would count the partition's straps once.
