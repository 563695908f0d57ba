VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_used ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 540 ) ;
COMPONENTS 12 ;
    - cell_0 NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - cell_1 NAND2x1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - cell_2 NAND2x1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - spare_0_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 6000 270 ) FS ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 7000 270 ) FS ;
    - spare_0_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 8000 270 ) FS ;
    - spare_0_inv_0 INVx1_ASAP7_75t_R + PLACED ( 9000 270 ) FS ;
    - spare_0_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 10000 270 ) FS ;
    - spare_0_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 11000 270 ) FS ;
    - spare_0_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 14000 270 ) FS ;
    - spare_0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 15000 270 ) FS ;
    - spare_0_flop_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 17000 270 ) FS ;
END COMPONENTS
NETS 5 ;
    - spare_0_low_0 ( spare_0_tie_0 L ) ( spare_0_nand2_0 B ) ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B )
      ( spare_0_inv_0 A ) ( spare_0_aoi22_0 A1 ) ( spare_0_aoi22_0 A2 ) ( spare_0_aoi22_0 B1 ) ( spare_0_aoi22_0 B2 )
      ( spare_0_oai22_0 A1 ) ( spare_0_oai22_0 A2 ) ( spare_0_oai22_0 B1 ) ( spare_0_oai22_0 B2 )
      ( spare_0_buf_0 A ) ;
    - n_func ( cell_0 Y ) ( cell_1 A ) ( spare_0_nand2_0 A ) ;
    - spare_0_flop_low_0 ( spare_0_flop_tie_0 L ) ( spare_0_flop_0 D ) ;
    - clk_leaf ( spare_0_flop_0 CLK ) ;
    - scan_in ( spare_0_flop_0 SI ) ;
END NETS
END DESIGN
