# ------------------------------------------------------------------------------
# pin_in_keepout.lef    Pin inside the keep-out
# ------------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO keepout_case
  FOREIGN keepout_case 0 0 ;
  CLASS BLOCK ;
  SIZE 60 BY 20 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT  0 10 0.5 10.1 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT  55 19.9 55.5 20 ;
    END
  END b
  OBS
    LAYER OVERLAP ;
     POLYGON 0 0 60 0 60 12 50 12 50 20 0 20 ;
    LAYER M1 ;
     RECT 0 0 60 12 ;
     RECT 0 12 50 20 ;
    LAYER V1 ;
     RECT 0 0 60 12 ;
     RECT 0 12 50 20 ;
    LAYER M2 ;
     RECT 0 0 60 12 ;
     RECT 0 12 50 20 ;
  END
END keepout_case

END LIBRARY
