# ------------------------------------------------------------------------------
# truncated.lef    Abstract cut off inside a pin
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
