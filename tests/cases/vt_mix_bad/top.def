# Eight tiles and ten RVT buffers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250000 40000 ) ;
COMPONENTS 18 ;
    - g_tile\[0\].u_tile l1_tile + PLACED ( 0 0 ) N ;
    - g_tile\[1\].u_tile l1_tile + PLACED ( 30000 0 ) N ;
    - g_tile\[2\].u_tile l1_tile + PLACED ( 60000 0 ) N ;
    - g_tile\[3\].u_tile l1_tile + PLACED ( 90000 0 ) N ;
    - g_tile\[4\].u_tile l1_tile + PLACED ( 120000 0 ) N ;
    - g_tile\[5\].u_tile l1_tile + PLACED ( 150000 0 ) N ;
    - g_tile\[6\].u_tile l1_tile + PLACED ( 180000 0 ) N ;
    - g_tile\[7\].u_tile l1_tile + PLACED ( 210000 0 ) N ;
    - u_buf0 BUFx4_ASAP7_75t_R + PLACED ( 2000 25000 ) N ;
    - u_buf1 BUFx4_ASAP7_75t_R + PLACED ( 2600 25000 ) N ;
    - u_buf2 BUFx4_ASAP7_75t_R + PLACED ( 3200 25000 ) N ;
    - u_buf3 BUFx4_ASAP7_75t_R + PLACED ( 3800 25000 ) N ;
    - u_buf4 BUFx4_ASAP7_75t_R + PLACED ( 4400 25000 ) N ;
    - u_buf5 BUFx4_ASAP7_75t_R + PLACED ( 5000 25000 ) N ;
    - u_buf6 BUFx4_ASAP7_75t_R + PLACED ( 5600 25000 ) N ;
    - u_buf7 BUFx4_ASAP7_75t_R + PLACED ( 6200 25000 ) N ;
    - u_buf8 BUFx4_ASAP7_75t_R + PLACED ( 6800 25000 ) N ;
    - u_buf9 BUFx4_ASAP7_75t_R + PLACED ( 7400 25000 ) N ;
END COMPONENTS
END DESIGN
