VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO aquifer_dgr
  FOREIGN aquifer_dgr 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN cfg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.988 79.76 50.012 80 ;
    END
  END cfg_req
  PIN pred_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  99.76 59.988 100 60.012 ;
    END
  END pred_valid
  PIN vis_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.988 0.24 60.012 ;
    END
  END vis_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  0 69.94 100 70.06 ;
      LAYER M9 ;
        RECT  69.8 0 70.2 80 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  0 74.94 100 75.06 ;
      LAYER M9 ;
        RECT  79.8 0 80.2 80 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 -0.04 100 80 ;
    LAYER M1 ;
     RECT  0 -0.04 100 80 ;
    LAYER M2 ;
     RECT  0 -0.04 100 80 ;
    LAYER M3 ;
     RECT  0 -0.04 100 80 ;
    LAYER M4 ;
     RECT  0 -0.04 100 80 ;
    LAYER M5 ;
     RECT  0 -0.04 100 80 ;
    LAYER M6 ;
     RECT  0 -0.04 100 80 ;
    LAYER M7 ;
     RECT  0 -0.04 100 80 ;
    LAYER M8 ;
     RECT  0 -0.04 100 80 ;
    LAYER M9 ;
     RECT  0 -0.04 100 80 ;
  END
END aquifer_dgr
END LIBRARY
