`timescale 1ps / 1ps

module tb_ram_outreg;

  localparam int WIDTH = 72;
  localparam int DEPTH = 512;

  logic wclk = 0, rclk = 0;

  always #10000 wclk = !wclk;
  always #3999 rclk = !rclk;

  logic             we = 0, re = 0;
  logic [8:0]       waddr = '0, raddr = '0;
  logic [WIDTH-1:0] wdata = '0, rdata;

  tw_ram_2c #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTREG(1'b1)) dut (
    .wclk, .we, .waddr, .wdata, .rclk, .re, .raddr, .rdata
  );

  logic [WIDTH-1:0] image [DEPTH];
  int               errors, last, row, idle;
  bit               plant;

  function automatic logic [WIDTH-1:0] pattern(int row);
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) word[i +: 32] = $urandom;
    return word ^ WIDTH'(row);
  endfunction

  task automatic check(int row, string what);
    if (rdata !== image[row]) begin
      errors++;
      if (errors < 10) $display("%0t ERROR row %0d %s %h, expected %h", $time, row, what, rdata, image[row]);
    end
  endtask

  // fill every row, then read while the write side is idle
  initial begin
    plant = $test$plusargs("plant");
    for (int row = 0; row < DEPTH; row++) begin
      @(negedge wclk);
      we    = 1;
      waddr = 9'(row);
      wdata = pattern(row);
      image[row] = wdata;
    end
    @(negedge wclk) we = 0;
    if (plant) image[37][40] = !image[37][40];
    repeat (4) @(posedge rclk);

    // a row shows in the second cycle after its read and holds until the
    // second cycle after the next read
    last = -1;
    for (int n = 0; n < 4000; n++) begin
      row  = n < DEPTH ? n : $urandom_range(DEPTH - 1);
      idle = $urandom_range(3);
      @(negedge rclk);
      re    = 1;
      raddr = 9'(row);
      @(negedge rclk);
      re    = 0;
      raddr = 9'($urandom);
      if (last >= 0) check(last, "held");
      @(negedge rclk);
      check(row, "read");
      repeat (idle) begin
        @(negedge rclk);
        check(row, "held");
      end
      last = row;
    end

    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
