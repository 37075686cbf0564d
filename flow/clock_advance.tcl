# SRAM clock advance

# Return the clock pins of every SRAM that sit on a net
proc sram_clock_pins {} {
    global sram_masters
    set pins {}
    foreach inst [[design_block] getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Return the one net that drives the pins, which must come straight from a
# clock port, because a gated SRAM clock can't move to the port's branch
proc root_clock_net {pins} {
    set nets [lsort -unique [lmap iterm $pins {$iterm getNet}]]
    if {[llength $nets] != 1} {
        error "SRAM clock pins sit on [llength $nets] nets: [lmap net $nets {$net getName}]"
    }
    set net [lindex $nets 0]
    if {![llength [$net getBTerms]]} {
        error "SRAM clock net [$net getName] does not come from a port"
    }
    return $net
}

# Return the names of the instance pins on a net
proc root_loads {net} {
    return [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}

# Walk back from an input pin through buffers and inverters to the register
# that drives it, and return the register, or nothing
proc driving_register {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {[[$driver getMaster] isSequential]} {
            return $driver
        }
        set inputs [lmap other [$driver getITerms] {
            if {[$other isInputSignal]} {set other} else continue
        }]
        if {[llength $inputs] != 1} {
            return {}
        }
        set iterm [lindex $inputs 0]
    }
    return {}
}

# Return a dictionary from each SRAM to its clock pins and the clock pins
# of the registers that drive its inputs
proc macro_input_registers {} {
    global sram_masters
    set macros {}
    foreach inst [[design_block] getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} {
            continue
        }
        set clocks {}
        set registers {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[string match *CLK $pin]} {
                lappend clocks [$inst getName]/$pin
            } elseif {[$iterm isInputSignal]} {
                set register [driving_register $iterm]
                if {$register ne ""} {
                    lappend registers [$register getName]/CLK
                }
            }
        }
        dict set macros [$inst getName] [list $clocks [lsort -unique $registers]]
    }
    return $macros
}

# Return the rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# Return how much earlier a macro is clocked than the earliest of its input
# registers, with the latest of its own clock pins
proc macro_advance {macros macro corner} {
    lassign [dict get $macros $macro] clocks registers
    if {![llength $registers]} {
        return {}
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $clocks {clock_arrival $pin $corner}]]
    set earliest [tcl::mathfunc::min {*}[lmap pin $registers {clock_arrival $pin $corner}]]
    return [expr {$earliest - $latest}]
}

# Return the smallest margin over every macro and corner against the
# advance that each corner needs
proc advance_shortfall {macros} {
    global macro_advance
    set shortfall 0.0
    dict for {macro pins} $macros {
        foreach corner [array names macro_advance] {
            set advance [macro_advance $macros $macro $corner]
            if {$advance ne ""} {
                set shortfall [expr {max($shortfall, $macro_advance($corner) - $advance)}]
            }
        }
    }
    return $shortfall
}

# Put delay cells between the port and the register tree, one at a time,
# until every macro has its advance, and return them. The short cell takes
# the last step, so that the tree is not delayed far beyond the need.
proc delay_register_tree {root_net loads macros} {
    global macro_delay_long macro_delay_short macro_delay_switch macro_delay_cells_max
    set cells {}
    set loads [lmap name $loads {get_pins $name}]
    while {[set shortfall [advance_shortfall $macros]] > 0} {
        if {[llength $cells] >= $macro_delay_cells_max} {
            puts "Clock tree: SRAM advance still [format %.3f $shortfall] ns short after [llength $cells] delay cells"
            break
        }
        set index [llength $cells]
        set master [expr {$shortfall > $macro_delay_switch ? $macro_delay_long : $macro_delay_short}]
        set cell [insert_buffer -buffer_cell $master -load_pins $loads \
            -buffer_name register_clock_delay$index -net_name register_clock$index]
        set inst [[design_block] findInst [get_full_name $cell]]
        lappend cells $inst
        set loads [list [get_pins [$inst getName]/A]]
        join_held_groups
        detailed_placement
        estimate_parasitics -placement
        puts "Clock tree: delay cell [$inst getName] for [format %.3f $shortfall] ns of SRAM advance"
    }
    return $cells
}

# Return a table of the advance of each macro at each corner
proc clock_advance_table {macros corners} {
    global macro_advance
    set lines [list [format "%-40s %6s %10s %8s %10s" macro corner advance needed registers]]
    dict for {macro pins} $macros {
        foreach corner $corners {
            set advance [macro_advance $macros $macro $corner]
            set registers [llength [lindex $pins 1]]
            if {$advance eq ""} {
                lappend lines [format "%-40s %6s %10s %8.3f %10d" $macro $corner - $macro_advance($corner) 0]
            } else {
                lappend lines [format "%-40s %6s %10.3f %8.3f %10d" $macro $corner $advance $macro_advance($corner) $registers]
            }
        }
    }
    return [join $lines \n]
}

# Return, for each SRAM, how many of its inputs come through a delay cell
# or a buffer of hold repair
proc macro_hold_cell_table {} {
    global sram_masters
    set lines {}
    set total 0
    foreach inst [[design_block] getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} {
            continue
        }
        set count 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach other [[$iterm getNet] getITerms] {
                set driver [$other getInst]
                if {[$other isOutputSignal] && ([string match hold* [$driver getName]]
                    || [string match sg13g2_dlygate* [[$driver getMaster] getName]])} {
                    incr count
                }
            }
        }
        lappend lines [format "%-40s %5d inputs behind a hold cell" [$inst getName] $count]
        incr total $count
    }
    lappend lines [format "%-40s %5d" total $total]
    return [join $lines \n]
}
