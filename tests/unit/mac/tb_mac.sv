`timescale 1ps / 1fs

module tb_mac;

  class Frame;
    byte unsigned data[$];
    int           id;
    bit           maybe;
  endclass

  // clocks: the receive clock runs ppm fast and the transmit clock ppm slow
  // against the core clock, or the other way round with a negative ppm
  int  ppm;
  bit  plant;
  real rx_half, tx_half;
  bit  rx_clk_run = 1;

  logic rx_clk = 0, tx_clk = 0, core_clk = 0;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("ppm=%d", ppm)) ppm = 100;
    plant   = $test$plusargs("plant");
    rx_half = 4000.0 / (1.0 + ppm * 1.0e-6);
    tx_half = 4000.0 / (1.0 - ppm * 1.0e-6);
  end

  initial begin
    #1;
    forever begin
      #(rx_half);
      if (rx_clk_run) rx_clk = !rx_clk;
    end
  end

  initial begin
    #1;
    forever #(tx_half) tx_clk = !tx_clk;
  end

  initial forever #(10000.0) core_clk = !core_clk;

  // device
  logic         rx_rst_n = 0, tx_rst_n = 0, core_rst_n = 0;
  logic [3:0]   rxd_ddr_rise = 0, rxd_ddr_fall = 0;
  logic         rxctl_rise = 0, rxctl_fall = 0;
  logic [3:0]   txd_rise, txd_fall;
  logic         txctl_rise, txctl_fall;
  logic         rx_avail, rx_rd, rx_sop, rx_eop, rx_in_reset, rx_link_up, rx_event_valid;
  logic [127:0] rx_data;
  logic [3:0]   rx_bytes;
  logic [10:0]  rx_len;
  logic [2:0]   rx_event_code;
  logic         tx_wr = 0, tx_eop = 0;
  logic [127:0] tx_data = 0;
  logic [3:0]   tx_bytes = 0;
  logic [9:0]   tx_free;
  logic         tx_in_reset, tx_link_up;

  // stray transfers offered while a side is in reset must be ignored
  logic         stray_rd = 0, stray_wr = 0;

  // receive delay hold, a core_clk register in the top level
  logic         rx_hold = 0;
  bit           hold_request;

  always @(negedge core_clk) rx_hold <= hold_request;

  rgmii_mac_port dut (
    .rx_clk, .rx_rst_n, .rxd_ddr_rise, .rxd_ddr_fall, .rxctl_rise, .rxctl_fall,
    .tx_clk, .tx_rst_n, .txd_rise, .txd_fall, .txctl_rise, .txctl_fall,
    .core_clk, .core_rst_n,
    .rx_avail, .rx_rd(rx_rd || stray_rd), .rx_data, .rx_sop, .rx_eop, .rx_bytes, .rx_len,
    .rx_in_reset, .rx_link_up, .rx_hold, .rx_event_valid, .rx_event_code,
    .tx_wr(tx_wr || stray_wr), .tx_data(stray_wr ? {8{16'hBAD0}} : tx_data),
    .tx_eop(tx_eop || stray_wr), .tx_bytes(stray_wr ? 4'd0 : tx_bytes),
    .tx_free, .tx_in_reset, .tx_link_up
  );

  // bookkeeping
  int errors;
  int next_id;
  int event_count[8];
  int rx_delivered, rx_lost_maybe, tx_sent, tx_lost_maybe, tx_aborted;
  Frame rx_expected[$];
  Frame tx_expected[$];
  Frame tx_todo[$];

  task automatic fail(string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
  endtask

  function automatic logic [31:0] crc32(byte unsigned data[$]);
    logic [31:0] crc = '1;
    foreach (data[i])
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ ((crc[0] ^ data[i][b]) ? 32'hEDB8_8320 : 32'h0);
    return ~crc;
  endfunction

  // a frame of len bytes including the fcs, with its id after the ethertype
  function automatic Frame make_frame(int len, bit bad_fcs = 0);
    Frame        f = new;
    logic [31:0] fcs;
    f.id = next_id++;
    for (int i = 0; i < len - 4; i++) begin
      byte unsigned b;
      if (i < 6) b = 8'h02 + 8'(i);
      else if (i < 12) b = 8'h10 + 8'(i);
      else if (i == 12) b = 8'h08;
      else if (i == 13) b = 8'h00;
      else if (i < 18) b = 8'(f.id >> (8 * (i - 14)));
      else b = 8'($urandom);
      f.data.push_back(b);
    end
    fcs = crc32(f.data);
    if (bad_fcs) fcs[5] = !fcs[5];
    for (int i = 0; i < 4; i++) f.data.push_back(fcs[8*i +: 8]);
    return f;
  endfunction

  // receive line; the in-band status nibble is sent on both edges
  bit link = 1;
  logic [3:0] status = 4'hD;
  bit rx_window;

  bit rx_release;

  task automatic rx_cycle(input logic [7:0] d, input logic dv, input logic er);
    @(negedge rx_clk);
    if (rx_release) begin
      rx_rst_n   = 1;
      rx_release = 0;
    end
    rxd_ddr_rise = d[3:0];
    rxd_ddr_fall = d[7:4];
    rxctl_rise   = dv;
    rxctl_fall   = dv ^ er;
  endtask

  task automatic rx_idle(int cycles);
    repeat (cycles) rx_cycle(link ? {status, status} : 8'h00, 1'b0, 1'b0);
  endtask

  // sends one frame with preamble and a 12-byte gap; good frames are expected
  task automatic rx_send(Frame f, bit good, int error_at = -1, int preamble = 7, int gap = 12);
    bit disturbed;
    rx_window = 0;
    repeat (preamble) rx_cycle(8'h55, 1'b1, 1'b0);
    rx_cycle(8'hD5, 1'b1, 1'b0);
    foreach (f.data[i]) rx_cycle(f.data[i], 1'b1, i == error_at);
    disturbed = rx_window;
    if (good) begin
      f.maybe = disturbed;
      rx_expected.push_back(f);
    end
    rx_idle(gap);
  endtask

  // receive windows in which the bridge may legally drop a frame: the
  // receive domain in reset, or the core reset until its flush is over
  bit core_flush;
  always @(posedge rx_clk or negedge rx_rst_n or negedge core_rst_n)
    if (!rx_rst_n || !core_rst_n || core_flush) rx_window = 1;

  always @(negedge core_rst_n) core_flush = 1;
  always @(negedge rx_in_reset) if (core_rst_n) core_flush = 0;

  // every committed frame still queued may be lost in a flush
  always @(posedge rx_in_reset) foreach (rx_expected[i]) rx_expected[i].maybe = 1;

  // a frame sent whole with the hold requested from data byte rise to byte fall
  task automatic rx_send_hold(Frame f, int rise = -1, int fall = -1, int gap = 12);
    repeat (7) rx_cycle(8'h55, 1'b1, 1'b0);
    rx_cycle(8'hD5, 1'b1, 1'b0);
    foreach (f.data[i]) begin
      if (i == rise) hold_request = 1;
      if (i == fall) hold_request = 0;
      rx_cycle(f.data[i], 1'b1, 1'b0);
    end
    rx_idle(gap);
  endtask

  task automatic check_hold(string phase, int cut, int losses, int delivered, int start_count[8]);
    int expected[8];
    expected = '{1, 0, 0, 0, cut, 0, 0, 0};
    check_events(phase, expected, start_count);
    if (link_losses - losses != 1)
      fail($sformatf("%s: %0d losses of link for one hold", phase, link_losses - losses));
    if (rx_delivered - delivered != 1)
      fail($sformatf("%s: %0d frames delivered, only the one after the hold expected", phase,
                     rx_delivered - delivered));
    if (!rx_link_up) fail($sformatf("%s: rx_link_up low after the hold", phase));
  endtask

  // core reader, whole frames at one beat a cycle
  bit          reader_on = 1;
  bit          reading;
  byte unsigned current[$];
  int          current_len;

  assign rx_rd = rx_avail && (reader_on || reading);

  // reader that stops and starts at random between frames
  bit reader_pausing;

  initial forever begin
    int cycles;
    cycles = $urandom_range(1, 60);
    repeat (cycles) @(posedge core_clk);
    if (reader_pausing) reader_on = !reader_on;
  end

  task automatic rx_check(byte unsigned got[$], int len);
    bit matched = 0;
    if (len != got.size()) fail($sformatf("rx_len %0d for a frame of %0d bytes", len, got.size()));
    if (plant && rx_delivered == 3) got[20] ^= 8'h01;
    while (rx_expected.size() != 0) begin
      Frame f = rx_expected.pop_front();
      if (f.data == got) begin
        matched = 1;
        break;
      end
      if (f.maybe) rx_lost_maybe++;
      else fail($sformatf("receive frame %0d missing or corrupt", f.id));
    end
    if (!matched) fail($sformatf("unexpected receive frame of %0d bytes", got.size()));
    rx_delivered++;
  endtask

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reading <= 0;
      current.delete();
    end else begin
      if (rx_in_reset && rx_avail) fail("rx_avail while rx_in_reset");
      if (reading && !rx_avail) fail("gap inside a receive frame");
      if (rx_rd && rx_avail) begin
        int n;
        n = rx_eop ? (rx_bytes == 0 ? 16 : int'(rx_bytes)) : 16;
        if (rx_sop) begin
          if (reading) fail("sop inside a receive frame");
          current.delete();
          current_len = rx_len;
          reading <= 1;
        end else if (!reading) fail("receive beat without sop");
        if (!rx_eop && rx_bytes != 0) fail("short beat start_count eop");
        for (int i = 0; i < n; i++) current.push_back(rx_data[8*i +: 8]);
        if (rx_eop) begin
          reading <= 0;
          rx_check(current, current_len);
        end
      end
    end
  end

  always @(posedge core_clk) if (core_rst_n && rx_event_valid) event_count[rx_event_code]++;

  // losses of link as the core counts them
  int   link_losses;
  logic link_was_up;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) link_was_up <= 0;
    else begin
      if (link_was_up && !rx_link_up) link_losses++;
      link_was_up <= rx_link_up;
    end
  end

  // good frame events count exactly the frames the core has read whole, from
  // the last core reset on, whatever the flushes dropped
  int epoch_good, epoch_delivered;

  always @(posedge core_rst_n) begin
    epoch_good      = event_count[0];
    epoch_delivered = rx_delivered;
  end

  task automatic check_taken(string phase);
    int good, delivered;
    good      = event_count[0] - epoch_good;
    delivered = rx_delivered - epoch_delivered;
    if (good != delivered)
      fail($sformatf("%s: %0d good frame events for %0d frames read", phase, good, delivered));
  endtask

  // core writer, one beat every two cycles when tx_free covers the frame
  bit writer_stop;

  initial begin
    forever begin
      Frame f;
      int   rows, beats;
      bit   broken;
      @(negedge core_clk);
      if (tx_todo.size() == 0 || writer_stop) continue;
      f     = tx_todo[0];
      rows  = (f.data.size() + 7) / 8;
      beats = (f.data.size() + 15) / 16;
      if (!core_rst_n || tx_in_reset || tx_free < rows) continue;
      void'(tx_todo.pop_front());
      broken = 0;
      for (int b = 0; b < beats; b++) begin
        logic [127:0] beat;
        int           last;
        beat = '0;
        last = f.data.size() - 16 * b;
        for (int i = 0; i < 16 && 16 * b + i < f.data.size(); i++) beat[8*i +: 8] = f.data[16*b + i];
        if (b != 0) @(negedge core_clk);
        if (!core_rst_n || tx_in_reset) begin
          broken = 1;
          break;
        end
        tx_wr    = 1;
        tx_data  = beat;
        tx_eop   = b == beats - 1;
        tx_bytes = b == beats - 1 ? 4'(last) : 4'd0;
        @(negedge core_clk);
        tx_wr  = 0;
        tx_eop = 0;
      end
      if (!broken) tx_expected.push_back(f);
    end
  end

  // every written frame not yet sent may be lost in a flush
  always @(posedge tx_in_reset) foreach (tx_expected[i]) tx_expected[i].maybe = 1;

  // transmit line monitor
  bit          tx_in_frame, tx_window, seen_frame, gap_exact;
  int          idle, gaps_checked, gaps_long;
  byte unsigned wire_bytes[$];

  always @(posedge tx_clk or negedge tx_rst_n)
    if (!tx_rst_n || tx_in_reset) tx_window = 1;

  task automatic tx_check(byte unsigned got[$], bit aborted, bit disturbed);
    byte unsigned body[$];
    bit           matched = 0;
    if (aborted || disturbed) begin
      if (!disturbed) fail("transmit frame aborted outside a reset");
      tx_aborted++;
      return;
    end
    for (int i = 0; i < 7; i++) if (got.size() <= i || got[i] != 8'h55) begin
      fail("bad preamble");
      return;
    end
    if (got.size() < 9 || got[7] != 8'hD5) begin
      fail("bad sfd");
      return;
    end
    body = got[8:$];
    while (tx_expected.size() != 0) begin
      Frame f = tx_expected.pop_front();
      if (f.data == body) begin
        matched = 1;
        break;
      end
      if (f.maybe) tx_lost_maybe++;
      else begin
        fail($sformatf("transmit frame %0d missing or corrupt", f.id));
        $display("  expected %p", f.data);
        $display("  got      %p", body);
      end
    end
    if (!matched) fail($sformatf("unexpected transmit frame of %0d bytes", body.size()));
    tx_sent++;
  endtask

  bit tx_error_seen;

  always @(posedge tx_clk) begin
    if (txctl_rise) begin
      if (!tx_in_frame) begin
        if (seen_frame && !tx_window && idle < 12) fail($sformatf("inter-frame gap of %0d bytes", idle));
        if (seen_frame && !tx_window && gap_exact) begin
          gaps_checked++;
          if (idle != 12) gaps_long++;
        end
        tx_in_frame = 1;
        tx_error_seen = 0;
        wire_bytes.delete();
      end
      if (txctl_fall != txctl_rise) tx_error_seen = 1;
      wire_bytes.push_back({txd_fall, txd_rise});
    end else begin
      if (tx_in_frame) begin
        tx_in_frame = 0;
        seen_frame = 1;
        tx_check(wire_bytes, tx_error_seen, tx_window);
        tx_window = !tx_rst_n || tx_in_reset;
        idle = 0;
      end
      idle++;
    end
  end

  // helpers
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic drain;
    int quiet = 0;
    while (quiet < 400) begin
      @(posedge core_clk);
      if (rx_avail || tx_todo.size() != 0 || tx_in_frame || tx_expected.size() != 0) quiet = 0;
      else quiet++;
    end
  endtask

  function automatic int pending_strict(Frame q[$]);
    int n = 0;
    foreach (q[i]) if (!q[i].maybe) n++;
    return n;
  endfunction

  task automatic check_events(string phase, int expected[8], int start_count[8]);
    for (int c = 0; c < 8; c++)
      if (event_count[c] - start_count[c] != expected[c])
        fail($sformatf("%s: %0d events of code %0d, expected %0d", phase, event_count[c] - start_count[c], c, expected[c]));
  endtask

  // sequence
  initial begin
    int start_count[8];
    int expected[8];
    int delivered, losses;
    int len, preamble, gap;
    Frame f;

    rx_idle(20);
    #200000;
    @(negedge rx_clk) rx_rst_n = 1;
    @(negedge tx_clk) tx_rst_n = 1;
    @(negedge core_clk) core_rst_n = 1;
    wait (!rx_in_reset && !tx_in_reset);
    tx_window = 0;
    rx_idle(50);
    if (!rx_link_up) fail("rx_link_up low with link and clock present");
    if (tx_free != 10'd512) fail($sformatf("tx_free %0d after reset", tx_free));

    // line rate, minimum frames, and transmit back to back
    $display("%0t phase: line rate", $realtime);
    start_count = event_count;
    gap_exact = 1;
    for (int i = 0; i < 200; i++) tx_todo.push_back(make_frame(64));
    for (int i = 0; i < 400; i++) rx_send(make_frame(64), 1);
    drain();
    check_taken("line rate");
    gap_exact = 0;
    expected = '{400, 0, 0, 0, 0, 0, 0, 0};
    check_events("line rate", expected, start_count);
    if (rx_delivered != 400) fail($sformatf("line rate: %0d of 400 frames delivered", rx_delivered));
    if (gaps_checked < 190 || gaps_long != 0)
      fail($sformatf("transmit gaps: %0d checked, %0d longer than 12", gaps_checked, gaps_long));

    // mixed lengths both ways
    $display("%0t phase: mixed lengths", $realtime);
    start_count = event_count;
    delivered = rx_delivered;
    for (int i = 0; i < 30; i++) tx_todo.push_back(make_frame(i < 2 ? 1522 - i : 64 + $urandom_range(0, 1458)));
    for (int i = 0; i < 30; i++) rx_send(make_frame(i < 2 ? 1522 - i : 64 + $urandom_range(0, 1458)), 1);
    for (int i = 65; i < 82; i++) begin
      tx_todo.push_back(make_frame(i));
      rx_send(make_frame(i), 1);
    end
    drain();
    check_taken("mixed lengths");
    expected = '{47, 0, 0, 0, 0, 0, 0, 0};
    check_events("mixed lengths", expected, start_count);
    if (rx_delivered - delivered != 47) fail("mixed lengths: frames lost");

    // random lengths, short preambles and gaps down to five bytes, with the
    // reader pausing between frames
    $display("%0t phase: random", $realtime);
    start_count = event_count;
    delivered = rx_delivered;
    reader_pausing = 1;
    for (int i = 0; i < 150; i++) begin
      len      = 64 + ($urandom_range(0, 3) == 0 ? $urandom_range(0, 1458) : $urandom_range(0, 64));
      preamble = $urandom_range(1, 7);
      gap      = $urandom_range(5, 20);
      rx_send(make_frame(len), 1, -1, preamble, gap);
    end
    reader_pausing = 0;
    reader_on = 1;
    drain();
    check_taken("random");
    expected = '{150, 0, 0, 0, 0, 0, 0, 0};
    check_events("random", expected, start_count);
    if (rx_delivered - delivered != 150) fail("random: frames lost");

    // receive errors, each followed by a good frame
    $display("%0t phase: receive errors", $realtime);
    start_count = event_count;
    rx_send(make_frame(100, 1), 0);
    rx_send(make_frame(64), 1);
    rx_send(make_frame(63), 0);
    rx_send(make_frame(20), 0);
    rx_send(make_frame(1523), 0);
    rx_send(make_frame(2000), 0);
    rx_send(make_frame(64), 1);
    rx_send(make_frame(200), 0, 77);
    rx_send(make_frame(1522), 1);
    f = make_frame(300);
    repeat (7) rx_cycle(8'h55, 1'b1, 1'b0);
    rx_cycle(8'hD5, 1'b1, 1'b0);
    for (int i = 0; i < 100; i++) rx_cycle(f.data[i], 1'b1, 1'b0);
    link = 0;
    rx_idle(40);
    wait_core(4);
    if (rx_link_up) fail("rx_link_up high with the in-band link down");
    link = 1;
    rx_idle(40);
    rx_send(make_frame(64), 1);
    drain();
    check_taken("receive errors");
    expected = '{4, 1, 2, 2, 1, 0, 1, 0};
    check_events("receive errors", expected, start_count);

    // in-band speed and duplex: anything but 1000 Mb/s full duplex is link
    // down, and each change into such a state raises one event 7
    $display("%0t phase: in-band speed and duplex", $realtime);
    start_count = event_count;
    delivered = rx_delivered;
    status = 4'hB;
    rx_idle(40);
    wait_core(4);
    if (rx_link_up) fail("rx_link_up high with the PHY at 100 Mb/s");
    rx_send(make_frame(64), 0);
    status = 4'hD;
    rx_idle(40);
    wait_core(4);
    if (!rx_link_up) fail("rx_link_up low after the PHY returned to 1000 Mb/s full duplex");
    rx_send(make_frame(64), 1);
    f = make_frame(64);
    repeat (7) rx_cycle(8'h55, 1'b1, 1'b0);
    rx_cycle(8'hD5, 1'b1, 1'b0);
    foreach (f.data[i]) rx_cycle(f.data[i], 1'b1, 1'b0);
    status = 4'h5;
    rx_idle(40);
    wait_core(4);
    if (rx_link_up) fail("rx_link_up high with the PHY at half duplex");
    status = 4'h9;
    rx_idle(20);
    status = 4'h0;
    rx_idle(20);
    status = 4'h9;
    rx_idle(40);
    wait_core(4);
    if (rx_link_up) fail("rx_link_up high with the PHY at 10 Mb/s");
    status = 4'hD;
    rx_idle(40);
    rx_send(make_frame(64), 1);
    drain();
    check_taken("in-band speed and duplex");
    expected = '{2, 0, 0, 0, 2, 0, 0, 3};
    check_events("in-band speed and duplex", expected, start_count);
    if (rx_delivered - delivered != 2) fail($sformatf("in-band speed and duplex: %0d of 2 frames delivered",
                                                      rx_delivered - delivered));

    // overflow while the core stops reading
    $display("%0t phase: overflow", $realtime);
    start_count = event_count;
    delivered = rx_delivered;
    reader_on = 0;
    for (int i = 0; i < 140; i++) rx_send(make_frame(64), i < 128);
    wait_core(100);
    reader_on = 1;
    for (int i = 0; i < 10; i++) rx_send(make_frame(64), 1);
    drain();
    check_taken("overflow");
    expected = '{138, 0, 0, 0, 0, 12, 0, 0};
    check_events("overflow", expected, start_count);
    if (rx_delivered - delivered != 138) fail($sformatf("overflow: %0d of 138 frames delivered", rx_delivered - delivered));

    // receive delay hold: a frame that overlaps it in any part is cut, and the hold is one
    // loss of link however many frames it cuts
    $display("%0t phase: receive hold", $realtime);
    start_count = event_count;
    delivered = rx_delivered;
    losses = link_losses;
    fork
      rx_idle(400);
      begin
        wait_core(20);
        hold_request = 1;
        wait_core(284);
        hold_request = 0;
      end
    join
    rx_send(make_frame(64), 1);
    drain();
    check_taken("receive hold, idle");
    check_hold("receive hold, idle", 0, losses, delivered, start_count);

    // raised 100 bytes into a 1,522-byte frame for the 284 cycles of a one-tap move
    start_count = event_count;
    delivered = rx_delivered;
    losses = link_losses;
    rx_send_hold(make_frame(1522), 100, 100 + 284 * 20 / 8);
    rx_send(make_frame(64), 1);
    drain();
    check_taken("receive hold, one frame");
    check_hold("receive hold, one frame", 1, losses, delivered, start_count);

    // raised in the first frame and dropped in the third
    start_count = event_count;
    delivered = rx_delivered;
    losses = link_losses;
    rx_send_hold(make_frame(64), 30);
    rx_send_hold(make_frame(200));
    rx_send_hold(make_frame(64), -1, 30);
    rx_send(make_frame(64), 1);
    drain();
    check_taken("receive hold, three frames");
    check_hold("receive hold, three frames", 3, losses, delivered, start_count);

    // receive reset alone in mid-frame, then a frame from the first cycle after it
    $display("%0t phase: receive reset", $realtime);
    start_count = event_count;
    for (int i = 0; i < 40; i++) tx_todo.push_back(make_frame(64 + 8 * i));
    for (int i = 0; i < 5; i++) rx_send(make_frame(64), 1);

    // three committed frames wait unread, so the flush drops them
    reader_on = 0;
    for (int i = 0; i < 3; i++) rx_send(make_frame(64), 1);
    f = make_frame(500);
    repeat (7) rx_cycle(8'h55, 1'b1, 1'b0);
    rx_cycle(8'hD5, 1'b1, 1'b0);
    for (int i = 0; i < 200; i++) rx_cycle(f.data[i], 1'b1, 1'b0);
    rx_rst_n = 0;
    stray_rd = 1;
    rx_idle(30);
    rx_release = 1;
    rx_window = 0;
    reader_on = 1;
    rx_send(make_frame(64), 1);
    stray_rd = 0;
    for (int i = 0; i < 5; i++) rx_send(make_frame(64), 1);
    drain();
    check_taken("receive reset");
    if (event_count[4] - start_count[4] != 1) fail("receive reset: no single cut-frame event");
    if (pending_strict(rx_expected) != 0) fail("receive reset: committed frames not delivered");

    // receive clock lost in mid-frame with its domain held in reset
    $display("%0t phase: receive clock loss", $realtime);
    start_count = event_count;
    f = make_frame(400);
    fork
      begin
        repeat (7) rx_cycle(8'h55, 1'b1, 1'b0);
        rx_cycle(8'hD5, 1'b1, 1'b0);
        for (int i = 0; i < 400; i++) rx_cycle(f.data[i], 1'b1, 1'b0);
        rx_idle(12);
      end
      begin
        repeat (100) @(negedge rx_clk);
        rx_clk_run = 0;
        rx_rst_n = 0;
        wait_core(100);
        if (rx_link_up) fail("rx_link_up high without a receive clock");
        rx_clk_run = 1;
        @(negedge rx_clk);
        @(negedge rx_clk) rx_rst_n = 1;
      end
    join
    rx_window = 0;
    for (int i = 0; i < 5; i++) rx_send(make_frame(64), 1);
    drain();
    check_taken("receive clock loss");
    if (event_count[4] - start_count[4] != 1) fail("receive clock loss: no single cut-frame event");
    if (event_count[0] - start_count[0] != 5) fail("receive clock loss: frames after the clock returned not committed");
    if (pending_strict(rx_expected) != 0) fail("receive clock loss: committed frames not delivered");

    // core reset alone in mid-traffic both ways
    $display("%0t phase: core reset", $realtime);
    for (int i = 0; i < 60; i++) tx_todo.push_back(make_frame(64 + 16 * i));
    fork
      for (int i = 0; i < 60; i++) rx_send(make_frame(64 + 16 * (i % 8)), 1);
      begin
        wait (reading);
        wait_core(1);
        core_rst_n = 0;
        wait_core(20);
        @(negedge core_clk) core_rst_n = 1;
        wait (!tx_in_reset);
        tx_window = 0;
      end
    join
    drain();
    check_taken("core reset");
    if (pending_strict(rx_expected) != 0) fail("core reset: committed frames not delivered");
    if (pending_strict(tx_expected) != 0) fail("core reset: written frames not sent");

    // transmit reset alone in mid-frame, then a write in the first cycle after it
    $display("%0t phase: transmit reset", $realtime);
    for (int i = 0; i < 30; i++) tx_todo.push_back(make_frame(64 + 32 * i));
    wait (tx_in_frame && wire_bytes.size() > 40);
    @(negedge tx_clk) tx_rst_n = 0;
    wait (tx_in_reset);
    @(negedge core_clk) stray_wr = 1;
    @(negedge core_clk) stray_wr = 0;
    repeat (20) @(negedge tx_clk);
    tx_rst_n = 1;
    wait (!tx_in_reset);
    tx_window = 0;
    drain();
    check_taken("transmit reset");
    if (pending_strict(tx_expected) != 0) fail("transmit reset: written frames not sent");
    if (tx_aborted == 0) fail("transmit reset: no aborted frame seen");

    $display("rx: %0d delivered, %0d lost in flushes; tx: %0d sent, %0d lost in flushes, %0d cut",
             rx_delivered, rx_lost_maybe, tx_sent, tx_lost_maybe, tx_aborted);
    $display("events: good %0d fcs %0d runt %0d oversize %0d cut %0d overflow %0d rx_er %0d speed or duplex %0d",
             event_count[0], event_count[1], event_count[2], event_count[3], event_count[4],
             event_count[5], event_count[6], event_count[7]);
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
