Static IR drop of txb
=====================

The first whole sign-off of ``txb`` (``signoff run signoff/txb.toml --record``, on the routed layout of commit ``4963d50``) passed every check but the static drop and the mutant draw, which is listed as open. DRC, LVS, slack in every mode and corner, gate simulation, crossings and equivalence all passed. The drop failed on all three rails against the top's share of 1.0 percent:

.. code-block:: text

   FAIL  ir           0 of 3 items passed, 428 s
           fail drop/VDD: 1.9225 % (at most 1), 23.1 mV at _28033_ (2859.36, 491.82)
           fail drop/VDD_SW: 1.2649 % (at most 1), 15.2 mV at u_upper_bank (2309.4, 1428.84)
           fail drop/VSS: 3.7899 % (at most 1), 45.5 mV at u_upper_bank (2279.4, 1428.84)

The worst VDD point lies in the lower bank's channel in the southeast, about 1.4 mm from the nearest VDD tap, and the worst VSS point is the partition, whose ground current (93 mW on its own workload) has no VSS tap nearer than the two on the north edge west of it. Both paths run through the TopMetal mesh, which had a 3 um strap of each net every 60 um on TopMetal1 and TopMetal2. That is an effective sheet of 0.42 ohm a square on TopMetal1 and 0.29 on TopMetal2 for each net, and it also left both layers at 10 percent density, below their 25 percent minimum.

The straps are now 10 um on TopMetal1 and 12 um on TopMetal2, every 40 um, which brings the sheets down to 0.084 and 0.048 ohm a square and the densities to 50 and 60 percent. The via stacks from the Metal1 rails to TopMetal1 are held to four cuts across, as wide as before, so that Metal2 to Metal5 lose no more tracks. Two faults of the supply taps followed from the wider straps and were mended in the same change: the tap pads used the grid's TopMetal1 to TopMetal2 via, now an array as wide as a strap, which spilled over the die edge (16 router markers outside the die and 4 spacing markers), and the partition's VDD_SW straps ended at their last crossing strap, 35 um short of the east edge where two taps go.

A scratch build with these settings routed with no router violation and gave, with the partition's 93.3 mW placed on it:

.. list-table::
   :header-rows: 1

   * - Rail
     - Before (%)
     - After (%)
     - Share of the top (%)
   * - VDD
     - 1.92
     - 0.54
     - 1.0
   * - VDD_SW
     - 1.26
     - 0.20
     - 1.0
   * - VSS
     - 3.79
     - 0.70
     - 1.0

The partition's own drop is 0.055 percent on VDD_SW and 0.051 percent on VSS (its whole sign-off run), against its share of 0.6 percent, so every rail stays within 1.6 percent at the workload summed over the two levels. The whole sign-off run on the rebuilt layout gives the figures that count; its excerpt is in the sign-off records beside this file.

Current density
---------------

``make check-current`` compares the current in every segment of the supply grid with the technology LEF's DC limit. It reads each rail's ``ir/NET.current.csv`` from the sign-off output of both levels (``SIGNOFF_OUT``, by default ``build/signoff``), the final DEF of each level (``DEF_txb`` and ``DEF_upper_bank``) and the cell, SRAM and partition LEFs (the partition's abstract is ``PARTITION_LEF``). The sign-off run's ``report.json`` must list the hash of that DEF, so that currents solved on an older layout are never judged against a newer one. Each level's report is written to ``build/checks/current/LEVEL.rpt``, and the target fails if a ratio exceeds 1, if a rail's current file is missing, empty or cannot be parsed, or if any segment cannot be matched to a drawn shape.

The limits are the ``DCCURRENTDENSITY AVERAGE`` values of the technology LEF, in mA per um of drawn width on the metal layers and mA per cut on the cut layers. The LEF names no temperature. The check applies the values as given and takes them to hold at 125 C, the junction temperature of the slow corner, with no derating. This assumes that the kit's figures are its average-current limits at 125 C for the product's lifetime, and that the sign-off workload's average current is the current that wears the metal.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
     - Layer
     - Limit
   * - Metal1
     - 1 mA/um
     - Via1 to Via4
     - 0.4 mA per cut
   * - Metal2 to Metal5
     - 2 mA/um
     - TopVia1
     - 1.4 mA per cut
   * - TopMetal1
     - 15 mA/um
     - TopVia2
     - 10 mA per cut
   * - TopMetal2
     - 16 mA/um
     -
     -

A segment between two nodes on one layer is matched to the net's drawn metal: its special wires, the enclosures of its vias, its block pins, and the supply pins of the cells, SRAMs and partition that it connects. The segment is walked from end to end, each part takes the widest shape that holds it, and the narrowest part sets the width. A shape's width is its shorter side. The solver instead takes the shape's side across the segment, which for a short hop across a strap is the strap's length. A segment between two layers is matched to the vias of the net whose cuts lie within the solver's node pitch of both ends (10 um, or ten routing pitches where that is less).

A via segment stands for neither one cut nor one via array. The DEF defines the arrays by their cut rows and columns (``via6_7_10000_12000_6_5_1960_1960`` has 30 TopVia2 cuts, ``via1_2_10000_440_1_4_410_410`` has 4 Via1 cuts), and each supply tap is a block of 25 single-cut ``TopVia2EWNS`` vias. The solver makes a resistor of each cut, merges nodes closer than its node pitch and adds the cuts of resistors that end on the same two nodes. A 30-cut array at a strap crossing therefore appears as four segments of unequal current, and a tap's 25 vias as four segments that each hold several of them. The check joins the vias that one segment can reach into a group, adds the currents of the group's segments and divides the sum by all of the group's cuts. That sum is exact, and the division assumes that the cuts share it evenly. The report's one-cut bound puts the largest single via segment's current on one cut instead, which is more pessimistic than any real sharing. In the report, Items counts the segments of a metal layer and the via groups of a cut layer, and Over counts those above the limit.

``make check-current-fault`` runs the check on a hand-written grid in ``tests/cases/current_overload`` with 5 mA in a 2 um Metal5 stripe and 6 mA through a 4-cut TopVia1 array, and on a copy of its currents with one Metal5 segment moved 5 um off its stripe (``tests/cases/current_stray_segment.sed``). Both runs must fail. The first must report ``FAIL VDD Metal5: ratio 1.250`` and ``FAIL VDD TopVia1: ratio 1.071`` and nothing else, and the second must report the stray segment as lying outside every drawn shape.

Release 1.0
~~~~~~~~~~~

The check was run on the release 1.0 build of commit ``824c9ba`` and the sign-off output of that run, with the paths given on the command line. Every one of the 783,411 segments matched (no unmatched segment and no via without a segment), every rail passed, and both sign-off reports had judged the DEFs that were read. The worst ratio of current density to limit on each layer was:

.. list-table::
   :header-rows: 1

   * - Layer
     - txb VDD
     - txb VDD_SW
     - txb VSS
     - upper_bank VDD_SW
     - upper_bank VSS
   * - Metal1
     - 0.362
     -
     - 0.185
     - 0.086
     - 0.074
   * - Via1, Via2, Via3
     - 0.063
     -
     - 0.069
     - 0.025
     - 0.015
   * - Metal4
     - 0.068
     -
     - 0.117
     - 0.024
     - 0.036
   * - Via4
     - 0.063
     -
     - 0.069
     - 0.025
     - 0.015
   * - Metal5
     - 0.073
     -
     - 0.092
     - 0.035
     - 0.032
   * - TopVia1
     - 0.027
     -
     - 0.051
     - 0.024
     - 0.018
   * - TopMetal1
     - 0.077
     - 0.033
     - 0.137
     - 0.000
     - 0.000
   * - TopVia2
     - 0.046
     - 0.025
     - 0.083
     -
     -
   * - TopMetal2
     - 0.133
     - 0.111
     - 0.202
     -
     -

The highest ratio on the grid's own metal is 0.20, 38.9 mA in the 12 um TopMetal2 strap beside the west VSS tap at (5, 1283.1). The highest on Metal1, 0.36, lies inside a cell: 0.094 mA through the 0.26 um part of the VDD pin of an ``sg13g2_buf_2`` at (77.35, 838.83). The followpin rails themselves reach 0.23, 0.10 mA in the 0.44 um VDD rail beside the via stack at (40.08, 839.16). The largest one-cut bound is 0.81, on Via4 of VSS, where 0.33 mA runs in one segment of a 36-cut array on an SRAM pin, so even that reading stays under the limits. Some lines of the top's report:

.. code-block:: text

   Rail    Layer      Items   Over  Worst ratio  Current (mA)  Width or cuts  Limit       On
   VDD     Metal1     215410  0     0.3617       0.0940        0.260 um       1 mA/um     sg13g2_buf_2 pin
   VDD     TopVia2    2603    0     0.0461       11.5230       25 cuts        10 mA/cut   25 x TopVia2EWNS
   VSS     Via4       13417   0     0.0689       0.1103        4 cuts         0.4 mA/cut  via4_5_10000_440_1_4_410_410
   VSS     TopMetal1  14201   0     0.1372       20.5800       10.000 um      15 mA/um    stripe
   VSS     TopMetal2  13756   0     0.2024       38.8600       12.000 um      16 mA/um    stripe

On one CPU, shared with other jobs, the partition took 2 to 4 s and the top 23 to 47 s (about 20 s of processor time), most of it on the 340,000 to 350,000 segments of each of its VDD and VSS.

The partition's TopMetal1 straps carry no current in its own run, because the sign-off command feeds the partition at those straps. In the top's run the partition is a macro whose current enters the top's grid through those straps, its pins, and that run judges them (0.033 on VDD_SW).

Not checked: the drop at the fast and slow corners, current density at any workload but the sign-off one, peak and RMS current, and the sharing of current between the cuts of one via beyond the one-cut bound.

Release 1.3 moved the partition's TopMetal2 mesh into the partition and feeds the partition's own run at the points where the top meets it. Its figures, and the table of current density on the top metals before and after, are in *Partition grid of release 1.3*.

Full-rate window of release 2.3
-------------------------------

Up to release 2.2, sign-off averaged the top's power and drop over the whole workload run of 3,852 cycles, whose reset, initialization, fill, drain and closing accesses dilute every traffic-dependent share, while the clock tree and the pass-through count in full. Release 2.3 gives ``[power]`` of both levels the run's own full-rate window, ``from_ns = "steady_start_ns"`` and ``to_ns = "steady_end_ns"``, which is 2,000 cycles at the top (8,613 to 28,033 ns) and 4,000 cycles in the partition. The figures below are from release 2.3's sign-off run (*Release 2.3*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2, whole run
     - Release 2.3, full-rate window
   * - ``txb`` power, partition included
     - 180.18 mW
     - 233.17 mW
   * - ``upper_bank`` power
     - 93.48 mW
     - 94.16 mW
   * - ``txb`` drop, VDD / VDD_SW / VSS
     - 0.55 / 0.075 / 0.83%
     - 0.944 / 0.075 / 0.956%
   * - ``upper_bank`` drop, VDD_SW / VSS
     - 0.221 / 0.208%
     - 0.222 / 0.210%
   * - Sum over the levels, VSS
     - 1.04%
     - 1.17% (limit 1.6%)

Every rail stays within its share at both levels. VDD at the top uses 0.944 of its 1.0%, at the lower bank's pin edge in the southeast (2,925, 415), where the bank's four macros now draw 89.5 mW.

Sign-off charges every SRAM access twice, and that is margin in every figure above. Each macro's BIST pins are tied to its functional enables with the BIST clocks on the same clock, and the kit's Liberty gives ``A_BIST_CLK`` and ``B_BIST_CLK`` the same access energies as ``A_CLK`` and ``B_CLK`` (58.9 pJ for a write, for example), under ``when`` conditions that read only the BIST enables. The macros' internal power is therefore about twice what they draw: 90.9 mW at the top (89.4 mW in the lower bank's four 1024x32, 1.5 mW in the four table and free-list macros) and 89.5 mW in the partition, of which about 45.5 mW and 44.7 mW are the second charge. That is about 38 mA of VDD's 116 mA and 37 mA of VDD_SW's 78 mA. No run was made without the second charge, and the figures are not corrected for it by hand. The specification states the margin (*Transmit buffer specification*, Power).
