VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN voq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 6480 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
TRACKS X 9 DO 360 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 24 STEP 270 LAYER M2 ;
TRACKS X 9 DO 360 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 180 STEP 36 LAYER M3 ;
GCELLGRID X 0 DO 24 STEP 540 ;
GCELLGRID Y 0 DO 12 STEP 540 ;
COMPONENTS 9 ;
    - u_pipe0 voq_partition + FIXED ( 1080 3240 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - _100_ INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - _101_ BUFx2_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
    - g_pipe\[0\].u_flop$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - spare_tie1 TIEHIx1_ASAP7_75t_L + PLACED ( 8856 1620 ) N ;
    - spare_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 8640 1620 ) N ;
    - spare_and0 AND2x2_ASAP7_75t_L + PLACED ( 9072 1620 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 9450 1620 ) N ;
END COMPONENTS
PINS 4 ;
    - arr_valid + NET arr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + FIXED ( 24 1215 ) E ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + FIXED ( 24 1755 ) E ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + FIXED ( 12936 1485 ) W ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6480 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 11880 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 11880 1620 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 11880 1350 ) ;
END SPECIALNETS
NETS 8 ;
    - arr_valid ( PIN arr_valid ) ( _100_ A ) + USE SIGNAL
      + ROUTED M4 ( 24 1215 ) ( 2205 * )
      NEW M3 ( 2205 1215 ) VIA34
      NEW M2 ( 2205 1215 ) VIA23
      NEW M1 ( 2205 1215 ) VIA12 ;
    - core_clk ( PIN core_clk ) ( g_pipe\[0\].u_flop$_DFF_P_ CLK ) ( u_pipe0 core_clk ) + USE CLOCK
      + ROUTED M4 ( 24 1755 ) ( 4365 * )
      NEW M3 ( 4365 1755 ) ( * 1161 )
      NEW M4 ( 1440 1755 ) ( * 3240 )
      NEW M3 ( 4365 1161 ) VIA23 ;
    - _n1_ ( _100_ Y ) ( g_pipe\[0\].u_flop$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 2277 1161 ) ( 4437 * )
      NEW M1 ( 2277 1161 ) VIA12
      NEW M1 ( 4437 1161 ) VIA12 ;
    - dec_valid ( _101_ Y ) ( PIN dec_valid ) + USE SIGNAL
      + ROUTED M2 ( 3429 1485 ) ( 3501 * )
      NEW M3 ( 3501 1485 ) VIA34
      NEW M4 ( 3501 1485 ) ( 12936 * ) ;
    - q ( g_pipe\[0\].u_flop$_DFF_P_ QN ) ( _101_ A ) + USE SIGNAL
      + ROUTED M2 ( 5049 1161 ) ( 5121 * )
      NEW M3 ( 5121 1161 ) ( * 1431 )
      NEW M2 ( 3285 1431 ) ( 5121 * )
      NEW M1 ( 3285 1431 ) VIA12 ;
    - spare_lo ( spare_tie0 L ) ( spare_and0 A ) + USE SIGNAL
      + ROUTED M2 ( 8685 1701 ) ( 9117 * )
      NEW M1 ( 9117 1701 ) VIA12 ;
    - spare_y ( spare_and0 Y ) + USE SIGNAL ;
    - eco_and_b ( spare_tie1 H ) ( spare_and0 B ) + USE SIGNAL
      + ROUTED M2 ( 8937 1539 ) ( 9189 * )
      NEW M3 ( 9189 1539 ) ( * 1701 )
      NEW M2 ( 9189 1701 ) VIA23
      NEW M2 ( 9189 1539 ) VIA23
      NEW M1 ( 9189 1701 ) VIA12 ;
END NETS
END DESIGN
