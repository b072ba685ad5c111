# Abstract of the thermal sensor, written from its stated figures (16 x 12 um, signal pins on M4
# along the north edge, supply pins on M5). Pin positions and strap widths are the project's own estimate.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN thermal_sensor 0 0 ;
  SIZE 16.000 BY 12.000 ;
  SYMMETRY X Y ;
  PIN threshold[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.660 11.952 0.804 11.976 ;
    END
  END threshold[0]
  PIN threshold[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.428 11.952 1.572 11.976 ;
    END
  END threshold[1]
  PIN threshold[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.196 11.952 2.340 11.976 ;
    END
  END threshold[2]
  PIN threshold[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.964 11.952 3.108 11.976 ;
    END
  END threshold[3]
  PIN threshold[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.732 11.952 3.876 11.976 ;
    END
  END threshold[4]
  PIN threshold[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.500 11.952 4.644 11.976 ;
    END
  END threshold[5]
  PIN threshold[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 5.268 11.952 5.412 11.976 ;
    END
  END threshold[6]
  PIN threshold[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 6.036 11.952 6.180 11.976 ;
    END
  END threshold[7]
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 6.804 11.952 6.948 11.976 ;
    END
  END enable
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 7.572 11.952 7.716 11.976 ;
    END
  END rst_n
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 8.340 11.952 8.484 11.976 ;
    END
  END clk
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.108 11.952 9.252 11.976 ;
    END
  END alarm
  PIN temperature[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.876 11.952 10.020 11.976 ;
    END
  END temperature[0]
  PIN temperature[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.644 11.952 10.788 11.976 ;
    END
  END temperature[1]
  PIN temperature[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.412 11.952 11.556 11.976 ;
    END
  END temperature[2]
  PIN temperature[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 12.180 11.952 12.324 11.976 ;
    END
  END temperature[3]
  PIN temperature[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 12.948 11.952 13.092 11.976 ;
    END
  END temperature[4]
  PIN temperature[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.716 11.952 13.860 11.976 ;
    END
  END temperature[5]
  PIN temperature[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 14.484 11.952 14.628 11.976 ;
    END
  END temperature[6]
  PIN temperature[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 15.252 11.952 15.396 11.976 ;
    END
  END temperature[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 1.728 0.300 2.232 11.400 ;
        RECT 9.744 0.300 10.248 11.400 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 5.712 0.300 6.216 11.400 ;
        RECT 13.728 0.300 14.232 11.400 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 16.000 12.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 16.000 12.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 16.000 11.400 ;
    LAYER M4 ;
      RECT 0.000 0.000 16.000 11.904 ;
    LAYER M5 ;
      RECT 0.000 0.000 1.656 11.400 ;
      RECT 2.304 0.000 5.640 11.400 ;
      RECT 6.288 0.000 9.672 11.400 ;
      RECT 10.320 0.000 13.656 11.400 ;
      RECT 14.304 0.000 16.000 11.400 ;
  END
END thermal_sensor

END LIBRARY
