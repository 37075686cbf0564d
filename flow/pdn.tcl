# Power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/libraries.tcl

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

# Build the core grid with rails on Metal1, straps on TopMetal1 and, at the
# top, a TopMetal2 mesh. The partition's TopMetal1 straps are its pins. The
# top's straps name their nets, since its domain also holds VDD_SW.
set tm2_offset [expr {$tm2_strap_pitch / 4}]
if {[llength $partitions]} {
    # Shift the TopMetal2 mesh so that a VDD_SW strap runs along the
    # partition's north edge, where its taps go
    set core_y [dbu_to_um [[[design_block] getCoreArea] yMin]]
    set north [expr {[dbu_to_um [[[lindex $partitions 0] getBBox] yMax]] - $core_y}]
    set tm2_offset [expr {fmod($north - $switched_strap_inset - $tm2_strap_pitch / 2 + 100 * $tm2_strap_pitch, $tm2_strap_pitch)}]
}
if {$level eq "upper_bank"} {
    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
    add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
    add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width \
        -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_pitch / 4}]
    add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
} else {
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

# Join the partition's TopMetal1 pins from a TopMetal2 mesh of its own
# rail and ground, on the same tracks as the core's mesh
foreach partition $partitions {
    set pattern [string map {. \\. [ \\[ ] \\] $ \\$} [$partition getName]]
    set shift [expr {[dbu_to_um [[$partition getBBox] yMin]] - [dbu_to_um [[[design_block] getCoreArea] yMin]]}]
    set offset [expr {fmod($tm2_offset - $shift + 100 * $tm2_strap_pitch, $tm2_strap_pitch)}]
    define_pdn_grid -name partition -macro -instances "^$pattern\$" \
        -halo [list $halo_pin_edge $halo_pin_edge $die_margin $die_margin] -grid_over_boundary
    add_pdn_stripe -grid partition -layer TopMetal2 -width $tm2_strap_width \
        -pitch $tm2_strap_pitch -offset $offset \
        -spacing [expr {$tm2_strap_pitch / 2 - $tm2_strap_width}] -nets {VSS VDD_SW} -extend_to_boundary
    add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

pdngen

# Bridge the gap between the partition's ground straps and the core's on
# the same track, since the core grid stops short of the partition and the
# two grounds must be joined in metal
if {[llength $partitions]} {
    set ground [[design_block] findNet VSS]
    set layer [[[ord::get_db] getTech] findLayer TopMetal2]
    set partition_box [[lindex $partitions 0] getBBox]
    set core_straps {}
    set partition_straps {}
    foreach wire [$ground getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} {
                continue
            }
            set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box xMin] >= [$partition_box xMin] - [um $die_margin]} {
                lappend partition_straps $strap
            } elseif {[$box xMax] <= [$partition_box xMin]} {
                lappend core_straps $strap
            }
        }
    }
    set bridge_wire [odb::dbSWire_create $ground ROUTED]
    set bridges 0
    foreach strap $partition_straps {
        lassign $strap px0 py0 px1 py1
        set nearest {}
        foreach core_strap $core_straps {
            lassign $core_strap cx0 cy0 cx1 cy1
            if {$cy0 == $py0 && $cy1 == $py1 && $cx1 < $px0 && ($nearest eq "" || $cx1 > $nearest)} {
                set nearest $cx1
            }
        }
        if {$nearest ne ""} {
            odb::dbSBox_create $bridge_wire $layer $nearest $py0 $px0 $py1 STRIPE
            incr bridges
        }
    }
    if {!$bridges} {
        error "no ground strap of the partition lines up with the core's"
    }
    puts "Power grid: $bridges ground bridges join the partition's mesh to the core's"
}

# Remove the pin shapes that the grid makes where rails end on the
# boundary, so that the partition's supply pins stay on TopMetal1
if {$level eq "upper_bank"} {
    foreach net_name [list $power VSS] {
        foreach bpin [[[design_block] findBTerm $net_name] getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    odb::dbBox_destroy $box
                }
            }
        }
    }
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
