VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN voq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 188568 731700 ) ;
ROW ROW_0 asap7sc7p5t 1080 633960 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 165520 633960 FS DO 260 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_pipe0 voq_partition + FIXED ( 11080 631260 ) N ;
    - u_pipe1 voq_partition + FIXED ( 11080 540540 ) N ;
    - u_pipe2 voq_partition + FIXED ( 13240 451980 ) N ;
    - u_pipe3 voq_partition + FIXED ( 11080 363420 ) FN ;
    - u_pipe4 voq_partition + FIXED ( 11080 274860 ) N ;
    - u_pipe5 voq_partition + FIXED ( 11080 97740 ) N ;
    - u_pipe6 voq_partition + FIXED ( 11080 186300 ) N ;
    - u_pipe7 voq_partition + FIXED ( 11080 9180 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 633960 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 3240 633960 ) FS ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 167680 633960 ) FS ;
END COMPONENTS
PINS 9 ;
    - arr0_valid + NET arr0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 188368 681276 ) N ;
    - arr1_valid + NET arr1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 200 590556 ) N ;
    - dec0_valid + NET dec0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 188368 681276 ) N ;
    - dec1_valid + NET dec1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 188368 588556 ) N ;
    - dep0_valid + NET dep0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 20000 731500 ) N ;
    - crd_valid + NET crd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 60000 731500 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 90000 731500 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 188368 360000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -200 ) ( 12 200 )
        + PLACED ( 120000 200 ) N ;
END PINS
NETS 9 ;
    - arr0_valid ( PIN arr0_valid ) ( u_pipe0 arr_valid ) ;
    - arr1_valid ( PIN arr1_valid ) ( u_pipe1 arr_valid ) ;
    - dec0_valid ( PIN dec0_valid ) ( u_pipe0 dec_valid ) ;
    - dec1_valid ( PIN dec1_valid ) ( u_pipe1 dec_valid ) ;
    - dep0_valid ( PIN dep0_valid ) ;
    - crd_valid ( PIN crd_valid ) ;
    - ahb_hsel ( PIN ahb_hsel ) ;
    - core_clk ( PIN core_clk ) ;
    - scan_en ( PIN scan_en ) ( buffer_1 A )
      + ROUTED M8 ( 120000 200 ) ( * 50000 ) ;
END NETS
END DESIGN
