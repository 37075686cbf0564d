Sign-off of txb
===============

Excerpt of a whole run of the installed sign-off command on the routed top (``signoff run signoff/txb.toml --record``), after the partition's own whole run passed on the same GDS and RTL. The layout is the one rebuilt at commit ``900a3fa`` with the widened TopMetal straps and the drain fix. The verdict is the last line.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 14 s
   PASS  bench        16 of 16 items passed, 59 s
   PASS  crossings    11 of 11 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  placement    3 of 3 items passed, 92 s
   PASS  antenna      1 of 1 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  grid         9 of 9 items passed, 116 s
   PASS  parasitics   3 of 3 items passed, 162 s
   PASS  electrical   28 of 28 items passed, 163 s
   PASS  slack        66 of 66 items passed, 165 s
   PASS  corners      15 of 15 items passed, 165 s
   PASS  gatesim      24 of 24 items passed, 233 s
   PASS  constrained  26 of 26 items passed, 311 s
   PASS  clocks       24 of 24 items passed, 312 s
   PASS  exceptions   3 of 3 items passed, 312 s
   PASS  power        4 of 4 items passed, 313 s
   PASS  rtl          6 of 6 items passed, 324 s
   PASS  sdc          30 of 30 items passed, 403 s
   PASS  macros       19 of 19 items passed, 413 s
   PASS  routing      6 of 6 items passed, 422 s
   PASS  ir           3 of 3 items passed, 439 s
   PASS  mutants      2 of 2 items passed, 567 s
   PASS  lvs          13 of 13 items passed, 627 s
   PASS  drc          3 of 3 items passed, 1466 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   figures: bench_init_cycles=260 bench_steady_start_ns=8613 bench_steady_end_ns=28033 bench_ingress_rate_pct=100 bench_egress_rate_pct=100 bench_free_blocks_lowest=142 bench_cycles=3852 
bench_read_latency_cycles=7 bench_switch_idle_cycles=2 bench_block_switch_idle_cycles=0 bench_power_timeout_cycles=2001 bench_bist_cycles=10490 synth_cells=21907 die_area_um2=5.6809e+06 
core_area_um2=5.5695e+06 cell_area_um2=5.3592e+05 wire_length_um=2.9195e+06 power_mw=176.07 period_ns=9.71 setup_slack_ns=1.1445 hold_slack_ns=0.11843 timed_endpoints=49435 exceptions=16 
excepted_endpoints=10604 max_delays_ns=59.71
   SIGNOFF PASS txb: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, all modes and corners
     - 1.145 ns (``s_axis_tkeep[1]`` to ``u_ingress.sdu_bytes_q[15]``, func, slow)
   * - Worst hold slack
     - 0.118 ns
   * - Static drop at the workload (typical)
     - VDD 0.536%, VDD_SW 0.198%, VSS 0.700% (limit 1.0% for the top)
   * - Power on the workload run (typical)
     - 176.1 mW, with the partition's own run counted at its instance
   * - Port skew, clk_core (slow)
     - 0.131 ns over 2,434 port registers
   * - Clock-pin slew (typical)
     - 76.5 ps
   * - DRC, LVS, routing, antennas
     - 0 markers, 0 opens, 0 shorts, 0 antenna faults

The run before this one, on the same layout, ended OPEN only because its pending row for the mutant draw no longer had anything under it. The first whole run, on the layout with 3 um TopMetal straps, failed the drop on all three rails (IR drop record).
