VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO daruma_ris
  CLASS BLOCK ;
  SIZE 3400 BY 1700 ;
  PIN chip_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 571.39 0.8 571.69 ;
    END
  END chip_clk
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3399.2 1175.23 3400 1175.53 ;
    END
  END in_valid
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3399.2 685.63 3400 685.93 ;
    END
  END out_valid
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1149.7 1699.515 1149.84 1700 ;
    END
  END hclk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  22.7 0 22.84 0.485 ;
    END
  END scan_in[0]
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  10.12 112.08 3389.74 113.68 ;
    END
  END VPWR
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  10.12 61.08 3389.74 62.68 ;
    END
  END VGND
  OBS
    LAYER li1 ;
     RECT  0 0 3400 1700 ;
    LAYER met1 ;
     RECT  0 0 3400 1700 ;
    LAYER met2 ;
     RECT  0 0 3400 1700 ;
    LAYER met3 ;
     RECT  0 0 3400 1700 ;
    LAYER met4 ;
     RECT  0 0 3400 1700 ;
    LAYER met5 ;
     RECT  0 0 3400 59.48 ;
     RECT  0 64.28 3400 110.48 ;
     RECT  0 115.28 3400 1700 ;
  END
END daruma_ris

END LIBRARY
