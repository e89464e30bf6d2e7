VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO case_part
  FOREIGN case_part 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 8 ;
  PIN clk_a
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  0 1.000 0.096 1.024 ;
    END
  END clk_a
  PIN clk_b
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  0 2.000 0.096 2.024 ;
    END
  END clk_b
  PIN d_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.000 0.096 3.024 ;
    END
  END d_in
  PIN q_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.000 0.096 4.024 ;
    END
  END q_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  1 1 9 1.096 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  1 2 9 2.096 ;
    END
  END VSS
END case_part

END LIBRARY
