VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN search_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1434240 952560 ) ;
ROW ROW_0 CoreSite 4800 128520 FS DO 2968 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 132300 N DO 2968 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 820980 FS DO 2968 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_window.u_reference.g_macro.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4800 830000 ) FS ;
    - u_window.u_background.g_macro.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4800 3780 ) FS ;
    - u_current.u_current.g_macro.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1012800 3780 ) FS ;
    - close_to_window sg13g2_buf_1 + PLACED ( 300000 124740 ) N ;
    - chain0_a sg13g2_sdfrbpq_1 + PLACED ( 400000 400000 ) N ;
    - chain0_b sg13g2_sdfrbpq_1 + PLACED ( 420000 400000 ) N ;
    - chain0_c sg13g2_sdfrbpq_1 + PLACED ( 440000 400000 ) N ;
    - chain1_a sg13g2_sdfrbpq_1 + PLACED ( 400000 420000 ) N ;
    - chain2_a sg13g2_sdfrbpq_1 + PLACED ( 400000 440000 ) N ;
    - chain3_a sg13g2_sdfrbpq_1 + PLACED ( 400000 460000 ) N ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -820 ) ( 2000 820 )
        + FIXED ( 13400 951740 ) N ;
    - bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 400000 952200 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 500000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1318080 952200 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1320000 952200 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1321920 952200 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1323840 952200 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1325760 952200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1327680 952200 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -820 ) ( 2000 820 )
        + FIXED ( 36200 951740 ) N ;
END PINS
NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_a SCD ) + USE SIGNAL ;
    - chain0_a_q ( chain0_a Q ) ( chain0_b SCD ) + USE SIGNAL ;
    - chain0_b_q ( chain0_b Q ) ( chain0_c SCD ) + USE SIGNAL ;
    - chain0_c_q ( chain0_c Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_a SCD ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_a SCD ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_a SCD ) + USE SIGNAL ;
    - bc_valid ( PIN bc_valid ) ( close_to_window A ) + USE SIGNAL ;
END NETS
END DESIGN
