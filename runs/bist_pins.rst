Macro BIST pin check
====================

*Transmit buffer specification* sets two rules at the macros' BIST port. Under *Hazard rules* the memory enables stay low for two cycles on each side of every BIST enable change, and under *Test* BIST runs through the BIST port of every macro. ``tb/macro_bist_monitor.sv`` is bound into the three SRAM macro types and checks both rules at the pins. It samples on the falling edge of ``A_CLK`` the values that the macro takes at the next rising edge, because a zero-delay netlist's clock buffers would race a sample taken on the rising edge. After each BIST run the BIST check's bench fails every macro that ``BIST_RESULT`` reports as run unless both ``A_BIST_EN`` and ``B_BIST_EN`` were high and changed at least twice. It also fails the run when fewer than 12 macros carry the monitor, when no BIST enable change was seen, or when any memory enable was high on the two edges before a change, on the change edge or on the two edges after it.

The monitor is compiled only into ``tb/bist_netlist_tb.sv``, never into the sign-off bench. The sign-off design check flags a ``bind`` in a file that the sign-off bench includes (``3 places where the bench reaches inside the design: tb/macro_bist_monitor.sv:136 bind ...``, seen again with the monitor included into ``tb/txb_tb.sv`` in a scratch copy), and passes a ``bind`` in a file that the bench does not include. A hierarchical reference list was therefore not needed.

Commands
--------

The netlists are release 2.0's, read where that build left them::

   make check-bist THREADS=3 CHECKS_OUT=/var/cache/txb/wt_bm_build/checks \
       NETLIST_txb=/var/cache/txb/rel20/build/txb/6_final.v \
       NETLIST_upper_bank=/var/cache/txb/rel20/build/upper_bank/6_final.v
   signoff run signoff/txb.toml --only lock,design --out /var/cache/txb/wt_bm_build/so_design

``make check-bist`` took 5.9 s on three cores and 0.28 GB. The design check passed (``PASS  design  14 of 14 items passed``, ``0 places where the bench reaches inside the design``).

Results
-------

.. code-block:: text

   BIST on RTL: pass in 0.3 s, bist_cycles 10490 bist_measured_cycles 10554 bist_cycles 10490 bist_measured_cycles 10554 bist_pin_macros 20 bist_enable_changes 40 bist_guard_edges_before 9 bist_guard_edges_after 3 cycles 22903
   BIST on the netlists: pass in 1.5 s, bist_cycles 10490 bist_measured_cycles 10554 bist_cycles 10490 bist_measured_cycles 10554 bist_pin_macros 20 bist_enable_changes 40 bist_guard_edges_before 9 bist_guard_edges_after 3 cycles 22903
   BIST on bist_stuck_data_bit.sed: fails as it must, in 0.9 s: ERROR at cycle 11172 (108483.3 ns): BIST_RESULT 00550059 with the upper bank off, expected 00550055
   BIST pins on bist_upper_read_every_cycle.sed: fails as it must, in 0.3 s: ERROR at cycle 22793 (221323.3 ns): bist_netlist_tb.dut.u_upper_bank.u_bank.u_slice0.u_macro: memory enable high 1 edge(s) before the A_BIST_EN rise at 113500.2 ns
   BIST pins on bist_upper_slice1_enable_low.sed: fails as it must, in 0.3 s: ERROR at cycle 22793 (221323.3 ns): macro 5 (bist_netlist_tb.dut.u_upper_bank.u_bank.u_slice1.u_macro) is reported as run in BIST_RESULT 00555555, but its A_BIST_EN stayed low

.. list-table:: Pin figures of the two BIST runs (upper bank off, then on)
   :header-rows: 1

   * - Design
     - Macros run with both BIST enables high
     - BIST enable changes
     - Least low edges before a change
     - Least low edges from the change edge on
   * - RTL
     - 8 of 8, then 12 of 12
     - 16, then 24
     - 9
     - 3
   * - Netlists of both levels
     - 8 of 8, then 12 of 12
     - 16, then 24
     - 9
     - 3

The two mutant cases (15 and 16 of *Surviving mutants of release 2.0*) edit a copy of the RTL through parameters that only the partition's instance of ``data_bank`` sets, so the lower bank and the design's own files stay as they are. Each case must change one line for each of its commands, to avoid a case that the RTL has outgrown and that edits only part of what it should. The target fails when a case changes no line or a different count (``changes 0 lines of the RTL, one for each of its 1 commands expected``), when a case run passes (``passed on a bad input``, seen with a case that only renames a comment) and when the monitor is missing from the file list, which the bench then fails to compile.

The Verilator build of the bench
--------------------------------

``make sim``'s bench with the monitor reported the free list's macro run but its BIST enables low, while the four-state simulator saw them high. The cause is in the bench as Verilator 5.046 built it, not in the design.

The bench at commit ``51b8c94``, built unchanged, fails the bist run on every macro and not on the free list alone. The free list is only the first line, because Verilator registers it first and ``make sim`` prints the first error::

   [11181] BIST pins: 0 of 8 macros reported as run had A_BIST_EN and B_BIST_EN high
   [56206] BIST pins: 0 of 12 macros reported as run had A_BIST_EN and B_BIST_EN high

Neither run printed a count of BIST enable changes, so no monitor was armed. The bench arms the monitors with ``always_comb macro_bist_checks::armed = rst_core_n === 1'b1 && scan_en === 1'b0``. In the model that Verilator wrote, ``armed`` is set only in the package's constructor (``vlSelf->armed = 0;``) and read in the 12 monitors, and no code evaluates that assignment. The same failure, on every macro, appears in the four-state simulator when the arming line is taken out of the check's bench.

A second build of the current bench with the same monitor and probes that also read ``armed`` in the bench passed all 26 runs of ``make sim``. Verilator there replaced ``armed`` by the expression itself. The free list macro's pins (enables, BIST enables, BIST memory enables, armed) changed at the same edges in both simulators over the whole bist run (56,433 lines of trace equal, apart from the unknowns before reset in the four-state run). A small model with the same package, ``always_comb`` and ``bind`` armed correctly in Verilator, so the condition that makes Verilator drop the assignment was not found. Each build took 12 to 15 min on three cores.

Not run or not checked
----------------------

The pin check runs in the four-state simulator only, and it is not part of the sign-off bench, so mutants 15 and 16 stay survivors of the sign-off draw. The two mutant cases run on the RTL only, not on netlists. The "after" branch of the guard rule (a memory enable high on the change edge or the two edges after it) was not seen to fail on a planted input. ``make checks`` was not run as a whole, because its scan multiplexer case needs release 1.3's netlists, which this build does not hold. The netlists were not rebuilt.
