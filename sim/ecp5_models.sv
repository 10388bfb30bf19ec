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

  // every output restarts its cycles at each reference edge, with the VCO period taken from
  // the last reference period, so the outputs keep their phase to CLKI while it drifts. The
  // feedback output is aligned with CLKI and the others keep their phase to it.
  realtime last_edge = 0;
  real     input_period = 0.0;
  int      edges = 0, count = 0;

  assign LOCK     = edges >= 64;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  initial begin
    CLKOP = 0; CLKOS = 0; CLKOS2 = 0; CLKOS3 = 0;
  end

  function automatic int eighths(input int divide, input int cphase, input int fphase);
    return (cphase - (divide - 1)) * 8 + fphase;
  endfunction

  int feedback_divide, feedback_phase;

  initial begin
    case (FEEDBK_PATH)
      "CLKOS":  begin feedback_divide = CLKOS_DIV;  feedback_phase = eighths(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE); end
      "CLKOS2": begin feedback_divide = CLKOS2_DIV; feedback_phase = eighths(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE); end
      "CLKOS3": begin feedback_divide = CLKOS3_DIV; feedback_phase = eighths(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE); end
      default:  begin feedback_divide = CLKOP_DIV;  feedback_phase = eighths(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE); end
    endcase
  end

  always @(posedge CLKI) begin
    if (last_edge != 0) input_period = $realtime - last_edge;
    last_edge = $realtime;
    if (RST) edges = 0;
    else if (edges < 64) edges++;
    count++;
    if (edges >= 8 && count >= CLKI_DIV) begin
      count = 0;
      start_cycle(input_period * CLKI_DIV);
    end
  end

  // lock is lost when CLKI stops for three of its periods
  always begin
    #(input_period > 0.0 ? 4.0 * input_period : 100.0);
    if (edges > 0 && $realtime - last_edge > 3.0 * input_period) edges = 0;
  end

  task automatic start_cycle(input real reference);
    real vco;
    vco = reference / (CLKFB_DIV * feedback_divide);
    if (CLKOP_ENABLE == "ENABLED")
      fork run_output(0, CLKOP_DIV, eighths(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE), vco); join_none
    if (CLKOS_ENABLE == "ENABLED")
      fork run_output(1, CLKOS_DIV, eighths(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE), vco); join_none
    if (CLKOS2_ENABLE == "ENABLED")
      fork run_output(2, CLKOS2_DIV, eighths(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE), vco); join_none
    if (CLKOS3_ENABLE == "ENABLED")
      fork run_output(3, CLKOS3_DIV, eighths(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE), vco); join_none
  endtask

  task automatic run_output(input int which, input int divide, input int phase, input real vco);
    real period, offset;
    int  cycles;
    period = vco * divide;
    cycles = (CLKFB_DIV * feedback_divide) / divide;
    offset = vco * (phase - feedback_phase) / 8.0;
    while (offset < 0.0) offset = offset + period;
    while (offset >= period) offset = offset - period;
    if (offset > 0.0) #(offset);
    repeat (cycles) begin
      drive(which, 1'b1);
      #(period / 2.0);
      drive(which, 1'b0);
      #(period / 2.0);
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

  // A change of D closer to a clock edge than the window takes a random bit. The window is
  // the cell's setup and hold (0.353 and 0.215 ns) widened by the 0.8 ns either way by which
  // an RGMII source may move its changes off the middle between two RXC edges, because the
  // testbench PHY places them exactly there. Only the RGMII inputs use this cell.
  localparam realtime SETUP = 1.153, HOLD = 1.015;

  logic    rise, fall, clock_seen = 1'b0, data_seen = 1'b0;
  realtime changed = -1.0e6, rose = -1.0e6, fell = -1.0e6;

  always @(SCLK or D) begin
    if (D != data_seen) begin
      data_seen = D;
      changed = $realtime;
      if (changed - rose < HOLD) rise <= 1'($urandom);
      if (changed - fell < HOLD) fall <= 1'($urandom);
    end
    if (SCLK != clock_seen) begin
      clock_seen = SCLK;
      if (SCLK) begin
        rose = $realtime;
        rise <= rose - changed < SETUP ? 1'($urandom) : D;
      end else begin
        fell = $realtime;
        fall <= fell - changed < SETUP ? 1'($urandom) : D;
      end
    end
  end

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

module IFS1P3DX #(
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

// A tap counter of 0 to 127 that delays A by 25 ps a tap, loaded with DEL_VALUE at the start
// and while LOADN is low, and stepped as MOVE falls (DIRECTION 0 adds a tap, 1 removes one)
// with no wrap at either end. The control sequence of the receive delay controller is
// checked: DIRECTION stable from 2 core cycles before MOVE rises to 2 after it falls, MOVE
// high and low for at least 4 cycles each, all taken 5% short for the oscillator's offset. A
// violation is counted in faults, which the testbench reports, and stops the simulation 1 ps
// later.
module DELAYF #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A, LOADN, MOVE, DIRECTION,
  output logic Z, CFLAG
);

  localparam realtime TAP = 0.025;
  localparam realtime DIRECTION_SETUP = 38.0, DIRECTION_HOLD = 38.0;
  localparam realtime MOVE_HIGH = 76.0, MOVE_LOW = 76.0;

  int      taps = DEL_VALUE;
  int      faults = 0;
  string   fault_text = "";
  realtime direction_changed = -1.0e6, move_rose = -1.0e6, move_fell = -1.0e6;

  always @(A) Z <= #(taps * TAP) A;

  assign CFLAG = DIRECTION ? taps == 0 : taps == 127;

  task automatic fault(input string what);
    faults++;
    fault_text = $sformatf("%m: %s", what);
    $display("DELAYF %s", fault_text);
    #0.001 $fatal(1, "DELAYF control sequence violated");
  endtask

  always @(negedge LOADN) taps = DEL_VALUE;

  always @(DIRECTION) begin
    if (LOADN && MOVE) fault("DIRECTION changed while MOVE high");
    else if (LOADN && $realtime - move_fell < DIRECTION_HOLD) fault("DIRECTION changed too soon after MOVE fell");
    direction_changed = $realtime;
  end

  always @(posedge MOVE) begin
    if (LOADN && $realtime - direction_changed < DIRECTION_SETUP) fault("MOVE rose too soon after DIRECTION changed");
    if (LOADN && $realtime - move_fell < MOVE_LOW) fault("MOVE low too short");
    move_rose = $realtime;
  end

  always @(negedge MOVE) begin
    if (LOADN && $realtime - move_rose < MOVE_HIGH) fault("MOVE high too short");
    move_fell = $realtime;
    if (LOADN && !DIRECTION && taps < 127) taps = taps + 1;
    else if (LOADN && DIRECTION && taps > 0) taps = taps - 1;
  end

endmodule

module DCCA (
  input  logic CLKI, CE,
  output logic CLKO
);

  assign CLKO = CLKI && CE;

endmodule

module BB (
  input  logic I, T,
  output logic O,
  inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
