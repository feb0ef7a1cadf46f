VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO voq_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 151.2 BY 76.68 ;
  PIN arr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 50.004 0.4 50.028 ;
    END
  END arr_valid
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 150.8 50.004 151.2 50.028 ;
    END
  END dec_valid
  OBS
    LAYER M1 ;
      RECT 0 0 151.2 76.68 ;
    LAYER M2 ;
      RECT 0 0 151.2 76.68 ;
    LAYER M3 ;
      RECT 0 0 151.2 76.68 ;
    LAYER M4 ;
      RECT 0.5 0 150.7 76.68 ;
    LAYER M5 ;
      RECT 0 0 151.2 76.68 ;
    LAYER M6 ;
      RECT 0 0 151.2 76.68 ;
  END
END voq_partition

END LIBRARY
