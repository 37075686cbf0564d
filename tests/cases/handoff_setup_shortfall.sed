# Add 10 ns to the setup arc of s_axis_tlast, a view far short of the block
/pin("s_axis_tlast")/,/^    }$/ {
    /timing_type : setup_rising;/,/^      }$/ s/\([0-9]\+\.[0-9]\+\)/1\1/g
}
