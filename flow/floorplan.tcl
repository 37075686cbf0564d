# Floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/libraries.tcl

read_verilog $::env(NETLIST)
link_design $level
read_sdc $sdc_file

# Fit whole rows and sites into the top's outline, inside a margin that
# leaves room for the supply taps
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set txb_core_width  [snap_down [expr {$txb_die_width - 2 * $margin_x}] $site_width]
set txb_core_height [snap_down [expr {$txb_die_height - 2 * $margin_y}] $row_height]

# Size the partition. Its width is the macro array and the routing strip.
# Its height and the lower bank's share the top's core height with the
# band, and what the core has beyond the minimum channels and band is split
# evenly between the two channels and the band.
set bank_master [[ord::get_db] findMaster RM_IHPSG13_2P_1024x32_c2_bm_bist]
set bank_macro_width  [dbu_to_um [$bank_master getWidth]]
set bank_macro_height [dbu_to_um [$bank_master getHeight]]
set spare_height [expr {$txb_core_height - 4 * $bank_macro_height - 2 * $bank_channel_min - $band_min}]
if {$spare_height < 2 * $row_height} {
    error "the core height of $txb_core_height um leaves no room for two banks, their channels and the band"
}
set upper_width  [expr {ceil((2 * $bank_macro_width + $upper_strip) / $site_width - 1e-6) * $site_width}]
set upper_height [snap_down [expr {2 * $bank_macro_height + $bank_channel_min + $spare_height / 3}] $row_height]

# Size the die. The partition's outline is its die.
if {$level eq "upper_bank"} {
    set die  [list 0 0 $upper_width $upper_height]
    set core $die
} else {
    set die  [list 0 0 $txb_die_width $txb_die_height]
    set core [list $margin_x $margin_y [expr {$margin_x + $txb_core_width}] [expr {$margin_y + $txb_core_height}]]
}
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, partition %.2f x %.2f um" \
    {*}[lrange $die 2 3] [expr {[lindex $core 2] - [lindex $core 0]}] [expr {[lindex $core 3] - [lindex $core 1]}] \
    $upper_width $upper_height]
initialize_floorplan -die_area $die -core_area $core -site $site

# Make tracks on the cells' grid, and stop if that grid is not the LEF's
# pitch of each layer in its own direction
set tech [[ord::get_db] getTech]
foreach layer_name $signal_track_layers {
    set layer [$tech findLayer $layer_name]
    set pitch [dbu_to_um [$layer getPitch]]
    set own [expr {[$layer getDirection] eq "HORIZONTAL" ? $track_pitch_y : $track_pitch_x}]
    if {abs($pitch - $own) > 1e-6} {
        error "$layer_name has a pitch of $pitch um in the LEF and $own um in the settings"
    }
    make_tracks $layer_name -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# Make the top metals' tracks at the LEF's pitch and offset
foreach layer_name {TopMetal1 TopMetal2} {
    set layer [$tech findLayer $layer_name]
    set pitch [dbu_to_um [$layer getPitch]]
    set offset [dbu_to_um [$layer getOffset]]
    make_tracks $layer_name -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}

set core_box [[design_block] getCoreArea]
set core_x0 [dbu_to_um [$core_box xMin]]
set core_y0 [dbu_to_um [$core_box yMin]]
set core_x1 [dbu_to_um [$core_box xMax]]
set core_y1 [dbu_to_um [$core_box yMax]]
set die_box [[design_block] getDieArea]
set die_width  [dbu_to_um [$die_box xMax]]
set die_height [dbu_to_um [$die_box yMax]]

# Place macros for this level
source $flow_dir/floorplan_$level.tcl

# Hold the registers that capture each SRAM's read data at its pins
foreach master $sram_masters {
    foreach inst [instances_of $master] {
        hold_at_pin_edge $inst
    }
}

# Remove the rows under the macros and their narrow halo, so that the
# macro grids' halos meet no row
cut_rows -halo_width_x $halo_pin_edge -halo_width_y $halo_pin_edge

set_routing_layers -signal $signal_layers

# Place every signal pin where release 1.3 has it, since release 2.0 keeps
# that boundary
source $flow_dir/pins_$level.tcl

# Stop on a port that the file leaves without a pin
set unplaced {}
foreach bterm [[design_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no pin in pins_$level.tcl: [lrange [lsort $unplaced] 0 9]"
}

report_design_area
write_db $level_dir/1_floorplan.odb
