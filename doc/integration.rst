Transmit buffer integration
===========================

The transmit buffer (``txb``) stores RLC data for 256 queues in 512 blocks of 64 bytes, held in two banks of four 1024x32 SRAMs. It accepts one 128-bit AXI4-Stream word per cycle and returns byte-packed grants at the same rate on ``clk_core`` at 103 MHz, and it has a register port on ``clk_reg`` at 25 MHz. The upper bank is a hardened partition (``upper_bank``, instance ``u_upper_bank``) in the northeast corner of the block. It runs on the switched rail VDD_SW, which a board load switch removes under the block's control, and everything else runs on VDD. You receive the block as one hard macro with both levels merged, and this guide gives what your chip must provide around it. The ports, registers and their behaviour are given in *Transmit buffer interface*, and the structure and budgets in *Transmit buffer specification*. Figures from the sign-off runs and the project's checks are those of release 2.4, the run of ``make signoff`` that its record names (*Release 2.4*, runs/signoff.csv), unless a figure names an earlier release.

Release 2.4
-----------

Release 2.4 (commit ``0b3803d``) is release 2.3 with a mended egress and ingress, taken through the whole flow. Release 2.3's egress can send another block's bytes when a grant starts on an old tail that an enqueue links while the tail's entry is read, and its ingress can hold back the return of every dropped SDU's blocks while malformed SDUs keep coming, so do not use release 2.3. The layout keeps release 1.3's outline, ports, pin shapes, pin order and sixteen supply taps, so your floorplan and the abstract's boundary stay. Both levels passed every sign-off check and release bar, and every project check passed, in one clean run, so release 2.4 is the signed-off release (*Release 2.4* run record).

======================================================  ================================================================================
Take again                                              Stays as in release 2.3
======================================================  ================================================================================
``txb.gds`` and ``txb.lef`` (cells and obstructions)    outline, every pin and supply tap, its layer, place and order (``txb.pins``)
timing views ``txb_CORNER.lib`` and ``txb.sdc``         ``txb.upf``, the power sequences and their timing, the register map
netlists ``txb.v`` and ``upper_bank.v``, parasitics     the partition's GDS, netlist and views
======================================================  ================================================================================

What changes at the interface (*Transmit buffer interface*):

- ``ID`` reads 0x54584206, so that software can tell release 2.4 from release 2.3 (0x54584205).
- Every grant sends the bytes of its own queue, also when it starts on an old tail that an enqueue links while that tail's entry is read.
- The blocks of each dropped SDU return within the bound that the interface states while more SDUs are dropped, and ``FREE_COUNT`` counts them as they return. Release 2.3 returned none while malformed SDUs came two edges apart.
- The slow timing view gives ``s_axis_tkeep[0]`` to ``[3]`` up to 0.031 ns less setup slack than the routed block, so your timing of those ports with the view is pessimistic by that much.

Release 2.3
-----------

Release 2.3 (commit ``efbbfe8``) is release 2.2 with a mended egress, acknowledge, release walk, lookup slot and register port, taken through the whole flow. It must not be used for the faults that release 2.4 mends. Release 2.2's egress can send another queue's data or bytes past the end of an SDU, and its acknowledge can wait without end behind a stream of requests of its queue, so do not use release 2.2. The layout keeps release 1.3's outline, ports, pin shapes, pin order and sixteen supply taps, so your floorplan and the abstract's boundary stay. Both levels passed every sign-off check and release bar in one clean run, and every project check passed on that run's build once one check's make file was mended, so the release waits only for a clean run with the mended check (*Release 2.3* run record).

======================================================  ================================================================================
Take again                                              Stays as in release 2.2
======================================================  ================================================================================
``txb.gds`` and ``txb.lef`` (cells and obstructions)    outline, every pin and supply tap, its layer, place and order (``txb.pins``)
timing views ``txb_CORNER.lib`` and ``txb.sdc``         ``txb.upf``, the power sequences and their timing, the register map
netlists ``txb.v`` and ``upper_bank.v``, parasitics     the partition's GDS, netlist and views
======================================================  ================================================================================

What changes at the interface (*Transmit buffer interface*):

- ``ID`` reads 0x54584205, so that software can tell release 2.3 from release 2.2 (0x54584204).
- An acknowledge waits only for the grants of its queue accepted before it, and answers within 16 + 4n edges of the later of its accepting edge and the last beat of those grants, whatever requests follow it. Its range is checked against the cursor that those earlier grants leave.
- A dropped SDU never holds ``s_axis_tready`` low beyond one cycle at its boundary, and its blocks return to the free list beside acknowledges, at most 16 + 4n edges after its last beat when no acknowledge runs.
- A core reset reaches the register port through a synchronizer. An access caught by it completes with its value or with ``reg_ack`` and ``reg_rdata`` of zero, and the port can still start or acknowledge an access up to the third ``clk_reg`` edge after ``rst_core_n`` falls (fourth in silicon).
- The IR-drop figures and the currents below are taken over the workload's full-rate window, not over the whole run.

Release 2.2
-----------

Release 2.2 (commit ``10a0e2a``) is release 2.1 with a new ``ID``, decap in every tile of both levels and the register access time stated in ``clk_reg`` edges, taken through the whole flow. Its layout keeps release 1.3's outline, ports, pin shapes, pin order and sixteen supply taps, so your floorplan and the abstract's boundary stay. It passed every sign-off check, release bar and project check at both levels and was the signed-off release before release 2.3 (*Release 2.2* run record).

======================================================  ================================================================================
Take again                                              Stays as in release 2.1
======================================================  ================================================================================
``txb.gds`` and ``txb.lef`` (cells and obstructions)    outline, every pin and supply tap, its layer, place and order (``txb.pins``)
timing views ``txb_CORNER.lib`` and ``txb.sdc``         ``txb.upf``, the power sequences and their timing, the register map
netlists ``txb.v`` and ``upper_bank.v``, parasitics     the function at every port
======================================================  ================================================================================

What changes at the interface (*Transmit buffer interface*):

- ``ID`` reads 0x54584204, so that software can tell release 2.2 from releases 2.0 and 2.1 (0x54584203). A driver that reads 0x54584203 on a block whose grants empty their queues must check the release by other means, since release 2.0 can idle there and release 2.1 does not.
- A register access takes 4 ``clk_reg`` edges from its start to ``reg_ack`` in simulation and 4 to 6 in silicon, and the port can start the next access 3 or 4 edges after ``reg_ack`` (*Transmit buffer interface*, Register port). The RTL is unchanged from release 2.1 there, and the bench checks the bound on every access.
- Decap fills every tile of both levels up to the room kept for repairs and fixes, 6.69 nF on VDD and 0.42 nF on VDD_SW, and it leaks 0.11 mW at the top. Its droop is a first-order estimate over the 60 mV budget in most tiles of both levels (*Transmit buffer specification*, Decoupling). Check the block's droop with your package model in the chip's dynamic IR analysis.
- The final netlists hold 141,338 decap cells in the top and 8,976 in the partition, instances without signal pins. Keep them in your netlist for LVS.

Release 2.1
-----------

Release 2.1 (commit ``a8b01c6``) is release 2.0 with a changed egress and queue manager and with decap cells at both levels, taken through the whole flow. Its layout keeps release 1.3's outline, ports, pin shapes, pin order and sixteen supply taps, so your floorplan and the abstract's boundary stay. It passed every sign-off check, release bar and project check at both levels and was the signed-off release before release 2.2 (*Release 2.1* run record).

======================================================  ================================================================================
Take again                                              Stays as in release 2.0
======================================================  ================================================================================
``txb.gds`` and ``txb.lef`` (cells and obstructions)    outline, every pin and supply tap, its layer, place and order (``txb.pins``)
timing views ``txb_CORNER.lib`` and ``txb.sdc``         ``txb.upf``, the power sequences and their timing, the register map
netlists ``txb.v`` and ``upper_bank.v``, parasitics     your driver's procedures
======================================================  ================================================================================

What changes at the interface (*Transmit buffer interface*):

- A grant that follows a grant of its queue that took all of the queue's data no longer costs idle output cycles, under the same conditions as any other queue switch. A scheduler that asks each queue for all that it holds now gets an idle-free rotation.
- A zero-budget request between grants of one queue, and a rewind that waits long behind back-to-back short grants, no longer make a later grant of that queue send the wrong data (*Design review*, rows K2 and K5).
- ``ID`` still reads 0x54584203, as in release 2.0, so software cannot tell the two releases apart by it.
- The final netlists hold the decap cells (sg13g2_decap_8 and sg13g2_decap_4) as instances without signal pins. Keep them in your netlist for LVS.

Release 2.0
-----------

Release 2.0 (commit ``ad92715``) is new RTL taken through the whole flow at both levels. Its layout keeps release 1.3's outline, ports, pin shapes, pin order and sixteen supply taps, so your floorplan and the abstract's boundary stay. It passed every sign-off check, release bar and project check at both levels and was the signed-off release before release 2.1 (*Release 2.0* run record). A first build at commit ``f68235e`` missed one mutant bar of the testbench and was not released.

======================================================  ================================================================================
Take again                                              Stays as in release 1.3
======================================================  ================================================================================
``txb.gds`` and ``txb.lef`` (cells and obstructions)    outline, every pin and supply tap, its layer, place and order (``txb.pins``)
timing views ``txb_CORNER.lib`` and ``txb.sdc``         ``txb.upf``, the power sequences and their timing
netlists ``txb.v`` and ``upper_bank.v``, parasitics
the ``ID`` value, and your driver's acknowledge
and supply-loss procedures
======================================================  ================================================================================

What changes at the interface (*Transmit buffer interface*):

- A grant of a queue that returns every other grant, or that follows an acknowledge or size query, no longer costs idle output cycles, as long as each request is accepted at least 9 edges before the last beat of the grant ahead. If you keep ``rd_req_valid`` high between requests, every request meets that condition.
- An acknowledge deletes only data before the cursor and holds no request. Only the first acknowledge of a queue after a rewind may delete data that has not been sent again, and it holds the later requests of that queue until it has been applied. If your software acknowledges data that was never sent, rewind the queue first.
- ``s_axis_tready`` falls for at most a block fetch at the start of a power-down, and SDUs take lower and upper blocks in turn while the upper bank is on.
- Blocks that an acknowledge frees serve a beat from the fifth ``clk_core`` edge after its response. With no other block free, an SDU whose beat needs a block before that is dropped and counted in ``OVERFLOW_COUNT``.
- A ``BIST_START`` write closes the data ports at their next transfer boundary: an SDU already begun is received whole, and no port accepts a new transfer until ``READY`` returns. BIST is still refused while a queue holds data.
- ``ID`` reads 0x54584203, so that software can tell release 2.0 from releases 1.1 to 1.3 (0x54584202).
- While one-beat grants follow one another back to back, a command's response can come up to 8 edges later than with longer grants (24 + 4n edges for an acknowledge that reads n blocks).

Release 1.3
-----------

Release 1.3 is release 1.2 with the partition's TopMetal2 mesh drawn in the partition, where release 1.0 to 1.2 drew it in the top. Each level now draws every supply shape inside its own outline, and each is DRC-clean, LVS-clean and density-clean on its own. Only TopMetal2 and TopVia2 of VDD_SW and VSS changed, in both levels, and the partition's supply pins moved from TopMetal1 to TopMetal2. The block's taps keep their number, sides, places and sizes.

======================================================  ================================================================================
Take again                                              Stays as in release 1.2
======================================================  ================================================================================
``txb.gds``                                             every pin and supply tap, its layer, place and order (``txb.pins``)
                                                        ``txb.lef``, the same pins and obstructions (its pins are listed in another order)
                                                        timing views ``txb_CORNER.lib`` and ``txb.sdc``
                                                        netlists ``txb.v`` and ``upper_bank.v``, and their parasitics
                                                        ``txb.upf``, the power sequences and their timing
======================================================  ================================================================================

The release 1.3 sign-off holds the database of each level equal to the released one in every layer, cell, pin and the outline, with only the nets VDD_SW and VSS allowed to change (``[frozen]`` of both configurations, *Partition grid of release 1.3*).

Release 1.2 was release 1.1 with metal and active fill in the GDS of both levels, so that the block is density-clean on its own (see Fill and density below). The fill is drawn in the GDS alone. The database of each level is release 1.1's, and so is every view but the GDS.

======================================================  ================================================================================
Take again                                              Stays as in release 1.1
======================================================  ================================================================================
``txb.gds``, which holds the fill of both levels        every pin, its layer, place and order (``txb.pins``), and ``txb.lef``
                                                        timing views ``txb_CORNER.lib`` and ``txb.sdc``
                                                        netlists ``txb.v`` and ``upper_bank.v``, and their parasitics
                                                        ``txb.upf``, the power sequences and their timing
======================================================  ================================================================================

The release 1.2 sign-off holds the database of each level equal to release 1.1's in every layer, cell, pin and the outline (``[frozen]`` of both configurations). The parasitics and timing views leave the fill's capacitance out, and Fill and density below gives what it costs.

Release 1.1 was a metal-only revision of release 1.0 (commit ``824c9ba``). It added ``SUPPLY_LOST`` to ``STATUS``, set the revision byte of ``ID`` to 2, and stopped the ingress from dropping an SDU whose first beat meets the start of a power-down. It rewired spare cells of the top on Metal1 to Metal5 and Via1 to Via4, and left the partition as release 1.0 had it. If you integrated release 1.0, take again the register map, the timing views, ``txb.v`` and its parasitics, and note that scan chains 0 and 1 are one flop longer each.

You can rebuild release 1.2 with ``make signoff`` in a checkout of ``7f2ddaa``, release 1.1 with ``make signoff`` in a checkout of ``b3056ad``, and release 1.0 with ``make handoff`` in a checkout of ``824c9ba``. ``make base`` in this checkout rebuilds release 1.0 under ``build/base/``.

Hand-off views
--------------

``make grid-handoff`` rebuilds release 1.0 from its commit, applies the change of release 1.1 to its top, moves the partition's TopMetal2 mesh into it, fills both levels and gathers the views of the top in ``build/grid/txb/handoff/`` (under the folder that ``BUILD`` names, if you set it). ``make handoff`` still takes the current RTL through the whole flow into ``build/txb/handoff/``, but that layout is not the released one.

======================================================  =====================================================================================
File                                                    Contents
======================================================  =====================================================================================
``txb.gds``                                             layout of both levels with the partition merged in, filler cells placed, and the fill of each level in its own top cell
``txb.lef``                                             abstract with the outline, signal pins, supply taps and obstructions
``txb_slow.lib``, ``txb_typ.lib``, ``txb_fast.lib``     timing views of the functional mode, one for each corner
``txb.v``, ``upper_bank.v``                             final netlists of both levels, without filler cells
``txb_CORNER.spef``, ``upper_bank_CORNER.spef``         parasitics of each level at each corner (``slow``, ``typ``, ``fast``)
``txb.sdc``                                             constraints of the functional mode, as read on the routed clock tree
``txb.upf``                                             power intent
``txb.pins``                                            pin order
======================================================  =====================================================================================

``make signoff`` rebuilds release 1.0, applies the change of release 1.1, fills both levels, signs off the partition and then the top, runs the project's own checks and reads every hand-off view back with ``make check-handoff``. That check compares the abstract's setup and hold slack at every port, at the slow, typical and fast corners, with the routed block's own, within 0.020 ns. It also compares the GDS top cell and its size with the LEF and the pin order with the final DEF, and it reads the UPF through the flow's reader. The abstract cannot carry the maximum-delay constraints on ``pwr_good``, ``rst_core_n`` and ``rst_reg_n``, so its arcs for those three inputs read up to 2.2 ns more slack than the block at the slow corner, and you should not take them at face value.

Outline and pins
----------------

The outline is a rectangle of 1.6:1 with its origin at the lower-left corner. Every coordinate in this guide is in the block's own frame and in um. The die and core sizes are derived in *Transmit buffer specification*, Outline and Partition. The partition sits flush with the core's northeast corner, so it starts at 10.08 + 2,994.72 - 1,430.40 = 1,574.40 um in x and 11.34 + 1,859.76 - 884.52 = 986.58 um in y.

==================  ====================  ======================
Item                Size (um)             Lower-left corner (um)
==================  ====================  ======================
die, the outline    3,014.88 x 1,884.30   (0, 0)
core                2,994.72 x 1,859.76   (10.08, 11.34)
``upper_bank``      1,430.40 x 884.52     (1,574.40, 986.58)
==================  ====================  ======================

The 817 signal pins lie on the outline, at least 0.42 um apart. The counts below are those of the final layout (*Checks across both levels*, Utilization and pin sides).

=====  ======  =====  ==================================================================================================
Edge   Layer   Count  Pins
=====  ======  =====  ==================================================================================================
west   Metal3  315    ingress, and ``fh_dl_in`` around mid-height
east   Metal3  160    ``fh_dl_out``, in the band between the two banks
south  Metal2  249    read request, egress, commands and responses, and ``clk_core`` with ``rst_core_n`` at mid-width
north  Metal2  93     register port, ``clk_reg``, ``rst_reg_n``, power control and test, all west of the partition
=====  ======  =====  ==================================================================================================

The pin order is the one that the final layout holds. ``make handoff`` writes it to ``txb.pins`` with ``scripts/pin_order.py``, which reads the final DEF and lists every signal pin with its edge, index, name, direction, layer and position. West and east pins are listed from south to north, and south and north pins from west to east. Supply taps are not listed. The floorplan fixes only the range of each pin group along its edge (``flow/floorplan_txb.tcl``), and a new layout can reorder pins within a group. Always take the order from the hand-off folder of the release that you integrate.

Supply taps
-----------

Every supply connection of the block is a TopMetal2 pin, 10 um long, made in the power grid stage (``flow/pdn.tcl`` and ``flow/supply_taps.tcl``). The flow removes every other pin that the grid makes at a strap end. Each tap sits on the strap of its net nearest the position that the flow aims at, and its position follows from the strap pitch of 40 um. TopMetal2 straps run east-west, centred at y = 23.1 + 40k um for VDD and VDD_SW and 20 um higher for VSS. The flow chooses this offset to run a VDD_SW strap 8 um inside the partition's north edge, at 1,871.10 - 8 = 1,863.10 um. TopMetal1 straps run north-south, centred at x = 40.08 + 40k um for VDD and 20.08 + 40k um for VSS.

======  ===================  ==========================================  =======================  =================================================
Net     Edge                 Aimed at                                    Centres (um)             Pin (um)
======  ===================  ==========================================  =======================  =================================================
VDD     west                 one and two thirds of the height            y 623.1, 1,263.1         10 x 12, a TopMetal2 strap's end, x 0 to 10
VSS     west                 beside each VDD tap                         y 643.1, 1,283.1         10 x 12, a TopMetal2 strap's end, x 0 to 10
VDD     south                a quarter and a half of the width           x 760.08, 1,520.08       10 x 10 pad on a TopMetal1 strap's end, y 0 to 10
VSS     south                beside each VDD tap                         x 780.08, 1,540.08       10 x 10 pad on a TopMetal1 strap's end, y 0 to 10
VDD     north                thirds of the edge west of the partition    x 520.08, 1,040.08       10 x 10 pad on a TopMetal1 strap's end, y 1,874.3 to 1,884.3
VSS     north                beside each VDD tap                         x 540.08, 1,060.08       10 x 10 pad on a TopMetal1 strap's end, y 1,874.3 to 1,884.3
VDD_SW  partition's east     thirds of the partition's height            y 1,263.1, 1,583.1       10 x 12 at the die edge, x 3,004.88 to 3,014.88
VDD_SW  partition's north    thirds of the partition's width             x 2,051.20, 2,528.00     10 x 10 at the die edge, y 1,874.3 to 1,884.3
======  ===================  ==========================================  =======================  =================================================

You must feed every tap, because the sign-off feeds each rail at all of its taps and the block's drop figures assume every tap held at the rail voltage. TopMetal2 is the top metal of the process, and your grid reaches a tap from the side, never from above.

Every tap lies on the outline. Bring a TopMetal2 wire to each one from outside the block, no wider than the pin where it meets the outline, because the block's other straps also end at the outline, 8 um away on the west edge. The partition sits inside the top's core, so the flow runs each VDD_SW tap on TopMetal2 from the partition's edge across the core margin (10.08 um on the east, 13.2 um on the north) to the die edge, and puts its pin there. On the north edge each stub starts at a tab of the partition's own VDD_SW pin, and on the east edge at the end of one of its VDD_SW straps. The partition's ground straps meet the top's VSS straps end to end at its west edge, on 22 tracks, so the partition needs no ground tap of its own.

Routing over the block
----------------------

You cannot route over the block. Signals use Metal1 to Metal5 throughout it, and power uses Metal5 over the SRAMs and TopMetal1 and TopMetal2 everywhere (10 um and 12 um straps every 40 um, *Static IR drop of txb*). The abstract therefore obstructs every layer from Metal1 to TopMetal2 over the whole outline. Route your signals around the block and connect to its pins at the outline. The block's straps run out to the outline (TopMetal1 on the north and south edges, TopMetal2 on the west and east edges). Keep your own metal on those layers at the layer's spacing from the outline, except where it joins a tap.

Fill and density
----------------

The block is filled and density-clean on its own. Each level carries its fill in its own top cell (``txb`` and ``upper_bank``) on the kit's fill datatype (22) of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, and the sign-off of each level ran the kit's density rules on the filled GDS. Both runs passed them, the partition's on its own GDS and the top's with the partition in place. The partition's TopMetal2 is its own mesh (58.85%) and needs no fill. The fill floats and touches no drawn shape. ``scripts/fill.py`` plans it in tiles of 100 um from the density that each tile has, and writes a report of every layer and every 800 um window before and after (``reports/fill.rpt`` of each level, *Fill of release 1.2*).

=========  ==================  ==================  ====================  ===================
Layer      Rule, global        ``txb`` before      ``txb`` after         worst window after
=========  ==================  ==================  ====================  ===================
Activ      35 to 55%           37.95%              39.79%                38.96% (25 to 65%)
GatPoly    at least 15%        25.17%              25.17%, no fill       no window rule
Metal1     35 to 60%           37.20%              39.07%                36.81% (25 to 75%)
Metal2     35 to 60%           21.48%              37.57%                26.14%
Metal3     35 to 60%           25.42%              38.44%                28.39%
Metal4     35 to 60%           24.20%              39.12%                30.53%
Metal5     35 to 60%           16.67%              39.71%                34.17%
TopMetal1  25 to 70%           49.28%              49.28%                no window rule
TopMetal2  25 to 70%           57.98%              57.98%                no window rule
=========  ==================  ==================  ====================  ===================

Your chip's fill must keep out of the block's outline. The block keeps its own fill a band inside the outline, 2 um wide on Activ and Metal1 to Metal5 and 4 um on TopMetal1 and TopMetal2. The band is wider than every spacing that the kit asks between two fill shapes of a layer (3 um on the top metals), so fill of yours that stops at the outline never comes too near the block's. The block's pins, TopMetal1 and TopMetal2 strap ends and supply taps reach the outline, so keep your fill the kit's fill-to-metal spacing from them (0.42 um on Metal1 to Metal5, 3 um on TopMetal1 and TopMetal2). The fill also keeps 2 um from every pin of each level, where wires land, and out of the SRAMs on the layers that their abstracts block (Metal1 to Metal4).

The fill adds capacitance that the parasitics of the hand-off folder leave out. ``make fill-timing`` extracts each level twice with the flow's rules, without the fill and with its metal fill drawn as wires of a ground net, and times both levels flat on each pair in every mode at the slow and fast corners. Fill tied to ground loads a wire more than fill that floats, so the figures bound the effect. In release 1.2, and again in release 1.3, the fill cost up to 0.132 ns of setup slack at the slow corner and gave hold more slack in every mode (*Fill of release 1.2*, *Release 1.3*). Take those figures as the margin that the fill uses from the slacks of the views.

Clocks and resets
-----------------

==============  =====  ==========================================================================================
Port            Edge   Description
==============  =====  ==========================================================================================
``clk_core``    south  Core clock, 103 MHz (9.71 ns). Every port except the register port is synchronous to it.
``rst_core_n``  south  Core reset, active low, asserted asynchronously. Minimum length 160 ns.
``clk_reg``     north  Register port clock, 25 MHz (40 ns), asynchronous to ``clk_core``.
``rst_reg_n``   north  Register port reset, active low, asserted asynchronously. Minimum length 160 ns.
==============  =====  ==========================================================================================

Each reset is released inside the block two edges of its own clock after the port rises. The minimum length of 160 ns is four ``clk_reg`` periods, which lets each domain see the other's reset through its synchronizer. You can assert the two resets together or in any order. The resets need no timing from your chip, because the constraints bound each one to a core period into its synchronizer and check no removal at the port. Hold ``rst_core_n`` low while VDD comes up, because ``pwr_sw_en`` is defined low only from the core reset on. After a core reset the block initializes for at most 270 cycles with its ready outputs low. The sign-off bench measured 260 cycles (runs/signoff.csv).

Inside the block, ``clk_core`` reaches the registers of both levels 2.523 to 2.760 ns after its pin at the slow corner, 1.627 to 1.755 ns at typical and 1.095 to 1.208 ns at fast (flat clock latency on the signed-off layouts, *Checks across both levels*). Balance your clock tree to the block's registers, not to its clock pin.

Port budgets
------------

Every port is registered inside the block, except the path from ``test_mode`` to ``pwr_sw_en`` (see `Scan`_). The budgets below are the external delays that ``constraints/txb_ports.sdc`` sets. They count from the mean clock arrival at the block's registers, with every input driven by sg13g2_buf_4 and every output loaded with 10 fF. The minimum delay is 0 ns on every port.

=====================================================================================  ============  ==========  ===========
Ports                                                                                  Clock         Input (ns)  Output (ns)
=====================================================================================  ============  ==========  ===========
ingress, read request, ``m_axis_tready``, commands                                     ``clk_core``  3.9
``s_axis_tready``, ``rd_req_ready``, egress, ``cmd_ready``, responses, ``pwr_sw_en``   ``clk_core``              4.4
``fh_dl_in``, ``fh_dl_out``                                                            ``clk_core``  5.3         5.3
register port                                                                          ``clk_reg``   18.0        18.0
``scan_in``, ``scan_out`` in the functional modes, chain 4 on ``clk_reg``              ``clk_core``  3.9         4.4
``scan_in``, ``scan_out`` in shift (50 ns period)                                      both          10.0        10.0
``pwr_good``                                                                           none          none
=====================================================================================  ============  ==========  ===========

If your registers are clocked when the block's registers are, your side of each path may take up to its budget. The minimum of 0 ns means that an input must be held until that clock edge has passed at the block's registers, and that an output changes no earlier than that edge. Place a buffer close to every output pin so that the pin sees no more than 10 fF, and drive every input with at least the strength of sg13g2_buf_4. ``pwr_good`` is asynchronous and is synchronized inside the block. The hand-off constraints name one register clock pin of each clock as the reference for the mean arrival (``-reference_pin``). ``constraints/txb_ports.sdc`` finds it with ``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``. The repository's constraints therefore need the sign-off command installed, while ``txb.sdc`` stands alone.

Timing views
------------

Time setup and hold at all three corners, with the views and parasitics of the hand-off folder. The slow corner decides setup and the fast corner decides hold. The last column gives flat timing of the functional mode on the signed-off layouts (*Checks across both levels*, Flat timing).

=======  ===========================  ================  =============================================  ========================
Corner   Conditions                   Liberty view      Parasitics                                     Flat slack (ns)
=======  ===========================  ================  =============================================  ========================
slow     1.08 V, 125 C                ``txb_slow.lib``  ``txb_slow.spef``, ``upper_bank_slow.spef``    setup 0.856, hold 0.329
typical  1.20 V, 25 C                 ``txb_typ.lib``   ``txb_typ.spef``, ``upper_bank_typ.spef``      setup 2.542, hold 0.170
fast     1.32 V, -40 C (SRAMs -55 C)  ``txb_fast.lib``  ``txb_fast.spef``, ``upper_bank_fast.spef``    setup 3.178, hold 0.060
=======  ===========================  ================  =============================================  ========================

The Liberty views cover the functional mode only. For ``func_sw_off`` and ``shift``, time the block flat from ``txb.v`` and ``upper_bank.v``, with the partition's SPEF read under ``u_upper_bank`` and the constraints ``constraints/txb_func_sw_off.sdc`` and ``constraints/txb_shift.sdc``. ``make flat-timing`` does this for every mode and corner. The SPEF files come from the flow's own extraction at typical, with the capacitance scaled by 1.12 at slow and 0.88 at fast.

The views were written with the PDK's cell Liberty, which the flow, ``make flat-timing`` and ``make level-skew`` read too. The sign-off command reads the flow platform's copy, an older revision. On the same layout, the top's whole sign-off run gives 1.145 ns of setup slack at slow and flat timing with the PDK's Liberty gives 0.904 ns. The two are 0.24 ns apart and both positive (*Checks across both levels*). With the platform's copy, flat timing matches the sign-off within 4 ps. Time your chip with the PDK's Liberty, the one that the views were made with.

===============================================================  ========  =========================================================================================
Reader                                                           Revision  Cell Liberty at the slow corner
===============================================================  ========  =========================================================================================
flow, hand-off views, ``make flat-timing``, ``make level-skew``  0.1.4     ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib``
``signoff run``                                                  0.1.3     ``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib``
===============================================================  ========  =========================================================================================

The typical and fast files end in ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` in the same folders. The flow reads the SRAM Liberty from ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/``.

Switching VDD_SW
----------------

The block drives the board's load switch with ``pwr_sw_en`` and waits for the switch's ``pwr_good``. Software starts each sequence through ``CONTROL``, and the block runs it while lower-bank traffic continues (*Transmit buffer interface*, Power control, and *Transmit buffer specification*, Power). After reset the upper bank is off, with isolation on, its clock gated, its reset asserted and ``pwr_sw_en`` low.

.. list-table::
   :header-rows: 1

   * - Step
     - Power-up, after ``POWER_UP``
     - Power-down, after ``POWER_DOWN``
   * - 1
     - Raise ``pwr_sw_en``.
     - Stop handing out upper blocks and drain them from the free list.
   * - 2
     - Wait for ``pwr_good`` high for ``PWR_GOOD_CYCLES`` cycles in a row, or time out after ``PWR_TIMEOUT`` cycles and drop ``pwr_sw_en``.
     - Wait until all 256 upper blocks are drained, then set ``UPPER_EMPTY``.
   * - 3
     - Start the upper clock, then release the upper reset.
     - Set isolation.
   * - 4
     - Clear isolation.
     - Gate the upper clock.
   * - 5
     - Reseed blocks 256 to 511.
     - Assert the upper reset.
   * - 6
     - Set ``UPPER_ON``.
     - Drop ``pwr_sw_en``.

======  ===================  ================================================================================================
Number  Name                 Use
======  ===================  ================================================================================================
0x01    ``CONTROL``          bit 0 ``POWER_UP``, bit 1 ``POWER_DOWN``, bit 2 ``BIST_START``
0x02    ``STATUS``           bit 1 ``UPPER_ON``, 2 ``UPPER_EMPTY``, 3 ``POWER_BUSY``, 4 ``POWER_TIMEOUT``, 8 ``ISOLATED``,
                             9 ``PWR_SW_EN``, 10 ``PWR_GOOD``, 11 ``REFUSED``, 14 ``SUPPLY_LOST``
0x08    ``PWR_GOOD_CYCLES``  cycles that ``pwr_good`` must stay high, 64 after reset
0x09    ``PWR_TIMEOUT``      cycles that a power-up waits for a qualified ``pwr_good``, 0x100000 after reset
======  ===================  ================================================================================================

With the reset values, ``pwr_good`` must rise within 1,048,576 cycles (10.2 ms) of ``pwr_sw_en`` and stay high for 64 cycles (0.62 us). ``UPPER_ON`` follows about ``PWR_GOOD_CYCLES`` plus 300 cycles after ``pwr_good`` rises. The power-cycle check on the final netlists saw it 519 cycles after the ``POWER_UP`` write (*Netlist checks*). A power-down finishes only when software has acknowledged every upper block that the queues hold, and ``pwr_sw_en`` stays high until then.

While VDD_SW is off, the block clamps every output of the partition to 0 on the VDD side. The clamps are AND cells already in the netlist (sg13g2_and2_1, or sg13g2_and2_2 where timing repair strengthened one), which ``txb.upf`` names as the isolation strategy of the domain PD_UPPER. The same file defines the supplies VDD, VDD_SW and VSS, the domains PD_TOP and PD_UPPER and the states ``bank_on`` and ``bank_off``. No port of the block connects to the partition, and your chip needs no isolation of its own for this rail. Your chip must guarantee the following:

* ``pwr_sw_en`` drives the switch's enable, and low opens the switch.
* ``pwr_good`` is high only while VDD_SW is within its operating range at the block's taps. The block synchronizes it, and it needs no timing.
* VDD_SW is removed only when ``pwr_sw_en`` is low, in normal use. If the board loses it while the bank serves data, the block does not stop, but it sets ``SUPPLY_LOST`` (``STATUS`` bit 14, from release 1.1), and your software must then take the bank down as *Transmit buffer interface*, Loss of the switched supply, describes. The data in the upper bank is lost, and grants that reach it send undefined bytes until then.
* VDD_SW is fed only through the switch, at the same 1.2 V as VDD. The block has no level shifters.
* ``scan_en`` and ``test_mode`` are tied low in functional use, because ``test_mode`` forces ``pwr_sw_en`` high.

Static IR drop
--------------

The specification limits the static drop to 2% of 1.2 V per rail at 1.25 times the heaviest workload, which is 1.6% at the workload itself. It splits this between the levels, 1.0% for ``txb`` from its taps to its own loads and to the partition's edge, and 0.6% for ``upper_bank`` from the points on its edge where the top meets it to its macros and cells (*Transmit buffer specification*, Power). The partition's run is fed at those points, its 22 ground strap ends and four VDD_SW taps. The top's run takes the partition's power at the partition's pins and so also holds part of the drop along the partition's straps, which the sum then counts twice (*Partition grid of release 1.3*). The figures below are the whole sign-off runs' drops at the workload at the typical corner, with the sum over both levels from *Checks across both levels*. The last two columns are derived by scaling with the current.

.. table:: Static drop (% of 1.2 V)

   ======  =======  ==============  ===================  =================  ========================
   Rail    ``txb``  ``upper_bank``  Sum at the workload  Sum at 1.25 times  Left of 2% for your grid
   ======  =======  ==============  ===================  =================  ========================
   VDD     0.933                    0.933                1.17               0.83 (10.0 mV)
   VDD_SW  0.075    0.223           0.298                0.37               1.63 (19.5 mV)
   VSS     0.950    0.209           1.159                1.45               0.55 (6.6 mV)
   ======  =======  ==============  ===================  =================  ========================

The specification gives the whole 2% to the block's two levels, and your grid has no share of it by allocation. What the block leaves unused is the room for your grid if your rail budget is the same 2% from the supply to every load, as in the last column. Over its full-rate window the workload draws about 116 mA from VDD, 78 mA from VDD_SW and 194 mA into VSS at typical. These currents are derived from the sign-off power of 233.1 mW for the whole block and 94.2 mW for the partition (runs/signoff.csv). Sign-off charges every SRAM access twice (*Transmit buffer specification*, Power), so about 45.5 mW of the top's figure and 44.7 mW of the partition's are margin, about 38 mA on VDD and 37 mA on VDD_SW.

Scan
----

Every register is a scan flop, and ``scan_en`` selects shift in every flop and clock gate. Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and holds one clock and one rail. The lengths are those traced by ``scripts/scan_chains.py`` on the final netlists for the scan shift check (*Netlist checks*, and *TXB transmit buffer*, Targets and results).

========================  ============  ======  ==========
Chains                    Clock         Rail    Flops
========================  ============  ======  ==========
0 and 1                   ``clk_core``  VDD     1,269 each
2                         ``clk_core``  VDD     1,268
3                         ``clk_core``  VDD     1,266
4                         ``clk_reg``   VDD     85
5, through the partition  ``clk_core``  VDD_SW  280
========================  ============  ======  ==========

Shift runs at 20 MHz on both clocks. Keep ``test_mode`` high for the whole test. It holds the partition out of isolation, out of reset and clocked, and it forces ``pwr_sw_en`` high without a register, which is the one path from an input to an output. You must keep VDD_SW on during scan test and wait for ``pwr_good`` before the first shift. In test mode the reset synchronizers pass ``rst_core_n`` and ``rst_reg_n`` straight through, and the tester holds both inactive while it shifts.

``make check-scan`` traces the chains and writes the flops of each chain in shift order to ``build/checks/scan/netlist/chains.txt``, which your test tools can read. The project checked shift only, and capture and pattern generation are left to the chip.

Memory BIST
-----------

BIST runs walking ones, a power-of-two address test and March C- on all twelve SRAMs. It is started and read back over the register port. It is accepted only while every queue is empty and no SDU, grant, command, power sequence or initialization runs, and otherwise it sets ``REFUSED``. The contents of all queues are lost.

#. Write 0x4 (``BIST_START``) to ``CONTROL`` (0x01). ``STATUS`` then shows ``BIST_BUSY`` (bit 5) set and ``READY`` (bit 0) clear.
#. Read ``STATUS`` (0x02) until ``BIST_BUSY`` is clear. The run takes at most 11,000 cycles. The sign-off bench measured 10,490 cycles (runs/signoff.csv), about 102 us.
#. Check that ``BIST_DONE`` (bit 6) is set and ``BIST_FAIL`` (bit 7) clear, then read ``BIST_RESULT`` (0x03) and ``BIST_CYCLES`` (0x0A).

``BIST_RESULT`` holds two bits per macro (0 not run, 1 pass, 2 fail). A passing run reads 0x00550055 with the upper bank off, whose macros 4 to 7 are not run, and 0x00555555 with it on. Power the upper bank up first to test its macros. ``READY`` returns after the initialization that follows the run. ``make check-bist`` runs this sequence on the RTL and on the final netlists of both levels. A monitor at the macro pins checks on the way that every macro reported as run had ``A_BIST_EN`` and ``B_BIST_EN`` high, and that all four memory enables were low on the two clock edges each side of every BIST enable change.

Spare cells and metal-only changes
----------------------------------

The flow places spare clusters in both levels after detailed placement (``flow/spares.tcl``), following the density of the placed logic and clear of the macros, their keep-outs, the partition and the held regions. A cluster holds two inverters (sg13g2_inv_2), two NAND2 (sg13g2_nand2_2), two NOR2 (sg13g2_nor2_2), a 2:1 multiplexer (sg13g2_mux2_1) and two reset flops (sg13g2_dfrbp_1), all with their inputs tied low by three sg13g2_tielo cells, which keeps the flops in reset with their clocks stopped. ``txb`` has 35 clusters and ``upper_bank`` one in release 2.2's run, about 1% of each level's placed logic cells. The spares stage reports where each cluster landed (``reports/spares.rpt`` of the level). The clusters are placed after the scan chains are stitched, and a spare flop is a plain flop on no chain until a change uses it.

A metal-only change runs through the stages in ``eco/``, each with its own database under ``build/eco/txb/``, and release 1.1 was made with them:

#. ``eco/find_nets.py`` finds the nets of the frozen netlist that carry the functions the change reads, by simulating the netlist.
#. ``eco/connect.tcl`` rewires the spare cells nearest the logic they serve (``7_1_connect.odb``, with a report of every cell and pin in ``reports/connect.rpt``). A spare flop becomes a register with a spare mux in front as its scan multiplexer, stitched into the nearest chain of its unit, and takes its clock from the nearest clock net with room for a load through two spare inverters, because every leaf of the tree already drives the kit's fanout limit of 8.
#. ``eco/route.tcl`` routes the touched nets incrementally over the standing wires (``7_2_route.odb``).
#. ``eco/finish.tcl`` checks the routes and antennas and writes the final database, netlist and parasitics, and the flow's own view and GDS steps follow.

The changed RTL is synthesized again, and the release 1.1 sign-off proved the patched netlist equal to that netlist and compared the layout with release 1.0's. Release 1.1 used 25 spare cells in four clusters of ``txb`` (*Metal-only change of release 1.1*). ``reports/connect.rpt`` lists them, and the rest stay tied.

Left to the chip
----------------

These were not done in the block:

* The fill's capacitance is not in the parasitics or timing views. It was bounded by extraction with the fill tied to ground, not extracted floating.
* The static drop was analysed at the typical corner only, with no dynamic drop. Current density on the grid is checked against the technology's DC limits at the sign-off workload (``make check-current``, *Static IR drop of txb*), but not under AC or peak currents.
* Scan capture and timing simulation with delays were not checked (*Netlist checks*).
