`timescale 1ns / 1ps

module stats_tb;
  import np_pkg::*;

  // the core's configuration: 33 global sources, then 15 per port
  localparam int GLOBALS  = 33;
  localparam int PER_PORT = 15;
  localparam int SOURCES  = GLOBALS + PORTS * PER_PORT;
  localparam longint WRAP = 64'h10_0000_0000;

  function automatic logic [SOURCES-1:0][8:0] counter_index();
    logic [SOURCES-1:0][8:0] index;
    for (int g = 0; g < GLOBALS; g++) index[g] = 9'(g);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < PER_PORT; c++)
        index[GLOBALS + PER_PORT * p + c] = 9'(64 + 32 * p + c);
    return index;
  endfunction

  function automatic logic [SOURCES-1:0] counter_wide();
    logic [SOURCES-1:0] wide = '0;
    for (int g = 18; g <= 28; g++) wide[g] = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      wide[GLOBALS + PER_PORT * p + 1] = 1'b1;
      wide[GLOBALS + PER_PORT * p + 9] = 1'b1;
    end
    return wide;
  endfunction

  localparam logic [SOURCES-1:0][8:0] INDEX = counter_index();
  localparam logic [SOURCES-1:0]      WIDE  = counter_wide();

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic [SOURCES-1:0]       ev_valid = '0;
  logic [SOURCES-1:0][10:0] ev_amount = '0;
  logic                     rule_valid = 1'b0;
  logic [RULE_W-1:0]        rule_index = '0;
  logic [LEN_W-1:0]         rule_length = '0;
  logic                     clear = 1'b0;
  logic                     rd_req = 1'b0;
  logic [15:0]              rd_addr = '0;
  logic                     rd_valid;
  logic [35:0]              rd_data;
  logic                     ready;

  always #10 clk = ~clk;

  stats #(.SOURCES(SOURCES), .INDEX(INDEX), .WIDE(WIDE)) dut (.*);

  // expected counters, modulo 2^36
  longint main_model [512];
  longint rule_model [RULES];
  longint byte_model [RULES];

  // byte count of a rule after each packet count it has passed through, so
  // that a paired read can be checked for one moment
  longint pair_history [int][longint];

  // recent increments, so that a read can be bounded from below
  typedef enum {MAIN, PACKETS, BYTES} kind_e;
  typedef struct {
    longint cycle;
    kind_e  kind;
    int     index;
    longint amount;
  } increment_t;
  increment_t recent [$];

  longint cycle = 0;
  int     errors = 0;
  int     reads = 0;
  int     pair_reads = 0;
  int     pair_meets = 0;
  int     forwards = 0;
  int     full_merges = 0;
  longint reset_end = 0;
  int     plant = 0;
  int     wide_wait [SOURCES];
  // the specification queues increments without a bound on the wait, so a read is
  // taken to show every increment older than one scan of the sources (or a few
  // cycles for a rule) with margin
  int     main_lag = 2 * SOURCES + 16;
  int     rule_lag = 64;

  // events sampled from clear_from to clear_to are lost to a statistics clear
  longint clear_from = -1;
  longint clear_to = -1;

  // traffic knobs, changed by phase
  int  narrow_percent = 0;
  int  wide_percent = 0;
  int  rule_percent = 0;
  int  rule_repeat_percent = 0;
  int  rule_span = RULES;
  bit  traffic = 0;
  bit  all_at_once = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.w_valid && dut.w_forward) forwards++;
    if (dut.q_go && dut.q_same) full_merges++;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0d: %s", cycle, message);
  endtask

  function automatic longint wrapped(longint value);
    return value & (WRAP - 1);
  endfunction

  function automatic void forget_all();
    foreach (main_model[i]) main_model[i] = 0;
    foreach (rule_model[i]) rule_model[i] = 0;
    foreach (byte_model[i]) byte_model[i] = 0;
    pair_history.delete();
    recent.delete();
  endfunction

  // address of a main-memory counter
  function automatic logic [15:0] main_address(int index);
    if (index < 64) return 16'(16'h0020 + index);
    return 16'(16'h0100 + index - 64);
  endfunction

  function automatic int main_slot(logic [15:0] address);
    if (address >= 16'h0020 && address <= 16'h0041) return int'(address) - 'h20;
    if (address >= 16'h0100 && address < 16'h0180) return int'(address) - 'h100 + 64;
    return -1;
  endfunction

  function automatic longint frame_length();
    int pick = $urandom_range(15);
    if (pick == 0) return 2047;
    if (pick < 4) return 64;
    if (pick < 6) return 1522;
    return $urandom_range(1522, 64);
  endfunction

  function automatic void count_rule(int r, longint length);
    if (!pair_history.exists(r)) pair_history[r][rule_model[r]] = byte_model[r];
    rule_model[r] = wrapped(rule_model[r] + 1);
    byte_model[r] = wrapped(byte_model[r] + length);
    pair_history[r][rule_model[r]] = byte_model[r];
    recent.push_back('{cycle + 1, PACKETS, r, 1});
    recent.push_back('{cycle + 1, BYTES, r, length});
  endfunction

  // event source: drives on the falling edge, the model counts what the
  // rising edge samples unless a clear drops it
  bit directed = 0;

  always @(negedge clk) begin
    if (!directed) begin
      ev_valid   <= '0;
      ev_amount  <= '0;
      rule_valid <= 1'b0;
    end
    if (traffic && ready && !directed) begin
      automatic logic [SOURCES-1:0]       valid = '0;
      automatic logic [SOURCES-1:0][10:0] amount = '0;
      automatic bit lost = cycle + 1 >= clear_from && cycle + 1 <= clear_to;
      for (int s = 0; s < SOURCES; s++) begin
        if (wide_wait[s] > 0) wide_wait[s]--;
        if (WIDE[s]) begin
          // a byte amount of n needs n / 16 cycles of the bus behind it
          if (wide_wait[s] == 0 && (all_at_once || $urandom_range(99) < wide_percent)) begin
            automatic int n = $urandom_range(7) == 0 ? 0 : $urandom_range(2047, 1);
            if ($urandom_range(3) == 0) n = $urandom_range(4, 1);
            valid[s]     = 1'b1;
            amount[s]    = 11'(n);
            wide_wait[s] = (n + 15) / 16;
          end
        end else if (all_at_once || $urandom_range(99) < narrow_percent) begin
          valid[s] = 1'b1;
        end
        if (valid[s] && !lost) begin
          automatic longint add = amount[s] == 0 ? 1 : longint'(amount[s]);
          main_model[INDEX[s]] = wrapped(main_model[INDEX[s]] + add);
          recent.push_back('{cycle + 1, MAIN, int'(INDEX[s]), add});
        end
      end
      ev_valid  <= valid;
      ev_amount <= amount;
      if ($urandom_range(99) < rule_percent) begin
        automatic logic [RULE_W-1:0] r;
        automatic longint length = frame_length();
        if (rule_valid && $urandom_range(99) < rule_repeat_percent) r = rule_index;
        else if ($urandom_range(3) == 0) r = RULE_W'($urandom_range(7));
        else r = RULE_W'($urandom_range(rule_span - 1));
        rule_valid  <= 1'b1;
        rule_index  <= r;
        rule_length <= LEN_W'(length);
        if (!lost) count_rule(int'(r), length);
      end
    end
    while (recent.size() > 0 && recent[0].cycle < cycle - 4 * main_lag) void'(recent.pop_front());
  end

  // one host read, checked against the value before and after
  task automatic host_read(logic [15:0] address, output longint value, input int limit = 200);
    longint issued, low, high, late;
    kind_e  kind;
    int     slot;
    int     lag;
    int     waited = 0;

    if (address >= 16'h1000 && address < 16'h1800) begin
      kind = PACKETS;
      slot = int'(address) - 'h1000;
    end else if (address >= 16'h2000 && address < 16'h2800) begin
      kind = BYTES;
      slot = int'(address) - 'h2000;
    end else begin
      kind = MAIN;
      slot = main_slot(address);
    end
    lag = kind == MAIN ? main_lag : rule_lag;

    @(negedge clk);
    rd_req  <= 1'b1;
    rd_addr <= address;
    @(negedge clk);
    issued = cycle;
    rd_req <= 1'b0;
    low = expected(kind, slot);
    late = 0;
    foreach (recent[i])
      if (recent[i].kind == kind && recent[i].index == slot && recent[i].cycle > issued - lag)
        late += recent[i].amount;
    low = wrapped(low - late + WRAP);
    while (!rd_valid) begin
      @(posedge clk);
      #1;
      if (++waited > limit) begin
        fail($sformatf("no answer to a read of 0x%04h", address));
        value = -1;
        return;
      end
    end
    high  = expected(kind, slot);
    value = longint'(rd_data);
    reads++;
    if (address == 16'h000F) begin
      // checked by the caller
    end else if (slot < 0 || (kind == MAIN && !is_used(slot))) begin
      if (value != 0) fail($sformatf("unused address 0x%04h reads 0x%0h", address, value));
    end else if (wrapped(value - low + WRAP) > wrapped(high - low + WRAP)) begin
      fail($sformatf("read of 0x%04h gave 0x%09h, outside 0x%09h to 0x%09h",
                     address, value, low, high));
    end
    @(negedge clk);
  endtask

  function automatic longint expected(kind_e kind, int slot);
    if (slot < 0) return 0;
    case (kind)
      PACKETS: return rule_model[slot];
      BYTES:   return byte_model[slot];
      default: return main_model[slot];
    endcase
  endfunction

  function automatic bit is_used(int slot);
    for (int s = 0; s < SOURCES; s++) if (int'(INDEX[s]) == slot) return 1;
    return 0;
  endfunction

  // a packet counter and the paired byte count must come from one moment
  task automatic paired_read(int r);
    longint packets, bytes, asked;
    bit     moving;
    asked = cycle;
    host_read(16'(16'h1000 + r), packets);
    // did an increment of this rule reach the unit while the read was open
    moving = 0;
    foreach (recent[i])
      if (recent[i].kind == PACKETS && recent[i].index == r && recent[i].cycle >= asked - 2)
        moving = 1;
    host_read(16'h000F, bytes);
    pair_reads++;
    if (moving) pair_meets++;
    if (packets < 0 || bytes < 0) return;
    if (pair_history.exists(r) ? (!pair_history[r].exists(packets) ||
                                  pair_history[r][packets] != bytes)
                               : (packets != 0 || bytes != 0))
      fail($sformatf("rule %0d: pair of %0d packets and 0x%09h bytes was never the state",
                     r, packets, bytes));
  endtask

  // every counter read once and compared with the model after traffic stops
  task automatic read_all(string label);
    longint value;
    int first = errors;
    traffic = 0;
    repeat (4 * SOURCES) @(posedge clk);
    for (int i = 0; i <= 33; i++) begin
      // a planted wrong expectation on the CPU-queue drop counter
      longint want = main_model[i] + (plant == 1 && i == 3 ? 1 : 0);
      host_read(main_address(i), value);
      if (value != want)
        fail($sformatf("%s: counter 0x%04h is 0x%09h, expected 0x%09h", label,
                       main_address(i), value, want));
    end
    for (int i = 64; i < 192; i++) begin
      host_read(main_address(i), value);
      if (value != main_model[i])
        fail($sformatf("%s: counter 0x%04h is 0x%09h, expected 0x%09h", label,
                       main_address(i), value, main_model[i]));
    end
    for (int r = 0; r < RULES; r++) begin
      host_read(16'(16'h1000 + r), value);
      if (value != rule_model[r])
        fail($sformatf("%s: rule counter %0d is 0x%09h, expected 0x%09h", label, r, value,
                       rule_model[r]));
      host_read(16'(16'h2000 + r), value);
      if (value != byte_model[r])
        fail($sformatf("%s: byte counter %0d is 0x%09h, expected 0x%09h", label, r, value,
                       byte_model[r]));
    end
    host_read(16'h000F, value);
    if (value != byte_model[RULES - 1])
      fail($sformatf("%s: paired byte count 0x%09h after rule %0d, expected 0x%09h", label,
                     value, RULES - 1, byte_model[RULES - 1]));
    $display("%s: every counter read, %0d mismatches", label, errors - first);
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!ready) begin
      @(posedge clk);
      if (++waited > 5000) begin
        fail("ready never rose after reset");
        return;
      end
    end
    if (waited < RULES) fail($sformatf("ready after %0d cycles, before the sweep of %0d",
                                       waited, RULES));
  endtask

  // reads at random while traffic runs
  task automatic random_reads(int count);
    longint value;
    for (int n = 0; n < count; n++) begin
      int pick = $urandom_range(11);
      logic [15:0] address;
      if (pick < 4) address = main_address(int'(INDEX[$urandom_range(SOURCES - 1)]));
      else if (pick < 7) address = 16'(16'h1000 + (pick == 6 ? $urandom_range(7) :
                                                   $urandom_range(RULES - 1)));
      else if (pick < 9) address = 16'(16'h2000 + (pick == 8 ? $urandom_range(7) :
                                                   $urandom_range(RULES - 1)));
      else if (pick < 11) address = 16'hFFFF;
      else address = main_address($urandom_range(33));
      if (address == 16'hFFFF) paired_read($urandom_range(7));
      else host_read(address, value);
      repeat ($urandom_range(3)) @(posedge clk);
    end
  endtask

  // statistics clear from the register; the clear is sampled on the next
  // rising edge, and events from that edge through the sweep are lost
  task automatic statistics_clear();
    @(negedge clk);
    clear <= 1'b1;
    clear_from = cycle + 1;
    clear_to   = cycle + 1 + RULES;
    forget_all();
    @(negedge clk);
    clear <= 1'b0;
  endtask

  // datapath side: ready must hold through a clear's sweep
  bit watch_ready = 0;
  always @(posedge clk)
    if (watch_ready && !ready) fail("ready fell during a statistics clear");

  initial begin
    int seed;
    longint value;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("plant=%d", plant));
    forget_all();
    foreach (wide_wait[i]) wide_wait[i] = 0;

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    wait_ready();

    // sparse traffic, reads in between
    narrow_percent = 5; wide_percent = 5; rule_percent = 15; rule_repeat_percent = 30;
    traffic = 1;
    random_reads(300);
    read_all("sparse");

    // heavy traffic on every source with back-to-back rule packets
    narrow_percent = 60; wide_percent = 60; rule_percent = 100; rule_repeat_percent = 50;
    traffic = 1;
    random_reads(600);
    read_all("heavy");

    // every source in the same cycle, every cycle, and one rule repeated past
    // the merge limit
    all_at_once = 1; rule_percent = 100; rule_repeat_percent = 95;
    traffic = 1;
    random_reads(200);
    all_at_once = 0;
    read_all("all sources at once");

    // paired reads while the same few rules count, so that reads and
    // increments of one rule meet
    narrow_percent = 20; wide_percent = 20; rule_percent = 50; rule_repeat_percent = 20;
    rule_span = 4;
    traffic = 1;
    for (int n = 0; n < 400; n++) begin
      paired_read($urandom_range(3));
      repeat ($urandom_range(2)) @(posedge clk);
    end
    rule_span = RULES;
    read_all("paired reads");
    if (pair_meets < 50)
      fail($sformatf("only %0d paired reads met an increment of their rule", pair_meets));

    // wrap: counters preloaded by a forced memory value a few counts below 2^36
    // written on two falling edges, because the idle scan rewrites one counter a cycle
    repeat (2) begin
      @(negedge clk);
      for (int s = 0; s < SOURCES; s += 7) begin
        dut.main_ram.mem[INDEX[s]] = 36'(WRAP - 3);
        main_model[INDEX[s]] = WRAP - 3;
      end
    end
    for (int r = 0; r < 8; r++) begin
      dut.rule_ram.mem[r] = 36'(WRAP - 2);
      dut.byte_ram.mem[r] = 36'(WRAP - 3000);
      rule_model[r] = WRAP - 2;
      byte_model[r] = WRAP - 3000;
      pair_history[r].delete();
      pair_history[r][WRAP - 2] = WRAP - 3000;
    end
    narrow_percent = 30; wide_percent = 30; rule_percent = 60; rule_repeat_percent = 50;
    traffic = 1;
    random_reads(200);
    read_all("wrap");
    for (int s = 0; s < SOURCES; s += 7)
      if (main_model[INDEX[s]] >= WRAP - 3)
        fail($sformatf("source %0d did not reach the wrap", s));
    for (int r = 0; r < 8; r++)
      if (byte_model[r] >= WRAP - 3000) fail($sformatf("byte counter %0d did not wrap", r));

    // statistics clear in mid-traffic: ready stays up, a read during the sweep
    // waits for its end, and counting resumes in the first cycle after it
    narrow_percent = 50; wide_percent = 50; rule_percent = 80; rule_repeat_percent = 30;
    traffic = 1;
    watch_ready = 1;
    repeat (300) @(posedge clk);
    statistics_clear();
    host_read(16'h1003, value, 3000);
    if (cycle < clear_to) fail("read during the clear's sweep answered before the sweep ended");
    random_reads(100);
    read_all("after a clear");

    // a second clear during the sweep of the first starts the sweep again
    traffic = 1;
    repeat (200) @(posedge clk);
    statistics_clear();
    repeat (700) @(posedge clk);
    statistics_clear();
    host_read(16'h0121, value, 3000);
    if (cycle < clear_to) fail("read answered before the second clear's sweep ended");

    // a clear in the cycle of a read's request
    repeat (300) @(posedge clk);
    fork
      statistics_clear();
      host_read(16'h2005, value, 3000);
    join
    if (cycle < clear_to) fail("read beside the clear answered before the sweep ended");
    random_reads(150);
    read_all("after two clears");
    watch_ready = 0;

    // back-to-back packets of one rule: a run past the merge limit, then two
    // rules alternating
    traffic = 0;
    directed = 1;
    @(negedge clk);
    for (int n = 0; n < 40; n++) begin
      automatic int     r = n < 33 ? 9 : 10 + n % 2;
      automatic longint length = frame_length();
      rule_valid  <= 1'b1;
      rule_index  <= RULE_W'(r);
      rule_length <= LEN_W'(length);
      count_rule(r, length);
      @(negedge clk);
    end
    rule_valid <= 1'b0;
    directed = 0;
    read_all("back-to-back");

    // core reset with a read open and traffic running; the open read is
    // lost with the reset and the first read after it waits for the sweep
    narrow_percent = 50; wide_percent = 50; rule_percent = 80;
    traffic = 1;
    repeat (500) @(posedge clk);
    @(negedge clk);
    rd_req  <= 1'b1;
    rd_addr <= 16'h1001;
    @(negedge clk);
    rd_req <= 1'b0;
    traffic = 0;
    rst_n = 1'b0;
    clear_from = -1;
    clear_to = -1;
    forget_all();
    foreach (wide_wait[i]) wide_wait[i] = 0;
    repeat (3) @(negedge clk);
    if (rd_valid) fail("read answered during reset");
    rst_n = 1'b1;
    reset_end = cycle;
    @(posedge clk);
    if (ready) fail("ready high in the first cycle after reset");
    // a host read during the sweep is answered after it, with zero
    host_read(16'h0101, value, 3000);
    if (value != 0) fail($sformatf("read during the sweep: 0x%09h", value));
    if (cycle - reset_end < RULES) fail("read during the sweep answered before the sweep ended");
    host_read(16'h000F, value);
    if (value != 0) fail($sformatf("paired byte count after reset: 0x%09h", value));
    traffic = 1;
    random_reads(100);
    read_all("after reset");

    if (forwards == 0) fail("no write was forwarded to a read of the same rule");
    if (full_merges == 0) fail("no merge reached its limit");
    $display("%0d reads, %0d paired reads, %0d met an increment, %0d forwards, %0d full merges",
             reads, pair_reads, pair_meets, forwards, full_merges);
    $display("%0d errors", errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
