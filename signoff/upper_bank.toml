include = "signoff/upper_bank.limits.toml"
design = "designs/upper_bank.json"

# The partition is release 1.0's, rebuilt from its commit and left as it
# was by release 1.1. Release 1.2 adds fill to its GDS.
[files]
synth = "build/base/build/upper_bank/synth/upper_bank.v"
def = "build/eco/upper_bank/6_filled.def"
gds = "build/eco/upper_bank/6_filled.gds"

# The fill is drawn in the GDS alone, so the database is release 1.0's
[frozen]
start = "build/base/build/upper_bank/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1"]
reason = "release 1.2 adds fill to the partition's GDS and leaves release 1.0's database as it was"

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
