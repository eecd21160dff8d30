# Bad bank floorplan: both data SRAMs face west, req_ready sits on the east edge on M5, and one flop has no scan twin.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tl1_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 95040 123648 ) ;

COMPONENTS 8 ;
    - u_data0 fakeram_256x128 + FIXED ( 78320 0 ) N ;
    - u_data1 fakeram_256x128 + FIXED ( 41600 0 ) N ;
    - u_tag0 fakeram7_64x28 + FIXED ( 80410 84000 ) N ;
    - u_tag1 fakeram7_64x28 + FIXED ( 43690 84000 ) FN ;
    - u_victim0 fakeram7_128x64 + FIXED ( 78320 101760 ) N ;
    - u_victim1 fakeram7_128x64 + FIXED ( 41600 101760 ) FN ;
    - u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 10044 10260 ) N ;
    - u_flop1 DFFHQNx1_ASAP7_75t_L + PLACED ( 10044 20250 ) N ;
END COMPONENTS

PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -18 -12 ) ( 18 12 ) + PLACED ( 18 50012 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -18 -16 ) ( 18 16 ) + PLACED ( 18 50016 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -18 -12 ) ( 18 12 ) + PLACED ( 18 60012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -18 -12 ) ( 18 12 ) + PLACED ( 18 70012 ) N ;
    - req_ready + NET req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -18 ) ( 12 18 ) + PLACED ( 95028 80000 ) N ;
END PINS

NETS 5 ;
    - clk ( PIN clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_flop0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop0 QN ) + USE SIGNAL ;
    - req_ready ( PIN req_ready ) ( u_flop1 QN ) + USE SIGNAL ;
END NETS

END DESIGN
