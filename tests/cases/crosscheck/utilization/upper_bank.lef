VERSION 5.8 ;
MACRO upper_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 440 BY 380 ;
END upper_bank
END LIBRARY
