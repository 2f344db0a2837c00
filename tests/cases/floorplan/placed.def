VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 40500 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 37800 FS DO 520 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 632 STEP 64 LAYER M6 ;
COMPONENTS 6 ;
    - u_sram fakeregfile_128x64 + FIXED ( 19872 4320 ) N ;
    - chain0_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - chain0_b SDFHx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - ring_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 34560 ) N ;
    - read_driver BUFx2_ASAP7_75t_R + PLACED ( 12960 8640 ) N ;
    - tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -15120 -144 ) ( 15120 144 )
        + FIXED ( 15120 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -15120 -144 ) ( 15120 144 )
        + FIXED ( 15120 10384 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5040 42 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 38016 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6480 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7920 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9360 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10800 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M6 288 + SHAPE STRIPE ( 0 10000 ) ( 30240 10000 ) ;
    - VSS ( * VSS )
      + ROUTED M6 288 + SHAPE STRIPE ( 0 10384 ) ( 30240 10384 ) ;
END SPECIALNETS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( chain0_a CLK ) ( chain0_b CLK ) ( u_sram rclk ) ( u_sram wclk ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( ring_a CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_a SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( ring_a SI ) + USE SIGNAL ;
    - first_out ( chain0_a QN ) ( chain0_b SI ) ( read_driver A ) + USE SIGNAL ;
    - read_address ( read_driver Y ) ( u_sram raddr_in[0] ) + USE SIGNAL ;
    - read_back ( u_sram rdata_out[0] ) ( chain0_a D ) ( chain0_b D ) + USE SIGNAL ;
    - scan_out[0] ( chain0_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( ring_a QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
