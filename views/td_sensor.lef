VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO td_sensor
  CLASS BLOCK ;
  FOREIGN td_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 12.000 BY 12.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 1.152 11.700 1.176 12.000 ;
    END
  END clk
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.632 11.700 1.656 12.000 ;
    END
  END start
  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.112 11.700 2.136 12.000 ;
    END
  END valid
  PIN temp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.592 11.700 2.616 12.000 ;
    END
  END temp[0]
  PIN temp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.072 11.700 3.096 12.000 ;
    END
  END temp[1]
  PIN temp[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.552 11.700 3.576 12.000 ;
    END
  END temp[2]
  PIN temp[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.032 11.700 4.056 12.000 ;
    END
  END temp[3]
  PIN temp[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.512 11.700 4.536 12.000 ;
    END
  END temp[4]
  PIN temp[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.992 11.700 5.016 12.000 ;
    END
  END temp[5]
  PIN temp[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.472 11.700 5.496 12.000 ;
    END
  END temp[6]
  PIN temp[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.952 11.700 5.976 12.000 ;
    END
  END temp[7]
  PIN temp[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.432 11.700 6.456 12.000 ;
    END
  END temp[8]
  PIN temp[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.912 11.700 6.936 12.000 ;
    END
  END temp[9]
  PIN droop[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.392 11.700 7.416 12.000 ;
    END
  END droop[0]
  PIN droop[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.872 11.700 7.896 12.000 ;
    END
  END droop[1]
  PIN droop[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.352 11.700 8.376 12.000 ;
    END
  END droop[2]
  PIN droop[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.832 11.700 8.856 12.000 ;
    END
  END droop[3]
  PIN droop[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.312 11.700 9.336 12.000 ;
    END
  END droop[4]
  PIN droop[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.792 11.700 9.816 12.000 ;
    END
  END droop[5]
  PIN droop[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.272 11.700 10.296 12.000 ;
    END
  END droop[6]
  PIN droop[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.752 11.700 10.776 12.000 ;
    END
  END droop[7]
  PIN VDD_SNS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 3.216 0.400 3.760 11.300 ;
        RECT 8.336 0.400 8.880 11.300 ;
    END
  END VDD_SNS
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 0.656 0.400 1.200 11.300 ;
        RECT 5.776 0.400 6.320 11.300 ;
        RECT 10.896 0.400 11.440 11.300 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 12.000 12.000 ;
  END
END td_sensor

END LIBRARY
