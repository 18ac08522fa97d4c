# One of seven logic cells is SLVT (14.3%): over the tile bound of 13.7% of release 1.3, while the block with
# the ten RVT cells of top.def stays at 12.1%, under its bound of 16.7%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 8 ;
    - u_and0 AND2x2_ASAP7_75t_SL + PLACED ( 2000 2160 ) N ;
    - u_and1 AND2x2_ASAP7_75t_R + PLACED ( 2600 2160 ) N ;
    - u_and2 AND2x2_ASAP7_75t_R + PLACED ( 3200 2160 ) N ;
    - u_and3 AND2x2_ASAP7_75t_R + PLACED ( 3800 2160 ) N ;
    - u_and4 AND2x2_ASAP7_75t_R + PLACED ( 4400 2160 ) N ;
    - u_and5 AND2x2_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - u_and6 AND2x2_ASAP7_75t_R + PLACED ( 5600 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
