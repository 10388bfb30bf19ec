`timescale 1ns / 1ps

module tw_ram_dp_tb;

  localparam int WIDTH = 144;
  localparam int DEPTH = 2048;

  logic             clk = 1'b0;
  logic             a_enable = 1'b0;
  logic             a_we = 1'b0;
  logic [10:0]      a_addr = '0;
  logic [WIDTH-1:0] a_wdata = '0;
  logic [WIDTH-1:0] a_rdata;
  logic             b_enable = 1'b0;
  logic [10:0]      b_addr = '0;
  logic [WIDTH-1:0] b_rdata;

  logic [WIDTH-1:0] model [DEPTH];
  int               errors = 0;
  int               checks = 0;

  always #5 clk = ~clk;

  // the wrapper's defaults are the tree memory's shape, which the mapped netlist keeps
  tw_ram_dp ram (.*);

  function automatic logic [WIDTH-1:0] random_word();
    return WIDTH'({$urandom, $urandom, $urandom, $urandom, $urandom});
  endfunction

  task automatic check(logic [WIDTH-1:0] got, logic [WIDTH-1:0] expected, string what);
    checks++;
    if (got !== expected) begin
      errors++;
      if (errors <= 10) $display("tw_ram_dp_tb: FAIL %s: %h, expected %h", what, got, expected);
    end
  endtask

  // inputs change one step after the edge, clear of the memory's own sampling
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  logic [10:0]      write_row, read_a, read_b;
  logic [WIDTH-1:0] word, previous_a, previous_b;
  bit               writing, reading_a, reading_b;

  initial begin
    for (int i = 0; i < DEPTH; i++) model[i] = '0;
    tick();

    // power-up contents on both ports
    for (int i = 0; i < DEPTH; i++) begin
      a_enable <= 1'b1;
      a_addr   <= 11'(i);
      b_enable <= 1'b1;
      b_addr   <= 11'(DEPTH - 1 - i);
      tick();
      check(a_rdata, '0, "power-up port A");
      check(b_rdata, '0, "power-up port B");
    end

    // every row written once through port A and read on both ports
    for (int i = 0; i < DEPTH; i++) begin
      word = random_word();
      a_enable <= 1'b1;
      a_we     <= 1'b1;
      a_addr   <= 11'(i);
      a_wdata  <= word;
      b_enable <= 1'b0;
      tick();
      model[i] = word;
    end
    a_we <= 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      a_addr <= 11'(i);
      b_enable <= 1'b1;
      b_addr <= 11'((i * 7 + 3) % DEPTH);
      tick();
      check(a_rdata, model[i], "port A read");
      check(b_rdata, model[(i * 7 + 3) % DEPTH], "port B read");
    end

    // random traffic: a port A write or read and a port B read of another row, and
    // ports left disabled, whose data must hold
    for (int n = 0; n < 20000; n++) begin
      writing   = $urandom_range(2) == 0;
      reading_a = !writing && $urandom_range(3) != 0;
      reading_b = $urandom_range(3) != 0;
      write_row = 11'($urandom);
      read_a    = 11'($urandom);
      read_b    = 11'($urandom);
      if (writing && read_b == write_row) read_b = read_b + 11'd1;
      word       = random_word();
      previous_a = a_rdata;
      previous_b = b_rdata;
      a_enable <= writing || reading_a;
      a_we     <= writing;
      a_addr   <= writing ? write_row : read_a;
      a_wdata  <= word;
      b_enable <= reading_b;
      b_addr   <= read_b;
      tick();
      check(a_rdata, reading_a ? model[read_a] : previous_a, reading_a ? "port A read" : "port A hold");
      check(b_rdata, reading_b ? model[read_b] : previous_b, reading_b ? "port B read" : "port B hold");
      if (writing) model[write_row] = word;
    end
    a_enable <= 1'b0;
    a_we     <= 1'b0;
    b_enable <= 1'b0;

    // port B reading the row that port A writes must stop the simulation
    if ($test$plusargs("collide")) begin
      a_enable <= 1'b1;
      a_we     <= 1'b1;
      a_addr   <= 11'd9;
      b_enable <= 1'b1;
      b_addr   <= 11'd9;
      tick();
      tick();
      $display("tw_ram_dp_tb: FAIL collision not caught");
      errors++;
    end

    if (errors == 0) $display("tw_ram_dp_tb: PASS %0d checks", checks);
    else $fatal(1, "tw_ram_dp_tb: %0d failures", errors);
    $finish;
  end

endmodule
