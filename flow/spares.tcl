# Spare cells

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/libraries.tcl

read_db $level_dir/5_place.odb

set block [design_block]
set core [$block getCoreArea]

# Return the input pins of a master, supplies aside
proc input_mterms {master} {
    set found {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend found $mterm
        }
    }
    return $found
}

# Find the placed logic cells. Ties, fill, taps and antenna cells are left
# out, as cells without inputs or of another class than plain core.
set logic_centres {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isPlaced] && [$master getType] eq "CORE" && [llength [input_mterms $master]]} {
        set box [$inst getBBox]
        lappend logic_centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set logic_cells [expr {[llength $logic_centres] / 2}]

# Size the clusters for a hundredth of the logic, at least one per level.
# Every input of a cluster is held low, which keeps its flops in reset with
# their clocks stopped, so that no clock tree or repair takes them up.
set spare_share 0.01
set spare_cluster {
    inverter sg13g2_inv_2    2
    nand     sg13g2_nand2_2  2
    nor      sg13g2_nor2_2   2
    mux      sg13g2_mux2_1   1
    flop     sg13g2_dfrbp_1  2
}
set spare_tie sg13g2_tielo
set cluster_cells 0
foreach {kind master_name count} $spare_cluster {
    incr cluster_cells $count
}
set clusters [expr {max(1, round($logic_cells * $spare_share / $cluster_cells))}]
puts "Spares: $logic_cells placed logic cells, $clusters clusters of $cluster_cells cells"

# Give the gates and the flops ties of their own, each tie driving at most
# the kit's fanout limit of 8
set tie_fanout 8
set gate_inputs 0
set flop_inputs 0
foreach {kind master_name count} $spare_cluster {
    set master [[ord::get_db] findMaster $master_name]
    set inputs [expr {$count * [llength [input_mterms $master]]}]
    if {[$master findMTerm CLK] eq "NULL"} {
        incr gate_inputs $inputs
    } else {
        incr flop_inputs $inputs
    }
}
set ties [expr {($gate_inputs + $tie_fanout - 1) / $tie_fanout + ($flop_inputs + $tie_fanout - 1) / $tie_fanout}]

# Lay a cluster out over two rows, its cells abutting
set cluster_rows 2
set cells [concat [list tie $spare_tie $ties] $spare_cluster]
set total_width 0
foreach {kind master_name count} $cells {
    incr total_width [expr {$count * [[[ord::get_db] findMaster $master_name] getWidth]}]
}
set row_limit [expr {($total_width + $cluster_rows - 1) / $cluster_rows}]
set layout {}
set layout_row 0
set x 0
set cluster_width 0
foreach {kind master_name count} $cells {
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    for {set index 0} {$index < $count} {incr index} {
        if {$x > 0 && $x + $width > $row_limit && $layout_row < $cluster_rows - 1} {
            incr layout_row
            set x 0
        }
        lappend layout [list $kind $master_name $index $x $layout_row]
        incr x $width
        set cluster_width [expr {max($cluster_width, $x)}]
    }
}

# Gather what the clusters must keep clear of: macros, the partition, the
# keep-outs and the regions that hold grouped cells
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
}
foreach region [$block getRegions] {
    lappend obstacles {*}[$region getBoundaries]
}
set obstacles [lmap box $obstacles {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]

# Index the rows by height
set row_pitch 0
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_pitch [expr {[$box yMax] - [$box yMin]}]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] \
        [[$row getSite] getWidth]]
}

# Return the row that spans x0 to x1 at height y, as its x0 x1 y0 y1,
# orientation and site width, or nothing
proc row_at {x0 x1 y} {
    set y0 [expr {[$::core yMin] + ($y - [$::core yMin]) / $::row_pitch * $::row_pitch}]
    if {![dict exists $::rows $y0]} {
        return {}
    }
    foreach row [dict get $::rows $y0] {
        lassign $row row_x0 row_x1 row_y1 orient site_width
        if {$x0 >= $row_x0 && $x1 <= $row_x1} {
            return [list $row_x0 $row_x1 $y0 $row_y1 $orient $site_width]
        }
    }
    return {}
}

# Return the lower left corner on the site grid, and the orientation of each
# row, of a cluster centred near a point, or nothing where it would leave
# the rows or meet an obstacle
proc cluster_site {x y} {
    set first [row_at $x $x $y]
    if {$first eq ""} {
        return {}
    }
    lassign $first row_x0 row_x1 row_y0 row_y1 orient site_width
    set x0 [expr {$row_x0 + (($x - $::cluster_width / 2 - $row_x0) / $site_width) * $site_width}]
    set x1 [expr {$x0 + $::cluster_width}]
    set orients {}
    set y1 $row_y0
    for {set index 0} {$index < $::cluster_rows} {incr index} {
        set row [row_at $x0 $x1 $y1]
        if {$row eq ""} {
            return {}
        }
        lappend orients [lindex $row 4]
        set y1 [lindex $row 3]
    }
    foreach box $::obstacles {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$x0 < $box_x1 && $x1 > $box_x0 && $row_y0 < $box_y1 && $y1 > $box_y0} {
            return {}
        }
    }
    return [list $x0 $row_y0 $x1 $y1 $orients]
}

# Count the logic in each cell of a grid of the core's proportions, with
# about four grid cells for each cluster
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, int(round(sqrt(4.0 * $clusters * $core_width / $core_height))))}]
set grid_rows [expr {max(1, int(round(4.0 * $clusters / $columns)))}]
set grid_width [expr {double($core_width) / $columns}]
set grid_height [expr {double($core_height) / $grid_rows}]
set grid {}
foreach {x y} $logic_centres {
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $grid_width))}]
    set grid_row [expr {min($grid_rows - 1, int(($y - [$core yMin]) / $grid_height))}]
    if {[dict exists $grid $column $grid_row]} {
        lassign [dict get $grid $column $grid_row] count sum_x sum_y
    } else {
        lassign {0 0 0} count sum_x sum_y
    }
    dict set grid $column $grid_row [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

# Walk the grid column by column, turning at each end, and give a cluster
# to every cell where the logic passed so far reaches the next share. A
# cluster goes to the centre of its cell's logic.
set targets {}
set passed 0
set share [expr {double($logic_cells) / $clusters}]
set next [expr {$share / 2}]
for {set column 0} {$column < $columns} {incr column} {
    for {set step 0} {$step < $grid_rows} {incr step} {
        set grid_row [expr {$column % 2 ? $grid_rows - 1 - $step : $step}]
        if {![dict exists $grid $column $grid_row]} {
            continue
        }
        lassign [dict get $grid $column $grid_row] count sum_x sum_y
        incr passed $count
        while {$passed >= $next && [llength $targets] < $clusters} {
            lappend targets [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            set next [expr {$next + $share}]
        }
    }
}

# Take the clear site nearest each target, searching outwards over a grid
# cell, and keep later clusters off it
set reach [expr {int(max($grid_width, $grid_height))}]
set offsets {}
for {set dy [expr {-$reach / $row_pitch * $row_pitch}]} {$dy <= $reach} {incr dy $row_pitch} {
    for {set dx [expr {-$reach / $cluster_width * $cluster_width}]} {$dx <= $reach} {incr dx $cluster_width} {
        lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
    }
}
set offsets [lsort -real -index 0 $offsets]
set sites {}
foreach target $targets {
    lassign $target x y
    set site {}
    foreach offset $offsets {
        lassign $offset distance dx dy
        set site [cluster_site [expr {$x + $dx}] [expr {$y + $dy}]]
        if {$site ne ""} {
            break
        }
    }
    if {$site eq ""} {
        error "no clear site for a spare cluster within [dbu_to_um $reach] um of [dbu_to_um $x] [dbu_to_um $y]"
    }
    lappend sites $site
    lappend obstacles [lrange $site 0 3]
}
puts "Spares: grid of $columns x $grid_rows cells, [llength $sites] clusters sited"

# Make the clusters and tie their inputs
set spares {}
set kept {}
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    lassign [lindex $sites $cluster] cluster_x cluster_y cluster_x1 cluster_y1 orients
    set tie_cells {}
    set gate_pins {}
    set flop_pins {}
    foreach cell $layout {
        lassign $cell kind master_name index x layout_row
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_${index}]
        set row_y $cluster_y
        for {set row 0} {$row < $layout_row} {incr row} {
            set row_y [lindex [row_at $cluster_x $cluster_x $row_y] 3]
        }
        $inst setOrient [lindex $orients $layout_row]
        $inst setLocation [expr {$cluster_x + $x}] $row_y
        $inst setPlacementStatus PLACED
        lappend spares $inst
        if {$kind eq "tie"} {
            lappend tie_cells $inst
            continue
        }
        set pins [lmap mterm [input_mterms $master] {$inst getITerm $mterm}]
        if {[$master findMTerm CLK] eq "NULL"} {
            lappend gate_pins {*}$pins
            lappend kept $inst
        } else {
            lappend flop_pins {*}$pins
        }
    }
    set tie 0
    foreach {pins keep} [list $gate_pins 1 $flop_pins 0] {
        for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
            set tie_inst [lindex $tie_cells $tie]
            set net [odb::dbNet_create $block spare_${cluster}_low_${tie}]
            foreach iterm [$tie_inst getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                    $iterm connect $net
                }
            }
            foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
                $iterm connect $net
            }
            if {$keep} {
                lappend kept $tie_inst
            }
            incr tie
        }
    }
}
global_connect

# Keep the gates and their ties from repair. The flops and their ties stay
# unmarked, since the clock tree builder has stopped on a marked spare flop
# (ODB-0370), and repair leaves them as they are.
set_dont_touch [lmap inst $kept {get_cells [$inst getName]}]

# Legalize around the clusters
detailed_placement
check_placement -verbose

# Report each cluster where it landed
set reports $level_dir/reports
file mkdir $reports
set channel [open $reports/spares.rpt w]
puts $channel "logic_cells $logic_cells"
puts $channel "clusters $clusters"
set counts {}
foreach inst $spares {
    dict incr counts [[$inst getMaster] getName]
}
dict for {master_name count} $counts {
    puts $channel "cells $master_name $count"
}
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set xs {}
    set ys {}
    foreach inst $spares {
        if {[string match spare_${cluster}_* [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend xs [dbu_to_um $x]
            lappend ys [dbu_to_um $y]
        }
    }
    puts $channel [format "cluster %d cells %d x %.2f %.2f y %.2f %.2f" $cluster [llength $xs] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
close $channel
puts "Spares: [llength $spares] cells in $clusters clusters, [llength $kept] kept from repair"

write_db $level_dir/5_1_spares.odb
write_def $level_dir/5_1_spares.def
