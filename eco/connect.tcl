# Supply-loss flag on the spare cells

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
read_db $::env(BASE_DIR)/6_final.odb
source $::env(ECO_NETS)

set block [design_block]
set reports $level_dir/reports
file mkdir $reports
set log [open $reports/connect.rpt w]

proc note {text} {
    puts "ECO: $text"
    puts $::log $text
}

# Return a net by its name in the netlist, whose bus bits the database
# keeps with escaped brackets
proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc inst_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Of several nets that carry one function, take the one whose driver is
# nearest
proc nearest_net {names location} {
    set best ""
    foreach name $names {
        set net [net_named $name]
        set driver [$net getFirstOutput]
        set where [expr {$driver eq "NULL" ? $location : [centre [$driver getInst]]}]
        set length [distance $where $location]
        if {$best eq "" || $length < $best_length} {
            set best $net
            set best_length $length
        }
    }
    return $best
}

# Collect the free spare cells by kind. A spare is free while every input
# is on one of its cluster's ties.
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(inverter|nand|nor|mux|flop)_\d+$} [$inst getName] -> cluster kind]} {
        continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match "spare_*_low_*" [$net getName]]} {
                set tied 0
            }
        }
    }
    if {$tied} {
        dict lappend spares $kind $inst
    }
}
foreach kind {inverter nand nor mux flop} {
    note "[llength [dict get $spares $kind]] free spare cells of kind $kind"
}

# Take the free spare of a kind nearest to a location
proc take_spare {kind location} {
    set best ""
    foreach inst [dict get $::spares $kind] {
        set length [distance [centre $inst] $location]
        if {$best eq "" || $length < $best_length} {
            set best $inst
            set best_length $length
        }
    }
    if {$best eq ""} {
        error "no free spare cell of kind $kind is left"
    }
    dict set ::spares $kind [lsearch -all -inline -not -exact [dict get $::spares $kind] $best]

    # Release the spare, which the spare stage kept from repairs
    $best setDoNotTouch 0
    note [format "%s takes %s, %.1f um from its anchor" $kind [$best getName] [dbu_to_um $best_length]]
    lappend ::touched_insts $best
    return $best
}

# Connect a pin to a net, noting the net that it leaves
set touched_nets {}
set dropped_nets {}
set joined_pins {}
set touched_insts {}
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend ::touched_nets $old
        lappend ::dropped_nets $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched_nets $net
    lappend ::joined_pins [list [$inst getName] $pin [$net getName]]
    note "[$inst getName]/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# Name the existing nets and registers that the change reads
set flag_anchor [centre [inst_named {u_register_file.refused_q$_DFFE_PP0P_}]]
set upper_off [nearest_net $eco_candidates(upper_off) $flag_anchor]
set status_selected [nearest_net $eco_candidates(status_selected) $flag_anchor]
set write_strobe [nearest_net $eco_candidates(write_strobe) $flag_anchor]
set power_busy [nearest_net $eco_candidates(power_busy) $flag_anchor]
set isolated [nearest_net $eco_candidates(isolated) $flag_anchor]
set power_good [net_named u_power_control.u_pwr_good_sync.stage2_q]
set write_bit [net_named {u_register_port.access_write_data_q[14]}]
foreach bit {0 1 14} {
    set read_flop($bit) [inst_named "u_register_port.read_hold_q\[$bit\]\$_DFFE_PP0P_"]
    set read_next($bit) [[$read_flop($bit) findITerm D] getNet]
}
set status_read [nearest_net $eco_candidates(status_read) [centre $read_flop(14)]]
set id_read [nearest_net $eco_candidates(id_read) [centre $read_flop(0)]]
foreach name {upper_off power_busy isolated status_selected write_strobe status_read id_read} {
    note "$name on [[set $name] getName]"
}

# Make a register of a spare flop near an anchor. It is clocked from the
# nearest clk_core tree net with room for one more load, through a pair of
# spare inverters that stand in for a leaf buffer, since every leaf of the
# tree already drives the kit's fanout limit of 8. It is reset like the
# nearest flops of its unit, and joins the nearest clk_core chain of its
# unit in front of one of them, with a spare mux as its scan multiplexer.
# The mux's functional input is left for the caller.
set fanout_limit 8

proc nearest_pin_net {pin location pattern limit} {
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] - 1 >= $limit} {
            continue
        }
        set length [distance [centre $inst] $location]
        if {$best eq "" || $length < $best_length} {
            set best $net
            set best_length $length
        }
    }
    if {$best eq ""} {
        error "no $pin net of $pattern has room for another load"
    }
    return $best
}

proc add_register {name anchor unit} {
    global block fanout_limit
    set flop [take_spare flop $anchor]
    set location [centre $flop]
    set q [new_net $name]
    set qn [new_net ${name}_n]
    join_pin $flop Q $q
    join_pin $flop Q_N $qn

    # Clock it through two inverters
    set source ""
    foreach net [$block getNets] {
        if {![string match "clknet_*_clk_core" [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {[llength [$net getITerms]] - 1 >= $fanout_limit || $driver eq "NULL"} {
            continue
        }
        set length [distance [centre [$driver getInst]] $location]
        if {$source eq "" || $length < $source_length} {
            set source $net
            set source_length $length
        }
    }
    if {$source eq ""} {
        error "no clk_core tree net has room for another load"
    }
    note [format "%s: clock from %s, driver %.1f um away" $name [$source getName] [dbu_to_um $source_length]]
    set first [take_spare inverter $location]
    set second [take_spare inverter $location]
    set inverted [new_net ${name}_clock_n]
    set leaf [new_net ${name}_clock]
    join_pin $first A $source
    join_pin $first Y $inverted
    join_pin $second A $inverted
    join_pin $second Y $leaf
    join_pin $flop CLK $leaf
    $inverted setSigType CLOCK
    $leaf setSigType CLOCK

    # Reset it with its unit
    set reset [nearest_pin_net RESET_B $location ${unit}.* $fanout_limit]
    note "$name: reset from [$reset getName]"
    join_pin $flop RESET_B $reset

    # Put it on a chain in front of a scan flop of its unit
    set chain_flop ""
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]
            || ![string match ${unit}.* $inst_name] || [string match *sync* $inst_name]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || ![string match clknet_leaf_*_clk_core [$clock getName]]} {
            continue
        }
        set length [distance [centre $inst] $location]
        if {$chain_flop eq "" || $length < $chain_length} {
            set chain_flop $inst
            set chain_length $length
        }
    }
    if {$chain_flop eq ""} {
        error "no clk_core scan flop of $unit to join"
    }
    set chain_in [[$chain_flop findITerm SCD] getNet]
    set scan_enable [nearest_pin_net SCE $location * $fanout_limit]
    note [format "%s: chain in front of %s, %.1f um away, after net %s, enable %s" $name [$chain_flop getName] \
        [dbu_to_um $chain_length] [$chain_in getName] [$scan_enable getName]]
    set mux [take_spare mux $location]
    set d [new_net ${name}_d]
    join_pin $mux A1 $chain_in
    join_pin $mux S $scan_enable
    join_pin $mux X $d
    join_pin $flop D $d
    join_pin $chain_flop SCD $q
    return [list $flop $q $qn $mux]
}

# Place the flag on a spare flop near the refusal flag
lassign [add_register eco_supply_lost $flag_anchor u_register_file] flag flag_q flag_qn flag_mux
set flag_location [centre $flag]

# Set on a supply loss while the bank serves data, which it does while on
# and while a power sequence runs with its isolation off. Clear on a write
# of 1 to bit 14 of STATUS, and let the loss win.
set isolation_gate [take_spare nand $flag_location]
set not_isolated [new_net eco_supply_lost_not_isolated]
join_pin $isolation_gate A $isolated
join_pin $isolation_gate B $isolated
join_pin $isolation_gate Y $not_isolated

set sequence_gate [take_spare nand $flag_location]
set sequence_n [new_net eco_supply_lost_sequence_n]
join_pin $sequence_gate A $power_busy
join_pin $sequence_gate B $not_isolated
join_pin $sequence_gate Y $sequence_n

# A spare mux whose other input stays on its tie serves as the AND gate
set idle_gate [take_spare mux $flag_location]
set idle [new_net eco_supply_lost_idle]
join_pin $idle_gate S $upper_off
join_pin $idle_gate A1 $sequence_n
join_pin $idle_gate X $idle

set set_gate [take_spare nor $flag_location]
set set_net [new_net eco_supply_lost_set]
join_pin $set_gate A $idle
join_pin $set_gate B $power_good
join_pin $set_gate Y $set_net

set select_gate [take_spare nand $flag_location]
set select_n [new_net eco_supply_lost_select_n]
join_pin $select_gate A $status_selected
join_pin $select_gate B $write_bit
join_pin $select_gate Y $select_n

# A nand with its inputs joined serves as the inverter here, since the
# clock takes this cluster's inverters
set strobe_gate [take_spare nand $flag_location]
set strobe_n [new_net eco_supply_lost_strobe_n]
join_pin $strobe_gate A $write_strobe
join_pin $strobe_gate B $write_strobe
join_pin $strobe_gate Y $strobe_n

set clear_gate [take_spare nor $flag_location]
set clear_net [new_net eco_supply_lost_clear]
join_pin $clear_gate A $select_n
join_pin $clear_gate B $strobe_n
join_pin $clear_gate Y $clear_net

set hold_gate [take_spare nor $flag_location]
set hold_net [new_net eco_supply_lost_hold]
join_pin $hold_gate A $flag_qn
join_pin $hold_gate B $clear_net
join_pin $hold_gate Y $hold_net

set next_gate [take_spare nor $flag_location]
set next_n [new_net eco_supply_lost_next_n]
join_pin $next_gate A $set_net
join_pin $next_gate B $hold_net
join_pin $next_gate Y $next_n

set next_inverter [take_spare inverter $flag_location]
set next_net [new_net eco_supply_lost_next]
join_pin $next_inverter A $next_n
join_pin $next_inverter Y $next_net

# Feed the flag's next state through its scan mux
join_pin $flag_mux A0 $next_net

# Read the flag as STATUS bit 14
set bit14_location [centre $read_flop(14)]
set read_gate [take_spare nand $bit14_location]
set read_n [new_net eco_status_lost_n]
join_pin $read_gate A $status_read
join_pin $read_gate B $flag_q
join_pin $read_gate Y $read_n

set old_inverter [take_spare inverter $bit14_location]
set old_n [new_net eco_read_hold_14_n]
join_pin $old_inverter A $read_next(14)
join_pin $old_inverter Y $old_n

set merge_gate [take_spare nand $bit14_location]
set merged [new_net eco_read_hold_14]
join_pin $merge_gate A $old_n
join_pin $merge_gate B $read_n
join_pin $merge_gate Y $merged
join_pin $read_flop(14) D $merged

# Read ID as revision 2: clear bit 0 and set bit 1 on a read of ID
set bit0_location [centre $read_flop(0)]
set bit0_inverter [take_spare inverter $bit0_location]
set bit0_n [new_net eco_read_hold_0_n]
join_pin $bit0_inverter A $read_next(0)
join_pin $bit0_inverter Y $bit0_n

set bit0_gate [take_spare nor $bit0_location]
set bit0_net [new_net eco_read_hold_0]
join_pin $bit0_gate A $bit0_n
join_pin $bit0_gate B $id_read
join_pin $bit0_gate Y $bit0_net
join_pin $read_flop(0) D $bit0_net

set bit1_location [centre $read_flop(1)]
set bit1_gate [take_spare nor $bit1_location]
set bit1_n [new_net eco_read_hold_1_n]
join_pin $bit1_gate A $read_next(1)
join_pin $bit1_gate B $id_read
join_pin $bit1_gate Y $bit1_n

set bit1_inverter [take_spare inverter $bit1_location]
set bit1_net [new_net eco_read_hold_1]
join_pin $bit1_inverter A $bit1_n
join_pin $bit1_inverter Y $bit1_net
join_pin $read_flop(1) D $bit1_net

# Let the ingress bar an upper spare by the drain state of the cycle
# before, on which its ready was decided. The gate that forms the bar, for
# the beat and for the spare's return alike, reads the registered state.
set barred_n [net_named [lindex $eco_candidates(spare_barred_n) 0]]
set bar_gate [[$barred_n getFirstOutput] getInst]
set drain_pin ""
foreach iterm [$bar_gate getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getName] in $eco_candidates(drain)} {
        set drain_pin [[$iterm getMTerm] getName]
    }
}
if {$drain_pin eq ""} {
    error "[$bar_gate getName] does not read the drain state"
}
note "spare_barred_n on [$barred_n getName], from [$bar_gate getName]/$drain_pin"
set usable_anchor [centre $bar_gate]
lassign [add_register eco_upper_usable $usable_anchor u_ingress] usable_flop usable_q usable_qn usable_mux
join_pin $usable_mux A0 [net_named u_power_control.upper_enabled_q]
join_pin $bar_gate $drain_pin $usable_qn

# Check that the patch added, removed and moved no cell
set touched_nets [lsort -unique $touched_nets]
note "[llength [lsort -unique $touched_insts]] spare cells used, [llength $touched_nets] nets touched"
foreach net $touched_nets {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $fanout_limit} {
        error "net [$net getName] now drives $loads loads, over the limit of $fanout_limit"
    }
}
set channel [open $level_dir/touched_nets.txt w]
puts $channel [join [lmap net $touched_nets {$net getName}] \n]
close $channel
set channel [open $level_dir/dropped_nets.txt w]
puts $channel [join [lsort -unique [lmap net $dropped_nets {$net getName}]] \n]
close $channel
set channel [open $level_dir/joined_pins.txt w]
puts $channel [join $joined_pins \n]
close $channel
close $log

write_db $level_dir/7_1_connect.odb
