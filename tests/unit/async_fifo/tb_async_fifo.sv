`timescale 1ns/1ps

module tb_async_fifo;

  localparam int WIDTH      = 32;
  localparam int DEPTH_LOG2 = 3;

  real wr_period = 8.0;
  real rd_period = 20.0;
  int  run_ns    = 200_000;
  int  seed      = 1;
  int  state_seed;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst_n = 0, rd_rst_n = 0;
  logic wr_valid = 0, rd_ready = 0;
  logic [WIDTH-1:0] wr_data = '0;
  logic wr_ready, rd_valid, wr_in_reset, rd_in_reset;
  logic [WIDTH-1:0] rd_data;
  logic [DEPTH_LOG2:0] wr_used, rd_used;

  tw_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  initial begin
    void'($value$plusargs("wr_period=%f", wr_period));
    void'($value$plusargs("rd_period=%f", rd_period));
    void'($value$plusargs("run_ns=%d", run_ns));
    void'($value$plusargs("seed=%d", seed));
    state_seed = seed;
    void'($urandom(state_seed));
  end

  always #(wr_period / 2) wr_clk = ~wr_clk;
  always #(rd_period / 2) rd_clk = ~rd_clk;

  // traffic and reset control
  bit traffic_on = 1, resets_on = 1, writes_on = 1;
  int wr_duty = 70, rd_duty = 70;

  int errors, pushes, pops, clears;
  int wr_alone, rd_alone, both;
  int wr_first_tries, wr_first_accepts, rd_first_tries, rd_first_offers;
  int ready_after_release;
  int full_seen;
  logic [WIDTH-1:0] model [$];
  logic [WIDTH-1:0] last_read;
  bit have_read;

  // the model drops every word still held when the write pointer is cleared
  always @(posedge wr_clk) begin
    if (dut.wr_clear) begin
      if (model.size() != 0) clears++;
      model.delete();
    end
    if (wr_valid && wr_ready) begin
      model.push_back(wr_data);
      wr_data <= wr_data + 1;
      pushes++;
    end
    if (wr_in_reset && wr_ready) begin
      $error("write port ready while in reset");
      errors++;
    end
    if (!wr_in_reset && !wr_ready) full_seen++;
  end

  always @(posedge rd_clk) begin
    if (rd_in_reset && rd_valid) begin
      $error("read port valid while in reset");
      errors++;
    end
    if (rd_valid && rd_ready) begin
      pops++;
      if (model.size() == 0) begin
        $error("read %0d from an empty model", rd_data);
        errors++;
      end else begin
        logic [WIDTH-1:0] expected;
        expected = model.pop_front();
        if (rd_data !== expected) begin
          $error("read %0d, expected %0d", rd_data, expected);
          errors++;
        end
      end
      if (have_read && rd_data <= last_read) begin
        $error("read %0d after %0d", rd_data, last_read);
        errors++;
      end
      last_read = rd_data;
      have_read = 1;
    end
  end

  // write stimulus, forced on in the first cycle after each reset edge
  logic wr_rst_n_q = 0, wr_in_reset_q = 1, wr_first = 0;
  always @(negedge wr_clk) begin
    logic first;
    first = (wr_rst_n && !wr_rst_n_q) || (!wr_in_reset && wr_in_reset_q);
    if (!wr_in_reset && wr_in_reset_q && writes_on) wr_first_tries++;
    wr_first      <= !wr_in_reset && wr_in_reset_q;
    wr_rst_n_q    <= wr_rst_n;
    wr_in_reset_q <= wr_in_reset;
    wr_valid <= traffic_on && writes_on && (first || ($urandom % 100) < wr_duty);
  end

  always @(posedge wr_clk) begin
    if (wr_first && wr_valid && wr_ready) wr_first_accepts++;
  end

  logic rd_rst_n_q = 0, rd_in_reset_q = 1, rd_first = 0;
  always @(negedge rd_clk) begin
    logic first;
    first = (rd_rst_n && !rd_rst_n_q) || (!rd_in_reset && rd_in_reset_q);
    if (!rd_in_reset && rd_in_reset_q) rd_first_tries++;
    rd_first      <= !rd_in_reset && rd_in_reset_q;
    rd_rst_n_q    <= rd_rst_n;
    rd_in_reset_q <= rd_in_reset;
    rd_ready <= traffic_on && (first || ($urandom % 100) < rd_duty);
  end

  always @(posedge rd_clk) begin
    if (rd_first && rd_valid) rd_first_offers++;
  end

  // duty phases, including stretches that fill and empty the FIFO
  initial begin
    while (1) begin
      #(($urandom % 2000) + 200);
      wr_duty = $urandom % 101;
      rd_duty = $urandom % 101;
    end
  end

  // one domain reset, asserted at any time and released after a clock edge
  task automatic reset_pulse(input bit write_side);
    int cycles;
    cycles = ($urandom % 12) + 1;
    #(($urandom % 1000) / 100.0);
    if (write_side) begin
      wr_rst_n = 0;
      repeat (cycles) @(posedge wr_clk);
      #0.1 wr_rst_n = 1;
    end else begin
      rd_rst_n = 0;
      repeat (cycles) @(posedge rd_clk);
      #0.1 rd_rst_n = 1;
    end
  endtask

  initial begin
    repeat (4) @(posedge wr_clk);
    #0.1 wr_rst_n = 1;
    repeat (4) @(posedge rd_clk);
    #0.1 rd_rst_n = 1;
    while (resets_on) begin
      int pick;
      #(($urandom % 3000) + 300);
      if (!resets_on) break;
      pick = $urandom % 10;
      if (pick < 4) begin
        if (rd_rst_n) wr_alone++; else both++;
        reset_pulse(1);
      end else if (pick < 8) begin
        if (wr_rst_n) rd_alone++; else both++;
        reset_pulse(0);
      end else begin
        both++;
        fork
          reset_pulse(1);
          reset_pulse(0);
        join
      end
    end
  end

  // drain and report
  initial begin
    #(run_ns);
    resets_on = 0;
    #5000;
    writes_on = 0;
    rd_duty = 100;
    #5000;
    if (model.size() != 0) begin
      $error("%0d words written and never read", model.size());
      errors++;
    end
    if (rd_valid) begin
      $error("read port still valid after drain");
      errors++;
    end
    if (wr_alone == 0 || rd_alone == 0) begin
      $error("a side was never reset alone");
      errors++;
    end
    if (wr_first_accepts == 0) begin
      $error("no write was accepted in the first cycle after a flush");
      errors++;
    end
    $display("wr %0.2f ns rd %0.2f ns seed %0d: pushes %0d pops %0d, resets write alone %0d read alone %0d both %0d, flushes dropping data %0d",
             wr_period, rd_period, seed, pushes, pops, wr_alone, rd_alone, both, clears);
    $display("first cycle after a flush: writes tried %0d accepted %0d, reads tried %0d offered %0d, cycles full %0d",
             wr_first_tries, wr_first_accepts, rd_first_tries, rd_first_offers, full_seen);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
