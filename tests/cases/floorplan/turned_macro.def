VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN currant_msu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 97570 N DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_masks.u_ram0.u_macro fakeram7_256x256 + FIRM ( 100000 10000 ) W ;
    - u_neighbor.u_above.u_macro fakeram_256x128 + FIRM ( 20000 2160 ) FN ;
    - res_valid_q INVx1_ASAP7_75t_R + PLACED ( 37500 30000 ) N ;
    - cmd_ready_q INVx1_ASAP7_75t_R + PLACED ( 60000 30000 ) N ;
END COMPONENTS
PINS 3 ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 40000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
        + LAYER M8 ( -272 -40000 ) ( 272 40000 )
        + FIXED ( 50000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M8 544 + SHAPE STRIPE ( 50000 10000 ) ( 50000 90000 ) ;
END SPECIALNETS
END DESIGN
