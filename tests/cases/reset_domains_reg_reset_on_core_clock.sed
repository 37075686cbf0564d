# Clock the register port's reset synchronizer with clk_core, so that
# rst_reg_n is released on the wrong clock
/^ *reset_sync u_reg_reset_sync (/,/);/ s/(clk_reg)/(clk_core)/
