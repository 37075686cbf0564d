# TXB transmit buffer

TXB is the per-queue linked-list transmit buffer of a small-cell radio controller, implemented in IHP SG13G2. It stores RLC data for 256 queues (64 users with four logical channels each) in 512 blocks of 64 bytes, spread over two banks of four two-port 1024x32 SRAMs. Ingress takes one 128-bit AXI4-Stream word per cycle, and egress returns byte-packed grants at the same rate on request. Data stays in the buffer until it is acknowledged, so a queue can be rewound after a NACK. The upper bank sits in its own hardened partition (`upper_bank`) on the switched rail VDD_SW, which the board removes in the cell's energy-saving configuration. The design runs at 103 MHz with a 25 MHz register port.

![txb after routing](runs/txb_route.png)

## Targets and results

Release 2.2 is the design at commit `10a0e2a`: release 2.1 with decap in every tile of both levels, sized against a droop budget of 60 mV per rail, a revision `ID` that tells it from releases 2.0 and 2.1, and cases for the register port's acknowledge and a continuing grant inside a moved tail, taken through the whole flow inside release 1.3's outline, ports, pins and supply taps. Every figure below comes from one run of `make signoff` at that commit on a clean checkout with an empty build folder and 8 threads (release record in [runs/release_2_2.rst](runs/release_2_2.rst)), unless the row names another run. Both levels gave SIGNOFF PASS in that run with nothing pending, and passed the release bars after it, so release 2.2 is the **signed-off release**. Its droop estimate stays over the budget in most tiles of both levels (Decoupling row), which is an estimate and not a sign-off item.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 9.71 ns, 0.29 ns setup uncertainty, 5% OCV | setup slack +1.011 ns (txb), +1.276 ns (upper_bank) in every mode and corner; hold +0.094 ns and +0.093 ns; flat across both levels +0.769 ns setup, +0.055 ns hold | sign-off `slack`, `make flat-timing` |
| SRAM clock advance | at least 1.0 ns slow, about 0.45 ns fast | at least 1.300 ns slow and 0.536 ns fast, no delay cell on any SRAM input | `make level-skew` |
| Throughput in and out | one 128-bit word per cycle each way | 100% in, 100% out | bench `workload` |
| Read request to first data | at most 7 cycles | 7 cycles | bench `latency` |
| Block to next block of a queue | at most 4 cycles, no gap | 0 idle cycles between blocks and between whole-block grants | bench `latency`, `workload` |
| Queue switch | no idle cycle at 8 staging words or more | 0 idle cycles at every switch with grants of 4 beats or more on whole-block SDUs and each request accepted at least 9 edges ahead, which a requester holding `rd_req_valid` high always is, in any order of queues (A, B, A, B included) and beside acknowledges and size queries (`switch_idle_cycles` 0, `block_switch_idle_cycles` 0, 1,107 swept pairs and 529 held requests with none), also when every grant takes all of its queue's data (1,129 pairs, none idle) and when a grant continues inside a tail that has moved (52 pairs, none idle); 0 after a rewind (bound 3); 2 after grants shorter than 4 beats (bound 4) | bench `latency`, `request_leads`, `emptying_rotations`, `moved_tail_switch`, `rotations`, `rotation_commands`, sign-off `goals` |
| Staging buffer | 8 words planned, 4 to 12 accepted | 9 words | specification, Staging depth |
| Size | about 30,000 placed instances | 35,099 standard cells at placement (both levels, the placement stage's cell report); 36,961 on the final layout with clock tree, repair buffers and spare cells, fill and decap left out | `5_place` and `6_final` of both levels |
| Outline | rectangle 1.6:1, 52% utilization | die 3,014.88 x 1,884.30 um (1.6000:1), release 1.3's outline; 56.4% on the final layout | `make utilization`, sign-off `frozen`, `goals` |
| Static IR drop | 2% at 1.25x workload, so 1.6% per rail summed over the levels | VDD 0.55%; VDD_SW 0.07% (txb) + 0.22% (upper_bank) = 0.30%; VSS 0.83% + 0.21% = 1.04%, the partition fed only where the top meets it; current density at most 0.40 of the DC limit | sign-off `ir` of each level, `make ir-sum`, `make check-current` |
| Port budgets | in 3.9 / 5.3 / 18 ns, out 4.4 / 5.3 / 18 ns | met, against the mean clock arrival | sign-off `sdc`, `slack` |
| Pass-through | exactly two stages on VDD and clk_core | two stages, `fh_dl_out` two edges after `fh_dl_in` | bench, every run |
| Memory BIST | March C- with data and address checks, under 20,000 cycles | 10,490 cycles, read back over the register port on the final netlists, with every macro's BIST pins watched (enables low at least 9 edges before and 3 after each BIST enable change) | `make check-bist`, sign-off `goals` |
| Power-down and power-up | no unknown into always-on logic, lower traffic kept, full capacity back | passed on the final netlists, with a supply loss reported and recovered and an SDU offered at the drain's start; `s_axis_tready` low for 0 cycles at a drain's start | `make check-power`, bench `drain_ready` |
| Register port | a write takes effect at `clk_core` edge 4 in simulation, 4 or 5 in silicon; `reg_ack` 4 `clk_reg` edges after the start in simulation, 4 to 6 in silicon | every run timed from a register write passes with the synchronizers one edge late, for every access and at random (36 runs), and every access meets the `reg_ack` bound at both latencies | `make sim-sync-late`, `make sim-reg-ack-fault` |
| Decoupling | droop at most 60 mV per rail (specification, Decoupling, derived from 1.08 V, 3% at the board and 2% static IR drop) | decap in every tile up to the room kept for repairs and fixes: 141,338 cells (6.69 nF) on VDD and 8,976 (0.42 nF) on VDD_SW, DRC and LVS clean. **Estimate over budget**: worst tile 210.9 mV on VDD, with 202 of 281 tiles over (lower bank 62 tiles to 211 mV, band 13 to 171 mV, centre 114 to 131 mV, 13 west of the partition to 91 mV), and 793.4 mV on VDD_SW with all 65 tiles over, the partition's SRAMs drawing 88.9 of its 93.5 mW in a frozen outline with room for 0.42 nF against about 7 nF needed; dynamic IR drop not analysed | `make droop`, `make check-decap`, sign-off `drc`, `lvs` |
| Scan | full scan, chains within one rail | 4 chains on clk_core (1,392 flops three times and 1,390), 1 on clk_reg (85), 1 in the partition (280); shift passes at 50 ns | `make check-scan` |
| DRC, LVS | clean, no waiver | with the decap cells and the fill: 0 DRC markers and LVS clean at both levels, each on its own GDS; the top takes the partition from its passed run | sign-off `drc`, `lvs`, `levels` |
| Density | the kit's density rules, global and in 800 um windows | clean at both levels with the fill: top Activ 39.81%, Metal1 to Metal5 37.7% to 39.7%, TopMetal1 49.3%, TopMetal2 58.0%; partition Activ 39.29%, Metal1 to Metal5 37.2% to 44.9%, TopMetal2 58.9% of its own mesh | sign-off `drc` with density, fill reports |
| Fill's timing cost | setup and hold positive in every mode and corner | at most 0.083 ns of setup at the slow corner, leaving +0.580 ns on the flow's Liberty, and hold changes by at most 0.018 ns, with the fill taken as ground | `make fill-timing` |
| Supply taps | VDD six, VDD_SW four on the region's north and east edges, VSS six | as in release 1.3, each on TopMetal2 at the die edge, held to release 1.3's by `make check-boundary` | `make check-boundary`, sign-off `grid`, `lvs` |
| Hand-off views | GDS, UPF, netlist, timing abstract, pin order | built and read back: abstract port timing within 0.012 ns of the block, filled GDS against LEF and database, pin order against the final DEF, UPF through the flow's reader | `make handoff`, `make check-handoff` |

## Status

Release 2.2, commit `10a0e2a`, was built and checked from a clean checkout by `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in 54 min 43 s. Both `upper_bank` (29 checks) and `txb` (31 checks, the frozen check against release 1.3's final DEF included) gave SIGNOFF PASS with `signoff/pending` empty, and every project check of `make checks-release` passed on the release build. `signoff run --release` then passed at both levels, the renewed `runs/signoff.csv` included. The mutant draw over all modules catches 27 of 30 (90%, bar 85%) and the control draw 15 of 20 ([runs/mutants.rst](runs/mutants.rst)). Release 2.1 (commit `a8b01c6`) was the signed-off release before it.

What release 2.2 changes from release 2.1:

- Decoupling: the specification states a droop budget of 60 mV per rail, and `make droop` estimates each tile's droop as an RC grid from sign-off's per-instance power and static IR drop, with a run without decap that must put a tile over the budget. The decap stage now fills every tile of both levels up to the room kept for repairs, antenna cells and later fixes, 85% of the free sites, so the top holds 6.69 nF (0.68 nF in release 2.1) for 0.11 mW of leakage. The estimate is still over the budget in most tiles ([runs/droop.rst](runs/droop.rst)).
- `ID` reads 0x54584204, so that software can tell release 2.2 from 2.0 and 2.1 (*Integration notes*).
- The interface gives the register access time in `clk_reg` edges, and the bench checks `reg_ack` on every access at both synchronizer latencies. A new case measures a grant that continues inside a moved tail, which idles 1 or 2 cycles on the egress before row K3's fix ([runs/register_latency.rst](runs/register_latency.rst)).
- `make check-floorplan-final` holds the final layouts of both levels to the floorplan and scan targets, and `make check-decap-abutment` measures rule M1.b where the decap cells abut the kit's cells ([runs/floorplan_final.rst](runs/floorplan_final.rst), [runs/decap.rst](runs/decap.rst)). Both run in the release checks. Every view must be taken again, the abstract's boundary excepted.

To rebuild a release as it was built, check out its commit and run `make signoff` there: release 2.2 `10a0e2a`, release 2.1 `a8b01c6`, release 2.0 `ad92715`, release 1.3 `a42f9b2`, release 1.2 `7f2ddaa`, release 1.1 `b3056ad`, release 1.0 `824c9ba`. In this checkout, `make reference` rebuilds release 1.3 and `make base` release 1.0, from the repository's history. Release 2.1 removed the idle cycles after a grant that emptied its queue and added the first decap ([runs/release_2_1.rst](runs/release_2_1.rst)), release 2.0 changed the queue switch, the free list and the ports' closing for BIST ([runs/release_2_0.rst](runs/release_2_0.rst)), release 1.3 moved the partition's TopMetal2 mesh into the partition ([runs/grid_release_1_3.rst](runs/grid_release_1_3.rst)), release 1.2 added fill to both GDS ([runs/fill_release_1_2.rst](runs/fill_release_1_2.rst)), and release 1.1 was a metal-only change of release 1.0 ([runs/eco_release_1_1.rst](runs/eco_release_1_1.rst)).

Left open in release 2.2, none of them a sign-off item:

- The droop estimate is over the 60 mV budget in 202 of 281 top tiles (worst 210.9 mV, at the lower bank's pin edges) and in all 65 partition tiles (worst 793.4 mV). Every tile already holds decap up to the room kept free. The estimate assumes that the package delivers only the mean current within a window of 0.85 ns for the logic and the access time for the SRAMs, so it is a bound to be checked by the chip's dynamic IR analysis with the package model, which was not run.
- The late synchronizer model runs on the RTL only. Synthesis flattens `sync_cell` into two scan flops, so the model cannot stand in on the final netlist without editing it ([runs/register_latency.rst](runs/register_latency.rst)).
- The pipeline model holds two grants and one waiting transmit update in the run of `make model`. `make model-two-updates` (outside CI, about 46 minutes) holds three grants and both waiting updates with the enqueue links, and found no error in 60,686,554 states. The model leaves out the release walk of dropped SDUs, size queries and the next-pointer read port, so the entry reads of rows K2 and K3 rest on the bench alone (*Protocol models*).
- The mutant draw's survivors 15 and 16 break the macros' BIST pin rules, which `make check-bist` checks on the RTL and the final netlists with a monitor at the macro pins. The sign-off bench may not reach inside the design, so they stay survivors of the draw ([runs/bist_pins.rst](runs/bist_pins.rst), [runs/mutants.rst](runs/mutants.rst)).
- `make check-reset-domains` fails on release 2.2's register port with 8 findings. A core reset clears the handshake and the read data word asynchronously, so the D inputs of `reg_ack_q`, `reg_rdata_q`, `bus_state` and `request_low_q` can change within a `clk_reg` setup window, and a register port reset does the same to `held_write`, `held_address`, `held_write_data` and `request_low_q` ([runs/reset_domains.rst](runs/reset_domains.rst)). The release checks fail on it until the register port is changed.

Known limits, none of them a missed target:

- In release 1.3, a queue switch costs no idle cycle only under the conditions that its interface specification states (grants of at least 4 beats, whole-block SDUs, no command running, no queue two places apart), the data ports accept transfers for 3 cycles after a `BIST_START` write (row P2), a one-beat grant can cost 5 idle cycles (row P3), and a power-down can hold `s_axis_tready` low for about 255 cycles (row P4). Release 2.0 removes all four.
- The flow and the cross-level checks read the PDK's cell Liberty, while the sign-off command reads the flow platform's older copy. They differ by about 0.24 ns of setup slack at the slow corner (cross-level record).
- The fill's capacitance is bounded with the fill tied to ground, not extracted floating, and the parasitics and timing views leave it out. The IR drop of the two levels is summed from one run each, which counts part of the partition's straps twice.
- The partition's TopMetal1 straps end 0.22 um outside its outline to enclose the via stacks on its edge rails, which leaves 70 router markers in the partition's own flow. Sign-off's routing, DRC and LVS pass on them.
- The timing abstract cannot carry the maximum-delay constraints of `pwr_good`, `rst_core_n` and `rst_reg_n` (integration notes).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, as CI runs it: the sign-off checks of the design description and testbench (with mutants), the flow through global placement of `txb`, equivalence of that netlist with the RTL, the early sign-off checks of both levels and the floorplan check |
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
