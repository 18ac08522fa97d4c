VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 6 ;
    - u_padded OA332x1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_neighbour INVx1_ASAP7_75t_R + PLACED ( 1674 1080 ) N ;
    - u_spaced OA332x1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - u_tree BUFx12_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_tree_top BUFx12_ASAP7_75t_R + PLACED ( 5400 2700 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + FIXED ( 16 5000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_tree A ) + USE CLOCK
      + ROUTED M6 ( 16 5000 ) ( 2320 * ) VIA67
      NEW M7 ( 2320 5000 ) ( * 1200 )
      NEW M2 ( 2320 1200 ) ( 5600 * ) ;
    - clk_mid ( u_tree Y ) ( u_tree_top A ) + USE CLOCK
      + ROUTED M2 ( 6100 1200 ) ( 6200 * )
      NEW M6 ( 6200 1200 ) ( 6200 2800 ) ;
    - clk_leaf ( u_tree_top Y ) ( u_flop CLK ) + USE CLOCK
      + ROUTED M2 ( 6100 2800 ) ( 10900 * ) ;
    - n_reserved ( u_padded Y ) ( u_neighbour A ) + USE SIGNAL
      + ROUTED M7 ( 2256 1000 ) ( 2256 9000 ) ;
    - n_kept ( u_neighbour Y ) ( u_spaced A1 ) + USE SIGNAL
      + ROUTED M6 ( 2000 3000 ) ( 2576 * ) VIA67
      NEW M7 ( 2576 3000 ) ( 2576 8000 ) ;
    - n_via ( u_spaced Y ) ( u_flop D ) + USE SIGNAL
      + ROUTED M6 ( 2000 4000 ) ( 2512 * ) VIA67 ;
END NETS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 64 + SHAPE STRIPE ( 2768 500 ) ( 2768 2000 )
      NEW M7 64 + SHAPE STRIPE ( 2832 2500 ) ( 2832 4000 ) ;
END SPECIALNETS
END DESIGN
