# Power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/libraries.tcl
source $flow_dir/partition_grid.tcl

read_db $level_dir/2_scan.odb
read_sdc $sdc_file

# Name this level's rail
if {$level eq "upper_bank"} {
    set power VDD_SW
} else {
    set power VDD
}

# Connect cell and SRAM supply pins
add_global_connection -net $power -pin_pattern {^VDD$} -power
add_global_connection -net $power -pin_pattern {^VDD!$}
add_global_connection -net $power -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
set partitions [instances_of upper_bank]
foreach partition $partitions {
    set pattern [string map {. \\. [ \\[ ] \\] $ \\$} [$partition getName]]
    add_global_connection -net VDD_SW -inst_pattern "^$pattern\$" \
        -pin_pattern {^VDD_SW$} -power
}
global_connect

if {$level eq "upper_bank"} {
    set_voltage_domain -name CORE -power VDD_SW -ground VSS
} else {
    set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW
}

# Build the core grid with rails on Metal1 and straps on TopMetal1, and at
# the top a TopMetal2 mesh. The partition draws its own TopMetal2 mesh after
# the grid. The top's straps name their nets, since its domain also holds
# VDD_SW.
if {$level eq "upper_bank"} {
    # Pins on TopMetal1 run the straps out to the outline, and the mesh
    # drawn after the grid takes their place as the partition's pins
    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
    add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
    add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width \
        -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_pitch / 4}]
    add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
} else {
    # Shift the TopMetal2 mesh so that it shares its tracks with the
    # partition's, whose northmost VDD_SW strap is centred the inset below
    # the partition's north edge
    set core_y [dbu_to_um [[[design_block] getCoreArea] yMin]]
    set north [expr {[dbu_to_um [[[lindex $partitions 0] getBBox] yMax]] - $core_y}]
    set tm2_offset [expr {fmod($north - $switched_strap_inset - $tm2_strap_pitch / 2 + 100 * $tm2_strap_pitch, $tm2_strap_pitch)}]

    define_pdn_grid -name core -voltage_domains CORE
    add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
    add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width \
        -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_pitch / 4}] \
        -spacing [expr {$tm1_strap_pitch / 2 - $tm1_strap_width}] -nets {VSS VDD} -extend_to_boundary
    add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width \
        -pitch $tm2_strap_pitch -offset $tm2_offset \
        -spacing [expr {$tm2_strap_pitch / 2 - $tm2_strap_width}] -nets {VSS VDD} -extend_to_boundary
    add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
    add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells $sram_masters -halo $halo_pin_edge -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Give the partition its TopMetal2 mesh, whose straps and tabs are its only
# supply pins
if {$level eq "upper_bank"} {
    draw_partition_mesh
}

# Make the supply taps at the top
if {$level eq "txb"} {
    source $flow_dir/supply_taps.tcl
}

foreach net [list $power VSS] {
    check_power_grid -net $net
}
if {[llength $partitions]} {
    check_power_grid -net VDD_SW
}

write_db $level_dir/3_pdn.odb
