# Global placement and scan stitching

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/libraries.tcl

read_db $level_dir/3_pdn.odb
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Place for timing
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Move each register that captures an SRAM output, with the gates in front
# of it, across its strip to the pin, since the placer spreads them along
# the strip by their other connections
set moved 0
foreach master $sram_masters {
    foreach macro [instances_of $master] {
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [$iterm getBBox]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            foreach cell [cells_to_registers [$iterm getNet] 3] {
                set width [[$cell getMaster] getWidth]
                lassign [$cell getLocation] x y
                $cell setLocation [expr {$pin_x - $width / 2}] $y
                incr moved
            }
        }
    }
}
puts "Global placement: $moved cells moved to the SRAM pins that they capture"

# Stitch the scan chains by location
source $flow_dir/scan_stitch.tcl

write_db $level_dir/4_global.odb
write_def $level_dir/4_global.def
write_verilog $level_dir/4_global.v
