VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tl1_sensor
  CLASS BLOCK ;
  FOREIGN tl1_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 20.000 ;
  SYMMETRY X Y ;
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 6.656 19.520 6.688 20.000 ;
    END
  END trim[0]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 7.168 19.520 7.200 20.000 ;
    END
  END trim[1]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 7.680 19.520 7.712 20.000 ;
    END
  END trim[2]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 8.192 19.520 8.224 20.000 ;
    END
  END trim[3]
  PIN trim[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 8.704 19.520 8.736 20.000 ;
    END
  END trim[4]
  PIN trim[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 9.216 19.520 9.248 20.000 ;
    END
  END trim[5]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M7 ;
        RECT 9.728 19.520 9.760 20.000 ;
    END
  END clk
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 10.240 19.520 10.272 20.000 ;
    END
  END alarm
  PIN level[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 10.752 19.520 10.784 20.000 ;
    END
  END level[0]
  PIN level[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 11.264 19.520 11.296 20.000 ;
    END
  END level[1]
  PIN level[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 11.776 19.520 11.808 20.000 ;
    END
  END level[2]
  PIN level[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 12.288 19.520 12.320 20.000 ;
    END
  END level[3]
  PIN level[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 12.800 19.520 12.832 20.000 ;
    END
  END level[4]
  PIN level[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 13.312 19.520 13.344 20.000 ;
    END
  END level[5]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 3.712 0.500 4.256 18.500 ;
        RECT 11.712 0.500 12.256 18.500 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 7.744 0.500 8.288 18.500 ;
        RECT 15.744 0.500 16.288 18.500 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.000 20.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 20.000 20.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 20.000 20.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 20.000 20.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 20.000 20.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 20.000 20.000 ;
  END
END tl1_sensor

END LIBRARY
