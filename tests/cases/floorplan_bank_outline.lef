# Outline of the bank partition alone, for the bad top floorplan below.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tl1_bank
  CLASS BLOCK ;
  FOREIGN tl1_bank 0 0 ;
  ORIGIN 0 0 ;
  SIZE 95.040 BY 123.648 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 60.012 0.036 60.036 ;
    END
  END clk
END tl1_bank

END LIBRARY
