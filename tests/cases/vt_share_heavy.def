VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 500 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 1000 270 ) FS ;
    - inv_0 INVx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 3500 0 ) N ;
    - buf_1 BUFx4_ASAP7_75t_SL + PLACED ( 3500 270 ) FS ;
    - nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 4500 0 ) N ;
    - nor_0 NOR2x1_ASAP7_75t_L + PLACED ( 4500 270 ) FS ;
    - and_0 AND2x2_ASAP7_75t_SL + PLACED ( 5500 0 ) N ;
    - and_1 AND2x2_ASAP7_75t_L + PLACED ( 5500 270 ) FS ;
END COMPONENTS
END DESIGN
