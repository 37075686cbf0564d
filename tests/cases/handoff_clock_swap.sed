# Time the checks of m_axis_tready against the register port clock
/^    pin("m_axis_tready") {/,/^    }$/ s/related_pin : "clk_core"/related_pin : "clk_reg"/
