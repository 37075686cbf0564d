# Global routing, antenna repair and detailed routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/settings_route.tcl
source $flow_dir/timing.tcl

read_corner_libraries $repair_corners
read_db $level_dir/6_1_1_decap.odb
read_built_constraints $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $route_dont_use
set_routing_layers -signal $signal_layers

set reports $level_dir/reports
file mkdir $reports

# Guard the nets across the partition's edge. Its abstract states no gate
# or diffusion area, so the checks can't see antennas on these nets.
if {$level eq "txb"} {
    source $flow_dir/partition_antennas.tcl
    set guards [guard_partition_pins upper_bank]
    set_dont_touch [lmap inst $guards {get_cells [$inst getName]}]
    global_connect
    join_held_groups
    detailed_placement
    check_placement -verbose
    puts "Routing: [llength $guards] antenna cells guard the partition's pins"
}

# Route globally
foreach layer [array names layer_adjustment] {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}
global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route $reports

# Repair what the routes' parasitics broke, then mend the routes that the
# moved and new cells touch
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_held_groups
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes, and keep what the last route
# says of its congestion
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
global_connect
join_held_groups
detailed_placement
tee -variable route_messages {global_route -end_incremental}
check_antennas -report_file $reports/global_route_antennas.rpt

estimate_parasitics -global_routing
report_stage_timing global_route_repaired $reports
write_db $level_dir/6_2_groute.odb

# Stop before detailed routing while an edge of the global routes has more
# wires than free tracks. Edges over the adjusted capacity alone keep free
# tracks, which detailed routing can use. The router's messages that tell
# both counts come as patterns from the make include of the tools.
set short_edges 0
set adjusted_edges 0
regexp $::env(ROUTE_SHORT_EDGES) $route_messages -> short_edges
regexp $::env(ROUTE_ADJUSTED_EDGES) $route_messages -> adjusted_edges
set channel [open $reports/global_route_overflow.rpt w]
puts $channel "gcell edges short of free tracks: $short_edges"
puts $channel "gcell edges over the adjusted capacity: $adjusted_edges"
close $channel
puts "Routing: $short_edges gcell edges short of free tracks, $adjusted_edges over the adjusted capacity"
if {$short_edges} {
    error "global routing overflows on $short_edges gcell edges: see $reports/congestion.rpt"
}

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
puts "Routing: [detailed_route_num_drvs] violations after detailed routing"
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "Routing: $antennas antenna violations after detailed routing"

# Save the routes before extraction, which drops the router's patches
write_db $level_dir/6_3_route.odb

# Time the extracted routes, and where setup fails or hold falls short of
# its margin, repair, legalize and route the changed nets again
read_extracted_parasitics $level_dir/6_3_route
report_stage_timing detail_route $reports
set setup_slack [tcl::mathfunc::min {*}[lmap corner $repair_corners {worst_slack -max -scene $corner}]]
set hold_slack [tcl::mathfunc::min {*}[lmap corner $repair_corners {worst_slack -min -scene $corner}]]
if {$setup_slack < $setup_margin || $hold_slack < $routed_hold_margin} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin
    join_held_groups
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
    puts "Routing: [detailed_route_num_drvs] violations after the repair's routing"
    set antennas [check_antennas -report_file $reports/route_antennas.rpt]
    puts "Routing: $antennas antenna violations after the repair's routing"
    write_db $level_dir/6_3_route.odb
    read_extracted_parasitics $level_dir/6_3_route
    report_stage_timing detail_route_repaired $reports
}
