VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN daruma_ris ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3270000 1635000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 7070 BY 1 STEP 460 0 ;
PINS 4 ;
    - chip_clk + NET chip_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + PLACED ( 300 817500 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + PLACED ( 3269700 900000 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + PLACED ( 3269700 817500 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1635000 1634700 ) N ;
END PINS
NETS 4 ;
    - chip_clk ( PIN chip_clk ) + USE CLOCK ;
    - in_valid ( PIN in_valid ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) + USE SIGNAL ;
    - hclk ( PIN hclk ) + USE CLOCK ;
END NETS
END DESIGN
