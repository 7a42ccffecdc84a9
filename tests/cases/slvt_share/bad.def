# ============================================================================
# bad.def : eight logic cells, half of them SLVT
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frogfish ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 14 ;
    - u_and0 AND2x2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_and1 AND2x2_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - u_inv0 INVx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_buf0 BUFx4_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - u_buf1 BUFx4_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 2700 1350 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1620 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1890 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4320 1080 ) N ;
    - fill_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4320 1350 ) FS ;
    - fill_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4320 1620 ) N ;
    - fill_3 DECAPx1_ASAP7_75t_SL + SOURCE DIST + PLACED ( 4320 1890 ) FS ;
END COMPONENTS
END DESIGN
