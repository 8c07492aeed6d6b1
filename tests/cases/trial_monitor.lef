VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO trial_monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN trial_monitor 0 0 ;
  SIZE 160 BY 160 ;
  SYMMETRY X Y ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 17.84 71.53 27.84 79.53 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
        RECT 130 146.53 140 154.53 ;
    END
  END VSS
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1 ;
    PORT
      LAYER Metal2 ;
        RECT 59.74 150 59.94 151 ;
    END
  END enable
  PIN reset_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1 ;
    PORT
      LAYER Metal2 ;
        RECT 69.34 150 69.54 151 ;
    END
  END reset_n
  PIN select[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1 ;
    PORT
      LAYER Metal2 ;
        RECT 78.94 150 79.14 151 ;
    END
  END select[0]
  PIN select[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1 ;
    PORT
      LAYER Metal2 ;
        RECT 88.54 150 88.74 151 ;
    END
  END select[1]
  PIN select[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1 ;
    PORT
      LAYER Metal2 ;
        RECT 98.14 150 98.34 151 ;
    END
  END select[2]
  PIN count
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 107.74 150 107.94 151 ;
    END
  END count
  OBS
    LAYER Metal1 ;
      RECT 30 10 150 140 ;
  END
END trial_monitor

END LIBRARY
