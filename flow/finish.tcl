# Fill, final database, netlist and parasitics

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/settings_route.tcl
source $flow_dir/timing.tcl
source $flow_dir/clock_advance.tcl

read_corner_libraries $repair_corners
read_db $level_dir/6_3_route.odb
read_built_constraints $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl

set reports $level_dir/reports
file mkdir $reports

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the routes with the fill in place
drt::check_drc -output_file $reports/final_drc.rpt
set category [[design_block] findMarkerCategory DRC]
set violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
puts "Finish: $violations routing violations, $antennas antenna violations"

# Write the database, layout and netlist before extraction, which drops the
# router's patches
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog -remove_cells $fill_cells $level_dir/6_final.v

# Extract the wires for each corner
read_extracted_parasitics $level_dir/6_final

# Report the extracted timing at both corners
report_stage_timing final $reports
set macros [macro_input_registers]
write_report $reports/final_advance.rpt [clock_advance_table $macros $repair_corners]
write_report $reports/final_macro_hold_cells.rpt [macro_hold_cell_table]
