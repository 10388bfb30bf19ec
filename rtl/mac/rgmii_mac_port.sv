module rgmii_mac_port (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [3:0]   rxd_ddr_rise,
  input  logic [3:0]   rxd_ddr_fall,
  input  logic         rxctl_rise,
  input  logic         rxctl_fall,

  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic [3:0]   txd_rise,
  output logic [3:0]   txd_fall,
  output logic         txctl_rise,
  output logic         txctl_fall,

  input  logic         core_clk,
  input  logic         core_rst_n,

  output logic         rx_avail,
  input  logic         rx_rd,
  output logic [127:0] rx_data,
  output logic         rx_sop,
  output logic         rx_eop,
  output logic [3:0]   rx_bytes,
  output logic [10:0]  rx_len,
  output logic         rx_in_reset,
  output logic         rx_link_up,
  input  logic         rx_hold,
  output logic         rx_event_valid,
  output logic [2:0]   rx_event_code,

  input  logic         tx_wr,
  input  logic [127:0] tx_data,
  input  logic         tx_eop,
  input  logic [3:0]   tx_bytes,
  output logic [9:0]   tx_free,
  output logic         tx_in_reset,
  output logic         tx_link_up
);

  // receive
  logic        byte_valid, byte_first, frame_end, link, mode_event;
  logic [7:0]  byte_data;
  logic [10:0] byte_index, frame_length;
  logic [2:0]  end_code;

  // link held down from the core while the receive delay moves
  logic hold;

  tw_sync sync_hold (.clk(rx_clk), .rst_n(rx_rst_n), .d(rx_hold), .q(hold));

  mac_rx rx (
    .clk(rx_clk), .rst_n(rx_rst_n),
    .rxd_rise(rxd_ddr_rise), .rxd_fall(rxd_ddr_fall), .rxctl_rise, .rxctl_fall,
    .byte_valid, .byte_data, .byte_index, .byte_first, .frame_end, .end_code, .frame_length, .link,
    .mode_event, .hold
  );

  mac_rx_bridge rx_bridge (
    .rx_clk, .rx_rst_n, .byte_valid, .byte_data, .byte_index, .byte_first, .frame_end, .end_code,
    .frame_length, .mode_event,
    .core_clk, .core_rst_n, .rx_avail, .rx_rd, .rx_data, .rx_sop, .rx_eop, .rx_bytes, .rx_len,
    .rx_in_reset, .rx_event_valid, .rx_event_code
  );

  // link and receive clock watch. The beat toggles every eight rx_clk cycles
  // so that the 50 MHz core clock sees each level for at least three cycles.
  logic [3:0] beat_count;
  logic       beat, beat_core, beat_last, link_core;
  logic [3:0] silence;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) beat_count <= '0;
    else beat_count <= beat_count + 1'b1;
  end
  assign beat = beat_count[3];

  tw_sync #(.WIDTH(2)) sync_link (.clk(core_clk), .rst_n(core_rst_n), .d({beat, link}), .q({beat_core, link_core}));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_last <= 1'b0;
      silence   <= '1;
    end else begin
      beat_last <= beat_core;
      if (beat_core != beat_last) silence <= '0;
      else if (silence != '1) silence <= silence + 1'b1;
    end
  end

  assign rx_link_up = link_core && silence != '1;
  assign tx_link_up = rx_link_up;

  // transmit
  logic        frame_ready, row_read, row_eop, stop;
  logic [63:0] row_data;
  logic [2:0]  row_last;

  mac_tx_bridge tx_bridge (
    .core_clk, .core_rst_n, .tx_wr, .tx_data, .tx_eop, .tx_bytes, .tx_free, .tx_in_reset,
    .tx_clk, .tx_rst_n, .frame_ready, .row_read, .row_data, .row_eop, .row_last, .stop
  );

  mac_tx tx (
    .clk(tx_clk), .rst_n(tx_rst_n), .frame_ready, .row_read, .row_data, .row_eop, .row_last, .stop,
    .txd_rise, .txd_fall, .txctl_rise, .txctl_fall
  );

endmodule
