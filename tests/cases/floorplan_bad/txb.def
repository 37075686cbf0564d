VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2997600 1882440 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 6203 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1867320 N DO 6203 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_upper_bank upper_bank + FIXED ( 10080 11340 ) N ;
    - u_lower_bank.u_slice0.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1616000 11340 ) FS ;
    - u_lower_bank.u_slice1.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 2301490 11340 ) FS ;
    - u_lower_bank.u_slice2.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1616000 440000 ) N ;
    - u_lower_bank.u_slice3.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 2301490 440000 ) N ;
    - u_queue_manager.u_pointers.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 160080 1000000 ) E ;
    - u_queue_manager.u_next.u_macro RM_IHPSG13_2P_512x16_c2_bm_bist + PLACED ( 1000000 600000 ) N ;
    - u_free_list.u_ram.u_macro RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 160080 11340 ) FS ;
    - ingress_q sg13g2_dfrbpq_1 + PLACED ( 1700000 400000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 900000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -100 ) ( 100 100 )
        + PLACED ( 500000 1882340 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 600000 1882340 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( 0 0 ) ( 10000 3000 )
        + FIXED ( 0 600000 ) N ;
END PINS
BLOCKAGES 0 ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - clk_core ( PIN clk_core ) ( ingress_q CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
