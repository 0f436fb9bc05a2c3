VERSION 5.7 ;

MACRO sky130_fd_sc_hd__conb_1
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
  PIN HI
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END HI
  PIN LO
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END LO
END sky130_fd_sc_hd__conb_1

MACRO sky130_fd_sc_hd__nand2_1
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END sky130_fd_sc_hd__nand2_1

MACRO sky130_fd_sc_hd__sdfrtp_1
  CLASS CORE ;
  SIZE 11.5 BY 2.72 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN RESET_B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END RESET_B
  PIN SCD
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SCD
  PIN SCE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SCE
  PIN Q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Q
END sky130_fd_sc_hd__sdfrtp_1

MACRO sky130_fd_sc_hd__sdfxtp_1
  CLASS CORE ;
  SIZE 9.66 BY 2.72 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN SCD
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SCD
  PIN SCE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SCE
  PIN Q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Q
END sky130_fd_sc_hd__sdfxtp_1

MACRO sky130_fd_sc_hd__dfrtp_1
  CLASS CORE ;
  SIZE 9.2 BY 2.72 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN RESET_B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Q
END sky130_fd_sc_hd__dfrtp_1

MACRO sky130_fd_sc_hd__dfxtp_1
  CLASS CORE ;
  SIZE 7.36 BY 2.72 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN Q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Q
END sky130_fd_sc_hd__dfxtp_1

MACRO sky130_fd_sc_hd__sdlclkp_1
  CLASS CORE ;
  SIZE 6.9 BY 2.72 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN GATE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END GATE
  PIN SCE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SCE
  PIN GCLK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END GCLK
END sky130_fd_sc_hd__sdlclkp_1

MACRO sky130_fd_sc_hd__clkbuf_1
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END X
END sky130_fd_sc_hd__clkbuf_1

MACRO sky130_fd_sc_hd__clkinv_1
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END sky130_fd_sc_hd__clkinv_1

MACRO sky130_fd_sc_hd__fill_1
  CLASS CORE SPACER ;
  SIZE 0.46 BY 2.72 ;
END sky130_fd_sc_hd__fill_1

END LIBRARY
