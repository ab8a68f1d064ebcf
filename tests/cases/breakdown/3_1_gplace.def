VERSION 5.8 ;
DESIGN pfx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 3 ;
- _1_ DFFHQNx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
- _2_ INVx1_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
- _3_ BUFx2_ASAP7_75t_R + PLACED ( 2700 270 ) N ;
END COMPONENTS
END DESIGN
