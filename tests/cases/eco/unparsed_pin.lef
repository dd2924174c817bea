VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO palpa_rrg
  FOREIGN palpa_rrg 0 0 ;
  CLASS BLOCK ;
  SIZE 5471.7 BY 930.24 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 482.99 0.8 483.29 ;
    END
  END clk
  PIN req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8911 ;
    PORT
      LAYER met3 ;
        RECT  5470.9 473.47 5471.7 473.77 ;
    END
  END req_valid
  OBS
    LAYER met1 ;
     RECT  0 0 5471.7 930.24 ;
  END
END palpa_rrg

END LIBRARY
