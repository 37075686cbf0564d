# Transmit buffer crossings and asynchronous inputs

# Bound the register port handshake and the words it holds steady to one core period, in both
# directions. The levels pass two-stage synchronizers, so the data must settle before the
# synchronized request or acknowledge can select it, and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Bound pwr_good to one core period into its synchronizer. It comes from the board's load switch
# with no clock, so hold is not checked. The input delay at the common input budget gives the
# port a launching clock, without which the synchronizer's first stage is left as an
# unconstrained endpoint.
set_input_delay {*}$core_outside -max 3.9 [get_ports pwr_good]
set_input_delay {*}$core_outside -min 0.0 [get_ports pwr_good]
set_max_delay $core_period -ignore_clock_latency -from [get_ports pwr_good]
set_false_path -hold -from [get_ports pwr_good]

# Bound both resets to one core period into their reset synchronizers. They assert asynchronously
# from outside, and each synchronizer releases them on its own clock, so removal is not checked
# at the port.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
