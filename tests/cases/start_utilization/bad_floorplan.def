# ============================================================================
# bad_floorplan.def : a core that the netlist fills to 30%
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frogfish ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 28512 31860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 488 BY 110 STEP 54 270 ;
COMPONENTS 5 ;
    - input_buffer BUFx4_ASAP7_75t_R ;
    - valid_flop SDFHx1_ASAP7_75t_R ;
    - valid_inverter INVx2_ASAP7_75t_R ;
    - u_target_queue.g_thread\[0\].u_low.u_macro fakeregfile_64x64 + FIXED ( 1080 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 10800 1080 ) N ;
END COMPONENTS
END DESIGN
