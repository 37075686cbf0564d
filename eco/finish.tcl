# Final database, netlist and parasitics of the patched top

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/settings_route.tcl
source $flow_dir/timing.tcl
source $flow_dir/clock_advance.tcl

read_corner_libraries $repair_corners
read_db $level_dir/7_2_route.odb
read_built_constraints $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl

set reports $level_dir/reports
file mkdir $reports

# Check the placement and the routes, fill included
check_placement -verbose
drt::check_drc -output_file $reports/final_drc.rpt
set category [[design_block] findMarkerCategory DRC]
set violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
puts "ECO finish: $violations routing violations, $antennas antenna violations"
if {$violations || $antennas} {
    error "the patched routes break $violations routing rules and $antennas antenna rules"
}

# Write the database, layout and netlist before extraction, which drops the
# router's patches
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog -remove_cells $fill_cells $level_dir/6_final.v

# Extract the wires for each corner and report the timing
read_extracted_parasitics $level_dir/6_final
report_stage_timing final $reports
set macros [macro_input_registers]
write_report $reports/final_advance.rpt [clock_advance_table $macros $repair_corners]
