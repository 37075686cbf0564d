# Transmit buffer, top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func", "func_sw_off"]
period_ns = 9.71
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "func_sw_off"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.29]

[[timing.port]]
name = "fh_dl_in*"
modes = ["func", "func_sw_off"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "fh_dl_out*"
modes = ["func", "func_sw_off"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "reg_*"
modes = ["func", "func_sw_off"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
modes = ["func", "func_sw_off"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_ingress_rate_pct"
min = 100

[[goal]]
figure = "bench_egress_rate_pct"
min = 100

[[goal]]
figure = "bench_read_latency_cycles"
max = 7

[[goal]]
figure = "bench_switch_idle_cycles"
max = 0

[[goal]]
figure = "bench_block_switch_idle_cycles"
max = 0

[[goal]]
figure = "bench_bist_cycles"
max = 19999

# Outline fixed at RTL freeze: 1.6:1 at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 5650000
max = 5710000
