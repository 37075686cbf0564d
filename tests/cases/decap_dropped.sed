/^ sg13g2_decap_8 decap_1[0-9]* ();$/d
