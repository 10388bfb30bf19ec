`timescale 1ns/1ps

module tb_fourstate;

  // board
  reg        osc_25m = 1'b0;
  reg        button_n = 1'b0;
  reg  [3:0] rxc = 4'b0;
  reg        usb_clkout = 1'b0;
  wire [3:0] led;

  wire       rgmii0_txc, rgmii1_txc, rgmii2_txc, rgmii3_txc;
  wire       rgmii0_tx_ctl, rgmii1_tx_ctl, rgmii2_tx_ctl, rgmii3_tx_ctl;
  wire [3:0] rgmii0_txd, rgmii1_txd, rgmii2_txd, rgmii3_txd;
  wire       mdc, phy_reset_n;
  tri1       mdio;

  tri  [7:0] usb_d;
  wire       usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  tri  [31:0] sdram_dq;

  // idle links: no frame, in-band status of link up at 1000 Mb/s
  wire       rx_ctl = 1'b0;
  wire [3:0] rxd = 4'hD;

  napier_top dut (
    .osc_25m(osc_25m), .button_n(button_n), .led(led),
    .rgmii0_rxc(rxc[0]), .rgmii0_rx_ctl(rx_ctl), .rgmii0_rxd(rxd),
    .rgmii0_txc(rgmii0_txc), .rgmii0_tx_ctl(rgmii0_tx_ctl), .rgmii0_txd(rgmii0_txd),
    .rgmii1_rxc(rxc[1]), .rgmii1_rx_ctl(rx_ctl), .rgmii1_rxd(rxd),
    .rgmii1_txc(rgmii1_txc), .rgmii1_tx_ctl(rgmii1_tx_ctl), .rgmii1_txd(rgmii1_txd),
    .rgmii2_rxc(rxc[2]), .rgmii2_rx_ctl(rx_ctl), .rgmii2_rxd(rxd),
    .rgmii2_txc(rgmii2_txc), .rgmii2_tx_ctl(rgmii2_tx_ctl), .rgmii2_txd(rgmii2_txd),
    .rgmii3_rxc(rxc[3]), .rgmii3_rx_ctl(rx_ctl), .rgmii3_rxd(rxd),
    .rgmii3_txc(rgmii3_txc), .rgmii3_tx_ctl(rgmii3_tx_ctl), .rgmii3_txd(rgmii3_txd),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
    .usb_clkout(usb_clkout), .usb_d(usb_d), .usb_rxf_n(1'b1), .usb_txe_n(1'b0),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
  );

  // the fifo chip drives the bus only while OE# is low, and the SDRAM is left off the bus
  assign usb_d = usb_oe_n === 1'b0 ? 8'h00 : 8'hzz;

  // clocks
  always #20 osc_25m = !osc_25m;
  always #8.333 usb_clkout = !usb_clkout;

  initial begin
    #1.1 forever #4 rxc[0] = !rxc[0];
  end
  initial begin
    #2.7 forever #4.0004 rxc[1] = !rxc[1];
  end
  initial begin
    #0.3 forever #3.9996 rxc[2] = !rxc[2];
  end
  initial begin
    #3.5 forever #4.0002 rxc[3] = !rxc[3];
  end

  // button reset, then the board hold cut short once it has started
  integer run_us = 40;
  integer plant_us = 0;

  initial begin
    if ($value$plusargs("run_us=%d", run_us)) ;
    if ($value$plusargs("plant_us=%d", plant_us)) ;
    #2000 button_n = 1'b1;
  end

  initial begin
    wait (dut.clocks.hold == 17'd32);
    @(negedge osc_25m);
    force dut.clocks.hold = 17'h10000;
    @(negedge osc_25m);
    release dut.clocks.hold;
  end

  // planted fault for the check's own test: one transmit enable goes unknown for one cycle
  initial begin
    #1;
    if (plant_us > 0) begin
      #(plant_us * 1000);
      @(posedge dut.tx_clk);
      force dut.rgmii2_tx_ctl = 1'bx;
      @(posedge dut.tx_clk);
      @(posedge dut.tx_clk);
      release dut.rgmii2_tx_ctl;
    end
  end

  // domains: a signal is checked once its reset has been low, then high for eight cycles
  localparam integer SETTLE = 8;
  localparam integer DOMAINS = 9;
  localparam integer OSC = 0, RX0 = 1, TX = 5, CORE = 6, MEM = 7, USB = 8;

  wire [DOMAINS-1:0] domain_clk = {usb_clkout, dut.mem_clk, dut.core_clk, dut.tx_clk,
                                   dut.rx_clk, osc_25m};
  wire [DOMAINS-1:0] domain_rst_n = {dut.usb_rst_n, dut.mem_rst_n, dut.core_rst_n, dut.tx_rst_n,
                                     dut.rx_rst_n, dut.clocks.osc_rst_n};
  reg  [DOMAINS-1:0] armed = '0;
  integer failures = 0;
  integer checks = 0;

  function [8*8-1:0] domain_name(input integer d);
    case (d)
      OSC:     domain_name = "osc";
      TX:      domain_name = "tx";
      CORE:    domain_name = "core";
      MEM:     domain_name = "mem";
      USB:     domain_name = "usb";
      default: domain_name = "rx";
    endcase
  endfunction

  for (genvar d = 0; d < DOMAINS; d++) begin : domain
    integer cycles = 0;
    reg     seen_low = 1'b0;

    always @(posedge domain_clk[d]) begin
      if (domain_rst_n[d] === 1'b0) begin
        seen_low = 1'b1;
        cycles = 0;
      end else if (domain_rst_n[d] === 1'b1 && seen_low && cycles < SETTLE) begin
        cycles = cycles + 1;
      end
      if (!armed[d] && cycles >= SETTLE)
        $display("FOURSTATE %0s (domain %0d) checked from %0d ns", domain_name(d), d, $time);
      armed[d] = cycles >= SETTLE;
    end
  end

  task check(input integer which, input unknown, input [8*40-1:0] name);
    begin
      if (armed[which]) checks = checks + 1;
      if (armed[which] && unknown) begin
        failures = failures + 1;
        if (failures <= 40) $display("FOURSTATE X at %0d ns: %0s", $time, name);
      end
    end
  endtask

  // board and management pins
  always @(negedge osc_25m) begin
    check(OSC, $isunknown(dut.clocks.osc_rst_n), "osc_rst_n");
    check(OSC, $isunknown(dut.board_ready), "board_ready");
    check(OSC, $isunknown(phy_reset_n), "phy_reset_n");
    check(OSC, $isunknown(mdc), "mdc");
  end

  // receive domains
  for (genvar p = 0; p < 4; p++) begin : receive
    always @(negedge dut.rx_clk[p]) begin
      check(RX0 + p, $isunknown(dut.rx_rst_n[p]), "rx_rst_n");
    end
  end

  // transmit pins
  always @(negedge dut.tx_clk) begin
    check(TX, $isunknown(dut.tx_rst_n), "tx_rst_n");
    check(TX, $isunknown(rgmii0_tx_ctl), "rgmii0_tx_ctl");
    check(TX, $isunknown(rgmii1_tx_ctl), "rgmii1_tx_ctl");
    check(TX, $isunknown(rgmii2_tx_ctl), "rgmii2_tx_ctl");
    check(TX, $isunknown(rgmii3_tx_ctl), "rgmii3_tx_ctl");
    check(TX, $isunknown(rgmii0_txc), "rgmii0_txc");
    check(TX, $isunknown(rgmii1_txc), "rgmii1_txc");
    check(TX, $isunknown(rgmii2_txc), "rgmii2_txc");
    check(TX, $isunknown(rgmii3_txc), "rgmii3_txc");
  end

  // usb pins
  always @(negedge usb_clkout) begin
    check(USB, $isunknown(dut.usb_rst_n), "usb_rst_n");
    check(USB, $isunknown(usb_rd_n), "usb_rd_n");
    check(USB, $isunknown(usb_wr_n), "usb_wr_n");
    check(USB, $isunknown(usb_oe_n), "usb_oe_n");
    check(USB, $isunknown(usb_siwu_n), "usb_siwu_n");
  end

  // sdram pins
  always @(negedge dut.mem_clk) begin
    check(MEM, $isunknown(dut.mem_rst_n), "mem_rst_n");
    check(MEM, $isunknown(sdram_clk), "sdram_clk");
    check(MEM, $isunknown(sdram_cke), "sdram_cke");
    check(MEM, $isunknown(sdram_cs_n), "sdram_cs_n");
    check(MEM, $isunknown(sdram_ras_n), "sdram_ras_n");
    check(MEM, $isunknown(sdram_cas_n), "sdram_cas_n");
    check(MEM, $isunknown(sdram_we_n), "sdram_we_n");
  end

  // core domain: leds and the handshakes at the core's ports
  always @(negedge dut.core_clk) begin
    check(CORE, $isunknown(dut.core_rst_n), "core_rst_n");
    check(CORE, $isunknown(dut.core_por_n), "core_por_n");
    check(CORE, $isunknown(dut.core_config_rst_n), "core_config_rst_n");
    check(CORE, $isunknown(dut.pll_locked), "pll_locked");
    check(CORE, $isunknown(dut.domain_in_reset), "domain_in_reset");
    check(CORE, $isunknown(dut.domain_reset_req), "domain_reset_req");
    check(CORE, $isunknown(led), "led");
    check(CORE, $isunknown(dut.rx_avail), "rx_avail");
    check(CORE, $isunknown(dut.rx_rd), "rx_rd");
    check(CORE, $isunknown(dut.rx_in_reset), "rx_in_reset");
    check(CORE, $isunknown(dut.rx_link_up), "rx_link_up");
    check(CORE, $isunknown(dut.rx_event_valid), "rx_event_valid");
    check(CORE, $isunknown(dut.rx_clk_alive), "rx_clk_alive");
    check(CORE, $isunknown(dut.tx_wr), "tx_wr");
    check(CORE, $isunknown(dut.tx_in_reset), "tx_in_reset");
    check(CORE, $isunknown(dut.tx_link_up), "tx_link_up");
    check(CORE, $isunknown(dut.bridge_rx_valid), "bridge_rx_valid");
    check(CORE, $isunknown(dut.bridge_rx_ready), "bridge_rx_ready");
    check(CORE, $isunknown(dut.bridge_tx_valid), "bridge_tx_valid");
    check(CORE, $isunknown(dut.bridge_tx_ready), "bridge_tx_ready");
    check(CORE, $isunknown(dut.usb_rx_valid), "usb_rx_valid");
    check(CORE, $isunknown(dut.usb_rx_ready), "usb_rx_ready");
    check(CORE, $isunknown(dut.usb_tx_valid), "usb_tx_valid");
    check(CORE, $isunknown(dut.usb_tx_ready), "usb_tx_ready");
    check(CORE, $isunknown(dut.usb_in_reset), "usb_in_reset");
    check(CORE, $isunknown(dut.trace_valid), "trace_valid");
    check(CORE, $isunknown(dut.trace_ready), "trace_ready");
    check(CORE, $isunknown(dut.trace_req_valid), "trace_req_valid");
    check(CORE, $isunknown(dut.trace_req_ready), "trace_req_ready");
    check(CORE, $isunknown(dut.trace_req_in_reset), "trace_req_in_reset");
    check(CORE, $isunknown(dut.trace_word_valid), "trace_word_valid");
    check(CORE, $isunknown(dut.trace_word_ready), "trace_word_ready");
    check(CORE, $isunknown(dut.trace_word_in_reset), "trace_word_in_reset");
  end

  // verdict: every domain must have left reset, and no checked signal was unknown
  initial begin
    #1;
    #(run_us * 1000);
    for (integer d = 0; d < DOMAINS; d++)
      if (!armed[d]) begin
        failures = failures + 1;
        $display("FOURSTATE %0s domain %0d never left reset", domain_name(d), d);
      end
    $display("FOURSTATE %0d checks, %0d failures, %0d us", checks, failures, run_us);
    if (failures == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
