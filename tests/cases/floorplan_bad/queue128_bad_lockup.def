# ============================================================================
# queue128_bad_lockup.def : lock-up latch on another leaf of the clock
# ============================================================================
# One chain of three scan flops on two leaves of core_clk. The link from
# flop_a on leaf_0 to flop_b on leaf_1 has lockup_0 on leaf_0, the
# launching leaf, which the scan rules pass. The link from flop_b to flop_c,
# both on leaf_1, has lockup_1 on leaf_0, so the chain ends at flop_b and
# the latch counts as a register outside scan. check_floorplan.py must fail
# scan_plain_flops and scan_coverage on it with the derivative's settings.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frogfish ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 186354 117720 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3411 BY 428 STEP 54 270 ;
COMPONENTS 7 ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + PLACED ( 90000 80190 ) N ;
    - clkbuf_1 BUFx4_ASAP7_75t_L + PLACED ( 100000 80190 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 90000 75060 ) N ;
    - lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 95000 75060 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 100000 75060 ) N ;
    - lockup_1 DLLx1_ASAP7_75t_R + PLACED ( 105000 75060 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 110000 75060 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 90000 117678 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 100000 117678 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110000 117678 ) N ;
END PINS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0 A ) ( clkbuf_1 A ) + USE CLOCK ;
    - leaf_0 ( clkbuf_0 Y ) ( flop_a CLK ) ( lockup_0 CLK ) ( lockup_1 CLK ) + USE CLOCK ;
    - leaf_1 ( clkbuf_1 Y ) ( flop_b CLK ) ( flop_c CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - flop_a_qn ( flop_a QN ) ( lockup_0 D ) + USE SIGNAL ;
    - lockup_0_q ( lockup_0 Q ) ( flop_b SI ) + USE SIGNAL ;
    - flop_b_qn ( flop_b QN ) ( lockup_1 D ) + USE SIGNAL ;
    - lockup_1_q ( lockup_1 Q ) ( flop_c SI ) + USE SIGNAL ;
    - scan_out[0] ( flop_c QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
