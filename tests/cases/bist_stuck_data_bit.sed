# Hold the top BIST data bit of lower slice 1 at 0
/^ *RM_IHPSG13_2P_1024x32_c2_bm_bist \\u_lower_bank\.u_slice1\.u_macro /,/;/ s/\.A_BIST_DIN({[^,]*,/.A_BIST_DIN({1'b0,/
