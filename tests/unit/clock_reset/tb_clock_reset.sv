`timescale 1ns/1ps

module tb_clock_reset;

  logic osc = 0, button_n = 1, usb_clkout = 0;
  bit   usb_running = 1;
  logic [3:0] rx_clk = '0;
  bit   [3:0] rx_running = '1;
  logic tx_clk, core_clk, mem_clk, sdram_clk_shifted, usb_clk;
  logic [3:0] rx_rst_n, rx_clk_alive;
  logic tx_rst_n, core_rst_n, core_por_n, core_config_rst_n, mem_rst_n, usb_rst_n;
  logic pll_locked, board_ready;
  logic [7:0] domain_reset_req = '0, domain_in_reset;

  always #20 osc = ~osc;
  always #(50.0 / 6) if (usb_running) usb_clkout = ~usb_clkout;
  for (genvar p = 0; p < 4; p++) begin : phy
    // receive clocks within 100 ppm of 125 MHz
    always #(4.0 * (1.0 + (p - 1.5) * 0.00006)) if (rx_running[p]) rx_clk[p] = ~rx_clk[p];
  end

  clock_reset #(.BUTTON_HOLD_LOG2(6)) dut (
    .osc_clk(osc), .button_n(button_n), .rx_clk(rx_clk), .usb_clkout(usb_clkout),
    .tx_clk(tx_clk), .core_clk(core_clk), .mem_clk(mem_clk), .sdram_clk_shifted(sdram_clk_shifted),
    .usb_clk(usb_clk),
    .rx_rst_n(rx_rst_n), .tx_rst_n(tx_rst_n), .core_rst_n(core_rst_n), .core_por_n(core_por_n),
    .core_config_rst_n(core_config_rst_n), .mem_rst_n(mem_rst_n),
    .usb_rst_n(usb_rst_n), .domain_reset_req(domain_reset_req), .domain_in_reset(domain_in_reset),
    .pll_locked(pll_locked), .board_ready(board_ready), .rx_clk_alive(rx_clk_alive)
  );

  int errors;
  logic [7:0] clk_of, rst_of;
  assign clk_of = {usb_clk, mem_clk, core_clk, tx_clk, rx_clk};
  assign rst_of = {usb_rst_n, mem_rst_n, core_rst_n, tx_rst_n, rx_rst_n};

  // a reset is released only at a rising edge of its own clock, and the cycles it spans are counted
  realtime last_edge [8];
  int      cycles_in_reset [8];
  int      shortest [8];

  for (genvar d = 0; d < 8; d++) begin : watch
    always @(posedge clk_of[d]) begin
      last_edge[d] = $realtime;
      if (!rst_of[d]) cycles_in_reset[d]++;
    end
    always @(posedge rst_of[d]) begin
      if ($realtime != last_edge[d]) begin
        $error("domain %0d released at %0t, not at an edge of its clock", d, $realtime);
        errors++;
      end
    end
    always @(negedge rst_of[d]) cycles_in_reset[d] = 0;
  end

  task automatic wait_edge(input int which);
    case (which)
      0: @(posedge tx_clk);
      1: @(posedge core_clk);
      default: @(posedge mem_clk);
    endcase
  endtask

  task automatic measure(input string name, input int which, input real period);
    realtime first;
    wait_edge(which);
    first = $realtime;
    wait_edge(which);
    if ($realtime - first < period - 0.01 || $realtime - first > period + 0.01) begin
      $error("%s period %0.3f ns, expected %0.3f", name, $realtime - first, period);
      errors++;
    end
  endtask

  task automatic host_reset(input int d);
    logic [7:0] prior;
    int seen_low, flagged;
    @(posedge core_clk);
    prior = rst_of;
    domain_reset_req <= 8'(1 << d);
    @(posedge core_clk);
    domain_reset_req <= '0;
    seen_low = 0;
    flagged = 0;
    repeat (200) begin
      @(posedge core_clk);
      if (!rst_of[d]) seen_low = 1;
      if (domain_in_reset[d]) flagged = 1;
      for (int o = 0; o < 8; o++) begin
        if (o != d && rst_of[o] !== prior[o]) begin
          $error("reset of domain %0d disturbed domain %0d", d, o);
          errors++;
        end
      end
    end
    if (!seen_low || !rst_of[d]) begin
      $error("domain %0d: no complete reset", d);
      errors++;
    end
    if (!flagged) begin
      $error("domain %0d reset never shown in domain_in_reset", d);
      errors++;
    end
  endtask

  // the configuration reset falls only at the start, whatever the board reset does
  int config_falls;
  realtime config_released, core_released;

  always @(negedge core_config_rst_n) if ($realtime > 0) config_falls++;
  always @(posedge core_config_rst_n) config_released = $realtime;
  always @(posedge core_rst_n) if (core_released == 0) core_released = $realtime;

  int released_after [8];
  always @(posedge rst_of[0] or posedge rst_of[1] or posedge rst_of[2] or posedge rst_of[3] or
           posedge rst_of[4] or posedge rst_of[5] or posedge rst_of[6] or posedge rst_of[7]) begin
    for (int d = 0; d < 8; d++) begin
      if (rst_of[d] && cycles_in_reset[d] != 0) begin
        released_after[d] = cycles_in_reset[d];
        cycles_in_reset[d] = 0;
      end
    end
  end

  initial begin
    wait (board_ready && &rst_of);
    $display("all domains out of reset at %0t", $realtime);
    if (core_config_rst_n !== 1'b1 || core_por_n !== 1'b1 || config_released != core_released) begin
      $error("configuration reset released at %0t, core reset at %0t", config_released,
             core_released);
      errors++;
    end

    // clock frequencies and the SDRAM clock phase
    measure("tx_clk", 0, 8.0);
    measure("core_clk", 1, 20.0);
    measure("mem_clk", 2, 10.0);
    begin
      realtime mem_edge;
      @(posedge mem_clk) mem_edge = $realtime;
      @(posedge sdram_clk_shifted);
      if ($realtime - mem_edge < 5.99 || $realtime - mem_edge > 6.01) begin
        $error("sdram clock %0.2f ns after mem_clk, expected 6", $realtime - mem_edge);
        errors++;
      end
    end

    // the bridge clock follows CLKOUT at the usb pll's phase
    begin
      realtime chip_edge;
      @(posedge usb_clkout) chip_edge = $realtime;
      @(posedge usb_clk);
      if ($realtime - chip_edge < 1.24 || $realtime - chip_edge > 1.26) begin
        $error("usb clock %0.3f ns after CLKOUT, expected 1.25", $realtime - chip_edge);
        errors++;
      end
    end

    // every domain reset alone, its own cycles in reset recorded
    for (int d = 0; d < 8; d++) begin
      host_reset(d);
      if (released_after[d] < 4) begin
        $error("domain %0d saw only %0d of its own cycles in reset", d, released_after[d]);
        errors++;
      end
      $display("domain %0d reset alone: %0d of its own cycles in reset", d, released_after[d]);
    end

    // a stopped receive clock reads as lost, the others stay alive
    if (rx_clk_alive !== 4'hF) begin
      $error("receive clocks alive %b prior the test", rx_clk_alive);
      errors++;
    end
    rx_running[2] = 0;
    #3000;
    if (rx_clk_alive !== 4'b1011) begin
      $error("receive clocks alive %b with port 2 stopped", rx_clk_alive);
      errors++;
    end
    if (rst_of !== 8'hFB) begin
      $error("port 2 stopped: resets %b, expected its receive domain alone", rst_of);
      errors++;
    end
    rx_running[2] = 1;
    #500;
    if (rx_clk_alive !== 4'hF) begin
      $error("receive clocks alive %b after port 2 restarted", rx_clk_alive);
      errors++;
    end
    if (rst_of !== 8'hFF) begin
      $error("port 2 restarted: resets %b, expected none", rst_of);
      errors++;
    end

    // CLKOUT stopping holds the usb domain alone in reset until the pll locks again
    usb_running = 0;
    #200;
    if (usb_rst_n !== 1'b0 || rst_of[6:0] !== 7'h7F) begin
      $error("CLKOUT stopped: resets %b, expected the usb domain alone", rst_of);
      errors++;
    end
    usb_running = 1;
    #1000;
    if (usb_rst_n !== 1'b0) begin
      $error("usb domain released before its pll locked again");
      errors++;
    end
    wait (usb_rst_n);
    $display("usb domain out of reset after CLKOUT returned at %0t", $realtime);

    // the button asserts every reset at once
    #13.3 button_n = 0;
    #1;
    if (rst_of !== 8'h00) begin
      $error("button press left resets %b released", rst_of);
      errors++;
    end
    if (core_por_n !== 1'b0) begin
      $error("button press left core_por_n released");
      errors++;
    end
    #200 button_n = 1;
    wait (&rst_of);
    $display("all domains out of reset again at %0t", $realtime);
    if (config_falls != 0 || core_config_rst_n !== 1'b1) begin
      $error("configuration reset asserted %0d times after the start", config_falls);
      errors++;
    end

    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200_000;
    $error("timeout");
    $display("FAIL timeout");
    $finish;
  end

endmodule
