include = "signoff/txb.limits.toml"
design = "designs/txb.json"

[vars]
upper_views = "build/upper_bank/views"
# Where the partition's own run wrote its report
signoff_out = "build/signoff"

# Release 2.0 builds both levels through the whole flow, with their fill
[files]
synth = "build/txb/synth/txb.v"
def = "build/txb/6_filled.def"
gds = "build/txb/6_filled.gds"

# Hold the boundary to release 1.3's top, rebuilt from its commit
[frozen]
start = "build/release_1_3/build/grid/txb/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
# The check compares signal pins alone. The supply pins, which are the top's sixteen taps and the
# partition's TopMetal2 mesh, are held to release 1.3 by the project's check-boundary.
reason = "release 2.0 is a new layout inside release 1.3's outline, ports, pin shapes and pin order"

[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/txb_func.sdc"]

[[mode]]
name = "func_sw_off"
sdc = ["constraints/txb_func_sw_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txb_shift.sdc"]

# Port budgets in shift, which the specification leaves to the implementation: the functional
# budgets, and a fifth of the shift period for the chains
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "fh_dl_in*"
modes = ["shift"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "fh_dl_out*"
modes = ["shift"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 10

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Hardened partition on VDD_SW
[[macro]]
name = "upper_bank"
lef = "$upper_views/upper_bank.lef"
gds = "build/upper_bank/6_filled.gds"
report = "$signoff_out/upper_bank/report.json"
lib = { slow = "$upper_views/upper_bank_slow.lib", typical = "$upper_views/upper_bank_typ.lib", fast = "$upper_views/upper_bank_fast.lib" }

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level_q"]
reason = "request level of the four-phase handshake into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.ack_level_q"]
reason = "acknowledge level of the four-phase handshake back into clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_address", "u_register_port.held_write_data"]
reason = "held on clk_reg from capture until the acknowledge, and loaded into clk_core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_hold_q"]
reason = "held on clk_core until the request falls, and loaded into clk_reg only on the synchronized acknowledge"

# Board power-good
[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
reason = "asynchronous input from the board's load switch"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "func_sw_off"]
reason = "asynchronous resets, each released through a reset synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode passes the raw resets to every register, and the tester holds them inactive while it shifts"

# Unused spare cells need no entry here. Ties hold every input of a cluster and its outputs have
# no nets, so structure finds nothing to list. The timer takes the spare flops' tied clock pins as
# constant, not as unclocked, and equivalence passes with them in place because they drive
# nothing. The spare flop that holds SUPPLY_LOST is a plain reset flop with a spare mux in front
# as its scan multiplexer.

# Scan, inserted by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

[power]
workload = "test=workload"
# Average over the full-rate window alone, which the workload run marks
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# No sources are listed: every supply tap is a TopMetal2 pin on the outline or the partition's
# edges, so each rail is fed at all of its taps.
