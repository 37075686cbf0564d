# Transmit buffer, functional mode

set constraint_folder [file dirname [info script]]
set core_period 9.71
set register_period 40.0
set scan_input_delay 3.9
set scan_output_delay 4.4
source [file join $constraint_folder txb_clocks.sdc]

# Hold the scan muxes, clock gate test enables and reset bypasses in functional position
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraint_folder txb_ports.sdc]
source [file join $constraint_folder txb_crossings.sdc]
