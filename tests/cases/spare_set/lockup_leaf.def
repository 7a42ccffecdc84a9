# ============================================================================
# lockup_leaf.def : spare flop behind a lock-up latch on the capturing leaf
# ============================================================================
# One spare cluster whose flop takes its scan input from flop_a through
# lockup_0. Both latch and spare flop are on leaf_1 of core_clk, while
# flop_a launches on leaf_0. spare_set.py must refuse the latch and fail
# scan_chain on it with the derivative's settings.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frogfish ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 888 BY 177 STEP 54 270 ;
COMPONENTS 17 ;
    - spare_0_inv0 INVx2_ASAP7_75t_R + PLACED ( 20000 20250 ) N ;
    - spare_0_inv1 INVx2_ASAP7_75t_R + PLACED ( 20500 20250 ) N ;
    - spare_0_buf BUFx4_ASAP7_75t_R + PLACED ( 21000 20250 ) N ;
    - spare_0_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 21500 20250 ) N ;
    - spare_0_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 22000 20250 ) N ;
    - spare_0_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 22500 20250 ) N ;
    - spare_0_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 23000 20250 ) N ;
    - spare_0_aoi AOI22x1_ASAP7_75t_R + PLACED ( 20000 20520 ) FS ;
    - spare_0_oai OAI22x1_ASAP7_75t_R + PLACED ( 20700 20520 ) FS ;
    - spare_0_xor XOR2x2_ASAP7_75t_R + PLACED ( 21400 20520 ) FS ;
    - spare_0_flop SDFHx1_ASAP7_75t_R + PLACED ( 22200 20520 ) FS ;
    - spare_0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 23700 20520 ) FS ;
    - spare_0_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 24000 20520 ) FS ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 20000 22410 ) N ;
    - lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 22000 22410 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + PLACED ( 20000 24300 ) N ;
    - clkbuf_1 BUFx4_ASAP7_75t_L + PLACED ( 22000 24300 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 49958 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21000 49958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22000 49958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 23000 49958 ) N ;
    - fetch_ready + NET fetch_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
END PINS
NETS 11 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0 A ) ( clkbuf_1 A ) + USE CLOCK ;
    - leaf_0 ( clkbuf_0 Y ) ( flop_a CLK ) + USE CLOCK ;
    - leaf_1 ( clkbuf_1 Y ) ( lockup_0 CLK ) ( spare_0_flop CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( spare_0_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - fetch_ready ( PIN fetch_ready ) ( flop_a D ) + USE SIGNAL ;
    - flop_a_qn ( flop_a QN ) ( lockup_0 D ) + USE SIGNAL ;
    - lockup_0_q ( lockup_0 Q ) ( spare_0_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( spare_0_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tielo L ) ( spare_0_inv0 A ) ( spare_0_inv1 A ) ( spare_0_buf A )
      ( spare_0_nor0 A ) ( spare_0_nor0 B ) ( spare_0_nor1 A ) ( spare_0_nor1 B )
      ( spare_0_aoi A1 ) ( spare_0_aoi A2 ) ( spare_0_aoi B1 ) ( spare_0_aoi B2 )
      ( spare_0_xor A ) ( spare_0_xor B ) ( spare_0_flop D ) + USE SIGNAL ;
    - spare_0_high ( spare_0_tiehi H ) ( spare_0_nand0 A ) ( spare_0_nand0 B ) ( spare_0_nand1 A )
      ( spare_0_nand1 B ) ( spare_0_oai A1 ) ( spare_0_oai A2 ) ( spare_0_oai B1 ) ( spare_0_oai B2 ) + USE SIGNAL ;
END NETS
END DESIGN
