VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN citadelle_ldpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 10000 ) ( 14000 10000 ) ( 14000 6000 ) ( 20000 6000 ) ( 20000 0 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + LAYER M9 ( 11200 -4000 ) ( 12800 0 )
        + FIXED ( 4000 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5004 42 ) N ;
    - llr_tdata[0] + NET llr_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 13778 8004 ) N ;
    - llr_tdata[1] + NET llr_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 13765 8800 ) N ;
    - reg_addr[0] + NET reg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5004 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M1 RECT ( 14000 6000 ) ( 20000 10000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 )
      NEW M9 1600 + SHAPE STRIPE ( 4000 1000 ) ( 4000 9000 )
      NEW M9 1600 + SHAPE STRIPE ( 16000 1000 ) ( 16000 5000 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK
      + ROUTED M5 ( 5004 42 ) ( 5004 3000 )
      NEW M4 ( 5004 3000 ) ( 6000 3000 )
      NEW M8 ( 6000 3000 ) ( 6000 4000 ) ;
    - llr_tdata[0] ( PIN llr_tdata[0] ) ( llr_buffer_0 A ) + USE SIGNAL
      + ROUTED M4 ( 13778 8004 ) ( 12000 8004 )
      NEW M3 ( 12000 8004 ) ( 12000 7000 )
      NEW M2 ( 12000 7000 ) ( 11800 7000 ) ;
    - llr_tdata[1] ( PIN llr_tdata[1] ) ( llr_buffer_1 A ) + USE SIGNAL
      + ROUTED M6 ( 13765 8800 ) ( 12000 8800 )
      NEW M7 ( 12000 8800 ) ( 12000 9000 ) ;
    - reg_addr[0] ( PIN reg_addr[0] ) ( register_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 42 5004 ) ( 2000 5004 ) ;
END NETS
END DESIGN
