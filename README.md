# TXB transmit buffer

TXB is the per-queue linked-list transmit buffer of a small-cell radio controller, implemented in IHP SG13G2. It stores RLC data for 256 queues (64 users with four logical channels each) in 512 blocks of 64 bytes, spread over two banks of four two-port 1024x32 SRAMs. Ingress takes one 128-bit AXI4-Stream word per cycle, and egress returns byte-packed grants at the same rate on request. Data stays in the buffer until it is acknowledged, so a queue can be rewound after a NACK. The upper bank sits in its own hardened partition (`upper_bank`) on the switched rail VDD_SW, which the board removes in the cell's energy-saving configuration. The design runs at 103 MHz with a 25 MHz register port.

![txb after routing](runs/txb_route.png)

## Targets and results

Release 2.4 is the design at commit `0b3803d`: release 2.3 with two faults of its interface mended (a grant that left an old tail by the raw next field of an entry that an enqueue link had overtaken, and sent another block's bytes, and dropped SDUs that held back each other's return to the free list), `ID` 0x54584206, taken through the whole flow inside release 1.3's outline, ports, pins and supply taps. Every figure below comes from one run of `make signoff` at that commit on a clean checkout with an empty build folder and 8 threads (release record in [runs/release_2_4.rst](runs/release_2_4.rst)), unless the row names another run. Both levels gave SIGNOFF PASS in that run with `signoff/pending` empty, every project check passed in it, and both levels passed the release bars after it, so release 2.4 is **signed off**. Do not use release 2.3 (`efbbfe8`): its egress can send another block's bytes when a grant starts on an old tail that an enqueue links while the tail's entry is read, and its ingress can hold back the return of every dropped SDU's blocks while malformed SDUs keep coming. Release 2.2 (`10a0e2a`) must not be used either, for the faults that release 2.3 mended. The droop estimate stays over the budget in most tiles of both levels (Decoupling row), which is an estimate and not a sign-off item.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 9.71 ns, 0.29 ns setup uncertainty, 5% OCV | setup slack +1.076 ns (txb), +1.276 ns (upper_bank) in every mode and corner; hold +0.098 ns and +0.093 ns; flat across both levels +0.856 ns setup, +0.060 ns hold | sign-off `slack`, `make flat-timing` |
| SRAM clock advance | at least 1.0 ns slow, about 0.45 ns fast | at least 1.300 ns slow and 0.536 ns fast, no delay cell on any SRAM input | `make level-skew` |
| Throughput in and out | one 128-bit word per cycle each way | 100% in, 100% out | bench `workload` |
| Read request to first data | at most 7 cycles | 7 cycles | bench `latency` |
| Block to next block of a queue | at most 4 cycles, no gap | 0 idle cycles between blocks and between whole-block grants | bench `latency`, `workload` |
| Queue switch | no idle cycle at 8 staging words or more | 0 idle cycles at every switch with grants of 4 beats or more on whole-block SDUs and each request accepted at least 9 edges ahead, which a requester holding `rd_req_valid` high always is, in any order of queues (A, B, A, B included) and beside acknowledges and size queries (`switch_idle_cycles` 0, `block_switch_idle_cycles` 0, and in `make sim-four-state` at the release commit 1,106 swept pairs and 527 held requests with none), also when every grant takes all of its queue's data (1,128 pairs, none idle), when a grant continues inside a tail that has moved (52 pairs) or live past one (`live_tail_switch`), when an SDU commit wants the lookup's table slot (`enqueue_slot_switch`) and when a hand-over's read ahead is in flight (104 pairs), none idle; 0 after a rewind (bound 3); 2 after grants shorter than 4 beats (bound 4). The condition on grant length covers the two grants ahead | bench `latency`, `request_leads`, `emptying_rotations`, `moved_tail_switch`, `live_tail_switch`, `enqueue_slot_switch`, `handover_link_read`, `rotations`, `rotation_commands`, sign-off `goals` |
| Staging buffer | 8 words planned, 4 to 12 accepted | 9 words | specification, Staging depth |
| Size | about 30,000 placed instances | 36,591 standard cells at placement (both levels, the placement stage's cell report); 38,518 on the final layout with clock tree, repair buffers and spare cells, fill and decap left out | `5_place` and `6_final` of both levels |
| Outline | rectangle 1.6:1, 52% utilization | die 3,014.88 x 1,884.30 um (1.6000:1), release 1.3's outline; 56.7% on the final layout | `make utilization`, sign-off `frozen`, `goals` |
| Static IR drop | 2% at 1.25x workload, so 1.6% per rail summed over the levels | over the workload's full-rate window: VDD 0.93%; VDD_SW 0.08% (txb) + 0.22% (upper_bank) = 0.30%; VSS 0.95% + 0.21% = 1.16%, the partition fed only where the top meets it; the SRAMs' accesses are charged twice, about 45 mW of margin at each level; current density at most 0.60 of the DC limit | sign-off `ir` of each level, `make ir-sum`, `make check-current` |
| Port budgets | in 3.9 / 5.3 / 18 ns, out 4.4 / 5.3 / 18 ns | met, against the mean clock arrival | sign-off `sdc`, `slack` |
| Pass-through | exactly two stages on VDD and clk_core | two stages, `fh_dl_out` two edges after `fh_dl_in` | bench, every run |
| Memory BIST | March C- with data and address checks, under 20,000 cycles | 10,490 cycles, read back over the register port on the final netlists, with every macro's BIST pins watched (enables low at least 9 edges before and 3 after each BIST enable change) | `make check-bist`, sign-off `goals` |
| Power-down and power-up | no unknown into always-on logic, lower traffic kept, full capacity back | passed on the final netlists, with a supply loss reported and recovered and an SDU offered at the drain's start; `s_axis_tready` low for 0 cycles at a drain's start | `make check-power`, bench `drain_ready` |
| Register port | a write takes effect at `clk_core` edge 4 in simulation, 4 or 5 in silicon; `reg_ack` 4 `clk_reg` edges after the start in simulation, 4 to 6 in silicon; a core reset gives the whole value or zero | every run timed from a register write passes with the synchronizers one edge late, for every access and at random (36 runs), every access meets the `reg_ack` bound at both latencies, core resets swept over every point of an access; `make check-reset-domains` passes with four findings accepted with reasons | `make sim-sync-late`, `make sim-reg-ack-fault`, `make sim-fault-reset-port`, `make check-reset-domains` |
| Decoupling | droop at most 60 mV per rail (specification, Decoupling, derived from 1.08 V, 3% at the board and 2% static IR drop) | decap in every tile up to the room kept for repairs and fixes: 139,784 cells (6.61 nF) on VDD and 8,976 (0.42 nF) on VDD_SW, DRC and LVS clean. **Estimate over budget** on the full-rate window: worst tile 462.8 mV on VDD at the lower bank's pin edge, with 220 of 287 tiles over, and 799.3 mV on VDD_SW with all 65 tiles over; half of the SRAMs' charge is the double charge of their BIST pins; dynamic IR drop not analysed | `make droop`, `make check-decap`, sign-off `drc`, `lvs` |
| Scan | full scan, chains within one rail | 4 chains on clk_core (1,424 flops each), 1 on clk_reg (87), 1 in the partition (280); shift passes at 50 ns | `make check-scan` |
| DRC, LVS | clean, no waiver | with the decap cells and the fill: 0 DRC markers and LVS clean at both levels, each on its own GDS; the top takes the partition from its passed run | sign-off `drc`, `lvs`, `levels` |
| Density | the kit's density rules, global and in 800 um windows | clean at both levels with the fill: top Activ 39.79%, Metal1 to Metal5 37.6% to 39.7%, TopMetal1 49.3%, TopMetal2 58.0%; partition Activ 39.29%, Metal1 to Metal5 37.2% to 44.9%, TopMetal2 58.9% of its own mesh | sign-off `drc` with density, fill reports |
| Fill's timing cost | setup and hold positive in every mode and corner | at most 0.089 ns of setup at the slow corner, leaving +0.677 ns on the flow's Liberty, and hold changes by at most 0.023 ns, with the fill taken as ground | `make fill-timing` |
| Supply taps | VDD six, VDD_SW four on the region's north and east edges, VSS six | as in release 1.3, each on TopMetal2 at the die edge, held to release 1.3's by `make check-boundary` | `make check-boundary`, sign-off `grid`, `lvs` |
| Hand-off views | GDS, UPF, netlist, timing abstract, pin order | built and read back: abstract port slack at most 0.007 ns above the block's at every port and at most 0.031 ns below it (`s_axis_tkeep[0]`, slow view; known limits), filled GDS against LEF and database, pin order against the final DEF, UPF through the flow's reader | `make handoff`, `make check-handoff` |

## Status

Release 2.4, commit `0b3803d`, was built and checked from a clean checkout by `make signoff THREADS=8 CPU_SET=0-7 SIGNOFF_FLAGS=--record` in 1 h 12 min. Both `upper_bank` (29 checks) and `txb` (31 checks, the frozen check against release 1.3's final DEF included) gave SIGNOFF PASS with `signoff/pending` empty, and `make checks-release` passed whole in the same run, with every bad input failing as it must. `signoff run --release` then passed at both levels, the renewed `runs/signoff.csv` included. The mutant draw over all modules catches 27 of 30 (90%, bar 85%) and the control draw 16 of 20 ([runs/mutants.rst](runs/mutants.rst)); coverage is 98.9% of lines and 97.6% of branches. Release 2.3 (commit `efbbfe8`) was never signed off, and releases 2.3 and 2.2 must not be used for the faults that release 2.4 mends.

What release 2.4 changes from release 2.3 (*Design review*, rows F1 and F2):

- Egress: the read address of a successor's entry, and the block that the sequencer moves to, take the next field with a link that an enqueue wrote while the entry's read was in flight, as the entry itself already did. A grant that starts on an old tail, read for a hand-over or a continuation while an enqueue links it, no longer leaves it for block 0.
- Ingress: the release of a dropped SDU on offer is never extended. Chains dropped while it waits collect in a second release, linked one behind the other, and each release waits only for its own links. The queue manager takes a release while ingress links still wait in its link queue and holds the walk's first read until those are written. Each dropped SDU's blocks now return within the interface's bound while more SDUs are dropped.
- The bench gained `linked_successor` and `drop_stream_return` (both also inside `commands`), each failing on release 2.3's RTL (`make sim-before-fix`), and a sweep of the whole free list after each stream of dropped SDUs, with its planted fault `make sim-fault-release-join`.
- The hand-off check allows the abstract up to 0.050 ns less slack than the block, and keeps 0.020 ns the other way (known limits).

To rebuild a release as it was built, check out its commit and run `make signoff` there: release 2.4 `0b3803d`, release 2.3 `efbbfe8`, release 2.2 `10a0e2a`, release 2.1 `a8b01c6`, release 2.0 `ad92715`, release 1.3 `a42f9b2`, release 1.2 `7f2ddaa`, release 1.1 `b3056ad`, release 1.0 `824c9ba`. In this checkout, `make reference` rebuilds release 1.3 and `make base` release 1.0, from the repository's history. Release 2.4 is a new run of the whole flow from its RTL, and no ECO or metal-only script applies to it. The metal-only change of release 1.1 and the grid change of release 1.3 ran as stages of their own on the released databases, and their scripts stand in commit `a42f9b2`, which `make reference` builds. Release 2.3 mended six faults of release 2.2 ([runs/release_2_3.rst](runs/release_2_3.rst)), release 2.2 sized the decap against a droop budget ([runs/release_2_2.rst](runs/release_2_2.rst)), release 2.1 removed the idle cycles after a grant that emptied its queue and added the first decap ([runs/release_2_1.rst](runs/release_2_1.rst)), release 2.0 changed the queue switch, the free list and the ports' closing for BIST ([runs/release_2_0.rst](runs/release_2_0.rst)), release 1.3 moved the partition's TopMetal2 mesh into the partition ([runs/grid_release_1_3.rst](runs/grid_release_1_3.rst)), release 1.2 added fill to both GDS ([runs/fill_release_1_2.rst](runs/fill_release_1_2.rst)), and release 1.1 was a metal-only change of release 1.0 ([runs/eco_release_1_1.rst](runs/eco_release_1_1.rst)).

Left open in release 2.4, none of them a sign-off item:

- The droop estimate is over the 60 mV budget in 220 of 287 top tiles (worst 462.8 mV, at the lower bank's pin edge) and in all 65 partition tiles (worst 799.3 mV). Every tile already holds decap up to the room kept free. The estimate takes the SRAMs' power as sign-off gives it, twice what they draw, and assumes that the package delivers only the mean current within a window of 0.90 ns for the logic and the access time for the SRAMs, so it is a bound to be checked by the chip's dynamic IR analysis with the package model, which was not run.
- The late synchronizer model runs on the RTL only. Synthesis flattens `sync_cell` into two scan flops, so the model cannot stand in on the final netlist without editing it ([runs/register_latency.rst](runs/register_latency.rst)).
- The pipeline model leaves out the release walk of dropped SDUs, size queries and the next-pointer read port, so the entry reads of rows E1, E2, F1, K2 and K3 and the release slots of row F2 rest on the bench alone. The tail mark of row H8 is checked with three grants held (`make model-three-grants`, 91,327,376 states, no error), and `make model-two-updates` was not run again on it (*Protocol models*).
- The mutant draw's survivors 15 and 16 break the macros' BIST pin rules, which `make check-bist` checks on the RTL and the final netlists with a monitor at the macro pins. The sign-off bench may not reach inside the design, so they stay survivors of the draw. Survivor 24 of the draw, the walker's free slot taken as open while a free waits, is argued equivalent in function, since the free list takes a free in every cycle but those of an initialization and no walk runs then, and control survivor 100 follows from the same argument. The control draw's survivors 95, 103 and 108 have not been examined for better tests ([runs/bist_pins.rst](runs/bist_pins.rst), [runs/mutants.rst](runs/mutants.rst)).
- The equivalence of the flow's netlist with the RTL (`make equivalence`) ended undecided on release 2.4's RTL after 1,457 s, as on release 2.3's: after 1,471 s of its 1,800 s budget it found no relation for the egress's packer registers (`out_data_q`, `residue_q` and their flags) and no run that tells the designs apart. CI therefore compares the flow's netlist with the synthesized netlist (`make equivalence-netlist`, equivalent in a few seconds, and seen to fail on a netlist with one NAND2 changed to a NOR2), and the synthesized netlist is held to the RTL by sign-off's `rtl` check, which passed in the release run. Release 2.2's CI decided the comparison with the RTL.
- Two observations of the fault report behind release 2.4 were not reproduced by the bench: wrong data from random one-beat traffic on release 2.3 (60 seeds of `one_beat_random`, and 40 more with SDUs of up to 48 bytes, showed none; the directed case `linked_successor` reaches it in 12 of its 108 placements), and returns held back by malformed SDUs 3 edges apart (`FREE_COUNT` stays at 250 to 251 on release 2.3; that stream runs in `drop_stream_return` on the mended design only).
- `make check-reset-domains` accepts four findings with their reasons: the held access words and the low-request sample read registers that the register port reset clears. Its rule is structural, on the RTL, and it does not read the final netlists.
- Synthesis infers no clock gate in the top any more. Release 2.2 had eight, on 44 flops of the ingress, whose enables the mended release walk changed. The partition keeps its 22 and the top its upper bank gate.

Known limits, none of them a missed target:

- In release 1.3, a queue switch costs no idle cycle only under the conditions that its interface specification states (grants of at least 4 beats, whole-block SDUs, no command running, no queue two places apart), the data ports accept transfers for 3 cycles after a `BIST_START` write (row P2), a one-beat grant can cost 5 idle cycles (row P3), and a power-down can hold `s_axis_tready` low for about 255 cycles (row P4). Release 2.0 removes the last three and the conditions of a command running and of a queue two places apart; a grant two places ahead must still last 4 beats or more.
- The flow and the cross-level checks read the PDK's cell Liberty, while the sign-off command reads the flow platform's older copy. They differ by about 0.24 ns of setup slack at the slow corner (cross-level record).
- The fill's capacitance is bounded with the fill tied to ground, not extracted floating, and the parasitics and timing views leave it out. The IR drop of the two levels is summed from one run each, which counts part of the partition's straps twice.
- The partition's TopMetal1 straps end 0.22 um outside its outline to enclose the via stacks on its edge rails, which leaves 70 router markers in the partition's own flow. Sign-off's routing, DRC and LVS pass on them.
- The timing abstract cannot carry the maximum-delay constraints of `pwr_good`, `rst_core_n` and `rst_reg_n` (integration notes).
- The slow timing view gives `s_axis_tkeep[0]` to `[3]` 0.020 to 0.031 ns less setup slack than the routed block (0.023 ns at typical, 0.013 ns at fast), nearly the same at every drive strength of the port and of `clk_core`, so it is not an error of the view's tables; its cause was not found. The hand-off check allows a view up to 0.050 ns below the block and 0.020 ns above it, since a view with less slack hides no violation.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, as CI runs it: the sign-off checks of the design description and testbench (with mutants), the flow through global placement of `txb`, equivalence of that netlist with the synthesized netlist (`make equivalence-netlist`), the early sign-off checks of both levels and the floorplan check |
| `make sim`, `make sim-upper` | The testbench runs of `txb` and `upper_bank` |
| `make model-check` | The reference model replayed over the testbench transcripts |
| `make sim-sync-late` | The register-timed runs with every synchronizer one edge late and at random, in the four-state simulator |
| `make model` | The protocol models (outside CI) |
| `make place` | Both levels through detailed placement |
| `make handoff` | Both levels of the RTL through the whole flow to their filled GDS, with the hand-off views in `build/txb/handoff/`: GDS, LEF, Liberty and SPEF per corner, netlists, SDC, UPF and the pin order |
| `make fill` | The fill stage of both levels, with a density report per layer and window (`reports/fill.rpt`) |
| `make reference` | Release 1.3 rebuilt from its commit `a42f9b2` with that commit's own files, under `build/release_1_3/`, as the boundary that releases 2.0 to 2.2 keep |
| `make base` | Release 1.0 rebuilt from its commit `824c9ba` with that commit's own files, under `build/base/` |
| `make fill-timing` | Both levels extracted with and without their fill, and timed flat in every mode at the slow and fast corners |
| `make checks`, `make crosscheck` | The project's own netlist checks and cross-level checks |
| `make check-handoff` | Every hand-off view read back as an integrator would, with its planted bad views |
| `make droop` | The droop estimate per tile of both levels from sign-off's power and static IR drop, with and without the decap cells |
| `make check-decap` | Every decap cell in its level's netlist, off the macros, the partition and the spare cells |
| `make check-decap-abutment` | Metal1 space and notch (rule M1.b) of both decap cells abutted to every cell of the kit's library, with its planted bad pair |
| `make check-floorplan-final` | The floorplan and scan targets on the final layouts of both levels, with their routing, wire rules, filler and decap cells; `check-floorplan-final-fail` runs its four bad copies |
| `make check-current` | Current density on the supply grid of both levels against the technology's DC limits, from the sign-off's IR analysis |
| `make signoff` | Both levels of the RTL through the whole flow (`make handoff`), release 1.3 rebuilt for the boundary (`make reference`), sign-off of the partition and then of the top, then the project's own checks (`make checks-release`), with the time of each step in `build/signoff/times.txt`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars |
| `make check-boundary` | The supply pins of both levels against those of release 1.3, with its planted bad input |
| `make check-reset-domains` | The reset domains of every `clk_reg` flop, read from the RTL as Yosys elaborates it ([runs/reset_domains.rst](runs/reset_domains.rst)). `check-reset-domains-fault` runs it on release 2.2's register port and `check-reset-domains-release-fault` on a reset released on `clk_core`, and both must fail |

To rebuild release 1.3, 1.2, 1.1 or 1.0 as it was built, check out commit `a42f9b2`, `7f2ddaa`, `b3056ad` or `824c9ba` and run `make signoff` there. `make reference` and `make base` in this checkout rebuild releases 1.3 and 1.0 and need the repository's history.

You need these tools: the `signoff` command (the project's sign-off, required), the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys and KLayout, and the IHP SG13G2 PDK under `$PDK_ROOT`. `make model` installs rumur from Debian's packages. `.ci/run` installs what the CI run needs and calls `make ci`.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: structure, pipeline, floorplan, clocks, power, test, derived sizes and budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and behaviour at the ports |
| [doc/integration.rst](doc/integration.rst) | Integration notes: hand-off views, outline, pins and supply taps, routing keep-outs, timing views, power switching, IR drop, scan, BIST and metal-only changes |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and covering tests |
| [doc/models.rst](doc/models.rst) | Protocol models of the queue operations and the queue manager pipeline |
| [runs/](runs/) | Run table and run records |
