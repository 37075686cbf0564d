# Global placement and scan stitching

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/libraries.tcl

read_db $level_dir/3_pdn.odb
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Place for timing
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Stitch the scan chains by location
source $flow_dir/scan_stitch.tcl

write_db $level_dir/4_global.odb
write_def $level_dir/4_global.def
write_verilog $level_dir/4_global.v
