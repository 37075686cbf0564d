Decap sized to a droop budget
=============================

Release 2.1 placed decap into 8.6% of the top's free sites, in bins marked at the SRAM pin edges, along the data buses and in the densest logic, and its specification gave a droop estimate of the whole cycle's charge over the die's capacitance (742 mV on VDD, 2,384 mV on VDD_SW). That estimate could judge no placement, since no decap that fits brings it under any budget and it does not see where the current is drawn. These runs set a budget of 60 mV per rail, wrote a per-tile estimate (``scripts/droop.py``, ``make droop``), ran it on release 2.1's layout and on main's, and then filled every tile with decap up to the room kept free. The budget, the method and its assumptions are in *Transmit buffer specification*, Decoupling.

Estimate
--------

The first form of the estimate averaged each tile's charge and capacitance over a reach of neighbouring tiles, grown ring by ring while the grid resistance times the capacitance inside stayed under the logic window. With the grid resistance of the whole rail (worst static drop over the rail's current, 92.3 mOhm) the reach covered the whole die, so on release 2.1's layout every one of the 282 top tiles got the same 325.6 mV, which hides where the current is drawn. With each tile's own resistance (the spread of its cells' voltages in the static IR run over its current, median 5.75 Ohm at the top) the reach was local, and 276 of 282 tiles were over, the worst at 1,291.6 mV. On main's filled layout, however, the worst tile rose to 1,597.1 mV, since more capacitance shrank the reach. Added decap must never raise a droop, so that form was dropped.

The estimate now solves the tiles as an RC grid over the windows: each tile holds its capacitance, neighbours are joined by the mean of their grid resistances, and each tile draws its charge above the mean current evenly over its window (the clock tree's arrival spread for the logic, the access time for an SRAM). It runs in about 10 s per level.

Runs
----

Release 2.1's run is the release build at commit ``a8b01c6`` (build kept from that run). Main's run is the trial build of commit ``9871ae3`` (flow, sign-off of both levels and ``make checks-release`` in one build folder, ``THREADS=8`` on CPUs 0 to 7). "Without decap" is main's layout with ``--without-decap``, which leaves the decap cells out and keeps everything else.

.. list-table:: Droop estimate at the workload (60 mV budget)
   :header-rows: 1

   * - Level and rail
     - Layout
     - Decap
     - Worst tile
     - Tiles over 60 mV
   * - ``txb``, VDD
     - release 2.1
     - 683.7 pF (15,128 cells)
     - 421.6 mV
     - 282 of 282
   * - ``txb``, VDD
     - main, without decap
     - 0
     - 700.9 mV
     - 281 of 281
   * - ``txb``, VDD
     - main
     - 6,690.5 pF (141,338 cells)
     - 210.9 mV
     - 202 of 281
   * - ``upper_bank``, VDD_SW
     - release 2.1
     - 310.2 pF (6,669 cells)
     - 960.4 mV
     - 65 of 65
   * - ``upper_bank``, VDD_SW
     - main, without decap
     - 0
     - 2,633.0 mV
     - 65 of 65
   * - ``upper_bank``, VDD_SW
     - main
     - 421.1 pF (8,976 cells)
     - 793.4 mV
     - 65 of 65

The top's estimate on main's layout ends with::

    decap cells 141338, 6690.5 pF
    sram own decap 193.6 pF
    quiet logic inputs and wires 715.1 pF (estimate, activity 0.1)
    charge per cycle 700.6 pC, above the mean current 515.9 pC
    grid of 31 x 19 tiles solved over 4.364 ns in steps of 43 ps
    tiles 281 of 100 um drawing current, 202 over 60 mV (estimate)
    worst droop 210.9 mV (estimate)

Filling every tile
------------------

The decap stage now marks every bin of both levels, after the bins that release 2.1 marked, and keeps two sites at each end of every gap and a tenth of every gap free, with the spare clusters. The top holds decap on 977,717 of 1,144,900 free sites (85.4%, was 100,595) and the partition on 61,620 of 72,911 (84.5%). The top's decap leaks 110.3 uW at the workload (11.3 uW in release 2.1) and the partition's 6.9 uW (5.1 uW).

Routing took the fuller rows without a change to its settings. The top's global route has no gcell edge short of free tracks and 16 edges over the adjusted capacity (11 in release 2.1), and detailed routing ends with no violation. The partition keeps its 70 ``Outside Die`` markers on the ends of its TopMetal1 straps, as every release has. The decap raised the top's Activ from 34.2% to 38.0% before fill and its Metal1 from 27.8% to 37.2%, so fill adds less, and every layer stays inside the kit's limits. Sign-off's DRC with density, LVS, IR drop and timing passed at the top in main's trial, and every item but the record passed in the partition's.

What is not met
---------------

The top holds about 7.6 nF against about 8.6 nF that its charge above the mean needs at 60 mV, so even a uniform share would not meet the budget, and 202 tiles stay over it: the lower bank and its channel (62 tiles, up to 211 mV), the band between the banks (13, up to 171 mV), the centre (114, up to 131 mV) and 13 tiles west of the partition that draw almost nothing themselves. The partition's four SRAMs draw 88.9 of its 93.5 mW, and its frozen outline holds 0.42 nF of decap, so every tile stays far over. These are estimates over budget, listed in the specification and the README. Dynamic IR analysis with a package model was not run.

Release 2.3: the full-rate window
---------------------------------

Release 2.3 takes sign-off's power over the workload's full-rate window instead of the whole run (*Static IR drop of txb*), and ``make droop`` reads that power, so the estimate now rests on the sustained load. The decap is the same stage on the changed logic. From release 2.3's run (``make droop`` in the release checks):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - ``txb`` decap
     - 141,338 cells, 6,690.5 pF
     - 140,102 cells, 6,629.3 pF
   * - ``txb`` charge above the mean current
     - 515.9 of 700.6 pC
     - 757.4 of 1,124.0 pC
   * - ``txb`` worst tile, tiles over 60 mV
     - 210.9 mV, 202 of 281
     - 454.3 mV, 214 of 279
   * - ``upper_bank`` worst tile, tiles over 60 mV
     - 793.4 mV, 65 of 65
     - 799.3 mV, 65 of 65
   * - without decap, ``txb`` / ``upper_bank``
     - 700.9 / 2,633 mV
     - 1,205.3 / 2,652.3 mV

The lower bank's four macros draw 89.5 mW in the window against 41.4 mW over the whole run, and the worst tiles lie along their pin edge (2,800, 300). Half of the macros' power is the double charge of their BIST pins (*Static IR drop of txb*), so the SRAMs' part of each tile's charge is about twice what they draw, and the estimate keeps that margin. The tiles over the budget are listed in the specification (*Transmit buffer specification*, Decoupling). Dynamic IR analysis with a package model was not run.
