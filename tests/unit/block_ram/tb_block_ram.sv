`timescale 1ns/1ps

module tb_block_ram;

  logic        clk = 0;
  logic        we = 0, re = 0;
  logic [8:0]  waddr = '0, raddr = '0;
  logic [71:0] wdata = '0;
  logic [71:0] sdp_data, outreg_data;

  ram_sdp sdp (.clk, .we, .waddr, .wdata, .re, .raddr, .rdata(sdp_data));
  ram_2c  outreg (.clk, .we, .waddr, .wdata, .re, .raddr, .rdata(outreg_data));

  always #5 clk = !clk;

  logic [71:0] image [512];
  logic [71:0] sdp_expected = '0, outreg_latch = '0, outreg_expected = '0;
  int          errors = 0, checks = 0, seed = 1;

  function automatic logic [71:0] random_word();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  // every row written once with halves that differ, then random traffic; a row is never read
  // on the edge that writes it, which the device leaves undefined
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int row = 0; row < 512; row++) image[row] = '0;

    for (int row = 0; row < 512; row++) begin
      @(negedge clk);
      we = 1; waddr = 9'(row); wdata = random_word(); re = 0;
    end

    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(negedge clk);
      we = $urandom_range(0, 1) == 1;
      waddr = 9'($urandom());
      wdata = random_word();
      re = $urandom_range(0, 3) != 0;
      raddr = 9'($urandom());
      if (we && raddr == waddr) raddr = raddr + 9'd1;
    end

    @(negedge clk);
    we = 0; re = 0;
    repeat (4) @(negedge clk);
    if (errors != 0) $fatal(1, "FAIL %0d of %0d checks", errors, checks);
    $display("PASS %0d checks", checks);
    $finish;
  end

  always @(posedge clk) begin
    if (re) sdp_expected <= image[raddr];
    if (re) outreg_latch <= image[raddr];
    outreg_expected <= outreg_latch;
    if (we) image[waddr] <= wdata;
  end

  always @(negedge clk) begin
    checks += 2;
    if (sdp_data !== sdp_expected) begin
      if (errors < 4) $display("tw_ram_sdp at %0t: %h, expected %h", $time, sdp_data, sdp_expected);
      errors++;
    end
    if (outreg_data !== outreg_expected) begin
      if (errors < 4) $display("tw_ram_2c at %0t: %h, expected %h", $time, outreg_data, outreg_expected);
      errors++;
    end
  end

endmodule
