include = "signoff/upper_bank.limits.toml"
design = "designs/upper_bank.json"

# Release 2.0 builds the partition through the whole flow, with its fill
[files]
synth = "build/upper_bank/synth/upper_bank.v"
def = "build/upper_bank/6_filled.def"
gds = "build/upper_bank/6_filled.gds"

# Hold the boundary to release 1.3's partition, rebuilt from its commit
[frozen]
start = "build/release_1_3/build/grid/upper_bank/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
# The check compares signal pins alone. The supply pins, which are the top's sixteen taps and the
# partition's TopMetal2 mesh, are held to release 1.3 by the project's check-boundary.
reason = "release 2.0 is a new layout inside release 1.3's outline, ports, pin shapes and pin order"

[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/upper_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upper_bank_shift.sdc"]

# Port budgets of the partition, shared with the top as the constraints explain
[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 6.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Spare cells need no entry here. Ties hold every input of a cluster and its outputs have no
# nets, so structure finds nothing to list. The timer takes the spare flops' tied clock pins as
# constant, not as unclocked, and equivalence passes with them in place because they drive
# nothing. The spare flops are plain reset flops outside the scan chains.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chain after global placement"

[power]
workload = "test=workload"
# Average over the full-rate window alone, which the workload run marks
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# Feed each rail where the top's grid meets the partition: the ground straps' ends on the
# west edge, and the VDD_SW tabs on the north edge and strap ends on the east edge at the four
# taps. Fed along its straps, the drop along the partition's TopMetal2 would fall in no run.
sources.VSS = [["TopMetal2", 0.5, 16.52], ["TopMetal2", 0.5, 56.52], ["TopMetal2", 0.5, 96.52],
               ["TopMetal2", 0.5, 136.52], ["TopMetal2", 0.5, 176.52], ["TopMetal2", 0.5, 216.52],
               ["TopMetal2", 0.5, 256.52], ["TopMetal2", 0.5, 296.52], ["TopMetal2", 0.5, 336.52],
               ["TopMetal2", 0.5, 376.52], ["TopMetal2", 0.5, 416.52], ["TopMetal2", 0.5, 456.52],
               ["TopMetal2", 0.5, 496.52], ["TopMetal2", 0.5, 536.52], ["TopMetal2", 0.5, 576.52],
               ["TopMetal2", 0.5, 616.52], ["TopMetal2", 0.5, 656.52], ["TopMetal2", 0.5, 696.52],
               ["TopMetal2", 0.5, 736.52], ["TopMetal2", 0.5, 776.52], ["TopMetal2", 0.5, 816.52],
               ["TopMetal2", 0.5, 856.52]]
sources.VDD_SW = [["TopMetal2", 476.8, 884.02], ["TopMetal2", 953.6, 884.02],
                  ["TopMetal2", 1429.9, 276.52], ["TopMetal2", 1429.9, 596.52]]
