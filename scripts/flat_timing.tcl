# Flat timing of both levels

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set mode $::env(MODE)
set stem $reports/${mode}_$corner

# Write the worst paths of each group
report_checks -path_delay max -group_path_count $path_count -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3 > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count $path_count -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3 > ${stem}_hold.rpt

# Write the worst paths through the partition's pins, which neither level
# times alone
set boundary [get_pins $partition/*]
report_checks -through $boundary -path_delay max -group_path_count 5 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3 > ${stem}_boundary_setup.rpt
report_checks -through $boundary -path_delay min -group_path_count 5 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3 > ${stem}_boundary_hold.rpt
foreach side {max min} {
    set slacks [lmap path [find_timing_paths -through $boundary -path_delay $side -group_path_count 1] {
        get_property $path slack
    }]
    set boundary_slack($side) [expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "none"}]
}

# Write the summary, which ends with a line of its own so that a cut file shows
set unannotated [loaded_unannotated_drivers]
foreach name [lrange $unannotated 0 9] {
    puts "No parasitics on the net of $name"
}
set summary [list \
    "mode $mode" \
    "corner $corner" \
    [format "setup wns %.4f tns %.4f" [worst_slack -max] [total_negative_slack -max]] \
    [format "hold wns %.4f tns %.4f" [worst_slack -min] [total_negative_slack -min]] \
    "boundary setup $boundary_slack(max) hold $boundary_slack(min)" \
    "partition_cells $partition_cells" \
    "unannotated [llength $unannotated]" \
    "end"]
set channel [open $stem.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
