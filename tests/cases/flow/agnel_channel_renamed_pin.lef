VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO agnel_channel
  FOREIGN agnel_channel 0 0 ;
  CLASS BLOCK ;
  SIZE 1177.92 BY 858.06 ;
  PIN acc_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1177.12 621.92 1177.92 622.12 ;
    END
  END acc_ack
  PIN acc_address[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1177.12 527 1177.92 527.2 ;
    END
  END acc_address[0]
END agnel_channel

END LIBRARY
