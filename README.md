# TXB transmit buffer

TXB is the per-queue linked-list transmit buffer of a small-cell radio controller, implemented in IHP SG13G2. It stores RLC data for 256 queues (64 users with four logical channels each) in 512 blocks of 64 bytes, spread over two banks of four two-port 1024x32 SRAMs. Ingress takes one 128-bit AXI4-Stream word per cycle, and egress returns byte-packed grants at the same rate on request. Data stays in the buffer until it is acknowledged, so a queue can be rewound after a NACK. The upper bank sits in its own hardened partition (`upper_bank`) on the switched rail VDD_SW, which the board removes in the cell's energy-saving configuration. The design runs at 103 MHz with a 25 MHz register port.

![txb after routing](runs/txb_route.png)

## Targets and results

Release 1.3 is the design at commit `a42f9b2`: release 1.2 (commit `7f2ddaa`) with the partition's TopMetal2 mesh moved from the top into the partition, so that each level draws every supply shape inside its outline and signs off on its own. Every figure below comes from one run of `make signoff` at that commit on a clean checkout with an empty build folder and 8 threads, which ended in SIGNOFF PASS at both levels and passed every project check (release record in [runs/release_1_3.rst](runs/release_1_3.rst)), unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 9.71 ns, 0.29 ns setup uncertainty, 5% OCV | setup slack +1.107 ns (txb), +1.240 ns (upper_bank) in every mode and corner; hold +0.096 ns and +0.123 ns; flat across both levels +0.884 ns setup, +0.052 ns hold | sign-off `slack`, `make flat-timing` |
| SRAM clock advance | at least 1.0 ns slow, about 0.45 ns fast | at least 1.312 ns slow and 0.541 ns fast, no delay cell on any SRAM input | `make level-skew` |
| Throughput in and out | one 128-bit word per cycle each way | 100% in, 100% out | bench `workload` |
| Read request to first data | at most 7 cycles | 7 cycles | bench `latency` |
| Block to next block of a queue | at most 4 cycles, no gap | 0 idle cycles between blocks and between whole-block grants | bench `latency`, `workload` |
| Queue switch | no idle cycle at 8 staging words or more | 0 idle cycles at every switch under the stated conditions (`switch_idle_cycles` 0, `block_switch_idle_cycles` 0); up to 4 outside them, a stated limitation (`switch_idle_short_cycles` 4) | bench `latency`, sign-off `goals` |
| Staging buffer | 8 words planned, 4 to 12 accepted | 9 words | specification, Staging depth |
| Size | about 30,000 placed instances | 30,970 at detailed placement (both levels, ties and port buffers included, spare cells left out); 32,888 on the final layout with clock tree, repair buffers and 384 spare cells | `5_place` and `6_final` of both levels |
| Outline | rectangle 1.6:1, 52% utilization | die 3,014.88 x 1,884.30 um (1.6000:1), 52.0% from synthesized cell area at RTL freeze, 55.2% on the final layout | `make utilization`, sign-off `goals` |
| Static IR drop | 2% at 1.25x workload, so 1.6% per rail summed over the levels | VDD 0.54%; VDD_SW 0.07% (txb) + 0.21% (upper_bank) = 0.29%; VSS 0.85% + 0.21% = 1.06%, the partition fed only where the top meets it; current density at most 0.29 of the DC limit on the grid's metal and 0.36 in a cell's Metal1 pin | sign-off `ir` of each level, `make ir-sum`, `make check-current` |
| Port budgets | in 3.9 / 5.3 / 18 ns, out 4.4 / 5.3 / 18 ns | met, against the mean clock arrival | sign-off `sdc`, `slack` |
| Pass-through | exactly two stages on VDD and clk_core | two stages, `fh_dl_out` two edges after `fh_dl_in` | bench, every run |
| Memory BIST | March C- with data and address checks, under 20,000 cycles | 10,490 cycles, read back over the register port on the final netlists | `make check-bist`, sign-off `goals` |
| Power-down and power-up | no unknown into always-on logic, lower traffic kept, full capacity back | passed on the final netlists, with a supply loss reported and recovered and an SDU offered at the drain's start | `make check-power` |
| Scan | full scan, chains within one rail | 4 chains on clk_core (1,266 to 1,269 flops), 1 on clk_reg (85), 1 in the partition (280); shift passes at 50 ns | `make check-scan` |
| DRC, LVS | clean, no waiver | with the fill: 0 DRC markers and LVS clean at both levels, each on its own GDS; the top takes the partition from its passed run | sign-off `drc`, `lvs`, `levels` |
| Density | the kit's density rules, global and in 800 um windows | clean at both levels with the fill: top Activ 35.90%, Metal1 to Metal5 38.3% to 40.0%, TopMetal1 49.1%, TopMetal2 57.8%; partition Metal1 to Metal5 36.2% to 45.1%, TopMetal2 58.9% of its own mesh | sign-off `drc` with density, fill reports |
| Fill's timing cost | setup and hold positive in every mode and corner | at most 0.132 ns of setup at the slow corner, hold improves, with the fill taken as ground | `make fill-timing` |
| Supply taps | VDD six, VDD_SW four on the region's north and east edges, VSS six | as specified, each on TopMetal2 at the die edge; the VDD_SW taps reach the partition's own pins through stubs of 13.2 and 10.08 um | `make check-floorplan`, sign-off `grid`, `lvs` |
| Hand-off views | GDS, UPF, netlist, timing abstract, pin order | built and read back: abstract port timing within 0.020 ns of the block, filled GDS against LEF and database, pin order against the final DEF, UPF through the flow's reader | `make handoff`, `make check-handoff` |

## Status

Release 1.3, commit `a42f9b2`, is signed off. The release run rebuilt release 1.0 from its commit, applied the change of release 1.1, moved the partition's mesh, filled both levels and gave SIGNOFF PASS at both levels with `signoff/pending` empty. The project's own checks passed on the final netlists and layouts: the four-state reset check, the scan shift through every chain, the power-down and power-up simulation with the switched rail held unknown, BIST read back through the register port, flat timing of both levels together, skew across the levels, the IR sum, utilization and pin sides, current density on the grid, the read-back of every hand-off view, and the fill's timing. `signoff run --release` then passed at both levels on the same build, the record check included. The commit line names each release; the repository carries no release tags.

Changed from release 1.2 ([runs/grid_release_1_3.rst](runs/grid_release_1_3.rst)), on TopVia2 and TopMetal2 only:

- The partition draws its own TopMetal2 mesh of VDD_SW and VSS with its own TopVia2, and its supply pins are those TopMetal2 straps and two tabs at its north edge. Its abstract obstructs every layer to its outline.
- The top draws nothing over the partition. Its ground straps meet the partition's at the partition's west edge, and its four VDD_SW taps are stubs from the partition's edge to the die edge, at the places of release 1.2.
- Sign-off holds each level to its released database on every layer, cell and pin, with only VDD_SW and VSS allowed to change. Every hand-off view but the GDS is release 1.2's.

This closes both pending rows of release 1.2 (`upper_bank:drc:rule/TM2.c` and `txb:lvs:inside/upper_bank`). Release 1.2 added metal and active fill to the GDS of both levels ([runs/fill_release_1_2.rst](runs/fill_release_1_2.rst)).

Release 1.1 changed release 1.0 in metal only on the spare cells that 1.0 placed ([runs/eco_release_1_1.rst](runs/eco_release_1_1.rst)): `STATUS` bit 14 `SUPPLY_LOST`, `ID` 0x54584202, and an SDU whose first beat meets the start of a power-down drain is no longer dropped. To rebuild release 1.2, run `make signoff` in a checkout of commit `7f2ddaa`, and release 1.1 in one of `b3056ad`. To rebuild release 1.0, run `make signoff` in a checkout of commit `824c9ba`, or `make base` here.

Release 2.0 is a re-spin with new RTL through the whole flow at both levels, with release 1.3's boundary and no metal-only stage. It is not signed off yet, and release 1.3 stays the signed-off release. What release 2.0 changes, all of it in the RTL, the specification and the testbench of this checkout:

- A queue switch costs no idle cycle in any order of queues (A, B, A, B included) and while acknowledges and size queries run, for grants of at least 4 beats on whole-block SDUs with each request accepted at least 14 edges before the last beat of the grant ahead. A lookup continues its queue from the newest grant of that queue in flight, lookups take the tables ahead of transmit updates, and a command takes the table cycles that remain (*Transmit buffer specification*, Lookup forwarding and Table slots).
- An acknowledge deletes only data before the cursor and holds no request, except the first acknowledge of a queue after a rewind, which may pass the cursor and holds the later requests of that queue until its last table pass. A rewind holds the later requests of its queue until its table pass, and the grants already in flight send their data without writing their cursor.
- The free list keeps lower and upper blocks in two rings and hands them out in turn. A drain takes the upper blocks out at once, so `s_axis_tready` falls for at most a block fetch (measured 0 cycles, 243 on release 1.3).
- A `BIST_START` write closes the data ports at their next transfer boundary, and BIST starts once they have been quiet for 8 cycles. It is still refused while a queue holds data.
- Rows P2 to P4 of the design review are closed by these changes, and rows H1 to H11, M4 and M5 record the review of the change (*Design review*).

`make signoff` now builds release 2.0: the flow of both levels to the filled GDS, release 1.3 rebuilt from its commit, sign-off of each level with the frozen check against release 1.3, and the project's checks. The pins of both levels are placed from release 1.3's layout (`flow/pins_*.tcl`, written by `make pin-placement`), and `make check-boundary` holds the supply pins to release 1.3's, which the frozen check does not compare. On the first RTL of release 2.0 the flow gave setup +1.143 ns and hold +0.115 ns at the top, DRC 0, LVS clean, IR within budget and release 1.3's boundary unchanged, and the partition's sign-off passed ([runs/release_2_0_rtl_trial.rst](runs/release_2_0_rtl_trial.rst); the flow's trial on release 1.3's function is in [runs/release_2_0_trial.rst](runs/release_2_0_trial.rst)). The figures in the table above are release 1.3's.

Open on release 2.0 (listed in `signoff/pending` where a check shows them):

- The RTL in this checkout, with the rewound bit and the marking of grants whose blocks an acknowledge frees, has passed the testbench but has not been through the flow. The whole `make signoff` from an empty build folder, the renewal of `runs/signoff.csv` and `--release` have not been run on it, and gate-level simulation and coverage have not been judged on it.
- The promise's request lead of 14 edges was kept as margin. Pairs accepted 9 to 11 edges ahead showed no idle cycle but are not promised (row H5).
- The protocol models leave out the rewound bit of the acknowledge (*Protocol models*).
- The mutant draw over all modules catches 25 of 30, one below its bar of 26. The other five survivors, and the five of the control draw (which passes at 15 of 20), are each shown there to be invisible at the ports, or to change only timing that the interface leaves free ([runs/mutants.rst](runs/mutants.rst)).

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
| `make model` | The protocol models (outside CI) |
| `make place` | Both levels through detailed placement |
| `make handoff` | Both levels of the RTL through the whole flow to their filled GDS, with the hand-off views in `build/txb/handoff/`: GDS, LEF, Liberty and SPEF per corner, netlists, SDC, UPF and the pin order |
| `make fill` | The fill stage of both levels, with a density report per layer and window (`reports/fill.rpt`) |
| `make reference` | Release 1.3 rebuilt from its commit `a42f9b2` with that commit's own files, under `build/release_1_3/`, as the boundary that release 2.0 keeps |
| `make base` | Release 1.0 rebuilt from its commit `824c9ba` with that commit's own files, under `build/base/` |
| `make fill-timing` | Both levels extracted with and without their fill, and timed flat in every mode at the slow and fast corners |
| `make checks`, `make crosscheck` | The project's own netlist checks and cross-level checks |
| `make check-handoff` | Every hand-off view read back as an integrator would, with its planted bad views |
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
