VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfx_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 18800 540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 43200 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_ram_west fakeram_256x64 + FIRM ( 0 0 ) N ;
    - u_ram_east fakeram_256x64 + FIRM ( 43280 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 43200 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 540 43200 ) N ;
END COMPONENTS
PINS 3 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 30012 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 31012 50000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 32012 50000 ) N ;
END PINS
NETS 3 ;
    - in_valid ( PIN in_valid ) ( flop_0 D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
