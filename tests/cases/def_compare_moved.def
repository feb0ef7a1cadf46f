VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN voq_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 151200 77220 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2760 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 2760 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_bank0 fakeregfile_128x64 + FIXED ( 50000 1104 ) FN ;
    - u_bank1 fakeregfile_128x64 + FIXED ( 72000 1104 ) FN ;
    - _100_ INVx1_ASAP7_75t_L + PLACED ( 30000 1080 ) FS ;
END COMPONENTS
PINS 3 ;
    - arr_valid + NET arr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + FIXED ( 24 40000 ) E ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + FIXED ( 151176 40864 ) W ;
    - reg_valid + NET reg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -24 ) ( 12 24 )
        + FIXED ( 90000 76656 ) S ;
END PINS
END DESIGN
