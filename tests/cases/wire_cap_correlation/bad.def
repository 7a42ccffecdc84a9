# ============================================================================
# bad.def : six signal layers, M3 extracted 20% under the layer table
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frogfish ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
NETS 13 ;
    - n_m2_10 ( u_drv0 Y ) ( u_load0 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 11000 * )
      NEW M2 ( 1000 1000 ) VIA23
      NEW M1 ( 1000 1000 ) VIA12 ;
    - n_m2_25 ( u_drv1 Y ) ( u_load1 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 3000 ) ( 26000 * )
      NEW M2 ( 1000 3000 ) VIA23
      NEW M1 ( 1000 3000 ) VIA12 ;
    - n_m3_10 ( u_drv2 Y ) ( u_load2 A ) + USE SIGNAL
      + ROUTED M3 ( 1000 5000 ) ( 11000 * )
      NEW M3 ( 1000 5000 ) VIA34
      NEW M1 ( 1000 5000 ) VIA12 ;
    - n_m3_25 ( u_drv3 Y ) ( u_load3 A ) + USE SIGNAL
      + ROUTED M3 ( 1000 7000 ) ( 26000 * )
      NEW M3 ( 1000 7000 ) VIA34
      NEW M1 ( 1000 7000 ) VIA12 ;
    - n_m4_10 ( u_drv4 Y ) ( u_load4 A ) + USE SIGNAL
      + ROUTED M4 ( 1000 9000 ) ( 11000 * )
      NEW M4 ( 1000 9000 ) VIA45
      NEW M1 ( 1000 9000 ) VIA12 ;
    - n_m4_25 ( u_drv5 Y ) ( u_load5 A ) + USE SIGNAL
      + ROUTED M4 ( 1000 11000 ) ( 26000 * )
      NEW M4 ( 1000 11000 ) VIA45
      NEW M1 ( 1000 11000 ) VIA12 ;
    - n_m5_10 ( u_drv6 Y ) ( u_load6 A ) + USE SIGNAL
      + ROUTED M5 ( 1000 13000 ) ( 11000 * )
      NEW M5 ( 1000 13000 ) VIA56
      NEW M1 ( 1000 13000 ) VIA12 ;
    - n_m5_25 ( u_drv7 Y ) ( u_load7 A ) + USE SIGNAL
      + ROUTED M5 ( 1000 15000 ) ( 26000 * )
      NEW M5 ( 1000 15000 ) VIA56
      NEW M1 ( 1000 15000 ) VIA12 ;
    - n_m6_10 ( u_drv8 Y ) ( u_load8 A ) + USE SIGNAL
      + ROUTED M6 ( 1000 17000 ) ( 11000 * )
      NEW M6 ( 1000 17000 ) VIA67
      NEW M1 ( 1000 17000 ) VIA12 ;
    - n_m6_25 ( u_drv9 Y ) ( u_load9 A ) + USE SIGNAL
      + ROUTED M6 ( 1000 19000 ) ( 26000 * )
      NEW M6 ( 1000 19000 ) VIA67
      NEW M1 ( 1000 19000 ) VIA12 ;
    - n_m7_10 ( u_drv10 Y ) ( u_load10 A ) + USE SIGNAL
      + ROUTED M7 ( 1000 21000 ) ( 11000 * )
      NEW M7 ( 1000 21000 ) VIA78
      NEW M1 ( 1000 21000 ) VIA12 ;
    - n_m7_25 ( u_drv11 Y ) ( u_load11 A ) + USE SIGNAL
      + ROUTED M7 ( 1000 23000 ) ( 26000 * )
      NEW M7 ( 1000 23000 ) VIA78
      NEW M1 ( 1000 23000 ) VIA12 ;
    - clk_root ( u_drv12 Y ) ( u_load12 A ) + USE CLOCK
      + ROUTED M5 ( 1000 25000 ) ( 41000 * )
      NEW M5 ( 1000 25000 ) VIA56
      NEW M1 ( 1000 25000 ) VIA12 ;
END NETS
END DESIGN
