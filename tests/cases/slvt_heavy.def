VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - fast_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - fast_1 INVx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - fast_2 BUFx4_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - slow_0 NAND2xp5_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - slow_1 INVx2_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
END COMPONENTS
END DESIGN
