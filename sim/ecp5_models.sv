`timescale 1ns/1ps

module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter int    CLKOP_CPHASE     = 7,
  parameter int    CLKOS_CPHASE     = 7,
  parameter int    CLKOS2_CPHASE    = 7,
  parameter int    CLKOS3_CPHASE    = 7,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "ENABLED",
  parameter string CLKOS2_ENABLE    = "ENABLED",
  parameter string CLKOS3_ENABLE    = "ENABLED",
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED",
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD"
) (
  input  logic CLKI, CLKFB, RST, STDBY, PHASESEL0, PHASESEL1, PHASEDIR, PHASESTEP,
  input  logic PHASELOADREG, PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  // the VCO is derived from the measured input period with CLKOP as feedback
  real    input_period = 0.0, vco_period = 0.0;
  realtime last_edge = 0;
  int     edges = 0;

  always @(posedge CLKI) begin
    if (last_edge != 0) input_period = $realtime - last_edge;
    last_edge = $realtime;
    if (RST) edges = 0;
    else if (edges < 64) edges++;
  end

  assign LOCK     = edges >= 64;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  initial begin
    CLKOP = 0; CLKOS = 0; CLKOS2 = 0; CLKOS3 = 0;
    wait (edges >= 8);
    vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    fork
      run_output(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
      run_output(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
      run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
      run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
    join_none
  end

  task automatic run_output(input int which, input int divide, input int cphase, input int fphase);
    real half, offset;
    half   = vco_period * divide / 2.0;
    offset = vco_period * (cphase - (divide - 1)) + vco_period * fphase / 8.0;
    if (offset > 0) #(offset);
    forever begin
      drive(which, 1'b1);
      #(half);
      drive(which, 1'b0);
      #(half);
    end
  endtask

  task automatic drive(input int which, input logic value);
    case (which)
      0: CLKOP = value;
      1: CLKOS = value;
      2: CLKOS2 = value;
      default: CLKOS3 = value;
    endcase
  endtask

endmodule

module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D, SCLK, RST,
  output logic Q0, Q1
);

  logic rise, fall;

  always @(posedge SCLK) rise <= D;
  always @(negedge SCLK) fall <= D;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise;
      Q1 <= fall;
    end
  end

endmodule

module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D0, D1, SCLK, RST,
  output logic Q
);

  logic first, second, second_late;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  always @(negedge SCLK) second_late <= second;

  assign Q = SCLK ? first : second_late;

endmodule

module OFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input  logic CD, D, SP, SCLK,
  output logic Q
);

  always @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule

module OFS1P3BX #(
  parameter string GSR = "ENABLED"
) (
  input  logic PD, D, SP, SCLK,
  output logic Q
);

  always @(posedge SCLK or posedge PD) begin
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule

module BB (
  input  logic I, T,
  output logic O,
  inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
