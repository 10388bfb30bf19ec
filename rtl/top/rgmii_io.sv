module rgmii_io #(
  parameter int RX_DELAY_TAPS = 81
) (
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,

  output logic       rx_clk,
  output logic [3:0] rxd_rise,
  output logic [3:0] rxd_fall,
  output logic       rxctl_rise,
  output logic       rxctl_fall,

  input  logic       delay_loadn,
  input  logic       delay_move,
  input  logic       delay_direction,
  output logic       delay_limit,

  input  logic       tx_clk,
  input  logic       tx_rst_n,
  input  logic [3:0] txd_rise,
  input  logic [3:0] txd_fall,
  input  logic       txctl_rise,
  input  logic       txctl_fall
);

  // the PHY delays RXC, so the data is sampled on the clock as received
  assign rx_clk = rgmii_rxc;

  // receive, with the data delayed by about the clock network delay of rx_clk. The five
  // cells of the port always take the same steps.
  logic [3:0] rxd_delayed;
  logic       rxctl_delayed;
  logic [4:0] limit;

  for (genvar i = 0; i < 4; i++) begin : rxd_ddr
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) rxd_delay (
      .A(rgmii_rxd[i]), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
      .Z(rxd_delayed[i]), .CFLAG(limit[i])
    );
    IDDRX1F rxd_in (.D(rxd_delayed[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
  end

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) rxctl_delay (
    .A(rgmii_rx_ctl), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(rxctl_delayed), .CFLAG(limit[4])
  );
  IDDRX1F rxctl_in (.D(rxctl_delayed), .SCLK(rx_clk), .RST(1'b0), .Q0(rxctl_rise), .Q1(rxctl_fall));

  assign delay_limit = |limit;

  // transmit, idle while the transmit domain is in reset
  logic [3:0] send_rise, send_fall;
  logic       send_ctl_rise, send_ctl_fall;

  // a register stage next to the pads, because the MAC's transmit logic can
  // sit far from its port's pins
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      send_rise     <= 4'h0;
      send_fall     <= 4'h0;
      send_ctl_rise <= 1'b0;
      send_ctl_fall <= 1'b0;
    end else begin
      send_rise     <= txd_rise;
      send_fall     <= txd_fall;
      send_ctl_rise <= txctl_rise;
      send_ctl_fall <= txctl_fall;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : txd_ddr
    ODDRX1F txd_out (.D0(send_rise[i]), .D1(send_fall[i]), .SCLK(tx_clk), .RST(1'b0), .Q(rgmii_txd[i]));
  end

  ODDRX1F txctl_out (.D0(send_ctl_rise), .D1(send_ctl_fall), .SCLK(tx_clk), .RST(1'b0), .Q(rgmii_tx_ctl));

  // TXC leaves edge-aligned with the data through the same cell type, the PHY adds the delay
  ODDRX1F txc_out (.D0(1'b1), .D1(1'b0), .SCLK(tx_clk), .RST(1'b0), .Q(rgmii_txc));

endmodule
