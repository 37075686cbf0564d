Release 1.3
===========

Release 1.3 is commit ``a42f9b2``. It is release 1.2 (commit ``7f2ddaa``) with the partition's TopMetal2 mesh moved from the top into the partition, so that each level draws every supply shape inside its outline (*Partition grid of release 1.3*). It was built and signed off from a fresh clone of that commit, with ``build/`` linked to an empty folder, by one command::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

That run took 42 min 24 s (2,544 s) and ended with exit 0. It rebuilt release 1.0 from commit ``824c9ba`` with that commit's own make files, applied the change of release 1.1 to its top, applied the grid change to both levels (``make grid``), filled the partition and then the top, signed off ``upper_bank`` and then ``txb``, and ran the project's own checks on them (``make checks-release``). The top's DRC with density took 1,776 s of it and its LVS 800 s. ``--release`` and ``--record`` cannot share a run, so the release bars were applied afterwards on the same build, one level at a time.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS upper_bank: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS txb: 31 passed; not applicable: rebuilt, faults, record

``signoff/pending`` is empty. ``record`` is not applicable in a run that writes the record. The top's DRC and LVS take the partition from its own run of the same GDS, which passed both:

.. code-block:: text

   PASS  lvs          13 of 13 items passed, 800 s
           note: black boxes, not checked inside: upper_bank (passed in .../signoff/upper_bank/report.json)
   PASS  drc          3 of 3 items passed, 1776 s
   PASS  levels       1 of 1 items passed, 0 s

The release bars, on the same build:

.. code-block:: text

   signoff run signoff/upper_bank.toml --release -j 8 --out ...   326 s
   PASS  record       17 of 17 items passed
   SIGNOFF PASS upper_bank: 30 passed; not applicable: rebuilt, levels, goals, faults
   signoff run signoff/txb.toml --release -j 8 --out ...          1,328 s
   PASS  record       28 of 28 items passed
   SIGNOFF PASS txb: 32 passed; not applicable: rebuilt, faults

Every project check of ``make checks-release`` passed: the four-state reset check, scan shift through every chain (1,269, 1,269, 1,268, 1,266, 85 and 280 flops), the power cycle with VDD_SW held unknown, BIST read back through the register port (10,490 cycles), flat timing of both levels in all 9 mode and corner runs (+0.884 ns setup and +0.052 ns hold at the worst), level skew, the IR sum, utilization and pin sides, the read-back of every hand-off view, current density on both levels' grids, the fill's timing, and every planted bad input failed as it must.

Checksums
---------

The rebuilt base and the release 1.1 top came out as in the release 1.1 record, and every database and GDS of the grid change and the fill equals that of the development build byte for byte. ``build/grid/checksums.txt`` of the run gives the GDS digests with dates cleared. The raw checksums are:

.. code-block:: text

   12a19037a674c86878eb9f6e103845a304c5d2d974b7ebab666cd18fa4c0a15c  base txb/6_final.def
   95d5d2a05a056f582c5ae8b1415ba3d8136974e2cf9061491e6141e3383e39c9  release 1.1 txb/6_final.def
   027f344a13ebdd5c029c32a73bb13c671804b82f96172084f669149915cec25d  grid/upper_bank/6_final.def
   7e9538547f27620ddf9b6ebb8c2d95038a1b52ea2e5afa2caa26d904009387db  grid/txb/6_final.def
   825ad22f8650994f49a2461e7c5ccd9eff2bb70919c6869d49a3713449bf1be6  grid/upper_bank/6_filled.gds
   667137b0704f81889760bfd84c145e36350b02acd73eefe22f70326c86005d10  grid/txb/6_filled.gds, the hand-off txb.gds

Masks
-----

Against release 1.2, release 1.3 changes TopVia2 and TopMetal2 and no other mask. The 1,562 TopVia2 arrays over the partition move from the top's cell into the partition's, and the partition's cell gains the TopMetal2 straps and tabs that the top's cell loses. The partition's TopMetal1 shapes are unchanged (exclusive-or area 0) and lose only their pin datatype and labels, which moved to TopMetal2. The fill of every layer is as in release 1.2. Sign-off's ``frozen`` check holds each level to its released database on every layer from Metal1 to TopMetal2, the cells, ports, pin shapes, pin order and outline, with the nets VDD_SW and VSS excepted:

.. code-block:: text

   upper_bank  PASS  frozen  19 of 19 items passed; start: release 1.0's partition
   txb         PASS  frozen  19 of 19 items passed; start: release 1.1's top
   both        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2 (VDD_SW, VSS)

Timing and power
----------------

The top's slack is release 1.2's: setup +1.107 ns and hold +0.096 ns. The partition's moved slightly, setup from +1.240 to +1.239 ns and hold from +0.123 to +0.123 ns (0.123053 to 0.123214), and its power from 93.431 to 93.433 mW, because the extraction now sees the partition's TopMetal2 mesh above its Metal5 wires. ``runs/signoff.csv`` was renewed with these figures. The fill's timing bound is unchanged: at most 0.1315 ns of setup at the slow corner, hold improves in every mode, all slack positive.

IR drop
-------

Drop at the workload, % of 1.2 V, from the run's ``make ir-sum``:

.. code-block:: text

   rail     txb (mV)  upper_bank (mV)  sum (mV)  sum (%)
   VDD         6.520                -     6.520    0.543
   VDD_SW      0.894            2.580     3.474    0.290
   VSS        10.200            2.520    12.720    1.060

Against release 1.2 (VDD 0.543, VDD_SW 0.214 + 0.081, VSS 0.703 + 0.043), the partition's own drop rises, since it is now fed only where the top meets it, and the top's VSS drop rises, since the partition's ground current enters only at its west edge. The grid record gives the table by level and what each run counts. The worst current-density ratio on the top metals is 0.285 (``txb`` VDD_SW, the eastern north tab) and 0.082 in the partition.

Density
-------

The fill reports of the run equal those of the development build. Both levels' DRC ran the kit's density rules on their own filled GDS and found none broken.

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
TopMetal2  57.79%          57.79%          58.85%, its own mesh
=========  ==============  ==============  ======================

What failed on the way
----------------------

Nothing failed in the release run. Before it, on the working build, the full flow's partition grid stage found the northmost VDD_SW strap cut off (the TopMetal1 straps stopped short without their pins), and the current-density check failed on a 2 um tab (ratio 1.176). Both were fixed at their cause before commit ``a42f9b2`` (*Partition grid of release 1.3*).

Not run or not judged
---------------------

* Dynamic IR drop, and an IR run of both levels flat in one grid.
* The fill's capacitance is bounded with the fill tied to ground, not extracted floating.
* The full flow (``make handoff``) was run with the new grid stage through global placement of the top, not to GDS; the released layout comes from the stage on the released databases.
