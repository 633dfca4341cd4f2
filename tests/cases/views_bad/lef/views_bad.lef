VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# q sits on the north edge on Metal2, rst_n is missing, VDD is drawn on
# Metal5, Metal4 is open and TopMetal2 holds an obstruction.
MACRO views_bad
  CLASS BLOCK ;
  FOREIGN views_bad 0 0 ;
  SIZE 40 BY 40 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 9.98 0 10.18 0.72 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 20.06 0.72 20.26 ;
    END
  END d
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 19.9 39.28 20.1 40 ;
    END
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT 13.9 1 16.1 39 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 23.9 1 26.1 39 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 40 40 ;
    LAYER Metal2 ;
      RECT 0 0 40 40 ;
    LAYER Metal3 ;
      RECT 0 0 40 40 ;
    LAYER Metal5 ;
      RECT 0 0 40 40 ;
    LAYER TopMetal1 ;
      RECT 13.9 1 16.1 39 ;
    LAYER TopMetal2 ;
      RECT 0 0 40 40 ;
  END
END views_bad

END LIBRARY
