VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_high ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 4 ;
    - u_slow INVx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - u_fast0 INVx1_ASAP7_75t_SL + PLACED ( 1080 270 ) N ;
    - u_fast1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1620 270 ) N ;
    - u_fast2 BUFx2_ASAP7_75t_SL + PLACED ( 2160 270 ) N ;
END COMPONENTS
END DESIGN
