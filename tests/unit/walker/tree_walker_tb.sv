`timescale 1ns / 1ps

module tree_walker_tb;

  localparam int MAX_LEVEL = 12;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [511:0] req_key = '0;
  logic [6:0]   req_tag = '0;
  logic         res_valid;
  logic [6:0]   res_tag;
  logic         res_match;
  logic [11:0]  res_rule;
  logic         res_error;
  logic         hold = 1'b0;
  logic         idle;
  logic         tw_we = 1'b0;
  logic [9:0]   tw_addr = '0;
  logic [143:0] tw_data = '0;
  logic         wb_valid;
  logic         wb_ready = 1'b1;
  logic [9:0]   wb_addr;
  logic [143:0] wb_data;
  logic         wb_lost;
  logic         ecc_single;
  logic         ecc_double;
  logic         rb_re   = 1'b0;
  logic [9:0]   rb_addr = '0;
  logic [143:0] rb_row;

  always #10 clk = ~clk;

  tree_walker dut (.*);

  // reference code in hamming position space
  function automatic bit is_power_of_two(int p);
    return p != 0 && (p & (p - 1)) == 0;
  endfunction

  function automatic logic [71:0] encode(logic [63:0] value);
    logic [71:0] word = '0;
    logic [6:0]  check = '0;
    int          j = 0;
    for (int p = 1; p <= 71; p++) begin
      if (!is_power_of_two(p)) begin
        if (value[j]) check ^= 7'(p);
        j++;
      end
    end
    word[63:0]  = value;
    word[70:64] = check;
    word[71]    = ^{value, check};
    return word;
  endfunction

  // decode one word: 0 clean, 1 single (corrected), 2 double
  function automatic int decode(input logic [71:0] word, output logic [71:0] corrected);
    logic [6:0] syndrome = word[70:64];
    logic       parity = ^word;
    int         j = 0;
    corrected = word;
    for (int p = 1; p <= 71; p++) begin
      if (!is_power_of_two(p)) begin
        if (word[j]) syndrome ^= 7'(p);
        j++;
      end
    end
    if (!parity) return syndrome == 0 ? 0 : 2;
    if (syndrome == 0) begin
      corrected[71] = ~corrected[71];
      return 1;
    end
    if (syndrome > 71) return 2;
    if (is_power_of_two(int'(syndrome))) begin
      corrected[64 + $clog2(int'(syndrome))] ^= 1'b1;
      return 1;
    end
    j = 0;
    for (int p = 1; p < int'(syndrome); p++)
      if (!is_power_of_two(p)) j++;
    corrected[j] = ~corrected[j];
    return 1;
  endfunction

  function automatic logic [143:0] make_row(logic [31:0] threshold_a, logic [31:0] threshold_b,
                                           logic [7:0] child_base, logic [3:0] slot_a,
                                           logic [3:0] slot_b, logic leaf, logic match,
                                           logic [11:0] rule);
    logic [63:0] data1 = {34'd0, rule, match, leaf, slot_b, slot_a, child_base};
    return {encode(data1), encode({threshold_b, threshold_a})};
  endfunction

  // table image and reference walk
  logic [143:0] image [1024];
  logic [143:0] clean [1024];

  typedef struct {
    logic [6:0]  tag;
    logic        match;
    logic [11:0] rule;
    logic        error;
    int          period;
    int          replays;
    int          singles;
    int          doubles;
    int          accept_cycle;
  } expect_t;

  typedef struct {
    logic [9:0]   addr;
    logic [143:0] data;
  } writeback_t;

  expect_t    expected [$];
  writeback_t expected_wb [$];

  // rows visited by the last reference walk
  int path_rows [$];

  function automatic expect_t reference_walk(logic [511:0] key, ref writeback_t wbs [$]);
    expect_t     r = '{default: 0};
    logic [9:0]  addr = 0;
    logic [3:0]  slot_a = 0, slot_b = 0;
    int          reads = 0;
    path_rows = {};
    for (int level = 0; level <= MAX_LEVEL; level++) begin
      logic [71:0]  word0, word1;
      logic [143:0] row;
      int           kind0, kind1;
      logic [31:0]  threshold_a, threshold_b, value_a, value_b;
      logic [7:0]   child_base;
      logic         leaf;
      kind0 = decode(image[addr][71:0], word0);
      kind1 = decode(image[addr][143:72], word1);
      row = {word1, word0};
      reads++;
      path_rows.push_back(int'(addr));
      if (kind0 == 2 || kind1 == 2) begin
        r.doubles++;
        r.error = 1;
        break;
      end
      if (kind0 == 1 || kind1 == 1) begin
        r.singles++;
        wbs.push_back('{addr, row});
      end
      threshold_a = row[31:0];
      threshold_b = row[63:32];
      child_base  = row[79:72];
      leaf        = row[88];
      if (leaf) begin
        if (level != 0) begin
          r.match = row[89];
          r.rule  = row[89] ? row[101:90] : 12'd0;
        end
        break;
      end
      if (level == MAX_LEVEL) begin
        r.error = 1;
        break;
      end
      if (kind0 == 1 || kind1 == 1) r.replays++;
      value_a = key[32*slot_a +: 32];
      value_b = key[32*slot_b +: 32];
      if (level == 0) addr = {child_base, 2'b00};
      else addr = {child_base, value_b >= threshold_b, value_a >= threshold_a};
      slot_a = row[83:80];
      slot_b = row[87:84];
    end
    r.period = reads + 1 + 2 * r.replays;
    return r;
  endfunction

  // cycle count and checks
  int cycle = 0;
  int errors = 0;
  int results = 0;
  int singles_seen = 0, doubles_seen = 0, lost_seen = 0, wb_seen = 0;
  int singles_expected = 0, doubles_expected = 0;
  int last_result_cycle = -100;
  bit check_wb = 1'b1;
  bit plant_fault = 1'b0;
  int next_tag = 0;
  int lost_unmatched = 0;
  bit wb_blocked = 1'b0;
  bit wb_random = 1'b0;
  int hits = 0, faults = 0, replayed = 0, longest = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("tree_walker_tb: FAIL at cycle %0d: %s", cycle, what);
  endtask

  // outputs are checked from the second cycle of a reset, because the
  // asynchronous reset may be seen in the same time step as the edge
  logic rst_n_last = 1'b0;

  always @(posedge clk) begin
    cycle++;
    rst_n_last <= rst_n;
    if (!rst_n) begin
      if (!rst_n_last && (res_valid || wb_valid || ecc_single || ecc_double || req_ready))
        fail($sformatf("output active during reset: res %b wb %b ecc %b%b ready %b", res_valid, wb_valid, ecc_single, ecc_double, req_ready));
    end else begin
      if (req_valid && req_ready) begin
        expect_t e;
        e = reference_walk(req_key, expected_wb);
        e.tag = req_tag;
        e.accept_cycle = cycle;
        singles_expected += e.singles;
        doubles_expected += e.doubles;
        expected.push_back(e);
      end

      if (res_valid) begin
        expect_t e;
        int start;
        results++;
        if (expected.size() == 0) begin
          fail("result without a request");
        end else begin
          e = expected.pop_front();
          hits += e.match;
          faults += e.error;
          if (e.period > longest) longest = e.period;
          if (e.replays != 0) replayed++;
          if (plant_fault && results == 5) e.rule ^= 12'h001;
          // a walk starts one cycle after its request is accepted or at the
          // edge where the previous walk finishes
          start = e.accept_cycle + 1 > last_result_cycle - 1 ? e.accept_cycle + 1 : last_result_cycle - 1;
          if (res_tag !== e.tag || res_match !== e.match || res_rule !== e.rule || res_error !== e.error)
            fail($sformatf("tag %0d got match %b rule %0d error %b, expected tag %0d match %b rule %0d error %b",
                           res_tag, res_match, res_rule, res_error, e.tag, e.match, e.rule, e.error));
          if (cycle != start + e.period + 1)
            fail($sformatf("tag %0d result at cycle %0d, expected %0d (period %0d)",
                           res_tag, cycle, start + e.period + 1, e.period));
        end
        last_result_cycle = cycle;
      end

      if (ecc_single) singles_seen++;
      if (ecc_double) doubles_seen++;

      // a request is lost only while the register is full and not emptied,
      // and the lost ones are skipped in the expected order
      if (wb_lost) begin
        lost_seen++;
        lost_unmatched++;
        if (!wb_blocked) fail("write-back lost while the register could take it");
      end
      wb_blocked = wb_valid && !wb_ready;
      if (wb_valid && wb_ready) begin
        wb_seen++;
        if (check_wb) begin
          while (expected_wb.size() != 0 && lost_unmatched != 0 &&
                 (expected_wb[0].addr !== wb_addr || expected_wb[0].data !== wb_data)) begin
            void'(expected_wb.pop_front());
            lost_unmatched--;
          end
          if (expected_wb.size() == 0) fail("write-back without a single error");
          else begin
            writeback_t w;
            w = expected_wb.pop_front();
            if (wb_addr !== w.addr || wb_data !== w.data)
              fail($sformatf("write-back row %0d data %h, expected row %0d data %h",
                             wb_addr, wb_data, w.addr, w.data));
          end
        end
      end
    end
  end

  // stimulus helpers
  task automatic step(int n = 1);
    repeat (n) @(posedge clk);
  endtask

  task automatic send(logic [511:0] key);
    req_valid <= 1'b1;
    req_key   <= key;
    req_tag   <= 7'(next_tag);
    next_tag++;
    do @(posedge clk); while (!req_ready);
    req_valid <= 1'b0;
  endtask

  task automatic drain;
    while (expected.size() != 0) step();
    step(4);
  endtask

  task automatic write_table;
    hold <= 1'b1;
    step();
    while (!idle) step();
    for (int addr = 0; addr < 1024; addr++) begin
      tw_we   <= 1'b1;
      tw_addr <= 10'(addr);
      tw_data <= image[addr];
      step();
    end
    tw_we <= 1'b0;
    hold  <= 1'b0;
    step();
  endtask

  task automatic write_row(int addr, logic [143:0] row);
    image[addr] = row;
    hold <= 1'b1;
    step();
    while (!idle) step();
    tw_we   <= 1'b1;
    tw_addr <= 10'(addr);
    tw_data <= row;
    step();
    tw_we <= 1'b0;
    hold  <= 1'b0;
    step();
  endtask

  // random trees
  logic [31:0] pool [$];
  int          internal_rows [$];
  int          leaf_rows [$];

  function automatic logic [31:0] random_threshold();
    case ($urandom_range(5))
      0:       return 32'd0;
      1:       return 32'hffff_ffff;
      2:       return 32'h8000_0000;
      default: return $urandom;
    endcase
  endfunction

  typedef struct {
    int row;
    int level;
  } place_t;

  task automatic build_tree(int max_depth, int internal_percent);
    place_t      queue [$];
    int          groups = 1;
    logic [7:0]  root_base;
    logic [3:0]  slot_a, slot_b;

    pool = {32'd0, 32'hffff_ffff};
    internal_rows = {};
    leaf_rows = {};
    for (int i = 0; i < 1024; i++) image[i] = 144'({$urandom, $urandom, $urandom, $urandom, $urandom});

    root_base = 8'(groups++);
    image[0] = make_row(0, 0, root_base, 4'($urandom), 4'($urandom), 0, 0, 0);
    internal_rows.push_back(0);
    for (int i = 0; i < 4; i++) queue.push_back('{4 * root_base + i, 1});
    while (queue.size() != 0) begin
      place_t s = queue.pop_front();
      if (s.level < max_depth && groups < 256 && $urandom_range(99) < internal_percent) begin
        logic [31:0] threshold_a = random_threshold();
        logic [31:0] threshold_b = random_threshold();
        logic [7:0]  base = 8'(groups++);
        pool.push_back(threshold_a);
        pool.push_back(threshold_b);
        image[s.row] = make_row(threshold_a, threshold_b, base, 4'($urandom), 4'($urandom), 0, 0, 0);
        internal_rows.push_back(s.row);
        for (int i = 0; i < 4; i++) queue.push_back('{4 * base + i, s.level + 1});
      end else begin
        image[s.row] = make_row(0, 0, 0, 0, 0, 1, $urandom_range(9) != 0, 12'($urandom));
        leaf_rows.push_back(s.row);
      end
    end
  endtask

  // a chain of internal nodes, each taking child 3 when every slot is all ones
  task automatic build_chain(int depth);
    for (int i = 0; i < 1024; i++) image[i] = '0;
    image[0] = make_row(0, 0, 1, 0, 0, 0, 0, 0);
    for (int level = 1; level <= depth; level++) begin
      int row = level == 1 ? 4 : 4 * level + 3;
      if (level == depth) image[row] = make_row(0, 0, 0, 0, 0, 1, 1, 12'(level));
      else image[row] = make_row(32'hffff_ffff, 32'hffff_ffff, 8'(level + 1), 4'(level), 4'(level + 1), 0, 0, 0);
    end
  endtask

  function automatic logic [511:0] random_key();
    logic [511:0] key;
    for (int i = 0; i < 16; i++) begin
      logic [31:0] value;
      int          pick;
      pick  = $urandom_range(pool.size() - 1);
      value = pool[pick];
      case ($urandom_range(3))
        0: value = value + 1;
        1: value = value - 1;
        2: value = $urandom;
        default: ;
      endcase
      key[32*i +: 32] = value;
    end
    return key;
  endfunction

  // back-to-back requests until the list is sent
  task automatic burst(int count, int gap_percent = 0);
    for (int n = 0; n < count; n++) begin
      send(random_key());
      if ($urandom_range(99) < gap_percent) step($urandom_range(1, 20));
    end
  endtask

  task automatic check_counters(string phase);
    drain();
    if (wb_random) begin
      wb_random = 1'b0;
      wb_ready <= 1'b1;
      step(3);
    end
    if (singles_seen != singles_expected || doubles_seen != doubles_expected)
      fail($sformatf("%s: ecc events single %0d double %0d, expected %0d and %0d",
                     phase, singles_seen, doubles_seen, singles_expected, doubles_expected));
    if (check_wb && expected_wb.size() != lost_unmatched)
      fail($sformatf("%s: %0d write-backs missing, %0d lost", phase, expected_wb.size(), lost_unmatched));
    if (check_wb) begin
      expected_wb = {};
      lost_unmatched = 0;
    end
    $display("tree_walker_tb: %s done, %0d results, %0d single, %0d double, %0d write-backs, %0d lost",
             phase, results, singles_seen, doubles_seen, wb_seen, lost_seen);
  endtask

  always @(posedge clk)
    if (wb_random) wb_ready <= $urandom_range(99) < 50;

  function automatic logic [143:0] flip_bits(logic [143:0] row, int count, int word);
    int first = $urandom_range(71);
    int second = (first + 1 + $urandom_range(70)) % 72;
    row[72 * word + first] = ~row[72 * word + first];
    if (count == 2) row[72 * word + second] = ~row[72 * word + second];
    return row;
  endfunction

  int           row;
  int           bit_index;
  logic [511:0] key;
  logic [511:0] directed [$];
  bit           corrupted [int];
  writeback_t   scratch [$];

  initial begin
    if ($test$plusargs("plant_fault")) plant_fault = 1'b1;
    for (int i = 0; i < 1024; i++) image[i] = '0;
    pool = {32'd0, 32'hffff_ffff};

    // reset, then a request in the first cycle after it ends
    step(3);
    rst_n <= 1'b1;
    send(random_key());
    drain();

    // power-up table walks twelve levels to a depth fault
    burst(20);
    check_counters("power-up table");

    // empty tree
    image[0] = make_row(0, 0, 0, 0, 0, 1, 0, 0);
    write_table();
    burst(10);
    check_counters("empty tree");

    // depth limit, twelve levels pass and thirteen fault
    build_chain(12);
    write_table();
    pool = {32'hffff_ffff, 32'd0};
    repeat (5) send('1);
    burst(20);
    build_chain(13);
    write_table();
    repeat (5) send('1);
    burst(20);
    check_counters("chains");

    // random trees, with and without gaps between requests
    for (int t = 0; t < 30; t++) begin
      build_tree(t % 12 + 1, 25 + $urandom_range(40));
      write_table();
      burst(150, t % 3 == 0 ? 30 : 0);
    end
    check_counters("random trees");

    // single errors on rows that are walked, header, nodes and leaf fields
    for (int t = 0; t < 40; t++) begin
      build_tree(12, 45);
      write_table();
      directed = {};
      corrupted.delete();
      for (int k = 0; k < 8; k++) begin
        key = random_key();
        void'(reference_walk(key, scratch));
        case (k % 4)
          0: row = path_rows[0];
          1, 2: row = path_rows[path_rows.size() - 1];
          default: row = path_rows[$urandom_range(path_rows.size() - 1)];
        endcase
        // leaf rows mostly take the error in the leaf, match and rule bits
        bit_index = k % 4 == 1 ? 88 + $urandom_range(13) : $urandom_range(143);
        directed.push_back(key);
        if (!corrupted.exists(row)) begin
          corrupted[row] = 1'b1;
          write_row(row, image[row] ^ (144'd1 << bit_index));
        end
      end
      for (int n = 0; n < 100; n++) begin
        send(n % 3 == 0 ? directed[$urandom_range(directed.size() - 1)] : random_key());
        if (t % 4 == 0 && $urandom_range(99) < 30) step($urandom_range(1, 20));
      end
    end
    check_counters("single errors");

    // the same with a write-back port that is often busy
    for (int t = 0; t < 10; t++) begin
      build_tree(12, 45);
      write_table();
      directed = {};
      corrupted.delete();
      for (int k = 0; k < 12; k++) begin
        key = random_key();
        void'(reference_walk(key, scratch));
        row = path_rows[$urandom_range(path_rows.size() - 1)];
        directed.push_back(key);
        if (!corrupted.exists(row)) begin
          corrupted[row] = 1'b1;
          write_row(row, image[row] ^ (144'd1 << $urandom_range(143)));
        end
      end
      wb_random = 1'b1;
      for (int n = 0; n < 100; n++)
        send(n % 2 == 0 ? directed[$urandom_range(directed.size() - 1)] : random_key());
      check_counters("busy write-back port");
    end

    // the leaf bit itself in error, both ways
    for (int t = 0; t < 10; t++) begin
      build_tree(8, 50);
      write_table();
      directed = {};
      corrupted.delete();
      for (int k = 0; k < 4; k++) begin
        key = random_key();
        void'(reference_walk(key, scratch));
        row = k % 2 == 0 ? path_rows[path_rows.size() - 1] : path_rows[$urandom_range(path_rows.size() - 1)];
        directed.push_back(key);
        if (!corrupted.exists(row)) begin
          corrupted[row] = 1'b1;
          write_row(row, image[row] ^ (144'd1 << 88));
        end
      end
      for (int n = 0; n < 40; n++)
        send(n % 2 == 0 ? directed[$urandom_range(directed.size() - 1)] : random_key());
    end
    check_counters("leaf bit errors");

    // double errors end the walk with the error flag, also with a single
    // error in the other word of the row
    for (int t = 0; t < 12; t++) begin
      build_tree(10, 45);
      write_table();
      directed = {};
      corrupted.delete();
      for (int k = 0; k < 6; k++) begin
        key = random_key();
        void'(reference_walk(key, scratch));
        row = k == 0 && t == 0 ? 0 : path_rows[$urandom_range(path_rows.size() - 1)];
        directed.push_back(key);
        if (!corrupted.exists(row)) begin
          corrupted[row] = 1'b1;
          case (k % 3)
            0: write_row(row, flip_bits(image[row], 2, $urandom_range(1)));
            1: write_row(row, flip_bits(flip_bits(image[row], 2, 0), 1, 1));
            default: write_row(row, flip_bits(image[row], 1, $urandom_range(1)));
          endcase
        end
      end
      for (int n = 0; n < 100; n++)
        send(n % 2 == 0 ? directed[$urandom_range(directed.size() - 1)] : random_key());
    end
    check_counters("double errors");

    // write-back register full: the first request waits, later ones are lost
    build_chain(12);
    write_table();
    pool = {32'hffff_ffff};
    write_row(4, flip_bits(image[4], 1, 0));
    write_row(4 * 5 + 3, flip_bits(image[4 * 5 + 3], 1, 1));
    check_wb = 1'b0;
    wb_ready <= 1'b0;
    lost_seen = 0;
    lost_unmatched = 0;
    repeat (3) send('1);
    check_counters("write-back full");
    if (!wb_valid || wb_addr !== 10'd4 || wb_data !== clean_row(4))
      fail("write-back register does not hold the first request");
    if (lost_seen != 5)
      fail($sformatf("%0d lost write-backs, expected 5", lost_seen));
    row = wb_seen;
    wb_ready <= 1'b1;
    step(3);
    if (wb_seen != row + 1) fail("held write-back not taken");
    if (wb_valid) fail("write-back register not emptied");

    // a table write to the held row drops the request, other rows do not
    wb_ready <= 1'b0;
    send('1);
    drain();
    write_row(5, image[5]);
    if (!wb_valid) fail("write-back dropped by a write to another row");
    write_row(4, clean_row(4));
    if (wb_valid) fail("write-back kept after its row was rewritten");
    wb_ready <= 1'b1;
    step();
    expected_wb = {};
    lost_unmatched = 0;
    check_wb = 1'b1;

    // reset in the middle of a walk, with a request waiting during reset
    // and a request in the first cycle after it
    build_tree(12, 45);
    write_table();
    burst(30);
    step(4);
    rst_n     <= 1'b0;
    req_valid <= 1'b1;
    req_key   <= random_key();
    step(3);
    expected = {};
    expected_wb = {};
    req_valid <= 1'b0;
    rst_n     <= 1'b1;
    burst(100);
    check_counters("reset in traffic");

    $display("tree_walker_tb: %0d matches, %0d errors, %0d walks with a replay, longest walk %0d cycles",
             hits, faults, replayed, longest);
    if (errors == 0) $display("tree_walker_tb: PASS %0d results", results);
    else $fatal(1, "tree_walker_tb: %0d failures", errors);
    $finish;
  end

  function automatic logic [143:0] clean_row(int addr);
    logic [71:0] word0, word1;
    void'(decode(image[addr][71:0], word0));
    void'(decode(image[addr][143:72], word1));
    return {word1, word0};
  endfunction

  initial begin
    #50ms;
    $fatal(1, "tree_walker_tb: time-out");
  end

endmodule
