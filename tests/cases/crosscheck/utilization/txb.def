VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 1000000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 984900 N DO 3000 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_upper_bank upper_bank + FIXED ( 1010080 600000 ) N ;
    - u_lower_bank.u_slice0.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 764590 11340 ) FS ;
    - u_ingress.valid_q sg13g2_sdfrbpq_1 + PLACED ( 20160 11340 ) FS ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 40320 11340 ) FS ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -1500 ) ( 5000 1500 )
        + FIXED ( 5000 603100 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 200000 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 400000 999900 ) N ;
    - fh_dl_in[0] + NET fh_dl_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 500000 ) N ;
    - fh_dl_out[0] + NET fh_dl_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1599900 500000 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 300000 100 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 800000 100 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 820000 100 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 300000 999900 ) N ;
END PINS
END DESIGN
