`timescale 1ns / 1ps

module tw_ram_sdp_tb;

  logic        clk = 1'b0;
  logic        we = 1'b0;
  logic [5:0]  waddr = '0;
  logic [35:0] wdata = '0;
  logic        re = 1'b0;
  logic [5:0]  raddr = '0;
  logic [35:0] rdata;
  logic [35:0] model [64];
  int          errors = 0;
  logic [5:0]  a, b;
  logic [35:0] d, previous;
  logic        reading;

  always #5 clk = ~clk;

  tw_ram_sdp #(.WIDTH(36), .DEPTH(64)) ram (.*);

  task automatic check(logic [35:0] expected, string what);
    if (rdata !== expected) begin
      errors++;
      $display("tw_ram_sdp_tb: FAIL %s: rdata %h, expected %h", what, rdata, expected);
    end
  endtask

  initial begin
    for (int i = 0; i < 64; i++) model[i] = '0;
    @(posedge clk);

    // power-up contents
    for (int i = 0; i < 64; i++) begin
      re <= 1'b1;
      raddr <= 6'(i);
      @(posedge clk);
      #1 check('0, "power-up");
    end

    // writes with reads of other rows in the same cycle
    for (int n = 0; n < 500; n++) begin
      a      = 6'($urandom);
      b      = 6'($urandom);
      d      = 36'({$urandom, $urandom});
      reading  = 1'($urandom);
      previous = rdata;
      if (a == b) b = b + 1;
      we <= 1'b1;
      waddr <= a;
      wdata <= d;
      re <= reading;
      raddr <= b;
      @(posedge clk);
      #1 check(reading ? model[b] : previous, reading ? "read" : "hold");
      model[a] = d;
    end
    we <= 1'b0;

    // a read and a write of one row must stop the simulation
    if ($test$plusargs("collide")) begin
      we <= 1'b1;
      re <= 1'b1;
      waddr <= 6'd9;
      raddr <= 6'd9;
      @(posedge clk);
      @(posedge clk);
      $display("tw_ram_sdp_tb: FAIL collision not caught");
      errors++;
    end

    if (errors == 0) $display("tw_ram_sdp_tb: PASS");
    else $fatal(1, "tw_ram_sdp_tb: %0d failures", errors);
    $finish;
  end

endmodule
