VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 378 0 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 378 270 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 648 0 ) N ;
END COMPONENTS
END DESIGN
