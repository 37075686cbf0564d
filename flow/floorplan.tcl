# Floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/libraries.tcl

read_verilog $::env(NETLIST)
link_design $level
read_sdc $sdc_file

# Size the die. The partition's outline is its die, and the top keeps a
# margin for the supply taps.
if {$level eq "upper_bank"} {
    set die  [list 0 0 $upper_width $upper_height]
    set core $die
} else {
    set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
    set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
    set die [list 0 0 \
        [expr {$txb_core_width + 2 * $margin_x}] \
        [expr {$txb_core_height + 2 * $margin_y}]]
    set core [list $margin_x $margin_y \
        [expr {$margin_x + $txb_core_width}] \
        [expr {$margin_y + $txb_core_height}]]
}
initialize_floorplan -die_area $die -core_area $core -site $site

# Make tracks on the cells' grid
foreach layer $signal_track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core_box [[design_block] getCoreArea]
set core_x0 [dbu_to_um [$core_box xMin]]
set core_y0 [dbu_to_um [$core_box yMin]]
set core_x1 [dbu_to_um [$core_box xMax]]
set core_y1 [dbu_to_um [$core_box yMax]]
set die_box [[design_block] getDieArea]
set die_width  [dbu_to_um [$die_box xMax]]
set die_height [dbu_to_um [$die_box yMax]]

# Place macros and pins for this level
source $flow_dir/floorplan_$level.tcl

# Remove the rows under the macros and their narrow halo, so that the
# macro grids' halos meet no row
cut_rows -halo_width_x $halo_pin_edge -halo_width_y $halo_pin_edge

set_routing_layers -signal $signal_layers
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
    -min_distance $pin_spacing -corner_avoidance 20

report_design_area
write_db $level_dir/1_floorplan.odb
