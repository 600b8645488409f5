# base revision: five pins on the west, east and south edges
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bfc_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 10.000 ;
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.016 0.192 2.040 ;
    END
  END in_data[0]
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.032 0.192 4.056 ;
    END
  END in_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.808 3.024 20.000 3.048 ;
    END
  END out_data[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.996 0.000 10.020 0.192 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.020 0.000 4.044 0.192 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2.000 0.000 4.000 10.000 ;
    END
  END VDD
  OBS
      LAYER M1 ;
        RECT 0 0 20.000 10.000 ;
  END
END bfc_top

END LIBRARY
