module lookup_tb;
  import np_pkg::*;

  localparam int MAX_PACKETS = 20000;
  localparam int MAX_GENS    = 8;
  localparam int MAX_WORDS   = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = !clk;

  // dut
  logic                 ctx_valid = 1'b0;
  logic                 ctx_ready;
  context_t             ctx;
  logic                 disp_valid;
  logic                 disp_ready = 1'b0;
  path_e                disp_path;
  logic [1:0]           disp_port;
  logic [RULE_W-1:0]    disp_rule;
  logic                 disp_error, disp_no_match;
  context_t             disp_ctx;
  logic [GEN_W-1:0]     disp_gen;
  engine_result_t [2:0] disp_engines;
  rewrite_t             disp_rewrite;
  logic                 disp_remark_plain;
  logic                 upd_req = 1'b0, upd_grant, upd_we = 1'b0, upd_bump_gen = 1'b0;
  logic [1:0]           upd_table = '0;
  logic [12:0]          upd_addr = '0;
  logic [71:0]          upd_word = '0;
  logic [GEN_W-1:0]     gen;
  logic                 rb_req = 1'b0, rb_valid;
  logic [1:0]           rb_table = '0;
  logic [12:0]          rb_addr = '0;
  logic [71:0]          rb_word;
  logic                 wb_valid, wb_ready = 1'b0;
  logic [1:0]           wb_table;
  logic [12:0]          wb_addr;
  logic [71:0]          wb_word;
  logic [1:0]           count_single_tree, count_single_dest, count_single_action;
  logic [2:0]           count_single_flow, count_double_flow, count_wb_lost;
  logic [1:0]           count_double_tree, count_double_dest, count_double_action;
  logic                 count_no_match, count_error, count_tree_lone;

  lookup_top dut (.*);

  // case files
  logic [575:0] contexts [MAX_PACKETS];
  int           packets;
  typedef struct {
    int path, port, rule, error, no_match;
    logic [41:0] engines;
    int counts [8];
    int rewrite_kind, dscp, remark_plain;
  } expect_t;
  expect_t      expected [MAX_PACKETS * MAX_GENS];
  int           gens;
  int           commit_sizes [MAX_GENS];
  int           commits;
  logic [1:0]   word_table [MAX_GENS][MAX_WORDS];
  logic [12:0]  word_addr [MAX_GENS][MAX_WORDS];
  logic [71:0]  word_code [MAX_GENS][MAX_WORDS];
  logic [71:0]  writeback_map [string];
  int           readback_commit [64];
  int           readback_table [64];
  int           readback_addr [64];
  logic [71:0]  readback_word [64];
  int           readbacks;

  string dir;
  int    errors = 0;
  int    seed = 1;
  int    corrupt = 0;
  int    corrupt_remark = 0;
  int    stall = 30;
  int    gaps = 1;
  int    rate = 0;
  int    lone_word = 0;

  task automatic load();
    int fd, code;
    logic [575:0] value;
    if (!$value$plusargs("case=%s", dir)) $fatal(1, "no +case");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("corrupt_remark=%d", corrupt_remark));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("rate=%d", rate));
    void'($value$plusargs("lone=%d", lone_word));

    fd = $fopen({dir, "/contexts.hex"}, "r");
    if (fd == 0) $fatal(1, "no contexts.hex");
    packets = 0;
    while ($fscanf(fd, "%h", value) == 1) begin
      contexts[packets] = value;
      packets++;
    end
    $fclose(fd);

    fd = $fopen({dir, "/commit_sizes.hex"}, "r");
    if (fd == 0) $fatal(1, "no commit_sizes.hex");
    commits = 0;
    while ($fscanf(fd, "%h", commit_sizes[commits]) == 1) commits++;
    $fclose(fd);
    gens = commits + 1;

    fd = $fopen({dir, "/commits.hex"}, "r");
    if (fd == 0) $fatal(1, "no commits.hex");
    for (int c = 0; c < commits; c++)
      for (int w = 0; w < commit_sizes[c]; w++) begin
        int last;
        code = $fscanf(fd, "%h %h %h %h", word_table[c][w], word_addr[c][w], word_code[c][w], last);
        if (code != 4) $fatal(1, "commits.hex: bad line");
      end
    $fclose(fd);

    fd = $fopen({dir, "/expected.hex"}, "r");
    if (fd == 0) $fatal(1, "no expected.hex");
    for (int p = 0; p < packets; p++)
      for (int g = 0; g < gens; g++) begin
        expect_t e;
        code = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", e.path, e.port, e.rule,
                       e.error, e.no_match, e.engines, e.counts[0], e.counts[1], e.counts[2],
                       e.counts[3], e.counts[4], e.counts[5], e.counts[6], e.counts[7],
                       e.rewrite_kind, e.dscp, e.remark_plain);
        if (code != 17) $fatal(1, "expected.hex: bad line");
        expected[p * MAX_GENS + g] = e;
      end
    $fclose(fd);

    fd = $fopen({dir, "/writeback.hex"}, "r");
    if (fd == 0) $fatal(1, "no writeback.hex");
    while (1) begin
      int g, t, a;
      logic [71:0] v;
      if ($fscanf(fd, "%h %h %h %h", g, t, a, v) != 4) break;
      writeback_map[$sformatf("%0d/%0d/%0d", g, t, a)] = v;
    end
    $fclose(fd);

    fd = $fopen({dir, "/readback.hex"}, "r");
    if (fd == 0) $fatal(1, "no readback.hex");
    readbacks = 0;
    while ($fscanf(fd, "%h %h %h %h", readback_commit[readbacks], readback_table[readbacks],
                   readback_addr[readbacks], readback_word[readbacks]) == 4)
      readbacks++;
    $fclose(fd);

    // a wrong expected rule for one packet, in every generation, must fail the run
    if (corrupt != 0) begin
      for (int g = 0; g < gens; g++)
        expected[corrupt * MAX_GENS + g].rule ^= 1;
      $display("corrupting the expected rule of packet %0d", corrupt);
    end

    // a wrong expected DSCP for the first remark packet of generation 1 must fail the run
    if (corrupt_remark != 0) begin
      int p;
      p = 0;
      while (p < packets && expected[p * MAX_GENS + 1].rewrite_kind == 0 &&
             expected[p * MAX_GENS + 1].remark_plain == 0)
        p++;
      if (p == packets) $fatal(1, "no remark packet to corrupt");
      for (int g = 0; g < gens; g++)
        expected[p * MAX_GENS + g].dscp ^= 1;
      $display("corrupting the expected DSCP of packet %0d", p);
    end
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, message);
  endtask

  // contexts, in random bursts
  int sent = 0;
  longint cycle = 0, rate_start = 0, rate_lag = 0, ring_full = 0, ring_peak = 0;
  int rate_first = 0;
  always @(posedge clk) begin
    cycle++;
    if (rate_start != 0 && dut.ring.occupancy == 8'd128) ring_full++;
    if (rate_start != 0 && dut.ring.occupancy > ring_peak) ring_peak = dut.ring.occupancy;
  end
  initial begin
    int unsigned r;
    load();
    r = $urandom(seed);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    while (sent < packets) begin
      // line rate: bursts of eight packets four cycles apart, 8.4 cycles a packet on average
      if (rate != 0 && commit_done > 0) begin
        longint due;
        if (rate_start == 0) begin
          // start from an empty ring, after the backlog of the first load has drained
          while (received < sent) @(posedge clk);
          rate_start = cycle;
          rate_first = sent;
        end
        due = rate_start + longint'((sent - rate_first) / 8) * 672 / 10 + longint'((sent - rate_first) % 8) * 4;
        while (cycle < due) @(posedge clk);
        if (cycle - due > rate_lag) rate_lag = cycle - due;
      end else if (gaps != 0 && $urandom_range(99) < 12)
        repeat ($urandom_range(40)) @(posedge clk);
      ctx_valid <= 1'b1;
      ctx       <= context_t'(contexts[sent]);
      @(posedge clk);
      while (!ctx_ready) @(posedge clk);
      sent++;
      ctx_valid <= 1'b0;
    end
  end

  // dispatch stalls
  always @(posedge clk) disp_ready <= $urandom_range(99) >= stall;
  always @(posedge clk) wb_ready   <= $urandom_range(99) < 70;

  // commits: the first after a few packets, the rest spread over the traffic
  int commit_done = 0;
  int readback_checked = 0;
  int longest_drain = 0;
  initial begin
    @(posedge rst_n);
    for (int c = 0; c < commits; c++) begin
      int start, drain, target;
      target = c == 0 ? 12 : c * packets / commits;
      while (sent < target) @(posedge clk);
      upd_req <= 1'b1;
      start = $time / 20;
      @(posedge clk);
      while (!upd_grant) @(posedge clk);
      drain = $time / 20 - start;
      if (drain > longest_drain) longest_drain = drain;
      // drain bound with every node of three walks corrected, plus the cycle
      // before the unit sees upd_req and the cycle after upd_grant rises
      if (drain > 137) fail($sformatf("drain of %0d cycles", drain));
      for (int w = 0; w < commit_sizes[c]; w++) begin
        if ($urandom_range(9) == 0) begin
          upd_we <= 1'b0;
          @(posedge clk);
        end
        upd_we       <= 1'b1;
        upd_table    <= word_table[c][w];
        upd_addr     <= word_addr[c][w];
        upd_word     <= word_code[c][w];
        upd_bump_gen <= w == commit_sizes[c] - 1;
        @(posedge clk);
      end
      // a tree word without its partner must be dropped, so the image stays as the model has it
      if (lone_word != 0 && c == commits - 1) begin
        upd_we      <= 1'b1;
        upd_table   <= 2'd0;
        upd_addr    <= 13'd4094;
        upd_word    <= 72'h5;
        @(posedge clk);
      end
      upd_we       <= 1'b0;
      upd_bump_gen <= 1'b0;
      for (int r = 0; r < readbacks; r++)
        if (readback_commit[r] == c) begin
          rb_req   <= 1'b1;
          rb_table <= 2'(readback_table[r]);
          rb_addr  <= 13'(readback_addr[r]);
          @(posedge clk);
          rb_req <= 1'b0;
          repeat (2) @(posedge clk);
          if (!rb_valid) fail("readback: no rb_valid three cycles after rb_req");
          else if (rb_word !== readback_word[r])
            fail($sformatf("readback table %0d address %0d: %h, expected %h",
                           readback_table[r], readback_addr[r], rb_word, readback_word[r]));
          readback_checked++;
        end
      upd_req <= 1'b0;
      @(posedge clk);
      commit_done++;
    end
  end

  // cycles with a window requested or open
  longint window_cycles = 0;
  always @(posedge clk) if (upd_req) window_cycles++;

  // no packet passes the merge decision while the tables are being written
  always @(posedge clk)
    if (upd_grant && dut.decided) fail("merge decision inside a commit window");

  // write-back requests: the corrected word of the generation being read
  // those of the last generation are kept and written back after the traffic
  typedef struct {
    logic [1:0]  table_;
    logic [12:0] addr;
    logic [71:0] word;
  } writeback_t;

  int         writebacks = 0;
  int         writebacks_by_table [4] = '{0, 0, 0, 0};
  writeback_t last_writebacks [$];

  always @(posedge clk)
    if (rst_n && wb_valid && wb_ready) begin
      string key;
      writebacks_by_table[wb_table]++;
      key = $sformatf("%0d/%0d/%0d", gen, wb_table, wb_addr);
      writebacks++;
      if (!writeback_map.exists(key)) fail({"unexpected write-back ", key});
      else if (writeback_map[key] !== wb_word)
        fail($sformatf("write-back %s: %h, expected %h", key, wb_word, writeback_map[key]));
      if (int'(gen) == gens - 1) last_writebacks.push_back('{wb_table, wb_addr, wb_word});
    end

  // the kept write-backs applied in one window, tree rows as word pairs on port A of
  // the node memory, and each word read back
  int applied = 0;

  task automatic apply_writebacks();
    upd_req <= 1'b1;
    @(posedge clk);
    while (!upd_grant) @(posedge clk);
    foreach (last_writebacks[i]) begin
      upd_we    <= 1'b1;
      upd_table <= last_writebacks[i].table_;
      upd_addr  <= last_writebacks[i].addr;
      upd_word  <= last_writebacks[i].word;
      @(posedge clk);
    end
    upd_we <= 1'b0;
    @(posedge clk);
    foreach (last_writebacks[i]) begin
      rb_req   <= 1'b1;
      rb_table <= last_writebacks[i].table_;
      rb_addr  <= last_writebacks[i].addr;
      @(posedge clk);
      rb_req <= 1'b0;
      repeat (2) @(posedge clk);
      if (!rb_valid) fail("write-back readback: no rb_valid");
      else if (rb_word !== last_writebacks[i].word)
        fail($sformatf("write-back readback table %0d address %0d: %h, expected %h",
                       last_writebacks[i].table_, last_writebacks[i].addr, rb_word, last_writebacks[i].word));
      applied++;
    end
    upd_req <= 1'b0;
    @(posedge clk);
  endtask

  // counters
  longint actual [8], predicted [8];
  longint no_match_actual = 0, error_actual = 0, no_match_predicted = 0, error_predicted = 0;
  longint lone = 0, lost = 0;
  initial for (int i = 0; i < 8; i++) begin actual[i] = 0; predicted[i] = 0; end
  always @(posedge clk) if (rst_n) begin
    actual[0] += count_single_tree[0] + count_single_tree[1];
    actual[1] += count_double_tree;
    actual[2] += count_single_flow;
    actual[3] += count_double_flow;
    actual[4] += count_single_dest;
    actual[5] += count_double_dest;
    actual[6] += count_single_action;
    actual[7] += count_double_action;
    no_match_actual += count_no_match;
    error_actual    += count_error;
    lone            += count_tree_lone;
    lost            += count_wb_lost;
  end

  // results in ingress order
  int received = 0;
  int last_gen = 0;
  int seen_gens [MAX_GENS];
  int ties = 0, matched = 0, errored = 0;
  int remarked [3] = '{0, 0, 0};
  always @(posedge clk)
    if (rst_n && disp_valid && disp_ready) begin
      expect_t e;
      int g;
      g = int'(disp_gen);
      if (received >= packets) fail("more packets than were sent");
      else begin
        if (disp_ctx !== context_t'(contexts[received]))
          fail($sformatf("packet %0d: context differs", received));
        if (g < last_gen) fail($sformatf("packet %0d: generation %0d after %0d", received, g, last_gen));
        if (g >= gens) fail($sformatf("packet %0d: generation %0d unknown", received, g));
        else begin
          last_gen = g;
          seen_gens[g]++;
          e = expected[received * MAX_GENS + g];
          if (int'(disp_path) != e.path || int'(disp_port) != e.port || int'(disp_rule) != e.rule ||
              int'(disp_error) != e.error || int'(disp_no_match) != e.no_match ||
              disp_engines !== e.engines)
            fail($sformatf("packet %0d gen %0d: path %0d port %0d rule %0d error %0d no match %0d engines %h, expected %0d %0d %0d %0d %0d %h",
                           received, g, disp_path, disp_port, disp_rule, disp_error, disp_no_match,
                           disp_engines, e.path, e.port, e.rule, e.error, e.no_match, e.engines));
          if ($isunknown({disp_rewrite, disp_remark_plain}) || int'(disp_rewrite.kind) != e.rewrite_kind ||
              int'(disp_rewrite.dscp) != e.dscp || int'(disp_remark_plain) != e.remark_plain)
            fail($sformatf("packet %0d gen %0d: rewrite kind %0d dscp %0d plain %0d, expected %0d %0d %0d",
                           received, g, disp_rewrite.kind, disp_rewrite.dscp, disp_remark_plain,
                           e.rewrite_kind, e.dscp, e.remark_plain));
          remarked[e.rewrite_kind] += e.rewrite_kind != 0 || e.remark_plain != 0;
          for (int i = 0; i < 8; i++) predicted[i] += e.counts[i];
          no_match_predicted += e.no_match;
          error_predicted    += e.error;
          errored += e.error;
          matched += e.rule != 0;
          if ((disp_engines[0].valid + disp_engines[1].valid + disp_engines[2].valid) > 1) ties++;
        end
      end
      received++;
    end

  // finish
  int     first_cycle, last_cycle;
  longint traffic_window_cycles;
  initial begin
    @(posedge rst_n);
    first_cycle = $time / 20;
    fork
      begin
        while (received < packets || commit_done < commits) @(posedge clk);
      end
      begin
        #(64'd20 * 2_000_000);
        fail("time-out");
      end
    join_any
    last_cycle = $time / 20;
    traffic_window_cycles = window_cycles;
    repeat (20) @(posedge clk);
    for (int i = 0; i < 8; i++)
      if (actual[i] != predicted[i])
        fail($sformatf("ecc counter %0d: %0d, expected %0d", i, actual[i], predicted[i]));
    if (no_match_actual != no_match_predicted) fail("no-match count");
    if (error_actual != error_predicted) fail("error count");
    if (lone != longint'(lone_word != 0))
      fail($sformatf("%0d lone tree words counted, expected %0d", lone, lone_word != 0));
    apply_writebacks();
    if (lone != longint'(lone_word != 0)) fail("a write-back pair was taken apart");
    $display("packets %0d, cycles %0d, commits %0d, readbacks %0d, write-backs %0d (lost %0d)",
             received, last_cycle - first_cycle, commit_done, readback_checked, writebacks, lost);
    $display("write-backs by table: tree %0d flow %0d destination %0d action %0d, %0d of the last generation applied and read back",
             writebacks_by_table[0], writebacks_by_table[1], writebacks_by_table[2], writebacks_by_table[3], applied);
    $display("matched %0d, errors %0d, several engines valid %0d, longest drain %0d cycles",
             matched, errored, ties, longest_drain);
    $display("remark IPv4 %0d, IPv6 %0d, unchanged %0d", remarked[1], remarked[2], remarked[0]);
    if (remarked[0] == 0 || remarked[1] == 0 || remarked[2] == 0) fail("a remark kind was not exercised");
    if (rate != 0) begin
      $display("line rate from packet %0d: largest lag %0d cycles, ring peak %0d, %0d cycles with the ring full",
               rate_first, rate_lag, ring_peak, ring_full);
      if (ring_full != 0 || rate_lag > 8) fail("line rate not sustained");
    end
    $display("cycles outside windows per packet %0.2f",
             real'(last_cycle - first_cycle - traffic_window_cycles) / real'(received));
    $display("ecc single tree %0d flow %0d dest %0d action %0d, double tree %0d flow %0d dest %0d action %0d",
             actual[0], actual[2], actual[4], actual[6], actual[1], actual[3], actual[5], actual[7]);
    for (int g = 0; g < gens; g++) $display("generation %0d: %0d packets", g, seen_gens[g]);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
