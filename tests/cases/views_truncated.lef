# Truncated abstract of prx
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO prx
  FOREIGN prx 0 0 ;
  CLASS BLOCK ;
  SIZE 210.06 BY 210.06 ;
  PIN gclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.53 108.624 104.93 108.648 ;
    END
  END gclk
  PIN grst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  104.53 109.824 104.93 109.856 ;
    END
  END grst_n
  PIN ras0_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  38.336 0 38.368 0.4 ;
    END
  END ras0_credit
  PIN ras0_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.288 0 42.312 0.4 ;
    END
  END ras0_data[0]
  PIN ras0_data[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.192 0 54.216 0.4 ;
    END
  END ras0_data[100]
  PIN ras0_data[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  54.336 0 54.368 0.4 ;
    END
  END ras0_data[101]
  PIN ras0_data[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.432 0 54.456 0.4 ;
    END
  END ras0_data[102]
  PIN ras0_data[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  54.592 0 54.624 0.4 ;
    END
  END ras0_data[103]
  PIN ras0_data[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.672 0 54.696 0.4 ;
    END
  END ras0_data[104]
  PIN ras0_data[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  54.784 0 54.816 0.4 ;
    END
  END ras0_data[105]
  PIN ras0_data[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.912 0 54.936 0.4 ;
    END
  END ras0_data[106]
  PIN ras0_data[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  55.04 0 55.072 0.4 ;
    END
  END ras0_data[107]
  PIN ras0_data[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.152 0 55.176 0.4 ;
    END
  END ras0_data[108]
  PIN ras0_data[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  55.296 0 55.328 0.4 ;
    END
  END ras0_data[109]
  PIN ras0_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.44 0 43.464 0.4 ;
    END
  END ras0_data[10]
  PIN ras0_data[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
