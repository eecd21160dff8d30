# Bad gated bank: chain 1's NAND2 takes its side input from the tie-high net, not from scan_en.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tl1_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20736 20736 ) ;

COMPONENTS 15 ;
    - scan_en_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - scan_en_inverter_0 INVx1_ASAP7_75t_R + PLACED ( 3888 1080 ) N ;
    - scan_en_inverter_1 INVx1_ASAP7_75t_R + PLACED ( 5616 1080 ) N ;
    - idle_gate NOR2xp33_ASAP7_75t_R + PLACED ( 7344 1080 ) N ;
    - chain0_first_q SDFHx1_ASAP7_75t_R + PLACED ( 9072 1080 ) N ;
    - chain0_last_q SDFHx1_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
    - chain1_first_q SDFHx1_ASAP7_75t_R + PLACED ( 12528 1080 ) N ;
    - chain1_last_q SDFHx1_ASAP7_75t_L + PLACED ( 14256 1080 ) N ;
    - spare_00_tielo TIELOx1_ASAP7_75t_L + PLACED ( 2160 3240 ) N ;
    - spare_00_ao22 AO22x2_ASAP7_75t_L + PLACED ( 3888 3240 ) N ;
    - scan_out_driver_0 BUFx2_ASAP7_75t_R + PLACED ( 5616 3240 ) N ;
    - spare_01_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 7344 3240 ) N ;
    - spare_01_nand2_0 NAND2x2_ASAP7_75t_L + PLACED ( 9072 3240 ) N ;
    - spare_01_inv_0 INVx2_ASAP7_75t_L + PLACED ( 10800 3240 ) N ;
    - scan_out_driver_1 BUFx2_ASAP7_75t_R + PLACED ( 12528 3240 ) N ;
END COMPONENTS

PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -18 -12 ) ( 18 12 ) + PLACED ( 18 2012 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -18 -12 ) ( 18 12 ) + PLACED ( 18 4012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -18 -12 ) ( 18 12 ) + PLACED ( 18 6012 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -18 -12 ) ( 18 12 ) + PLACED ( 18 8012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -18 -12 ) ( 18 12 ) + PLACED ( 18 10012 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -18 -12 ) ( 18 12 ) + PLACED ( 18 12012 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -18 -12 ) ( 18 12 ) + PLACED ( 18 14012 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -18 -12 ) ( 18 12 ) + PLACED ( 18 16012 ) N ;
    - idle + NET idle + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -18 -12 ) ( 18 12 ) + PLACED ( 18 18012 ) N ;
END PINS

NETS 21 ;
    - clk ( PIN clk ) ( chain0_first_q CLK ) ( chain0_last_q CLK ) ( chain1_first_q CLK ) ( chain1_last_q CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer A ) + USE SIGNAL ;
    - scan_en_0 ( scan_en_buffer Y ) ( scan_en_inverter_0 A ) ( chain0_first_q SE ) ( chain0_last_q SE ) ( spare_00_ao22 A2 ) + USE SIGNAL ;
    - scan_en_n ( scan_en_inverter_0 Y ) ( scan_en_inverter_1 A ) + USE SIGNAL ;
    - scan_en_1 ( scan_en_inverter_1 Y ) ( chain1_first_q SE ) ( chain1_last_q SE ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) ( idle_gate A ) + USE SIGNAL ;
    - fill_valid ( PIN fill_valid ) ( idle_gate B ) ( chain0_first_q D ) ( chain0_last_q D ) ( chain1_first_q D ) ( chain1_last_q D ) + USE SIGNAL ;
    - idle ( PIN idle ) ( idle_gate Y ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_first_q SI ) + USE SIGNAL ;
    - chain0_1 ( chain0_first_q QN ) ( chain0_last_q SI ) + USE SIGNAL ;
    - chain0_2 ( chain0_last_q QN ) ( spare_00_ao22 A1 ) + USE SIGNAL ;
    - spare_00_lo ( spare_00_tielo L ) ( spare_00_ao22 B1 ) ( spare_00_ao22 B2 ) + USE SIGNAL ;
    - eco_scan_out_0 ( spare_00_ao22 Y ) ( scan_out_driver_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_driver_0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_first_q SI ) + USE SIGNAL ;
    - chain1_1 ( chain1_first_q QN ) ( chain1_last_q SI ) + USE SIGNAL ;
    - chain1_2 ( chain1_last_q QN ) ( spare_01_nand2_0 A ) + USE SIGNAL ;
    - spare_01_hi ( spare_01_tiehi H ) ( spare_01_nand2_0 B ) + USE SIGNAL ;
    - eco_scan_nand_1 ( spare_01_nand2_0 Y ) ( spare_01_inv_0 A ) + USE SIGNAL ;
    - eco_scan_out_1 ( spare_01_inv_0 Y ) ( scan_out_driver_1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_driver_1 Y ) + USE SIGNAL ;
END NETS

END DESIGN
