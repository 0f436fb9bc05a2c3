VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_wrong_domain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;

# u_core.count_q is on clk and stands beside c001, whose only flop is on
# hclk. The nearest clk spare flop is in c000, 222 um away.
COMPONENTS 10 ;
    - spare_c000_tie sky130_fd_sc_hd__conb_1 + PLACED ( 50000 50000 ) N ;
    - spare_c000_ff_clk sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 51380 50000 ) N ;
    - spare_c001_tie sky130_fd_sc_hd__conb_1 + PLACED ( 250000 150000 ) N ;
    - spare_c001_nand2_1_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 251380 150000 ) N ;
    - spare_c001_ff_hclk sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 252760 150000 ) N ;
    - u_core.state_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 80000 52720 ) FS ;
    - u_core.count_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 250000 152720 ) FS ;
    - u_ahb_regs.ctrl_q sky130_fd_sc_hd__dfrtp_1 + PLACED ( 270000 152720 ) FS ;
    - clkbuf_0_clk sky130_fd_sc_hd__clkbuf_1 + PLACED ( 10000 100000 ) N ;
    - clkbuf_1_0__f_clk sky130_fd_sc_hd__clkbuf_1 + PLACED ( 200000 152720 ) FS ;
END COMPONENTS

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK ;
END PINS

NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( spare_c000_ff_clk CLK ) ( u_core.state_q CLK )
      ( clkbuf_1_0__f_clk A ) + USE CLOCK ;
    - clknet_1_0__f_clk ( clkbuf_1_0__f_clk X ) ( u_core.count_q CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( spare_c001_ff_hclk CLK ) ( u_ahb_regs.ctrl_q CLK ) + USE CLOCK ;
END NETS

END DESIGN
