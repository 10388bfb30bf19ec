module clock_reset #(
  parameter int BUTTON_HOLD_LOG2 = 16,
  parameter int HOST_STRETCH     = 16,
  parameter int ALIVE_TIMEOUT    = 64
) (
  input  logic       osc_clk,
  input  logic       button_n,
  input  logic [3:0] rx_clk,
  input  logic       usb_clkout,

  output logic       tx_clk,
  output logic       core_clk,
  output logic       mem_clk,
  output logic       sdram_clk_shifted,
  output logic       usb_clk,

  output logic [3:0] rx_rst_n,
  output logic       tx_rst_n,
  output logic       core_rst_n,
  output logic       core_por_n,
  output logic       core_config_rst_n,
  output logic       mem_rst_n,
  output logic       usb_rst_n,

  input  logic [7:0] domain_reset_req,
  output logic [7:0] domain_in_reset,
  output logic       pll_locked,
  output logic       board_ready,
  output logic [3:0] rx_clk_alive
);

  localparam int RX0 = 0, TX = 4, CORE = 5, MEM = 6, USB = 7;

  // pll: 25 MHz in, VCO 500 MHz
  logic pll_clkop, pll_clkos, pll_lock, sdram_clk_pll, osc_logic_clk;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "50",
     FREQUENCY_PIN_CLKOS2 = "100", FREQUENCY_PIN_CLKOS3 = "100", ICP_CURRENT = "12",
     LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKFB_DIV(5),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(10), .CLKOS_CPHASE(9), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(0),
    // three VCO periods (6 ns, 216 degrees) late for the SDRAM clock pin
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(5), .CLKOS3_CPHASE(7), .CLKOS3_FPHASE(0)
  ) pll (
    .CLKI(osc_clk), .CLKFB(pll_clkop), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_clkop), .CLKOS(pll_clkos), .CLKOS2(mem_clk), .CLKOS3(sdram_clk_pll),
    .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign tx_clk = pll_clkop;

  // clock buffers of the clocks that reach no block RAM, placed here rather than left to
  // nextpnr's global promotion. nextpnr gives the clocks that drive block RAMs, PLL inputs or
  // logic one of eight primary networks each, and skips without an error those that find all
  // eight taken. It handles its own buffers first and these after them in reverse name
  // order, so the seven block RAM clocks and the usb pll feedback (last by name) get the
  // eight. The main PLL takes its reference from the pin rather than from a buffered network.
  DCCA oscillator_buffer (.CLKI(osc_clk), .CE(1'b1), .CLKO(osc_logic_clk));
  DCCA sdram_clock_buffer (.CLKI(sdram_clk_pll), .CE(1'b1), .CLKO(sdram_clk_shifted));

  // usb pll: locked to the chip's CLKOUT, with its feedback taken from the primary clock
  // network through an explicit DCCA. nextpnr otherwise feeds CLKFB from the PLL output
  // before the clock buffer, and the network delay would not be compensated.
  logic usb_pll_os, usb_pll_op, usb_feedback, usb_lock;

  (* FREQUENCY_PIN_CLKI = "60", FREQUENCY_PIN_CLKOP = "60", FREQUENCY_PIN_CLKOS = "60",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKFB_DIV(1),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(10), .CLKOP_CPHASE(9), .CLKOP_FPHASE(0),
    // six eighths of a VCO period (1.25 ns) late, which centres the bridge's pin timing
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(10), .CLKOS_CPHASE(9), .CLKOS_FPHASE(6),
    .CLKOS2_ENABLE("DISABLED"), .CLKOS3_ENABLE("DISABLED")
  ) usb_pll (
    .CLKI(usb_clkout), .CLKFB(usb_feedback), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(usb_pll_op), .CLKOS(usb_pll_os), .CLKOS2(), .CLKOS3(),
    .LOCK(usb_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  DCCA usb_feedback_buffer (.CLKI(usb_pll_op), .CE(1'b1), .CLKO(usb_feedback));
  DCCA usb_clock_buffer (.CLKI(usb_pll_os), .CE(1'b1), .CLKO(usb_clk));

  // usb pll lock, held for 16 feedback cycles before the usb domain may leave reset. These
  // flops also give the feedback network a clock load, without which nextpnr routes
  // nothing to CLKFB and reports no error.
  logic [4:0] usb_settle;

  always_ff @(posedge usb_feedback or negedge usb_lock) begin
    if (!usb_lock)          usb_settle <= '0;
    else if (!usb_settle[4]) usb_settle <= usb_settle + 1'b1;
  end

  // board reset: PLL out of lock or button, held for 2^16 oscillator cycles after both clear
  logic board_arst_n, osc_rst_n;
  logic [BUTTON_HOLD_LOG2:0] hold;

  assign board_arst_n = pll_lock && button_n;

  tw_sync osc_reset (.clk(osc_logic_clk), .rst_n(board_arst_n), .d(1'b1), .q(osc_rst_n));

  always_ff @(posedge osc_logic_clk or negedge osc_rst_n) begin
    if (!osc_rst_n)                    hold <= '0;
    else if (!hold[BUTTON_HOLD_LOG2])  hold <= hold + 1'b1;
  end

  always_ff @(posedge osc_logic_clk or negedge osc_rst_n) begin
    if (!osc_rst_n) board_ready <= 1'b0;
    else            board_ready <= hold[BUTTON_HOLD_LOG2];
  end

  // configuration reset: released at the end of the first board reset and never asserted
  // again. Only configuration loads the initial value of started, so the update engine
  // keeps an accepted commit through a later board reset.
  logic started = 1'b0;

  always_ff @(posedge osc_logic_clk) begin
    if (hold[BUTTON_HOLD_LOG2]) started <= 1'b1;
  end

  // core clock from the memory clock, which the prototype takes from the PLL
  logic mem_board_rst_n;

  tw_sync mem_board_reset (.clk(mem_clk), .rst_n(board_ready), .d(1'b1), .q(mem_board_rst_n));

  tw_clk_div core_divider (.clk(mem_clk), .rst_n(mem_board_rst_n), .pll_clk(pll_clkos), .div_clk(core_clk));

  // host reset requests, stretched in flops that only the board reset clears,
  // so a request for the core domain outlives the core reset it causes
  logic core_board_rst_n;
  logic [7:0] host_reset;
  localparam int SW = $clog2(HOST_STRETCH + 1);
  logic [7:0][SW-1:0] stretch;

  tw_sync core_board_reset (.clk(core_clk), .rst_n(board_ready), .d(1'b1), .q(core_board_rst_n));
  tw_sync core_config_reset (.clk(core_clk), .rst_n(board_ready || started), .d(1'b1), .q(core_config_rst_n));

  for (genvar d = 0; d < 8; d++) begin : host_request
    always_ff @(posedge core_clk or negedge core_board_rst_n) begin
      if (!core_board_rst_n) begin
        stretch[d]    <= '0;
        host_reset[d] <= 1'b0;
      end else begin
        if (domain_reset_req[d])  stretch[d] <= SW'(HOST_STRETCH);
        else if (stretch[d] != 0) stretch[d] <= stretch[d] - 1'b1;
        host_reset[d] <= domain_reset_req[d] || stretch[d] > SW'(1);
      end
    end
  end

  // domain resets: asserted at once, released on the domain's own clock
  logic [7:0] domain_clk, domain_arst_n, domain_rst_n;

  assign domain_clk = {usb_clk, mem_clk, core_clk, tx_clk, rx_clk};

  // the usb domain is also held while its pll is out of lock, as when the chip stops CLKOUT,
  // and a receive domain while its clock is missing. Every term is a flip-flop and they meet
  // in an AND, so two of them changing together can pulse the reset only toward release,
  // which is cleared again before the second synchronizer stage takes it.
  logic [7:0] clock_present;

  assign clock_present = {4'hf, rx_clk_alive};

  for (genvar d = 0; d < 8; d++) begin : domain_reset
    assign domain_arst_n[d] = board_ready && !host_reset[d] && (d != USB || usb_settle[4]) &&
                              clock_present[d];
    tw_sync release_sync (.clk(domain_clk[d]), .rst_n(domain_arst_n[d]), .d(1'b1), .q(domain_rst_n[d]));
  end

  assign rx_rst_n   = domain_rst_n[RX0+3:RX0];
  assign tx_rst_n   = domain_rst_n[TX];
  assign core_rst_n = domain_rst_n[CORE];
  assign core_por_n = core_board_rst_n;
  assign mem_rst_n  = domain_rst_n[MEM];
  assign usb_rst_n  = domain_rst_n[USB];

  // status seen from the core
  logic [7:0] domain_in_reset_n;

  tw_sync #(.WIDTH(8)) in_reset_sync (.clk(core_clk), .rst_n(core_board_rst_n), .d(domain_rst_n), .q(domain_in_reset_n));
  tw_sync lock_sync (.clk(core_clk), .rst_n(core_board_rst_n), .d(pll_lock), .q(pll_locked));

  assign domain_in_reset = ~domain_in_reset_n;

  // receive clock monitor: a toggle every four receive cycles, watched from the core. The
  // divider has a reset of its own from the board reset, because rx_rst_n is held while the
  // monitor finds the clock missing and must not stop it from seeing the clock return.
  for (genvar p = 0; p < 4; p++) begin : clock_monitor
    logic [2:0] divider;
    logic       monitor_rst_n, toggle_seen, toggle_last;
    logic [$clog2(ALIVE_TIMEOUT+1)-1:0] quiet;
    localparam int QW = $clog2(ALIVE_TIMEOUT + 1);

    tw_sync monitor_reset (.clk(rx_clk[p]), .rst_n(board_ready), .d(1'b1), .q(monitor_rst_n));

    always_ff @(posedge rx_clk[p] or negedge monitor_rst_n) begin
      if (!monitor_rst_n) divider <= '0;
      else                divider <= divider + 1'b1;
    end

    tw_sync toggle_sync (.clk(core_clk), .rst_n(core_board_rst_n), .d(divider[2]), .q(toggle_seen));

    always_ff @(posedge core_clk or negedge core_board_rst_n) begin
      if (!core_board_rst_n) begin
        toggle_last     <= 1'b0;
        quiet           <= QW'(ALIVE_TIMEOUT);
        rx_clk_alive[p] <= 1'b0;
      end else begin
        toggle_last <= toggle_seen;
        if (toggle_seen != toggle_last) quiet <= '0;
        else if (quiet != QW'(ALIVE_TIMEOUT)) quiet <= quiet + 1'b1;
        rx_clk_alive[p] <= quiet != QW'(ALIVE_TIMEOUT);
      end
    end
  end

endmodule
