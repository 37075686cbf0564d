# TXB transmit buffer

TXB is the per-queue linked-list transmit buffer of a small-cell radio controller, implemented in IHP SG13G2. It stores RLC data for 256 queues (64 users with four logical channels each) in 512 blocks of 64 bytes, spread over two banks of four two-port 1024x32 SRAMs. Ingress takes one 128-bit AXI4-Stream word per cycle, and egress returns byte-packed grants at the same rate on request. Data stays in the buffer until it is acknowledged, so a queue can be rewound after a NACK. The upper bank sits in its own hardened partition (`upper_bank`) on the switched rail VDD_SW, which the board removes in the cell's energy-saving configuration. The design runs at 103 MHz with a 25 MHz register port.

![txb after routing](runs/txb_route.png)

## Targets and results

All figures below come from the whole sign-off runs of commit `b79c98e` (records in [runs/](runs/)), unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 9.71 ns, 0.29 ns setup uncertainty, 5% OCV | setup slack +1.145 ns (txb), +1.171 ns (upper_bank) in every mode and corner; hold +0.118 ns and +0.111 ns; flat across both levels +0.904 ns setup, +0.102 ns hold | sign-off `slack`, `make flat-timing` |
| SRAM clock advance | at least 1.0 ns slow, about 0.45 ns fast | at least 1.303 ns slow and 0.538 ns fast, no delay cell on any SRAM input | `make level-skew` |
| Throughput in and out | one 128-bit word per cycle each way | 100% in, 100% out | bench `workload` |
| Read request to first data | at most 7 cycles | 7 cycles | bench `latency` |
| Block to next block of a queue | at most 4 cycles, no gap | 0 idle cycles between blocks and between whole-block grants | bench `latency`, `workload` |
| Staging buffer | 8 words planned, 4 to 12 accepted | 9 words, nearest 30,000 placed instances | placement record |
| Size | about 30,000 placed instances | 30,066 (both levels, ties and port buffers included) | placement record |
| Outline | rectangle 1.6:1, 52% utilization | die 3,014.88 x 1,884.30 um (1.6000:1), 52.0% from synthesized cell area at RTL freeze, 54.8% on the final layout with clock tree, repair buffers and ties | placement record, `make utilization` |
| Static IR drop | 2% at 1.25x workload, so 1.6% per rail summed over the levels | VDD 0.54%; VDD_SW 0.20% + 0.08%; VSS 0.70% + 0.05% | sign-off `ir` of each level |
| Port budgets | in 3.9 / 5.3 / 18 ns, out 4.4 / 5.3 / 18 ns | met, against the mean clock arrival | sign-off `sdc`, `slack` |
| Pass-through | exactly two stages on VDD and clk_core | two stages, `fh_dl_out` two edges after `fh_dl_in` | bench, every run |
| Memory BIST | March C- with data and address checks, under 20,000 cycles | 10,490 cycles, read back over the register port on the final netlists | `make check-bist` |
| Power-down and power-up | no unknown into always-on logic, lower traffic kept, full capacity back | passed on the final netlists | `make check-power` |
| Scan | full scan, chains within one rail | 4 chains on clk_core (1,242 to 1,243 flops), 1 on clk_reg (85), 1 in the partition (280); shift passes at 50 ns | `make check-scan` |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean at both levels | sign-off `drc`, `lvs` |

## Status

Both levels give SIGNOFF PASS in one clean run of the installed `signoff` command (runs/signoff_upper_bank.rst and runs/signoff_txb.rst), and the project's own checks pass on the final netlists: the four-state reset check, the scan shift through every chain, the power-down and power-up simulation with the switched rail held unknown, BIST, flat timing of both levels together, skew across the levels, the IR sum and the utilization and pin sides (`make checks crosscheck`).

One requirement is not met, so the design is not signed off as a whole. A grant whose cursor lies in the last word of its first block (offset 48 to 63) shows two idle cycles after its first beat when it switches queue, at a staging depth of 9, where the requirements allow idle cycles at a queue switch only below 8 words. It stands as the project's own row `queue_switch_idle` in `signoff/pending` and as row D4 of the review table.

Other limits: the flow and the cross-level checks read the PDK's cell Liberty while the sign-off command reads the flow platform's older copy, which gives 0.24 ns more setup slack at the slow corner (cross-level record). The GDS carries no metal fill, and the sign-off deck did not check density.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, as CI runs it: the sign-off checks of the design description and testbench (with mutants), the flow through global placement of `txb`, equivalence of that netlist with the RTL, the early sign-off checks of both levels and the floorplan check |
| `make sim`, `make sim-upper` | The testbench runs of `txb` and `upper_bank` |
| `make model-check` | The reference model replayed over the testbench transcripts |
| `make model` | The protocol models (outside CI) |
| `make place` | Both levels through detailed placement |
| `make handoff` | Both levels to GDS, with the hand-off views in `build/txb/handoff/`: GDS, LEF, Liberty and SPEF per corner, netlists, SDC, UPF and the pin order |
| `make checks`, `make crosscheck` | The project's own netlist checks and cross-level checks |
| `make signoff` | Every level rebuilt and signed off, then the project's own checks |

You need these tools: the `signoff` command (the project's sign-off, required), the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys and KLayout, and the IHP SG13G2 PDK under `$PDK_ROOT`. `make model` installs rumur from Debian's packages. `.ci/run` installs what the CI run needs and calls `make ci`.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: structure, pipeline, floorplan, clocks, power, test, derived sizes and budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and behaviour at the ports |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and covering tests |
| [doc/models.rst](doc/models.rst) | Protocol models of the queue operations and the queue manager pipeline |
| [runs/](runs/) | Run table and run records |
