# Take the reset off the register behind reg_ack
/^ *sg13g2_[a-z0-9_]* \\u_register_port\.reg_ack_q\$/,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
