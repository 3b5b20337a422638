# eoc_top abstract written without obstructions, so nothing sets the monitor
# keep-out apart from the rest of the die
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO eoc_top
  FOREIGN eoc_top 0 0 ;
  CLASS BLOCK ;
  SIZE 5962.08 BY 1988.28 ;
  PIN clk_ro
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2513.78 0 2513.98 0.72 ;
    END
  END clk_ro
END eoc_top
END LIBRARY
