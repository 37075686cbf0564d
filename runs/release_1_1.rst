Release 1.1
===========

Release 1.1 is commit ``b3056ad``. It is release 1.0 (commit ``824c9ba``) with a metal-only change on the top: ``STATUS`` gains ``SUPPLY_LOST`` (bit 14), ``ID`` reads 0x54584202, and the ingress no longer drops an SDU whose first beat meets the start of a power-down drain. The partition is release 1.0's. It was built and signed off from a fresh clone of that commit, with ``build/`` linked to an empty folder, by one command::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

The run took 36 min 50 s (peak memory 7.4 GB). It rebuilt release 1.0 from commit ``824c9ba`` with that commit's own make files, synthesized the changed RTL, applied the change to release 1.0's top, signed off ``upper_bank`` and then the patched ``txb``, and ran the project's own checks on them (``make checks-release``). Its ``runs/signoff.csv`` is the one committed with this record. ``--release`` and ``--record`` cannot share a run, so the release bars were applied afterwards on the same build.

Rebuilt base
------------

The base's final DEFs are byte-equal to those of the release 1.0 run. Its GDS files carry the dates that release 1.0's stream writer put in them, so their raw checksums change with every rebuild, and the digest with the dates cleared (``scripts/gds_digest.py``) is the one to compare. ``build/base/checksums.txt`` and ``build/eco/checksums.txt`` of the run hold:

.. code-block:: text

   12a19037a674c86878eb9f6e103845a304c5d2d974b7ebab666cd18fa4c0a15c  base txb/6_final.def
   87e8222f30bb26c3cf7539706ff747ee8ba25359208c878825eedd73f79313bd  base upper_bank/6_final.def
   d030bdf11a803be1f725f117ba6540d065d8601cb278198a36816d9eb4540f49  base txb/6_final.gds (dates cleared)
   435bb78fb4b775fa329f4102d8f1d4a9e5c50722fa5a7c257bba28e303351694  base upper_bank/6_final.gds (dates cleared)
   95d5d2a05a056f582c5ae8b1415ba3d8136974e2cf9061491e6141e3383e39c9  release 1.1 txb/6_final.def
   3d8d8eb7afdce26b3d480e404ed5ed0ea58b7cfda894f1518bb940eccb2d063e  release 1.1 txb/6_final.gds (dates cleared)

The partition's GDS, DEF, netlist and views in release 1.1 are the files of the base build, unchanged. Its GDS equals the release 1.0 run's in every record but the dates. The release 1.1 top is written without dates, so its raw checksum repeats too.

Masks
-----

The change rewires 25 spare cells in clusters 2, 4, 5 and 15 of ``txb`` and routes 59 touched nets. The router also moved neighbours, and sign-off counts 80 nets rerouted. The masks that release 1.1 changes are Metal1 to Metal5 and Via1 to Via4. Every base layer, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, and sign-off's ``frozen`` check holds them, with the ports, pin shapes, pin order and outline:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 80

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS upper_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS txb: 31 passed; not applicable: rebuilt, faults, record
   reset on the netlists: pass in 0.6 s, output_checks 8314 unknown_samples 0 cycles 831
   scan shift on the netlists: pass in 0.7 s, chain0_bits 129 chain1_bits 129 chain2_bits 130 chain3_bits 132 chain4_bits 1313 chain5_bits 1118 shift_cycles 1397
   power cycle on the netlists: pass in 43.7 s, power_up_cycles 519 sdus 562 held_cycles 5690 lost_cycles 8098 cycles 63728
   BIST on the netlists: pass, bist_cycles 10490 bist_measured_cycles 10525 cycles 22902
   flat-timing: PASS, setup and hold met in all 9 mode and corner runs
   level-skew: PASS, every clock pin clocked and every SRAM advance met at 3 corners
   ir-sum: PASS, every rail within 1.6 % over both levels
   utilization: PASS, utilization within its bounds and every port on its edge
   handoff_check: PASS, 4 of 4 parts passed
   check-current: pass, reports in build/checks/current

Each of the project's checks also failed on its planted bad input in the same run, as it must: reset, scan shift, the scan mux trace, power cycle, BIST, the four cross-level cases, the four bad hand-off views and the two current-density cases. The chains are 1,269, 1,269, 1,268, 1,266, 85 and 280 flops long. The power-cycle check now includes the supply-loss case and the SDU offered at the drain's start.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``txb`` setup and hold slack (ns)
     - +1.107, +0.096
     - +1.107, +0.096
   * - ``upper_bank`` setup and hold slack (ns)
     - +1.240, +0.123
     - +1.240, +0.123 (the same files)
   * - Flat timing, setup and hold (ns)
     - +0.884, +0.053
     - +0.884, +0.052
   * - SRAM clock advance, slow and fast (ns)
     - at least 1.312, 0.541
     - at least 1.312, 0.541
   * - IR sum VDD, VDD_SW, VSS
     - 0.54%, 0.29%, 0.75%
     - 0.54%, 0.30%, 0.75%
   * - Current density, worst ratio
     - 0.20 and 0.36, from the check run later on that run's output (*Static IR drop of txb*)
     - 0.20 on grid metal (VSS, TopMetal2 at the west tap), 0.36 in a cell's Metal1 pin
   * - Mutants, all and control
     - 86.7%, 80%
     - 86.7%, 85%
   * - Timed endpoints, excepted endpoints
     - 50,326, 10,802
     - 50,338, 10,806

Setup and hold did not move. The new paths (the flag's next state, the ``STATUS`` bit 14 read, the ID bits and the ingress drain register) are short register-to-register paths in the register file, register port and ingress, far from the critical paths of the banks and the pointer loop. The flat hold moved by 1 ps. The two new registers add 12 timing endpoints, 4 of them under the existing exceptions.

Release bars
------------

``signoff run signoff/upper_bank.toml --release`` and ``signoff run signoff/txb.toml --release`` on the same build took 2 min 52 s and 12 min 41 s. The record check compared every main figure with the file that the run above wrote. The ``txb`` run's DRC took 748 s, its mutants 722 s, and nothing failed or was listed as open.

.. code-block:: text

   SIGNOFF PASS upper_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  record       17 of 17 items passed
   SIGNOFF PASS txb: 32 passed; not applicable: rebuilt, faults
   PASS  frozen       9 of 9 items passed
   PASS  record       28 of 28 items passed

Not checked
-----------

Metal fill and density, dynamic IR drop and current density under AC or peak currents were not checked, as in release 1.0. The change was not made on fewer masks (*Metal-only change of release 1.1*). The open findings of the design review, rows P2 to P4, stay open in this release.
