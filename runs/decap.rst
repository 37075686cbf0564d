Decoupling capacitance
======================

Release 2.0 holds no decoupling capacitance at either level. Its finish stage fills every free site with plain filler cells, and its settings gave the reason that the kit's decap cells break rule M1.b. No run record showed that marker. These runs put sg13g2_decap_8 and sg13g2_decap_4 into both levels, in a stage of their own after the clock tree and before routing (``flow/decap.tcl``, ``make decap`` and ``make decap-upper``), took both levels through routing, finish, GDS and fill, and ran sign-off's DRC with density on the result. Every run started from main's RTL and flow in a build folder of its own, with ``THREADS=8`` on eight CPUs.

Rule M1.b
---------

The first run placed the decap cells before routing, so that the router routed around them. DRC with density found no marker in the partition (``signoff run signoff/upper_bank.toml --only drc``, 3 of 3 items, 302 s). Rule M1.b ran, and its category in the back-end report is empty::

    Executing rule M1.b
    PASS  drc          3 of 3 items passed, 302 s

To find the marker that the note foresaw, a second run inserted the decap cells the way the note assumed, after detailed routing as part of the fill (``set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}`` in a copy of main's flow). That put 6,220 sg13g2_decap_8 and 342 sg13g2_decap_4 into the partition, each abutting logic cells on both sides and lying under the routed wires. DRC with density again found no marker (3 of 3 items, 297 s).

``make check-decap-abutment`` then abuts both decap cells on each side of every cell of the kit's standard-cell GDS, with the cell and the decap cell each in both orientations of a row (N and FN). In each pair it merges Metal1 (8/0) and measures space and notch as rule M1.b does, against 0.18 um, and it counts only the markers that neither cell has alone. The target runs ``scripts/decap_abutment.py --gds $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds`` in 6 s and ends with::

    pairs measured: 1344 (84 cells x 2 decap cells x 2 sides x 4 orientations)
    closest Metal1 space or notch inside one cell: 0.180 um (sg13g2_a21o_1)
    closest Metal1 across an abutment: 0.213 um (sg13g2_decap_4 east of sg13g2_and2_1 (FN/N))
    M1.b markers that only the pairs have (space or notch under 0.18 um): 0 pairs
    decap_abutment: PASS

No pair came closer than the cells alone. The check fails on a library that it draws itself, with Metal1 of a cell and of both decap cells 0.12 um apart across the abutment (``make check-decap-abutment-fault``)::

    check-decap-abutment-fault: pass, FAIL  sg13g2_decap_4 east of planted_cell (N/N): 1 M1.b markers, first at (0.899,0.599;1.021,1.401) um

It measures neighbours in the same row only, and neither Metal1 pins (8/2) nor the wide-metal space of rule M1.e.

At the top, the DRC of the first run was stopped after four minutes, because the spare-cell fix below changed the layout. The final top, with 14,852 decap cells, has no marker either (3 of 3 items, 2,020 s), rule M1.b included.

The claim therefore does not hold for the kit in use (ihp-sg13g2 0.3.0) and sign-off's deck. The note probably came from flows that add decap cells after routing, where their large Metal1 supply shapes can meet the router's wires. Placed before routing, the router sees them as obstructions. No placement needed a fix for M1.b, and the settings no longer name it.

Placement
---------

The stage marks bins of 30 um at the SRAMs' supply pin edges (40 um out), along the data buses of the SRAMs and the partition with their repeaters (10 um around each cell), in the quarter of the bins with the most cell area, and over the whole partition. In a marked bin the middle of each gap takes decap, and a third of the gap's sites and two sites at each end stay free (*Transmit buffer specification*, Decoupling). Plain filler takes the rest at finish.

.. list-table::
   :header-rows: 1

   * - Level
     - sg13g2_decap_8
     - sg13g2_decap_4
     - Bins marked
     - Free sites at the stage
     - Sites with decap
     - Capacitance
   * - ``txb``
     - 13,178
     - 1,674
     - 1,077 of 6,200 (6,989 cells at SRAM edges, 3,816 on buses, 4,047 in dense logic)
     - 1,149,166
     - 98,942 (8.6%)
     - 672.7 pF
   * - ``upper_bank``
     - 6,255
     - 414
     - all 1,440
     - 72,911
     - 45,441 (62.3%)
     - 310.2 pF

``make check-decap`` then failed on the first full build of the top::

    ERROR: 3 decap cells lie within 10.0 um of a spare cell, first decap_1324

The decap stage had kept 10 um from every spare cell, but the routing stage's legalizer later moved the spare flop ``spare_33_flop_1`` 1.44 um east towards ``decap_1324``, since the spare flops are placed and not fixed. The decap stage now fixes the spare cells where they stand before it places anything, and the check passes on both levels. It fails on a netlist without some of the decap cells (``make check-decap-fault``)::

    check-decap-fault: pass, ERROR: 5534 of 14852 decap cells are missing from the netlist, first decap_1

Before and after
----------------

Before is main's flow rebuilt from main's RTL in a build folder of its own, since the release build folder held an older RTL whose workload run fails on its register ID. Its figures equal ``runs/signoff.csv`` to the digit. After is the flow of this branch. The sign-off items ran with ``--only`` and their own ``--out`` folders, the partition first and the top with ``-D signoff_out`` pointing at the partition's run::

    signoff run signoff/upper_bank.toml --only placement,routing,power,ir,drc,lvs,slack,electrical --out .../so2/upper_bank -j 8
    signoff run signoff/txb.toml --only placement,power,ir,slack,electrical --out .../so/txb -j 4 -D signoff_out=.../so
    signoff run signoff/txb.toml --only power,ir --out .../so2/txb -j 8 -D signoff_out=.../so2
    signoff run signoff/upper_bank.toml --only placement,routing,power,ir,drc,lvs,slack,electrical --out .../so_after/upper_bank -j 8
    signoff run signoff/txb.toml --only placement,routing,power,ir,drc,lvs,slack,electrical --out .../so_after/txb -j 8 -D signoff_out=.../so_after

.. list-table::
   :header-rows: 1

   * - Figure
     - ``txb`` before
     - ``txb`` after
     - ``upper_bank`` before
     - ``upper_bank`` after
   * - Cells on the final layout, fill and decap aside
     - 34,889
     - 34,652
     - 1,939
     - 1,928
   * - Decap cells, capacitance
     - none
     - 14,852, 672.7 pF
     - none
     - 6,669, 310.2 pF
   * - Power at the workload, typical corner, the partition aside
     - 87.28 mW
     - 87.15 mW
     - 93.43 mW
     - 93.55 mW
   * - Leakage, typical corner
     - 10.6 uW
     - 21.7 uW
     - 3.0 uW
     - 8.1 uW
   * - Static IR drop, VDD (top) or VDD_SW (partition)
     - 0.560% (6.72 mV)
     - 0.557% (6.69 mV)
     - 0.215% (2.58 mV)
     - 0.217% (2.60 mV)
   * - Static IR drop, VDD_SW from the taps to the partition's edge
     - 0.075% (0.894 mV)
     - 0.075% (0.895 mV)
     -
     -
   * - Static IR drop, VSS
     - 0.858% (10.30 mV)
     - 0.858% (10.30 mV)
     - 0.210% (2.52 mV)
     - 0.210% (2.52 mV)
   * - IR drop summed over the levels, VDD / VDD_SW / VSS (``make ir-sum``)
     - 0.560% / 0.290% / 1.068%
     - 0.557% / 0.291% / 1.068%
     -
     -
   * - Setup slack, worst over modes and corners
     - 1.171 ns
     - 0.953 ns
     - 1.239 ns
     - 1.674 ns
   * - Hold slack, worst over modes and corners
     - 0.109 ns
     - 0.114 ns
     - 0.123 ns
     - 0.092 ns
   * - Density after fill, Activ / GatPoly
     - 36.03% / 24.08%
     - 36.35% / 24.21%
     - 38.43% / 20.22%
     - 39.22% / 20.42%
   * - Density after fill, Metal1 to Metal5
     - 37.7% to 39.9%
     - 37.6% to 39.8%
     - 36.2% to 45.1%
     - 37.0% to 44.9%
   * - DRC with density
     - no marker (release 2.0 record, not rerun)
     - no marker, 3 of 3 items (2,020 s)
     - no marker
     - no marker
   * - LVS
     - clean (release 2.0 record, not rerun)
     - clean, 13 of 13 items
     - clean, 10 of 10 items
     - clean, 10 of 10 items

Each decap cell leaks about 0.75 nW at the typical corner, which is all of the leakage's rise. The power of the workload moves by less than 0.2%. The partition's worst hold fell from 0.123 to 0.092 ns at the fast corner, still above the routed repair margin of 0.05 ns, and its worst setup, on the read data's output ports, rose by 0.43 ns. The top's worst setup fell from 1.171 to 0.953 ns at the slow corner, on the input path from ``cmd_queue[0]`` to ``u_queue_manager.command_reach_q``, which the flow's own extracted timing also shows (0.946 to 0.765 ns). It stays positive in every mode and corner. The first before run of the top followed a partition run without DRC and LVS, and it left the partition's power out (87.28 mW, VSS 0.413%, with the note that the partition's power is only what Liberty states). The second followed a partition run with them and counted the partition's 93.43 mW (180.72 mW in all), as the after run did, so the IR rows above come from it.

Checks
------

On the after build these passed: ``make checks`` (reset, scan shift, power cycle and BIST on RTL and netlists, with every planted bad input failing as it must), ``make equivalence-upper`` and ``make equivalence`` with ``EQ_STAGE=6_final`` (both EQUIVALENT, the 6,669 and 14,852 decap instances dropped as cells without function), ``make handoff check-handoff`` (4 of 4 parts and every bad copy failing), ``make fill-timing check-fill-fault`` (setup cost of the fill 0.086 ns at the slow corner), ``make check-current`` on the after sign-off runs, ``make check-decap check-decap-fault``, ``make check-boundary``, ``make crosscheck`` on the after sign-off runs (flat timing in all 9 mode and corner runs, level skew, the IR sum and utilization, 56.3% as before), ``make ci-flow`` and ``make check-floorplan check-floorplan-fail``.

Not run: the whole sign-off of either level, its bench, gate-level, mutant and record checks, DRC and LVS of the before build's top (release 2.0's record stands for them), and ``make check-floorplan CHECK_STAGE=6_final``, which stops on the final DEF's NONDEFAULTRULES section before it reaches a decap cell. Dynamic IR drop is not analysed, so the droop in *Transmit buffer specification*, Decoupling, is a first-order estimate. The comments of ``flow/settings_route.tcl`` changed after these runs. No setting did.
