VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_few_hclk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;

COMPONENTS 17 ;
    - spare_c000_tie sky130_fd_sc_hd__conb_1 + PLACED ( 50000 50000 ) N ;
    - spare_c000_nand2_1_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 51380 50000 ) N ;
    - spare_c000_ff_clk sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 52760 50000 ) N ;
    - spare_c001_tie sky130_fd_sc_hd__conb_1 + PLACED ( 250000 50000 ) FS ;
    - spare_c001_nand2_1_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 251380 50000 ) FS ;
    - spare_c001_ff_clk sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 252760 50000 ) FS ;
    - spare_c001_ff_hclk sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 264260 50000 ) FS ;
    - spare_c001_extra0_tie sky130_fd_sc_hd__conb_1 + PLACED ( 250000 110000 ) N ;
    - spare_c001_extra0_ff_hclk sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 251380 110000 ) N ;
    - spare_c001_extra1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 250000 112720 ) FS ;
    - spare_c001_extra1_ff_hclk sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 251380 112720 ) FS ;
    - spare_c002_tie sky130_fd_sc_hd__conb_1 + PLACED ( 380000 280000 ) N ;
# a statement over two lines
    - spare_c002_ff_hclk sky130_fd_sc_hd__sdfrtp_1 + SOURCE TIMING
      + PLACED ( 381380 280000 ) N ;
    - u_core.state_q\[0\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 120000 60000 ) N ;
    - u_ahb_regs.ctrl_q\[3\]$_DFFE_PP0P_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 260000 80000 ) FS ;
    - u_ahb_regs/status_q sky130_fd_sc_hd__dfrtp_1 + SOURCE NETLIST
      + FIXED ( 280000 150000 ) W ;
    - u_ahb_regs_shadow.q_reg sky130_fd_sc_hd__dfxtp_1 + PLACED ( 80000 120000 ) N ;
END COMPONENTS

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK ;
END PINS

NETS 2 ;
    - clk ( PIN clk ) ( spare_c000_ff_clk CLK ) ( spare_c001_ff_clk CLK ) ( u_core.state_q\[0\] CLK )
      ( u_ahb_regs_shadow.q_reg CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( u_ahb_regs.ctrl_q\[3\]$_DFFE_PP0P_ CLK ) ( u_ahb_regs/status_q CLK )
      ( spare_c001_ff_hclk CLK ) ( spare_c001_extra0_ff_hclk CLK ) ( spare_c001_extra1_ff_hclk CLK )
      ( spare_c002_ff_hclk CLK ) + USE CLOCK ;
END NETS

END DESIGN
