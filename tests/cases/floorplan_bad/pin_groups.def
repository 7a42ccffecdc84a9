# ============================================================================
# pin_groups.def : north pins grouped by their first matching prefix
# ============================================================================
# axi_clk and axi_rst_n stand with the axi_ group, as a grouping by the
# first matching prefix of pin_plan would put them, and not after core_clk
# and core_rst_n, where their own longer prefixes put them. The pins that
# are placed are on the north edge on M5. check_floorplan.py must fail
# pins_north_order on it with the release's settings.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frogfish ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 182088 115560 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3332 BY 420 STEP 54 270 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 5 ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 115518 ) N ;
    - axi_rst_n + NET axi_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11000 115518 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12000 115518 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13000 115518 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14000 115518 ) N ;
END PINS
END DESIGN
