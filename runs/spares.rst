Spare cells
===========

These runs added the spare stage (``flow/spares.tcl``) after detailed
placement of both levels and took them to GDS with
``make gds-upper views-upper handoff``, from commit ``01e906e`` with the
stage added, in a build folder of their own. The sign-off command then ran
the listed steps with ``--only``.

The stage counts the placed logic cells of ``5_place.odb``, leaving out
ties, fill, taps, antenna cells and macros, and places one cluster of nine
cells for every hundredth of them.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - Clusters
     - Spare gates and flops
     - Ties
     - Share
   * - ``txb``
     - 26,750
     - 30
     - 270
     - 90
     - 1.01%
   * - ``upper_bank``
     - 997
     - 1
     - 9
     - 3
     - 0.90%

A cluster ties its 13 gate inputs and 6 flop inputs with three
sg13g2_tielo cells, since the kit limits a net to a fanout of 8 and the
sign-off's electrical check holds it. Legalizing moved existing ``txb``
cells by 0.1 um on average and 16.7 um at most, and none in the partition.
All 372 spares were still in ``6_final`` with their inputs tied and their
outputs open.

Sign-off
--------

Every step run passed with no entry for the spares: ``design``,
``structure``, ``equiv``, ``rtl``, ``crossings``, ``placement``, ``grid``,
``slack``, ``electrical``, ``clocks`` and ``constrained`` at both levels.
The timer takes the spare flops' tied clock pins as constant, so
``constrained`` reports no register clock pin without a clock, and
equivalence pairs all 5,057 registers because the spares drive nothing. The
project's level skew check failed at first with "62 register or SRAM clock
pins without a clock", the spare flops' tied pins. It now leaves out clock
pins held at a constant, and it still fails when one real flop's clock pin
is opened in a copy of the netlist. ``drc`` and ``lvs`` were not run on
these builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without spares
     - With spares
   * - ``txb`` setup / hold, sign-off
     - +1.145 / +0.118 ns
     - +0.852 / +0.088 ns
   * - ``upper_bank`` setup / hold, sign-off
     - +1.171 / +0.111 ns
     - +1.110 / +0.106 ns
   * - flat timing, slow setup / fast hold
     - +0.876 / +0.103 ns
     - +0.534 / +0.054 ns
   * - sign-off ``placed_cells``, ``txb`` / ``upper_bank``
     - 29,267 / 1,860
     - 29,564 / 1,883

The worst ``txb`` path is the same with and without spares
(``s_axis_tkeep[1]`` to ``u_ingress.sdu_bytes_q[15]``), and no cell on it lies
within 86 um of a spare. Its data delay grew from 3.76 to 4.07 ns with a
different clock tree and repair. An earlier version of the stage that
spread the clusters evenly over the core, empty areas included, gave
+1.512 ns on the same path, so the spread between layouts is about 0.3 ns
and the loss is not the spares' own.
