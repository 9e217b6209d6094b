# Snowstorm-CHE floorplan with a rotated bank, an ingress pin on the north edge, open seams, a plain flop and a
# scan chain that ends on a register without reset and drives scan_out with no gate
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN snowstorm_che ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 408240 102060 ) ;
ROW ROW_0 asap7sc7p5t 4320 1080 FS DO 7400 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 4320 100710 N DO 7400 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - bank0 fakeram_256x64 + FIXED ( 4320 30240 ) FN ;
    - bank1 fakeram_256x64 + FIXED ( 36072 30240 ) N ;
    - bank2 fakeram_256x64 + FIXED ( 52792 30240 ) FN ;
    - bank3 fakeram_256x64 + FIXED ( 84564 42880 ) W ;
    - bank4 fakeram_256x64 + FIXED ( 306936 30240 ) FN ;
    - bank5 fakeram_256x64 + FIXED ( 338708 30240 ) N ;
    - bank6 fakeram_256x64 + FIXED ( 355428 30240 ) FN ;
    - bank7 fakeram_256x64 + FIXED ( 387200 30240 ) N ;
    - ingress_beat DFFHQNx1_ASAP7_75t_L + PLACED ( 200000 5400 ) N ;
    - chain_end SDFHx1_ASAP7_75t_L + PLACED ( 10000 5400 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 10008 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 10104 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 204120 102060 ) N ;
    - s_axis_tdata[1] + NET s_axis_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 204216 0 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 204312 102060 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 10200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 10296 ) N ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( ingress_beat CLK ) ( chain_end CLK ) ;
    - scan_en ( PIN scan_en ) ( chain_end SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_end SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_end QN ) ;
    - s_axis_tdata[0] ( PIN s_axis_tdata[0] ) ( ingress_beat D ) ;
    - s_axis_tdata[1] ( PIN s_axis_tdata[1] ) ;
    - m_axis_tdata[0] ( PIN m_axis_tdata[0] ) ;
END NETS
END DESIGN
