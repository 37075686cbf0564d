# Design repair and detailed placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/libraries.tcl

read_db $level_dir/4_global.odb
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Buffer every port, so that no port meets logic directly and no two
# ports share a net
buffer_ports

# Keep the pass-through's port buffers beside its stages, or legalization
# drops the output buffers in the lower bank's channel and their wires
# cross the SRAMs
if {$level eq "txb"} {
    join_group passthrough_in [port_buffers fh_dl_in*]
    join_group passthrough_out [port_buffers fh_dl_out*]
}

# Repair slew, load and fanout, which also builds the scan enable's tree
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Legalize and improve, then repair what the moves broke and legalize again
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose

# Report timing at the slow corner with ideal clocks
set reports $level_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/place_wns.rpt
report_tns -digits 3 >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count $path_count -sort_by_slack -format summary > $reports/place_paths_summary.rpt
report_checks -path_delay max -group_path_count $path_count -sort_by_slack -fields {slew cap input_pins fanout} \
    -digits 3 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_design_area > $reports/place_area.rpt
report_cell_usage > $reports/place_cells.rpt

write_db $level_dir/5_place.odb
write_def $level_dir/5_place.def
write_verilog $level_dir/5_place.v
