# TXB transmit buffer

TXB is the per-queue linked-list transmit buffer of a small-cell radio controller, implemented in IHP SG13G2. It stores RLC data for 256 queues (64 users with four logical channels each) in 512 blocks of 64 bytes, spread over two banks of four two-port 1024x32 SRAMs. Ingress takes one 128-bit AXI4-Stream word per cycle, and egress returns byte-packed grants at the same rate on request. Data stays in the buffer until it is acknowledged, so a queue can be rewound after a NACK. The upper bank sits in its own hardened partition (`upper_bank`) on the switched rail VDD_SW, which the board removes in the cell's energy-saving configuration. The design runs at 103 MHz with a 25 MHz register port.

![txb after routing](runs/txb_route.png)

## Targets and results

Release 2.1 is the design at commit `a8b01c6`: release 2.0 with no idle queue switch after a grant that takes all of its queue's data, the register port run at the synchronizer's longer silicon latency, and decap cells at both levels, taken through the whole flow inside release 1.3's outline, ports, pins and supply taps. Every figure below comes from one run of `make signoff` at that commit on a clean checkout with an empty build folder and 8 threads (release record in [runs/release_2_1.rst](runs/release_2_1.rst)), unless the row names another run. Both levels gave SIGNOFF PASS in that run with nothing pending, and passed the release bars after it, so release 2.1 is the **signed-off release**.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 9.71 ns, 0.29 ns setup uncertainty, 5% OCV | setup slack +0.863 ns (txb), +1.674 ns (upper_bank) in every mode and corner; hold +0.093 ns and +0.092 ns; flat across both levels +0.616 ns setup, +0.054 ns hold | sign-off `slack`, `make flat-timing` |
| SRAM clock advance | at least 1.0 ns slow, about 0.45 ns fast | at least 1.294 ns slow and 0.534 ns fast, no delay cell on any SRAM input | `make level-skew` |
| Throughput in and out | one 128-bit word per cycle each way | 100% in, 100% out | bench `workload` |
| Read request to first data | at most 7 cycles | 7 cycles | bench `latency` |
| Block to next block of a queue | at most 4 cycles, no gap | 0 idle cycles between blocks and between whole-block grants | bench `latency`, `workload` |
| Queue switch | no idle cycle at 8 staging words or more | 0 idle cycles at every switch with grants of 4 beats or more on whole-block SDUs and each request accepted at least 9 edges ahead, which a requester holding `rd_req_valid` high always is, in any order of queues (A, B, A, B included) and beside acknowledges and size queries (`switch_idle_cycles` 0, `block_switch_idle_cycles` 0, 1,107 swept pairs and 529 held requests with none), also when every grant takes all of its queue's data (1,129 pairs, none idle); 0 after a rewind (bound 3); 2 after grants shorter than 4 beats (bound 4) | bench `latency`, `request_leads`, `emptying_rotations`, `rotations`, `rotation_commands`, sign-off `goals` |
| Staging buffer | 8 words planned, 4 to 12 accepted | 9 words | specification, Staging depth |
| Size | about 30,000 placed instances | 35,285 standard cells at placement (both levels, the placement stage's cell report); 37,245 on the final layout with clock tree, repair buffers and spare cells, fill and decap left out | `5_place` and `6_final` of both levels |
| Outline | rectangle 1.6:1, 52% utilization | die 3,014.88 x 1,884.30 um (1.6000:1), release 1.3's outline; 56.4% on the final layout | `make utilization`, sign-off `frozen`, `goals` |
| Static IR drop | 2% at 1.25x workload, so 1.6% per rail summed over the levels | VDD 0.56%; VDD_SW 0.07% (txb) + 0.21% (upper_bank) = 0.29%; VSS 0.86% + 0.21% = 1.07%, the partition fed only where the top meets it; current density at most 0.29 of the DC limit | sign-off `ir` of each level, `make ir-sum`, `make check-current` |
| Port budgets | in 3.9 / 5.3 / 18 ns, out 4.4 / 5.3 / 18 ns | met, against the mean clock arrival | sign-off `sdc`, `slack` |
| Pass-through | exactly two stages on VDD and clk_core | two stages, `fh_dl_out` two edges after `fh_dl_in` | bench, every run |
| Memory BIST | March C- with data and address checks, under 20,000 cycles | 10,490 cycles, read back over the register port on the final netlists, with every macro's BIST pins watched (enables low at least 9 edges before and 3 after each BIST enable change) | `make check-bist`, sign-off `goals` |
| Power-down and power-up | no unknown into always-on logic, lower traffic kept, full capacity back | passed on the final netlists, with a supply loss reported and recovered and an SDU offered at the drain's start; `s_axis_tready` low for 0 cycles at a drain's start | `make check-power`, bench `drain_ready` |
| Register port | a write takes effect at `clk_core` edge 4 in simulation, 4 or 5 in silicon | every run timed from a register write passes with the synchronizers one edge late, for every access and at random (36 runs) | `make sim-sync-late` |
| Decoupling | not a target; specification, Decoupling | 15,128 decap cells (683.7 pF) on VDD and 6,669 (310.2 pF) on VDD_SW, placed at the SRAM supply pins, along the data buses and in the densest logic, DRC and LVS clean; the droop is a first-order estimate, since dynamic IR drop is not analysed | `make check-decap`, sign-off `drc`, `lvs` |
| Scan | full scan, chains within one rail | 4 chains on clk_core (1,392 flops three times and 1,390), 1 on clk_reg (85), 1 in the partition (280); shift passes at 50 ns | `make check-scan` |
| DRC, LVS | clean, no waiver | with the decap cells and the fill: 0 DRC markers and LVS clean at both levels, each on its own GDS; the top takes the partition from its passed run | sign-off `drc`, `lvs`, `levels` |
| Density | the kit's density rules, global and in 800 um windows | clean at both levels with the fill: top Activ 36.36%, Metal1 to Metal5 37.6% to 39.8%, TopMetal1 49.3%, TopMetal2 58.0%; partition Metal1 to Metal5 36.2% to 45.1%, TopMetal2 58.9% of its own mesh | sign-off `drc` with density, fill reports |
| Fill's timing cost | setup and hold positive in every mode and corner | at most 0.104 ns of setup at the slow corner, leaving +0.426 ns on the flow's Liberty, and hold improves, with the fill taken as ground | `make fill-timing` |
| Supply taps | VDD six, VDD_SW four on the region's north and east edges, VSS six | as in release 1.3, each on TopMetal2 at the die edge, held to release 1.3's by `make check-boundary` | `make check-boundary`, sign-off `grid`, `lvs` |
| Hand-off views | GDS, UPF, netlist, timing abstract, pin order | built and read back: abstract port timing within 0.012 ns of the block, filled GDS against LEF and database, pin order against the final DEF, UPF through the flow's reader | `make handoff`, `make check-handoff` |

## Status

Release 2.1, commit `a8b01c6`, was built and checked from a clean checkout by `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in 50 min 13 s. Both `upper_bank` (29 checks) and `txb` (31 checks, the frozen check against release 1.3's final DEF included) gave SIGNOFF PASS with `signoff/pending` empty, and every project check of `make checks-release` passed on the release build. `signoff run --release` then passed at both levels, the renewed `runs/signoff.csv` included. The mutant draw over all modules catches 27 of 30 (90%, bar 85%) and the control draw 15 of 20 ([runs/mutants.rst](runs/mutants.rst)). Release 2.0 (commit `ad92715`) was the signed-off release before it.

What release 2.1 changes from release 2.0:

- Function: a queue switch behind a grant that took all of its queue's data no longer idles. The queue manager reports every enqueue link to the egress, so a grant that continues one that ended at the end of its tail block starts at the linked block, and a lookup never waits for a transmit update (*Transmit buffer specification*, Lookup forwarding). Release 2.0 idled up to 4 cycles at such a switch.
- A review of that change found two more faults in the RTL, each with a case that fails before its fix: a zero-budget grant could read a linked block's entry too early, so that a later grant of its queue sent a foreign block, and a rewind pass that had been passed over four times could be overtaken by a waiting transmit update of its queue, so that the next grant did not start at the head (*Design review*, rows K1 to K5).
- The bench runs every register-timed case with the synchronizers one edge late, as silicon can be, and no case failed ([runs/register_latency.rst](runs/register_latency.rst)).
- Layout: decap cells are placed at both levels after the clock tree and before routing, and plain filler cells take the rest. The kit's decap cells broke no rule, M1.b included ([runs/decap.rst](runs/decap.rst)). Every view must be taken again, the abstract's boundary excepted (*Integration notes*).

To rebuild a release as it was built, check out its commit and run `make signoff` there: release 2.1 `a8b01c6`, release 2.0 `ad92715`, release 1.3 `a42f9b2`, release 1.2 `7f2ddaa`, release 1.1 `b3056ad`, release 1.0 `824c9ba`. In this checkout, `make reference` rebuilds release 1.3 and `make base` release 1.0, from the repository's history. Release 2.0 changed the queue switch, the free list and the ports' closing for BIST ([runs/release_2_0.rst](runs/release_2_0.rst)), release 1.3 moved the partition's TopMetal2 mesh into the partition ([runs/grid_release_1_3.rst](runs/grid_release_1_3.rst)), release 1.2 added fill to both GDS ([runs/fill_release_1_2.rst](runs/fill_release_1_2.rst)), and release 1.1 was a metal-only change of release 1.0 ([runs/eco_release_1_1.rst](runs/eco_release_1_1.rst)).

Left open in release 2.1, none of them a sign-off item:

- The pipeline model holds two grants and one waiting transmit update in the run of `make model`. `make model-two-updates` (outside CI, about 46 minutes) holds three grants and both waiting updates with the enqueue links, and found no error in 60,686,554 states. The model leaves out the release walk of dropped SDUs, size queries and the next-pointer read port, so the entry reads of rows K2 and K3 rest on the bench alone (*Protocol models*).
- The late synchronizer model runs on the RTL only, not on the final netlists, and no bench rule times `reg_ack`, which it also delays by one `clk_reg` edge.
- The decap's first-order droop estimate is far above any budget because it takes a whole cycle's charge from the on-die capacitance. Dynamic IR drop, which would judge the decap, was not analysed.
- The mutant draw's survivors 15 and 16 break the macros' BIST pin rules, which `make check-bist` checks on the RTL and the final netlists with a monitor at the macro pins. The sign-off bench may not reach inside the design, so they stay survivors of the draw ([runs/bist_pins.rst](runs/bist_pins.rst), [runs/mutants.rst](runs/mutants.rst)).

Known limits, none of them a missed target:

- In release 1.3, a queue switch costs no idle cycle only under the conditions that its interface specification states (grants of at least 4 beats, whole-block SDUs, no command running, no queue two places apart), the data ports accept transfers for 3 cycles after a `BIST_START` write (row P2), a one-beat grant can cost 5 idle cycles (row P3), and a power-down can hold `s_axis_tready` low for about 255 cycles (row P4). Release 2.0 removes all four.
- The flow and the cross-level checks read the PDK's cell Liberty, while the sign-off command reads the flow platform's older copy. They differ by about 0.24 ns of setup slack at the slow corner (cross-level record).
- The fill's capacitance is bounded with the fill tied to ground, not extracted floating, and the parasitics and timing views leave it out. Dynamic IR drop was not analysed, and the IR drop of the two levels is summed from one run each, which counts part of the partition's straps twice.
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
| `make reference` | Release 1.3 rebuilt from its commit `a42f9b2` with that commit's own files, under `build/release_1_3/`, as the boundary that releases 2.0 and 2.1 keep |
| `make base` | Release 1.0 rebuilt from its commit `824c9ba` with that commit's own files, under `build/base/` |
| `make fill-timing` | Both levels extracted with and without their fill, and timed flat in every mode at the slow and fast corners |
| `make checks`, `make crosscheck` | The project's own netlist checks and cross-level checks |
| `make check-handoff` | Every hand-off view read back as an integrator would, with its planted bad views |
| `make check-decap` | Every decap cell in its level's netlist, off the macros, the partition and the spare cells |
| `make check-decap-abutment` | Metal1 space and notch (rule M1.b) of both decap cells abutted to every cell of the kit's library, with its planted bad pair |
| `make check-floorplan-final` | The floorplan and scan targets on the final layouts of both levels, with their routing, wire rules, filler and decap cells; `check-floorplan-final-fail` runs its four bad copies |
| `make check-current` | Current density on the supply grid of both levels against the technology's DC limits, from the sign-off's IR analysis |
| `make signoff` | Both levels of the RTL through the whole flow (`make handoff`), release 1.3 rebuilt for the boundary (`make reference`), sign-off of the partition and then of the top, then the project's own checks (`make checks-release`), with the time of each step in `build/signoff/times.txt`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars |
| `make check-boundary` | The supply pins of both levels against those of release 1.3, with its planted bad input |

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
