# Hand-off views read back

set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow settings.tcl]

set session $::env(HANDOFF_SESSION)
set reports $::env(REPORT_DIR)
file mkdir $reports

# Stop at a missing input
proc need_file {name} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "input $name is missing: [expr {[info exists ::env($name)] ? $::env($name) : {not given}}]"
    }
    puts "Input $name $::env($name)"
    return $::env($name)
}

# Write the setup and hold slack of every signal port but the clocks, or
# the value of a port held constant, and end the file with a line of its
# own so that a cut file shows
proc write_port_slacks {file {extra {}}} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set block [ord::get_db_block]
    set lines {}
    foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        set bterm [$block findBTerm $name]
        if {$name in $clock_ports || ($bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND})} {
            continue
        }
        set port [get_ports $name]
        set direction [get_property $port direction]
        set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
        if {$value ne "X"} {
            lappend lines "port $name $direction constant $value"
            continue
        }
        set slacks {}
        foreach property {slack_max slack_min} {
            set slack [get_property $port $property]
            lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6
                ? [format %.4f $slack] : "none"}]
        }
        lappend lines "port $name $direction setup [lindex $slacks 0] hold [lindex $slacks 1]"
    }
    lappend lines "ports [llength $lines]" {*}$extra "end"
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts "Wrote the slack of [expr {[llength $lines] - [llength $extra] - 2}] ports to $file"
}

if {$session eq "abstract"} {
    # Read the hand-off abstract and this corner's timing view
    set corner $::env(CORNER)
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef [need_file HANDOFF_LEF]
    read_liberty $cell_liberty($corner)
    read_liberty [need_file HANDOFF_LIB]

    set master [[ord::get_db] findMaster txb]
    if {$master eq "NULL"} {
        error "the abstract holds no macro txb"
    }

    # Compare the abstract's signal pins with the timing view's ports
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
        }
    }
    set lib_pins {}
    foreach pin [get_lib_pins -quiet */txb/*] {
        lappend lib_pins [get_full_name $pin]
    }
    set lib_bits {}
    foreach name $lib_pins {
        if {[lsearch -glob $lib_pins "$name\\\[*"] < 0} {
            lappend lib_bits $name
        }
    }
    set lef_only {}
    dict for {name direction} $lef_pins {
        if {$name ni $lib_bits} {
            lappend lef_only $name
        }
    }
    set lib_only {}
    foreach name $lib_bits {
        if {![dict exists $lef_pins $name]} {
            lappend lib_only $name
        }
    }
    puts "Abstract: [dict size $lef_pins] signal pins in the LEF, [llength $lib_bits] in the timing view"
    if {[llength $lef_only] || [llength $lib_only]} {
        error "pins of the LEF alone: [lrange $lef_only 0 9], of the timing view alone: [lrange $lib_only 0 9]"
    }

    # Write a top that wires every pin of txb to a port of the same name
    set widths {}
    dict for {name direction} $lef_pins {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend widths $bus $bit
            dict set directions $bus $direction
        } else {
            dict set widths $name {}
            dict set directions $name $direction
        }
    }
    set declarations {}
    set connections {}
    dict for {name bits} $widths {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        lappend declarations "    [dict get $directions $name] $range$name;"
        lappend connections "        .$name\($name\)"
    }
    set wrapper $reports/txb_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module txb_wrapper ([join [dict keys $widths] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "    txb u_txb (\n[join $connections ",\n"]\n    );\nendmodule"
    close $channel
    read_verilog $wrapper
    link_design txb_wrapper
    set_thread_count $threads

    # Time the ports with the functional constraints on a propagated clock,
    # as the view was written. On an ideal clock the timer takes the
    # macro's own clock tree out of every check, which no routed chip does.
    read_sdc [need_file MODE_SDC]
    set_propagated_clock [all_clocks]
    write_port_slacks $reports/abstract_$corner.txt

} elseif {$session eq "block"} {
    # Read the routed level with this corner's extracted wires
    set corner $::env(CORNER)
    source [file join [file dirname $script_dir] flow helpers.tcl]
    source [file join [file dirname $script_dir] flow settings_route.tcl]
    source [file join [file dirname $script_dir] flow timing.tcl]
    set database [need_file BLOCK_DATABASE]
    set spef [need_file BLOCK_SPEF]
    if {![file isfile $::env(UPPER_VIEW_DIR)/upper_bank_$corner.lib]} {
        error "the partition's timing view at $corner is missing from $::env(UPPER_VIEW_DIR)"
    }
    read_corner_libraries [list $corner]
    read_db $database

    # Read the constraints before the tree counts as built, so that the port
    # budgets count from the clock edge at the clock port, as they must
    # around the abstract, and not from the registers' mean arrival
    read_sdc [need_file MODE_SDC]
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef -corner $corner $spef

    # Stop at a driver with loads but without parasitics. SRAM outputs left
    # open drive nothing and are passed over.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
            lappend unannotated $name
        }
    }
    if {[llength $unannotated]} {
        error "[llength $unannotated] loaded drivers have no parasitics in $spef: [lrange $unannotated 0 9]"
    }
    puts "Block: every loaded driver has parasitics"

    # Add the latest clock arrival at a register, which bounds how far the
    # abstract may differ at a port timed without clock latency
    set latest 0.0
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > $latest} {
            set latest $arrival
        }
    }
    puts [format "Block: latest clock arrival at a register %.3f ns" $latest]
    set figures [list [format "latest_clock_arrival %.4f" $latest]]

    # Add the mean clock arrival, from which the sign-off budgets count
    set ::clock_tree_built 1
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        lappend figures [format "mean_clock_arrival %s %.4f" $clock [mean_clock_arrival $clock]]
    }
    write_port_slacks $reports/block_$corner.txt $figures

} elseif {$session eq "power"} {
    # Read the hand-off netlist with the partition as its abstract
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    read_lef [need_file UPPER_VIEW_LEF]
    read_verilog [need_file HANDOFF_NETLIST]
    link_design txb

    # Pass over the supply network and power states, which the reader lacks,
    # so that plain UPF reads as well as the hand-off file
    foreach command {
        upf_version create_supply_port create_supply_net connect_supply_net
        set_domain_supply_net add_port_state create_pst add_pst_state
    } {
        if {[info commands $command] eq ""} {
            proc $command {args} {}
            puts "Power: passing over $command"
        }
    }
    read_upf -file [need_file HANDOFF_UPF]

    # Check that every domain and strategy names objects of the netlist
    set block [ord::get_db_block]
    set faults {}
    set lines {}
    set domains [$block getPowerDomains]
    foreach domain $domains {
        set elements [$domain getElements]
        foreach element $elements {
            if {$element ne "." && [$block findInst $element] eq "NULL"} {
                lappend faults "domain [$domain getName] names $element, which is no instance of txb"
            }
        }
        lappend lines "domain [$domain getName] elements [join $elements ,]"
    }
    set isolations [$block getIsolations]
    foreach isolation $isolations {
        # Find the signal as a net, or else its instance among the flat names,
        # since the netlist keeps the hierarchy only in its instances' names
        set signal [$isolation getIsolationSignal]
        set hierarchy [join [lrange [split $signal /] 0 end-1] .]
        if {[$block findNet $signal] ne "NULL" || [$block findNet [string map {/ .} $signal]] ne "NULL"} {
            set found net
        } elseif {$hierarchy ne "" && [llength [get_cells -quiet $hierarchy.*]]} {
            set found "instance $hierarchy"
        } else {
            lappend faults "isolation [$isolation getName] is driven by $signal, which txb does not hold"
            set found nothing
        }
        set domain [$isolation getPowerDomain]
        if {$domain eq "NULL"} {
            lappend faults "isolation [$isolation getName] belongs to no domain"
        }
        lappend lines "isolation [$isolation getName] domain [expr {$domain eq "NULL" ? "none" : [$domain getName]}]\
            clamp [$isolation getClampValue] signal $signal found $found"
    }
    if {![llength $domains] || ![llength $isolations]} {
        lappend faults "the power intent holds [llength $domains] domains and [llength $isolations] isolation strategies"
    }
    foreach line $lines {
        puts "Power: $line"
    }
    lappend lines {*}[lmap fault $faults {string cat "fault " $fault}] "end"
    set channel [open $reports/power.txt w]
    puts $channel [join $lines \n]
    close $channel
    if {[llength $faults]} {
        error [join $faults "\n"]
    }

} else {
    error "session $session is none of abstract, block and power"
}
