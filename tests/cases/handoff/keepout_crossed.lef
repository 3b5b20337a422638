# eoc_top abstract whose Metal3 obstruction still covers the monitor keep-out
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
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  3432.2 747.92 5957.28 755.92 ;
    END
  END VDD
  OBS
    LAYER Metal2 ;
     RECT  0 0 2533.88 1988.28 ;
     RECT  3428.2 0 5962.08 1988.28 ;
     RECT  2533.88 795.315 3428.2 1988.28 ;
    LAYER Metal3 ;
     RECT  0 0 5962.08 1988.28 ;
    LAYER TopMetal2 ;
     RECT  0 0 2533.88 1988.28 ;
     RECT  3428.2 0 5962.08 1988.28 ;
     RECT  2533.88 795.315 3428.2 1988.28 ;
  END
END eoc_top
END LIBRARY
