# Abstract with rst_n inside the outline, off every die edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tdi
  FOREIGN tdi 0 0 ;
  CLASS BLOCK ;
  SIZE 1939.68 BY 1387.26 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  969.98 0 970.18 0.72 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1009.82 40.00 1010.02 40.72 ;
    END
  END rst_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  69.56 18.68 73.56 1368.99 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1939.68 1368.99 ;
  END
END tdi
END LIBRARY
