Sign-off of upper_bank
======================

Excerpt of a whole run of the installed sign-off command on the routed partition (``signoff run signoff/upper_bank.toml --record``), taken at the commit that adds this file. The verdict is the last line.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 0 s
   PASS  structure    7 of 7 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 2 s
   PASS  placement    3 of 3 items passed, 2 s
   PASS  rtl          6 of 6 items passed, 3 s
   PASS  crossings    2 of 2 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 15 s
   PASS  grid         7 of 7 items passed, 16 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  parasitics   3 of 3 items passed, 17 s
   PASS  corners      12 of 12 items passed, 19 s
   PASS  electrical   19 of 19 items passed, 19 s
   PASS  slack        42 of 42 items passed, 19 s
   PASS  coverage     3 of 3 items passed, 22 s
   PASS  bench        6 of 6 items passed, 32 s
   PASS  constrained  19 of 19 items passed, 32 s
   PASS  clocks       10 of 10 items passed, 32 s
   PASS  exceptions   3 of 3 items passed, 32 s
   PASS  macros       7 of 7 items passed, 32 s
   PASS  gatesim      6 of 6 items passed, 40 s
   PASS  sdc          20 of 20 items passed, 42 s
   PASS  power        3 of 3 items passed, 54 s
   PASS  ir           2 of 2 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 84 s
   PASS  routing      5 of 5 items passed, 85 s
   PASS  lvs          10 of 10 items passed, 104 s
   PASS  drc          3 of 3 items passed, 159 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_steady_start_ns=10001 bench_steady_end_ns=48841 bench_cycles=5038 synth_cells=305 die_area_um2=1.2652e+06 core_area_um2=1.2652e+06 cell_area_um2=31456 wire_length_um=3.3536e+05 power_mw=93.323 period_ns=9.71 setup_slack_ns=1.3767 hold_slack_ns=0.10628 timed_endpoints=2878 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS upper_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

IR drop at the workload (typical corner): VDD_SW 0.055% (0.663 mV), VSS 0.051% (0.615 mV), against the partition's share of 0.6%. Power on the workload run: 93.3 mW. Worst setup slack 1.377 ns (output path to ``read_data[110]``, slow corner), worst hold slack 0.106 ns.
