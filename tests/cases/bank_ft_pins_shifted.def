VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2c_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 51950 394200 ) ;
PINS 6 ;
    - xbar_valid + NET xbar_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 513 42 ) N ;
    - ft_north_out[0] + NET ft_north_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 513 394158 ) N ;
    - xbar_line[0] + NET xbar_line[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 585 42 ) N ;
    - ft_north_out[1] + NET ft_north_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 657 394158 ) N ;
    - ft_north_in[0] + NET ft_north_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 780 42 ) N ;
    - next_miss_valid + NET next_miss_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 780 394158 ) N ;
END PINS
END DESIGN
