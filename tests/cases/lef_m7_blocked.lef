VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO r2c
  FOREIGN r2c 0 0 ;
  CLASS BLOCK ;
  SIZE 24.3 BY 16.2 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.132 0 12.156 0.18 ;
    END
  END core_clk
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 24.12 8.196 24.3 8.22 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 1.08 2.0 23.22 2.4 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 24.3 16.2 ;
    LAYER M2 ;
      RECT 0 0 24.3 16.2 ;
    LAYER M3 ;
      RECT 0 0 24.3 16.2 ;
    LAYER M4 ;
      RECT 0 0 24.12 16.2 ;
    LAYER M5 ;
      RECT 0 0.2 24.3 16.2 ;
    LAYER M6 ;
      RECT 0 0 24.3 16.2 ;
    LAYER M7 ;
      RECT 0 0 24.3 16.2 ;
    LAYER M8 ;
      RECT 0 0 24.3 16.2 ;
    LAYER M9 ;
      RECT 0 2.5 24.3 16.2 ;
  END
END r2c

END LIBRARY
