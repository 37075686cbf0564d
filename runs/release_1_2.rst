Release 1.2
===========

Release 1.2 is commit ``7f2ddaa``. It is release 1.1 (commit ``b3056ad``) with metal and active fill in the GDS of both levels, and the database of each level unchanged. It was built and signed off from a fresh clone, with ``build/`` linked to an empty folder, by one command at commit ``dd90c8f``::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

That run took 79 min 49 s. It rebuilt release 1.0 from commit ``824c9ba`` with that commit's own make files, applied the change of release 1.1 to its top, filled the partition and then the top (``make eco-fill``), signed off ``upper_bank`` and then ``txb``, and ran the project's own checks on them (``make checks-release``). The top's DRC with density took 4,126 s of it. Every check passed up to the fill's timing, which stopped at once: its prerequisites re-entered the base's own make with the levels' folders that the release checks name on the command line. Commit ``7f2ddaa`` changes only those prerequisites in ``mk/fill.mk``, no input of any stage, and ``make checks-release`` at that commit on the same build then ran every check to its end (3 min 43 s). ``--record`` wrote ``runs/signoff.csv`` byte-equal to release 1.1's, since no recorded figure moved. ``--release`` and ``--record`` cannot share a run, so the release bars were applied afterwards on the same build.

Checksums
---------

The rebuilt base and the release 1.1 top came out as in the release 1.1 record. The fill writes its GDS without dates, so the raw checksums of the filled files repeat on every rebuild. ``build/eco/checksums.txt`` of the run holds:

.. code-block:: text

   12a19037a674c86878eb9f6e103845a304c5d2d974b7ebab666cd18fa4c0a15c  base txb/6_final.def
   95d5d2a05a056f582c5ae8b1415ba3d8136974e2cf9061491e6141e3383e39c9  release 1.1 txb/6_final.def
   75b5d82c827e73845a3ab171c8abdb324481ca8abda83072dec69a51bb747547  upper_bank/6_filled.gds
   bdca2f64a7848a6ed014e746edc3186899846aa07f14f8198d8f6af2819110bb  txb/6_filled.gds, the hand-off txb.gds

The top's unfilled stream (``txb/6_final.gds``) now takes the filled partition, so its digest differs from release 1.1's.

Masks
-----

The fill adds shapes on the fill datatype of Activ, Metal1 to Metal5, TopMetal1 (7 shapes in the partition, 1 in the top) and TopMetal2 (4 shapes in the top). The masks that release 1.2 changes are Activ, Metal1 to Metal5, TopMetal1 and TopMetal2. Every other layer and every via layer is unchanged. Sign-off's ``frozen`` check holds the database of each level to release 1.1's in every routing and via layer, the cells, ports, pin shapes, pin order and outline:

.. code-block:: text

   upper_bank  PASS  frozen       16 of 16 items passed
   txb         PASS  frozen       18 of 18 items passed
   both        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 0

Density
-------

The fill reports of the run, which the fill record gives in full (*Fill of release 1.2*), are byte-equal to those of the development build. The top's sign-off DRC ran the kit's density rules on the filled GDS with the partition in place and found none broken. The partition's found one, the global TopMetal2 minimum (below).

=========  ==============  ==============  ======================
Layer      ``txb`` before  ``txb`` after   ``upper_bank`` after
=========  ==============  ==============  ======================
Activ      33.52%          35.90%          38.43%
GatPoly    24.30%          24.30%          20.22%
Metal1     26.31%          38.33%          36.18%
Metal2     21.20%          38.31%          38.72%
Metal3     24.91%          38.95%          42.61%
Metal4     23.92%          39.56%          45.06%
Metal5     16.47%          39.98%          38.21%
TopMetal1  49.12%          49.13%          49.67%
TopMetal2  57.79%          57.79%          0.00% (58.76% in place)
=========  ==============  ==============  ======================

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN upper_bank (not signed off): 28 passed; open: drc; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF OPEN txb (not signed off): 29 passed; open: lvs, levels; not applicable: rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 4126 s        (txb, with density)
   OPEN  drc          3 of 4 items passed, 274 s         (upper_bank: rule/TM2.c, pending)
   OPEN  lvs          13 of 14 items passed, 707 s       (txb: inside/upper_bank, pending)
   reset on the netlists: pass in 0.5 s, output_checks 8314 unknown_samples 0 cycles 831
   scan shift on the netlists: pass in 0.8 s, chain0_bits 129 chain1_bits 129 chain2_bits 130 chain3_bits 132 chain4_bits 1313 chain5_bits 1118 shift_cycles 1397
   power cycle on the netlists: pass in 33.5 s, power_up_cycles 519 sdus 562 held_cycles 5690 lost_cycles 8098 cycles 63728
   BIST on the netlists: pass in 1.2 s, bist_cycles 10490 bist_measured_cycles 10525 cycles 22902
   flat-timing: PASS, setup and hold met in all 9 mode and corner runs
   level-skew: PASS, every clock pin clocked and every SRAM advance met at 3 corners
   ir-sum: PASS, every rail within 1.6 % over both levels
   utilization: PASS, utilization within its bounds and every port on its edge
   handoff_check: PASS, 4 of 4 parts passed
   check-current: pass, reports in build/checks/current
   fill-timing: failures: none
   check-fill-fault: pass, both checks fail on their bad inputs

Each of the project's checks also failed on its planted bad input in the same run, as it must: reset, scan shift, the scan mux trace, power cycle, BIST, the four cross-level cases, the five bad hand-off inputs (the new one a database with a spare flop dropped), the two current-density cases, the fill of a die four times the partition's area and a negative hold slack in the fill's timing check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - ``txb`` setup and hold slack (ns)
     - +1.107, +0.096
     - +1.107, +0.096 (the same database)
   * - ``upper_bank`` setup and hold slack (ns)
     - +1.240, +0.123
     - +1.240, +0.123
   * - Flat timing, setup and hold (ns)
     - +0.884, +0.052
     - +0.884, +0.052
   * - Flat timing with the fill as ground, own extraction (ns)
     - not measured
     - setup 0.820 to 0.688 at slow (-0.132), hold 0.057 to 0.073 at fast
   * - IR sum VDD, VDD_SW, VSS
     - 0.54%, 0.30%, 0.75%
     - 0.54%, 0.30%, 0.75%
   * - Density at the top, worst layer against its minimum
     - not checked
     - Activ 35.90% (35%), Metal2 38.31% (35%), worst window Metal2 26.44% (25%)
   * - DRC of the top
     - 748 s (release bars), no density
     - 4,126 s with density, 0 markers

Timing, IR drop and every figure of ``runs/signoff.csv`` are those of release 1.1, since the database did not change. The fill's timing cost is the bound of *Fill of release 1.2*.

Release bars
------------

``signoff run signoff/upper_bank.toml --release`` and ``signoff run signoff/txb.toml --release`` on the same build took 5 min 1 s and 20 min 17 s. The release bars let no item stay open, so both runs failed on the pending rows, and on nothing else. The record check compared every main figure with ``runs/signoff.csv`` and passed at both levels. The top's DRC with density passed again, without the kit's extra rules, which a release of over 10,000 cells leaves out (1,212 s).

.. code-block:: text

   SIGNOFF FAIL upper_bank (not signed off): 29 passed; failed: drc; not applicable: rebuilt, levels, goals, faults
   FAIL  drc          3 of 4 items passed        fail rule/TM2.c [open: tool: ...]
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL txb (not signed off): 30 passed; failed: lvs, levels; not applicable: rebuilt, faults
   ERROR lvs          13 of 14 items passed      error inside/upper_bank [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1212 s
   FAIL  levels       0 of 1 items passed        upper_bank's release run says FAIL
   PASS  record       28 of 28 items passed

Not checked
-----------

The fill's capacitance was bounded with the fill tied to ground, not extracted floating. Dynamic IR drop and current density under AC or peak currents were not checked, as in release 1.1. The open findings of the design review, rows P2 to P4, stay open in this release.
