VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 135216 136080 ) ;
COMPONENTS 33 ;
    - g_bank\[0\].u_sram fakeram7_256x32 + FIXED ( 10854 77760 ) FN ;
    - g_bank\[1\].u_sram fakeram7_256x32 + FIXED ( 26214 77760 ) N ;
    - g_bank\[2\].u_sram fakeram7_256x32 + FIXED ( 41574 77760 ) FN ;
    - g_bank\[3\].u_sram fakeram7_256x32 + FIXED ( 56934 77760 ) E ;
    - g_bank\[4\].u_sram fakeram7_256x32 + FIXED ( 72294 77760 ) FN ;
    - g_bank\[5\].u_sram fakeram7_256x32 + FIXED ( 87654 77760 ) N ;
    - g_bank\[6\].u_sram fakeram7_256x32 + FIXED ( 103014 77760 ) FN ;
    - g_bank\[7\].u_sram fakeram7_256x32 + FIXED ( 118374 77760 ) N ;
    - g_bank\[8\].u_sram fakeram7_256x32 + FIXED ( 10854 17280 ) FN ;
    - g_bank\[9\].u_sram fakeram7_256x32 + FIXED ( 26214 17280 ) N ;
    - g_bank\[10\].u_sram fakeram7_256x32 + FIXED ( 41574 17280 ) FN ;
    - g_bank\[11\].u_sram fakeram7_256x32 + FIXED ( 56934 17280 ) N ;
    - g_bank\[12\].u_sram fakeram7_256x32 + FIXED ( 72294 17280 ) N ;
    - g_bank\[13\].u_sram fakeram7_256x32 + FIXED ( 87654 17280 ) N ;
    - g_bank\[14\].u_sram fakeram7_256x32 + FIXED ( 103014 17280 ) FN ;
    - g_bank\[15\].u_sram fakeram7_256x32 + FIXED ( 118374 17280 ) N ;
    - u_reg_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 5400 ) N ;
    - u_reg_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 7000 5940 ) N ;
    - u_reg_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 5400 ) N ;
    - u_reg_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 22000 5940 ) N ;
    - u_reg_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 35000 5400 ) N ;
    - u_reg_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 37000 5940 ) N ;
    - u_reg_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 50000 5400 ) N ;
    - u_reg_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 52000 5940 ) N ;
    - u_reg_4_0 SDFHx1_ASAP7_75t_R + PLACED ( 65000 5400 ) N ;
    - u_reg_4_1 SDFHx1_ASAP7_75t_R + PLACED ( 67000 5940 ) N ;
    - u_reg_5_0 SDFHx1_ASAP7_75t_R + PLACED ( 80000 5400 ) N ;
    - u_reg_5_1 SDFHx1_ASAP7_75t_R + PLACED ( 82000 5940 ) N ;
    - u_reg_6_0 SDFHx1_ASAP7_75t_R + PLACED ( 95000 5400 ) N ;
    - u_reg_6_1 SDFHx1_ASAP7_75t_R + PLACED ( 97000 5940 ) N ;
    - u_reg_7_0 SDFHx1_ASAP7_75t_R + PLACED ( 110000 5400 ) N ;
    - u_reg_7_1 SDFHx1_ASAP7_75t_R + PLACED ( 112000 5940 ) N ;
    - u_stray BUFx2_ASAP7_75t_R + PLACED ( 96500 90000 ) N ;
END COMPONENTS
PINS 28 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - core_req_valid[0] + NET core_req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 9164 135888 ) N ;
    - core_req_valid[1] + NET core_req_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 25796 135888 ) N ;
    - core_req_valid[2] + NET core_req_valid[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 42428 135888 ) N ;
    - core_req_valid[3] + NET core_req_valid[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 59060 192 ) N ;
    - core_req_valid[4] + NET core_req_valid[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 75692 135888 ) N ;
    - core_req_valid[5] + NET core_req_valid[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 92324 135888 ) N ;
    - core_req_valid[6] + NET core_req_valid[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 108956 135888 ) N ;
    - core_req_valid[7] + NET core_req_valid[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 125588 135888 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 40012 192 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 40492 192 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 40972 192 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 41452 192 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 41932 192 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 42412 192 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 42892 192 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 43372 192 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 43852 192 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 44332 192 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 44812 192 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 45292 192 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 45772 192 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 46252 192 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 46732 192 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 47212 192 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 47692 192 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 48172 192 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      ROUTED M5 120 + SHAPE STRIPE ( 2128 1071 ) ( 2128 135009 )
      NEW M5 120 + SHAPE STRIPE ( 7248 1071 ) ( 7248 135009 )
      NEW M5 120 + SHAPE STRIPE ( 12368 1071 ) ( 12368 135009 )
      NEW M5 120 + SHAPE STRIPE ( 17488 1071 ) ( 17488 135009 )
      NEW M5 120 + SHAPE STRIPE ( 22608 1071 ) ( 22608 135009 )
      NEW M5 120 + SHAPE STRIPE ( 27728 1071 ) ( 27728 135009 )
      NEW M5 120 + SHAPE STRIPE ( 32848 1071 ) ( 32848 135009 )
      NEW M5 120 + SHAPE STRIPE ( 37968 1071 ) ( 37968 135009 )
      NEW M5 120 + SHAPE STRIPE ( 43088 1071 ) ( 43088 135009 )
      NEW M5 120 + SHAPE STRIPE ( 48208 1071 ) ( 48208 135009 )
      NEW M5 120 + SHAPE STRIPE ( 53328 1071 ) ( 53328 135009 )
      NEW M5 120 + SHAPE STRIPE ( 58448 1071 ) ( 58448 135009 )
      NEW M5 120 + SHAPE STRIPE ( 63568 1071 ) ( 63568 135009 )
      NEW M5 120 + SHAPE STRIPE ( 68688 1071 ) ( 68688 135009 )
      NEW M5 120 + SHAPE STRIPE ( 73808 1071 ) ( 73808 135009 )
      NEW M5 120 + SHAPE STRIPE ( 78928 1071 ) ( 78928 135009 )
      NEW M5 120 + SHAPE STRIPE ( 84048 1071 ) ( 84048 135009 )
      NEW M5 120 + SHAPE STRIPE ( 89168 1071 ) ( 89168 135009 )
      NEW M5 120 + SHAPE STRIPE ( 94288 1071 ) ( 94288 135009 )
      NEW M5 120 + SHAPE STRIPE ( 99408 1071 ) ( 99408 135009 )
      NEW M5 120 + SHAPE STRIPE ( 104528 1071 ) ( 104528 135009 )
      NEW M5 120 + SHAPE STRIPE ( 109648 1071 ) ( 109648 135009 )
      NEW M5 120 + SHAPE STRIPE ( 114768 1071 ) ( 114768 135009 )
      NEW M5 120 + SHAPE STRIPE ( 119888 1071 ) ( 119888 135009 )
      NEW M5 120 + SHAPE STRIPE ( 125008 1071 ) ( 125008 135009 )
      NEW M5 120 + SHAPE STRIPE ( 130128 1071 ) ( 130128 135009 )
      ;
    - VSS ( * VSS ) + USE GROUND
      ROUTED M5 120 + SHAPE STRIPE ( 2640 1071 ) ( 2640 135009 )
      NEW M5 120 + SHAPE STRIPE ( 7760 1071 ) ( 7760 135009 )
      NEW M5 120 + SHAPE STRIPE ( 12880 1071 ) ( 12880 135009 )
      NEW M5 120 + SHAPE STRIPE ( 18000 1071 ) ( 18000 135009 )
      NEW M5 120 + SHAPE STRIPE ( 23120 1071 ) ( 23120 135009 )
      NEW M5 120 + SHAPE STRIPE ( 28240 1071 ) ( 28240 135009 )
      NEW M5 120 + SHAPE STRIPE ( 33360 1071 ) ( 33360 135009 )
      NEW M5 120 + SHAPE STRIPE ( 38580 1071 ) ( 38580 135009 )
      NEW M5 120 + SHAPE STRIPE ( 43600 1071 ) ( 43600 135009 )
      NEW M5 120 + SHAPE STRIPE ( 48720 1071 ) ( 48720 135009 )
      NEW M5 120 + SHAPE STRIPE ( 53840 1071 ) ( 53840 135009 )
      NEW M5 120 + SHAPE STRIPE ( 58960 1071 ) ( 58960 135009 )
      NEW M5 120 + SHAPE STRIPE ( 64080 1071 ) ( 64080 135009 )
      NEW M5 120 + SHAPE STRIPE ( 69200 1071 ) ( 69200 135009 )
      NEW M5 120 + SHAPE STRIPE ( 74320 1071 ) ( 74320 135009 )
      NEW M5 120 + SHAPE STRIPE ( 79440 1071 ) ( 79440 135009 )
      NEW M5 120 + SHAPE STRIPE ( 84560 1071 ) ( 84560 135009 )
      NEW M5 120 + SHAPE STRIPE ( 89680 1071 ) ( 89680 135009 )
      NEW M5 120 + SHAPE STRIPE ( 94800 1071 ) ( 94800 135009 )
      NEW M5 120 + SHAPE STRIPE ( 99920 1071 ) ( 99920 135009 )
      NEW M5 120 + SHAPE STRIPE ( 105040 1071 ) ( 105040 135009 )
      NEW M5 120 + SHAPE STRIPE ( 110160 1071 ) ( 110160 135009 )
      NEW M5 120 + SHAPE STRIPE ( 115280 1071 ) ( 115280 135009 )
      NEW M5 120 + SHAPE STRIPE ( 120400 1071 ) ( 120400 135009 )
      NEW M5 120 + SHAPE STRIPE ( 125520 1071 ) ( 125520 135009 )
      NEW M5 120 + SHAPE STRIPE ( 130640 1071 ) ( 130640 135009 )
      ;
END SPECIALNETS
NETS 26 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_reg_0_0 SI ) + USE SIGNAL ;
    - q_0_0 ( u_reg_0_0 QN ) ( u_reg_0_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( u_reg_0_1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_reg_1_0 SI ) + USE SIGNAL ;
    - q_1_0 ( u_reg_1_0 QN ) ( u_reg_1_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( u_reg_1_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_reg_2_0 SI ) + USE SIGNAL ;
    - q_2_0 ( u_reg_2_0 QN ) ( u_reg_2_1 SI ) + USE SIGNAL ;
    - scan_out[2] ( u_reg_2_1 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_reg_3_0 SI ) + USE SIGNAL ;
    - q_3_0 ( u_reg_3_0 QN ) ( u_reg_3_1 SI ) + USE SIGNAL ;
    - scan_out[3] ( u_reg_3_1 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_reg_4_0 SI ) + USE SIGNAL ;
    - q_4_0 ( u_reg_4_0 QN ) ( u_reg_4_1 SI ) + USE SIGNAL ;
    - scan_out[4] ( u_reg_4_1 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) + USE SIGNAL ;
    - q_5_0 ( u_reg_5_0 QN ) ( u_reg_5_1 SI ) + USE SIGNAL ;
    - scan_out[5] ( u_reg_5_1 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_reg_6_0 SI ) + USE SIGNAL ;
    - q_6_0 ( u_reg_6_0 QN ) ( u_reg_6_1 SI ) + USE SIGNAL ;
    - scan_out[6] ( u_reg_6_1 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_reg_7_0 SI ) + USE SIGNAL ;
    - q_7_0 ( u_reg_7_0 QN ) ( u_reg_7_1 SI ) + USE SIGNAL ;
    - scan_out[7] ( u_reg_7_1 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_reg_0_0 CLK ) ( u_reg_0_1 CLK ) ( u_reg_1_0 CLK ) ( u_reg_1_1 CLK ) ( u_reg_2_0 CLK ) ( u_reg_2_1 CLK ) ( u_reg_3_0 CLK ) ( u_reg_3_1 CLK ) ( u_reg_4_0 CLK ) ( u_reg_4_1 CLK ) ( u_reg_5_0 CLK ) ( u_reg_5_1 CLK ) ( u_reg_6_0 CLK ) ( u_reg_6_1 CLK ) ( u_reg_7_0 CLK ) ( u_reg_7_1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_reg_0_0 SE ) ( u_reg_0_1 SE ) ( u_reg_1_0 SE ) ( u_reg_1_1 SE ) ( u_reg_2_0 SE ) ( u_reg_2_1 SE ) ( u_reg_3_0 SE ) ( u_reg_3_1 SE ) ( u_reg_4_0 SE ) ( u_reg_4_1 SE ) ( u_reg_5_0 SE ) ( u_reg_5_1 SE ) ( u_reg_6_0 SE ) ( u_reg_6_1 SE ) ( u_reg_7_0 SE ) ( u_reg_7_1 SE ) + USE SIGNAL ;
END NETS
END DESIGN
