# Move decap_1 onto the origin of u_bank.u_slice0.u_macro
s/^\( *- decap_1 sg13g2_decap_[0-9]*\) + FIXED ( -*[0-9]* -*[0-9]* ) \([A-Z]*\) ;$/\1 + FIXED ( 59040 0 ) \2 ;/
