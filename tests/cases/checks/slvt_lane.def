VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfx_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - u_ram fakeram_256x64 + FIXED ( 1000 1000 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_or OR2x2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - u_fast0 BUFx2_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
    - u_fast1 NAND2x1_ASAP7_75t_SL + PLACED ( 540 270 ) FS ;
    - u_fast2 AO21x1_ASAP7_75t_SL
      + PLACED ( 1080 270 ) FS ;
    - \u_fast\[3\] INVx2_ASAP7_75t_SL + PLACED ( 1620 270 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 540 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 540 540 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 540 ) N ;
END COMPONENTS
END DESIGN
