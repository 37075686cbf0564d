# Corners and timing reports

# Read every corner's Liberty before the database, since the corners must be
# named before the first library
proc read_corner_libraries {corners} {
    global cell_liberty sram_masters sram_dir sram_corner level threads
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_liberty($corner)
        foreach master $sram_masters {
            read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
        }
        if {$level eq "txb"} {
            read_liberty -corner $corner $::env(UPPER_VIEW_DIR)/upper_bank_$corner.lib
        }
    }
    set_thread_count $threads
}

# Read the constraints as they stand behind the clock tree, so that port
# budgets count from the registers' mean arrival
proc read_built_constraints {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Extract the routed wires at typical, write the SPEF of each corner with
# its capacitance scaled, and time each corner with its own
proc read_extracted_parasitics {prefix} {
    global extraction_rules capacitance_scale repair_corners
    extract_parasitics -ext_model_file $extraction_rules
    write_spef ${prefix}_typ.spef
    set channel [open ${prefix}_typ.spef]
    set typical [read $channel]
    close $channel
    foreach corner {slow fast} {
        set channel [open ${prefix}_$corner.spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $typical "*C_UNIT $capacitance_scale($corner) PF"]
        close $channel
    }
    foreach corner $repair_corners {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# Write the slack, limits, clocks and cells of a stage, and print a summary
proc report_stage_timing {stage reports} {
    global path_count repair_corners
    set summary {}
    foreach corner $repair_corners {
        set setup [worst_slack -max -scene $corner]
        set setup_total [total_negative_slack -max -scene $corner]
        set hold [worst_slack -min -scene $corner]
        set hold_total [total_negative_slack -min -scene $corner]
        lappend summary [format "%-5s setup %7.3f ns (TNS %9.3f)  hold %7.3f ns (TNS %9.3f)" \
            $corner $setup $setup_total $hold $hold_total]
        report_checks -scenes $corner -path_delay max -group_path_count $path_count -sort_by_slack \
            -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_setup_$corner.rpt
        report_checks -scenes $corner -path_delay min -group_path_count $path_count -sort_by_slack \
            -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_hold_$corner.rpt
        report_clock_skew -scenes $corner -digits 3 > $reports/${stage}_skew_$corner.rpt
        report_clock_skew -hold -scenes $corner -digits 3 >> $reports/${stage}_skew_$corner.rpt
        report_clock_latency -scenes $corner -digits 3 > $reports/${stage}_latency_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
    report_design_area > $reports/${stage}_area.rpt
    report_cell_usage -verbose > $reports/${stage}_cells.rpt
    set channel [open $reports/${stage}_slack.rpt w]
    puts $channel [join $summary \n]
    close $channel
    foreach line $summary {
        puts "Timing after $stage: $line"
    }
}

# Print a report and keep it in a file
proc write_report {file text} {
    set channel [open $file w]
    puts $channel $text
    close $channel
    puts $text
}
