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

Not checked: current density on the straps and vias (``ir/NET.current.csv`` was not read) and the drop at the fast and slow corners.
