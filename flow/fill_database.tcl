# Database of the fill stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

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

# Write it again unchanged as the stage's own. The fill is drawn in the GDS
# alone, and sign-off compares this database with the one it started from.
write_def $::env(FILL_DEF)
