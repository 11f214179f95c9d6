VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctr_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 644640 1602720 ) ;
ROW ROW_0 CoreSite 5280 7560 FS DO 1317 BY 1 STEP 480 0 ;
ROW ROW_419 CoreSite 5280 1591380 N DO 1317 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_hist.u_hist_high.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIRM ( 5280 907200 ) W ;
    - u_hist.u_hist_low.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIRM ( 5280 207900 ) N ;
    - u_code_fetch.u_code_even.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIRM ( 518660 1175580 ) E ;
END COMPONENTS
PINS 2 ;
    - tag_valid + NET tag_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -105 0 ) ( 105 520 )
        + PLACED ( 120000 260 ) N ;
    - rd_valid + NET rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -105 -520 ) ( 105 0 )
        + PLACED ( 300000 1602460 ) S ;
END PINS
END DESIGN
