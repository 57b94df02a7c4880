# Three of the four logic cells are SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fuling_frm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 6 ;
    - slow_inverter INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - fast_inverter0 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - fast_inverter1 INVx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - fast_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN
