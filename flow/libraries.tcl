# Library loading

set corner $timing_corner
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corner $::env(CORNER)
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}

read_liberty $cell_liberty($corner)
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}

# Read the partition's abstract at the top
if {$level eq "txb"} {
    read_lef $::env(UPPER_LEF)
    read_liberty $::env(UPPER_LIB_DIR)/upper_bank_$corner.lib
}

set_thread_count $threads
