# Bad bank layout: the outline is 1.62:1, two of three cells are SLVT, and the cells fill the one row past 70%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tl1_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 86400 140000 ) ;

ROW ROW_0 asap7sc7p5t 432 270 N DO 20 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
    - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 540 270 ) N ;
    - u_and AND2x2_ASAP7_75t_SL + PLACED ( 810 270 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1134 270 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 432 270 ) N ;
    - u_fill FILLER_ASAP7_75t_SL + PLACED ( 1296 270 ) N ;
END COMPONENTS

END DESIGN
