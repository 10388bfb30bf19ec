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

  // recent increments, so that a read can be bounded from below
  typedef struct {
    longint cycle;
    bit     rule;
    int     index;
    longint amount;
  } increment_t;
  increment_t recent [$];

  longint cycle = 0;
  int     errors = 0;
  int     reads = 0;
  longint reset_end = 0;
  int     plant = 0;
  int     wide_wait [SOURCES];
  // the specification queues increments without a bound on the wait, so a read is
  // taken to show every increment older than one scan of the sources (or a few
  // cycles for a rule) with margin
  int     main_lag = 2 * SOURCES + 16;
  int     rule_lag = 64;

  // traffic knobs, changed by phase
  int  narrow_percent = 0;
  int  wide_percent = 0;
  int  rule_percent = 0;
  int  rule_repeat_percent = 0;
  bit  traffic = 0;
  bit  all_at_once = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0d: %s", cycle, message);
  endtask

  function automatic longint wrapped(longint value);
    return value & (WRAP - 1);
  endfunction

  // address of a main-memory counter
  function automatic logic [15:0] main_address(int index);
    if (index < 64) return 16'(16'h0020 + index);
    return 16'(16'h0100 + index - 64);
  endfunction

  function automatic int main_slot(logic [15:0] address);
    if (address >= 16'h0020 && address <= 16'h0040) return int'(address) - 'h20;
    if (address >= 16'h0100 && address < 16'h0180) return int'(address) - 'h100 + 64;
    return -1;
  endfunction

  // event source: drives on the falling edge, the model counts what the
  // rising edge samples
  always @(negedge clk) begin
    ev_valid   <= '0;
    ev_amount  <= '0;
    rule_valid <= 1'b0;
    if (traffic && ready) begin
      automatic logic [SOURCES-1:0]       valid = '0;
      automatic logic [SOURCES-1:0][10:0] amount = '0;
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
        if (valid[s]) begin
          automatic longint add = amount[s] == 0 ? 1 : longint'(amount[s]);
          main_model[INDEX[s]] = wrapped(main_model[INDEX[s]] + add);
          recent.push_back('{cycle + 1, 1'b0, int'(INDEX[s]), add});
        end
      end
      ev_valid  <= valid;
      ev_amount <= amount;
      if ($urandom_range(99) < rule_percent) begin
        automatic logic [RULE_W-1:0] r;
        if (rule_valid && $urandom_range(99) < rule_repeat_percent) r = rule_index;
        else if ($urandom_range(3) == 0) r = RULE_W'($urandom_range(7));
        else r = RULE_W'($urandom_range(RULES - 1));
        rule_valid <= 1'b1;
        rule_index <= r;
        rule_model[r] = wrapped(rule_model[r] + 1);
        recent.push_back('{cycle + 1, 1'b1, int'(r), 1});
      end
    end
    while (recent.size() > 0 && recent[0].cycle < cycle - 4 * main_lag) void'(recent.pop_front());
  end

  // one host read, checked against the value before and after
  task automatic host_read(logic [15:0] address, output longint value, input int limit = 200);
    longint issued, low, high, late;
    bit     rule = address >= 16'h1000 && address < 16'h1800;
    int     slot = rule ? int'(address) - 'h1000 : main_slot(address);
    int     lag = rule ? rule_lag : main_lag;
    int     waited = 0;

    @(negedge clk);
    rd_req  <= 1'b1;
    rd_addr <= address;
    @(negedge clk);
    issued = cycle;
    rd_req <= 1'b0;
    low = slot < 0 ? 0 : (rule ? rule_model[slot] : main_model[slot]);
    late = 0;
    foreach (recent[i])
      if (recent[i].rule == rule && recent[i].index == slot && recent[i].cycle > issued - lag)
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
    high  = slot < 0 ? 0 : (rule ? rule_model[slot] : main_model[slot]);
    value = longint'(rd_data);
    reads++;
    if (slot < 0 || (!rule && slot >= 0 && !is_used(slot))) begin
      if (value != 0) fail($sformatf("unused address 0x%04h reads 0x%0h", address, value));
    end else if (wrapped(value - low + WRAP) > wrapped(high - low + WRAP)) begin
      fail($sformatf("read of 0x%04h gave 0x%09h, outside 0x%09h to 0x%09h",
                     address, value, low, high));
    end
    @(negedge clk);
  endtask

  function automatic bit is_used(int slot);
    for (int s = 0; s < SOURCES; s++) if (int'(INDEX[s]) == slot) return 1;
    return 0;
  endfunction

  // every counter read once and compared with the model after traffic stops
  task automatic read_all(string label);
    longint value;
    int first = errors;
    traffic = 0;
    repeat (4 * SOURCES) @(posedge clk);
    for (int i = 0; i <= 32; i++) begin
      // a planted wrong expectation on the CPU-queue drop counter
      longint expected = main_model[i] + (plant == 1 && i == 3 ? 1 : 0);
      host_read(main_address(i), value);
      if (value != expected)
        fail($sformatf("%s: counter 0x%04h is 0x%09h, expected 0x%09h", label,
                       main_address(i), value, expected));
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
    end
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
      int pick = $urandom_range(9);
      logic [15:0] address;
      if (pick < 4) address = main_address(int'(INDEX[$urandom_range(SOURCES - 1)]));
      else if (pick < 9) address = 16'(16'h1000 + (pick == 8 ? $urandom_range(7) :
                                                   $urandom_range(RULES - 1)));
      else address = main_address($urandom_range(32));
      host_read(address, value);
      repeat ($urandom_range(3)) @(posedge clk);
    end
  endtask

  initial begin
    int seed;
    longint value;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("plant=%d", plant));
    foreach (main_model[i]) main_model[i] = 0;
    foreach (rule_model[i]) rule_model[i] = 0;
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

    // every source in the same cycle, every cycle, and one rule repeated
    all_at_once = 1; rule_percent = 100; rule_repeat_percent = 95;
    traffic = 1;
    random_reads(200);
    all_at_once = 0;
    read_all("all sources at once");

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
      rule_model[r] = WRAP - 2;
    end
    narrow_percent = 30; wide_percent = 30; rule_percent = 60; rule_repeat_percent = 50;
    traffic = 1;
    random_reads(200);
    read_all("wrap");
    for (int s = 0; s < SOURCES; s += 7)
      if (main_model[INDEX[s]] >= WRAP - 3)
        fail($sformatf("source %0d did not reach the wrap", s));

    // reset in mid-traffic clears everything, and the first cycle after
    // ready counts
    narrow_percent = 50; wide_percent = 50; rule_percent = 80;
    traffic = 1;
    repeat (500) @(posedge clk);
    @(negedge clk);
    traffic = 0;
    rst_n = 1'b0;
    foreach (main_model[i]) main_model[i] = 0;
    foreach (rule_model[i]) rule_model[i] = 0;
    foreach (wide_wait[i]) wide_wait[i] = 0;
    recent.delete();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    reset_end = cycle;
    @(posedge clk);
    if (ready) fail("ready high in the first cycle after reset");
    // a host read during the sweep is answered after it, with zero
    host_read(16'h0101, value, 3000);
    if (value != 0) fail($sformatf("read during the sweep: 0x%09h", value));
    if (cycle - reset_end < RULES) fail("read during the sweep answered before the sweep ended");
    traffic = 1;
    random_reads(100);
    read_all("after reset");

    $display("%0d reads, %0d errors", reads, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
