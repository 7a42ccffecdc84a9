# ============================================================================
# frogfish.lef : broken abstract for the bad views case
# ============================================================================
# fetch_entry[5] has no pin, VDD lies on M9 alone and VSS is missing.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO frogfish
  FOREIGN frogfish 0 0 ;
  CLASS BLOCK ;
  SIZE 60.000 BY 50.000 ;
  PIN axi_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.000 49.916 10.024 50.000 ;
    END
  END axi_clk
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.000 49.916 12.024 50.000 ;
    END
  END core_clk
  PIN fetch_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.000 49.916 14.024 50.000 ;
    END
  END fetch_valid
  PIN redirect_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.000 49.916 16.024 50.000 ;
    END
  END redirect_valid
  PIN fetch_entry[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.000 49.916 18.024 50.000 ;
    END
  END fetch_entry[0]
  PIN fetch_entry[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.000 49.916 20.024 50.000 ;
    END
  END fetch_entry[1]
  PIN fetch_entry[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.000 49.916 22.024 50.000 ;
    END
  END fetch_entry[2]
  PIN fetch_entry[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.000 49.916 24.024 50.000 ;
    END
  END fetch_entry[3]
  PIN fetch_entry[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.000 49.916 26.024 50.000 ;
    END
  END fetch_entry[4]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  10.000 1.000 11.600 49.000 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 60.000 50.000 ;
    LAYER M2 ;
     RECT  0 0 60.000 50.000 ;
  END
END frogfish

END LIBRARY
