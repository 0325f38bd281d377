VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kbd_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 2430 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_macro_a fakeram_256x128 + FIXED ( 10000 30000 ) N ;
    - u_flop_a DFFHQNx2_ASAP7_75t_R + PLACED ( 20000 2160 ) FS ;
    - u_flop_b SDFHx2_ASAP7_75t_R + PLACED ( 30000 2160 ) FS ;
    - u_gate_a ICGx2_ASAP7_75t_R + PLACED ( 40000 2160 ) FS ;
    - u_tie_a TIELOx1_ASAP7_75t_R + PLACED ( 50000 2160 ) FS ;
END COMPONENTS
PINS 4 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 119988 60000 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 60000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 119988 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 12 ) N ;
END PINS
NETS 5 ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ;
    - m_axis_tvalid ( PIN m_axis_tvalid ) ;
    - core_clk ( PIN core_clk ) ( u_flop_a CLK ) ( u_flop_b CLK ) ( u_gate_a CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_b SI ) ;
    - gate_test ( u_tie_a L ) ( u_gate_a SE ) ;
END NETS
END DESIGN
