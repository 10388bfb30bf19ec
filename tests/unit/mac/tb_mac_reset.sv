`timescale 1ps / 1ps

module tb_mac_reset;

  logic rx_clk = 0, tx_clk = 0, core_clk = 0;
  logic rx_rst_n = 0, tx_rst_n = 0, core_rst_n = 0;

  always #4001 rx_clk = !rx_clk;
  always #3999 tx_clk = !tx_clk;
  always #10000 core_clk = !core_clk;

  logic [3:0]   txd_rise, txd_fall, rx_bytes;
  logic         txctl_rise, txctl_fall;
  logic         rx_avail, rx_sop, rx_eop, rx_in_reset, rx_link_up, rx_event_valid;
  logic [127:0] rx_data;
  logic [10:0]  rx_len;
  logic [2:0]   rx_event_code;
  logic [9:0]   tx_free;
  logic         tx_in_reset, tx_link_up;

  // inputs idle with the in-band link up, or unknown when planted
  logic [3:0] status = 4'hD;

  initial if ($test$plusargs("plant")) status = 4'bx;

  rgmii_mac_port dut (
    .rx_clk, .rx_rst_n, .rxd_ddr_rise(status), .rxd_ddr_fall(4'hD), .rxctl_rise(1'b0), .rxctl_fall(1'b0),
    .tx_clk, .tx_rst_n, .txd_rise, .txd_fall, .txctl_rise, .txctl_fall,
    .core_clk, .core_rst_n,
    .rx_avail, .rx_rd(1'b0), .rx_data, .rx_sop, .rx_eop, .rx_bytes, .rx_len,
    .rx_in_reset, .rx_link_up, .rx_hold(1'b0), .rx_event_valid, .rx_event_code,
    .tx_wr(1'b0), .tx_data(128'h0), .tx_eop(1'b0), .tx_bytes(4'h0),
    .tx_free, .tx_in_reset, .tx_link_up
  );

  // control outputs that must be known once every reset has ended
  wire [17:0] control = {txctl_rise, txctl_fall, txd_rise, txd_fall, rx_avail, rx_in_reset,
                         rx_link_up, rx_event_valid, tx_in_reset, tx_link_up};

  int errors;

  initial begin
    #200000;
    @(negedge rx_clk) rx_rst_n = 1;
    @(negedge tx_clk) tx_rst_n = 1;
    @(negedge core_clk) core_rst_n = 1;
    repeat (200) begin
      @(posedge core_clk);
      if (^control === 1'bx || ^tx_free === 1'bx) begin
        errors++;
        $display("%0t ERROR unknown control output %b tx_free %b", $time, control, tx_free);
      end
    end
    if (rx_in_reset || tx_in_reset) begin
      errors++;
      $display("ERROR flush did not finish");
    end
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
