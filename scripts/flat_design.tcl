# Both levels at one corner

set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow settings.tcl]

set corner $::env(CORNER)
set partition $::env(PARTITION_INSTANCE)
set reports $::env(REPORT_DIR)

# Stop at a missing input
foreach name {TOP_NETLIST UPPER_NETLIST TOP_SPEF UPPER_SPEF MODE_SDC} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "input $name is missing: [expr {[info exists ::env($name)] ? $::env($name) : {not given}}]"
    }
    puts "Input $name $::env($name)"
}
if {![info exists cell_liberty($corner)]} {
    error "corner $corner is none of [lsort [array names cell_liberty]]"
}

# Read the cells and SRAMs. A timer without a layout database (sta) reads
# Liberty alone and keeps the hierarchy without being asked.
set with_database [expr {[info commands read_lef] ne ""}]
if {$with_database} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $sram_dir/lef/$master.lef
    }
}
read_liberty $cell_liberty($corner)
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}

# Link the partition's netlist in place of its abstract
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(UPPER_NETLIST)
if {$with_database} {
    link_design -hier txb
} else {
    link_design txb
}
set partition_cells [llength [get_cells $partition/*]]
if {$partition_cells == 0} {
    error "$partition holds no cells, so the partition's netlist was not linked in"
}
puts "Linked txb with $partition_cells cells in $partition"

# Read each level's parasitics
read_spef $::env(TOP_SPEF)
read_spef -path $partition $::env(UPPER_SPEF)
if {$with_database} {
    set_thread_count $threads
}

# Read the mode's constraints as they stand behind the clock tree, so that
# port budgets count from the mean arrival over the registers of both levels
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Return the drivers without parasitics that have a load. SRAM outputs left
# open are dropped, since they drive nothing.
proc loaded_unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set found {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "unannotated driver $name is no pin of the design"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
            lappend found $name
        }
    }
    return $found
}
