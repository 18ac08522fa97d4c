# The placed floorplan's tiles, with tiles 2 and 3 moved 8 um east and the die 8 um wider
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 580400 296460 ) ;
COMPONENTS 8 ;
    - g_tile\[0\].u_tile l1_tile + PLACED ( 11520 153900 ) N ;
    - g_tile\[1\].u_tile l1_tile + PLACED ( 151296 153900 ) N ;
    - g_tile\[2\].u_tile l1_tile + PLACED ( 299072 153900 ) N ;
    - g_tile\[3\].u_tile l1_tile + PLACED ( 438848 153900 ) N ;
    - g_tile\[4\].u_tile l1_tile + PLACED ( 11520 5940 ) FS ;
    - g_tile\[5\].u_tile l1_tile + PLACED ( 151296 5940 ) FS ;
    - g_tile\[6\].u_tile l1_tile + PLACED ( 291072 5940 ) FS ;
    - g_tile\[7\].u_tile l1_tile + PLACED ( 430848 5940 ) FS ;
END COMPONENTS
END DESIGN
