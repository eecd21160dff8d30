# Bad top floorplan: u_bank1 is mirrored, the sensor is 5 um off the centre with a cell in its keep-out, and l2_req_valid is on the north edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tl1_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 241920 259200 ) ;

COMPONENTS 7 ;
    - u_bank0 tl1_bank + FIXED ( 1728 135552 ) FN ;
    - u_bank1 tl1_bank + FIXED ( 145152 135552 ) FN ;
    - u_bank2 tl1_bank + FIXED ( 1728 0 ) FN ;
    - u_bank3 tl1_bank + FIXED ( 145152 0 ) N ;
    - u_sensor tl1_sensor + FIXED ( 115776 119616 ) N ;
    - u_alarm SDFHx1_ASAP7_75t_L + PLACED ( 114048 117450 ) N ;
    - u_pass DFFHQNx1_ASAP7_75t_L + PLACED ( 104004 40230 ) N ;
END COMPONENTS

PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -18 ) ( 12 18 ) + PLACED ( 110016 259182 ) N ;
    - l2_req_valid + NET l2_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -18 ) ( 12 18 ) + PLACED ( 112032 259182 ) N ;
    - ret0_valid + NET ret0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -18 ) ( 9 18 ) + PLACED ( 110016 18 ) N ;
END PINS

NETS 3 ;
    - clk ( PIN clk ) ( u_alarm CLK ) ( u_pass CLK ) ( u_sensor clk ) + USE SIGNAL ;
    - l2_req_valid ( PIN l2_req_valid ) ( u_alarm QN ) + USE SIGNAL ;
    - ret0_valid ( PIN ret0_valid ) ( u_pass QN ) + USE SIGNAL ;
END NETS

END DESIGN
