# Parasitics of a level with its fill taken as ground

set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow settings.tcl]
source [file join [file dirname $script_dir] flow settings_route.tcl]

# Read the level's final database
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
if {$level eq "txb"} {
    read_lef $::env(UPPER_LEF)
}
read_def $::env(FINAL_DEF)
set block [ord::get_db_block]
set_thread_count $threads

# Draw the fill as wires of a ground net, so that extraction counts each
# wire's capacitance to it as capacitance to ground. Floating fill gives
# less, since its own capacitance to ground is in series.
if {$::env(WITH_FILL)} {
    set tech [ord::get_db_tech]
    set net [odb::dbNet_create $block FILL_AS_GROUND]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set count 0
    set channel [open $::env(FILL_SHAPES)]
    while {[gets $channel line] >= 0} {
        lassign $line layer x1 y1 x2 y2
        if {![info exists layers($layer)]} {
            set layers($layer) [$tech findLayer $layer]
        }
        odb::dbSBox_create $wire $layers($layer) $x1 $y1 $x2 $y2 FILLWIRE
        incr count
    }
    close $channel
    puts "Drew $count fill rectangles as ground"
}

# Extract at typical and write each corner's parasitics, as the flow does
extract_parasitics -ext_model_file $extraction_rules
set prefix $::env(SPEF_PREFIX)
write_spef ${prefix}_typ.spef
set channel [open ${prefix}_typ.spef]
set typical [read $channel]
close $channel
foreach corner {slow fast} {
    set channel [open ${prefix}_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $typical "*C_UNIT $capacitance_scale($corner) PF"]
    close $channel
}
puts "Wrote ${prefix}_typ.spef and its slow and fast copies"
