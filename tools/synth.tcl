# Synthesis with gatesyn

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set threads   $::env(THREADS)
set sdc_file  $::env(SYNTH_SDC)

set_thread_count $threads

# Read libraries, standard cells first
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef -library $lef
}

# Bar cells that the flow adds later or that need special care, and free
# the scan-enabled clock gate, which its library bars
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use sg13g2_slgcp_1

# Read the design
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $top -ignore_assertions {*}$parameters $::env(SYNTH_SOURCES)

# Keep every register of the RTL, storing its own value, so that the
# netlist pairs with the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Infer clock gates with the scan-enabled gate
set_clock_gating -cells sg13g2_slgcp_1

# Give every constant output a tie cell of its own, so that the scan
# stitching can take the scan outputs off their ties
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI} -per_port

read_sdc -read_dir /opt/signoff $sdc_file

# Build
file mkdir $out_dir/stages $out_dir/hints
synthesize -effort medium -stages $out_dir/stages
write_hints $out_dir/hints

# Write netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_self_check > $out_dir/self_check.rpt
