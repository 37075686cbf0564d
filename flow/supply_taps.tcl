# Supply taps

# Lift the end of a TopMetal1 strap to a TopMetal2 pad: widen the strap to
# a square there, cover it on TopMetal2 and join the two with an array of
# the grid's own TopMetal1 to TopMetal2 via. Return the pad in dbu.
proc lift_strap_end {net_name strap side} {
    lassign $strap sx0 sy0 sx1 sy1
    set size [um $::tap_length]
    set centre [expr {($sx0 + $sx1) / 2}]
    set x0 [expr {$centre - $size / 2}]
    set x1 [expr {$x0 + $size}]
    if {$side eq "bottom"} {
        set y0 $sy0
        set y1 [expr {$sy0 + $size}]
    } else {
        set y0 [expr {$sy1 - $size}]
        set y1 $sy1
    }

    set block [design_block]
    set tech [[ord::get_db] getTech]
    set lower [$tech findLayer TopMetal1]
    set upper [$tech findLayer TopMetal2]

    # Stop where another net's shape on either layer comes too close
    foreach layer [list $lower $upper] {
        set crowding [crowding_net $net_name $layer [list $x0 $y0 $x1 $y1]]
        if {$crowding ne ""} {
            error "the $net_name tap at [dbu_to_um $centre] um would come too close to $crowding on [$layer getName]"
        }
    }

    # Use the technology's single-cut via, since the grid's own vias are
    # arrays as wide as its straps and would spill over the pad
    set via NULL
    foreach candidate [$tech getVias] {
        if {[$candidate getBottomLayer] eq $lower && [$candidate getTopLayer] eq $upper} {
            set via $candidate
            break
        }
    }
    if {$via eq "NULL"} {
        error "the technology has no via from TopMetal1 to TopMetal2"
    }
    set cut 0
    set edge 0
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
            set cut [expr {[$box xMax] - [$box xMin]}]
            set pitch [expr {$cut + [$layer getSpacing]}]
        } else {
            set edge [expr {max($edge, ([$box xMax] - [$box xMin]) / 2)}]
        }
    }
    set pitch_x $pitch
    set pitch_y $pitch
    set edge_x $edge
    set edge_y $edge

    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $wire $lower $x0 $y0 $x1 $y1 STRIPE
    odb::dbSBox_create $wire $upper $x0 $y0 $x1 $y1 STRIPE
    set cuts 0
    for {set x [expr {$x0 + $edge_x}]} {$x <= $x1 - $edge_x} {incr x $pitch_x} {
        for {set y [expr {$y0 + $edge_y}]} {$y <= $y1 - $edge_y} {incr y $pitch_y} {
            odb::dbSBox_create $wire $via $x $y STRIPE
            incr cuts
        }
    }
    if {!$cuts} {
        error "no via fits the $net_name tap at [dbu_to_um $centre] um"
    }
    return [list $x0 $y0 $x1 $y1]
}

# Put one tap on the strap nearest each target position along a side of
# the region, and return the positions used. A strap that runs along the
# side gets its taps on the strap nearest that side. Every tap pin is on
# TopMetal2, so that the parent can feed each from its top supply layer.
proc add_taps {net_name layer_name side region targets} {
    lassign $region x0 y0 x1 y1
    set length [um $::tap_length]
    set reach $length
    set across [expr {$side in {left right}}]
    set horizontal [expr {[[[[ord::get_db] getTech] findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
    set candidates {}
    foreach strap [supply_boxes $net_name $layer_name] {
        lassign $strap sx0 sy0 sx1 sy1
        switch $side {
            left   { set touches [expr {$sx0 <= $x0 + $reach && $sy0 >= $y0 && $sy1 <= $y1}] }
            right  { set touches [expr {$sx1 >= $x1 - $reach && $sy0 >= $y0 && $sy1 <= $y1}] }
            bottom { set touches [expr {$sy0 <= $y0 + $reach && $sx0 >= $x0 && $sx1 <= $x1}] }
            top    { set touches [expr {$sy1 >= $y1 - $reach && $sx0 >= $x0 && $sx1 <= $x1}] }
        }
        set parallel [expr {$across != $horizontal}]
        if {$parallel && $sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0} {
            set touches 1
        }
        if {$touches} {
            lappend candidates $strap
        }
    }
    if {![llength $candidates]} {
        error "no $layer_name strap of $net_name reaches the $side edge"
    }

    set bterm [[design_block] findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create [[design_block] findNet $net_name] $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [[[design_block] findNet $net_name] getSigType]
    }
    set layer [[[ord::get_db] getTech] findLayer TopMetal2]

    set used {}
    foreach target $targets {
        set best {}
        set best_distance {}
        foreach strap $candidates {
            lassign $strap sx0 sy0 sx1 sy1
            if {$across == $horizontal} {
                set centre [expr {$across ? ($sy0 + $sy1) / 2 : ($sx0 + $sx1) / 2}]
                set distance [expr {abs($centre - $target)}]
            } else {
                set distance [expr {$side eq "top" ? $y1 - $sy1 : ($side eq "bottom" ? $sy0 - $y0 : ($side eq "left" ? $sx0 - $x0 : $x1 - $sx1))}]
            }
            if {$best eq "" || $distance < $best_distance} {
                set best $strap
                set best_distance $distance
            }
        }
        lassign $best sx0 sy0 sx1 sy1
        if {$across == $horizontal} {
            switch $side {
                left   { set pin [list $sx0 $sy0 [expr {$sx0 + $length}] $sy1] }
                right  { set pin [list [expr {$sx1 - $length}] $sy0 $sx1 $sy1] }
                bottom { set pin [list $sx0 $sy0 $sx1 [expr {$sy0 + $length}]] }
                top    { set pin [list $sx0 [expr {$sy1 - $length}] $sx1 $sy1] }
            }
            if {$layer_name ne "TopMetal2"} {
                set pin [lift_strap_end $net_name $best $side]
            }
            lappend used [expr {$across ? ($sy0 + $sy1) / 2 : ($sx0 + $sx1) / 2}]
        } else {
            set half [expr {$length / 2}]
            if {$horizontal} {
                set pin [list [expr {$target - $half}] $sy0 [expr {$target + $half}] $sy1]
            } else {
                set pin [list $sx0 [expr {$target - $half}] $sx1 [expr {$target + $half}]]
            }
            lappend used $target
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$pin
        $bpin setPlacementStatus FIRM
    }
    puts "Supply taps: $net_name from $layer_name straps, $side edge, at [lmap position $used {dbu_to_um $position}] um"
    return $used
}

# Drop the pins that the grid made at every strap end on the boundary
foreach net_name {VDD VSS VDD_SW} {
    set bterm [[design_block] findBTerm $net_name]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

set die [[design_block] getDieArea]
set die_region [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set partition_box [[lindex $partitions 0] getBBox]
set die_width  [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set north_width [expr {[$partition_box xMin] - [$die xMin]}]

# Place two VDD taps on each of the west, south and north edges, the north
# ones west of the partition, and a VSS tap beside each
set north_region [list [$die xMin] [$die yMin] [$partition_box xMin] [$die yMax]]
foreach {side layer region targets} [list \
    left   TopMetal2 $die_region   [list [expr {$die_height / 3}] [expr {2 * $die_height / 3}]] \
    bottom TopMetal1 $die_region   [list [expr {$die_width / 4}] [expr {$die_width / 2}]] \
    top    TopMetal1 $north_region [list [expr {$north_width / 3}] [expr {2 * $north_width / 3}]]] {
    set used [add_taps VDD $layer $side $region $targets]
    add_taps VSS $layer $side $region $used
}

# Join the top's grid to the partition's at its edge, and run its VDD_SW
# taps across the core margin to the die edge
join_partition_grid [lindex $partitions 0]
