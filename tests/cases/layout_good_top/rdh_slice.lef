VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rdh_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 142.2 BY 142.2 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 71.088 142.116 71.112 142.2 ;
    END
  END clk
END rdh_slice

END LIBRARY
