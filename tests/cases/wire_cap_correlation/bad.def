# ============================================================================
# bad.def : six signal layers, M3 extracted 20% under the layer table
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frogfish ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
VIAS 7 ;
    - via12_case + RECT M1 ( -20 -20 ) ( 20 20 ) + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -20 -20 ) ( 20 20 ) ;
    - via23_case + RECT M2 ( -20 -20 ) ( 20 20 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT M3 ( -20 -20 ) ( 20 20 ) ;
    - via34_case + RECT M3 ( -20 -20 ) ( 20 20 ) + RECT V3 ( -9 -9 ) ( 9 9 ) + RECT M4 ( -20 -20 ) ( 20 20 ) ;
    - via45_case + RECT M4 ( -20 -20 ) ( 20 20 ) + RECT V4 ( -9 -9 ) ( 9 9 ) + RECT M5 ( -20 -20 ) ( 20 20 ) ;
    - via56_case + RECT M5 ( -20 -20 ) ( 20 20 ) + RECT V5 ( -9 -9 ) ( 9 9 ) + RECT M6 ( -20 -20 ) ( 20 20 ) ;
    - via67_case + RECT M6 ( -20 -20 ) ( 20 20 ) + RECT V6 ( -9 -9 ) ( 9 9 ) + RECT M7 ( -20 -20 ) ( 20 20 ) ;
    - via78_case + RECT M7 ( -20 -20 ) ( 20 20 ) + RECT V7 ( -9 -9 ) ( 9 9 ) + RECT M8 ( -20 -20 ) ( 20 20 ) ;
END VIAS
NETS 13 ;
    - n_m2_10 ( u_drv0 Y ) ( u_load0 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 11000 * )
      NEW M2 ( 1000 1000 ) via23_case
      NEW M1 ( 1000 1000 ) via12_case ;
    - n_m2_25 ( u_drv1 Y ) ( u_load1 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 3000 ) ( 26000 * )
      NEW M2 ( 1000 3000 ) via23_case
      NEW M1 ( 1000 3000 ) via12_case ;
    - n_m3_10 ( u_drv2 Y ) ( u_load2 A ) + USE SIGNAL
      + ROUTED M3 ( 1000 5000 ) ( 11000 * )
      NEW M3 ( 1000 5000 ) via34_case
      NEW M1 ( 1000 5000 ) via12_case ;
    - n_m3_25 ( u_drv3 Y ) ( u_load3 A ) + USE SIGNAL
      + ROUTED M3 ( 1000 7000 ) ( 26000 * )
      NEW M3 ( 1000 7000 ) via34_case
      NEW M1 ( 1000 7000 ) via12_case ;
    - n_m4_10 ( u_drv4 Y ) ( u_load4 A ) + USE SIGNAL
      + ROUTED M4 ( 1000 9000 ) ( 11000 * )
      NEW M4 ( 1000 9000 ) via45_case
      NEW M1 ( 1000 9000 ) via12_case ;
    - n_m4_25 ( u_drv5 Y ) ( u_load5 A ) + USE SIGNAL
      + ROUTED M4 ( 1000 11000 ) ( 26000 * )
      NEW M4 ( 1000 11000 ) via45_case
      NEW M1 ( 1000 11000 ) via12_case ;
    - n_m5_10 ( u_drv6 Y ) ( u_load6 A ) + USE SIGNAL
      + ROUTED M5 ( 1000 13000 ) ( 11000 * )
      NEW M5 ( 1000 13000 ) via56_case
      NEW M1 ( 1000 13000 ) via12_case ;
    - n_m5_25 ( u_drv7 Y ) ( u_load7 A ) + USE SIGNAL
      + ROUTED M5 ( 1000 15000 ) ( 26000 * )
      NEW M5 ( 1000 15000 ) via56_case
      NEW M1 ( 1000 15000 ) via12_case ;
    - n_m6_10 ( u_drv8 Y ) ( u_load8 A ) + USE SIGNAL
      + ROUTED M6 ( 1000 17000 ) ( 11000 * )
      NEW M6 ( 1000 17000 ) via67_case
      NEW M1 ( 1000 17000 ) via12_case ;
    - n_m6_25 ( u_drv9 Y ) ( u_load9 A ) + USE SIGNAL
      + ROUTED M6 ( 1000 19000 ) ( 26000 * )
      NEW M6 ( 1000 19000 ) via67_case
      NEW M1 ( 1000 19000 ) via12_case ;
    - n_m7_10 ( u_drv10 Y ) ( u_load10 A ) + USE SIGNAL
      + ROUTED M7 ( 1000 21000 ) ( 11000 * )
      NEW M7 ( 1000 21000 ) via78_case
      NEW M1 ( 1000 21000 ) via12_case ;
    - n_m7_25 ( u_drv11 Y ) ( u_load11 A ) + USE SIGNAL
      + ROUTED M7 ( 1000 23000 ) ( 26000 * )
      NEW M7 ( 1000 23000 ) via78_case
      NEW M1 ( 1000 23000 ) via12_case ;
    - clk_root ( u_drv12 Y ) ( u_load12 A ) + USE CLOCK
      + ROUTED M5 ( 1000 25000 ) ( 41000 * )
      NEW M5 ( 1000 25000 ) via56_case
      NEW M1 ( 1000 25000 ) via12_case ;
END NETS
END DESIGN
