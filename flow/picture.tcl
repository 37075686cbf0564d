# Layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
if {$level eq "txb"} {
    read_lef $::env(UPPER_LEF)
}
read_def $::env(PICTURE_DEF)

# Show cells, macros and pins without the power grid
set options {}
foreach item {Nets/Power Nets/Ground} {
    lappend options -display_option [list $item false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
