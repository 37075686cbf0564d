# Upper bank, layout flow

set constraint_folder [file dirname [info script]]
set core_period 9.71
set scan_input_delay 4.0
set scan_output_delay 6.5
source [file join $constraint_folder upper_bank_clocks.sdc]

# Leave scan_en free, so that placement and repair see the shift paths into the
# scan inputs and fix their hold
source [file join $constraint_folder upper_bank_ports.sdc]

# Scan enable
set_input_delay {*}$core_outside -max 4.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
