# Timing views and abstract of a routed level

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/partition_grid.tcl
source $flow_dir/settings_route.tcl
source $flow_dir/timing.tcl

# Load this session's corner alone, since a view written with several
# corners loaded takes the slow clock-to-output at every corner
set corner $::env(CORNER)
read_corner_libraries [list $corner]
read_db $level_dir/6_final.odb

set views $level_dir/views
file mkdir $views
set view_sdc $::env(VIEW_SDC)

# Write the hand-off constraints, as read on the routed tree, in a session
# of their own, or else the timing view of this corner
if {[info exists ::env(VIEW_CONSTRAINTS)] && $::env(VIEW_CONSTRAINTS)} {
    read_built_constraints $view_sdc
    write_sdc -map_hpins $views/$level.sdc
} else {
    # Copy the constraints without their input drivers, which the view
    # would count into every arc of the ports
    set constraints $views/constraints
    file mkdir $constraints
    foreach file [glob [file dirname $view_sdc]/*.sdc] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        set channel [open $constraints/[file tail $file] w]
        puts -nonewline $channel [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
        close $channel
    }
    read_built_constraints $constraints/[file tail $view_sdc]
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef -corner $corner $level_dir/6_final_$corner.spef

    # Write this corner's timing view, and the abstract once
    write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
    if {$corner eq $timing_corner} {
        write_abstract_lef -bloat_occupied_layers $views/$level.lef
        if {$level eq "upper_bank"} {
            clip_obstruction $views/$level.lef TopMetal2
        }
    }
}
