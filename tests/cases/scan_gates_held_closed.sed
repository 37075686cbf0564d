# Hold every clock gate closed in shift: tie its enable and its scan enable low
/^ *sg13g2_slgcp_[0-9]* /,/;/ s/\.SCE([^)]*)/.SCE(1'b0)/
/^ *sg13g2_slgcp_[0-9]* /,/;/ s/\.GATE([^)]*)/.GATE(1'b0)/
