# Give an abandoned access's reg_ack the held read data in place of zero
s/^                reg_rdata_q <= '0;$/                reg_rdata_q <= read_hold_q;/
