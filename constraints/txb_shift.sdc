# Transmit buffer, scan shift

set constraint_folder [file dirname [info script]]
set core_period 50.0
set register_period 50.0
set scan_input_delay 10.0
set scan_output_delay 10.0
source [file join $constraint_folder txb_clocks.sdc]

# Select the scan input of every flop and the test bypasses. Under test_mode the logic also holds
# the upper bank out of isolation, out of reset and clocked.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $constraint_folder txb_ports.sdc]
source [file join $constraint_folder txb_crossings.sdc]
