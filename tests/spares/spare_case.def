VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
COMPONENTS 19 ;
    - u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 150240 149940 ) FS ;
    - clk_root sg13g2_inv_4 + PLACED ( 499200 18900 ) N ;
    - clk_leaf_sw sg13g2_inv_2 + PLACED ( 199680 75600 ) N ;
    - clk_leaf_se sg13g2_inv_2 + PLACED ( 799680 75600 ) N ;
    - clk_leaf_nw sg13g2_inv_2 + PLACED ( 199680 340200 ) N ;
    - clk_leaf_ne sg13g2_inv_2 + PLACED ( 799680 340200 ) N ;
    - reg_s0 sg13g2_sdfrbpq_1 + PLACED ( 60000 102060 ) N ;
    - reg_s1 sg13g2_sdfrbpq_1 + PLACED ( 219840 102060 ) N ;
    - reg_s2 sg13g2_sdfrbpq_1 + PLACED ( 380160 102060 ) N ;
    - reg_s3 sg13g2_sdfrbpq_1 + PLACED ( 620160 102060 ) N ;
    - reg_s4 sg13g2_sdfrbpq_1 + PLACED ( 780000 102060 ) N ;
    - reg_s5 sg13g2_sdfrbpq_1 + PLACED ( 939840 102060 ) N ;
    - reg_n0 sg13g2_sdfrbpq_1 + PLACED ( 60000 343980 ) N ;
    - reg_n1 sg13g2_sdfrbpq_1 + PLACED ( 219840 343980 ) N ;
    - reg_n2 sg13g2_sdfrbpq_1 + PLACED ( 380160 343980 ) N ;
    - reg_n3 sg13g2_sdfrbpq_1 + PLACED ( 500160 291060 ) N ;
    - reg_n4 sg13g2_sdfrbpq_1 + PLACED ( 620160 343980 ) N ;
    - reg_n5 sg13g2_sdfrbpq_1 + PLACED ( 780000 343980 ) N ;
    - reg_n6 sg13g2_sdfrbpq_1 + PLACED ( 939840 343980 ) N ;
END COMPONENTS
PINS 5 ;
    - gclk + NET gclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -150 ) ( 150 150 )
        + PLACED ( 500160 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -150 ) ( 150 150 )
        + PLACED ( 300000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -150 ) ( 150 150 )
        + PLACED ( 700000 0 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 100000 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -150 ) ( 150 150 )
        + PLACED ( 1000000 340000 ) N ;
END PINS
NETS 22 ;
    - gclk ( PIN gclk ) ( clk_root A ) + USE CLOCK ;
    - clk_root_y ( clk_root Y ) ( clk_leaf_sw A ) ( clk_leaf_se A ) ( clk_leaf_nw A ) ( clk_leaf_ne A ) + USE CLOCK ;
    - clk_leaf_sw_y ( clk_leaf_sw Y ) ( reg_s0 CLK ) ( reg_s1 CLK ) ( reg_s2 CLK ) + USE CLOCK ;
    - clk_leaf_se_y ( clk_leaf_se Y ) ( reg_s3 CLK ) ( reg_s4 CLK ) ( reg_s5 CLK ) + USE CLOCK ;
    - clk_leaf_nw_y ( clk_leaf_nw Y ) ( reg_n0 CLK ) ( reg_n1 CLK ) ( reg_n2 CLK ) ( reg_n3 CLK ) + USE CLOCK ;
    - clk_leaf_ne_y ( clk_leaf_ne Y ) ( reg_n4 CLK ) ( reg_n5 CLK ) ( reg_n6 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( reg_s0 SCE ) ( reg_s1 SCE ) ( reg_s2 SCE ) ( reg_s3 SCE ) ( reg_s4 SCE ) ( reg_s5 SCE ) ( reg_n0 SCE ) ( reg_n1 SCE ) ( reg_n2 SCE ) ( reg_n3 SCE ) ( reg_n4 SCE ) ( reg_n5 SCE ) ( reg_n6 SCE ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( reg_s0 RESET_B ) ( reg_s1 RESET_B ) ( reg_s2 RESET_B ) ( reg_s3 RESET_B ) ( reg_s4 RESET_B ) ( reg_s5 RESET_B ) ( reg_n0 RESET_B ) ( reg_n1 RESET_B ) ( reg_n2 RESET_B ) ( reg_n3 RESET_B ) ( reg_n4 RESET_B ) ( reg_n5 RESET_B ) ( reg_n6 RESET_B ) + USE SIGNAL ;
    - din ( PIN din ) ( reg_s0 D ) ( reg_s0 SCD ) + USE SIGNAL ;
    - q_reg_s0 ( reg_s0 Q ) ( reg_s1 D ) ( reg_s1 SCD ) + USE SIGNAL ;
    - q_reg_s1 ( reg_s1 Q ) ( reg_s2 D ) ( reg_s2 SCD ) + USE SIGNAL ;
    - q_reg_s2 ( reg_s2 Q ) ( reg_s3 D ) ( reg_s3 SCD ) + USE SIGNAL ;
    - q_reg_s3 ( reg_s3 Q ) ( reg_s4 D ) ( reg_s4 SCD ) + USE SIGNAL ;
    - q_reg_s4 ( reg_s4 Q ) ( reg_s5 D ) ( reg_s5 SCD ) + USE SIGNAL ;
    - q_reg_s5 ( reg_s5 Q ) ( reg_n0 D ) ( reg_n0 SCD ) + USE SIGNAL ;
    - q_reg_n0 ( reg_n0 Q ) ( reg_n1 D ) ( reg_n1 SCD ) + USE SIGNAL ;
    - q_reg_n1 ( reg_n1 Q ) ( reg_n2 D ) ( reg_n2 SCD ) + USE SIGNAL ;
    - q_reg_n2 ( reg_n2 Q ) ( reg_n3 D ) ( reg_n3 SCD ) + USE SIGNAL ;
    - q_reg_n3 ( reg_n3 Q ) ( reg_n4 D ) ( reg_n4 SCD ) + USE SIGNAL ;
    - q_reg_n4 ( reg_n4 Q ) ( reg_n5 D ) ( reg_n5 SCD ) + USE SIGNAL ;
    - q_reg_n5 ( reg_n5 Q ) ( reg_n6 D ) ( reg_n6 SCD ) + USE SIGNAL ;
    - q_reg_n6 ( reg_n6 Q ) ( PIN dout ) + USE SIGNAL ;
END NETS
END DESIGN
