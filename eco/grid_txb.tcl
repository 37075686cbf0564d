# Top without a grid over the partition

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/partition_grid.tcl

# Read release 1.1's top against the partition's new abstract, which has the
# same size and origin, so that nothing moves
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_lef $::env(UPPER_LEF)
read_def $::env(FINAL_DEF)

set block [design_block]
set partition [lindex [instances_of upper_bank] 0]
set box [$partition getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]

# Remove the partition's mesh, the ground bridges into it and the VDD_SW
# stubs with their pins. Every shape that remains lies outside the partition.
set removed 0
foreach net_name {VSS VDD_SW} {
    set net [$block findNet $net_name]
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {"TopMetal2" ni [shape_layers $shape]} {
                continue
            }
            set inside [expr {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0}]
            if {$inside || $net_name eq "VDD_SW"} {
                odb::dbSBox_destroy $shape
                incr removed
            }
        }
    }
}
foreach bpin [[$block findBTerm VDD_SW] getBPins] {
    odb::dbBPin_destroy $bpin
}
puts "Partition joins: removed $removed TopMetal2 and TopVia2 shapes of the partition's grid, bridges and stubs"

join_partition_grid $partition

# Check that no supply shape of the top lies over the partition
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                error "[$net getName] still has a shape over the partition at ([dbu_to_um [$shape xMin]], [dbu_to_um [$shape yMin]]) um"
            }
        }
    }
}

foreach net {VDD VSS VDD_SW} {
    check_power_grid -net $net
}

write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
file mkdir $level_dir/views
write_abstract_lef -bloat_occupied_layers $level_dir/views/$level.lef
