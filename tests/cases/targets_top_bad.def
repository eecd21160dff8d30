# Bad top layout: three banks instead of four, and two of three spine cells are SLVT.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tl1_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 224640 238950 ) ;

ROW ROW_0 asap7sc7p5t 432 540 N DO 4144 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 432 238140 N DO 4144 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
    - u_bank0 tl1_bank + FIXED ( 1728 115302 ) FN ;
    - u_bank1 tl1_bank + FIXED ( 127872 115302 ) N ;
    - u_bank2 tl1_bank + FIXED ( 1728 1152 ) FN ;
    - u_sensor tl1_sensor + FIXED ( 101952 109440 ) N ;
    - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 100008 540 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 100440 540 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 100980 540 ) N ;
END COMPONENTS

END DESIGN
