VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_none ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;

COMPONENTS 2 ;
    - u_core.state_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 50000 50000 ) N ;
    - u_core.count_q sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 120000 50000 ) FS ;
END COMPONENTS

END DESIGN
