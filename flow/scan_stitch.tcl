# Scan stitching by location

set scan_masters {}
foreach {plain scan} $scan_flop_map {
    lappend scan_masters $scan
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] getName] in $::scan_masters}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in a snake of horizontal bands, from north to south or back
proc snake_order {flops band_height downward} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set band [expr {$y / $band_height}]
        if {$downward} {
            set band [expr {-$band}]
        }
        lappend keyed [list $band $x $inst]
    }
    set ordered {}
    set previous_band {}
    set row {}
    set direction 1
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set band [lindex $item 0]
        if {$band ne $previous_band && $previous_band ne ""} {
            lappend ordered {*}[expr {$direction ? $row : [lreverse $row]}]
            set direction [expr {!$direction}]
            set row {}
        }
        lappend row [lindex $item 2]
        set previous_band $band
    }
    lappend ordered {*}[expr {$direction ? $row : [lreverse $row]}]
    return $ordered
}

# Return the net on a pin, making one if the pin has none
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [design_block] $name]
        $iterm connect $net
    }
    return $net
}

# Take a scan output off the tie cell that drives it
proc free_port {port_name} {
    set port [[design_block] findBTerm $port_name]
    set net [$port getNet]
    if {$net ne "NULL"} {
        $port disconnect
        set iterms [$net getITerms]
        if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0} {
            set inst [[lindex $iterms 0] getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
            }
        }
    }
    return $port
}

# Sort the scan flops into chains by clock, each clock's flops split into
# vertical strips by location
set block [design_block]
set band_height [um [expr {4 * $row_height}]]
set chains {}
set chained {}
foreach {clock count} $scan_chains($level) {
    if {$clock eq "*"} {
        set flops {}
        foreach inst [$block getInsts] {
            if {[is_scan_flop $inst]} {
                lappend flops $inst
            }
        }
    } else {
        set flops {}
        foreach cell [all_registers -clock [get_clocks $clock] -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {[is_scan_flop $inst] && ![dict exists $chained [$inst getName]]} {
                lappend flops $inst
            }
        }
    }
    set by_x {}
    foreach inst $flops {
        lappend by_x [list [lindex [centre $inst] 0] $inst]
        dict set chained [$inst getName] 1
    }
    set by_x [lsort -integer -index 0 $by_x]
    set per_chain [expr {int(ceil(double([llength $by_x]) / $count))}]
    # Run down the west half of each strip and back up the east half, so
    # that a chain starts and ends near the scan ports on the north edge
    for {set strip 0} {$strip < $count} {incr strip} {
        set members [lmap item [lrange $by_x [expr {$strip * $per_chain}] [expr {($strip + 1) * $per_chain - 1}]] {lindex $item 1}]
        set half [expr {[llength $members] / 2}]
        set down [snake_order [lrange $members 0 [expr {$half - 1}]] $band_height 1]
        set up [snake_order [lrange $members $half end] $band_height 0]
        lappend chains [list $clock [concat $down $up]]
    }
}

set unchained 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $chained [$inst getName]]} {
        puts "Scan stitch: [$inst getName] is on none of the chains' clocks"
        incr unchained
    }
}
if {$unchained} {
    error "$unchained scan flops are on no chain"
}

# Stitch each chain from its scan input to its scan output. A chain must
# not end on a synchronizer's first stage, so such a flop is moved ahead.
set index 0
foreach chain $chains {
    lassign $chain clock flops
    set last [lindex $flops end]
    if {[regexp $synchronizer_first_stage [$last getName]] && [llength $flops] > 1} {
        set flops [linsert [lrange $flops 0 end-1] end-1 $last]
    }

    if {$level eq "upper_bank"} {
        set in_name scan_in
        set out_name scan_out
    } else {
        set in_name "scan_in\[$index\]"
        set out_name "scan_out\[$index\]"
    }
    set in_port [$block findBTerm $in_name]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${index}_in"]
        $in_port connect $previous
    }
    foreach inst $flops {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [net_of [$inst findITerm Q] "[$inst getName].scan_q"]
    }
    set out_port [free_port $out_name]
    $out_port connect $previous
    puts "Scan stitch: chain $index on $clock, [llength $flops] flops, ends at [[lindex $flops end] getName]"
    incr index
}
