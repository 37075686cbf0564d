VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN upper_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 440000 380000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 900 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_bank.write_enable_q sg13g2_sdfrbpq_1 + PLACED ( 20160 0 ) N ;
END COMPONENTS
END DESIGN
