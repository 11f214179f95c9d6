VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2725440 1816560 ) ;
NETS 2 ;
    - pkt_out_data[2] ( PIN pkt_out_data[2] ) ( u_pkt_tx.u_out_buf_2 X ) + USE SIGNAL
      + ROUTED Metal3 ( 2400000 260400 ) ( 2725200 * )
      NEW Metal2 ( 2400000 260400 ) ( * 300300 )
      NEW Metal2 ( 2400000 260400 ) Via2_YX ;
    - pkt_out_data[3] ( PIN pkt_out_data[3] ) ( u_pkt_tx.u_out_buf_3 X ) + USE SIGNAL
      + ROUTED Metal3 ( 2600160 240240 ) ( 2725200 * )
      NEW Metal2 ( 2600160 240240 ) ( * 300300 )
      NEW Metal2 ( 2600160 240240 ) Via2_YX ;
END NETS
END DESIGN
