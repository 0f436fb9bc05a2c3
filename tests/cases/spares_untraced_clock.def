VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_untraced_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;

# u_core.slow_q takes its clock from a flop that divides clk, which is not
# part of a clock tree.
COMPONENTS 4 ;
    - spare_c000_tie sky130_fd_sc_hd__conb_1 + PLACED ( 50000 50000 ) N ;
    - spare_c000_ff_clk sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 51380 50000 ) N ;
    - u_core.divide_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 70000 50000 ) N ;
    - u_core.slow_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 80000 50000 ) N ;
END COMPONENTS

PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS

NETS 2 ;
    - clk ( PIN clk ) ( spare_c000_ff_clk CLK ) ( u_core.divide_q CLK ) + USE CLOCK ;
    - u_core.slow_clk ( u_core.divide_q Q ) ( u_core.slow_q CLK ) ;
END NETS

END DESIGN
