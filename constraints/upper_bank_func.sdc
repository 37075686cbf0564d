# Upper bank, functional mode

set constraint_folder [file dirname [info script]]
set core_period 9.71
set scan_input_delay 4.0
set scan_output_delay 6.5
source [file join $constraint_folder upper_bank_clocks.sdc]

# Hold the scan muxes in functional position
set_case_analysis 0 [get_ports scan_en]

source [file join $constraint_folder upper_bank_ports.sdc]
