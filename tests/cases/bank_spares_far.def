VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bank_spares_far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 2700 ) ;
COMPONENTS 31 ;
    - cell_0 NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - cell_1 NAND2x1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - cell_2 NAND2x1_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - cell_3 NAND2x1_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
    - cell_4 NAND2x1_ASAP7_75t_R + PLACED ( 16000 0 ) N ;
    - cell_5 NAND2x1_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
    - cell_6 NAND2x1_ASAP7_75t_R + PLACED ( 24000 0 ) N ;
    - cell_7 NAND2x1_ASAP7_75t_R + PLACED ( 28000 0 ) N ;
    - cell_8 NAND2x1_ASAP7_75t_R + PLACED ( 32000 0 ) N ;
    - cell_9 NAND2x1_ASAP7_75t_R + PLACED ( 36000 0 ) N ;
    - cell_10 NAND2x1_ASAP7_75t_R + PLACED ( 40000 0 ) N ;
    - cell_11 NAND2x1_ASAP7_75t_R + PLACED ( 44000 0 ) N ;
    - cell_12 NAND2x1_ASAP7_75t_R + PLACED ( 48000 0 ) N ;
    - cell_13 NAND2x1_ASAP7_75t_R + PLACED ( 52000 0 ) N ;
    - cell_14 NAND2x1_ASAP7_75t_R + PLACED ( 56000 0 ) N ;
    - cell_15 NAND2x1_ASAP7_75t_R + PLACED ( 60000 0 ) N ;
    - cell_16 NAND2x1_ASAP7_75t_R + PLACED ( 64000 0 ) N ;
    - cell_17 NAND2x1_ASAP7_75t_R + PLACED ( 68000 0 ) N ;
    - cell_18 NAND2x1_ASAP7_75t_R + PLACED ( 72000 0 ) N ;
    - cell_19 NAND2x1_ASAP7_75t_R + PLACED ( 76000 0 ) N ;
    - cell_20 NAND2x1_ASAP7_75t_R + PLACED ( 80000 0 ) N ;
    - cell_21 NAND2x1_ASAP7_75t_R + PLACED ( 84000 0 ) N ;
    - cell_22 NAND2x1_ASAP7_75t_R + PLACED ( 88000 0 ) N ;
    - cell_23 NAND2x1_ASAP7_75t_R + PLACED ( 92000 0 ) N ;
    - cell_24 NAND2x1_ASAP7_75t_R + PLACED ( 96000 0 ) N ;
    - cell_25 NAND2x1_ASAP7_75t_R + PLACED ( 100000 0 ) N ;
    - cell_26 NAND2x1_ASAP7_75t_R + PLACED ( 104000 0 ) N ;
    - cell_27 NAND2x1_ASAP7_75t_R + PLACED ( 108000 0 ) N ;
    - cell_28 NAND2x1_ASAP7_75t_R + PLACED ( 112000 0 ) N ;
    - cell_29 NAND2x1_ASAP7_75t_R + PLACED ( 116000 0 ) N ;
    - spare_0_inv_0 INVx1_ASAP7_75t_R + PLACED ( 1000 270 ) N ;
END COMPONENTS
END DESIGN
