VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO itm_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 360.000 BY 88.000 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 359.916 44.052 360.000 44.076 ;
    END
  END scan_in[0]
END itm_slice
MACRO itm_distributor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 88.000 BY 388.000 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 194.052 0.084 194.076 ;
    END
  END scan_in[0]
END itm_distributor
END LIBRARY
