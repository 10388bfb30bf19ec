`timescale 1ns/1ps

module tb_usb_fifo_bridge;

  int run_ns = 400_000;
  int seed   = 1;
  int state_seed;

  // the chip's clock, and the bridge clock at its registers 2.25 ns later, as the usb pll
  // places it (pad buffer and 1.25 ns of pll phase, nominal)
  logic chip_clk = 0, usb_clk, core_clk = 0;
  always #(50.0 / 6) chip_clk = ~chip_clk;
  assign #2.25 usb_clk = chip_clk;
  always #10 core_clk = ~core_clk;

  logic usb_rst_n = 0, core_rst_n = 0;

  wire  [7:0] pad_d;
  logic [7:0] d_out, chip_d;
  logic [7:0] d_release;
  logic       d_oe, chip_drive;
  logic       rxf_n = 1, txe_n = 1, rd_n, wr_n, oe_n, siwu_n;

  logic       usb_rx_valid, usb_rx_ready = 0, usb_tx_valid = 0, usb_tx_ready, usb_in_reset;
  logic [7:0] usb_rx_data, usb_tx_data = 0;

  for (genvar i = 0; i < 8; i++) begin : fpga_pad
    assign pad_d[i] = d_release[i] ? 1'bz : d_out[i];
  end

  assign d_oe = d_release != 8'hff;
  assign pad_d = chip_drive ? chip_d : 8'hzz;

  usb_fifo_bridge dut (
    .usb_clk(usb_clk), .usb_rst_n(usb_rst_n), .pad_d_in(pad_d), .pad_d_out(d_out), .pad_d_release(d_release),
    .pad_rxf_n(rxf_n), .pad_txe_n(txe_n), .pad_rd_n(rd_n), .pad_wr_n(wr_n), .pad_oe_n(oe_n),
    .pad_siwu_n(siwu_n),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .usb_rx_valid(usb_rx_valid), .usb_rx_data(usb_rx_data), .usb_rx_ready(usb_rx_ready),
    .usb_tx_valid(usb_tx_valid), .usb_tx_data(usb_tx_data), .usb_tx_ready(usb_tx_ready),
    .usb_in_reset(usb_in_reset)
  );

  int errors;
  int host_sent, host_got, core_got, core_sent;
  int read_cycles, write_cycles, busy_cycles, siwu_pulses, usb_resets;
  bit stall_host = 0, stall_chip_in = 0, stall_chip_out = 0;
  logic [7:0] host_next = 0, host_expect = 0, core_expect = 0;
  // bytes in flight when a domain is reset are lost, so a gap is allowed for a while after it
  realtime gap_until = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run_ns=%d", run_ns));
    state_seed = seed;
    void'($urandom(state_seed));
  end

  // chip model: outputs change 4 ns after its clock edge, inputs are taken on the edge
  logic oe_seen = 1;
  always @(posedge chip_clk) begin
    bit pop, push;
    pop  = !rd_n && !rxf_n && !oe_seen;
    push = !wr_n && !txe_n;
    oe_seen <= oe_n;
    if (!rd_n && oe_seen) begin
      $error("RD# low without OE# low in the cycle before");
      errors++;
    end
    if (push) begin
      if ($realtime > gap_until && d_out !== host_expect) begin
        $error("host received %0d, expected %0d", d_out, host_expect);
        errors++;
      end
      host_expect = d_out + 1;
      host_got++;
    end
    if (pop) begin
      host_next = host_next + 1;
      host_sent++;
    end
    if (!siwu_n) siwu_pulses++;
    if (!rd_n && !rxf_n) read_cycles++;
    if (!wr_n && !txe_n) write_cycles++;
    busy_cycles++;
    #4;
    rxf_n  = stall_host || ($urandom % 100) < 3;
    txe_n  = stall_chip_in || ($urandom % 100) < 3;
    chip_d = host_next;
  end

  always @(*) chip_drive = !oe_n;

  always @(posedge chip_clk) begin
    if (d_oe && !oe_n) begin
      $error("bus driven from both sides");
      errors++;
    end
    if (d_release != 8'h00 && d_release != 8'hff) begin
      $error("data pins enabled apart: %b", d_release);
      errors++;
    end
  end

  // core side: a byte counter in each direction
  always @(posedge core_clk) begin
    if (usb_rx_valid && usb_rx_ready) begin
      if ($realtime > gap_until && usb_rx_data !== core_expect) begin
        $error("core received %0d, expected %0d", usb_rx_data, core_expect);
        errors++;
      end
      core_expect = usb_rx_data + 1;
      core_got++;
    end
    if (usb_tx_valid && usb_tx_ready) begin
      usb_tx_data <= usb_tx_data + 1;
      core_sent++;
    end
    if (usb_in_reset && (usb_rx_valid || usb_tx_ready)) begin
      $error("host port open while in reset");
      errors++;
    end
    usb_rx_ready <= ($urandom % 100) < 90;
    usb_tx_valid <= !stall_chip_out;
  end

  initial begin
    #100 usb_rst_n = 1;
    #100 core_rst_n = 1;

    // both directions saturated
    #(run_ns / 2);
    if (read_cycles * 4 < read_cycles + write_cycles) begin
      $error("host-to-device share %0d of %0d transfer cycles", read_cycles, read_cycles + write_cycles);
      errors++;
    end
    $display("saturated: %0d read and %0d write cycles of %0d", read_cycles, write_cycles, busy_cycles);

    // USB domain reset in mid-traffic
    @(posedge usb_clk);
    #3 usb_rst_n = 0;
    usb_resets++;
    gap_until = $realtime + 3000;
    repeat (5) @(posedge usb_clk);
    #0.5 usb_rst_n = 1;

    #(run_ns / 4);

    // core domain reset in mid-traffic
    @(posedge core_clk);
    #3 core_rst_n = 0;
    gap_until = $realtime + 3000;
    repeat (3) @(posedge core_clk);
    #0.5 core_rst_n = 1;

    #(run_ns / 4);

    // drain: the core stops sending, the host stops sending
    stall_chip_out = 1;
    stall_host = 1;
    #20000;
    if (usb_rx_valid) begin
      $error("host bytes left in the bridge");
      errors++;
    end
    if (siwu_pulses == 0) begin
      $error("no send-immediate pulse after the to-host stream ran dry");
      errors++;
    end
    $display("host sent %0d, core got %0d, core sent %0d, host got %0d, send-immediate pulses %0d",
             host_sent, core_got, core_sent, host_got, siwu_pulses);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
