VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN droop_sensor 0 0 ;
  SIZE 10.000 BY 6.000 ;
  SYMMETRY X Y ;
  PIN thr_droop[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.248 0.096 1.272 ;
    END
  END thr_droop[0]
  PIN thr_droop[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.440 0.096 1.464 ;
    END
  END thr_droop[1]
  PIN thr_droop[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.632 0.096 1.656 ;
    END
  END thr_droop[2]
  PIN thr_droop[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.824 0.096 1.848 ;
    END
  END thr_droop[3]
  PIN thr_droop[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.016 0.096 2.040 ;
    END
  END thr_droop[4]
  PIN thr_droop[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.208 0.096 2.232 ;
    END
  END thr_droop[5]
  PIN thr_droop[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.400 0.096 2.424 ;
    END
  END thr_droop[6]
  PIN thr_droop[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.592 0.096 2.616 ;
    END
  END thr_droop[7]
  PIN thr_temp[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.784 0.096 2.808 ;
    END
  END thr_temp[0]
  PIN thr_temp[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.976 0.096 3.000 ;
    END
  END thr_temp[1]
  PIN thr_temp[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.168 0.096 3.192 ;
    END
  END thr_temp[2]
  PIN thr_temp[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.360 0.096 3.384 ;
    END
  END thr_temp[3]
  PIN thr_temp[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.552 0.096 3.576 ;
    END
  END thr_temp[4]
  PIN thr_temp[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.744 0.096 3.768 ;
    END
  END thr_temp[5]
  PIN thr_temp[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.936 0.096 3.960 ;
    END
  END thr_temp[6]
  PIN thr_temp[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.128 0.096 4.152 ;
    END
  END thr_temp[7]
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.320 0.096 4.344 ;
    END
  END en
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.512 0.096 4.536 ;
    END
  END clk
  PIN alert
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.704 0.096 4.728 ;
    END
  END alert
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.600 1.200 9.800 1.320 ;
        RECT 0.600 3.120 9.800 3.240 ;
        RECT 0.600 5.040 9.800 5.160 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.600 0.240 9.800 0.360 ;
        RECT 0.600 2.160 9.800 2.280 ;
        RECT 0.600 4.080 9.800 4.200 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 10.000 6.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 10.000 6.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 10.000 6.000 ;
  END
END droop_sensor

END LIBRARY
