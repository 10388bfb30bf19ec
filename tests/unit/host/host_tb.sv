`timescale 1ns / 1ps

module host_tb;
  import np_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        por_n = 1'b0;

  always #10 clk = ~clk;

  logic        usb_rx_valid = 1'b0, usb_rx_ready;
  logic [7:0]  usb_rx_data = '0;
  logic        usb_tx_valid, usb_tx_ready = 1'b0;
  logic [7:0]  usb_tx_data;
  logic        usb_in_reset = 1'b0;
  logic [3:0]  link_up = 4'h5, clk_alive = 4'hE;
  logic        pll_lock = 1'b1;
  logic [7:0]  domain_in_reset = 8'h00;
  logic [7:0]  gen = '0;
  logic [7:0]  domain_reset_req;
  logic        stats_clear;
  logic [19:0] timeout;
  logic [7:0]  domain_hold_limit, total_hold_limit, egress_cap, trace_control;
  logic [11:0] trace_rule;
  logic [31:0] trace_post;
  logic [4:0]  trace_ring;
  logic [3:0]  trace_status = 4'hA;
  logic [31:0] trace_index = 32'h0001_2345;
  logic        trace_read_valid, trace_read_ready = 1'b0;
  logic [31:0] trace_read_first;
  logic [15:0] trace_read_count;
  logic        trace_read_abort;
  logic        trace_msg_valid = 1'b0;
  logic [7:0]  trace_msg_data = '0;
  logic        trace_msg_last = 1'b0;
  logic        trace_msg_ready;
  logic        cnt_rd_req;
  logic [15:0] cnt_rd_addr;
  logic        cnt_rd_valid = 1'b0;
  logic [35:0] cnt_rd_data = '0;
  logic        msg_discarded, commit_applied, commit_refused, txn_discarded, wb_applied;
  logic [2:0]  events_dropped;
  logic        wb_valid = 1'b0, wb_ready;
  logic [1:0]  wb_table = '0;
  logic [12:0] wb_addr = '0;
  logic [71:0] wb_word = '0;
  logic        upd_req, upd_grant = 1'b0, upd_we;
  logic [1:0]  upd_table;
  logic [12:0] upd_addr;
  logic [71:0] upd_word;
  logic        upd_bump_gen;
  logic        rb_req;
  logic [1:0]  rb_table;
  logic [12:0] rb_addr;
  logic        rb_valid = 1'b0;
  logic [71:0] rb_word = '0;
  logic        cpu_tx_valid = 1'b0, cpu_tx_ready, cpu_tx_last = 1'b0, cpu_restart;
  logic [7:0]  cpu_tx_data = '0;
  logic        ret_valid, ret_ready = 1'b1, ret_discard;
  logic [63:0] ret_tag;
  logic [1:0]  ret_port;
  logic [10:0] ret_length;
  logic        ret_byte_valid, ret_byte_ready = 1'b1, ret_abort;
  logic [7:0]  ret_byte;
  logic        mdio_command_valid;
  logic [31:0] mdio_command;
  logic        mdio_busy = 1'b0, mdio_no_response = 1'b0;
  logic [15:0] mdio_read_data = '0;
  logic [3:0][6:0] rx_delay_target, rx_delay_taps = '0;
  logic [3:0]  rx_delay_write, rx_delay_moving = '0;

  host_port dut (.*);

  int delay_writes [4] = '{0, 0, 0, 0};

  always @(posedge clk)
    for (int p = 0; p < 4; p++) if (rx_delay_write[p]) delay_writes[p]++;

  // cpu returns and discards as the cpu path takes them
  int          cpu_requests = 0, cpu_discards = 0;
  logic [63:0] cpu_tag_seen;
  logic [1:0]  cpu_port_seen;
  logic [10:0] cpu_length_seen;
  byte unsigned cpu_bytes [$];

  always @(posedge clk) begin
    if (ret_valid && ret_ready) begin
      cpu_requests++;
      if (ret_discard) cpu_discards++;
      cpu_tag_seen    = ret_tag;
      cpu_port_seen   = ret_port;
      cpu_length_seen = ret_length;
    end
    if (ret_byte_valid && ret_byte_ready) cpu_bytes.push_back(ret_byte);
  end

  longint cycle = 0;
  int     errors = 0;
  int     plant = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0d: %s", cycle, message);
  endtask

  // (72,64) extended Hamming code as the interface gives it
  function automatic logic [71:0] encode(logic [63:0] data);
    logic [6:0] check = '0;
    int j = 0;
    for (int p = 1; p <= 71; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (data[j]) check ^= 7'(p);
        j++;
      end
    end
    return {^{data, check}, check, data};
  endfunction

  // host to device stream
  byte unsigned to_device [$];
  int           rx_gap_percent = 20;
  bit           rx_first_after_reset = 0;

  // device to host stream, parsed into messages
  typedef struct {
    byte unsigned kind;
    byte unsigned payload [$];
    int           idles;
  } message_t;
  message_t     from_device [$];
  byte unsigned tx_bytes [$];
  int           tx_ready_percent = 80;

  // events counted
  int n_discarded = 0, n_applied = 0, n_refused = 0, n_txn_discarded = 0, n_wb_applied = 0;
  int n_events_dropped = 0, n_events_seen = 0, idle_run = 0;

  // lookup unit model
  typedef struct {
    int          table_;
    int          addr;
    logic [71:0] word;
  } write_t;

  typedef struct {
    write_t writes [$];
    bit     bump;
    int     bump_at;
    int     readbacks;
    longint opened;
  } window_t;

  window_t     windows [$];
  window_t     current;
  bit          granted = 0;
  bit          draining = 0;
  int          drain_left = 0;
  int          drain_max = 30;
  logic [71:0] table_words [4][int];
  logic [71:0] tree_image [int];
  bit          tree_held = 0;
  write_t      tree_held_write;
  int          rb_pipe_valid [$];
  logic [71:0] rb_pipe_word [$];
  int          lone_words = 0;

  // write-back source
  write_t      wb_queue [$];
  write_t      wb_taken [$];
  int          wb_lost = 0;

  // counter read port
  int          cnt_delay = -1;
  logic [35:0] cnt_value;
  logic [15:0] cnt_address;

  // trace readout stand-in: answers a read with one trace data message
  byte unsigned trace_bytes [$];
  int           trace_reads = 0;
  logic [31:0]  trace_first_seen;
  int           trace_count_seen;

  // domain reset pulses seen
  logic [7:0]  reset_pulses [$];
  int          clear_pulses = 0;

  function automatic logic [71:0] stored(int table_, int addr);
    if (table_ == 0) return 72'h3;
    if (table_words[table_].exists(addr)) return table_words[table_][addr];
    return '0;
  endfunction

  task automatic tree_write(write_t w);
    tree_image[w.addr] = w.word;
  endtask

  // one cycle: drive after the falling edge, then look at what the rising edge takes
  always @(negedge clk) begin
    #1;
    step_drive();
    #1;
    step_settle();
    cycle++;
  end

  task automatic step_drive();
    // usb receive
    usb_rx_valid = 1'b0;
    if (!usb_in_reset && to_device.size() > 0 &&
        (rx_first_after_reset || $urandom_range(99) >= rx_gap_percent)) begin
      usb_rx_valid = 1'b1;
      usb_rx_data  = to_device[0];
    end
    rx_first_after_reset = 0;
    usb_tx_ready = !usb_in_reset && $urandom_range(99) < tx_ready_percent;

    // window
    if (rst_n) begin
      if (draining) begin
        if (drain_left == 0) begin
          granted  = 1;
          draining = 0;
          // the lookup unit clears its write-back slots when the grant rises
          wb_lost += wb_queue.size();
          wb_queue.delete();
          current.writes.delete();
          current.bump      = 0;
          current.bump_at   = -1;
          current.readbacks = 0;
          current.opened    = cycle;
        end else drain_left--;
      end
    end
    upd_grant = granted;

    // readback pipe
    rb_valid = 1'b0;
    if (rb_pipe_valid.size() > 0 && rb_pipe_valid[0] <= cycle) begin
      void'(rb_pipe_valid.pop_front());
      rb_valid = 1'b1;
      rb_word  = rb_pipe_word.pop_front();
    end

    // write-backs, offered only between windows
    wb_valid = 1'b0;
    if (wb_queue.size() > 0 && !granted && !draining) begin
      wb_valid   = 1'b1;
      wb_table   = 2'(wb_queue[0].table_);
      wb_addr    = 13'(wb_queue[0].addr);
      wb_word    = wb_queue[0].word;
    end

    // trace readout
    trace_read_ready = trace_bytes.size() == 0;
    trace_msg_valid  = trace_bytes.size() > 0;
    trace_msg_data   = trace_bytes.size() > 0 ? trace_bytes[0] : 8'h0;
    trace_msg_last   = trace_bytes.size() == 1;

    // counter reads
    cnt_rd_valid = 1'b0;
    if (cnt_delay == 0) begin
      cnt_rd_valid = 1'b1;
      cnt_rd_data  = cnt_value;
    end
    if (cnt_delay >= 0) cnt_delay--;
  endtask

  task automatic step_settle();
    if (usb_rx_valid && usb_rx_ready) void'(to_device.pop_front());
    if (usb_tx_valid && usb_in_reset) fail("usb_tx_valid while the usb domain is in reset");
    if (usb_rx_ready && usb_in_reset) fail("usb_rx_ready while the usb domain is in reset");
    if (usb_tx_valid && usb_tx_ready) begin
      tx_bytes.push_back(usb_tx_data);
      parse_tx();
    end

    if (!rst_n) return;

    if (trace_msg_valid && trace_msg_ready) void'(trace_bytes.pop_front());
    if (trace_read_abort) trace_bytes.delete();
    if (trace_read_valid && trace_read_ready) begin
      int length = 4 + 32 * int'(trace_read_count);
      trace_reads++;
      trace_first_seen = trace_read_first;
      trace_count_seen = int'(trace_read_count);
      trace_bytes = '{8'hB0, 8'(length), 8'(length >> 8), trace_read_first[7:0],
                      trace_read_first[15:8], trace_read_first[23:16], trace_read_first[31:24]};
      for (int i = 0; i < 32 * int'(trace_read_count); i++) trace_bytes.push_back(8'(i ^ 8'h5A));
    end

    if (msg_discarded) n_discarded++;
    n_events_dropped += int'(events_dropped);
    if (commit_applied) n_applied++;
    if (commit_refused) n_refused++;
    if (txn_discarded) n_txn_discarded++;
    if (wb_applied) n_wb_applied++;
    if (domain_reset_req != 0) reset_pulses.push_back(domain_reset_req);
    if (stats_clear) clear_pulses++;

    if (cnt_rd_req) begin
      if (cnt_delay >= 0) fail("a second counter read gen_before the first was answered");
      cnt_delay   = $urandom_range(5);
      cnt_address = cnt_rd_addr;
      cnt_value   = {4'($urandom), 32'($urandom)};
    end

    if (wb_valid && wb_ready) wb_taken.push_back(wb_queue.pop_front());

    // table write port
    if (upd_we && !granted) fail("upd_we outside a window");
    if (rb_req && !granted) fail("rb_req outside a window");
    if (rb_req && upd_we) fail("rb_req and upd_we in one cycle");
    if (upd_bump_gen && !granted) fail("upd_bump_gen outside a window");
    if (granted) begin
      if (upd_we) begin
        write_t w = '{int'(upd_table), int'(upd_addr), upd_word};
        current.writes.push_back(w);
        if (w.table_ == 0) begin
          if (tree_held) begin
            if ((tree_held_write.addr ^ w.addr) == 1) begin
              tree_write(tree_held_write);
              tree_write(w);
              tree_held = 0;
            end else begin
              lone_words++;
              tree_held_write = w;
            end
          end else begin
            tree_held = 1;
            tree_held_write = w;
          end
        end else begin
          if (tree_held) begin
            lone_words++;
            tree_held = 0;
          end
          table_words[w.table_][w.addr] = w.word;
        end
      end
      if (upd_bump_gen && !current.bump) begin
        current.bump = 1;
        current.bump_at = current.writes.size();
      end
      if (rb_req && !upd_we) begin
        current.readbacks++;
        rb_pipe_valid.push_back(int'(cycle) + 3);
        rb_pipe_word.push_back(stored(int'(rb_table), int'(rb_addr)));
      end
      if (!upd_req) begin
        if (tree_held) begin
          lone_words++;
          tree_held = 0;
        end
        granted = 0;
        windows.push_back(current);
        if (current.bump) gen = gen + 1'b1;
      end
    end else if (upd_req && !draining) begin
      draining   = 1;
      drain_left = $urandom_range(drain_max);
    end
  endtask

  task automatic parse_tx();
    int length;
    if (tx_bytes.size() == 1 && tx_bytes[0] == 8'h00) begin
      idle_run++;
      tx_bytes.delete();
      return;
    end
    if (tx_bytes.size() < 3) return;
    length = int'(tx_bytes[1]) | (int'(tx_bytes[2]) << 8);
    if (tx_bytes.size() < 3 + length) return;
    begin
      message_t m;
      m.kind = tx_bytes[0];
      m.payload = {};
      for (int i = 0; i < length; i++) m.payload.push_back(tx_bytes[3 + i]);
      m.idles = idle_run;
      idle_run = 0;
      if (m.kind == 8'hC0) n_events_seen++;
      from_device.push_back(m);
      tx_bytes.delete();
    end
  endtask

  // host side helpers
  task automatic send(byte unsigned kind, byte unsigned payload [$], int length = -1);
    int n = length < 0 ? payload.size() : length;
    to_device.push_back(kind);
    to_device.push_back(8'(n));
    to_device.push_back(8'(n >> 8));
    foreach (payload[i]) to_device.push_back(payload[i]);
  endtask

  task automatic wait_sent(int limit = 20000);
    int waited = 0;
    while (to_device.size() > 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("host bytes not taken, %0d left", to_device.size()));
        to_device.delete();
        return;
      end
    end
  endtask

  task automatic receive(output message_t m, input string what, input int limit = 20000);
    int waited = 0;
    while (from_device.size() == 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("no reply to %s", what));
        m.kind = 0;
        m.payload = {};
        return;
      end
    end
    m = from_device.pop_front();
  endtask

  task automatic quiet(int cycles = 50);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic logic [31:0] le32(byte unsigned p [$], int at);
    return {p[at + 3], p[at + 2], p[at + 1], p[at]};
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    send(8'h01, '{address[7:0], address[15:8], data[7:0], data[15:8], data[23:16], data[31:24]});
    wait_sent();
    quiet(4);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    message_t m;
    byte unsigned tag = 8'($urandom);
    send(8'h02, '{address[7:0], address[15:8], tag});
    receive(m, $sformatf("read of 0x%04h", address));
    data = 'x;
    if (m.kind != 8'h81 || m.payload.size() != 5)
      fail($sformatf("read of 0x%04h: reply 0x%02h of %0d bytes", address, m.kind,
                     m.payload.size()));
    else if (m.payload[0] != tag)
      fail($sformatf("read of 0x%04h: tag 0x%02h, expected 0x%02h", address, m.payload[0], tag));
    else data = le32(m.payload, 1);
  endtask

  task automatic check_reg(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // transactions
  typedef struct {
    int          table_;
    int          addr;
    logic [63:0] data;
  } staged_t;

  task automatic txn_begin(int number);
    send(8'h10, '{8'(number), 8'(number >> 8)});
  endtask

  task automatic txn_write(staged_t s);
    send(8'h11, '{8'(s.table_), 8'(s.addr), 8'(s.addr >> 8), s.data[7:0], s.data[15:8],
                  s.data[23:16], s.data[31:24], s.data[39:32], s.data[47:40], s.data[55:48],
                  s.data[63:56]});
  endtask

  task automatic txn_commit(int number, int count);
    send(8'h12, '{8'(number), 8'(number >> 8), 8'(count), 8'(count >> 8)});
  endtask

  task automatic txn_abort(int number);
    send(8'h13, '{8'(number), 8'(number >> 8)});
  endtask

  // a random transaction body, tree words always as whole rows
  function automatic void random_body(ref staged_t body [$], input int words);
    body = {};
    while (body.size() < words) begin
      int t = $urandom_range(3);
      if (t == 0 && words - body.size() >= 2) begin
        int row = $urandom_range(2047);
        body.push_back('{0, 2 * row, {$urandom, $urandom}});
        body.push_back('{0, 2 * row + 1, {$urandom, $urandom}});
      end else begin
        if (t == 0) t = 3;
        body.push_back('{t, t == 3 ? $urandom_range(2047) : $urandom_range(6143),
                         {$urandom, $urandom}});
      end
    end
  endfunction

  task automatic expect_status(int number, int status, logic [7:0] generation, string what);
    message_t m;
    receive(m, what);
    if (m.kind != 8'h90 || m.payload.size() != 4) begin
      fail($sformatf("%s: reply 0x%02h of %0d bytes, expected commit status", what, m.kind,
                     m.payload.size()));
      return;
    end
    if ((int'(m.payload[0]) | (int'(m.payload[1]) << 8)) != number)
      fail($sformatf("%s: status for transaction %0d, expected %0d", what,
                     int'(m.payload[0]) | (int'(m.payload[1]) << 8), number));
    if (int'(m.payload[2]) != status)
      fail($sformatf("%s: status %0d, expected %0d", what, m.payload[2], status));
    if (m.payload[3] != generation)
      fail($sformatf("%s: generation %0d in the status, expected %0d", what, m.payload[3],
                     generation));
  endtask

  task automatic wait_windows(int count, int limit = 20000);
    int waited = 0;
    while (windows.size() < count || granted || draining) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%0d windows seen, expected %0d", windows.size(), count));
        return;
      end
    end
  endtask

  // the writes of one window against the staged words: both streams (the tree
  // and the other tables) take every staged word once in order
  task automatic compare_stream(string what, string name, write_t got [$], write_t expected [$]);
    if (got.size() != expected.size()) begin
      fail($sformatf("%s: %s took %0d words, expected %0d", what, name, got.size(),
                     expected.size()));
      return;
    end
    foreach (got[i])
      if (!same(got[i], expected[i])) begin
        fail($sformatf("%s: %s word %0d is table %0d address %0d code %018h, expected table %0d address %0d code %018h",
                       what, name, i, got[i].table_, got[i].addr, got[i].word,
                       expected[i].table_, expected[i].addr, expected[i].word));
        return;
      end
  endtask

  task automatic check_window(window_t w, staged_t body [$], string what, bit inject = 0,
                              logic [71:0] pattern = '0);
    write_t expect0 [$], expect2 [$];
    write_t got0 [$], got2 [$];
    write_t x;
    logic [71:0] word;
    if (!w.bump) fail($sformatf("%s: window without upd_bump_gen", what));
    else if (w.bump_at != w.writes.size())
      fail($sformatf("%s: upd_bump_gen with write %0d of %0d", what, w.bump_at, w.writes.size()));
    foreach (body[i]) begin
      word = encode(body[i].data);
      // a planted wrong check bit on the second word
      if (plant == 1 && i == 1) word[64] = !word[64];
      x.table_ = body[i].table_;
      x.addr   = body[i].addr;
      x.word   = inject && i == 0 ? word ^ pattern : word;
      if (body[i].table_ != 0) expect2.push_back(x);
      else expect0.push_back(x);
    end
    foreach (w.writes[i]) begin
      if (w.writes[i].table_ != 0) got2.push_back(w.writes[i]);
      else got0.push_back(w.writes[i]);
    end
    compare_stream(what, "tree", got0, expect0);
    compare_stream(what, "tables 1 to 3", got2, expect2);
  endtask

  // a whole transaction that must be applied
  task automatic commit_applied_case(int number, int words, string what, bit inject = 0,
                                     logic [71:0] pattern = '0);
    staged_t body [$];
    int first_window = windows.size();
    int applied = n_applied;
    logic [7:0] gen_before = gen;
    random_body(body, words);
    txn_begin(number);
    foreach (body[i]) txn_write(body[i]);
    txn_commit(number, body.size());
    // an applied commit reports the generation it made
    expect_status(number, 0, gen_before + 8'd1, what);
    wait_windows(first_window + 1);
    if (windows.size() != first_window + 1)
      fail($sformatf("%s: %0d windows, expected one", what, windows.size() - first_window));
    else check_window(windows[first_window], body, what, inject, pattern);
    if (gen != gen_before + 8'd1) fail($sformatf("%s: generation %0d, expected %0d", what, gen,
                                             gen_before + 8'd1));
    if (n_applied != applied + 1) fail($sformatf("%s: commits applied not counted once", what));
  endtask

  // a commit that must be refused, with no window
  task automatic refused_case(string what, int number, int status);
    int first_window = windows.size();
    int refused = n_refused;
    expect_status(number, status, gen, what);
    quiet(100);
    if (windows.size() != first_window || granted || draining)
      fail($sformatf("%s: a window opened for a refused commit", what));
    if (n_refused != refused + 1) fail($sformatf("%s: commits refused not counted once", what));
  endtask

  // a refused commit inside a hold: no new window, and the held one stays
  task automatic refused_case_held(string what, int number, int status);
    int first_window = windows.size();
    int refused = n_refused;
    expect_status(number, status, gen, what);
    quiet(100);
    if (windows.size() != first_window || !granted)
      fail($sformatf("%s: the held window closed", what));
    if (n_refused != refused + 1) fail($sformatf("%s: commits refused not counted once", what));
  endtask

  task automatic do_reset(bit power);
    @(negedge clk);
    rst_n = 1'b0;
    if (power) por_n = 1'b0;
    granted = 0;
    draining = 0;
    gen = '0;
    tree_held = 0;
    rb_pipe_valid.delete();
    rb_pipe_word.delete();
    to_device.delete();
    from_device.delete();
    tx_bytes.delete();
    cnt_delay = -1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    por_n = 1'b1;
    rx_first_after_reset = 1;
  endtask

  task automatic usb_reset(int cycles);
    @(negedge clk);
    usb_in_reset = 1'b1;
    to_device.delete();
    tx_bytes.delete();
    repeat (cycles) @(negedge clk);
    usb_in_reset = 1'b0;
    rx_first_after_reset = 1;
  endtask

  // bad messages, each followed by a good read; the interface gives no event codes,
  // so only the event message itself is checked
  task automatic bad_message(byte unsigned kind, int length, string what);
    message_t m;
    byte unsigned payload [$];
    int discarded = n_discarded;
    for (int i = 0; i < length; i++) payload.push_back(8'($urandom));
    send(kind, payload);
    receive(m, what);
    if (m.kind != 8'hC0 || m.payload.size() != 5)
      fail($sformatf("%s: reply 0x%02h of %0d bytes, expected an event", what, m.kind,
                     m.payload.size()));
    check_reg(16'h0000, 32'h4E50_0102, {what, ", then id"});
    if (n_discarded != discarded + 1)
      fail($sformatf("%s: %0d messages counted as discarded, expected 1", what,
                     n_discarded - discarded));
  endtask

  // a return and a discard reach the cpu path whole, with no reply, and a cpu
  // frame message from the cpu path leaves between replies
  task automatic cpu_messages();
    byte unsigned payload [$];
    logic [63:0] tag = {$urandom, $urandom};
    message_t m;
    int requests = cpu_requests;
    cpu_bytes.delete();
    for (int i = 0; i < 8; i++) payload.push_back(tag[8 * i +: 8]);
    payload.push_back(8'd2);
    for (int i = 0; i < 70; i++) payload.push_back(8'(i * 7));
    send(8'h20, payload);
    wait_sent();
    quiet(10);
    if (cpu_requests != requests + 1 || cpu_tag_seen != tag || cpu_port_seen != 2'd2 ||
        cpu_length_seen != 11'd70 || cpu_discards != 0)
      fail($sformatf("CPU return: %0d requests, tag %h, port %0d, length %0d",
                     cpu_requests - requests, cpu_tag_seen, cpu_port_seen, cpu_length_seen));
    if (cpu_bytes.size() != 70) fail($sformatf("CPU return: %0d frame bytes", cpu_bytes.size()));
    else foreach (cpu_bytes[i])
      if (cpu_bytes[i] != 8'(i * 7)) fail($sformatf("CPU return: frame byte %0d differs", i));
    send(8'h21, payload[0:7]);
    wait_sent();
    quiet(10);
    if (cpu_requests != requests + 2 || cpu_discards != 1 || cpu_tag_seen != tag)
      fail("CPU discard not passed on");
    check_reg(16'h0000, 32'h4E50_0102, "after the CPU messages");

    // a cpu frame message offered while a read waits for its reply
    send(8'h02, '{8'h00, 8'h00, 8'h5A});
    fork
      begin
        @(negedge clk);
        cpu_tx_valid = 1'b1;
        for (int i = 0; i < 13; i++) begin
          cpu_tx_data = i == 0 ? 8'hA0 : i == 1 ? 8'd10 : i == 2 ? 8'd0 : 8'(i);
          cpu_tx_last = i == 12;
          do @(posedge clk); while (!cpu_tx_ready);
          @(negedge clk);
        end
        cpu_tx_valid = 1'b0;
        cpu_tx_last  = 1'b0;
      end
    join_none
    receive(m, "CPU frame message");
    if (m.kind != 8'hA0 || m.payload.size() != 10 || m.payload[9] != 8'd12)
      fail($sformatf("CPU frame message: 0x%02h of %0d bytes", m.kind, m.payload.size()));
    receive(m, "read beside a CPU frame");
    if (m.kind != 8'h81 || m.payload.size() != 5 || m.payload[0] != 8'h5A)
      fail($sformatf("read beside a CPU frame: reply 0x%02h of %0d bytes", m.kind,
                     m.payload.size()));
    $display("cpu messages: %0d errors", errors);
  endtask


  // alignment: idle bytes, header-only discards, the event slot and sync
  task automatic expect_event(byte unsigned kind, int length, string what);
    message_t m;
    receive(m, what);
    if (m.kind != 8'hC0 || m.payload.size() != 5 || m.payload[0] != 8'd1 || m.payload[1] != kind ||
        {m.payload[3], m.payload[2]} != 16'(length) || m.payload[4] != 8'd0)
      fail($sformatf("%s: reply 0x%02h of %0d bytes, expected the event for 0x%02h of %0d bytes",
                     what, m.kind, m.payload.size(), kind, length));
  endtask

  task automatic expect_read(byte unsigned tag, string what);
    message_t m;
    receive(m, what);
    if (m.kind != 8'h81 || m.payload.size() != 5 || m.payload[0] != tag ||
        le32(m.payload, 1) != 32'h4E50_0102)
      fail($sformatf("%s: reply 0x%02h of %0d bytes", what, m.kind, m.payload.size()));
  endtask

  task automatic send_sync(logic [31:0] tag, int idles = 1534);
    repeat (idles) to_device.push_back(8'h00);
    send(8'h03, '{tag[7:0], tag[15:8], tag[23:16], tag[31:24]});
  endtask

  task automatic expect_sync(logic [31:0] tag, string what);
    message_t m;
    receive(m, what, 2000000);
    if (m.kind != 8'h83 || m.payload.size() != 4 || le32(m.payload, 0) != tag)
      fail($sformatf("%s: reply 0x%02h of %0d bytes, expected the sync reply", what, m.kind,
                     m.payload.size()));
    else if (m.idles != 32776)
      fail($sformatf("%s: %0d idle bytes before the sync reply", what, m.idles));
  endtask

  // a cpu frame message of the given length, one byte offered every pace cycles
  task automatic cpu_frame(int frame_bytes, int pace, byte unsigned mark);
    int total = 13 + frame_bytes;
    for (int i = 0; i < total; i++) begin
      repeat (pace - 1) @(negedge clk);
      cpu_tx_valid = 1'b1;
      cpu_tx_data  = i == 0 ? 8'hA0 : i == 1 ? 8'(total - 3) : i == 2 ? 8'((total - 3) >> 8) :
                     i == 3 ? mark : 8'(i);
      cpu_tx_last  = i == total - 1;
      do @(posedge clk); while (!cpu_tx_ready);
      @(negedge clk);
      cpu_tx_valid = 1'b0;
      cpu_tx_last  = 1'b0;
    end
  endtask

  task automatic alignment();
    message_t m;
    int discarded = n_discarded, seen = n_events_seen, dropped = n_events_dropped;
    logic [31:0] tag;
    byte unsigned none [$];

    // idle bytes before, between and after messages are ignored
    repeat (5) to_device.push_back(8'h00);
    send(8'h02, '{8'h00, 8'h00, 8'h31});
    to_device.push_back(8'h00);
    send(8'h02, '{8'h00, 8'h00, 8'h32});
    repeat (3) to_device.push_back(8'h00);
    expect_read(8'h31, "read after idle bytes");
    expect_read(8'h32, "read between idle bytes");
    wait_sent();
    quiet(20);
    if (n_discarded != discarded) fail("idle bytes counted as discarded messages");

    // over-long lengths drop only the header, and the next byte is a type byte
    header_only(8'h20, 1532, "CPU return of a 1,523-byte frame");
    header_only(8'h01, 1532, "register write of 1,532 bytes");
    header_only(8'h55, 16'hFFFF, "unknown type of 65,535 bytes");
    header_only(8'h03, 16'h0600, "sync of 1,536 bytes");
    bad_message(8'h03, 3, "sync of 3 bytes");
    bad_message(8'h03, 5, "sync of 5 bytes");

    // a flood of discards with the to-host side stalled: the parser goes on,
    // four events wait and the rest are dropped and counted
    begin
      int saved = tx_ready_percent;
      int flood_discarded = n_discarded, flood_dropped = n_events_dropped;
      tx_ready_percent = 0;
      quiet(4);
      for (int k = 0; k < 40; k++) send(8'h55, none, 16'hF000 + k);
      wait_sent(1000);
      quiet(20);
      if (from_device.size() != 0 || tx_bytes.size() != 0)
        fail("event flood: bytes sent with the to-host side stalled");
      tx_ready_percent = saved;
      for (int k = 0; k < 4; k++) expect_event(8'h55, 16'hF000 + k, "event flood");
      quiet(200);
      if (from_device.size() != 0) fail($sformatf("event flood: %0d more messages",
                                                  from_device.size()));
      if (n_discarded - flood_discarded != 40 || n_events_dropped - flood_dropped != 36)
        fail($sformatf("event flood: %0d discarded, %0d events dropped, expected 40 and 36",
                       n_discarded - flood_discarded, n_events_dropped - flood_dropped));
    end

    // sync on an aligned port
    tag = 32'hC0DE_0001;
    send_sync(tag);
    expect_sync(tag, "sync");
    check_reg(16'h0000, 32'h4E50_0102, "id after a sync");

    // a cpu frame message in progress is completed before the run, and the
    // next one waits for the sync reply
    tag = 32'h5EED_0002;
    fork
      begin
        cpu_frame(600, 5, 8'h01);
        cpu_frame(64, 1, 8'h02);
      end
      begin
        wait (tx_bytes.size() > 20);
        send_sync(tag, 16);
      end
    join
    receive(m, "first CPU frame around a sync");
    if (m.kind != 8'hA0 || m.payload.size() != 610 || m.payload[0] != 8'h01)
      fail($sformatf("first CPU frame around a sync: 0x%02h of %0d bytes", m.kind,
                     m.payload.size()));
    expect_sync(tag, "sync during a CPU frame");
    receive(m, "second CPU frame around a sync");
    if (m.kind != 8'hA0 || m.payload.size() != 74 || m.payload[0] != 8'h02 || m.idles != 0)
      fail($sformatf("second CPU frame around a sync: 0x%02h of %0d bytes", m.kind,
                     m.payload.size()));

    // a waiting event goes out before the run
    begin
      int saved = tx_ready_percent;
      tx_ready_percent = 0;
      send(8'h66, '{8'h01, 8'h02});
      tag = 32'h0000_0003;
      send_sync(tag, 0);
      wait_sent();
      quiet(20);
      tx_ready_percent = saved;
      expect_event(8'h66, 2, "event waiting at a sync");
      expect_sync(tag, "sync behind an event");
    end

    // a trace answer is sent whole before the run
    tag = 32'h7ACE_0004;
    send(8'h30, '{8'h10, 8'h00, 8'h00, 8'h00, 8'd3, 8'h00});
    send_sync(tag, 0);
    receive(m, "trace answer before a sync");
    if (m.kind != 8'hB0 || m.payload.size() != 4 + 3 * 32)
      fail($sformatf("trace answer before a sync: 0x%02h of %0d bytes", m.kind, m.payload.size()));
    expect_sync(tag, "sync after a trace read");

    // misaligned by a lost byte: a register write whose length byte is lost,
    // then orphan table writes; the sync restores alignment
    begin
      byte unsigned stream [$] = '{8'h01, 8'h00, 8'h11, 8'h00, 8'hBC, 8'h0A, 8'h00, 8'h00};
      for (int k = 0; k < 6; k++) begin
        stream.push_back(8'h11); stream.push_back(8'd11); stream.push_back(8'h00);
        stream.push_back(8'h01); stream.push_back(8'(7 * k)); stream.push_back(8'h00);
        for (int b = 0; b < 8; b++) stream.push_back(8'(8'hA0 + 16 * k + b));
      end
      foreach (stream[i]) to_device.push_back(stream[i]);
      tag = 32'hA11C_0005;
      send_sync(tag);
      while (1) begin
        receive(m, "misaligned stream", 2000000);
        if (m.kind == 8'h83 || m.kind == 8'h00) break;
      end
      if (m.kind != 8'h83 || le32(m.payload, 0) != tag || m.idles != 32776)
        fail($sformatf("sync after a lost byte: reply 0x%02h, %0d idle bytes", m.kind, m.idles));
      check_reg(16'h0000, 32'h4E50_0102, "id after a sync that restored alignment");
      check_reg(16'h0011, 32'h0000_0ABC, "trace rule untouched by the misaligned bytes");
    end

    // a usb reset in the run cuts the sync, and a new one is answered
    tag = 32'h0BAD_0006;
    send_sync(tag, 0);
    wait (idle_run > 1000);
    usb_reset(8);
    quiet(50);
    if (from_device.size() != 0) fail("sync reply after a usb reset in its run");
    idle_run = 0;
    tag = 32'h600D_0007;
    send_sync(tag, 0);
    expect_sync(tag, "sync after a usb reset in the run");

    // every discarded message was answered by an event or counted as dropped
    quiet(100);
    if (n_discarded - discarded != n_events_seen - seen + n_events_dropped - dropped)
      fail($sformatf("%0d messages discarded, %0d events sent, %0d dropped",
                     n_discarded - discarded, n_events_seen - seen, n_events_dropped - dropped));
    $display("alignment: %0d discarded, %0d events sent, %0d dropped, %0d errors",
             n_discarded - discarded, n_events_seen - seen, n_events_dropped - dropped, errors);
  endtask

  task automatic header_only(byte unsigned kind, int length, string what);
    byte unsigned none [$];
    int discarded = n_discarded;
    send(kind, none, length);
    to_device.push_back(8'h00);
    send(8'h02, '{8'h00, 8'h00, 8'h44});
    expect_event(kind, length, what);
    expect_read(8'h44, {what, ", then a read"});
    if (n_discarded != discarded + 1)
      fail($sformatf("%s: %0d messages counted as discarded, expected 1", what,
                     n_discarded - discarded));
  endtask

  function automatic bit same(write_t a, write_t b);
    return a.table_ == b.table_ && a.addr == b.addr && a.word == b.word;
  endfunction

  initial main();

  task automatic main();
    int seed;
    logic [31:0] data;
    message_t m;
    staged_t body [$], body2 [$];
    int first_window;
    logic [7:0] gen_before;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("rx_gap=%d", rx_gap_percent));
    void'($value$plusargs("tx_ready=%d", tx_ready_percent));
    for (int t = 0; t < 4; t++) table_words[t].delete();

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    por_n = 1'b1;
    quiet(5);

    // reset values and read-only registers
    check_reg(16'h0000, 32'h4E50_0102, "id");
    check_reg(16'h0001, {15'd0, domain_in_reset, pll_lock, clk_alive, link_up}, "status");
    domain_in_reset = 8'hA5; link_up = 4'hC; clk_alive = 4'h3; pll_lock = 1'b0;
    check_reg(16'h0001, {15'd0, 8'hA5, 1'b0, 4'h3, 4'hC}, "status");
    check_reg(16'h0002, 32'd0, "generation");
    check_reg(16'h0004, 32'd50_000, "timeout");
    check_reg(16'h0005, 32'd128, "domain hold limit");
    check_reg(16'h0006, 32'd192, "total hold limit");
    check_reg(16'h0007, 32'd64, "egress cap");
    for (int a = 8; a <= 12; a++) check_reg(16'(a), 32'd0, "reset value");
    for (int a = 16'h10; a <= 16'h12; a++) check_reg(16'(a), 32'd0, "reset value");
    check_reg(16'h0013, {28'd0, trace_status}, "trace status");
    check_reg(16'h0014, trace_index, "trace write index");
    check_reg(16'h0015, 32'd20, "trace ring size");
    for (int p = 0; p < 4; p++) check_reg(16'(16'h001C + p), 32'd81, "receive delay reset value");
    begin
      logic [15:0] unused [$] = '{16'h0003, 16'h000D, 16'h0016, 16'h001B, 16'h0042,
                                  16'h00FF, 16'h0800, 16'h1800, 16'h2800};
      foreach (unused[i]) check_reg(unused[i], 32'd0, "unused or write-only address");
    end
    if (timeout != 20'd50_000 || domain_hold_limit != 8'd128 || total_hold_limit != 8'd192 ||
        egress_cap != 8'd64)
      fail("register outputs differ from their reset values");

    // writes, clamping and ignored writes; a timeout of zero is taken to read as 1
    begin
      logic [31:0] cases [$] = '{32'd0, 32'd1, 32'd777, 32'd275_000, 32'd275_001, 32'hFFFF_FFFF};
      logic [31:0] clamp [$] = '{32'd1, 32'd1, 32'd777, 32'd275_000, 32'd275_000, 32'd275_000};
      foreach (cases[i]) begin
        reg_write(16'h0004, cases[i]);
        check_reg(16'h0004, clamp[i], $sformatf("timeout after writing %0d", cases[i]));
        if (timeout != clamp[i][19:0]) fail("timeout output differs from the register");
      end
    end
    reg_write(16'h0005, 32'd129);  check_reg(16'h0005, 32'd128, "domain hold limit clamp");
    reg_write(16'h0005, 32'd0);    check_reg(16'h0005, 32'd0, "domain hold limit zero");
    reg_write(16'h0005, 32'd77);   check_reg(16'h0005, 32'd77, "domain hold limit");
    if (domain_hold_limit != 8'd77) fail("domain hold limit output");
    reg_write(16'h0006, 32'd193);  check_reg(16'h0006, 32'd192, "total hold limit clamp");
    reg_write(16'h0006, 32'h100);  check_reg(16'h0006, 32'd192, "total hold limit clamp");
    reg_write(16'h0006, 32'd150);  check_reg(16'h0006, 32'd150, "total hold limit");
    if (total_hold_limit != 8'd150) fail("total hold limit output");
    reg_write(16'h0007, 32'd65);   check_reg(16'h0007, 32'd64, "egress cap clamp");
    reg_write(16'h0007, 32'd5);    check_reg(16'h0007, 32'd5, "egress cap");
    if (egress_cap != 8'd5) fail("egress cap output");
    reg_write(16'h0009, 32'h1234_5678); check_reg(16'h0009, 32'h1234_5678, "inject pattern 0");
    reg_write(16'h000A, 32'h9ABC_DEF0); check_reg(16'h000A, 32'h9ABC_DEF0, "inject pattern 1");
    reg_write(16'h000B, 32'hFFFF_FF5A); check_reg(16'h000B, 32'h0000_005A, "inject pattern 2");
    reg_write(16'h0008, 32'h0000_0006); check_reg(16'h0008, 32'h0000_0000, "inject control, bit 0 only");
    reg_write(16'h0010, 32'h0000_00FD); check_reg(16'h0010, 32'h0000_00FD, "trace control");
    if (trace_control != 8'hFD) fail("trace control output");
    reg_write(16'h0011, 32'hFFFF_FABC); check_reg(16'h0011, 32'h0000_0ABC, "trace rule");
    if (trace_rule != 12'hABC) fail("trace rule output");
    reg_write(16'h0012, 32'hDEAD_BEEF); check_reg(16'h0012, 32'hDEAD_BEEF, "trace post count");
    if (trace_post != 32'hDEAD_BEEF) fail("trace post count output");
    reg_write(16'h0015, 32'd5);  check_reg(16'h0015, 32'd6, "trace ring size clamp");
    reg_write(16'h0015, 32'd21); check_reg(16'h0015, 32'd20, "trace ring size clamp");
    reg_write(16'h0015, 32'd9);  check_reg(16'h0015, 32'd9, "trace ring size");
    if (trace_ring != 5'd9) fail("trace ring size output");
    rx_delay_taps[1] = 7'd100;
    rx_delay_moving[1] = 1'b1;
    reg_write(16'h001D, 32'hFFFF_FF85);
    check_reg(16'h001D, {15'd0, 1'b1, 1'b0, 7'd100, 1'b0, 7'h05}, "receive delay 1");
    check_reg(16'h001C, 32'd81, "receive delay 0 untouched");
    if (rx_delay_target != {7'd81, 7'd81, 7'h05, 7'd81} || delay_writes[1] != 1 ||
        delay_writes[0] + delay_writes[2] + delay_writes[3] != 0)
      fail("receive delay outputs or write pulses");
    rx_delay_taps[1] = 7'd0;
    rx_delay_moving[1] = 1'b0;
    reg_write(16'h0000, 32'h0); check_reg(16'h0000, 32'h4E50_0102, "id after a write");
    reg_write(16'h0002, 32'h55); check_reg(16'h0002, 32'd0, "generation after a write");
    reg_write(16'h000C, 32'hF); check_reg(16'h000C, 32'd0, "counter high after a write");
    reg_write(16'h0016, 32'h1234); check_reg(16'h0016, 32'd0, "unused address after a write");
    $display("registers: %0d errors", errors);

    // domain reset pulses
    reset_pulses.delete();
    for (int b = 0; b < 8; b++) begin
      reg_write(16'h0003, 32'(1 << b));
      quiet(5);
      if (reset_pulses.size() != 1 || reset_pulses[0] != 8'(1 << b))
        fail($sformatf("domain reset bit %0d: %0d pulses, first %02h", b, reset_pulses.size(),
                       reset_pulses.size() > 0 ? reset_pulses[0] : 8'h0));
      reset_pulses.delete();
    end
    reg_write(16'h0003, 32'h0000_00FF);
    quiet(5);
    if (reset_pulses.size() != 1 || reset_pulses[0] != 8'hFF)
      fail("domain reset of every domain: not one pulse of 0xFF");
    reset_pulses.delete();
    begin
      int pulse_cycles = 0;
      @(negedge clk);
      reg_write(16'h0003, 32'h0000_0010);
      foreach (reset_pulses[i]) pulse_cycles++;
      if (pulse_cycles != 1) fail($sformatf("domain reset pulse lasted %0d cycles", pulse_cycles));
      reset_pulses.delete();
    end
    $display("domain resets: %0d errors", errors);

    // counter reads through the counter port, high bits latched
    for (int n = 0; n < 40; n++) begin
      logic [15:0] address;
      case (n % 5)
        0: address = 16'(16'h0020 + $urandom_range(33));
        1: address = 16'(16'h0100 + 32 * $urandom_range(3) + $urandom_range(14));
        2: address = 16'(16'h2000 + $urandom_range(2047));
        3: address = 16'h000F;
        default: address = 16'(16'h1000 + $urandom_range(2047));
      endcase
      reg_read(address, data);
      if (cnt_address != address) fail($sformatf("counter port asked for 0x%04h, read of 0x%04h",
                                                 cnt_address, address));
      if (data !== cnt_value[31:0])
        fail($sformatf("counter 0x%04h reads 0x%08h, port gave 0x%09h", address, data, cnt_value));
      check_reg(16'h000C, {28'd0, cnt_value[35:32]}, "counter high");
    end

    // statistics clear: one pulse and no domain reset, counter high cleared
    for (int n = 0; n < 10 && cnt_value[35:32] == 4'd0; n++) reg_read(16'h1234, data);
    check_reg(16'h000C, {28'd0, cnt_value[35:32]}, "counter high before a statistics clear");
    reset_pulses.delete();
    clear_pulses = 0;
    reg_write(16'h0003, 32'h0000_0200);
    quiet(5);
    if (clear_pulses != 1) fail($sformatf("statistics clear: %0d pulses", clear_pulses));
    if (reset_pulses.size() != 0) fail("statistics clear pulsed a domain reset");
    check_reg(16'h000C, 32'd0, "counter high after a statistics clear");
    $display("counter reads: %0d errors", errors);

    // discarded messages
    bad_message(8'h55, 3, "unknown type");
    bad_message(8'h7F, 0, "unknown type, empty");
    bad_message(8'h01, 5, "register write of 5 bytes");
    bad_message(8'h01, 7, "register write of 7 bytes");
    bad_message(8'h02, 0, "register read of 0 bytes");
    bad_message(8'h11, 12, "table write of 12 bytes");
    bad_message(8'h12, 3, "commit of 3 bytes");
    bad_message(8'hE0, 300, "unknown type of 300 bytes");
    bad_message(8'h10, 40, "begin of 40 bytes");
    bad_message(8'h20, 9, "CPU return without a frame");
    bad_message(8'hE0, 1531, "unknown type of 1,531 bytes");
    bad_message(8'h21, 9, "CPU discard of 9 bytes");
    cpu_messages();
    bad_message(8'h30, 5, "trace read of 5 bytes");

    // trace read: the request goes to the trace unit and its message to the host
    for (int k = 1; k <= 2; k++) begin
      logic [31:0] first = 32'h0001_0000 * k + 32'h33;
      int reads = trace_reads;
      send(8'h30, '{first[7:0], first[15:8], first[23:16], first[31:24], 8'(k), 8'h00});
      receive(m, "trace read");
      if (trace_reads != reads + 1 || trace_first_seen != first || trace_count_seen != k)
        fail($sformatf("trace read: %0d requests, first 0x%08h, count %0d", trace_reads - reads,
                       trace_first_seen, trace_count_seen));
      if (m.kind != 8'hB0 || m.payload.size() != 4 + 32 * k || le32(m.payload, 0) != first)
        fail($sformatf("trace read: reply 0x%02h of %0d bytes", m.kind, m.payload.size()));
      else
        for (int i = 0; i < 32 * k; i++)
          if (m.payload[4 + i] != 8'(i ^ 8'h5A)) begin
            fail($sformatf("trace read: record byte %0d is 0x%02h", i, m.payload[4 + i]));
            break;
          end
      check_reg(16'h0000, 32'h4E50_0102, "id after a trace read");
    end
    $display("discarded messages: %0d errors", errors);

    alignment();

    // transactions applied
    gen_before = gen;
    commit_applied_case(16'h0101, 10, "commit of 10 words");
    commit_applied_case(16'hBEEF, 1, "commit of 1 word");
    commit_applied_case(16'h0202, 0, "empty commit");
    commit_applied_case(16'h0303, 256, "commit of 256 words");
    check_reg(16'h0002, {24'd0, gen}, "generation after commits");
    if (gen != gen_before + 8'd4) fail("generation did not move once per commit");

    // the later of two writes to one word wins
    body = '{'{3, 17, 64'h1111}, '{2, 99, 64'h2222}, '{3, 17, 64'h3333}};
    first_window = windows.size();
    txn_begin(7);
    foreach (body[i]) txn_write(body[i]);
    txn_commit(7, 3);
    expect_status(7, 0, gen + 8'd1, "two writes to one word");
    wait_windows(first_window + 1);
    check_window(windows[first_window], body, "two writes to one word");
    if (table_words[3][17] != encode(64'h3333)) fail("two writes to one word: the earlier won");

    // a change held across three transactions: one window, one generation step, and
    // the held commits answer with the generation before the change
    begin
      staged_t all [$];
      int applied = n_applied;
      gen_before = gen;
      first_window = windows.size();
      for (int k = 0; k < 3; k++) begin
        random_body(body, k == 1 ? 256 : 20);
        txn_begin(50 + k);
        foreach (body[i]) begin
          txn_write(body[i]);
          all.push_back(body[i]);
        end
        txn_commit(50 + k, body.size() | (k < 2 ? 16'h8000 : 0));
        expect_status(50 + k, 0, k < 2 ? gen_before : gen_before + 8'd1, "held change");
        if (k < 2) begin
          quiet(100);
          if (!granted || windows.size() != first_window)
            fail($sformatf("held change: window closed after held commit %0d", k));
          check_reg(16'h0002, {24'd0, gen_before}, "generation while a change is held");
        end
      end
      wait_windows(first_window + 1);
      if (windows.size() != first_window + 1)
        fail($sformatf("held change: %0d windows, expected one", windows.size() - first_window));
      else check_window(windows[first_window], all, "held change");
      if (gen != gen_before + 8'd1) fail("held change: generation did not move exactly once");
      if (n_applied != applied + 3) fail("held change: three commits not counted as applied");
      reg_read(16'h000E, data);
      if (data == 0 || longint'(data) > cycle - windows[first_window].opened)
        fail($sformatf("held change: %0d hold cycles in a window of %0d", data,
                       cycle - windows[first_window].opened));
      else $display("held change: %0d hold cycles in a window of %0d", data,
                    cycle - windows[first_window].opened);
      commit_applied_case(16'h0059, 4, "commit after a held change");
      check_reg(16'h000E, data, "hold cycles after a commit that does not hold");
    end

    // inside a hold, an abort, a refused commit, a begin left open, a host-port reset and a
    // readback leave the window closed, and only the commit that ends the hold opens it
    begin
      staged_t all [$];
      logic [31:0] word_seen;
      gen_before = gen;
      first_window = windows.size();
      random_body(body, 12);
      txn_begin(70); foreach (body[i]) txn_write(body[i]);
      txn_commit(70, body.size() | 16'h8000);
      expect_status(70, 0, gen_before, "hold before interruptions");
      all = body;
      random_body(body2, 5);
      txn_begin(71); foreach (body2[i]) txn_write(body2[i]); txn_abort(71);
      txn_begin(72); foreach (body2[i]) txn_write(body2[i]); txn_commit(72, 4);
      refused_case_held("refused commit inside a hold", 72, 2);
      txn_begin(73); foreach (body2[i]) txn_write(body2[i]);
      wait_sent();
      send(8'h14, '{8'(body[0].table_), 8'(body[0].addr), 8'(body[0].addr >> 8), 8'h5C});
      receive(m, "readback inside a hold");
      if (m.kind != 8'h94 || m.payload[0] != 8'h5C) fail("readback inside a hold: no table data");
      else if (body[0].table_ != 0) begin
        logic [71:0] word;
        for (int i = 0; i < 9; i++) word[8*i +: 8] = m.payload[1 + i];
        if (word != encode(body[0].data)) fail("readback inside a hold: not the held word");
      end
      reg_write(16'h0003, 32'h100);
      quiet(200);
      if (!granted || windows.size() != first_window) fail("interruptions ended the hold");
      random_body(body2, 7);
      txn_begin(74); foreach (body2[i]) txn_write(body2[i]); txn_commit(74, body2.size());
      foreach (body2[i]) all.push_back(body2[i]);
      expect_status(74, 0, gen_before + 8'd1, "commit ending a hold");
      wait_windows(first_window + 1);
      if (windows.size() != first_window + 1) fail("interrupted hold: not one window");
      else check_window(windows[first_window], all, "interrupted hold");
      if (gen != gen_before + 8'd1) fail("interrupted hold: generation did not move once");
    end
    $display("held changes: %0d errors", errors);

    // refusals, counted as refused commits and not as discarded transactions
    txn_begin(20); random_body(body, 5); foreach (body[i]) txn_write(body[i]);
    txn_commit(21, 5);
    refused_case("commit with another number", 21, 1);
    txn_commit(20, 5);
    refused_case("commit after a refused one", 20, 4);

    txn_begin(22); random_body(body, 5); foreach (body[i]) txn_write(body[i]);
    txn_commit(22, 4);
    refused_case("commit with another count", 22, 2);

    txn_begin(23); random_body(body, 257); foreach (body[i]) txn_write(body[i]);
    txn_commit(23, 257);
    refused_case("commit after 257 writes", 23, 3);
    txn_begin(24); random_body(body, 258); foreach (body[i]) txn_write(body[i]);
    txn_commit(24, 256);
    refused_case("commit of 256 after 258 writes", 24, 3);

    txn_commit(25, 0);
    refused_case("commit without a transaction", 25, 4);

    // abort, and begin while open
    begin
      int discarded = n_txn_discarded;
      txn_begin(30); random_body(body, 6); foreach (body[i]) txn_write(body[i]);
      txn_abort(30);
      txn_commit(30, 6);
      refused_case("commit after abort", 30, 4);
      if (n_txn_discarded != discarded + 1) fail("abort not counted once");

      txn_begin(31); random_body(body, 6); foreach (body[i]) txn_write(body[i]);
      txn_begin(32); random_body(body2, 4); foreach (body2[i]) txn_write(body2[i]);
      first_window = windows.size();
      txn_commit(32, 4);
      expect_status(32, 0, gen + 8'd1, "begin while open");
      wait_windows(first_window + 1);
      check_window(windows[first_window], body2, "begin while open");
      if (n_txn_discarded != discarded + 2) fail("begin while open not counted once");
    end
    $display("transactions: %0d errors", errors);

    // readback inside a window
    body = '{'{1, 4000, 64'hA5A5_0000_FFFF_1234}, '{2, 6000, 64'h0123_4567_89AB_CDEF}};
    first_window = windows.size();
    txn_begin(40); foreach (body[i]) txn_write(body[i]); txn_commit(40, 2);
    expect_status(40, 0, gen + 8'd1, "commit gen_before readback");
    wait_windows(first_window + 1);
    table_words[2][5000] = encode(64'h77) ^ 72'h4;
    for (int k = 0; k < 4; k++) begin
      int tables [4] = '{1, 2, 0, 2};
      int addresses [4] = '{4000, 6000, 6, 5000};
      int statuses [4] = '{0, 0, 2, 1};
      int t = tables[k];
      int a = addresses[k];
      int status = statuses[k];
      logic [71:0] expected = stored(t, a);
      byte unsigned tag = 8'(k + 9);
      first_window = windows.size();
      send(8'h14, '{8'(t), 8'(a), 8'(a >> 8), tag});
      receive(m, "table readback");
      if (m.kind != 8'h94 || m.payload.size() != 11)
        fail($sformatf("readback: reply 0x%02h of %0d bytes", m.kind, m.payload.size()));
      else begin
        logic [71:0] word;
        for (int i = 0; i < 9; i++) word[8*i +: 8] = m.payload[1 + i];
        if (m.payload[0] != tag) fail("readback: wrong tag");
        if (word != expected) fail($sformatf("readback of table %0d address %0d: %018h, expected %018h",
                                             t, a, word, expected));
        if (int'(m.payload[10]) != status)
          fail($sformatf("readback of table %0d address %0d: status %0d, expected %0d", t, a,
                         m.payload[10], status));
      end
      wait_windows(first_window + 1);
      if (windows.size() != first_window + 1 || windows[first_window].readbacks == 0 ||
          windows[first_window].writes.size() != 0 || windows[first_window].bump)
        fail("readback: not one window of its own with a readback and no writes");
      else if (windows[first_window].readbacks != 1)
        $display("note: readback window accepted %0d readbacks",
                 windows[first_window].readbacks);
    end
    $display("readback: %0d errors", errors);

    // error injection: the first applied word flipped, a tree word included, and the
    // upper bits of the control register ignored
    for (int k = 0; k < 4; k++) begin
      logic [71:0] pattern = {8'h80, 32'h0, 32'h0000_0101} << k;
      logic [71:0] expected;
      reg_write(16'h0009, pattern[31:0]);
      reg_write(16'h000A, pattern[63:32]);
      reg_write(16'h000B, {24'd0, pattern[71:64]});
      reg_write(16'h0008, 32'(1 | (k << 1)));
      first_window = windows.size();
      body = '{'{0, 40 + 2 * k, {$urandom, $urandom}}, '{0, 41 + 2 * k, {$urandom, $urandom}},
               '{3, 5 + k, {$urandom, $urandom}}};
      txn_begin(50 + k); foreach (body[i]) txn_write(body[i]); txn_commit(50 + k, 3);
      expect_status(50 + k, 0, gen + 8'd1, "inject into a tree row");
      wait_windows(first_window + 1);
      check_window(windows[first_window], body, $sformatf("inject into tree row %0d", 20 + k), 1, pattern);
      expected = encode(body[0].data) ^ pattern;
      if (tree_image[40 + 2 * k] != expected)
        fail($sformatf("inject into tree row %0d: %018h stored, expected %018h", 20 + k,
                       tree_image[40 + 2 * k], expected));
      check_reg(16'h0008, 32'h0, "inject control after the commit");
    end
    begin
      logic [71:0] pattern = 72'h01_0000_0000_0000_0003;
      reg_write(16'h0009, pattern[31:0]);
      reg_write(16'h000A, pattern[63:32]);
      reg_write(16'h000B, {24'd0, pattern[71:64]});
      reg_write(16'h0008, 32'h1);
      first_window = windows.size();
      body = '{'{2, 123, 64'h55}, '{1, 7, 64'h66}};
      txn_begin(60); foreach (body[i]) txn_write(body[i]); txn_commit(60, 2);
      expect_status(60, 0, gen + 8'd1, "inject into a destination word");
      wait_windows(first_window + 1);
      check_window(windows[first_window], body, "inject into a destination word", 1, pattern);
      check_reg(16'h0008, 32'h0, "inject control after the commit");
      // a second commit is stored clean
      first_window = windows.size();
      body = '{'{2, 124, 64'h56}};
      txn_begin(61); foreach (body[i]) txn_write(body[i]); txn_commit(61, 1);
      expect_status(61, 0, gen + 8'd1, "commit after the injection");
      wait_windows(first_window + 1);
      check_window(windows[first_window], body, "commit after the injection");
    end
    $display("inject: %0d errors", errors);

    // usb reset and host-port reset gen_before the commit discard the staging
    for (int k = 0; k < 2; k++) begin
      int discarded = n_txn_discarded;
      string what = k == 0 ? "usb reset" : "host-port reset";
      txn_begin(70 + k); random_body(body, 20); foreach (body[i]) txn_write(body[i]);
      wait_sent();
      quiet(10);
      if (k == 0) begin
        // cut the next message in the middle
        txn_write(body[0]);
        repeat (6) @(negedge clk);
        usb_reset(12);
      end else begin
        reg_write(16'h0003, 32'h100);
        quiet(5);
        if (reset_pulses.size() != 0) fail("host-port reset pulsed another domain");
        reset_pulses.delete();
      end
      if (n_txn_discarded != discarded + 1) fail($sformatf("%s: staging discard not counted", what));
      txn_commit(70 + k, 20);
      refused_case($sformatf("commit after a %s", what), 70 + k, 4);
      txn_begin(72 + k); random_body(body2, 5); foreach (body2[i]) txn_write(body2[i]);
      first_window = windows.size();
      txn_commit(72 + k, 5);
      expect_status(72 + k, 0, gen + 8'd1, $sformatf("new transaction after a %s", what));
      wait_windows(first_window + 1);
      check_window(windows[first_window], body2, $sformatf("new transaction after a %s", what));
    end
    $display("resets before commit: %0d errors", errors);

    // usb reset while a reply is held back by the bridge, then a read in the first cycle
    begin
      int saved = tx_ready_percent;
      tx_ready_percent = 0;
      send(8'h02, '{8'h00, 8'h00, 8'h77});
      wait_sent();
      quiet(20);
      usb_reset(8);
      tx_ready_percent = saved;
      check_reg(16'h0002, {24'd0, gen}, "read after a usb reset that cut a reply");
      quiet(20);
      if (from_device.size() != 0) fail("bytes of a cut reply after the usb reset");
    end

    // usb reset during the write phase of an accepted commit
    drain_max = 0;
    random_body(body, 200);
    first_window = windows.size();
    gen_before = gen;
    txn_begin(80); foreach (body[i]) txn_write(body[i]); txn_commit(80, 200);
    wait (granted);
    repeat (40) @(negedge clk);
    usb_reset(400);
    wait_windows(first_window + 1);
    if (windows.size() != first_window + 1) fail("usb reset in the write phase: not one window");
    else check_window(windows[first_window], body, "usb reset in the write phase");
    if (gen != gen_before + 8'd1) fail("usb reset in the write phase: generation did not move");
    quiet(20);
    from_device.delete();
    check_reg(16'h0002, {24'd0, gen_before + 8'd1}, "generation after a usb reset in the write phase");

    // core reset during the write phase, power-on reset held
    random_body(body, 150);
    first_window = windows.size();
    txn_begin(81); foreach (body[i]) txn_write(body[i]); txn_commit(81, 150);
    wait (granted);
    repeat (30) @(negedge clk);
    if (!granted || current.writes.size() == 0 || current.writes.size() >= 150)
      fail("core reset case: not inside the write phase");
    do_reset(0);
    // a register read offered in the first cycle after the reset, during the rewrite
    check_reg(16'h0000, 32'h4E50_0102, "id read in the first cycle after a core reset");
    wait_windows(first_window + 1);
    if (windows.size() != first_window + 1) fail("core reset in the write phase: not one window after it");
    else check_window(windows[first_window], body, "core reset in the write phase");
    if (gen != 8'd1) fail($sformatf("core reset in the write phase: generation %0d after the reset, expected 1", gen));
    check_reg(16'h0002, 32'd1, "generation after a core reset in the write phase");
    check_reg(16'h0004, 32'd50_000, "timeout after a core reset");
    // a core reset inside a hold ends it with what was applied, and the next commit is a
    // window of its own from generation 0
    random_body(body, 30);
    txn_begin(82); foreach (body[i]) txn_write(body[i]); txn_commit(82, 30 | 16'h8000);
    expect_status(82, 0, gen, "held commit before a core reset");
    quiet(50);
    if (!granted) fail("core reset in a hold: the hold did not start");
    do_reset(0);
    quiet(200);
    if (granted || draining) fail("core reset in a hold: the window stayed closed");
    first_window = windows.size();
    commit_applied_case(83, 6, "commit after a core reset in a hold");

    // a core reset in the write phase of a held commit: the commit is written again and
    // the hold resumes until the next commit
    random_body(body, 150);
    txn_begin(84); foreach (body[i]) txn_write(body[i]); txn_commit(84, 150 | 16'h8000);
    wait (granted);
    repeat (30) @(negedge clk);
    if (!granted || current.writes.size() == 0 || current.writes.size() >= 150)
      fail("core reset in a held write phase: not inside the write phase");
    // the host port restarts with the core, so the rewritten commit sends no status
    do_reset(0);
    quiet(400);
    first_window = windows.size();
    if (!granted) fail("core reset in a held write phase: the hold did not resume");
    random_body(body2, 3);
    txn_begin(85); foreach (body2[i]) txn_write(body2[i]); txn_commit(85, 3);
    expect_status(85, 0, 8'd1, "commit ending a hold resumed after a core reset");
    begin
      staged_t all [$];
      all = body;
      foreach (body2[i]) all.push_back(body2[i]);
      wait_windows(first_window + 1);
      if (windows.size() != first_window + 1) fail("hold resumed after a core reset: not one window");
      else check_window(windows[first_window], all, "hold resumed after a core reset");
    end
    drain_max = 30;
    $display("resets in the write phase: %0d errors", errors);

    // ecc write-backs: a window of their own, and ahead of a commit
    begin
      write_t rows [$];
      int applied = n_wb_applied;
      rows = '{'{0, 200, encode(64'hA)}, '{0, 201, encode(64'hB)},
               '{1, 3000, encode(64'hC)}};
      first_window = windows.size();
      foreach (rows[i]) wb_queue.push_back(rows[i]);
      wait_windows(first_window + 1);
      quiet(50);
      if (wb_lost != 0) fail("write-backs lost with nothing else going on");
      if (windows.size() != first_window + 1) fail($sformatf("write-backs: %0d windows, expected one",
                                                             windows.size() - first_window));
      else begin
        window_t w = windows[first_window];
        if (w.bump) fail("write-back window moved the generation");
        if (w.writes.size() != 3) fail($sformatf("write-back window wrote %0d words", w.writes.size()));
        else foreach (rows[i]) if (!same(w.writes[i], rows[i]))
          fail($sformatf("write-back %0d written as table %0d address %0d", i,
                         w.writes[i].table_, w.writes[i].addr));
      end
      if (n_wb_applied != applied + 2)
        fail($sformatf("write-backs applied counted %0d, expected 2 (a tree row and a flow word)",
                       n_wb_applied - applied));

      // taken write-backs and a commit to the same word: the commit wins
      drain_max = 60;
      body = '{'{1, 3001, 64'hF00D}};
      rows = '{'{1, 3001, encode(64'hBAD)}};
      first_window = windows.size();
      wb_taken.delete();
      foreach (rows[i]) wb_queue.push_back(rows[i]);
      txn_begin(90); txn_write(body[0]); txn_commit(90, 1);
      expect_status(90, 0, gen + 8'd1, "commit with a write-back");
      wait_windows(first_window + 1);
      quiet(100);
      if (table_words[1][3001] != encode(64'hF00D))
        fail("a write-back to a committed word landed after the commit");
      $display("write-back with a commit: %0d windows, %0d taken, %0d dropped at the grant",
               windows.size() - first_window, wb_taken.size(), wb_lost);
      // write-backs offered around the cycle the commit is accepted
      begin
        int shared = 0;
        for (int d = 0; d < 6; d++) begin
          int taken_before;
          first_window = windows.size();
          wb_taken.delete();
          body = '{'{1, 3002 + 2 * d, 64'(16'hC000 + d)}};
          txn_begin(100 + d); txn_write(body[0]); txn_commit(100 + d, 1);
          while (to_device.size() > 0) @(negedge clk);
          repeat (d) @(negedge clk);
          // a corrected old word exists only until the commit window is granted
          if (!granted && windows.size() == first_window) begin
            wb_queue.push_back('{1, 3002 + 2 * d, encode(64'hBAD)});
            wb_queue.push_back('{0, 300 + 2 * d, encode(64'h1)});
            wb_queue.push_back('{0, 301 + 2 * d, encode(64'h2)});
          end
          expect_status(100 + d, 0, gen + 8'd1, "commit with write-backs offered");
          wait_windows(first_window + 1);
          quiet(100);
          if (table_words[1][3002 + 2 * d] != encode(64'(16'hC000 + d)))
            fail("a write-back to a committed word landed after the commit");
          foreach (wb_taken[i]) begin
            bit found = 0;
            for (int k = first_window; k < windows.size(); k++)
              foreach (windows[k].writes[j]) if (same(windows[k].writes[j], wb_taken[i])) found = 1;
            if (!found) fail($sformatf("write-back of table %0d address %0d taken but never written",
                                       wb_taken[i].table_, wb_taken[i].addr));
          end
          if (windows.size() == first_window + 1 && wb_taken.size() > 0) shared++;
        end
        $display("write-backs around a commit: %0d of 6 cases shared the commit window", shared);
      end
      drain_max = 30;
    end
    $display("write-backs: %0d errors", errors);

    // random sequence of transaction messages against a model of the staging
    begin
      bit open = 0, overflow = 0;
      int number = 0, ops = 300;
      int discarded = n_txn_discarded, expected_discards = 0;
      staged_t staged [$];
      void'($value$plusargs("ops=%d", ops));
      for (int n = 0; n < ops; n++) begin
        int pick = $urandom_range(99);
        if (pick < 15) begin
          if (open) expected_discards++;
          number = $urandom_range(65535);
          txn_begin(number);
          open = 1; overflow = 0; staged.delete();
        end else if (pick < 55) begin
          random_body(body, $urandom_range(1, 40) == 40 ? 300 : $urandom_range(1, 12));
          foreach (body[i]) begin
            txn_write(body[i]);
            if (open) begin
              if (staged.size() < 256) staged.push_back(body[i]);
              else overflow = 1;
            end else begin
              // a table write without an open transaction is discarded with an event
              receive(m, "orphan table write");
              if (m.kind != 8'hC0) fail($sformatf("orphan table write %0d: reply 0x%02h", n, m.kind));
            end
          end
        end else if (pick < 80) begin
          int wrong = $urandom_range(3);
          int commit_number = wrong == 1 ? number ^ 16'h40 : number;
          int count = wrong == 2 ? staged.size() + 1 : staged.size();
          int status = !open ? 4 : commit_number != number ? 1 : overflow ? 3 :
                       count != staged.size() ? 2 : 0;
          first_window = windows.size();
          txn_commit(commit_number, count);
          expect_status(commit_number, status, status == 0 ? gen + 8'd1 : gen,
                        $sformatf("random commit %0d", n));
          if (status == 0) begin
            wait_windows(first_window + 1);
            check_window(windows[first_window], staged, $sformatf("random commit %0d", n));
          end
          open = 0;
        end else if (pick < 88) begin
          if (open) expected_discards++;
          txn_abort(number);
          open = 0;
        end else if (pick < 95) begin
          int t = $urandom_range(1, 3);
          int a = $urandom_range(t == 3 ? 2047 : 6143);
          logic [71:0] expected = stored(t, a);
          send(8'h14, '{8'(t), 8'(a), 8'(a >> 8), 8'(n)});
          receive(m, "random readback");
          if (m.kind != 8'h94 || m.payload.size() != 11 || m.payload[0] != 8'(n))
            fail($sformatf("random readback %0d: reply 0x%02h", n, m.kind));
          else begin
            logic [71:0] word;
            for (int i = 0; i < 9; i++) word[8*i +: 8] = m.payload[1 + i];
            if (word != expected) fail($sformatf("random readback %0d of table %0d address %0d: %018h, expected %018h",
                                                 n, t, a, word, expected));
          end
        end else begin
          check_reg(16'h0002, {24'd0, gen}, "generation in the random sequence");
        end
      end
      wait_sent();
      quiet(100);
      if (n_txn_discarded - discarded != expected_discards)
        fail($sformatf("random sequence: %0d transactions discarded, expected %0d",
                       n_txn_discarded - discarded, expected_discards));
      if (from_device.size() != 0) fail("random sequence: replies left over");
      $display("random sequence: %0d operations, %0d errors", ops, errors);
    end

    if (lone_words != 0) fail($sformatf("%0d tree words written without their partner", lone_words));
    $display("%0d windows, %0d applied, %0d refused, %0d discarded transactions, %0d discarded messages",
             windows.size(), n_applied, n_refused, n_txn_discarded, n_discarded);
    $display("%0d errors", errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  endtask

  initial begin
    #100ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
