# ============================================================================
# bad_pin_side.def : partition floorplan with a stream pin on the spine side
# ============================================================================
# Four one-flop chains in their planned domains; rx_tdata[0] sits on the
# bottom edge, which the floorplan check must report.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbx_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 2430 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - chain0_flop SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - chain1_flop SDFHx1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - chain2_flop SDFHx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - chain3_flop SDFHx1_ASAP7_75t_R + PLACED ( 540 1350 ) FS ;
    - spare0 INVx1_ASAP7_75t_R + PLACED ( 1890 1620 ) N ;
    - spare1 INVx1_ASAP7_75t_R + PLACED ( 2052 1620 ) N ;
    - spare2 INVx1_ASAP7_75t_R + PLACED ( 2214 1620 ) N ;
    - spare3 INVx1_ASAP7_75t_R + PLACED ( 2376 1620 ) N ;
    - spare4 INVx1_ASAP7_75t_R + PLACED ( 2538 1620 ) N ;
END COMPONENTS
PINS 12 ;
    - port_clk + NET port_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 700 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1700 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1300 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1800 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1400 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1900 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1500 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2000 ) N ;
    - beat_valid + NET beat_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1500 42 ) N ;
    - rx_tdata[0] + NET rx_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2000 42 ) N ;
END PINS
NETS 12 ;
    - port_clk ( PIN port_clk ) ( chain0_flop CLK ) ( chain1_flop CLK ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( chain2_flop CLK ) ( chain3_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( chain0_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - scan_out[1] ( chain1_flop QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop SI ) + USE SIGNAL ;
    - scan_out[2] ( chain2_flop QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop SI ) + USE SIGNAL ;
    - scan_out[3] ( chain3_flop QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - rx_tdata[0] ( PIN rx_tdata[0] ) ( spare0 A ) + USE SIGNAL ;
    - beat_valid ( spare1 Y ) ( PIN beat_valid ) + USE SIGNAL ;
END NETS
END DESIGN
