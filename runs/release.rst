Release 1.0
===========

Release 1.0 is commit ``824c9ba``. It was built and signed off from a fresh
clone of that commit, with ``build/`` linked to an empty folder, by one
command::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

The run took 1,849 s: both levels from synthesis to GDS and their hand-off
views, the whole sign-off of ``upper_bank`` and then of ``txb``, and the
project's own checks (``make checks crosscheck check-handoff``). Its
``runs/signoff.csv`` is the one committed after this record. The sign-off
command refuses ``--release`` and ``--record`` in one run, so the release
bars were applied afterwards, on the same build, by
``signoff run signoff/upper_bank.toml --release`` and then
``signoff run signoff/txb.toml --release``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS upper_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS txb: 30 passed; not applicable: frozen, rebuilt, faults, record
   reset on the netlists: pass in 0.3 s, output_checks 8314 unknown_samples 0 cycles 831
   scan shift on the netlists: pass in 0.5 s, chain0_bits 129 chain1_bits 129 chain2_bits 129 chain3_bits 131 chain4_bits 1312 chain5_bits 1117 shift_cycles 1396
   power cycle on the netlists: pass in 11.9 s, power_up_cycles 519 sdus 280 held_cycles 1868 lost_cycles 1715 cycles 23073
   BIST on the netlists: pass in 2.1 s, bist_cycles 10490 bist_measured_cycles 10525 cycles 22902
   flat-timing: PASS, setup and hold met in all 9 mode and corner runs
   level-skew: PASS, every clock pin clocked and every SRAM advance met at 3 corners
   ir-sum: PASS, every rail within 1.6 % over both levels
   utilization: PASS, utilization within its bounds and every port on its edge
   handoff_check: PASS, 4 of 4 parts passed

Each of the project's checks also failed on its planted bad input in the
same run, as it must (reset, scan, power cycle, BIST, the four cross-level
cases and the four bad hand-off views).

Release bars
------------

Both release runs passed, with the record check comparing every main
figure with the file that the run above wrote::

   SIGNOFF PASS upper_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  record       17 of 17 items passed
   SIGNOFF PASS txb: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       28 of 28 items passed

The ``txb`` release run's DRC took 586 s and its mutants 610 s; nothing
failed and nothing was listed as open.

Exit criteria
-------------

.. list-table::
   :header-rows: 1

   * - Criterion
     - Result in this run
   * - power-down and power-up on the final netlists with VDD_SW outputs held unknown
     - passed: no unknown reached the 5,217 always-on registers, the clamps or an output; lower-bank SDUs written during both sequences came back intact; the free count returned after each power-up
   * - static IR drop within 2% on VDD and VDD_SW, summed over the levels, at 1.25 times the workload
     - VDD 0.54%, VDD_SW 0.29%, VSS 0.75% at the workload (6.52, 3.54 and 8.94 mV), against 1.6%
   * - BIST on the final netlist, read back over the register port
     - passed, 10,490 cycles by ``BIST_CYCLES``
   * - hand-off views built and read back
     - GDS, LEF, Liberty and SPEF per corner, netlists, SDC, UPF and pin order built; the abstract's port timing matched the block within 0.020 ns at three corners, the GDS top cell matched the LEF, the pin order matched the final DEF, and the UPF read through the flow's reader

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``txb``
     - ``upper_bank``
   * - setup slack, slow (ns)
     - +1.107
     - +1.240
   * - hold slack, worst corner (ns)
     - +0.096
     - +0.123
   * - flat timing across both levels, setup / hold (ns)
     - +0.884 / +0.053
     -
   * - static IR drop at the workload
     - 0.70% (worst rail)
     - 0.08%
   * - power at the workload (mW)
     - 177.6
     - 93.4
   * - placed cells on the final layout, fill left out
     - 30,953
     - 1,935
   * - utilization of the ``txb`` core, both levels and the SRAMs
     - 55.2%
     -

The flow repeated exactly: the flow's own slack at each stage of both
levels equalled that of the previous build of the same files in the working
folder (``txb`` final slow setup +0.858 ns, fast hold +0.057 ns).

Not checked
-----------

Metal fill and density, current density on the straps, dynamic IR drop,
scan capture and timing simulation with delays. The sign-off command
judges the partition inside the top by its abstract, and flat timing across
the levels is the project's own check.
