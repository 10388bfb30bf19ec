(* blackbox *) module EHXPLLL #(parameter CLKI_DIV = 1, CLKFB_DIV = 1, CLKOP_DIV = 8, CLKOS_DIV = 8, CLKOS2_DIV = 8, CLKOS3_DIV = 8,
  CLKOP_CPHASE = 0, CLKOS_CPHASE = 0, CLKOS2_CPHASE = 0, CLKOS3_CPHASE = 0, CLKOP_FPHASE = 0, CLKOS_FPHASE = 0, CLKOS2_FPHASE = 0, CLKOS3_FPHASE = 0,
  CLKOP_ENABLE = "ENABLED", CLKOS_ENABLE = "ENABLED", CLKOS2_ENABLE = "ENABLED", CLKOS3_ENABLE = "ENABLED", FEEDBK_PATH = "CLKOP",
  PLLRST_ENA = "DISABLED", INTFB_WAKE = "DISABLED", STDBY_ENABLE = "DISABLED", DPHASE_SOURCE = "DISABLED",
  OUTDIVIDER_MUXA = "DIVA", OUTDIVIDER_MUXB = "DIVB", OUTDIVIDER_MUXC = "DIVC", OUTDIVIDER_MUXD = "DIVD")
  (input CLKI, CLKFB, RST, STDBY, PHASESEL0, PHASESEL1, PHASEDIR, PHASESTEP, PHASELOADREG, PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
   output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB);
endmodule
(* blackbox *) module IDDRX1F #(parameter GSR = "ENABLED") (input D, SCLK, RST, output Q0, Q1); endmodule
(* blackbox *) module ODDRX1F #(parameter GSR = "ENABLED") (input D0, D1, SCLK, RST, output Q); endmodule
(* blackbox *) module OFS1P3DX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output Q); endmodule
(* blackbox *) module OFS1P3BX #(parameter GSR = "ENABLED") (input PD, D, SP, SCLK, output Q); endmodule
(* blackbox *) module BB (input I, T, output O, inout B); endmodule
