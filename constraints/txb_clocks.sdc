# Transmit buffer clocks

# Create the core and register port clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $register_period [get_ports clk_reg]

# Add margins
set_clock_uncertainty -setup 0.29 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
