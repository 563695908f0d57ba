VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2c_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 49950 349920 ) ;
COMPONENTS 8 ;
    - u_tag_high.u_macro fakeram7_64x256 + FIXED ( 15700 12960 ) N ;
    - u_tag_low.u_macro fakeram7_64x256 + FIXED ( 15700 59856 ) N ;
    - u_ages.u_macro fakeregfile_64x64 + FIXED ( 40590 113232 ) N ;
    - u_sector_dirty.u_macro fakeregfile_64x64 + FIXED ( 40590 141312 ) FN ;
    - u_sector_valid.u_macro fakeregfile_64x64 + FIXED ( 40590 169392 ) N ;
    - u_line_data_high.u_macro fakeregfile_128x64 + FIXED ( 40590 203952 ) N ;
    - u_line_data_low.u_macro fakeregfile_128x64 + FIXED ( 40590 237648 ) N ;
    - u_line_enables.u_macro fakeregfile_128x64 + FIXED ( 40590 271344 ) N ;
END COMPONENTS
END DESIGN
