# Scan flop swap

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/libraries.tcl

read_db $level_dir/1_floorplan.odb
read_sdc $sdc_file

set db [ord::get_db]

# Find the scan enable, and give the port a net if nothing reads it yet
set enable_port [[design_block] findBTerm $scan_enable_port]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create [design_block] $scan_enable_port]
    $enable_port connect $scan_enable
}

# Replace each flop by its scan twin under the same name and in the same
# placement group, since the masters differ in pins and cannot be swapped
# in place
set swapped 0
foreach {plain scan} $scan_flop_map {
    set scan_master [$db findMaster $scan]
    foreach inst [instances_of $plain] {
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set group [$inst getGroup]
        $inst rename "${name}.plain"
        set twin [odb::dbInst_create [design_block] $scan_master $name]
        if {$group ne "NULL"} {
            $group addInst $twin
        }
        foreach {pin net} $connections {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $scan_enable
        odb::dbInst_destroy $inst
        incr swapped
    }
}
puts "Scan swap: $swapped flops replaced"

# Hand the clock gates that synthesis tied off to the scan enable
set gates_connected 0
foreach gate [instances_of $scan_clock_gate] {
    set enable [$gate findITerm SCE]
    set net [$enable getNet]
    set tied 0
    if {$net eq "NULL"} {
        set tied 1
    } else {
        foreach driver [$net getITerms] {
            set driver_master [[[$driver getInst] getMaster] getName]
            if {[$driver isOutputSignal] && [string match sg13g2_tie* $driver_master]} {
                set tied 1
            }
        }
    }
    if {$tied} {
        $enable disconnect
        $enable connect $scan_enable
        incr gates_connected
    }
}
puts "Scan swap: $gates_connected clock gates take the scan enable"

# Remove tie cells that drive nothing now
foreach inst [[design_block] getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

write_db $level_dir/2_scan.odb
