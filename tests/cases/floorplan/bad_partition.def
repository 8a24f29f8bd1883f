VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wfe_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 137 STEP 54 270 ;
COMPONENTS 5 ;
    - u_reorder0 fakeregfile_128x64 + FIXED ( 5022 3240 ) N ;
    - u_reorder1 fakeregfile_128x64 + FIXED ( 20034 3240 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 34992 5130 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 34992 5400 ) FS ;
    - u_near DFFHQNx1_ASAP7_75t_L + PLACED ( 13986 9990 ) FS ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 24012 39800 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 30012 39800 ) N ;
    - stat_up + NET stat_up + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 36016 39800 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 28012 200 ) N ;
    - scan_out[0] + NET chain_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 32044 200 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 40012 39800 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 44044 39800 ) N ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) ( u_near CLK ) + USE CLOCK ;
    - rsp_valid ( PIN rsp_valid ) ( u_flop1 D ) + USE SIGNAL
      + ROUTED M7 ( 30012 39800 ) ( 30012 5535 ) ;
    - stat_up ( PIN stat_up ) ( u_near QN ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SI ) + USE SIGNAL ;
    - chain_0 ( PIN scan_out[0] ) ( u_flop0 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
