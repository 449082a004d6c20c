VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN signal_met5 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

COMPONENTS 2 ;
    - register sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20000 48960 ) N ;
    - driver sky130_fd_sc_hd__buf_4 + PLACED ( 60000 48960 ) N ;
END COMPONENTS

PINS 1 ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 99850 50000 ) N ;
END PINS

NETS 2 ;
    - register_out ( register Q ) ( driver A ) + USE SIGNAL
      + ROUTED met2 ( 25000 50000 ) ( * 52000 )
      NEW met3 ( 25000 52000 ) ( 61000 * ) ;
    - data_out ( driver X ) ( PIN data_out ) + USE SIGNAL
      + ROUTED met5 ( 64000 50000 ) ( 99850 * ) ;
END NETS

END DESIGN
