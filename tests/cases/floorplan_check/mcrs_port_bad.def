VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcrs_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 170000 80000 ) ;
ROW ROW_0 asap7sc7p5t 1080 30240 N DO 3108 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_ram_west fakeram7_256x34 + PLACED ( 2000 30000 ) N ;
    - u_ram_east fakeram7_256x34 + PLACED ( 159000 30000 ) N ;
    - u_near INVx1_ASAP7_75t_R + PLACED ( 11016 30240 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 80000 30240 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 85000 79988 ) N ;
    - dec_valid[0] + NET dec_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 12 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 90000 12 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 95000 12 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_flop CLK ) ( u_ram_west clk ) ( u_ram_east clk ) + USE SIGNAL ;
    - dec_valid[0] ( PIN dec_valid[0] ) ( u_flop D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_near A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_near Y ) + USE SIGNAL ;
END NETS
END DESIGN
