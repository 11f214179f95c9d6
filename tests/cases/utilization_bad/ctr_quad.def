VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctr_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 58560 22680 ) ;
ROW ROW_0 CoreSite 5280 7560 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5280 11340 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 21 ;
    - u_regs.status_q sg13g2_sdfrbp_1 + PLACED ( 5280 7560 ) FS ;
    - u_regs.count_q sg13g2_sdfrbp_1 + PLACED ( 23520 7560 ) FS ;
    - DECAP_0 sg13g2_decap_8 + PLACED ( 41760 7560 ) FS ;
    - FILLER_0 sg13g2_fill_8 + PLACED ( 45120 7560 ) FS ;
    - FILLER_1 sg13g2_fill_8 + PLACED ( 48960 7560 ) FS ;
    - FILLER_2 sg13g2_fill_1 + PLACED ( 52800 7560 ) FS ;
    - clkbuf_0 sg13g2_buf_8 + PLACED ( 5280 11340 ) N ;
    - clkbuf_1 sg13g2_buf_8 + PLACED ( 11520 11340 ) N ;
    - _101_ sg13g2_nand2_1 + PLACED ( 17760 11340 ) N ;
    - _102_ sg13g2_nand2_1 + PLACED ( 19680 11340 ) N ;
    - _103_ sg13g2_nand2_1 + PLACED ( 21600 11340 ) N ;
    - _104_ sg13g2_inv_1 + PLACED ( 23520 11340 ) N ;
    - DECAP_1 sg13g2_decap_8 + PLACED ( 24960 11340 ) N ;
    - FILLER_3 sg13g2_fill_8 + PLACED ( 28320 11340 ) N ;
    - FILLER_4 sg13g2_fill_8 + PLACED ( 32160 11340 ) N ;
    - FILLER_5 sg13g2_fill_8 + PLACED ( 36000 11340 ) N ;
    - FILLER_6 sg13g2_fill_8 + PLACED ( 39840 11340 ) N ;
    - FILLER_7 sg13g2_fill_8 + PLACED ( 43680 11340 ) N ;
    - FILLER_8 sg13g2_fill_8 + PLACED ( 47520 11340 ) N ;
    - FILLER_9 sg13g2_fill_2 + PLACED ( 51360 11340 ) N ;
    - FILLER_10 sg13g2_fill_2 + PLACED ( 52320 11340 ) N ;
END COMPONENTS
END DESIGN
