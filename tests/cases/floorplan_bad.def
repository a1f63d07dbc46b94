VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN neenah_idwt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2460960 1640520 ) ;
ROW ROW_0 CoreSite 15360 15120 N DO 5063 BY 1 STEP 480 0 ;
ROW ROW_425 CoreSite 15360 1621620 FS DO 5063 BY 1 STEP 480 0 ;
COMPONENTS 15 ;
    - u_vlift.u_linemem.bank\[0\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 325440 347760 ) FS ;
    - u_vlift.u_linemem.bank\[1\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 325440 619920 ) N ;
    - u_vlift.u_linemem.bank\[2\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 325440 831600 ) FS ;
    - u_vlift.u_linemem.bank\[3\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 325440 1103760 ) S ;
    - u_strip.bank\[0\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1351200 283500 ) N ;
    - u_strip.bank\[1\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1351200 495180 ) FS ;
    - u_strip.bank\[2\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1351200 726360 ) N ;
    - u_strip.bank\[3\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1351200 979020 ) FS ;
    - u_strip.bank\[4\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1351200 1251180 ) N ;
    - core_flop sg13g2_sdfrbpq_1 + PLACED ( 1200000 300000 ) N ;
    - apb_flop sg13g2_sdfrbpq_1 + PLACED ( 1200000 1500000 ) N ;
    - near_macro sg13g2_buf_1 + PLACED ( 330240 1300000 ) N ;
    - scan_out_driver sg13g2_buf_2 + PLACED ( 1200000 100000 ) N ;
    - core_tie sg13g2_tiehi + PLACED ( 1210000 300000 ) N ;
    - apb_tie sg13g2_tiehi + PLACED ( 1210000 1500000 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1100 -805360 ) ( 1100 805360 )
        + FIXED ( 1230480 820260 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1500000 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1200000 1640160 ) N ;
    - coef_valid + NET coef_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2460600 811860 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1000000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1100000 360 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( core_flop CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( apb_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop SCD ) + USE SIGNAL ;
    - core_q ( core_flop Q ) ( apb_flop SCD ) + USE SIGNAL ;
    - apb_q ( apb_flop Q ) ( scan_out_driver A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_driver X ) + USE SIGNAL ;
    - coef_valid ( PIN coef_valid ) ( near_macro A ) + USE SIGNAL ;
END NETS
END DESIGN
