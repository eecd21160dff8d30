# Bad routed top: a buffer stands 1.7 um west of the sensor, a signal crosses it on M4 and M3, and an M2 rail runs through it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tl1_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 224640 238950 ) ;

ROW ROW_0 asap7sc7p5t 89154 119610 N DO 200 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
    - u_sensor tl1_sensor + FIXED ( 101952 109440 ) N ;
    - u_near BUFx2_ASAP7_75t_R + PLACED ( 99954 119610 ) N ;
    - u_far BUFx2_ASAP7_75t_R + PLACED ( 130032 119610 ) N ;
END COMPONENTS

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 72 + SHAPE FOLLOWPIN ( 89154 119880 ) ( 133542 119880 )
      NEW M7 544 + SHAPE STRIPE ( 113936 1293 ) ( 113936 233781 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 117968 1293 ) ( 117968 233781 ) ;
END SPECIALNETS

NETS 1 ;
    - crossing ( u_near Y ) ( u_far A ) + USE SIGNAL
      + ROUTED M3 ( 100008 119736 ) ( * 125000 ) VIA34
      NEW M4 ( 100008 125000 ) ( 130104 * ) VIA34
      NEW M3 ( 130104 125000 ) ( * 119736 ) ;
END NETS

END DESIGN
