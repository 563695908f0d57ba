VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2c_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 118000 844560 ) ;
COMPONENTS 4 ;
    - u_bank0 l2c_bank + FIXED ( 2000 90180 ) FN ;
    - u_bank1 l2c_bank + FIXED ( 2000 467370 ) FN ;
    - u_bank2 l2c_bank + FIXED ( 65950 90180 ) N ;
    - u_bank3 l2c_bank + FIXED ( 65950 467370 ) N ;
END COMPONENTS
END DESIGN
