include = "signoff/upper_bank.limits.toml"
design = "designs/upper_bank.json"

# The partition is release 1.0's, rebuilt from its commit and left as it
# was by release 1.1
[files]
synth = "build/base/build/upper_bank/synth/upper_bank.v"
def = "build/base/build/upper_bank/6_final.def"
gds = "build/base/build/upper_bank/6_final.gds"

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
