VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO citadelle_ldpc
  FOREIGN citadelle_ldpc 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 0 5.016 0.084 ;
    END
  END clk
  PIN llr_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  10 9.93 10.032 10 ;
    END
  END llr_tdata[0]
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.992 0.084 5.016 ;
    END
  END reg_addr[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  3.2 1 4.8 9 ;
        RECT  14.8 1 16.4 9 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0.000 0.000 20.000 10.000 ;
    LAYER M2 ;
     RECT  0.000 0.000 20.000 10.000 ;
    LAYER M3 ;
     RECT  0.000 0.000 20.000 10.000 ;
    LAYER M4 ;
     RECT  0.000 0.000 20.000 10.000 ;
    LAYER M5 ;
     RECT  0.000 0.000 20.000 10.000 ;
    LAYER M6 ;
     RECT  0.000 0.000 20.000 10.000 ;
    LAYER M7 ;
     RECT  0.000 0.000 20.000 10.000 ;
    LAYER M8 ;
     RECT  0.000 0.000 20.000 10.000 ;
    LAYER M9 ;
     RECT  0.000 0.000 20.000 10.000 ;
  END
END citadelle_ldpc
END LIBRARY
