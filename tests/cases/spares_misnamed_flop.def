VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_misnamed_flop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;

# spare_c001_ff_hclk is named for hclk but sits on the clk net.
COMPONENTS 7 ;
    - spare_c000_tie sky130_fd_sc_hd__conb_1 + PLACED ( 50000 50000 ) N ;
    - spare_c000_ff_clk sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 51380 50000 ) N ;
    - spare_c001_tie sky130_fd_sc_hd__conb_1 + PLACED ( 120000 120000 ) N ;
    - spare_c001_ff_clk sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 121380 120000 ) N ;
    - spare_c001_ff_hclk sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 132880 120000 ) N ;
    - u_core.state_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 70000 50000 ) N ;
    - u_ahb_regs.ctrl_q sky130_fd_sc_hd__dfrtp_1 + PLACED ( 120000 122720 ) FS ;
END COMPONENTS

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK ;
END PINS

NETS 2 ;
    - clk ( PIN clk ) ( spare_c000_ff_clk CLK ) ( spare_c001_ff_clk CLK ) ( spare_c001_ff_hclk CLK )
      ( u_core.state_q CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( u_ahb_regs.ctrl_q CLK ) + USE CLOCK ;
END NETS

END DESIGN
