`timescale 1ns / 1ps

module compiled_tb;

  localparam int ROWS        = 2048;
  localparam int MAX_KEYS    = 16384;
  localparam int WALK_CYCLES = 14;

  `include "walker_pair.svh"

  // compiled rows and keys with the linear matcher's rule
  logic [143:0] rows [ROWS];
  logic [511:0] keys [MAX_KEYS];
  logic [11:0]  expected [MAX_KEYS];
  int           count = 0;

  task automatic load(string rows_file, string keys_file);
    int           handle;
    string        line;
    logic [523:0] entry;
    int           lines = 0;
    logic [143:0] row;
    handle = $fopen(rows_file, "r");
    if (handle == 0) $fatal(1, "compiled_tb: cannot open %s", rows_file);
    while (!$feof(handle)) begin
      if ($fgets(line, handle) == 0) break;
      if ($sscanf(line, "%h", row) != 1) continue;
      if (lines < ROWS) rows[lines] = row;
      lines++;
    end
    $fclose(handle);
    if (lines != ROWS) $fatal(1, "compiled_tb: %s holds %0d rows, not %0d", rows_file, lines, ROWS);
    handle = $fopen(keys_file, "r");
    if (handle == 0) $fatal(1, "compiled_tb: cannot open %s", keys_file);
    while (!$feof(handle) && count < MAX_KEYS) begin
      if ($fgets(line, handle) == 0) break;
      if ($sscanf(line, "%h", entry) != 1) continue;
      expected[count] = entry[523:512];
      keys[count] = entry[511:0];
      count++;
    end
    $fclose(handle);
    if (count == 0) $fatal(1, "compiled_tb: no keys in %s", keys_file);
  endtask

  // results of each walker in request order
  int errors = 0;
  int results [2] = '{0, 0};
  int hits [2] = '{0, 0};
  int last_result [2] = '{-1, -1};
  int longest = 0;
  int intervals = 0;
  int interval_sum = 0;
  int cycle = 0;
  int ecc_events = 0;
  bit plant_fault = 1'b0;
  bit loaded = 1'b0;

  always @(posedge clk) begin
    cycle++;
    for (int w = 0; w < 2; w++)
      if (rst_n && loaded && res_valid[w]) begin
        logic [11:0] want;
        int          index;
        index = results[w];
        want = expected[index];
        if (plant_fault && w == 1 && index == 5) want ^= 12'h001;
        if (res_tag[w] !== 7'(index) || res_error[w] || res_match[w] !== (want != 0)
            || (res_match[w] && res_rule[w] !== want)) begin
          errors++;
          if (errors <= 10)
            $display("compiled_tb: FAIL walker %0d key %0d got tag %0d match %b rule %0d error %b, expected rule %0d",
                     w, index, res_tag[w], res_match[w], res_rule[w], res_error[w], want);
        end
        hits[w] += res_match[w];

        // walks are back to back after the first, so the spacing of results is the walk time
        if (last_result[w] >= 0) begin
          intervals++;
          interval_sum += cycle - last_result[w];
          if (cycle - last_result[w] > longest) longest = cycle - last_result[w];
        end
        last_result[w] = cycle;
        results[w]++;
      end
    if (ecc_single[0] || ecc_double[0] || ecc_single[1] || ecc_double[1]) ecc_events++;
  end

  // stimulus changes one step after the edge
  task automatic step(int n = 1);
    repeat (n) begin
      @(posedge clk);
      #1;
    end
  endtask

  // every key in order to one walker
  task automatic feed(int w);
    for (int index = 0; index < count; index++) begin
      req_valid[w] = 1'b1;
      req_key[w]   = keys[index];
      req_tag[w]   = 7'(index);
      while (!req_ready[w]) step();
      step();
    end
    req_valid[w] = 1'b0;
  endtask

  initial begin
    string rows_file, keys_file;
    if (!$value$plusargs("rows=%s", rows_file) || !$value$plusargs("keys=%s", keys_file))
      $fatal(1, "compiled_tb: +rows=FILE and +keys=FILE are required");
    plant_fault = $test$plusargs("plant_fault");
    load(rows_file, keys_file);

    step(3);
    rst_n = 1'b1;
    step(2);

    // table write through port A with both walkers held idle
    hold = 1'b1;
    step();
    while (!idle[0] || !idle[1]) step();
    for (int address = 0; address < ROWS; address++) begin
      lend      = 1'b1;
      tw_we     = 1'b1;
      lend_addr = 11'(address);
      tw_data   = rows[address];
      step();
    end

    // and read back on the same port
    tw_we = 1'b0;
    for (int address = 0; address < ROWS; address++) begin
      lend_addr = 11'(address);
      step();
      if (node_row[0] !== rows[address]) begin
        errors++;
        if (errors <= 10)
          $display("compiled_tb: FAIL readback of row %0d: %h, expected %h", address, node_row[0], rows[address]);
      end
    end
    lend = 1'b0;
    hold = 1'b0;
    step(2);
    loaded = 1'b1;

    // every key on both walkers, both walking at once
    fork
      feed(0);
      feed(1);
    join
    while (results[0] < count || results[1] < count) step();
    step(4);

    if (ecc_events != 0) begin
      errors++;
      $display("compiled_tb: FAIL %0d ECC events on a clean image", ecc_events);
    end
    if (longest > WALK_CYCLES) begin
      errors++;
      $display("compiled_tb: FAIL a walk took %0d cycles, more than %0d", longest, WALK_CYCLES);
    end
    if (hits[0] != hits[1]) begin
      errors++;
      $display("compiled_tb: FAIL walker 0 matched %0d keys and walker 1 %0d", hits[0], hits[1]);
    end
    $display("compiled_tb: %0d keys on each walker, %0d matched, walk cycles longest %0d, mean %0.2f",
             count, hits[0], longest, real'(interval_sum) / real'(intervals));
    if (errors == 0) $display("compiled_tb: PASS");
    else $fatal(1, "compiled_tb: %0d failures", errors);
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "compiled_tb: time-out");
  end

endmodule
