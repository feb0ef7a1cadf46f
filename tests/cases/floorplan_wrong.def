VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN voq_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 asap7sc7p5t 1080 40500 N DO 2400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 60000 1080 N DO 150 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_head_age.u_macro fakeregfile_128x64 + FIXED ( 1080 1080 ) N ;
    - u_tail_age.u_macro fakeregfile_128x64 + FIXED ( 50000 1080 ) N ;
    - counter_bank[0].u_sram.u_macro fakeregfile_128x64 + FIXED ( 12000 1080 ) S ;
    - counter_bank[1].u_sram.u_macro fakeregfile_128x64 + PLACED ( 24000 1080 ) FN ;
    - counter_bank[2].u_sram.u_macro fakeregfile_128x64 + FIXED ( 30000 6000 ) N ;
    - counter_bank[3].u_sram.u_macro fakeregfile_128x64 + FIXED ( 36000 1080 ) FN ;
    - p0_arrival_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 58968 1080 ) N ;
    - p0_departure_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 40500 ) N ;
    - spare_00_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 60000 40500 ) N ;
    - spare_00_nand2xp5_1 NAND2xp5_ASAP7_75t_L + PLACED ( 60162 40500 ) N ;
    - spare_00_nor2xp33_1 NOR2xp33_ASAP7_75t_L + FIXED ( 60378 40500 ) N ;
END COMPONENTS
PINS 4 ;
    - arr_valid + NET arr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 50000 79952 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 50000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 64 )
        + PLACED ( 60000 79936 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M2 ( 0 -9 ) ( 1000 9 )
        + FIXED ( 0 1080 ) N ;
END PINS
NETS 5 ;
    - arr_valid ( PIN arr_valid ) ( p0_arrival_reg D ) ( spare_00_nand2xp5_1 B ) + USE SIGNAL ;
    - spare_00_low ( spare_00_tie_low L ) ( spare_00_nand2xp5_1 A ) ( spare_00_nor2xp33_1 A ) ( spare_00_nor2xp33_1 B ) + USE SIGNAL ;
    - spare_out ( spare_00_nor2xp33_1 Y ) ( p0_departure_reg D ) + USE SIGNAL ;
    - dec_valid ( PIN dec_valid ) ( p0_departure_reg QN ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( p0_arrival_reg CLK ) ( p0_departure_reg CLK ) + USE SIGNAL ;
END NETS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS
END DESIGN
