VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN citadelle_ldpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + LAYER M9 ( 10800 -4000 ) ( 12400 4000 )
        + FIXED ( 4000 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5004 42 ) N ;
    - llr_tdata[0] + NET llr_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 10016 9965 ) N ;
    - reg_addr[0] + NET reg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5004 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 )
      NEW M9 1600 + SHAPE STRIPE ( 4000 1000 ) ( 4000 9000 )
      NEW M9 1600 + SHAPE STRIPE ( 15600 1000 ) ( 15600 9000 ) ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK
      + ROUTED M5 ( 5004 42 ) ( 5004 3000 )
      NEW M4 ( 5004 3000 ) ( 6000 3000 )
      NEW M8 ( 6000 3000 ) ( 6000 4000 ) ;
    - llr_tdata[0] ( PIN llr_tdata[0] ) ( llr_buffer A ) + USE SIGNAL
      + ROUTED M7 ( 10016 9965 ) ( 10016 8000 )
      NEW M6 ( 10016 8000 ) ( 9000 8000 )
      NEW M3 ( 9000 8000 ) ( 9000 7000 )
      NEW M2 ( 9000 7000 ) ( 8800 7000 ) ;
    - reg_addr[0] ( PIN reg_addr[0] ) ( register_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 42 5004 ) ( 2000 5004 ) ;
END NETS
END DESIGN
