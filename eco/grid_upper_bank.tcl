# Partition with its own TopMetal2 mesh

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/partition_grid.tcl

read_db $::env(BASE_DIR)/6_final.odb

# Check that the released partition draws nothing on the layers that change
foreach net [[design_block] getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {"TopMetal2" in [shape_layers $box]} {
                error "the released partition already has TopMetal2 or TopVia2 on [$net getName]"
            }
        }
    }
}

draw_partition_mesh

foreach net {VDD_SW VSS} {
    check_power_grid -net $net
}

# Write the database and the abstract, which obstructs every layer that the
# partition uses over its whole outline
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
file mkdir $level_dir/views
write_abstract_lef -bloat_occupied_layers $level_dir/views/$level.lef
clip_obstruction $level_dir/views/$level.lef TopMetal2
