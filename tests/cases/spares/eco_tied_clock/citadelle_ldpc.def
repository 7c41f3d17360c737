VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN citadelle_ldpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_38 asap7sc7p5t 1080 10260 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 27000 FS DO 1091 BY 1 STEP 54 0 ;
COMPONENTS 41 ;
    - spare_00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 10044 10260 ) N ;
    - spare_00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 10206 10260 ) N ;
    - spare_00_dff0 SDFHx1_ASAP7_75t_R + FIXED ( 10368 10260 ) N ;
    - spare_00_dff1 SDFHx1_ASAP7_75t_R + FIXED ( 11718 10260 ) N ;
    - spare_00_inv0 INVx1_ASAP7_75t_R + FIXED ( 13068 10260 ) N ;
    - spare_00_inv1 INVx1_ASAP7_75t_R + FIXED ( 13230 10260 ) N ;
    - spare_00_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 13392 10260 ) N ;
    - spare_00_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 13716 10260 ) N ;
    - spare_00_nor0 NOR2x1_ASAP7_75t_R + FIXED ( 14040 10260 ) N ;
    - spare_00_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 14364 10260 ) N ;
    - spare_00_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 14688 10260 ) N ;
    - spare_00_oai22 OAI22x1_ASAP7_75t_R + FIXED ( 15228 10260 ) N ;
    - spare_00_xor XOR2x1_ASAP7_75t_R + FIXED ( 15768 10260 ) N ;
    - spare_00_ao22 AO22x1_ASAP7_75t_R + FIXED ( 16416 10260 ) N ;
    - spare_00_buf BUFx4_ASAP7_75t_R + FIXED ( 16902 10260 ) N ;
    - spare_01_tielo TIELOx1_ASAP7_75t_R + FIXED ( 40014 27000 ) FS ;
    - spare_01_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 40176 27000 ) FS ;
    - spare_01_dff0 SDFHx1_ASAP7_75t_R + FIXED ( 40338 27000 ) FS ;
    - spare_01_dff1 SDFHx1_ASAP7_75t_R + FIXED ( 41688 27000 ) FS ;
    - spare_01_inv0 INVx1_ASAP7_75t_R + FIXED ( 43038 27000 ) FS ;
    - spare_01_inv1 INVx1_ASAP7_75t_R + FIXED ( 43200 27000 ) FS ;
    - spare_01_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 43362 27000 ) FS ;
    - spare_01_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 43686 27000 ) FS ;
    - spare_01_nor0 NOR2x1_ASAP7_75t_R + FIXED ( 44010 27000 ) FS ;
    - spare_01_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 44334 27000 ) FS ;
    - spare_01_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 44658 27000 ) FS ;
    - spare_01_oai22 OAI22x1_ASAP7_75t_R + FIXED ( 45198 27000 ) FS ;
    - spare_01_xor XOR2x1_ASAP7_75t_R + FIXED ( 45738 27000 ) FS ;
    - spare_01_ao22 AO22x1_ASAP7_75t_R + FIXED ( 46386 27000 ) FS ;
    - spare_01_buf BUFx4_ASAP7_75t_R + FIXED ( 46872 27000 ) FS ;
    - sequencer.track_layer\[0\]\[1\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 12150 ) N ;
    - groups\[0\].lane_group.group_boundary$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 36000 24030 ) FS ;
    - groups\[0\].lane_group.lanes\[5\].check_lane.old_signs\[12\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 58000 2160 ) N ;
    - core_reset.first_stage$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 45036 29970 ) N ;
    - posterior.read_data\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 30024 19980 ) N ;
    - test_mode_hold$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 52002 35100 ) FS ;
    - _093158_ INVx1_ASAP7_75t_L + PLACED ( 20520 12150 ) N ;
    - _093159_ NAND2x1_ASAP7_75t_R + PLACED ( 30510 19980 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 30024 21060 ) N ;
    - PHY_EDGE_ROW_0_1_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0_5 FILLERxp5_ASAP7_75t_R + SOURCE DIST
      + PLACED ( 2000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + PLACED ( 30000 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + PLACED ( 52000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 10260 ) ( 59000 10260 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 27000 ) ( 59000 27000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 10530 ) ( 59000 10530 ) ;
END SPECIALNETS
NETS 14 ;
    - spare_00_lo ( spare_00_tielo L ) ( spare_00_dff0 D ) ( spare_00_dff0 SI ) ( spare_00_dff0 SE ) ( spare_00_dff0 CLK )
      ( spare_00_dff1 D ) ( spare_00_dff1 SI ) ( spare_00_dff1 SE ) ( spare_00_dff1 CLK ) ( spare_00_inv0 A )
      ( spare_00_nand0 A ) ( spare_00_nand0 B ) ( spare_00_nor0 A ) ( spare_00_nor0 B ) ( spare_00_aoi22 A1 )
      ( spare_00_aoi22 A2 ) ( spare_00_aoi22 B1 ) ( spare_00_aoi22 B2 ) ( spare_00_xor A ) ( spare_00_xor B ) + USE SIGNAL
      + ROUTED M2 ( 10125 10395 ) ( 15903 * )
      NEW M1 ( 10125 10395 ) VIA12
      NEW M1 ( 15903 10395 ) VIA12 ;
    - spare_00_hi ( spare_00_tiehi H ) ( spare_00_inv1 A ) ( spare_00_nand1 A ) ( spare_00_nand1 B ) ( spare_00_nor1 A )
      ( spare_00_nor1 B ) ( spare_00_oai22 A1 ) ( spare_00_oai22 A2 ) ( spare_00_oai22 B1 ) ( spare_00_oai22 B2 )
      ( spare_00_ao22 A1 ) ( spare_00_ao22 A2 ) ( spare_00_ao22 B1 ) ( spare_00_ao22 B2 ) ( spare_00_buf A ) + USE SIGNAL
      + ROUTED M2 ( 10287 10449 ) ( 16983 * ) ;
    - spare_01_lo ( spare_01_tielo L ) ( spare_01_dff0 SI ) ( spare_01_dff0 SE ) ( spare_01_dff0 CLK )
      ( spare_01_dff1 D ) ( spare_01_dff1 SI ) ( spare_01_dff1 SE ) ( spare_01_dff1 CLK )
      ( spare_01_nand0 A ) ( spare_01_nand0 B ) ( spare_01_nor0 A ) ( spare_01_nor0 B ) ( spare_01_aoi22 A1 )
      ( spare_01_aoi22 A2 ) ( spare_01_aoi22 B1 ) ( spare_01_aoi22 B2 ) ( spare_01_xor A ) ( spare_01_xor B ) + USE SIGNAL ;
    - spare_01_hi ( spare_01_tiehi H ) ( spare_01_inv1 A ) ( spare_01_nand1 A ) ( spare_01_nand1 B ) ( spare_01_nor1 A )
      ( spare_01_nor1 B ) ( spare_01_oai22 B1 ) ( spare_01_oai22 B2 )
      ( spare_01_ao22 A1 ) ( spare_01_ao22 A2 ) ( spare_01_ao22 B1 ) ( spare_01_ao22 B2 ) ( spare_01_buf A ) + USE SIGNAL ;
    - spare_00_xor_y ( spare_00_xor Y ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE SIGNAL
      + ROUTED M4 ( 30000 0 ) ( * 21195 )
      NEW M3 ( 30000 21195 ) VIA34 ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( sequencer.track_layer\[0\]\[1\]$_SDFFE_PP0P_ CLK )
      ( groups\[0\].lane_group.group_boundary$_SDFF_PP0_ CLK ) ( groups\[0\].lane_group.lanes\[5\].check_lane.old_signs\[12\]$_DFFE_PP_ CLK )
      ( core_reset.first_stage$_DFF_PN0_ CLK ) ( posterior.read_data\[3\]$_DFF_P_ CLK ) ( test_mode_hold$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 TAPER ( 30105 21195 ) RECT ( -44 -9 -5 9 )
      NEW M3 ( 30105 12285 ) ( * 35235 ) ;
    - _000001_ ( _093158_ A ) ( sequencer.track_layer\[0\]\[1\]$_SDFFE_PP0P_ QN ) ( groups\[0\].lane_group.group_boundary$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _000002_ ( _093159_ Y ) ( spare_01_oai22 A2 ) + USE SIGNAL ;
    - _000003_ ( _093159_ A ) ( _093158_ Y ) ( spare_01_dff0 D ) + USE SIGNAL ;
    - eco2_test_mode_delayed ( spare_01_dff0 QN ) ( test_mode_hold$_DFF_P_ D ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( _093159_ B ) ( spare_01_inv0 A ) + USE SIGNAL ;
    - eco2_test_mode_n ( spare_01_inv0 Y ) ( spare_01_oai22 A1 ) + USE SIGNAL
      + ROUTED M2 ( 43119 27135 ) ( 45279 * ) ;
    - eco2_read_data_3 ( spare_01_oai22 Y ) ( posterior.read_data\[3\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
