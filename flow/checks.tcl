# Constraint, macro and supply checks

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

read_db $level_dir/4_global.odb
read_sdc $sdc_file

set failures {}
file mkdir $level_dir/reports

# Fail on unconstrained endpoints and unclocked registers
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops \
    > $level_dir/reports/check_setup.rpt
set channel [open $level_dir/reports/check_setup.rpt]
set setup_report [string trim [read $channel]]
close $channel
if {$setup_report ne ""} {
    puts $setup_report
    lappend failures "constraints leave endpoints, clocks or loops unchecked"
}

# Fail on a macro that is unplaced, turned, off the grid, outside the core
# or over another
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# Fail on a supply pin without a net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins are unconnected"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "Check failed: $failure"
    }
    error "[llength $failures] flow checks failed"
}
puts "Flow checks passed: constraints, [llength $macros] macros, supplies"
