VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN good_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 21 ;
    - _10_ sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) N ;
    - _11_ sg13g2_sdfrbpq_1 + PLACED ( 40320 11340 ) N ;
    - bc_data_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 30240 18900 ) N ;
    - sts_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 60000 30240 ) FS ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 20160 11340 ) N ;
    - hold2 sg13g2_buf_1 + PLACED ( 30240 11340 ) N ;
    - input1 sg13g2_buf_1 + PLACED ( 5040 18900 ) N ;
    - output2 sg13g2_buf_1 + PLACED ( 90240 18900 ) N ;
    - rebuffer5 sg13g2_buf_2 + PLACED ( 75360 18900 ) N ;
    - remap9 sg13g2_nand2_1 + PLACED ( 35040 7560 ) FS ;
    - stray_buffer7 sg13g2_buf_1 + PLACED ( 70080 7560 ) FS ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 50400 3780 ) FS ;
    - clkbuf_leaf_0_clk sg13g2_buf_4 + PLACED ( 15360 3780 ) FS ;
    - clkbuf_leaf_1_clk sg13g2_buf_4 + PLACED ( 45120 3780 ) FS ;
    - _10__1 sg13g2_tiehi + PLACED ( 25440 22680 ) FS ;
    - scan_lockup_0_1 sg13g2_dllrq_1 + PLACED ( 45120 22680 ) FS ;
    - scan_lockup_0_1_tie sg13g2_tiehi + PLACED ( 55200 22680 ) FS ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 10080 22680 ) FS ;
    - port_diode_bc_data_0 sg13g2_antennanp + PLACED ( 1920 22680 ) FS ;
    - FILLER_0_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 80160 30240 ) N ;
    - DECAP_1 sg13g2_decap_4 + SOURCE DIST + PLACED ( 82080 30240 ) N ;
END COMPONENTS
PINS 3 ;
    - bc_data[0] + NET bc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 0 20000 ) N ;
    - sts_searching + NET sts_searching + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 100000 20000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 50000 0 ) N ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( clkbuf_leaf_0_clk A ) ( clkbuf_leaf_1_clk A ) + USE CLOCK ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk X ) ( _10_ CLK ) ( bc_data_q\[0\]$_DFF_P_ CLK )
      ( scan_lockup_0_1 GATE_N ) + USE CLOCK ;
    - clknet_leaf_1_clk ( clkbuf_leaf_1_clk X ) ( _11_ CLK ) ( sts_q$_DFF_P_ CLK ) + USE CLOCK ;
    - bc_data[0] ( PIN bc_data[0] ) ( input1 A ) ( port_diode_bc_data_0 A ) + USE SIGNAL ;
    - net1 ( input1 X ) ( bc_data_q\[0\]$_DFF_P_ D ) ( ANTENNA_1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 5040 20000 ) ( 30240 * ) ;
    - _01_ ( _10_ Q ) ( hold1 A ) ( remap9 A ) + USE SIGNAL ;
    - net2 ( hold1 X ) ( hold2 A ) + USE SIGNAL ;
    - net3 ( hold2 X ) ( _11_ SCD ) + USE SIGNAL ;
    - _02_ ( remap9 Y ) ( _11_ D ) + USE SIGNAL ;
    - _03_ ( _11_ Q ) ( remap9 B ) ( scan_lockup_0_1 D ) ( _10_ D ) + USE SIGNAL ;
    - scan_lockup_0_1_q ( scan_lockup_0_1 Q ) ( bc_data_q\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_lockup_0_1_reset ( scan_lockup_0_1_tie L_HI ) ( scan_lockup_0_1 RESET_B ) + USE SIGNAL ;
    - _04_ ( _10__1 L_HI ) ( _10_ RESET_B ) ( _11_ RESET_B ) ( bc_data_q\[0\]$_DFF_P_ RESET_B )
      ( sts_q$_DFF_P_ RESET_B ) + USE SIGNAL ;
    - _05_ ( sts_q$_DFF_P_ Q ) ( rebuffer5 A ) ( sts_q$_DFF_P_ D ) + USE SIGNAL ;
    - net5 ( rebuffer5 X ) ( output2 A ) + USE SIGNAL ;
    - sts_searching ( output2 X ) ( PIN sts_searching ) + USE SIGNAL ;
END NETS
END DESIGN
