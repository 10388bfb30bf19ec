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
  output logic [6:0]  cells_in_flight,
  output logic [3:0][4:0][6:0] delay_taps,

  input  logic [31:0] backdoor_count,
  input  logic [3:0]  backdoor_kind,
  input  logic [15:0] backdoor_address,
  input  logic [63:0] backdoor_value
);

  wire [7:0]  usb_d;
  wire        mdio;
  logic       mdc;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  // the chip drives the bus only while OE# is low
  assign usb_d = chip_d_oe ? chip_d : 8'bz;
  assign usb_d_seen = usb_d;
  assign fpga_d_oe  = dut.usb_d_release != 8'hff;

  // RXC reaches the receive I/O registers through the primary clock network 2.1 ns after the
  // PHY's edge, inside the 1.6 to 2.6 ns of the interface budget. The delay is laid on the pin,
  // which has no other load, and each port has its own process because a delayed assignment
  // that a later change of the same variable overtakes is dropped.
  localparam real T_RXC_NETWORK = 2.1;

  logic [3:0] rxc_network;

  for (genvar p = 0; p < 4; p++) begin : rxc_delay
    logic late = 1'b0;
    always @(rxc[p]) late <= #(T_RXC_NETWORK) rxc[p];
    assign rxc_network[p] = late;
  end

  napier_top dut (
    .osc_25m, .button_n, .led,
    .rgmii0_rxc(rxc_network[0]), .rgmii0_rx_ctl(rx_ctl[0]), .rgmii0_rxd(rxd[3:0]),
    .rgmii0_txc(txc[0]), .rgmii0_tx_ctl(tx_ctl[0]), .rgmii0_txd(txd[3:0]),
    .rgmii1_rxc(rxc_network[1]), .rgmii1_rx_ctl(rx_ctl[1]), .rgmii1_rxd(rxd[7:4]),
    .rgmii1_txc(txc[1]), .rgmii1_tx_ctl(tx_ctl[1]), .rgmii1_txd(txd[7:4]),
    .rgmii2_rxc(rxc_network[2]), .rgmii2_rx_ctl(rx_ctl[2]), .rgmii2_rxd(rxd[11:8]),
    .rgmii2_txc(txc[2]), .rgmii2_tx_ctl(tx_ctl[2]), .rgmii2_txd(txd[11:8]),
    .rgmii3_rxc(rxc_network[3]), .rgmii3_rx_ctl(rx_ctl[3]), .rgmii3_rxd(rxd[15:12]),
    .rgmii3_txc(txc[3]), .rgmii3_tx_ctl(tx_ctl[3]), .rgmii3_txd(txd[15:12]),
    .mdc, .mdio, .phy_reset_n(),
    .usb_clkout, .usb_d, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  import "DPI-C" function void tb_error(input string what);

  // sdram on the board: 3.0 ns clock-to-pad on every output (the I/O register and pad buffer,
  // nominal) and 0.5 ns of trace each way. The delay must stay below the 5 ns high time of
  // the clock, because Verilator drops a delayed assignment that a later change overtakes.
  localparam real T_OUT = 3.5, T_BACK = 0.5;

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

  // phys at addresses 0 to 3 on one management bus, with the pull-up standing in as a
  // driver while neither end drives
  localparam real MDIO_OUT_MIN [4] = '{0.0, 0.0, 100.0, 0.0};
  localparam real MDIO_OUT_MAX [4] = '{319.0, 300.0, 200.0, 0.0};

  logic [3:0] phy_mdio_drive, phy_mdio_out;
  logic       phy_mdio_value;

  always_comb begin
    phy_mdio_value = 1'b1;
    for (int p = 0; p < 4; p++)
      if (phy_mdio_drive[p]) phy_mdio_value = phy_mdio_out[p];
  end

  assign mdio = |phy_mdio_drive || !dut.mdio_oe ? phy_mdio_value : 1'bz;

  for (genvar p = 0; p < 4; p++) begin : phy
    mdio_phy #(.ADDRESS(5'(p)), .OUT_MIN(MDIO_OUT_MIN[p]), .OUT_MAX(MDIO_OUT_MAX[p])) management (
      .mdc, .mdio, .sta_drive(dut.mdio_oe), .drive(phy_mdio_drive[p]), .out(phy_mdio_out[p])
    );

    // every register write a phy applies, as event 10 with phy x 32 + register and value
    always @(management.writes)
      if (management.writes != 0)
        tb_event(10, p * 32 + int'(management.last_register), int'(management.last_value));

    always @(management.errors)
      if (management.errors != 0)
        tb_error($sformatf("mdio phy %0d: %0d faults", p, management.errors));
  end

  // a core domain reset stops mdc low and releases mdio at once
  always @(negedge dut.core_rst_n) begin
    #1;
    if (mdc || dut.mdio_oe) tb_error("mdio: mdc high or mdio driven in a core reset");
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

  // receive delay cells: the tap count of each, every step as event 45 (a = 8 x port + cell,
  // cell 4 being RX_CTL, b = taps) and every fault of the control sequence as an error
  for (genvar p = 0; p < 4; p++) begin : delay_probe
    for (genvar i = 0; i < 4; i++) begin : rxd_cell
      assign delay_taps[p][i] = 7'(dut.port[p].pins.rxd_ddr[i].rxd_delay.taps);
      always @(dut.port[p].pins.rxd_ddr[i].rxd_delay.taps)
        tb_event(45, 8 * p + i, dut.port[p].pins.rxd_ddr[i].rxd_delay.taps);
      always @(dut.port[p].pins.rxd_ddr[i].rxd_delay.faults)
        if (dut.port[p].pins.rxd_ddr[i].rxd_delay.faults != 0)
          tb_error($sformatf("receive delay: %s", dut.port[p].pins.rxd_ddr[i].rxd_delay.fault_text));
    end
    assign delay_taps[p][4] = 7'(dut.port[p].pins.rxctl_delay.taps);
    always @(dut.port[p].pins.rxctl_delay.taps)
      tb_event(45, 8 * p + 4, dut.port[p].pins.rxctl_delay.taps);
    always @(dut.port[p].pins.rxctl_delay.faults)
      if (dut.port[p].pins.rxctl_delay.faults != 0)
        tb_error($sformatf("receive delay: %s", dut.port[p].pins.rxctl_delay.fault_text));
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

  // backdoor into core memories, in a module of its own so that the netlist shell can replace it
  core_backdoor backdoor (
    .clk     (dut.core_clk),
    .count   (backdoor_count),
    .kind    (backdoor_kind),
    .address (backdoor_address),
    .value   (backdoor_value)
  );

  // core cycle probe: events at the core ports and at the reorder's ports, by core cycle
  import "DPI-C" function void tb_cycle(input string line);

  longint core_cycle = 0;
  logic   core_rst_seen = 1'b0;
  logic   msg_offered = 1'b0;
  logic [3:0] tx_link_seen = '0, tx_in_reset_seen = '0;
  logic   usb_reset_seen = 1'b0;

  // a rotate-and-xor hash of every frame the core takes, so the checker knows which ones
  logic [3:0][63:0] rx_hash = '0;

  function automatic logic [63:0] beat_hash(input logic [63:0] hash, input logic [127:0] beat,
                                            input logic [3:0] bytes);
    logic [127:0] kept;
    kept = bytes == 4'd0 ? beat : beat & ((128'd1 << (8 * bytes)) - 128'd1);
    return {hash[62:0], hash[63]} ^ kept[63:0] ^ kept[127:64];
  endfunction

  logic [63:0] msg_tag;
  assign msg_tag = 64'(dut.core.cpu.msg.tag);

  always @(posedge dut.core_clk) begin
    core_cycle <= core_cycle + 1;

    // core ports
    if (dut.core_rst_n && !core_rst_seen) tb_cycle($sformatf("%0d reset", core_cycle));
    if (!dut.core_rst_n && core_rst_seen) tb_cycle($sformatf("%0d resetin", core_cycle));
    core_rst_seen <= dut.core_rst_n;
    for (int p = 0; p < 4; p++) begin
      if (dut.core.rx_avail[p] && dut.core.rx_rd[p] && dut.core.rx_sop[p])
        tb_cycle($sformatf("%0d rx %0d %0d %0h", core_cycle, p, dut.core.rx_len[p],
                           dut.core.rx_data[p]));
      if (dut.core.rx_avail[p] && dut.core.rx_rd[p]) begin
        automatic logic [63:0] hash = beat_hash(dut.core.rx_sop[p] ? 64'd0 : rx_hash[p],
                                                dut.core.rx_data[p], dut.core.rx_bytes[p]);
        rx_hash[p] <= hash;
        if (dut.core.rx_eop[p]) tb_cycle($sformatf("%0d rxend %0d %0h", core_cycle, p, hash));
      end
      if (dut.core.rx_event_valid[p])
        tb_cycle($sformatf("%0d rxe %0d %0d", core_cycle, p, dut.core.rx_event_code[p]));
      if (dut.core.tx_link_up[p] != tx_link_seen[p] || dut.core.tx_in_reset[p] != tx_in_reset_seen[p])
        tb_cycle($sformatf("%0d txs %0d %0d %0d", core_cycle, p, dut.core.tx_link_up[p],
                           dut.core.tx_in_reset[p]));
    end
    tx_link_seen     <= dut.core.tx_link_up;
    tx_in_reset_seen <= dut.core.tx_in_reset;
    if (dut.core.usb_rx_valid && dut.core.usb_rx_ready)
      tb_cycle($sformatf("%0d usbi %0d", core_cycle, dut.core.usb_rx_data));
    if (dut.core.usb_tx_valid && dut.core.usb_tx_ready)
      tb_cycle($sformatf("%0d usbo %0d", core_cycle, dut.core.usb_tx_data));
    // the host port in reset, from the usb domain or its own soft reset
    if (dut.core.host.port_reset != usb_reset_seen)
      tb_cycle($sformatf("%0d usbr %0d", core_cycle, dut.core.host.port_reset));
    usb_reset_seen <= dut.core.host.port_reset;

    // reorder ports
    if (dut.core_rst_n) begin
      if (dut.core.dispatcher.order.arr_valid && dut.core.dispatcher.order.arr_ready)
        tb_cycle($sformatf("%0d arr %0d %0d %0d %0d %0d %0d %0d", core_cycle,
                           dut.core.dispatcher.order.arr.domain, dut.core.dispatcher.order.arr.seq,
                           dut.core.dispatcher.order.arr.path, dut.core.dispatcher.order.arr.port,
                           dut.core.dispatcher.order.arr.length, dut.core.dispatcher.order.arr.head,
                           dut.core.dispatcher.order.now));
      if (dut.core.cpu.msg_valid && !msg_offered)
        tb_cycle($sformatf("%0d msg %0d %0d %0d %0d %0d %0d", core_cycle,
                           dut.core.cpu.msg.discard, msg_tag, dut.core.cpu.msg.port,
                           dut.core.cpu.msg.length, dut.core.cpu.msg.has_head,
                           dut.core.cpu.msg.head));
      if (dut.core.dispatcher.order.issue)
        tb_cycle($sformatf("%0d iss %0d %0d %0d", core_cycle, dut.core.dispatcher.order.op.kind,
                           dut.core.dispatcher.order.op.domain, dut.core.dispatcher.order.op.slot));
      if (dut.core.enq_valid)
        tb_cycle($sformatf("%0d enq %0d %0d %0d %0d", core_cycle, dut.core.enq_port,
                           dut.core.enq.kind, dut.core.enq.head, dut.core.enq.length));
      if (dut.core.egress_bus.done_take)
        tb_cycle($sformatf("%0d done %0d %0d %0d %0d %0d %0d", core_cycle,
                           dut.core.egress_bus.done_port, dut.core.egress_bus.done_kind,
                           dut.core.egress_bus.done_cells, dut.core.egress_bus.done_flush,
                           dut.core.egress_bus.done_link, dut.core.egress_bus.done_head));
      if (dut.core.host_sent)
        tb_cycle($sformatf("%0d sent %0d", core_cycle, dut.core.host_sent_rows));
      if (dut.core.outcome_valid)
        tb_cycle($sformatf("%0d out %0d %0d %0d %0d %0d", core_cycle, dut.core.outcome.path,
                           dut.core.outcome.reason, dut.core.outcome.slot,
                           dut.core.outcome.arrival.domain, dut.core.outcome.arrival.seq));
      if (dut.core.fault_valid)
        tb_cycle($sformatf("%0d fault %0d %0d %0d %0d", core_cycle, dut.core.fault.late,
                           dut.core.fault.domain, dut.core.fault.seq, dut.core.fault.slot));
    end
    msg_offered <= dut.core.cpu.msg_valid && !dut.core.cpu.msg_ready;
  end

  // trace: the capture's inputs as it sees them (the record FIFO's ready, the trace control
  // register and the packet outcomes and faults of the reorder), each logged with the cycle
  // count that the unit takes its timestamps from, which the core reset clears
  longint     trace_cycle = 0;
  logic       trace_ready_seen = 1'b0;
  logic [7:0] trace_control_seen = '0;

  always @(posedge dut.core_clk or negedge dut.core_rst_n)
    if (!dut.core_rst_n) trace_cycle <= 0;
    else                 trace_cycle <= trace_cycle + 1;

  always @(posedge dut.core_clk) begin
    if (dut.core_rst_n && dut.trace_ready != trace_ready_seen)
      tb_event(20, int'(dut.trace_ready), int'(trace_cycle));
    if (dut.core_rst_n && dut.core.trace_control != trace_control_seen)
      tb_event(21, int'(dut.core.trace_control), int'(trace_cycle));
    if (dut.core_rst_n && dut.core.outcome_valid) tb_event(22, 0, int'(trace_cycle));
    if (dut.core_rst_n && dut.core.fault_valid) tb_event(23, 0, int'(trace_cycle));
    trace_ready_seen   <= dut.trace_ready;
    trace_control_seen <= dut.core.trace_control;
  end

  // the SDRAM side is slowed by holding the controller's refresh request between two times
  // given in ns (+sdram_refresh_from, +sdram_refresh_until), so the trace FIFO can fill
  initial begin
    longint refresh_from, refresh_until;
    if ($value$plusargs("sdram_refresh_from=%d", refresh_from) &&
        $value$plusargs("sdram_refresh_until=%d", refresh_until)) begin
      #(refresh_from);
      force dut.trace_memory.controller.refresh_due = 1'b1;
      #(refresh_until - refresh_from);
      release dut.trace_memory.controller.refresh_due;
    end
  end

  // reset points: the eight domain resets (0 to 7, as the domain reset register), the write
  // sides of the receive bridges (8 to 11), the write side of the USB bridge's host FIFO (12),
  // the core side of each transmit bridge (13 to 16), the write side of the trace record FIFO
  // (17) and the SDRAM controller (18). Each level is high while the point is out of reset.
  import "DPI-C" function void tb_reset_edge(input int point, input int level);

  localparam int POINTS = 19;

  logic [POINTS-1:0] point_open, point_clock, point_transfer;

  for (genvar p = 0; p < 4; p++) begin : bridge_point
    assign point_open[8 + p]      = !dut.port[p].mac.rx_bridge.write_stop;
    assign point_clock[8 + p]     = dut.rx_clk[p];
    assign point_transfer[8 + p]  = dut.port[p].mac.rx_bridge.first;
    assign point_open[13 + p]     = !dut.tx_in_reset[p];
    assign point_clock[13 + p]    = dut.core_clk;
    assign point_transfer[13 + p] = dut.tx_wr[p];
  end

  assign point_open[7:0]  = {dut.usb_rst_n, dut.mem_rst_n, dut.core_rst_n, dut.tx_rst_n, dut.rx_rst_n};
  assign point_clock[7:0] = {dut.usb_clk, dut.mem_clk, dut.core_clk, dut.tx_clk, dut.rx_clk};
  assign point_transfer[7:0] = '0;

  assign point_open[12]      = !dut.usb.host_in_reset;
  assign point_clock[12]     = dut.usb_clk;
  assign point_transfer[12]  = dut.usb.took_byte;
  assign point_open[17]      = !dut.trace_memory.records.wr_in_reset;
  assign point_clock[17]     = dut.core_clk;
  assign point_transfer[17]  = dut.trace_memory.records.push;
  assign point_open[18]      = dut.mem_rst_n;
  assign point_clock[18]     = dut.mem_clk;
  assign point_transfer[18]  = !dut.mem_cs_n && !(dut.mem_ras_n && dut.mem_cas_n && dut.mem_we_n);

  // edges as events 40 (into reset) and 41 (out of reset), and the first transfer after each
  // release as event 42 with the number of the port's own cycles from the release, the
  // first cycle being 1
  for (genvar i = 0; i < POINTS; i++) begin : reset_point
    int waited = 0;

    always @(point_open[i]) begin
      tb_event(point_open[i] ? 41 : 40, i, 0);
      tb_reset_edge(i, int'(point_open[i]));
    end

    always @(posedge point_clock[i]) begin
      if (!point_open[i]) waited <= 1;
      else if (waited != 0) begin
        if (point_transfer[i]) begin
          tb_event(42, i, waited);
          waited <= 0;
        end else begin
          waited <= waited + 1;
        end
      end
    end
  end

  // a later board reset (button or loss of PLL lock) has its hold cut short the same way
  logic board_ran = 1'b0;

  always @(posedge dut.board_ready) board_ran <= 1'b1;

  always @(negedge dut.board_ready)
    if (board_ran) begin
      wait (dut.clocks.hold == 17'd32);
      @(negedge osc_25m);
      force dut.clocks.hold = 17'h10000;
      @(negedge osc_25m);
      release dut.clocks.hold;
    end

  // no port moves data while the logic behind it is in reset, checked once the power-on
  // reset has ended, since two-state flops start at zero. The transmit output cells show
  // their last sampled value for one more cycle.
  logic tx_reset_seen = 1'b0;

  always @(posedge dut.usb_clk)
    if (board_ran && !dut.usb_rst_n && (!usb_rd_n || !usb_wr_n))
      tb_error("usb: RD# or WR# low in a USB reset");

  always @(posedge dut.mem_clk)
    if (board_ran && !dut.mem_rst_n && point_transfer[18])
      tb_error("sdram: command in a memory reset");

  always @(posedge dut.tx_clk) begin
    if (board_ran && tx_reset_seen && !dut.tx_rst_n && tx_ctl != 4'b0)
      tb_error("rgmii: TX_CTL high in a transmit reset");
    tx_reset_seen <= !dut.tx_rst_n;
  end

  always @(posedge dut.core_clk)
    for (int p = 0; p < 4; p++) begin
      if (dut.rx_in_reset[p] && dut.rx_rd[p] && dut.rx_avail[p]) tb_error("receive bridge read in reset");
      if (dut.tx_in_reset[p] && dut.tx_wr[p]) tb_error("transmit bridge written in reset");
    end

endmodule
