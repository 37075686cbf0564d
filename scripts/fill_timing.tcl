# Worst paths of both levels and the wires on them

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set mode $::env(MODE)
set summary [list "mode $mode" "corner $corner" \
    [format "setup wns %.4f" [worst_slack -max]] \
    [format "hold wns %.4f" [worst_slack -min]]]

# List the worst setup and hold path with the wire capacitance of each net
# on it
foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    lappend summary [format "path %s slack %.4f start %s end %s" $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set seen {}
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net eq "" || [get_full_name $net] in $seen} {
            continue
        }
        lappend seen [get_full_name $net]
        with_output_to_variable text {report_net -digits 5 [get_full_name $net]}
        if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> wire]} {
            error "no wire capacitance for [get_full_name $net]"
        }
        lappend summary "net $check [get_full_name $net] $wire"
    }
}
lappend summary "end"
set channel [open $reports/${mode}_$corner.txt w]
puts $channel [join $summary \n]
close $channel
puts [join [lrange $summary 0 3] \n]
