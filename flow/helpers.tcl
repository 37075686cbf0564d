# Common queries

proc design_block {} {
    return [ord::get_db_block]
}

proc um {value} {
    return [expr {round($value * [[design_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
    return [expr {double($value) / [[design_block] getDbUnitsPerMicron]}]
}

# Return the instances of a master, sorted by name
proc instances_of {master} {
    set found {}
    foreach inst [[design_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare -nocase [$a getName] [$b getName]]
}

# Snap a distance down to a pitch
proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Place a macro with its lower left corner at x y (um) and fix it
proc place_fixed {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {[um $x] - [$box xMin]}] [expr {[um $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

# Keep standard cells off a ring around a macro, narrower on the side that
# holds its pins
proc add_halo {inst pin_side pin_edge other_edge} {
    set box [$inst getBBox]
    foreach side {left right bottom top} {
        set width($side) [expr {$side eq $pin_side ? $pin_edge : $other_edge}]
    }
    set core [[design_block] getCoreArea]
    set x0 [expr {max([$core xMin], [$box xMin] - [um $width(left)])}]
    set y0 [expr {max([$core yMin], [$box yMin] - [um $width(bottom)])}]
    set x1 [expr {min([$core xMax], [$box xMax] + [um $width(right)])}]
    set y1 [expr {min([$core yMax], [$box yMax] + [um $width(top)])}]
    odb::dbBlockage_create [design_block] $x0 $y0 $x1 $y1
}

# The side of an SRAM that holds its pins, by orientation
proc sram_pin_side {inst} {
    return [expr {[$inst getOrient] eq "MX" ? "top" : "bottom"}]
}

# Return the instances whose names match a pattern
proc instances_named {pattern} {
    set found {}
    foreach inst [[design_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Hold instances in an inclusive region, a box in um
proc hold_in_region {name box insts} {
    if {![llength $insts]} {
        error "no instance to hold in region $name"
    }
    set region [odb::dbRegion_create [design_block] $name]
    odb::dbBox_create $region {*}[lmap value $box {um $value}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts "Floorplan: [llength $insts] instances held in region $name"
}

# Return the cells that a net drives up to the registers that capture it,
# through at most the given number of gates. A path that ends elsewhere
# adds nothing.
proc cells_to_registers {net levels} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master findMTerm CLK] ne "NULL"} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
            continue
        }
        set outputs {}
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend outputs [$output getNet]
            }
        }
        if {$levels > 0 && [llength $outputs] == 1} {
            set below [cells_to_registers [lindex $outputs 0] [expr {$levels - 1}]]
            if {[llength $below]} {
                lappend found $inst {*}$below
            }
        }
    }
    return $found
}

# Hold the registers that capture an SRAM's read data, and the gates in
# front of them, in a strip along its pin edge beyond the keep-out
proc hold_at_pin_edge {inst} {
    set cells {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend cells {*}[cells_to_registers [$iterm getNet] 3]
        }
    }
    set cells [lsort -unique $cells]
    set box [$inst getBBox]
    set core [[design_block] getCoreArea]
    set x0 [dbu_to_um [expr {max([$box xMin], [$core xMin])}]]
    set x1 [dbu_to_um [expr {min([$box xMax], [$core xMax])}]]
    set depth [expr {$::capture_rows * $::row_height}]
    if {[sram_pin_side $inst] eq "top"} {
        set y0 [expr {[dbu_to_um [$box yMax]] + $::halo_pin_edge}]
        set y1 [expr {min($y0 + $depth, [dbu_to_um [$core yMax]])}]
    } else {
        set y1 [expr {[dbu_to_um [$box yMin]] - $::halo_pin_edge}]
        set y0 [expr {max($y1 - $depth, [dbu_to_um [$core yMin]])}]
    }
    hold_in_region "[string map {. _} [$inst getName]]_capture" [list $x0 $y0 $x1 $y1] $cells
}

# Return the buffers that buffer_ports put on the ports matching a pattern
proc port_buffers {pattern} {
    set found {}
    foreach bterm [[design_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            lappend found [$iterm getInst]
        }
    }
    return [lsort -unique $found]
}

# Add instances to a group that the floorplan made
proc join_group {name insts} {
    set group [[design_block] findGroup $name]
    if {$group eq "NULL" || $group eq ""} {
        error "no group $name to join"
    }
    foreach inst $insts {
        $group addInst $inst
    }
    puts "Placement: [llength $insts] port buffers joined group $name"
}

# Put each clock buffer whose loads all lie in one held region into that
# region's group. The legalizer keeps cells of no group out of a held
# region, so a leaf buffer of the pass-through's second stage would
# otherwise land hundreds of um away, below the band. Buffers on data nets
# stay out, because a repair buffer on a long wire belongs along the wire.
proc join_held_groups {} {
    set joined 0
    foreach inst [[design_block] getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        if {[llength $outputs] != 1 || [[lindex $outputs 0] getSigType] ne "CLOCK"} {
            continue
        }
        set group ""
        set loads 0
        foreach iterm [[lindex $outputs 0] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load_group [[$iterm getInst] getGroup]
            if {$load_group eq "NULL" || ($group ne "" && $load_group ne $group)} {
                set group ""
                break
            }
            set group $load_group
            incr loads
        }
        if {$group ne "" && $loads} {
            $group addInst $inst
            incr joined
        }
    }
    puts "Held regions: $joined clock buffers joined the group of their loads"
}
