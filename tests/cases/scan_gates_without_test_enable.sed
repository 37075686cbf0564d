# Tie the scan enable of every clock gate low
/^ *sg13g2_slgcp_[0-9]* /,/;/ s/\.SCE([^)]*)/.SCE(1'b0)/
