# Routing of the patched nets

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/settings_route.tcl

read_db $level_dir/7_1_connect.odb
set_thread_count $threads
set block [design_block]
set reports $level_dir/reports
file mkdir $reports

# Keep the layers of the frozen routes. A narrower range would route anew
# every net that has wire above it.
set_routing_layers -signal $signal_layers

# Drop the wires of the nets that lost a pin, whose old wire would still
# reach it. Nets that only gained a pin keep their wire, and the router
# adds the new branch: reconnecting the pin inside the session marks them.
proc read_lines {file} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}
set touched [read_lines $level_dir/touched_nets.txt]
set dropped_nets [read_lines $level_dir/dropped_nets.txt]
global_route -start_incremental
set dropped 0
foreach name $dropped_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
    }
}
set rejoined 0
foreach joined [read_lines $level_dir/joined_pins.txt] {
    lassign $joined inst_name pin net_name
    set net [$block findNet $net_name]
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[$net getWire] ne "NULL"} {
        $iterm disconnect
        $iterm connect $net
        incr rejoined
    }
}
puts "ECO routing: dropped the wires of $dropped nets, and $rejoined pins join routed nets"
global_route -end_incremental

# Route in detail and check the antennas
detailed_route -first_nets $touched -output_drc $reports/eco_route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
puts "ECO routing: [detailed_route_num_drvs] violations after detailed routing"
set antennas [check_antennas -report_file $reports/eco_route_antennas.rpt]
puts "ECO routing: $antennas antenna violations"

write_db $level_dir/7_2_route.odb
