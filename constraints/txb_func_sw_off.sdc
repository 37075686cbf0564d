# Transmit buffer, functional mode with VDD_SW off

set constraint_folder [file dirname [info script]]
set core_period 9.71
set register_period 40.0
set scan_input_delay 3.9
set scan_output_delay 4.4
source [file join $constraint_folder txb_clocks.sdc]

# Hold the scan muxes, clock gate test enables and reset bypasses in functional position
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Hold the clamp enables low, as the isolation register leaves them while the rail is off, so that
# the clamps drive 0 and no path leaves the upper bank. The clamp pins are held rather than the
# register's output, because a register that resets to 1 is built to store its complement.
set_case_analysis 0 [get_pins {u_bank_isolation.*.u_cell/B}]

# Hold the upper bank's clock gate closed, as the power-down leaves it, so that no register of
# the unpowered bank is clocked
set_case_analysis 0 [get_pins {u_upper_clock_gate.u_cell/GATE}]

source [file join $constraint_folder txb_ports.sdc]
source [file join $constraint_folder txb_crossings.sdc]
