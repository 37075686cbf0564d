# Tie the enable of one read data clamp high, so that it passes the partition's output
/^ *sg13g2_and2_[0-9]* \\u_bank_isolation\.g_read_data\[5\]\.u_clamp\.u_cell /,/;/ s/\.B([^)]*)/.B(1'b1)/
