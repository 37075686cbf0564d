Metal-only change of release 1.1
================================

Release 1.1 changes three things in the function of ``txb``. ``STATUS`` gains ``SUPPLY_LOST`` (bit 14), ``ID`` reads revision 2, and the ingress no longer drops an SDU whose first beat meets the start of a power-down drain (design review row P1). All three are made on the release 1.0 layout with the spare cells that 1.0 placed, and ``upper_bank`` is not touched. The figures below come from the development runs of this change, on a build of release 1.0 rebuilt from commit ``824c9ba``, unless they name the release run (*Release 1.1*).

Base
----

``make base`` unpacks commit ``824c9ba`` with ``git archive`` into ``build/base/source`` and runs that commit's own make files there (``gds-upper views-upper handoff``), so that the frozen RTL and scripts are exactly those of release 1.0. Rebuilt with 8 threads, the base's final DEFs equal the release 1.0 run's byte for byte. The GDS files differ only in the dates that the release 1.0 stream writer put into them, so they are compared by ``scripts/gds_digest.py``, which hashes the stream with its dates cleared.

.. code-block:: text

   12a19037a674c86878eb9f6e103845a304c5d2d974b7ebab666cd18fa4c0a15c  txb/6_final.def
   87e8222f30bb26c3cf7539706ff747ee8ba25359208c878825eedd73f79313bd  upper_bank/6_final.def
   d030bdf11a803be1f725f117ba6540d065d8601cb278198a36816d9eb4540f49  txb/6_final.gds  (5959062 records, dates cleared)
   435bb78fb4b775fa329f4102d8f1d4a9e5c50722fa5a7c257bba28e303351694  upper_bank/6_final.gds  (440957 records, dates cleared)

Mapping the change
------------------

No tool computes a functional patch, so ``eco/find_nets.py`` finds the nets of release 1.0's netlist that already carry the functions the change reads. It simulates the netlist with 4,096 random patterns, the register outputs and ports free, and matches each net's values against the wanted function of named registers. The address decodes of ``STATUS`` and of ``ID`` reads, the write strobe, the power controller's busy state, the isolation, ``UPPER_ON`` inverted and the ingress's barred-spare term all exist as nets. A match by simulation is a candidate only, and equivalence with the resynthesized RTL proves the result.

``eco/connect.tcl`` then rewires the spare cells nearest to the logic they serve. It changes no cell's master or place, and adds or removes none. Each new register is a spare flop with a spare mux in front as its scan multiplexer, stitched in front of the nearest ``clk_core`` scan flop of its unit. Every leaf of the clock tree already drives the kit's fanout limit of 8, so each new flop takes its clock from the nearest inner tree net with room for one load, through two spare inverters that stand in for a leaf buffer.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
   * - ``SUPPLY_LOST`` register, next state and scan mux
     - 1 flop, 4 NAND2 (two as inverters), 4 NOR2, 2 muxes (one as AND gate), 1 inverter
   * - its clock
     - 2 inverters
   * - ``STATUS`` bit 14 read
     - 2 NAND2, 1 inverter
   * - ``ID`` bits 0 and 1
     - 2 NOR2, 2 inverters
   * - ingress drain register, its clock and scan mux
     - 1 flop, 2 inverters, 1 mux

The drain register's inverted output replaces the drain input of the existing NAND2 that bars an upper spare, which serves both the beat's use of the spare and its return. The chains gain one flop each: chain 0 (the ingress register) and chain 1 (``SUPPLY_LOST``) hold 1,269 flops. ``scripts/scan_chains.py`` now follows a chain through a mux whose select comes from ``scan_en`` into a plain flop, and fails a clocked plain flop that is on no chain. ``tests/cases/scan_mux_select_tied.sed`` ties that select low, and the trace then stops at the flop before the mux, as it must.

Routing
-------

``eco/route.tcl`` drops the wires of the nets that lost a pin, reconnects each pin that joined an already routed net inside an incremental global route, and routes in detail. The router loads the standing wires and reroutes only the touched nets and the neighbours that make way.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Signal layers limited to Metal1 to Metal3 for the change
     - 7,115 nets had wire above Metal3 and were routed anew; 22,769 violations after 8 rounds in 16 minutes. Stopped.
   * - Standing layers, wires of every touched net dropped
     - 0 violations, 0 antenna violations, in 3 s; 56 nets changed on Metal1 to Metal5
   * - As above, with Metal4 and Metal5 taken out of the global route's capacity
     - no effect on the layers used; the setting was dropped
   * - Wires dropped only on nets that lost a pin
     - 0 violations, 0 antenna violations; the upper routing layers still change, because several source nets are routed anew

The change therefore touches Metal1 to Metal5 and Via1 to Via4. TopVia1, TopMetal1, TopVia2 and TopMetal2, the cells and every base layer are unchanged, and the sign-off configuration holds them as frozen. A change on fewer masks would need the held nets' wires made special in a scratch session and the new wiring spliced into the DEF. That was not tried.

Result
------

Sign-off of the patched top with ``--only frozen,structure,crossings,equiv,size`` passed in the development runs, with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0. The release run touched 59 nets and counted 80 rerouted, with the neighbours that made way, and gave setup +1.107 ns and hold +0.096 ns, as release 1.0 did (*Release 1.1*). The new paths are short and far from critical. The flow's own report on the patched top gave a fast-corner hold of +0.018 ns on a ``scan_in`` input path, against +0.057 ns on release 1.0, because its constraint helper picked another register as the clock's mean arrival once the new sinks were in the tree. Sign-off, which uses its own reference, did not move.

The first version of the change qualified the loss by ``UPPER_ON`` alone. A review of the change from the interface specification found that a loss during a power-down's drain or a power-up's reseed then went unreported while the bank still served data (design review rows V1 and V2), and the rule became the bank serving data. That took two more NAND2 (one as an inverter) and a mux used as an AND gate, and equivalence and ``frozen`` passed again.

Not checked in these runs: DRC, LVS and the bench, which the release run covers.
