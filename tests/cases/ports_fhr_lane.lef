VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fhr_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  PIN rx_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 0.996 0.096 1.020 ;
    END
  END rx_clk
  PIN rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.004 0.096 2.028 ;
    END
  END rx_data[0]
  PIN rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.484 0.096 2.508 ;
    END
  END rx_data[1]
  PIN rx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.964 0.096 2.988 ;
    END
  END rx_data[2]
  PIN rx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.444 0.096 3.468 ;
    END
  END rx_data[3]
  PIN rx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.924 0.096 3.948 ;
    END
  END rx_data[4]
  PIN rx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.404 0.096 4.428 ;
    END
  END rx_data[5]
  PIN tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 6.036 0.096 6.060 ;
    END
  END tx_data[0]
END fhr_lane

END LIBRARY
