VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_pass ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;

COMPONENTS 22 ;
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
    - spare_c002_tie sky130_fd_sc_hd__conb_1 + PLACED ( 300000 200000 ) N ;
# a statement over two lines
    - spare_c002_ff_hclk sky130_fd_sc_hd__sdfrtp_1 + SOURCE TIMING
      + PLACED ( 301380 200000 ) N ;
    - u_core.state_q\[0\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 120000 60000 ) N ;
    - u_ahb_regs.ctrl_q\[3\]$_DFFE_PP0P_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 260000 80000 ) FS ;
    - u_ahb_regs/status_q sky130_fd_sc_hd__dfrtp_1 + SOURCE NETLIST
      + FIXED ( 280000 150000 ) W ;
    - u_ahb_regs_shadow.q_reg sky130_fd_sc_hd__dfxtp_1 + PLACED ( 80000 120000 ) N ;
    - u_core.gate sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 390000 290000 ) N ;
    - FILLER_0_0 sky130_fd_sc_hd__fill_1 + SOURCE DIST + PLACED ( 395000 295000 ) N ;
    - clkbuf_0_clk sky130_fd_sc_hd__clkbuf_1 + SOURCE TIMING + PLACED ( 10000 150000 ) N ;
    - clkbuf_0_hclk sky130_fd_sc_hd__clkinv_1 + SOURCE TIMING + PLACED ( 390000 150000 ) N ;
    - clkbuf_1_0_hclk sky130_fd_sc_hd__clkinv_1 + SOURCE TIMING + PLACED ( 300000 150000 ) N ;
END COMPONENTS

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + PLACED ( 300 150000 ) E ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK + PLACED ( 399700 150000 ) W ;
END PINS

SPECIALNETS 1 ;
    - VPWR ( * VPWR ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 2720 ) ( 400000 2720 ) ;
END SPECIALNETS

# The clk registers hang off a buffer, one of them behind the clock gate,
# and the hclk registers off two inverters.
NETS 6 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( u_core.gate CLK ) ( spare_c000_ff_clk CLK )
      ( spare_c001_ff_clk CLK ) ( u_ahb_regs_shadow.q_reg CLK ) + USE CLOCK
      + ROUTED met1 ( 11380 151360 ) ( 390000 * )
      NEW met2 ( 84000 121360 ) ( * 151360 ) ;
    - u_core.gclk ( u_core.gate GCLK ) ( u_core.state_q\[0\] CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( clkbuf_0_hclk A ) + USE CLOCK ;
    - clknet_0_hclk ( clkbuf_0_hclk Y ) ( clkbuf_1_0_hclk A ) + USE CLOCK ;
    - clknet_1_0_hclk ( clkbuf_1_0_hclk Y ) ( u_ahb_regs.ctrl_q\[3\]$_DFFE_PP0P_ CLK ) ( u_ahb_regs/status_q CLK )
      ( spare_c001_ff_hclk CLK ) ( spare_c001_extra0_ff_hclk CLK ) ( spare_c001_extra1_ff_hclk CLK )
      ( spare_c002_ff_hclk CLK ) + USE CLOCK ;
END NETS

END DESIGN
