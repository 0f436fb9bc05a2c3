VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_far_register ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 800000 400000 ) ;

COMPONENTS 4 ;
    - spare_c000_tie sky130_fd_sc_hd__conb_1 + PLACED ( 200000 200000 ) N ;
    - spare_c000_ff_clk sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 202760 200000 ) N ;
    - u_core.near_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 300000 200000 ) N ;
    - u_core.far_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 500460 200000 ) N ;
END COMPONENTS

PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS

NETS 1 ;
    - clk ( PIN clk ) ( spare_c000_ff_clk CLK ) ( u_core.near_q CLK ) ( u_core.far_q CLK ) + USE CLOCK ;
END NETS

END DESIGN
