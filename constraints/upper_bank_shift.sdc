# Upper bank, scan shift

set constraint_folder [file dirname [info script]]
set core_period 50.0
set scan_input_delay 10.0
set scan_output_delay 10.0
source [file join $constraint_folder upper_bank_clocks.sdc]

# Select the scan input of every flop
set_case_analysis 1 [get_ports scan_en]

source [file join $constraint_folder upper_bank_ports.sdc]
