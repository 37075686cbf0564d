Sign-off of upper_bank
======================

Excerpt of a whole run of the installed sign-off command on the routed partition (``signoff run signoff/upper_bank.toml --record``), on the layout with the widened TopMetal straps. The verdict is the last line.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  structure    7 of 7 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 3 s
   PASS  antenna      1 of 1 items passed, 19 s
   PASS  grid         7 of 7 items passed, 19 s
   PASS  rtl          6 of 6 items passed, 20 s
   PASS  parasitics   3 of 3 items passed, 20 s
   PASS  corners      12 of 12 items passed, 20 s
   PASS  slack        42 of 42 items passed, 21 s
   PASS  electrical   19 of 19 items passed, 21 s
   PASS  coverage     3 of 3 items passed, 25 s
   PASS  bench        6 of 6 items passed, 27 s
   PASS  crossings    2 of 2 items passed, 28 s
   PASS  clocks       10 of 10 items passed, 40 s
   PASS  constrained  19 of 19 items passed, 40 s
   PASS  macros       7 of 7 items passed, 40 s
   PASS  exceptions   3 of 3 items passed, 40 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  gatesim      6 of 6 items passed, 53 s
   PASS  sdc          20 of 20 items passed, 53 s
   PASS  power        3 of 3 items passed, 75 s
   PASS  ir           2 of 2 items passed, 105 s
   PASS  mutants      2 of 2 items passed, 106 s
   PASS  routing      5 of 5 items passed, 107 s
   PASS  lvs          10 of 10 items passed, 134 s
   PASS  drc          3 of 3 items passed, 189 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_steady_start_ns=10001 bench_steady_end_ns=48841 bench_cycles=5038 synth_cells=305 die_area_um2=1.2652e+06 core_area_um2=1.2652e+06 cell_area_um2=31661 wire_length_um=3.3551e+05 power_mw=93.425 period_ns=9.71 setup_slack_ns=1.1709 hold_slack_ns=0.11116 timed_endpoints=2878 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS upper_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

IR drop at the workload (typical corner): VDD_SW 0.076% (0.913 mV), VSS 0.049% (0.587 mV), against the partition's share of 0.6%. Power on the workload run: 93.4 mW. Worst setup slack 1.171 ns, worst hold slack 0.111 ns. The run before the grid change, on 3 um straps, also passed, with 0.055% on VDD_SW and 1.377 ns of setup slack.
