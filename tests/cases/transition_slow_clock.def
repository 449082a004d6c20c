VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN transition_slow_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

COMPONENTS 3 ;
    - clock_root sky130_fd_sc_hd__clkbuf_4 + PLACED ( 20000 48960 ) N ;
    - clock_leaf sky130_fd_sc_hd__clkbuf_4 + PLACED ( 40000 48960 ) N ;
    - register sky130_fd_sc_hd__dfxtp_1 + PLACED ( 60000 48960 ) N ;
END COMPONENTS

PINS 1 ;
    - chip_clk + NET chip_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 150 50000 ) N ;
END PINS

NETS 4 ;
    - chip_clk ( PIN chip_clk ) ( clock_root A ) + USE CLOCK ;
    - clock_feed ( clock_root X ) ( clock_leaf A ) + USE CLOCK ;
    - clock_leaf_net ( clock_leaf X ) ( register CLK ) + USE CLOCK ;
    - state ( register Q ) ( register D ) ;
END NETS

END DESIGN
