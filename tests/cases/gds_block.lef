VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO gds_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN gds_block 0 0 ;
  SIZE 0.54 BY 0.27 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT 0.1 0.126 0.2 0.144 ;
    END
  END a
END gds_block

END LIBRARY
