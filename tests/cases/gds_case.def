VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 2160 270 ) N ;
    - u_fill FILLER_ASAP7_75t_L + PLACED ( 3240 270 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -14 -9 ) ( 14 9 )
        + FIXED ( 540 405 ) N ;
END PINS
NETS 2 ;
    - a ( PIN a ) ( u_inv A )
      + ROUTED M2 ( 540 405 ) ( 1107 * ) VIA12 ;
    - n1 ( u_inv Y ) ( u_buf A )
      + ROUTED M2 ( 1215 405 ) ( 2187 * ) VIA12
      NEW M2 ( 1215 405 ) VIA12 ;
END NETS
END DESIGN
