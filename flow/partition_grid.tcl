# Partition's TopMetal2 mesh and its joins to the top

# Return the wire boxes of a supply net on a layer as lists in dbu
proc supply_boxes {net_name layer_name} {
    set boxes {}
    set net [[design_block] findNet $net_name]
    if {$net eq "NULL"} {
        return $boxes
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Return the names of the layers of a special wire's shape, every layer of a via
proc shape_layers {shape} {
    if {![$shape isVia]} {
        return [list [[$shape getTechLayer] getName]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getBlockVia]
    }
    return [lsort -unique [lmap box [$via getBoxes] {[$box getTechLayer] getName}]]
}

# Return the name of another supply net whose shape on a layer comes
# closer to a box than the layer's spacing, or an empty string
proc crowding_net {net_name layer box} {
    lassign $box x0 y0 x1 y1
    set spacing [$layer getSpacing]
    foreach net [[design_block] getNets] {
        if {[$net getName] eq $net_name || ![$net isSpecial]} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
                    continue
                }
                if {[$shape xMin] < $x1 + $spacing && [$shape xMax] > $x0 - $spacing
                    && [$shape yMin] < $y1 + $spacing && [$shape yMax] > $y0 - $spacing} {
                    return [$net getName]
                }
            }
        }
    }
    return ""
}

# Return the TopMetal1 to TopMetal2 via array that fills a crossing of a
# strap of each, making it on first use
proc mesh_via {width height} {
    set block [design_block]
    set tech [[ord::get_db] getTech]
    set cut [um $::tm2_via_cut]
    set pitch [um $::tm2_via_pitch]
    set below [um $::tm2_via_below]
    set above [um $::tm2_via_above]
    set columns [expr {($width - 2 * $below - $cut) / $pitch + 1}]
    set rows [expr {($height - 2 * $above - $cut) / $pitch + 1}]
    set name via6_7_${width}_${height}_${rows}_${columns}_${pitch}_${pitch}
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }

    # Centre the array, with the rule's enclosure across each strap
    set array_x [expr {($columns - 1) * $pitch + $cut}]
    set array_y [expr {($rows - 1) * $pitch + $cut}]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    $params setXBottomEnclosure [expr {($width - $array_x) / 2}]
    $params setYBottomEnclosure $below
    $params setXTopEnclosure $below
    $params setYTopEnclosure [expr {($height - $array_y) / 2}]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
    $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
    return $via
}

# Draw the partition's TopMetal2 mesh of VDD_SW and VSS on the tracks of the
# top's mesh, join it to the TopMetal1 straps below, carry the northmost
# VDD_SW strap to the north edge at each north tap, and make the TopMetal2
# shapes the partition's only supply pins
proc draw_partition_mesh {} {
    set block [design_block]
    set tech [[ord::get_db] getTech]
    set layer [$tech findLayer TopMetal2]
    set die [$block getDieArea]
    set width [$die xMax]
    set height [$die yMax]
    set strap [um $::tm2_strap_width]
    set pitch [um $::tm2_strap_pitch]
    if {[$die xMin] != 0 || [$die yMin] != 0} {
        error "the partition's outline does not start at the origin"
    }

    # Put a VDD_SW strap centre the inset below the north edge, and a VSS
    # strap half a pitch below each VDD_SW strap
    set extent(VSS) [list 0 [expr {$width - [um $::partition_ground_end_gap]}]]
    set extent(VDD_SW) [list [um $::partition_supply_start_gap] $width]
    set top_centre [expr {$height - [um $::switched_strap_inset]}]
    foreach net_name {VDD_SW VSS} {
        set straps($net_name) {}
    }
    for {set centre $top_centre} {$centre - $strap / 2 >= 0} {incr centre -$pitch} {
        foreach net_name {VDD_SW VSS} shift [list 0 [expr {$pitch / 2}]] {
            set y0 [expr {$centre - $shift - $strap / 2}]
            if {$y0 >= 0} {
                lassign $extent($net_name) x0 x1
                lappend straps($net_name) [list $x0 $y0 $x1 [expr {$y0 + $strap}]]
            }
        }
    }

    # Draw the straps, and a via array at every crossing with a TopMetal1
    # strap of the same net that the TopMetal2 strap covers in full
    foreach net_name {VDD_SW VSS} {
        set net [$block findNet $net_name]
        set wire [odb::dbSWire_create $net ROUTED]
        set lower [supply_boxes $net_name TopMetal1]
        set vias 0
        foreach box $straps($net_name) {
            lassign $box x0 y0 x1 y1
            odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
            foreach column $lower {
                lassign $column cx0 cy0 cx1 cy1
                if {$cx0 >= $x0 && $cx1 <= $x1 && $cy0 <= $y0 && $cy1 >= $y1} {
                    set via [mesh_via [expr {$cx1 - $cx0}] [expr {$y1 - $y0}]]
                    odb::dbSBox_create $wire $via [expr {($cx0 + $cx1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
                    incr vias
                }
            }
        }
        if {!$vias} {
            error "no TopMetal1 strap of $net_name lies under its TopMetal2 straps"
        }
        set wires($net_name) $wire
        puts "Partition grid: $net_name has [llength $straps($net_name)] TopMetal2 straps and $vias via arrays"
    }

    # Carry the northmost VDD_SW strap to the north edge at one and two
    # thirds of the width, where the top's taps meet it. Each tab starts at
    # the strap's centre line, so that no part of the path from a tap into
    # the strap is narrower than the 2 um left between strap and edge.
    set north [lindex [lsort -integer -index 3 $straps(VDD_SW)] end]
    set tabs {}
    set half [expr {[um $::tap_length] / 2}]
    foreach share {1 2} {
        set centre [expr {round($width * $share / 3.0)}]
        set tab [list [expr {$centre - $half}] [expr {([lindex $north 1] + [lindex $north 3]) / 2}] \
            [expr {$centre + $half}] $height]
        if {[lindex $north 3] >= $height} {
            error "the northmost VDD_SW strap already reaches the north edge"
        }
        odb::dbSBox_create $wires(VDD_SW) $layer {*}$tab STRIPE
        lappend tabs $tab
    }
    puts "Partition grid: VDD_SW tabs to the north edge at [lmap tab $tabs {dbu_to_um [expr {([lindex $tab 0] + [lindex $tab 2]) / 2}]}] um"

    # Replace the supply pins by the TopMetal2 shapes
    foreach net_name {VDD_SW VSS} {
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            set net [$block findNet $net_name]
            set bterm [odb::dbBTerm_create $net $net_name]
            $bterm setIoType INOUT
            $bterm setSigType [$net getSigType]
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set shapes $straps($net_name)
        if {$net_name eq "VDD_SW"} {
            lappend shapes {*}$tabs
        }
        foreach shape $shapes {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer {*}$shape
            $bpin setPlacementStatus FIRM
        }
        puts "Partition grid: $net_name has [llength $shapes] pins on TopMetal2"
    }
}

# Return the shapes of a partition's supply pin on TopMetal2 in the top's
# coordinates
proc partition_pin_boxes {partition net_name} {
    if {[$partition getOrient] ne "R0"} {
        error "the partition [$partition getName] is not placed R0"
    }
    lassign [$partition getOrigin] origin_x origin_y
    set boxes {}
    set mterm [[$partition getMaster] findMTerm $net_name]
    if {$mterm eq "NULL"} {
        error "the partition's abstract has no $net_name pin"
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend boxes [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                    [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
            }
        }
    }
    if {![llength $boxes]} {
        error "the partition's $net_name pin has no TopMetal2 shape"
    }
    return $boxes
}

# Join the top's grid to the partition's TopMetal2 pins at its edge: run
# each of the top's VSS straps on a partition ground track on to the west
# edge, and run a VDD_SW stub from the partition's edge to the die edge at
# each of the four taps, with its pin there. Nothing is drawn over the
# partition.
proc join_partition_grid {partition} {
    set block [design_block]
    set layer [[[ord::get_db] getTech] findLayer TopMetal2]
    set die [$block getDieArea]
    set box [$partition getBBox]
    set west [$box xMin]
    set east [$box xMax]
    set north [$box yMax]
    set depth [um $::tap_length]

    # Meet the partition's ground straps end to end at its west edge
    set ground_wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    set top_straps [supply_boxes VSS TopMetal2]
    set joins 0
    foreach pin [partition_pin_boxes $partition VSS] {
        lassign $pin px0 py0 px1 py1
        if {$px0 != $west} {
            continue
        }
        set nearest {}
        foreach strap $top_straps {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sy0 == $py0 && $sy1 == $py1 && $sx1 <= $west && ($nearest eq "" || $sx1 > $nearest)} {
                set nearest $sx1
            }
        }
        if {$nearest eq ""} {
            error "no VSS strap of the top lines up with the partition's ground strap at y [dbu_to_um $py0] um"
        }
        if {$nearest < $west} {
            odb::dbSBox_create $ground_wire $layer $nearest $py0 $west $py1 STRIPE
        }
        incr joins
    }
    if {!$joins} {
        error "no ground pin of the partition reaches its west edge"
    }
    puts "Partition joins: $joins VSS straps of the top run on to the partition's west edge"

    # Take the partition's VDD_SW pins on its north edge, and those on its
    # east edge nearest one and two thirds of its height
    set north_taps {}
    set east_pins {}
    foreach pin [partition_pin_boxes $partition VDD_SW] {
        lassign $pin px0 py0 px1 py1
        if {$py1 == $north && $px1 - $px0 == $depth} {
            lappend north_taps $pin
        } elseif {$px1 == $east} {
            lappend east_pins $pin
        }
    }
    set east_taps {}
    foreach share {1 2} {
        set target [expr {[$box yMin] + ($north - [$box yMin]) * $share / 3.0}]
        set best {}
        foreach pin $east_pins {
            set distance [expr {abs(([lindex $pin 1] + [lindex $pin 3]) / 2.0 - $target)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $pin
                set best_distance $distance
            }
        }
        lappend east_taps $best
    }
    if {[llength $north_taps] != 2 || [llength [lsort -unique $east_taps]] != 2 || "" in $east_taps} {
        error "the partition has [llength $north_taps] VDD_SW tabs on its north edge and [llength $east_pins] strap ends on its east edge, where 2 and 2 taps are needed"
    }

    # Run each stub across the core margin and put its pin at the die edge
    set bterm [$block findBTerm VDD_SW]
    if {$bterm eq "NULL"} {
        set net [$block findNet VDD_SW]
        set bterm [odb::dbBTerm_create $net VDD_SW]
        $bterm setIoType INOUT
        $bterm setSigType POWER
    }
    set stub_wire [odb::dbSWire_create [$block findNet VDD_SW] ROUTED]
    foreach pin [concat $north_taps $east_taps] {
        lassign $pin px0 py0 px1 py1
        if {$py1 == $north && $px1 - $px0 == $depth} {
            set run [list $px0 $north $px1 [$die yMax]]
            set tap [list $px0 [expr {[$die yMax] - $depth}] $px1 [$die yMax]]
        } else {
            set run [list $east $py0 [$die xMax] $py1]
            set tap [list [expr {[$die xMax] - $depth}] $py0 [$die xMax] $py1]
        }
        set crowding [crowding_net VDD_SW $layer $run]
        if {$crowding ne ""} {
            error "the VDD_SW stub at [lmap value $run {dbu_to_um $value}] um comes too close to $crowding"
        }
        odb::dbSBox_create $stub_wire $layer {*}$run STRIPE
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$tap
        $bpin setPlacementStatus FIRM
        puts "Partition joins: VDD_SW stub [lmap value $run {dbu_to_um $value}] um, tap at the die edge"
    }
}

# Set a layer's obstruction in an abstract to the outline. The abstract
# writer bloats every layer to the extent of all shapes, and the TopMetal1
# straps' ends stand 0.22 um outside the outline, which would push the
# TopMetal2 obstruction over the top's stubs that meet the partition's edge.
proc clip_obstruction {lef layer_name} {
    set die [[design_block] getDieArea]
    set outline [format "%g %g %g %g" [dbu_to_um [$die xMin]] [dbu_to_um [$die yMin]] \
        [dbu_to_um [$die xMax]] [dbu_to_um [$die yMax]]]
    set channel [open $lef]
    set text [read $channel]
    close $channel
    set start [string first "\n  OBS\n" $text]
    if {$start < 0} {
        error "$lef has no obstruction"
    }
    set pattern "(\n    LAYER $layer_name ;\n     RECT )\[^;\]*;"
    set clipped [regsub $pattern [string range $text $start end] "\\1 $outline ;" obstruction]
    if {!$clipped} {
        error "$lef has no $layer_name obstruction"
    }
    set channel [open $lef w]
    puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$obstruction"
    close $channel
    puts "Abstract: $layer_name obstruction set to the outline, $outline um"
}
