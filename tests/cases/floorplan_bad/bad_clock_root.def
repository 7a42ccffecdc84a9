# ============================================================================
# bad_clock_root.def : scan flops clocked through logic gates
# ============================================================================
# Three chains. Chain 0 has flop_b behind an AND2 whose A input is core_clk,
# chain 1 two flops behind a tree buffer and a clock gate on axi_clk, and
# chain 2 one flop behind an XOR2 on core_clk. Only chain 1 reaches its
# clock through clock cells, so check_floorplan.py must fail
# scan_clock_domains on chains 0 and 2.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frogfish ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1814 BY 366 STEP 54 270 ;
COMPONENTS 9 ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 50000 50220 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 52000 50220 ) N ;
    - u_gate AND2x2_ASAP7_75t_R + PLACED ( 54000 50220 ) N ;
    - u_icg ICGx1_ASAP7_75t_R + PLACED ( 50000 60210 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + PLACED ( 52000 60210 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 54000 60210 ) N ;
    - flop_d SDFHx1_ASAP7_75t_R + PLACED ( 56000 60210 ) N ;
    - u_xor XOR2x2_ASAP7_75t_R + PLACED ( 50000 70200 ) N ;
    - flop_e SDFHx1_ASAP7_75t_R + PLACED ( 52000 70200 ) N ;
END COMPONENTS
PINS 9 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 99958 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41000 99958 ) N ;
    - fetch_ready + NET fetch_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 99958 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61000 99958 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62000 99958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70000 99958 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 71000 99958 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 72000 99958 ) N ;
END PINS
NETS 16 ;
    - core_clk ( PIN core_clk ) ( flop_a CLK ) ( u_gate A ) ( u_xor A ) + USE CLOCK ;
    - fetch_ready ( PIN fetch_ready ) ( u_gate B ) ( u_xor B ) ( u_icg ENA ) + USE SIGNAL ;
    - gated_core_clk ( u_gate Y ) ( flop_b CLK ) + USE CLOCK ;
    - axi_clk ( PIN axi_clk ) ( u_icg CLK ) + USE CLOCK ;
    - gated_axi_clk ( u_icg GCLK ) ( clkbuf_0 A ) + USE CLOCK ;
    - axi_leaf ( clkbuf_0 Y ) ( flop_c CLK ) ( flop_d CLK ) + USE CLOCK ;
    - mixed_core_clk ( u_xor Y ) ( flop_e CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - flop_a_qn ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( flop_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_c SI ) + USE SIGNAL ;
    - flop_c_qn ( flop_c QN ) ( flop_d SI ) + USE SIGNAL ;
    - scan_out[1] ( flop_d QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_e SI ) + USE SIGNAL ;
    - scan_out[2] ( flop_e QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - unused_icg_se ( u_icg SE ) + USE SIGNAL ;
END NETS
END DESIGN
