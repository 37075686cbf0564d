# Clock tree and timing repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/settings_route.tcl
source $flow_dir/timing.tcl
source $flow_dir/clock_advance.tcl

read_corner_libraries $repair_corners
read_db $level_dir/5_1_spares.odb
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $route_dont_use
set_routing_layers -signal $signal_layers

set reports $level_dir/reports
file mkdir $reports

# Take the SRAM clock pins off the port's net, so that the register tree is
# built without them
set macro_clock_pins [sram_clock_pins]
set root_net [root_clock_net $macro_clock_pins]
foreach iterm $macro_clock_pins {
    $iterm disconnect
}
puts "Clock tree: [llength $macro_clock_pins] SRAM clock pins taken off [$root_net getName]"

# Build the register tree
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers \
    -root_buf $cts_root_buffer
set register_tree_loads [root_loads $root_net]

# Hang the SRAM clock pins on a branch of their own, from a buffer beside
# the port, and give that branch a tree
set port_box [[lindex [$root_net getBTerms] 0] getBBox]
set tap [odb::dbInst_create [design_block] [[ord::get_db] findMaster $macro_tap_buffer] macro_clock_tap]
set macro_net [odb::dbNet_create [design_block] macro_clock]
$macro_net setSigType CLOCK
[$tap findITerm A] connect $root_net
[$tap findITerm X] connect $macro_net
foreach iterm $macro_clock_pins {
    $iterm connect $macro_net
}
$tap setLocation [$port_box xMin] [$port_box yMin]
$tap setPlacementStatus PLACED
join_held_groups
detailed_placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers \
    -root_buf $cts_root_buffer -clk_nets [$macro_net getName]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the register tree behind the port until every SRAM is clocked early
# enough at both corners
set macros [macro_input_registers]
set delay_cells [delay_register_tree $root_net $register_tree_loads $macros]
puts "Clock tree: [llength $delay_cells] delay cells ahead of the register tree"
set_dont_touch [list [get_cells macro_clock_tap] {*}[lmap inst $delay_cells {get_cells [$inst getName]}]]
write_report $reports/cts_advance_tree.rpt [clock_advance_table $macros $repair_corners]

# Time the ports against the built tree
read_built_constraints $sdc_file
estimate_parasitics -placement

# Repair slew and load, then setup and hold at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_held_groups
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_stage_timing cts $reports
write_report $reports/cts_advance.rpt [clock_advance_table $macros $repair_corners]
write_report $reports/cts_macro_hold_cells.rpt [macro_hold_cell_table]

write_db $level_dir/6_1_cts.odb
