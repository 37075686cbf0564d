# Decoupling capacitance

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/settings_route.tcl

read_db $level_dir/6_1_cts.odb

set block [design_block]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set bin [um $decap_bin]
set columns [expr {([$core xMax] - $core_x0 + $bin - 1) / $bin}]
set bin_rows [expr {([$core yMax] - $core_y0 + $bin - 1) / $bin}]

# Return the bins that a box in dbu touches, as column row pairs
proc bins_of {x0 y0 x1 y1} {
    set first_column [expr {max(0, ($x0 - $::core_x0) / $::bin)}]
    set last_column [expr {min($::columns - 1, ($x1 - $::core_x0) / $::bin)}]
    set first_row [expr {max(0, ($y0 - $::core_y0) / $::bin)}]
    set last_row [expr {min($::bin_rows - 1, ($y1 - $::core_y0) / $::bin)}]
    set found {}
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            lappend found $column,$row
        }
    }
    return $found
}

# Mark the bins under a box in dbu, grown by a reach in um, for a reason.
# The first reason given to a bin is the one it reports.
set targets {}
proc mark {x0 y0 x1 y1 reach reason} {
    set grow [um $reach]
    foreach key [bins_of [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]] {
        if {![dict exists $::targets $key]} {
            dict set ::targets $key $reason
        }
    }
}

# Find the SRAMs and the partition
set srams {}
set partitions {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name in $sram_masters} {
        lappend srams $inst
    } elseif {[[$inst getMaster] isBlock]} {
        lappend partitions $inst
    }
}

# Mark the strip outside each SRAM's edge that holds its periphery supply
# pins. These are the supply shapes that reach less than a quarter of the
# way into the macro from its lower or upper edge, in the master's frame.
foreach sram $srams {
    set master [$sram getMaster]
    set depth [expr {[$master getHeight] / 4}]
    set edges {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape yMax] <= $depth} {
                    dict set edges bottom 1
                } elseif {[$shape yMin] >= [$master getHeight] - $depth} {
                    dict set edges top 1
                }
            }
        }
    }
    set macro_box [$sram getBBox]
    foreach edge [dict keys $edges] {
        switch [$sram getOrient] {
            R0 {}
            MX { set edge [expr {$edge eq "bottom" ? "top" : "bottom"}] }
            default { error "SRAM [$sram getName] in orientation [$sram getOrient], which the decap stage does not map" }
        }
        set y [expr {$edge eq "bottom" ? [$macro_box yMin] : [$macro_box yMax]}]
        mark [$macro_box xMin] $y [$macro_box xMax] $y $decap_sram_reach sram
    }
}

# Follow a net through buffers and inverters, and return the cells met
proc repeater_cells {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        lappend found $inst
        if {$depth == 0 || [[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inputs 0
        set output NULL
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            switch [[$pin getMTerm] getIoType] {
                INPUT  { incr inputs }
                OUTPUT { set output [$pin getNet] }
            }
        }
        if {$inputs == 1 && $output ne "NULL"} {
            lappend found {*}[repeater_cells $output [expr {$depth - 1}]]
        }
    }
    return $found
}

# Mark the write and read data buses of the SRAMs and the partition's pins,
# with every repeater along them
set bus_pin_pattern {^[AB]_D(IN|OUT)\[}
set bus_nets {}
foreach inst [concat $srams $partitions] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$mterm getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {$inst in $partitions || [regexp $bus_pin_pattern [$mterm getName]]} {
            dict set bus_nets [$net getName] $net
        }
    }
}
set bus_cells 0
foreach net [dict values $bus_nets] {
    foreach inst [repeater_cells $net 16] {
        set box [$inst getBBox]
        mark [$box xMin] [$box yMin] [$box xMax] [$box yMax] $decap_bus_reach bus
        incr bus_cells
    }
}
puts "Decap: [dict size $bus_nets] bus nets with $bus_cells cells on them"

# Mark the densest logic, the bins whose cell area is in the top share
set logic_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set key [lindex [bins_of [$box xMin] [$box yMin] [$box xMin] [$box yMin]] 0]
    dict incr logic_area $key [expr {[$master getWidth] * [$master getHeight] / 1000}]
}
set areas [lsort -integer -decreasing [dict values $logic_area]]
set dense_floor [lindex $areas [expr {int([llength $areas] * $decap_dense_share)}]]
dict for {key area} $logic_area {
    if {$area >= $dense_floor && ![dict exists $targets $key]} {
        dict set targets $key dense
    }
}

# Give every other bin decap too, since the droop estimate finds nearly
# every tile of both levels short of capacitance with the marked bins alone
foreach key [bins_of $core_x0 $core_y0 [$core xMax] [$core yMax]] {
    if {![dict exists $targets $key]} {
        dict set targets $key budget
    }
}

# Keep decap off the spare clusters and their surroundings. Fix the spare
# cells where they stand, since the routing stage's legalizer would
# otherwise slide them towards the decap.
set spare_boxes {}
set spare_reach [um $decap_spare_reach]
foreach inst [instances_named spare_*] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend spare_boxes [list [expr {[$box xMin] - $spare_reach}] [expr {[$box yMin] - $spare_reach}] \
        [expr {[$box xMax] + $spare_reach}] [expr {[$box yMax] + $spare_reach}]]
}

proc near_spare {x0 y0 x1 y1} {
    foreach box $::spare_boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$x0 < $box_x1 && $x1 > $box_x0 && $y0 < $box_y1 && $y1 > $box_y0} {
            return 1
        }
    }
    return 0
}

# Gather what takes room in each row: cells, macros, the partition and the
# keep-outs
set taken {}
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        lappend obstacles [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
}
set row_height_dbu [um $row_height]
foreach box $obstacles {
    set y [expr {$core_y0 + max(0, ([$box yMin] - $core_y0) / $row_height_dbu) * $row_height_dbu}]
    while {$y < [$box yMax]} {
        if {$y + $row_height_dbu > [$box yMin]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
        incr y $row_height_dbu
    }
}

# Find the held region that contains a point, or nothing
set held {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
}

proc held_group {x0 y0 x1 y1} {
    foreach box $::held {
        lassign $box box_x0 box_y0 box_x1 box_y1 group
        if {$x0 >= $box_x0 && $x1 <= $box_x1 && $y0 >= $box_y0 && $y1 <= $box_y1} {
            return $group
        }
    }
    return {}
}

# Fill the middle of each gap in a marked bin with decap, the largest cell
# first, and leave the kept share of its sites and the edge sites free
set masters [lmap name $decap_cells {[ord::get_db] findMaster $name}]
set placed {}
set free_sites 0
set decap_sites 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    set site_width [[$row getSite] getWidth]
    set spans [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    set x [$row_box xMin]
    lappend spans [list [$row_box xMax] [$row_box xMax]]
    foreach span $spans {
        lassign $span span_x0 span_x1
        set gap_x0 [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set gap_x1 [expr {min($span_x0, [$row_box xMax])}]
        set x [expr {max($x, $span_x1)}]
        set sites [expr {($gap_x1 - $gap_x0) / $site_width}]
        if {$sites <= 0} {
            continue
        }
        incr free_sites $sites
        set usable [expr {min(int($sites * (1.0 - $decap_kept_share)), $sites - 2 * $decap_edge_sites)}]
        set cells {}
        set width 0
        foreach master $masters {
            set master_sites [expr {[$master getWidth] / $site_width}]
            while {$width + $master_sites <= $usable} {
                lappend cells $master
                incr width $master_sites
            }
        }
        set cell_x [expr {$gap_x0 + (($sites - $width) / 2) * $site_width}]
        foreach master $cells {
            set cell_x1 [expr {$cell_x + [$master getWidth]}]
            set cell_y1 [expr {$y + [$master getHeight]}]
            set key [lindex [bins_of $cell_x $y $cell_x $y] 0]
            if {[dict exists $targets $key] && ![near_spare $cell_x $y $cell_x1 $cell_y1]} {
                set inst [odb::dbInst_create $block $master decap_[llength $placed]]
                $inst setOrient [$row getOrient]
                $inst setLocation $cell_x $y
                $inst setPlacementStatus FIRM
                set group [held_group $cell_x $y $cell_x1 $cell_y1]
                if {$group ne ""} {
                    $group addInst $inst
                }
                lappend placed [list $inst [dict get $targets $key]]
                incr decap_sites [expr {[$master getWidth] / $site_width}]
            }
            set cell_x $cell_x1
        }
    }
}
global_connect
check_placement -verbose

# Report the cells by master and by reason, with the share of free sites
set reports $level_dir/reports
file mkdir $reports
set counts {}
set reasons {}
foreach entry $placed {
    lassign $entry inst reason
    dict incr counts [[$inst getMaster] getName]
    dict incr reasons $reason
}
set channel [open $reports/decap.rpt w]
dict for {name count} $counts {
    puts $channel "cells $name $count"
}
dict for {reason count} $reasons {
    puts $channel "reason $reason $count"
}
puts $channel "bins [dict size $targets] of [expr {$columns * $bin_rows}]"
puts $channel "free_sites $free_sites"
puts $channel "decap_sites $decap_sites"
puts $channel [format "decap_share %.3f" [expr {double($decap_sites) / max(1, $free_sites)}]]
close $channel
puts "Decap: [llength $placed] cells on $decap_sites of $free_sites free sites, [dict size $targets] bins marked"

write_db $level_dir/6_1_1_decap.odb
write_def $level_dir/6_1_1_decap.def
