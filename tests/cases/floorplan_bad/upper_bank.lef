VERSION 5.8 ;
MACRO upper_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1430.4 BY 880 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 440 0.2 440.2 ;
    END
  END clk
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 300 0.2 300.2 ;
    END
  END scan_in
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 600 0.2 600.2 ;
    END
  END scan_out
  PIN VDD_SW
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0 0 1430.4 0.44 ;
    END
  END VDD_SW
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 100 0 103 880 ;
    END
  END VSS
END upper_bank
END LIBRARY
