VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN upper_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1430400 880000 ) ;
ROW ROW_0 CoreSite 0 0 FS DO 2980 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 873180 N DO 2980 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_bank.u_slice0.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 59040 0 ) N ;
    - u_bank.u_slice1.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 744530 0 ) N ;
    - u_bank.u_slice2.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 59040 420000 ) N ;
    - u_bank.u_slice3.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 744530 420000 ) N ;
    - u_bank.write_enable_q sg13g2_sdfrbpq_1 + PLACED ( 60000 400000 ) N ;
    - u_bank.read_enable_q sg13g2_dfrbpq_1 + PLACED ( 70000 400000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 440000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 300000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1430300 600000 ) N ;
    - VDD_SW + NET VDD_SW + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal1 ( 0 0 ) ( 1430400 440 )
        + FIXED ( 0 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( 0 0 ) ( 3000 880000 )
        + FIXED ( 100000 0 ) N ;
END PINS
BLOCKAGES 0 ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD_SW ( PIN VDD_SW ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( u_bank.write_enable_q CLK ) ( u_bank.read_enable_q CLK ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_bank.write_enable_q SCD ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) + USE SIGNAL ;
    - q ( u_bank.write_enable_q Q ) ( u_bank.read_enable_q D ) + USE SIGNAL ;
END NETS
END DESIGN
