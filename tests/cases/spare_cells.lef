VERSION 5.7 ;

MACRO sky130_fd_sc_hd__conb_1
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
END sky130_fd_sc_hd__conb_1

MACRO sky130_fd_sc_hd__nand2_1
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
END sky130_fd_sc_hd__nand2_1

MACRO sky130_fd_sc_hd__sdfrtp_1
  CLASS CORE ;
  SIZE 11.5 BY 2.72 ;
END sky130_fd_sc_hd__sdfrtp_1

MACRO sky130_fd_sc_hd__sdfxtp_1
  CLASS CORE ;
  SIZE 9.66 BY 2.72 ;
END sky130_fd_sc_hd__sdfxtp_1

MACRO sky130_fd_sc_hd__dfrtp_1
  CLASS CORE ;
  SIZE 9.2 BY 2.72 ;
END sky130_fd_sc_hd__dfrtp_1

MACRO sky130_fd_sc_hd__dfxtp_1
  CLASS CORE ;
  SIZE 7.36 BY 2.72 ;
END sky130_fd_sc_hd__dfxtp_1

MACRO sky130_fd_sc_hd__sdlclkp_1
  CLASS CORE ;
  SIZE 6.9 BY 2.72 ;
END sky130_fd_sc_hd__sdlclkp_1

MACRO sky130_fd_sc_hd__fill_1
  CLASS CORE SPACER ;
  SIZE 0.46 BY 2.72 ;
END sky130_fd_sc_hd__fill_1

END LIBRARY
