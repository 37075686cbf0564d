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

# Return the names of the ports that match the patterns
proc port_names {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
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
