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
      LAYER M4 ;
        RECT  13.736 7.992 13.82 8.016 ;
    END
  END llr_tdata[0]
  PIN llr_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  13.73 8.784 13.8 8.816 ;
    END
  END llr_tdata[1]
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
        RECT  15.2 1 16.8 5 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0.000 0.000 20.000 6.000 ;
     RECT  0.000 6.000 14.000 10.000 ;
    LAYER M2 ;
     RECT  0.000 0.000 20.000 6.000 ;
     RECT  0.000 6.000 14.000 10.000 ;
    LAYER M3 ;
     RECT  0.000 0.000 20.000 6.000 ;
     RECT  0.000 6.000 14.000 10.000 ;
    LAYER M4 ;
     RECT  0.000 0.000 20.000 6.000 ;
     RECT  0.000 6.000 13.736 10.000 ;
     RECT  13.736 6.000 14.000 7.920 ;
     RECT  13.736 8.088 14.000 10.000 ;
    LAYER M5 ;
     RECT  0.000 0.000 20.000 6.000 ;
     RECT  0.000 6.000 14.000 10.000 ;
    LAYER M6 ;
     RECT  0.000 0.000 20.000 6.000 ;
     RECT  0.000 6.000 13.730 10.000 ;
     RECT  13.730 6.000 14.000 8.688 ;
     RECT  13.730 8.912 14.000 10.000 ;
    LAYER M7 ;
     RECT  0.000 0.000 20.000 6.000 ;
     RECT  0.000 6.000 14.000 10.000 ;
    LAYER M8 ;
     RECT  0.000 0.000 20.000 6.000 ;
     RECT  0.000 6.000 14.000 10.000 ;
    LAYER M9 ;
     RECT  0.000 0.000 20.000 6.000 ;
     RECT  0.000 6.000 14.000 10.000 ;
  END
END citadelle_ldpc
END LIBRARY
