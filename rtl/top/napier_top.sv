module napier_top (
  input  logic        osc_25m,
  input  logic        button_n,
  output logic [3:0]  led,

  input  logic        rgmii0_rxc,
  input  logic        rgmii0_rx_ctl,
  input  logic [3:0]  rgmii0_rxd,
  output logic        rgmii0_txc,
  output logic        rgmii0_tx_ctl,
  output logic [3:0]  rgmii0_txd,
  input  logic        rgmii1_rxc,
  input  logic        rgmii1_rx_ctl,
  input  logic [3:0]  rgmii1_rxd,
  output logic        rgmii1_txc,
  output logic        rgmii1_tx_ctl,
  output logic [3:0]  rgmii1_txd,
  input  logic        rgmii2_rxc,
  input  logic        rgmii2_rx_ctl,
  input  logic [3:0]  rgmii2_rxd,
  output logic        rgmii2_txc,
  output logic        rgmii2_tx_ctl,
  output logic [3:0]  rgmii2_txd,
  input  logic        rgmii3_rxc,
  input  logic        rgmii3_rx_ctl,
  input  logic [3:0]  rgmii3_rxd,
  output logic        rgmii3_txc,
  output logic        rgmii3_tx_ctl,
  output logic [3:0]  rgmii3_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // clocks and resets
  logic [3:0] rx_clk, rx_rst_n, rx_clk_alive;
  logic       tx_clk, core_clk, mem_clk, sdram_clk_shifted, usb_clk;
  logic       tx_rst_n, core_rst_n, core_por_n, core_config_rst_n, mem_rst_n, usb_rst_n;
  logic [7:0] domain_reset_req, domain_in_reset;
  logic       pll_locked, board_ready;

  clock_reset clocks (
    .osc_clk(osc_25m), .button_n(button_n), .rx_clk(rx_clk), .usb_clkout(usb_clkout),
    .tx_clk(tx_clk), .core_clk(core_clk), .mem_clk(mem_clk), .sdram_clk_shifted(sdram_clk_shifted),
    .usb_clk(usb_clk),
    .rx_rst_n(rx_rst_n), .tx_rst_n(tx_rst_n), .core_rst_n(core_rst_n), .core_por_n(core_por_n),
    .core_config_rst_n(core_config_rst_n), .mem_rst_n(mem_rst_n),
    .usb_rst_n(usb_rst_n), .domain_reset_req(domain_reset_req), .domain_in_reset(domain_in_reset),
    .pll_locked(pll_locked), .board_ready(board_ready), .rx_clk_alive(rx_clk_alive)
  );

  // ethernet ports
  logic [3:0]       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0][3:0]  rgmii_rxd, rgmii_txd;

  assign rgmii_rxc    = {rgmii3_rxc, rgmii2_rxc, rgmii1_rxc, rgmii0_rxc};
  assign rgmii_rx_ctl = {rgmii3_rx_ctl, rgmii2_rx_ctl, rgmii1_rx_ctl, rgmii0_rx_ctl};
  assign rgmii_rxd    = {rgmii3_rxd, rgmii2_rxd, rgmii1_rxd, rgmii0_rxd};
  assign {rgmii3_txc, rgmii2_txc, rgmii1_txc, rgmii0_txc}             = rgmii_txc;
  assign {rgmii3_tx_ctl, rgmii2_tx_ctl, rgmii1_tx_ctl, rgmii0_tx_ctl} = rgmii_tx_ctl;
  assign {rgmii3_txd, rgmii2_txd, rgmii1_txd, rgmii0_txd}             = rgmii_txd;

  logic [3:0]         rx_avail, rx_rd, rx_sop, rx_eop, rx_in_reset, rx_link_up, rx_event_valid;
  logic [3:0][127:0]  rx_data, tx_data;
  logic [3:0][3:0]    rx_bytes, tx_bytes;
  logic [3:0][10:0]   rx_len;
  logic [3:0][2:0]    rx_event_code;
  logic [3:0]         tx_wr, tx_eop, tx_in_reset, tx_link_up;
  logic [3:0][9:0]    tx_free;

  // receive delay steps, on core_clk from the board reset on
  logic [3:0]       rx_delay_write, rx_delay_moving, rx_delay_move, rx_delay_direction, rx_delay_limit;
  logic [3:0][6:0]  rx_delay_target, rx_delay_taps;
  logic             rx_delay_loadn;

  rx_delay receive_delay (
    .clk(core_clk), .rst_n(core_por_n),
    .write(rx_delay_write), .target(rx_delay_target), .taps(rx_delay_taps), .moving(rx_delay_moving),
    .loadn(rx_delay_loadn), .move(rx_delay_move), .direction(rx_delay_direction)
  );

  for (genvar p = 0; p < 4; p++) begin : port
    logic [3:0] rxd_rise, rxd_fall, txd_rise, txd_fall;
    logic       rxctl_rise, rxctl_fall, txctl_rise, txctl_fall;

    rgmii_io pins (
      .rgmii_rxc(rgmii_rxc[p]), .rgmii_rx_ctl(rgmii_rx_ctl[p]), .rgmii_rxd(rgmii_rxd[p]),
      .rgmii_txc(rgmii_txc[p]), .rgmii_tx_ctl(rgmii_tx_ctl[p]), .rgmii_txd(rgmii_txd[p]),
      .rx_clk(rx_clk[p]), .rxd_rise(rxd_rise), .rxd_fall(rxd_fall),
      .rxctl_rise(rxctl_rise), .rxctl_fall(rxctl_fall),
      .delay_loadn(rx_delay_loadn), .delay_move(rx_delay_move[p]),
      .delay_direction(rx_delay_direction[p]), .delay_limit(rx_delay_limit[p]),
      .tx_clk(tx_clk), .tx_rst_n(tx_rst_n), .txd_rise(txd_rise), .txd_fall(txd_fall),
      .txctl_rise(txctl_rise), .txctl_fall(txctl_fall)
    );

    rgmii_mac_port mac (
      .rx_clk(rx_clk[p]), .rx_rst_n(rx_rst_n[p]),
      .rxd_ddr_rise(rxd_rise), .rxd_ddr_fall(rxd_fall), .rxctl_rise(rxctl_rise), .rxctl_fall(rxctl_fall),
      .tx_clk(tx_clk), .tx_rst_n(tx_rst_n),
      .txd_rise(txd_rise), .txd_fall(txd_fall), .txctl_rise(txctl_rise), .txctl_fall(txctl_fall),
      .core_clk(core_clk), .core_rst_n(core_rst_n),
      .rx_avail(rx_avail[p]), .rx_rd(rx_rd[p]), .rx_data(rx_data[p]), .rx_sop(rx_sop[p]),
      .rx_eop(rx_eop[p]), .rx_bytes(rx_bytes[p]), .rx_len(rx_len[p]), .rx_in_reset(rx_in_reset[p]),
      .rx_link_up(rx_link_up[p]), .rx_hold(rx_delay_moving[p]),
      .rx_event_valid(rx_event_valid[p]), .rx_event_code(rx_event_code[p]),
      .tx_wr(tx_wr[p]), .tx_data(tx_data[p]), .tx_eop(tx_eop[p]),
      .tx_bytes(tx_bytes[p]), .tx_free(tx_free[p]), .tx_in_reset(tx_in_reset[p]),
      .tx_link_up(tx_link_up[p])
    );
  end

  // phy management
  logic mdio_out, mdio_oe, mdio_in;

  BB mdio_pad (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(mdio));

  assign phy_reset_n = board_ready;

  // usb fifo chip
  logic [7:0] usb_d_out;
  logic [7:0] usb_d_release;
  logic       usb_rx_valid, usb_rx_ready, usb_tx_valid, usb_tx_ready, usb_in_reset;
  logic [7:0] usb_rx_data, usb_tx_data;
  logic       bridge_rx_valid, bridge_rx_ready, bridge_tx_valid, bridge_tx_ready;
  logic [7:0] bridge_rx_data, bridge_tx_data;

  logic [7:0] usb_d_in;

  for (genvar i = 0; i < 8; i++) begin : usb_data_pad
    BB pad (.I(usb_d_out[i]), .T(usb_d_release[i]), .O(usb_d_in[i]), .B(usb_d[i]));
  end

  usb_fifo_bridge usb (
    .usb_clk(usb_clk), .usb_rst_n(usb_rst_n),
    .pad_d_in(usb_d_in), .pad_d_out(usb_d_out), .pad_d_release(usb_d_release),
    .pad_rxf_n(usb_rxf_n), .pad_txe_n(usb_txe_n), .pad_rd_n(usb_rd_n), .pad_wr_n(usb_wr_n),
    .pad_oe_n(usb_oe_n), .pad_siwu_n(usb_siwu_n),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .usb_rx_valid(bridge_rx_valid), .usb_rx_data(bridge_rx_data), .usb_rx_ready(bridge_rx_ready),
    .usb_tx_valid(bridge_tx_valid), .usb_tx_data(bridge_tx_data), .usb_tx_ready(bridge_tx_ready),
    .usb_in_reset(usb_in_reset)
  );

  // register slices between the core and the bridge, which sit far apart on the die
  stream_slice #(.WIDTH(8)) usb_rx_slice (
    .clk(core_clk), .rst_n(core_rst_n), .flush(usb_in_reset),
    .in_valid(bridge_rx_valid), .in_ready(bridge_rx_ready), .in_data(bridge_rx_data),
    .out_valid(usb_rx_valid), .out_ready(usb_rx_ready), .out_data(usb_rx_data)
  );

  stream_slice #(.WIDTH(8)) usb_tx_slice (
    .clk(core_clk), .rst_n(core_rst_n), .flush(usb_in_reset),
    .in_valid(usb_tx_valid), .in_ready(usb_tx_ready), .in_data(usb_tx_data),
    .out_valid(bridge_tx_valid), .out_ready(bridge_tx_ready), .out_data(bridge_tx_data)
  );

  // slice core
  logic         trace_valid, trace_ready;
  logic [255:0] trace_data;
  logic [19:0]  trace_index;
  logic         trace_req_valid, trace_req_ready, trace_req_in_reset;
  logic [35:0]  trace_req_data;
  logic         trace_word_valid, trace_word_ready, trace_word_in_reset;
  logic [31:0]  trace_word_data;
  logic [3:0]   status_led;

  napier_core core (
    .clk(core_clk), .rst_n(core_rst_n), .por_n(core_config_rst_n),
    .pll_locked(pll_locked), .domain_in_reset(domain_in_reset),
    .rx_avail(rx_avail), .rx_rd(rx_rd), .rx_data(rx_data), .rx_sop(rx_sop), .rx_eop(rx_eop),
    .rx_bytes(rx_bytes), .rx_len(rx_len), .rx_in_reset(rx_in_reset), .rx_link_up(rx_link_up),
    .rx_event_valid(rx_event_valid), .rx_event_code(rx_event_code),
    .tx_wr(tx_wr), .tx_data(tx_data), .tx_eop(tx_eop), .tx_bytes(tx_bytes),
    .tx_free(tx_free), .tx_in_reset(tx_in_reset), .tx_link_up(tx_link_up),
    .rx_clk_alive(rx_clk_alive),
    .rx_delay_target(rx_delay_target), .rx_delay_write(rx_delay_write),
    .rx_delay_taps(rx_delay_taps), .rx_delay_moving(rx_delay_moving),
    .usb_rx_valid(usb_rx_valid), .usb_rx_data(usb_rx_data), .usb_rx_ready(usb_rx_ready),
    .usb_tx_valid(usb_tx_valid), .usb_tx_data(usb_tx_data), .usb_tx_ready(usb_tx_ready),
    .usb_in_reset(usb_in_reset),
    .domain_reset_req(domain_reset_req),
    .trace_valid(trace_valid), .trace_data(trace_data), .trace_index(trace_index),
    .trace_ready(trace_ready),
    .trace_req_valid(trace_req_valid), .trace_req_ready(trace_req_ready),
    .trace_req_data(trace_req_data), .trace_req_in_reset(trace_req_in_reset),
    .trace_word_valid(trace_word_valid), .trace_word_ready(trace_word_ready),
    .trace_word_data(trace_word_data), .trace_word_in_reset(trace_word_in_reset),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in),
    .status_led(status_led)
  );

  assign led = status_led;

  // trace memory
  logic        mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n, mem_dq_oe;
  logic [1:0]  mem_ba;
  logic [12:0] mem_a;
  logic [3:0]  mem_dqm;
  logic [31:0] mem_dq_out, mem_dq_in;

  trace_mem trace_memory (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .core_por_n(core_por_n),
    .mem_clk(mem_clk), .mem_rst_n(mem_rst_n),
    .trace_valid(trace_valid), .trace_ready(trace_ready), .trace_data(trace_data),
    .trace_index(trace_index),
    .req_valid(trace_req_valid), .req_ready(trace_req_ready), .req_data(trace_req_data),
    .req_in_reset(trace_req_in_reset),
    .word_valid(trace_word_valid), .word_ready(trace_word_ready), .word_data(trace_word_data),
    .word_in_reset(trace_word_in_reset),
    .sdram_cke(mem_cke), .sdram_cs_n(mem_cs_n), .sdram_ras_n(mem_ras_n),
    .sdram_cas_n(mem_cas_n), .sdram_we_n(mem_we_n), .sdram_ba(mem_ba), .sdram_a(mem_a),
    .sdram_dqm(mem_dqm), .sdram_dq_out(mem_dq_out), .sdram_dq_oe(mem_dq_oe),
    .sdram_dq_in(mem_dq_in), .sdram_ready()
  );

  sdram_phy sdram_pins (
    .mem_clk(mem_clk), .sdram_clk_shifted(sdram_clk_shifted),
    .cke(mem_cke), .cs_n(mem_cs_n), .ras_n(mem_ras_n), .cas_n(mem_cas_n), .we_n(mem_we_n),
    .ba(mem_ba), .a(mem_a), .dqm(mem_dqm), .dq_out(mem_dq_out), .dq_oe(mem_dq_oe),
    .dq_in(mem_dq_in),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
  );

endmodule
