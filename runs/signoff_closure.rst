Sign-off after the lookahead and the spares
===========================================

After the egress lookahead, the spare stage and the VDD_SW taps at the die
edge, both levels were rebuilt to GDS at commit ``f2ce9b9`` and signed off
whole, ``upper_bank`` first. The partition passed (setup +1.314 ns, hold
+0.120 ns). The top failed on three checks; DRC, LVS, the goals and the
other 24 checks passed::

   FAIL  electrical   25 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input7749/X 317.2 fF (at most 300)
   FAIL  clocks       21 of 24 items passed
         fail slew/func/typ_1p20V_25C: 167.34 ps (at most 150), u_passthrough.stage2_q[71]$_DFF_PP0_/CLK; 7 of 5155 pins over
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
   SIGNOFF FAIL txb (not signed off): 27 passed; failed: mutants, clocks, electrical

Causes and fixes
----------------

Clock slew. The leaf buffer of those seven flops sat 437 um south of
them, below the band, already after the clock tree stage. The flops are
held in the band's region, and the legalizer keeps cells of no group out of
a held region, so every leaf buffer of the pass-through's second stage was
pushed out of the band. Ten leaf nets of that stage were 300 to 500 um
long. Before each legalization after the tree, a clock buffer whose loads
all lie in one held region now joins that region's group. The estimated
slew at those clock pins after the tree fell from 0.64 ns to 0.11 ns at
the slow corner.

A first version joined every buffer whose loads lay in one region,
repair buffers included. Repair buffers that split the pass-through's long
wires were then pulled to the east end of the wire, and the next quick
sign-off showed 14 second-stage inputs over the load limit (worst 379.4 fF
on ``u_passthrough.stage1_q[7]$_DFF_PP0_/Q``). Only clock buffers join now.

Load. The port buffer of ``s_axis_tdata[44]`` drove 317 fF after
extraction, 15% above its estimate at global routing, which had passed the
repair margin of 10%. Loads are now repaired to 80% of the limit.

Mutants. The new lookahead code brought a new draw, and five mutants of the
"all" draw survived. One was observable at the ports: a bit of the cursor
block stuck in the compare that takes a block entry arriving beside a
lookup result. The latency run now puts lookup results beside the entry of
a block one bit away, for bits 0 to 7, and catches it. The other four were
judged unobservable at the ports, each for a stated reason (the testbench
commit gives them): an extra read of the upper bank, a BIST enable choosing
between identical inputs, a free-list ready that is low only during
initialization, and a bank read for a zero grant.

Result
------

Quick sign-off of the top with ``--only clocks,electrical,slack`` on the
rebuilt layout (commit ``e86e203``)::

   PASS  electrical   28 of 28 items passed
   PASS  slack        66 of 66 items passed
   PASS  clocks       24 of 24 items passed

``signoff run signoff/txb.toml --only mutants`` on the new testbench::

   all: 86.667 % (at least 85), 26 of 30 caught
   control: 80 % (at least 70), 16 of 20 caught

.. list-table::
   :header-rows: 1

   * - Figure (flow's own report, ``txb``)
     - Failed run
     - After the fixes
   * - slow setup
     - +0.672 ns
     - +0.858 ns
   * - fast hold
     - +0.097 ns
     - +0.057 ns
   * - load over the limit
     - 1 net (317 fF)
     - none
   * - clock pins over 150 ps at typical
     - 7
     - none

The whole runs of both levels follow in the release record.
