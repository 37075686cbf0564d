# Upper bank ports

# Drive every input from a four-times buffer and load every output with 10 fF. Leave the inputs
# undriven when the timing views are written (TIMING_VIEWS=1), because a view counts the driver
# into its arcs, and the top times its own cells at those pins.
if {![info exists ::env(TIMING_VIEWS)] || !$::env(TIMING_VIEWS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# Write, read and BIST requests, and the reset from the power controller. Each comes from a
# register of the top near the partition's west edge, so 4.0 ns covers its clock-to-output and
# the wire to the port. That leaves 5.4 ns inside for the 1.4 mm from the ports to the far end
# of the register channel.
set inputs [get_ports {rst_n bist_enable write_enable write_address[*] write_data[*] read_enable read_address[*]}]
set_input_delay {*}$core_outside -max 4.0 $inputs
set_input_delay {*}$core_outside -min 0.0 $inputs

# Read data. At the top it passes the clamps and the bank mux into the packer before the
# output register, so the top keeps 6.5 ns of the period. The partition has 2.9 ns from its
# read data registers to the ports, which the longest wire of the channel needs.
set_output_delay {*}$core_outside -max 6.5 [get_ports {read_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {read_data[*]}]

# Scan chain, at the shift budgets in shift and at the interface budgets otherwise, where the
# chain's ends are still timed paths
set_input_delay {*}$core_outside -max $scan_input_delay [get_ports scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$core_outside -max $scan_output_delay [get_ports scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out]
