# Upper bank partition on the switched rail: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 700

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.71
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.29]
