`timescale 1ns/1ps

module tb_top (
  input  logic        osc_25m,
  input  logic        button_n,

  input  logic [3:0]  rxc,
  input  logic [3:0]  rx_ctl,
  input  logic [15:0] rxd,
  output logic [3:0]  txc,
  output logic [3:0]  tx_ctl,
  output logic [15:0] txd,

  input  logic        usb_clkout,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  input  logic [7:0]  chip_d,
  input  logic        chip_d_oe,
  output logic [7:0]  usb_d_seen,
  output logic        fpga_d_oe,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  output logic [3:0]  led,
  output logic        core_clk_seen,
  output logic [9:0]  cells_free,
  output logic [6:0]  cells_in_flight
);

  wire [7:0]  usb_d;
  wire        mdio;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  // the chip drives the bus only while OE# is low
  assign usb_d = chip_d_oe ? chip_d : 8'bz;
  assign usb_d_seen = usb_d;
  assign fpga_d_oe  = dut.usb_d_oe;

  napier_top dut (
    .osc_25m, .button_n, .led,
    .rgmii0_rxc(rxc[0]), .rgmii0_rx_ctl(rx_ctl[0]), .rgmii0_rxd(rxd[3:0]),
    .rgmii0_txc(txc[0]), .rgmii0_tx_ctl(tx_ctl[0]), .rgmii0_txd(txd[3:0]),
    .rgmii1_rxc(rxc[1]), .rgmii1_rx_ctl(rx_ctl[1]), .rgmii1_rxd(rxd[7:4]),
    .rgmii1_txc(txc[1]), .rgmii1_tx_ctl(tx_ctl[1]), .rgmii1_txd(txd[7:4]),
    .rgmii2_rxc(rxc[2]), .rgmii2_rx_ctl(rx_ctl[2]), .rgmii2_rxd(rxd[11:8]),
    .rgmii2_txc(txc[2]), .rgmii2_tx_ctl(tx_ctl[2]), .rgmii2_txd(txd[11:8]),
    .rgmii3_rxc(rxc[3]), .rgmii3_rx_ctl(rx_ctl[3]), .rgmii3_rxd(rxd[15:12]),
    .rgmii3_txc(txc[3]), .rgmii3_tx_ctl(tx_ctl[3]), .rgmii3_txd(txd[15:12]),
    .mdc(), .mdio, .phy_reset_n(),
    .usb_clkout, .usb_d, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  import "DPI-C" function void tb_error(input string what);

  // sdram on the board: 4.5 ns clock-to-pad on every output and 0.5 ns of trace each way
  localparam real T_OUT = 5.0, T_BACK = 0.5;

  logic        dev_clk, dev_cke, dev_cs_n, dev_ras_n, dev_cas_n, dev_we_n;
  logic [1:0]  dev_ba;
  logic [12:0] dev_a;
  logic [3:0]  dev_dqm;
  logic [31:0] fpga_drive_value, fpga_drive_delayed, model_out, model_out_delayed, lane_drive;
  logic        fpga_drives, fpga_drives_delayed, model_oe, model_oe_delayed;

  always @(sdram_clk)   dev_clk   <= #(T_OUT) sdram_clk;
  always @(sdram_cke)   dev_cke   <= #(T_OUT) sdram_cke;
  always @(sdram_cs_n)  dev_cs_n  <= #(T_OUT) sdram_cs_n;
  always @(sdram_ras_n) dev_ras_n <= #(T_OUT) sdram_ras_n;
  always @(sdram_cas_n) dev_cas_n <= #(T_OUT) sdram_cas_n;
  always @(sdram_we_n)  dev_we_n  <= #(T_OUT) sdram_we_n;
  always @(sdram_ba)    dev_ba    <= #(T_OUT) sdram_ba;
  always @(sdram_a)     dev_a     <= #(T_OUT) sdram_a;
  always @(sdram_dqm)   dev_dqm   <= #(T_OUT) sdram_dqm;

  for (genvar i = 0; i < 32; i++) begin : dq_lane
    assign fpga_drive_value[i] = dut.sdram_pins.data_pad[i].out_bit;
    assign lane_drive[i]       = dut.sdram_pins.data_pad[i].drive;
  end
  assign fpga_drives = lane_drive[0];

  always @(fpga_drive_value) fpga_drive_delayed  <= #(T_OUT) fpga_drive_value;
  always @(fpga_drives)      fpga_drives_delayed <= #(T_OUT) fpga_drives;
  always @(model_out)        model_out_delayed   <= #(T_BACK) model_out;
  always @(model_oe)         model_oe_delayed    <= #(T_BACK) model_oe;

  assign sdram_dq = model_oe_delayed ? model_out_delayed : 'z;

  sdram_model sdram (
    .clk(dev_clk), .cke(dev_cke), .cs_n(dev_cs_n), .ras_n(dev_ras_n), .cas_n(dev_cas_n),
    .we_n(dev_we_n), .ba(dev_ba), .a(dev_a), .dqm(dev_dqm),
    .dq_in(fpga_drive_delayed), .dq_driven(fpga_drives_delayed),
    .dq_out(model_out), .dq_oe(model_oe)
  );

  // a timing fault of the SDRAM ends the run, since every later word is suspect
  always @(sdram.errors)
    if (sdram.errors != 0) begin
      tb_error($sformatf("sdram timing: %0d faults", sdram.errors));
      $fatal(1, "sdram model reports a timing fault");
    end

  // the sdram clock edge at the device follows every pin edge
  int sdram_pin_edges = 0, sdram_device_edges = 0;
  always @(posedge sdram_clk) sdram_pin_edges++;
  always @(posedge dev_clk) sdram_device_edges++;

  always @(posedge dut.mem_clk) begin
    if (lane_drive != {32{fpga_drives}}) tb_error("sdram data enables differ between lanes");
    if (fpga_drives && model_oe_delayed) tb_error("sdram bus contention at the FPGA pins");
    if (fpga_drives_delayed && model_oe) tb_error("sdram bus contention at the SDRAM pins");
    if (sdram_pin_edges - sdram_device_edges > 1 || sdram_device_edges > sdram_pin_edges)
      tb_error("sdram clock at the device lost an edge");
  end

  // the board reset hold of 2^16 oscillator cycles is cut short to save simulated time:
  // the counter is forced to its end value once it has started
  initial begin
    wait (dut.clocks.hold == 17'd32);
    @(negedge osc_25m);
    force dut.clocks.hold = 17'h10000;
    @(negedge osc_25m);
    release dut.clocks.hold;
  end

  assign core_clk_seen   = dut.core_clk;
  assign cells_free      = dut.core.frame_store.free_count;
  assign cells_in_flight = dut.core.frame_store.inflight;

  // dispatch probe: every packet the dispatcher takes, with its decision
  import "DPI-C" function void tb_dispatch(
    input int port, input int length, input int domain, input int seq, input int head,
    input int path, input int out_port, input int rule, input int error, input int no_match,
    input int generation, input longint engines, input int flags);

  import "DPI-C" function void tb_event(input int kind, input int a, input int b);

  // core domain reset release
  always @(posedge dut.core_rst_n) tb_event(5, 0, 0);

  logic [63:0] answer_tag;
  assign answer_tag = 64'(dut.core.cpu.msg.tag);

  always @(posedge dut.core_clk) begin
    if (dut.core_rst_n && dut.core.disp_valid && dut.core.disp_ready)
      tb_dispatch(int'(dut.core.disp_ctx.port), int'(dut.core.disp_ctx.length),
                  int'(dut.core.disp_ctx.domain), int'(dut.core.disp_ctx.seq),
                  int'(dut.core.disp_ctx.head_cell), int'(dut.core.disp_path),
                  int'(dut.core.disp_port), int'(dut.core.disp_rule), int'(dut.core.disp_error),
                  int'(dut.core.disp_no_match), int'(dut.core.disp_gen),
                  longint'(dut.core.disp_engines), int'(dut.core.disp_ctx.flags));
    if (dut.core_rst_n && dut.core.upd_grant && dut.core.upd_we)
      tb_event(1, int'(dut.core.upd_table), int'(dut.core.upd_addr));
    if (dut.core_rst_n && dut.core.wb_valid && dut.core.wb_ready)
      tb_event(2, int'(dut.core.wb_table), int'(dut.core.wb_addr));
    if (dut.core_rst_n && dut.core.fs_abort)
      tb_event(3, 0, 0);
    for (int p = 0; p < 4; p++)
      if (dut.core_rst_n && dut.rx_event_valid[p] && dut.rx_event_code[p] != 0)
        tb_event(4, p, int'(dut.rx_event_code[p]));
    // a host return or discard reaches the reorder
    if (dut.core_rst_n && dut.core.cpu.msg_valid && dut.core.cpu.msg_ready)
      tb_event(6, int'(answer_tag[31:0]), int'(answer_tag[63:32]));
  end

endmodule
