VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ccr_quadrant ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1520160 975240 ) ;
COMPONENTS 7 ;
    - u_zone0.u_hist.u_sram.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 30240 275940 ) N ;
    - u_zone1.u_hist.u_sram.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 30240 37800 ) N ;
    - u_zone2.u_hist.u_sram.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 772800 37800 ) FS ;
    - u_zone3.u_hist.u_sram.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 787200 275940 ) N ;
    - u_zone0.u_coinc.hit_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 100320 600000 ) N ;
    - u_zone1.u_hist.word_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 400320 180000 ) N ;
    - u_zone2.u_hist.word_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 900480 230000 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -2000 -484060 ) ( 2000 484060 )
        + FIXED ( 100000 487620 ) N ;
    - ev_time[0] + NET ev_time[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 500160 360 ) N ;
    - ev_valid[0] + NET ev_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -360 ) ( 100 360 )
        + PLACED ( 30240 974880 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 895680 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 903360 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 897600 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 905280 360 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_zone0.u_coinc.hit_q$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_0_1 ( u_zone0.u_coinc.hit_q$_DFF_PN0_ Q ) ( u_zone1.u_hist.word_q$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_zone1.u_hist.word_q$_DFF_PN0_ Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
END NETS
END DESIGN
