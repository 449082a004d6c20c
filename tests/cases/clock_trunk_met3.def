VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_trunk_met3 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER li1 WIDTH 170
      + LAYER met1 WIDTH 140 SPACING 140
      + LAYER met2 WIDTH 140 SPACING 140
      + LAYER met3 WIDTH 300 SPACING 300
      + LAYER met4 WIDTH 600 SPACING 600
      + LAYER met5 WIDTH 3200 SPACING 3200 ;
END NONDEFAULTRULES

COMPONENTS 3 ;
    - clock_root sky130_fd_sc_hd__clkbuf_16 + PLACED ( 2000 48960 ) N ;
    - clock_leaf sky130_fd_sc_hd__clkbuf_8 + PLACED ( 80000 89760 ) N ;
    - register sky130_fd_sc_hd__dfxtp_1 + PLACED ( 80000 21760 ) N ;
END COMPONENTS

PINS 1 ;
    - chip_clk + NET chip_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 150 50000 ) N ;
END PINS

NETS 3 ;
    - chip_clk ( PIN chip_clk ) ( clock_root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met3 TAPER ( 150 50000 ) ( 3000 * ) ;
    - clock_feed ( clock_root X ) ( clock_leaf A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met3 TAPER ( 10000 50000 ) ( 60000 * )
      NEW met4 TAPER ( 60000 50000 ) ( * 89000 ) ;
    - clock_leaf_net ( clock_leaf X ) ( register CLK ) + USE CLOCK ;
END NETS

END DESIGN
