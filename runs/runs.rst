Runs
====

Each row is one run of the flow that decided something. Timing is at the slow corner unless a corner is named. WNS and TNS are setup, hold is the worst hold slack over the slow and fast corners, overflow is the count of global-routing edges short of free tracks, and area is the placed standard-cell utilization of the ``txb`` core. The records beside this file give the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - first placement, staging depth 8 (placement record)
     - ``txb``
     - detailed placement
     - +0.579
     - 0
     - not timed
     - not routed
     - not run
     - 57%
   * - first placement, staging depth 8 (placement record)
     - ``upper_bank``
     - detailed placement
     - +0.814
     - 0
     - not timed
     - not routed
     - not run
     - n/a
   * - placement at 1.6:1, staging depth 9 (placement record)
     - ``txb``
     - detailed placement
     - +0.202
     - 0
     - not timed
     - not routed
     - not run
     - 54.4%
   * - placement at 1.6:1, staging depth 9 (placement record)
     - ``upper_bank``
     - detailed placement
     - +0.752
     - 0
     - not timed
     - not routed
     - not run
     - n/a
   * - first route, earlier floorplan (route record)
     - ``txb``
     - detailed routing
     - +0.367
     - 0
     - -0.034 (fast)
     - 0
     - 0 router violations
     - n/a
   * - 1.6:1, pass-through output buffers outside the band (route record)
     - ``txb``
     - global routing, stopped
     - -1.556
     - -8.355
     - +0.101 (fast)
     - 7,295 edges
     - not routed
     - n/a
   * - 1.6:1, buffers moved into the band (route record)
     - ``txb``
     - detailed routing
     - +0.840
     - 0
     - +0.073 (fast)
     - 0
     - 0 router violations
     - n/a
   * - 1.6:1 (route record)
     - ``upper_bank``
     - detailed routing
     - +1.254
     - 0
     - +0.067 (fast)
     - 0
     - 0 router violations
     - n/a
   * - first whole sign-off, 3 um TopMetal straps (IR drop record)
     - ``txb``
     - sign-off, FAIL on ``ir`` only
     - +1.046
     - 0
     - +0.104
     - 0
     - 0
     - 54.8%
   * - whole sign-off, widened straps, drain fix (sign-off records)
     - ``upper_bank``
     - SIGNOFF PASS
     - +1.171
     - 0
     - +0.111
     - 0
     - 0
     - n/a
   * - whole sign-off, widened straps, drain fix (sign-off records)
     - ``txb``
     - SIGNOFF PASS
     - +1.145
     - 0
     - +0.118
     - 0
     - 0
     - 54.8%
   * - whole sign-off after lookahead and spares (closure record)
     - ``upper_bank``
     - SIGNOFF PASS
     - +1.314
     - 0
     - +0.120
     - 0
     - 0
     - n/a
   * - whole sign-off after lookahead and spares (closure record)
     - ``txb``
     - sign-off, FAIL on ``clocks``, ``electrical``, ``mutants``
     - flow +0.672
     - 0
     - flow +0.097 (fast)
     - 0
     - 0
     - 55.2%
   * - quick sign-off, all buffers joined the held regions (closure record)
     - ``txb``
     - sign-off ``--only``, FAIL on ``electrical``
     - flow +0.444
     - 0
     - flow +0.054 (fast)
     - 0
     - not run
     - 55.2%
   * - release 1.0, commit ``824c9ba`` (release record)
     - ``upper_bank``
     - SIGNOFF PASS
     - +1.240
     - 0
     - +0.123
     - 0
     - 0
     - n/a
   * - release 1.0, commit ``824c9ba`` (release record)
     - ``txb``
     - SIGNOFF PASS
     - +1.107
     - 0
     - +0.096
     - 0
     - 0
     - 55.2%
   * - metal-only change, routing held to Metal1 to Metal3 (metal-only change record)
     - ``txb``
     - detailed routing, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 22,769
     - 55.2%
   * - metal-only change, standing layers (metal-only change record)
     - ``txb``
     - final
     - +0.858 (flow)
     - 0
     - +0.018 (flow, fast)
     - 0
     - 0
     - 55.2%
   * - release 1.1, commit ``b3056ad``, partition of release 1.0 (release 1.1 record)
     - ``upper_bank``
     - SIGNOFF PASS
     - +1.240
     - 0
     - +0.123
     - 0
     - 0
     - n/a
   * - release 1.1, commit ``b3056ad``, metal-only change on release 1.0 (release 1.1 record)
     - ``txb``
     - SIGNOFF PASS
     - +1.107
     - 0
     - +0.096
     - 0
     - 0
     - 55.2%

   * - fill, first sign-off of the filled partition (fill record)
     - ``upper_bank``
     - SIGNOFF FAIL
     - +1.240
     - 0
     - +0.123
     - 0
     - 4 (``M3Fil.b``) and ``TM2.c``
     - n/a
   * - release 1.2, commit ``dd90c8f``, partition of release 1.0 with fill (release 1.2 record)
     - ``upper_bank``
     - SIGNOFF OPEN (``TM2.c``)
     - +1.240
     - 0
     - +0.123
     - 0
     - ``TM2.c`` only
     - n/a
   * - release 1.2, commit ``dd90c8f``, release 1.1 with fill (release 1.2 record)
     - ``txb``
     - SIGNOFF OPEN (LVS inside the partition)
     - +1.107
     - 0
     - +0.096
     - 0
     - 0, density clean
     - 55.2%
   * - grid change, trial on the working build (grid record)
     - ``upper_bank``
     - SIGNOFF PASS
     - +1.239
     - 0
     - +0.123
     - 0
     - 0, density clean
     - n/a
   * - grid change, trial on the working build, ``--only frozen,grid,routing,macros,power,ir,lvs,levels`` (grid record)
     - ``txb``
     - SIGNOFF PARTIAL, all eight pass
     - not run
     - not run
     - not run
     - 0
     - not run
     - 55.2%
   * - release 1.3, commit ``a42f9b2`` (release 1.3 record)
     - ``upper_bank``
     - SIGNOFF PASS
     - +1.239
     - 0
     - +0.123
     - 0
     - 0, density clean
     - n/a
   * - release 1.3, commit ``a42f9b2`` (release 1.3 record)
     - ``txb``
     - SIGNOFF PASS
     - +1.107
     - 0
     - +0.096
     - 0
     - 0, density clean
     - 55.2%
   * - release 2.0 flow on the present RTL, pins placed by the flow (release 2.0 trial record)
     - ``txb``
     - fill; frozen failed on 793 pins
     - +0.447, flow's timer
     - 0
     - +0.061, flow's timer
     - 0
     - 0 router markers
     - not measured
   * - release 2.0 flow on the present RTL, pins of release 1.3 (release 2.0 trial record)
     - ``upper_bank``
     - SIGNOFF PASS
     - +1.239
     - 0
     - +0.123
     - 0
     - 0, density clean
     - n/a
   * - release 2.0 flow on the present RTL, pins of release 1.3 (release 2.0 trial record)
     - ``txb``
     - SIGNOFF FAIL on record alone
     - +0.787
     - 0
     - +0.081
     - 0
     - 0, density clean
     - 55.2%
   * - release 2.0, commit ``f68235e`` (release 2.0 record)
     - ``upper_bank``
     - SIGNOFF PASS
     - +1.239
     - 0
     - +0.123
     - 0
     - 0, density clean
     - n/a
   * - release 2.0, commit ``f68235e`` (release 2.0 record)
     - ``txb``
     - SIGNOFF OPEN on the mutant draw alone
     - +0.927
     - 0
     - +0.086
     - 0
     - 0, density clean
     - 56.1%
   * - release 2.0, commit ``ad92715`` (release 2.0 record)
     - ``upper_bank``
     - SIGNOFF PASS
     - +1.239
     - 0
     - +0.123
     - 0
     - 0, density clean
     - n/a
   * - release 2.0, commit ``ad92715`` (release 2.0 record)
     - ``txb``
     - SIGNOFF PASS
     - +1.171
     - 0
     - +0.109
     - 0
     - 0, density clean
     - 56.3%
   * - decap cells inserted as fill after routing, trial on main's flow (decap record)
     - ``upper_bank``
     - DRC with density
     - +1.124
     - 0
     - +0.092 (fast)
     - 0
     - 0, density clean
     - n/a
   * - decap cells in their own stage before routing (decap record)
     - ``upper_bank``
     - DRC, LVS, slack, power, IR drop
     - +1.674
     - 0
     - +0.092
     - 0
     - 0, density clean
     - n/a
   * - decap cells in their own stage before routing, spare cells fixed (decap record)
     - ``txb``
     - DRC, LVS, slack, power, IR drop
     - +0.953
     - 0
     - +0.114
     - 0
     - 0, density clean
     - 56.3%
   * - release 2.1, commit ``a8b01c6`` (release 2.1 record)
     - ``upper_bank``
     - SIGNOFF PASS
     - +1.674
     - 0
     - +0.092
     - 0
     - 0, density clean
     - n/a
   * - release 2.1, commit ``a8b01c6`` (release 2.1 record)
     - ``txb``
     - SIGNOFF PASS
     - +0.863
     - 0
     - +0.093
     - 0
     - 0, density clean
     - 56.4%
   * - decap in every tile, droop estimate as an RC grid, trial of commit ``9871ae3`` (droop record)
     - ``txb``
     - SIGNOFF PASS but ``levels`` (partition run without its record)
     - +1.011
     - 0
     - +0.094
     - 0
     - 0, density clean
     - 56.4%
   * - release 2.2, commit ``10a0e2a`` (release 2.2 record)
     - ``upper_bank``
     - SIGNOFF PASS
     - +1.276
     - 0
     - +0.093
     - 0
     - 0, density clean
     - n/a
   * - release 2.2, commit ``10a0e2a`` (release 2.2 record)
     - ``txb``
     - SIGNOFF PASS
     - +1.011
     - 0
     - +0.094
     - 0
     - 0, density clean
     - 56.4%
   * - release 2.3 RTL, integration build of ``a94da4f``, sign-off without release 1.3's rebuild, stopped in DRC (release 2.3 record)
     - ``txb``
     - sign-off partial: ``slack``, ``equiv``, ``electrical``, ``antenna`` passed, ``frozen`` without its reference
     - +0.707 (flow)
     - 0
     - +0.081 (flow)
     - 0
     - not run
     - 56.6%
   * - first release build of release 2.3, commit ``649ddb4`` (release 2.3 record)
     - ``txb``
     - SIGNOFF PASS, project checks stopped at ``check-scan-fault``
     - +1.007
     - 0
     - +0.103
     - 0
     - 0, density clean
     - 56.6%
   * - release 2.3, commit ``efbbfe8`` (release 2.3 record)
     - ``upper_bank``
     - SIGNOFF PASS
     - +1.276
     - 0
     - +0.093
     - 0
     - 0, density clean
     - n/a
   * - release 2.3, commit ``efbbfe8`` (release 2.3 record)
     - ``txb``
     - SIGNOFF PASS, project checks stopped at ``sim-before-fix``, passed on the same build at ``1167eae``
     - +1.007
     - 0
     - +0.103
     - 0
     - 0, density clean
     - 56.6%
   * - release 2.4 RTL, integration build of ``4da82b6`` with the bench of ``61d2322`` (release 2.4 record)
     - ``txb``
     - sign-off passed but ``record`` (release 2.3's figures), project checks stopped at ``check-handoff``
     - +1.076
     - 0
     - +0.098
     - 0
     - 0, density clean
     - 56.7%
   * - release 2.4, commit ``0b3803d`` (release 2.4 record)
     - ``upper_bank``
     - SIGNOFF PASS
     - +1.276
     - 0
     - +0.093
     - 0
     - 0, density clean
     - n/a
   * - release 2.4, commit ``0b3803d`` (release 2.4 record)
     - ``txb``
     - SIGNOFF PASS, project checks passed
     - +1.076
     - 0
     - +0.098
     - 0
     - 0, density clean
     - 56.7%
