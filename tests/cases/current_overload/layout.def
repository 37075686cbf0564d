VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_overload ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
VIAS 1 ;
    - via5_6_2940_420_1_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 3530 420  + ROWCOL 1 4  ;
END VIAS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 50000 35000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 20000 ) ( 100000 20000 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 50000 0 ) ( 50000 40000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 20000 ) via5_6_2940_420_1_4_840_840 ;
END SPECIALNETS
END DESIGN
