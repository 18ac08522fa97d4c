# A floorplan far larger than its ten flip-flops need
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - u_reg0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_reg1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3500 2160 ) N ;
    - u_reg2 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - u_reg3 DFFHQNx1_ASAP7_75t_R + PLACED ( 6500 2160 ) N ;
    - u_reg4 DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - u_reg5 DFFHQNx1_ASAP7_75t_R + PLACED ( 9500 2160 ) N ;
    - u_reg6 DFFHQNx1_ASAP7_75t_R + PLACED ( 11000 2160 ) N ;
    - u_reg7 DFFHQNx1_ASAP7_75t_R + PLACED ( 12500 2160 ) N ;
    - u_reg8 DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
    - u_reg9 DFFHQNx1_ASAP7_75t_R + PLACED ( 15500 2160 ) N ;
END COMPONENTS
END DESIGN
