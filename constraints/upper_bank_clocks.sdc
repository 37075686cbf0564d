# Upper bank clock

# Name the clock as at the top, where clk_core drives the partition through its own gate
create_clock -name clk_core -period $core_period [get_ports clk]

# Add margins
set_clock_uncertainty -setup 0.29 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
