VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  CLASS BLOCK ;
  FOREIGN block 0 0 ;
  ORIGIN 0 0 ;
  SIZE 24 BY 20 ;
  PIN a_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.084 0.1 4.108 ;
    END
  END a_in
  PIN b_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.988 0.1 4.012 ;
    END
  END b_in
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.8 12.988 9.9 13.012 ;
    END
  END clk
  PIN ticket
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.988 11.8 11.012 11.9 ;
    END
  END ticket
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.988 0 15.012 0.1 ;
    END
  END scan_en
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.988 0 16.012 0.1 ;
    END
  END ready
  PIN sum_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.084 0 16.108 0.1 ;
    END
  END sum_out[0]
  PIN sum_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 16.224 0 16.256 0.1 ;
    END
  END sum_out[1]
  PIN sum_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.276 0 16.3 0.1 ;
    END
  END sum_out[2]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 4.728 1 5.272 11 ;
        RECT 12.728 1 13.272 11 ;
    END
  END VDD
  OBS
    LAYER M4 ;
      RECT 0 0 24 12 ;
      RECT 0 12 10 20 ;
  END
END block

END LIBRARY
