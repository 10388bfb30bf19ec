`timescale 1ns / 1ps

module tree_walker_tb;

  localparam int MAX_LEVEL = 12;
  localparam int ROWS      = 2048;
  localparam int GROUPS    = ROWS / 4;

  `include "walker_pair.svh"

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

  typedef struct {
    logic [31:0] threshold_a;
    logic [31:0] threshold_b;
    logic [8:0]  child_base;
    logic [3:0]  slot_a;
    logic [3:0]  slot_b;
    logic [5:0]  length_a;
    logic [5:0]  length_b;
    logic        leaf;
    logic        match;
    logic [11:0] rule;
  } node_t;

  function automatic logic [143:0] make_row(node_t n);
    logic [63:0] data1 = {21'd0, n.rule, n.match, n.leaf, n.length_b, n.length_a, n.slot_b,
                          n.slot_a, n.child_base};
    return {encode(data1), encode({n.threshold_b, n.threshold_a})};
  endfunction

  function automatic node_t inner(logic [31:0] threshold_a, logic [31:0] threshold_b,
                                  logic [8:0] child_base, logic [3:0] slot_a, logic [3:0] slot_b,
                                  logic [5:0] length_a = 0, logic [5:0] length_b = 0);
    node_t n = '{default: 0};
    n.threshold_a = threshold_a;
    n.threshold_b = threshold_b;
    n.child_base  = child_base;
    n.slot_a      = slot_a;
    n.slot_b      = slot_b;
    n.length_a    = length_a;
    n.length_b    = length_b;
    return n;
  endfunction

  function automatic node_t leaf(logic match, logic [11:0] rule);
    node_t n = '{default: 0};
    n.leaf  = 1'b1;
    n.match = match;
    n.rule  = rule;
    return n;
  endfunction

  // the test as the interface states it, written apart from the walker's mask
  function automatic bit reference_test(logic [31:0] value, logic [31:0] threshold, logic [5:0] length);
    int kept;
    if (length == 6'd0) return value >= threshold;
    kept = length > 6'd32 ? 32 : int'(length);
    return ((value >> (32 - kept)) << (32 - kept)) == threshold;
  endfunction

  // tests seen on walks, by length (0 to 63) and outcome
  int tests_seen [64][2];

  // table image and reference walk
  logic [143:0] image [ROWS];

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
    logic [10:0]  addr;
    logic [143:0] data;
  } writeback_t;

  expect_t    expected [2][$];
  writeback_t expected_wb [2][$];

  // rows visited by the last reference walk, and the write-backs it asks for
  int         path_rows [$];
  writeback_t walk_writebacks [$];

  function automatic expect_t reference_walk(logic [511:0] key);
    expect_t     r = '{default: 0};
    logic [10:0] addr = 0;
    logic [3:0]  slot_a = 0, slot_b = 0;
    logic [5:0]  length_a = 0, length_b = 0;
    int          reads = 0;
    path_rows = {};
    walk_writebacks = {};
    for (int level = 0; level <= MAX_LEVEL; level++) begin
      logic [71:0]  word0, word1;
      logic [143:0] row;
      int           kind0, kind1;
      logic [31:0]  threshold_a, threshold_b;
      bit           a, b;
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
        walk_writebacks.push_back('{addr, row});
      end
      threshold_a = row[31:0];
      threshold_b = row[63:32];
      if (row[101]) begin
        if (level != 0) begin
          r.match = row[102];
          r.rule  = row[102] ? row[114:103] : 12'd0;
        end
        break;
      end
      if (level == MAX_LEVEL) begin
        r.error = 1;
        break;
      end
      if (kind0 == 1 || kind1 == 1) r.replays++;
      a = reference_test(key[32*slot_a +: 32], threshold_a, length_a);
      b = reference_test(key[32*slot_b +: 32], threshold_b, length_b);
      if (level != 0) begin
        tests_seen[length_a][a]++;
        tests_seen[length_b][b]++;
      end
      addr = level == 0 ? {row[80:72], 2'b00} : {row[80:72], b, a};
      slot_a   = row[84:81];
      slot_b   = row[88:85];
      length_a = row[94:89];
      length_b = row[100:95];
    end
    r.period = reads + 1 + 2 * r.replays;
    return r;
  endfunction

  // cycle count and checks, per walker
  int cycle = 0;
  int errors = 0;
  int results [2] = '{0, 0};
  int singles_seen [2] = '{0, 0}, doubles_seen [2] = '{0, 0};
  int lost_seen [2] = '{0, 0}, wb_seen [2] = '{0, 0};
  int singles_expected [2] = '{0, 0}, doubles_expected [2] = '{0, 0};
  int last_result_cycle [2] = '{-100, -100};
  int lost_unmatched [2] = '{0, 0};
  bit wb_blocked [2] = '{0, 0};
  int next_tag [2] = '{0, 0};
  bit check_wb = 1'b1;
  bit plant_fault = 1'b0;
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
    for (int w = 0; w < 2; w++) begin
      if (!rst_n) begin
        if (!rst_n_last && (res_valid[w] || wb_valid[w] || ecc_single[w] || ecc_double[w] || req_ready[w]))
          fail($sformatf("walker %0d output active during reset: res %b wb %b ecc %b%b ready %b", w,
                         res_valid[w], wb_valid[w], ecc_single[w], ecc_double[w], req_ready[w]));
      end else begin
        if (req_valid[w] && req_ready[w]) begin
          expect_t e;
          e = reference_walk(req_key[w]);
          foreach (walk_writebacks[i]) expected_wb[w].push_back(walk_writebacks[i]);
          e.tag = req_tag[w];
          e.accept_cycle = cycle;
          singles_expected[w] += e.singles;
          doubles_expected[w] += e.doubles;
          expected[w].push_back(e);
        end

        if (res_valid[w]) begin
          expect_t e;
          int start;
          results[w]++;
          if (expected[w].size() == 0) begin
            fail($sformatf("walker %0d result without a request", w));
          end else begin
            e = expected[w].pop_front();
            hits += e.match;
            faults += e.error;
            if (e.period > longest) longest = e.period;
            if (e.replays != 0) replayed++;
            if (plant_fault && w == 0 && results[w] == 5) e.rule ^= 12'h001;
            // a walk starts one cycle after its request is accepted or at the
            // edge where the previous walk finishes
            start = e.accept_cycle + 1 > last_result_cycle[w] - 1 ? e.accept_cycle + 1 : last_result_cycle[w] - 1;
            if (res_tag[w] !== e.tag || res_match[w] !== e.match || res_rule[w] !== e.rule || res_error[w] !== e.error)
              fail($sformatf("walker %0d tag %0d got match %b rule %0d error %b, expected tag %0d match %b rule %0d error %b",
                             w, res_tag[w], res_match[w], res_rule[w], res_error[w], e.tag, e.match, e.rule, e.error));
            if (cycle != start + e.period + 1)
              fail($sformatf("walker %0d tag %0d result at cycle %0d, expected %0d (period %0d)",
                             w, res_tag[w], cycle, start + e.period + 1, e.period));
          end
          last_result_cycle[w] = cycle;
        end

        if (ecc_single[w]) singles_seen[w]++;
        if (ecc_double[w]) doubles_seen[w]++;

        // a request is lost only while the register is full and not emptied,
        // and the lost ones are skipped in the expected order
        if (wb_lost[w]) begin
          lost_seen[w]++;
          lost_unmatched[w]++;
          if (!wb_blocked[w]) fail($sformatf("walker %0d write-back lost while the register could take it", w));
        end
        wb_blocked[w] = wb_valid[w] && !wb_ready[w];
        if (wb_valid[w] && wb_ready[w]) begin
          wb_seen[w]++;
          if (check_wb) begin
            while (expected_wb[w].size() != 0 && lost_unmatched[w] != 0 &&
                   (expected_wb[w][0].addr !== wb_addr[w] || expected_wb[w][0].data !== wb_data[w])) begin
              void'(expected_wb[w].pop_front());
              lost_unmatched[w]--;
            end
            if (expected_wb[w].size() == 0) fail($sformatf("walker %0d write-back without a single error", w));
            else begin
              writeback_t x;
              x = expected_wb[w].pop_front();
              if (wb_addr[w] !== x.addr || wb_data[w] !== x.data)
                fail($sformatf("walker %0d write-back row %0d data %h, expected row %0d data %h",
                               w, wb_addr[w], wb_data[w], x.addr, x.data));
            end
          end
        end
      end
    end
  end

  // stimulus changes one step after the edge, clear of the sampling at the edge
  task automatic step(int n = 1);
    repeat (n) begin
      @(posedge clk);
      #1;
    end
  endtask

  // req_ready changes only at an edge, so a request seen ready here is taken at the next one
  task automatic send(int w, logic [511:0] key);
    req_valid[w] = 1'b1;
    req_key[w]   = key;
    req_tag[w]   = 7'(next_tag[w]);
    next_tag[w]++;
    while (!req_ready[w]) step();
    step();
    req_valid[w] = 1'b0;
  endtask

  task automatic send_both(logic [511:0] key0, logic [511:0] key1);
    fork
      send(0, key0);
      send(1, key1);
    join
  endtask

  task automatic drain;
    while (expected[0].size() != 0 || expected[1].size() != 0) step();
    step(4);
  endtask

  // table writes through port A while both walkers are held idle
  task automatic hold_idle;
    hold = 1'b1;
    step();
    while (!idle[0] || !idle[1]) step();
  endtask

  task automatic release_hold;
    lend  = 1'b0;
    tw_we = 1'b0;
    hold  = 1'b0;
    step();
  endtask

  task automatic write_table;
    hold_idle();
    for (int addr = 0; addr < ROWS; addr++) begin
      lend      = 1'b1;
      tw_we     = 1'b1;
      lend_addr = 11'(addr);
      tw_data   = image[addr];
      step();
    end
    release_hold();
  endtask

  task automatic write_row(int addr, logic [143:0] row);
    image[addr] = row;
    hold_idle();
    lend      = 1'b1;
    tw_we     = 1'b1;
    lend_addr = 11'(addr);
    tw_data   = row;
    step();
    release_hold();
  endtask

  // readback through port A, lent by walker 0, of a few rows
  int readbacks = 0;

  task automatic read_back(int count);
    hold_idle();
    for (int n = 0; n < count; n++) begin
      int addr = n == 0 ? 0 : $urandom_range(ROWS - 1);
      lend      = 1'b1;
      tw_we     = 1'b0;
      lend_addr = 11'(addr);
      step();
      readbacks++;
      if (node_row[0] !== image[addr])
        fail($sformatf("readback of row %0d: %h, expected %h", addr, node_row[0], image[addr]));
    end
    release_hold();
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

  function automatic logic [5:0] random_length();
    case ($urandom_range(11))
      0, 1, 2, 3, 4, 5: return 6'd0;
      6:                return 6'd1;
      7:                return 6'd31;
      8:                return 6'd32;
      9:                return 6'd33;
      10:               return 6'd63;
      default:          return 6'($urandom_range(1, 63));
    endcase
  endfunction

  function automatic logic [31:0] prefix_mask(logic [5:0] length);
    int kept = length > 6'd32 ? 32 : int'(length);
    return length == 6'd0 ? 32'hffff_ffff : ~(32'hffff_ffff >> kept);
  endfunction

  // a prefix threshold mostly has its bits below the prefix clear, and otherwise
  // keeps them, so that the test can never pass
  function automatic logic [31:0] threshold_for(logic [5:0] length);
    logic [31:0] value = random_threshold();
    if (length != 6'd0 && $urandom_range(3) != 0) value &= prefix_mask(length);
    return value;
  endfunction

  // a row to fill, with the lengths of its tests, which its parent holds
  typedef struct {
    int         row;
    int         level;
    logic [5:0] length_a;
    logic [5:0] length_b;
  } place_t;

  task automatic build_tree(int max_depth, int internal_percent);
    place_t      queue [$];
    int          groups = 1;
    logic [8:0]  root_base;
    logic [5:0]  length_a, length_b;

    pool = {32'd0, 32'hffff_ffff};
    internal_rows = {};
    leaf_rows = {};
    for (int i = 0; i < ROWS; i++) image[i] = 144'({$urandom, $urandom, $urandom, $urandom, $urandom});

    root_base = 9'(groups++);
    length_a  = random_length();
    length_b  = random_length();
    image[0] = make_row(inner(0, 0, root_base, 4'($urandom), 4'($urandom), length_a, length_b));
    internal_rows.push_back(0);
    for (int i = 0; i < 4; i++) queue.push_back('{4 * root_base + i, 1, length_a, length_b});
    while (queue.size() != 0) begin
      place_t s = queue.pop_front();
      if (s.level < max_depth && groups < GROUPS && $urandom_range(99) < internal_percent) begin
        logic [31:0] threshold_a, threshold_b;
        logic [8:0]  base = 9'(groups++);
        threshold_a = threshold_for(s.length_a);
        threshold_b = threshold_for(s.length_b);
        length_a    = random_length();
        length_b    = random_length();
        pool.push_back(threshold_a);
        pool.push_back(threshold_b);
        image[s.row] = make_row(inner(threshold_a, threshold_b, base, 4'($urandom), 4'($urandom),
                                      length_a, length_b));
        internal_rows.push_back(s.row);
        for (int i = 0; i < 4; i++) queue.push_back('{4 * base + i, s.level + 1, length_a, length_b});
      end else begin
        image[s.row] = make_row(leaf($urandom_range(9) != 0, 12'($urandom)));
        leaf_rows.push_back(s.row);
      end
    end
  endtask

  // a chain of internal nodes, each taking child 3 when every slot is all ones
  task automatic build_chain(int depth);
    for (int i = 0; i < ROWS; i++) image[i] = '0;
    image[0] = make_row(inner(0, 0, 1, 0, 0));
    for (int level = 1; level <= depth; level++) begin
      int row = level == 1 ? 4 : 4 * level + 3;
      if (level == depth) image[row] = make_row(leaf(1, 12'(level)));
      else image[row] = make_row(inner(32'hffff_ffff, 32'hffff_ffff, 9'(level + 1), 4'(level), 4'(level + 1)));
    end
  endtask

  function automatic logic [511:0] random_key();
    logic [511:0] key;
    for (int i = 0; i < 16; i++) begin
      logic [31:0] value, noise;
      int          pick, change, shift;
      pick   = $urandom_range(pool.size() - 1);
      change = $urandom_range(4);
      noise  = $urandom;
      shift  = $urandom_range(31);
      value  = pool[pick];
      case (change)
        0: value = value + 1;
        1: value = value - 1;
        2: value = noise;
        3: value = value ^ (noise >> shift);
        default: ;
      endcase
      key[32*i +: 32] = value;
    end
    return key;
  endfunction

  // a value that gives the wanted outcome of a test where one can
  function automatic logic [31:0] aim(logic [31:0] threshold, logic [5:0] length, bit want);
    logic [31:0] mask = prefix_mask(length);
    int          kept = length > 6'd32 ? 32 : int'(length);
    if (length == 6'd0) begin
      if (want) return threshold == 32'hffff_ffff ? threshold : threshold + 32'($urandom_range(3));
      return threshold == 0 ? 32'd0 : threshold - 1;
    end
    if (want) return threshold & mask | $urandom & ~mask;
    return (threshold ^ (32'h8000_0000 >> $urandom_range(kept - 1))) & mask | $urandom & ~mask;
  endfunction

  // a key steered down the tree to random children, for the slots not set by an earlier level
  function automatic logic [511:0] aimed_key();
    logic [511:0] key = random_key();
    logic [15:0]  set = '0;
    logic [10:0]  addr = 0;
    logic [3:0]   slot_a = 0, slot_b = 0;
    logic [5:0]   length_a = 0, length_b = 0;
    for (int level = 0; level <= MAX_LEVEL; level++) begin
      logic [143:0] row = image[addr];
      bit a, b;
      if (row[101]) break;
      if (level != 0) begin
        if (!set[slot_a]) key[32*slot_a +: 32] = aim(row[31:0], length_a, 1'($urandom));
        set[slot_a] = 1'b1;
        if (!set[slot_b]) key[32*slot_b +: 32] = aim(row[63:32], length_b, 1'($urandom));
        set[slot_b] = 1'b1;
      end
      a = reference_test(key[32*slot_a +: 32], row[31:0], length_a);
      b = reference_test(key[32*slot_b +: 32], row[63:32], length_b);
      addr = level == 0 ? {row[80:72], 2'b00} : {row[80:72], b, a};
      slot_a   = row[84:81];
      slot_b   = row[88:85];
      length_a = row[94:89];
      length_b = row[100:95];
    end
    return key;
  endfunction

  function automatic logic [511:0] any_key();
    bit aimed = 1'($urandom);
    return aimed ? aimed_key() : random_key();
  endfunction

  // requests to both walkers at once, each walker taking half, a share of them
  // from the list of directed keys
  logic [511:0] directed [$];

  task automatic feed(int w, int count, int directed_percent, int gap_percent);
    for (int n = 0; n < count; n++) begin
      logic [511:0] key;
      int           pick = $urandom_range(99);
      int           gap = $urandom_range(99);
      if (pick < directed_percent) key = directed[$urandom_range(directed.size() - 1)];
      else key = any_key();
      send(w, key);
      if (gap < gap_percent) step($urandom_range(1, 20));
    end
  endtask

  task automatic send_mixed(int count, int directed_percent, int gap_percent = 0);
    fork
      feed(0, count / 2, directed_percent, gap_percent);
      feed(1, count - count / 2, directed_percent, gap_percent);
    join
  endtask

  task automatic burst(int count, int gap_percent = 0);
    send_mixed(count, 0, gap_percent);
  endtask

  task automatic check_counters(string phase);
    drain();
    if (wb_random) begin
      wb_random = 1'b0;
      wb_ready  = '{1'b1, 1'b1};
      step(3);
    end
    for (int w = 0; w < 2; w++) begin
      if (singles_seen[w] != singles_expected[w] || doubles_seen[w] != doubles_expected[w])
        fail($sformatf("%s: walker %0d ecc events single %0d double %0d, expected %0d and %0d", phase, w,
                       singles_seen[w], doubles_seen[w], singles_expected[w], doubles_expected[w]));
      if (check_wb && expected_wb[w].size() != lost_unmatched[w])
        fail($sformatf("%s: walker %0d %0d write-backs missing, %0d lost", phase, w,
                       expected_wb[w].size(), lost_unmatched[w]));
      if (check_wb) begin
        expected_wb[w] = {};
        lost_unmatched[w] = 0;
      end
    end
    $display("tree_walker_tb: %s done, results %0d/%0d, single %0d/%0d, double %0d/%0d, write-backs %0d/%0d, lost %0d/%0d",
             phase, results[0], results[1], singles_seen[0], singles_seen[1], doubles_seen[0], doubles_seen[1],
             wb_seen[0], wb_seen[1], lost_seen[0], lost_seen[1]);
  endtask

  always @(posedge clk)
    if (wb_random) begin
      #1;
      wb_ready[0] = $urandom_range(99) < 50;
      wb_ready[1] = $urandom_range(99) < 50;
    end

  function automatic logic [143:0] flip_bits(logic [143:0] row, int count, int word);
    int first = $urandom_range(71);
    int second = (first + 1 + $urandom_range(70)) % 72;
    row[72 * word + first] = ~row[72 * word + first];
    if (count == 2) row[72 * word + second] = ~row[72 * word + second];
    return row;
  endfunction

  // one prefix or range test at the root with four leaves, and keys around its thresholds
  int directed_ones [64], directed_zeros [64], below_prefix_near [64];

  task automatic single_test(logic [5:0] length_a, logic [5:0] length_b, bit low_bits);
    logic [31:0] threshold_a, threshold_b, value_a, value_b;
    logic [3:0]  slot_a, slot_b;
    int          kept_a, kept_b;
    for (int i = 0; i < ROWS; i++) image[i] = '0;
    threshold_a = $urandom & prefix_mask(length_a);
    threshold_b = $urandom & prefix_mask(length_b);
    // a threshold bit below the prefix, where there is one below it
    kept_a = length_a > 6'd32 ? 32 : int'(length_a);
    kept_b = length_b > 6'd32 ? 32 : int'(length_b);
    if (low_bits && length_a != 6'd0 && kept_a < 32) threshold_a[$urandom_range(31 - kept_a)] = 1'b1;
    if (low_bits && length_b != 6'd0 && kept_b < 32) threshold_b[$urandom_range(31 - kept_b)] = 1'b1;
    slot_a = 4'($urandom);
    slot_b = 4'($urandom);
    image[0] = make_row(inner(0, 0, 1, slot_a, slot_b, length_a, length_b));
    image[4] = make_row(inner(threshold_a, threshold_b, 2, 0, 0));
    for (int i = 0; i < 4; i++) image[8 + i] = make_row(leaf(1, 12'(100 + i)));
    write_table();

    directed = {};
    for (int n = 0; n < 40; n++) begin
      logic [511:0] key = {16{$urandom}};
      case (n % 5)
        0: begin value_a = threshold_a; value_b = threshold_b; end
        1: begin
          value_a = threshold_a & prefix_mask(length_a) | $urandom & ~prefix_mask(length_a);
          value_b = threshold_b & prefix_mask(length_b) | $urandom & ~prefix_mask(length_b);
        end
        2: begin value_a = aim(threshold_a, length_a, 1'b0); value_b = aim(threshold_b, length_b, 1'b1); end
        3: begin value_a = threshold_a + 1; value_b = threshold_b - 1; end
        default: begin value_a = $urandom; value_b = $urandom; end
      endcase
      // with one slot for both tests, test b sees the value of test a
      key[32*slot_a +: 32] = value_a;
      key[32*slot_b +: 32] = value_b;
      value_b = key[32*slot_b +: 32];
      value_a = key[32*slot_a +: 32];
      if (reference_test(value_a, threshold_a, length_a)) directed_ones[length_a]++;
      else directed_zeros[length_a]++;
      if (length_a != 6'd0 && threshold_a != (threshold_a & prefix_mask(length_a)) &&
          (value_a & prefix_mask(length_a)) == (threshold_a & prefix_mask(length_a)))
        below_prefix_near[length_a]++;
      directed.push_back(key);
    end
    for (int n = 0; n < directed.size(); n++) send(n % 2, directed[n]);
  endtask

  int           row;
  int           bit_index;
  logic [511:0] key;
  bit           corrupted [int];

  initial begin
    if ($test$plusargs("plant_fault")) plant_fault = 1'b1;
    for (int i = 0; i < ROWS; i++) image[i] = '0;
    pool = {32'd0, 32'hffff_ffff};

    // reset, then a request to each walker in the first cycle after it ends
    step(3);
    rst_n = 1'b1;
    send_both(random_key(), random_key());
    drain();

    // power-up table walks twelve levels to a depth fault
    burst(40);
    check_counters("power-up table");

    // empty tree
    image[0] = make_row(leaf(0, 0));
    write_table();
    burst(20);
    check_counters("empty tree");

    // depth limit, twelve levels pass and thirteen fault
    build_chain(12);
    write_table();
    pool = {32'hffff_ffff, 32'd0};
    repeat (5) send_both('1, '1);
    burst(40);
    build_chain(13);
    write_table();
    repeat (5) send_both('1, '1);
    burst(40);
    check_counters("chains");

    // prefix and range tests at the root, each length of interest, with and without
    // threshold bits below the prefix
    for (int l = 0; l < 6; l++) begin
      static logic [5:0] lengths [6] = '{6'd0, 6'd1, 6'd31, 6'd32, 6'd33, 6'd63};
      for (int other = 0; other < 6; other++) begin
        single_test(lengths[l], lengths[other], 1'b0);
        single_test(lengths[l], lengths[other], 1'b1);
      end
    end
    for (int t = 0; t < 40; t++) single_test(6'($urandom_range(63)), 6'($urandom_range(63)), 1'($urandom));
    check_counters("single tests");
    foreach (directed_ones[l])
      if (l inside {0, 1, 31, 32, 33, 63} && (directed_ones[l] == 0 || directed_zeros[l] == 0))
        fail($sformatf("length %0d: test a seen %0d times true and %0d false", l, directed_ones[l], directed_zeros[l]));
    foreach (below_prefix_near[l])
      if (l inside {1, 31} && below_prefix_near[l] == 0)
        fail($sformatf("length %0d: no key matched the prefix of a threshold with bits below it", l));

    // random trees, with and without gaps between requests, and a readback
    for (int t = 0; t < 30; t++) begin
      build_tree(t % 12 + 1, 25 + $urandom_range(40));
      write_table();
      read_back(4);
      burst(300, t % 3 == 0 ? 30 : 0);
    end
    check_counters("random trees");

    // single errors on rows that are walked, header, nodes and leaf fields
    for (int t = 0; t < 40; t++) begin
      build_tree(12, 45);
      write_table();
      directed = {};
      corrupted.delete();
      for (int k = 0; k < 8; k++) begin
        key = aimed_key();
        void'(reference_walk(key));
        case (k % 4)
          0: row = path_rows[0];
          1, 2: row = path_rows[path_rows.size() - 1];
          default: row = path_rows[$urandom_range(path_rows.size() - 1)];
        endcase
        // leaf rows mostly take the error in the leaf, match and rule bits
        bit_index = k % 4 == 1 ? 101 + $urandom_range(13) : $urandom_range(143);
        directed.push_back(key);
        if (!corrupted.exists(row)) begin
          corrupted[row] = 1'b1;
          write_row(row, image[row] ^ (144'd1 << bit_index));
        end
      end
      send_mixed(200, 33, t % 4 == 0 ? 30 : 0);
    end
    check_counters("single errors");

    // the same with write-back ports that are often busy
    for (int t = 0; t < 10; t++) begin
      build_tree(12, 45);
      write_table();
      directed = {};
      corrupted.delete();
      for (int k = 0; k < 12; k++) begin
        key = aimed_key();
        void'(reference_walk(key));
        row = path_rows[$urandom_range(path_rows.size() - 1)];
        directed.push_back(key);
        if (!corrupted.exists(row)) begin
          corrupted[row] = 1'b1;
          write_row(row, image[row] ^ (144'd1 << $urandom_range(143)));
        end
      end
      wb_random = 1'b1;
      send_mixed(200, 50);
      check_counters("busy write-back port");
    end

    // the leaf bit itself in error, both ways
    for (int t = 0; t < 10; t++) begin
      build_tree(8, 50);
      write_table();
      directed = {};
      corrupted.delete();
      for (int k = 0; k < 4; k++) begin
        key = aimed_key();
        void'(reference_walk(key));
        row = k % 2 == 0 ? path_rows[path_rows.size() - 1] : path_rows[$urandom_range(path_rows.size() - 1)];
        directed.push_back(key);
        if (!corrupted.exists(row)) begin
          corrupted[row] = 1'b1;
          write_row(row, image[row] ^ (144'd1 << 101));
        end
      end
      send_mixed(80, 50);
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
        key = aimed_key();
        void'(reference_walk(key));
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
      send_mixed(200, 50);
    end
    check_counters("double errors");

    // write-back register full: the first request waits, later ones are lost
    build_chain(12);
    write_table();
    pool = {32'hffff_ffff};
    write_row(4, flip_bits(image[4], 1, 0));
    write_row(4 * 5 + 3, flip_bits(image[4 * 5 + 3], 1, 1));
    check_wb = 1'b0;
    wb_ready = '{1'b0, 1'b0};
    lost_seen = '{0, 0};
    lost_unmatched = '{0, 0};
    repeat (3) send_both('1, '1);
    check_counters("write-back full");
    for (int w = 0; w < 2; w++) begin
      if (!wb_valid[w] || wb_addr[w] !== 11'd4 || wb_data[w] !== clean_row(4))
        fail($sformatf("walker %0d write-back register does not hold the first request", w));
      if (lost_seen[w] != 5)
        fail($sformatf("walker %0d: %0d lost write-backs, expected 5", w, lost_seen[w]));
    end
    row = wb_seen[0] + wb_seen[1];
    wb_ready = '{1'b1, 1'b1};
    step(3);
    if (wb_seen[0] + wb_seen[1] != row + 2) fail("held write-backs not taken");
    if (wb_valid[0] || wb_valid[1]) fail("write-back register not emptied");

    // a table write to the held row drops the request, other rows do not
    wb_ready = '{1'b0, 1'b0};
    send_both('1, '1);
    drain();
    write_row(5, image[5]);
    if (!wb_valid[0] || !wb_valid[1]) fail("write-back dropped by a write to another row");
    write_row(4, clean_row(4));
    if (wb_valid[0] || wb_valid[1]) fail("write-back kept after its row was rewritten");
    wb_ready = '{1'b1, 1'b1};
    step();
    for (int w = 0; w < 2; w++) expected_wb[w].delete();
    lost_unmatched = '{0, 0};
    check_wb = 1'b1;

    // reset in the middle of walks, with requests waiting during reset
    // and requests in the first cycle after it
    build_tree(12, 45);
    write_table();
    burst(60);
    send_both(aimed_key(), aimed_key());
    step(2);
    rst_n = 1'b0;
    req_valid = '{1'b1, 1'b1};
    req_key[0] = random_key();
    req_key[1] = random_key();
    step(3);
    for (int w = 0; w < 2; w++) begin
      expected[w].delete();
      expected_wb[w].delete();
    end
    req_valid = '{1'b0, 1'b0};
    rst_n = 1'b1;
    burst(200);
    check_counters("reset in traffic");

    $display("tree_walker_tb: %0d matches, %0d errors, %0d walks with a replay, longest walk %0d cycles, %0d readbacks",
             hits, faults, replayed, longest, readbacks);
    for (int l = 0; l < 64; l++)
      if (l inside {0, 1, 31, 32, 33, 63})
        $display("tree_walker_tb: length %0d tests on walks, %0d true, %0d false", l, tests_seen[l][1], tests_seen[l][0]);
    if (errors == 0) $display("tree_walker_tb: PASS %0d results", results[0] + results[1]);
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
    #100ms;
    $fatal(1, "tree_walker_tb: time-out");
  end

endmodule
