# ============================================================================
# bad.def : placed layout that breaks the floorplan rules
# ============================================================================
# A square die, a BTB macro turned R90 with no halo 4.9 um from the west
# edge, two south pins out of order, a clock pin on the south edge on M9,
# a scan flop on no chain and a plain flop that is no reset synchronizer.
# check_floorplan.py must fail on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frogfish ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1814 BY 366 STEP 54 270 ;
COMPONENTS 4 ;
    - u_btb.g_way\[0\].u_way.u_macro fakeram_256x64 + FIXED ( 6000 30000 ) W ;
    - u_target_queue.g_thread\[0\].u_low.u_macro fakeregfile_64x64 + FIXED ( 60000 1080 ) FN + HALO 2000 2000 2000 2000 ;
    - u_fetch_port.valid_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
    - u_fetch_port.ready_q DFFHQNx1_ASAP7_75t_R + PLACED ( 52000 50000 ) N ;
END COMPONENTS
PINS 3 ;
    - fetch_valid + NET fetch_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 50000 40 ) N ;
    - fetch_ready + NET fetch_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 10000 40 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 0 ) ( 12 84 )
        + PLACED ( 30000 40 ) N ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( u_fetch_port.valid_q CLK ) + USE CLOCK ;
    - fetch_valid ( PIN fetch_valid ) ( u_fetch_port.valid_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
