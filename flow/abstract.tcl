# Partition abstract

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/partition_grid.tcl
source $flow_dir/libraries.tcl

read_db $level_dir/5_place.odb

# Read the constraints without their input drivers, which a timing view
# would count into every arc
set abstract_dir $level_dir/abstract
file mkdir $abstract_dir
set ::env(TIMING_VIEWS) 1
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write this corner's timing view, and the LEF once
write_timing_model -library_name ${level}_$corner $abstract_dir/${level}_$corner.lib
if {$corner eq $timing_corner} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
    if {$level eq "upper_bank"} {
        clip_obstruction $abstract_dir/$level.lef TopMetal2
    }
}
