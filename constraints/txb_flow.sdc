# Transmit buffer, layout flow

set constraint_folder [file dirname [info script]]
set core_period 9.71
set register_period 40.0
set scan_input_delay 3.9
set scan_output_delay 4.4
source [file join $constraint_folder txb_clocks.sdc]

# Hold the clock gate test enables and reset bypasses in functional position. Leave scan_en free,
# so that placement and repair see the shift paths into the scan inputs and fix their hold.
set_case_analysis 0 [get_ports test_mode]

source [file join $constraint_folder txb_ports.sdc]

# Scan enable
set_input_delay {*}$core_outside -max 3.9 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

source [file join $constraint_folder txb_crossings.sdc]
