# Clock latency across both levels

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# Return a clock pin's arrival midway between early and late, or nothing
# for a pin that no clock reaches
proc midway_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
        return {}
    }
    return [expr {($early + $late) / 2}]
}

# Return the clock pin of the register that drives a pin through buffers,
# inverters and delay cells, or nothing
proc driving_register {pin registers} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return {}
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            return {}
        }
        set cell [get_cells -of_objects $drivers]
        set name [get_full_name $cell]
        if {[dict exists $registers $name]} {
            return [dict get $registers $name]
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return {}
        }
        set pin $inputs
    }
    return {}
}

# Sort the clock pins by clock and by level, with the SRAMs apart
set registers {}
set macros {}
set arrivals {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    # Leave out the spare flops, whose clock pins are tied
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] in $sram_masters} {
        dict lappend macros $name $pin
        set group sram
    } else {
        dict set registers $name $pin
        set group [expr {[string match $partition/* $name] ? "upper_bank" : "txb"}]
    }
    set clocks [get_property $pin clocks]
    set arrival [midway_arrival $pin]
    if {[llength $clocks] != 1 || $arrival eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set clock [get_full_name $clocks]
    dict lappend arrivals [list $clock $group] [list $arrival [get_full_name $pin]]
    if {$group ne "sram"} {
        dict lappend arrivals [list $clock registers] [list $arrival [get_full_name $pin]]
    }
}

# Write the spread of each group
set summary [list "mode $::env(MODE)" "corner $corner"]
dict for {key pins} $arrivals {
    lassign $key clock group
    set sorted [lsort -real -index 0 $pins]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set mean [expr {[tcl::mathop::+ {*}[lmap item $pins {lindex $item 0}]] / [llength $pins]}]
    lappend summary [format "latency %s %s %d %.4f %s %.4f %s %.4f %.4f" $clock $group [llength $pins] \
        $earliest $earliest_pin $latest $latest_pin [expr {$latest - $earliest}] $mean]
}

# Write how much earlier each SRAM is clocked than its earliest input
# register, against the latest of its own clock pins, and the worst hold
# slack at its inputs
dict for {macro clock_pins} $macros {
    set inputs {}
    set data_pins {}
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        if {$pin in $clock_pins} {
            continue
        }
        lappend data_pins $pin
        set register [driving_register $pin $registers]
        if {$register ne ""} {
            dict set inputs [get_full_name $register] $register
        }
    }
    set slacks [lmap path [find_timing_paths -to $data_pins -path_delay min -group_path_count 1] {
        get_property $path slack
    }]
    set hold [expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    set macro_times [lmap pin $clock_pins {midway_arrival $pin}]
    set register_times [lmap pin [dict values $inputs] {midway_arrival $pin}]
    if {![dict size $inputs] || "" in $macro_times || "" in $register_times} {
        lappend summary "advance $macro none [dict size $inputs] $hold"
        continue
    }
    set advance [expr {[tcl::mathfunc::min {*}$register_times] - [tcl::mathfunc::max {*}$macro_times]}]
    lappend summary [format "advance %s %.4f %d %s" $macro $advance [dict size $inputs] $hold]
}

# Write the clock pins that no clock reaches
foreach name [lrange $unclocked 0 9] {
    puts "No clock reaches $name"
}
lappend summary "unclocked [llength $unclocked]" "end"

set channel [open $reports/skew_$corner.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
