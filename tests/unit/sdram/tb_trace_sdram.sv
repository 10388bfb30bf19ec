`timescale 1ns/1ps

module tb_trace_sdram;

  real core_period = 20.0;
  int  seed        = 1;
  bit  long_run    = 0;
  int  errors      = 0;

  logic core_clk = 0, mem_clk = 0, sdram_clk_shifted = 0;
  logic core_rst_n = 0, mem_rst_n = 0, core_por_n = 0;

  initial begin
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    long_run = $test$plusargs("long");
    void'($urandom(seed));
  end

  // the core clock starts a third of a cycle away from mem_clk
  initial begin
    #(7.3);
    forever #(core_period / 2) core_clk = ~core_clk;
  end
  always #5.0 mem_clk = ~mem_clk;
  // CLKOS3: 6 ns after mem_clk
  initial begin
    #1.0;
    forever begin
      sdram_clk_shifted = ~sdram_clk_shifted;
      #5.0;
    end
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) $display("ERROR at %0t: %s", $realtime, what);
  endtask

  // core side of the trace memory
  logic         trace_valid = 0, trace_ready;
  logic [255:0] trace_data = '0;
  logic [19:0]  trace_index = '0;

  logic        read_valid = 0, read_ready, read_abort = 0;
  logic [31:0] read_first = '0;
  logic [15:0] read_count = '0;
  logic        msg_valid, msg_last, msg_ready = 0;
  logic [7:0]  msg_data;

  logic        req_valid, req_ready, req_in_reset;
  logic [35:0] req_data;
  logic        word_valid, word_ready, word_in_reset;
  logic [31:0] word_data;

  trace_readout readout (
    .clk(core_clk), .rst_n(core_rst_n),
    .read_valid, .read_ready, .read_first, .read_count, .read_abort,
    .msg_valid, .msg_data, .msg_last, .msg_ready,
    .req_valid, .req_ready, .req_data, .req_in_reset,
    .word_valid, .word_ready, .word_data, .word_in_reset
  );

  logic        cke, cs_n, ras_n, cas_n, we_n, dq_oe, sdram_ready;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [3:0]  dqm;
  logic [31:0] dq_out, dq_in;

  trace_mem mem (
    .core_clk, .core_rst_n, .core_por_n, .mem_clk, .mem_rst_n,
    .trace_valid, .trace_ready, .trace_data, .trace_index,
    .req_valid, .req_ready, .req_data, .req_in_reset,
    .word_valid, .word_ready, .word_data, .word_in_reset,
    .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n),
    .sdram_we_n(we_n), .sdram_ba(ba), .sdram_a(a), .sdram_dqm(dqm),
    .sdram_dq_out(dq_out), .sdram_dq_oe(dq_oe), .sdram_dq_in(dq_in), .sdram_ready
  );

  logic        pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic [3:0]  pin_dqm;
  wire  [31:0] pin_dq;

  sdram_phy phy (
    .mem_clk, .sdram_clk_shifted,
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq_out, .dq_oe, .dq_in,
    .sdram_clk(pin_clk), .sdram_cke(pin_cke), .sdram_cs_n(pin_cs_n), .sdram_ras_n(pin_ras_n),
    .sdram_cas_n(pin_cas_n), .sdram_we_n(pin_we_n), .sdram_ba(pin_ba), .sdram_a(pin_a),
    .sdram_dqm(pin_dqm), .sdram_dq(pin_dq)
  );

  // board: clock-to-pad 3.0 ns on every output (I/O register and pad buffer,
  // nominal) and 0.5 ns of trace each way, so the SDRAM sees its clock 6 ns
  // after the command as designed
  localparam real T_OUT = 3.5, T_BACK = 0.5;

  logic        dev_clk, dev_cke, dev_cs_n, dev_ras_n, dev_cas_n, dev_we_n;
  logic [1:0]  dev_ba;
  logic [12:0] dev_a;
  logic [3:0]  dev_dqm;
  logic [31:0] fpga_drive_value, fpga_drive_delayed, model_out, model_out_delayed;
  logic        fpga_drives, fpga_drives_delayed, model_oe, model_oe_delayed;

  // the clock pin is checked against CLKOS3 and delayed as a clock of its
  // own, because a delay of half its period cannot be modelled as an event
  initial begin
    dev_clk = 0;
    #(1.0 + T_OUT);
    forever begin
      dev_clk = ~dev_clk;
      #5.0;
    end
  end

  always @(posedge sdram_clk_shifted) begin
    #0.1;
    if (pin_clk !== 1'b1 && $realtime > 50.0) fail("sdram_clk does not follow CLKOS3");
  end
  always @(pin_cke)   dev_cke   <= #(T_OUT) pin_cke;
  always @(pin_cs_n)  dev_cs_n  <= #(T_OUT) pin_cs_n;
  always @(pin_ras_n) dev_ras_n <= #(T_OUT) pin_ras_n;
  always @(pin_cas_n) dev_cas_n <= #(T_OUT) pin_cas_n;
  always @(pin_we_n)  dev_we_n  <= #(T_OUT) pin_we_n;
  always @(pin_ba)    dev_ba    <= #(T_OUT) pin_ba;
  always @(pin_a)     dev_a     <= #(T_OUT) pin_a;
  always @(pin_dqm)   dev_dqm   <= #(T_OUT) pin_dqm;

  logic [31:0] lane_drive;

  for (genvar i = 0; i < 32; i++) begin : dq_lane
    assign fpga_drive_value[i] = phy.data_pad[i].out_bit;
    assign lane_drive[i]       = phy.data_pad[i].drive;
  end
  assign fpga_drives = lane_drive[0];

  always @(fpga_drive_value) fpga_drive_delayed  <= #(T_OUT) fpga_drive_value;
  always @(fpga_drives)      fpga_drives_delayed <= #(T_OUT) fpga_drives;
  always @(model_out)        model_out_delayed   <= #(T_BACK) model_out;
  always @(model_oe)         model_oe_delayed    <= #(T_BACK) model_oe;

  assign pin_dq = model_oe_delayed ? model_out_delayed : 'z;

  sdram_model model (
    .clk(dev_clk), .cke(dev_cke), .cs_n(dev_cs_n), .ras_n(dev_ras_n), .cas_n(dev_cas_n),
    .we_n(dev_we_n), .ba(dev_ba), .a(dev_a), .dqm(dev_dqm),
    .dq_in(fpga_drive_delayed), .dq_driven(fpga_drives_delayed),
    .dq_out(model_out), .dq_oe(model_oe)
  );

  // both ends driving the data lines at once
  always @(posedge mem_clk) begin
    if (lane_drive != {32{fpga_drives}}) fail("data enables differ between lanes");
    if (fpga_drives && model_oe_delayed) fail("bus contention at the FPGA pins");
    if (fpga_drives_delayed && model_oe) fail("bus contention at the SDRAM pins");
  end

  // write words at the SDRAM for the efficiency figure
  longint words_written = 0, device_edges = 0;
  always @(posedge dev_clk) begin
    device_edges++;
    #0.1;
    if (model.dq_sampled) words_written++;
  end

  // record source, index advanced by every accepted record as in the
  // capture unit
  bit [255:0] shadow [int];
  int  accepted = 0, refused = 0;
  int  source_mode = 0;        // 0 off, 1 every cycle, 2 at 5.95 Mrecords/s
  int  rate_phase = 0;
  bit  source_stopped = 0;
  int  mem_reset_cycles = 0, refused_in_reset = 0;

  bit         jump_pending = 0;
  logic [19:0] jump_to;

  always @(posedge core_clk) begin
    bit next;
    if (trace_valid && trace_ready) begin
      shadow[int'(trace_index)] = trace_data;
      accepted++;
      trace_index <= trace_index + 1'b1;
    end else if (trace_valid) begin
      refused++;
    end
    if (jump_pending) begin
      trace_index <= jump_to;
      jump_pending = 0;
    end
    if (trace_ready && mem_reset_cycles > 3) fail("record accepted while the memory domain is in reset");

    case (source_mode)
      1: next = 1;
      2: begin
        // 42 records in 250 cycles, 5.95 Mrecords/s at 50 MHz
        next = (rate_phase * 42) / 250 != ((rate_phase + 1) * 42) / 250;
        rate_phase = (rate_phase + 1) % 250;
      end
      default: next = 0;
    endcase
    if (!core_rst_n || source_stopped) next = 0;
    trace_valid <= next;
    if (next)
      for (int w = 0; w < 8; w++) trace_data[32*w +: 32] <= $urandom;
  end

  always @(posedge core_clk) mem_reset_cycles <= mem_rst_n ? 0 : mem_reset_cycles + 1;

  // host side of the readout
  byte unsigned answer [$];
  bit  answer_done = 0;
  int  ready_duty = 85;

  always @(posedge core_clk) begin
    if (msg_valid && msg_ready) begin
      answer.push_back(msg_data);
      if (msg_last) answer_done = 1;
    end
    msg_ready <= ($urandom % 100) < ready_duty;
  end

  // stimulus from this process changes at the falling edge, clear of the
  // rising edge that samples it
  task automatic start_read(input int first, input int count);
    bit was_ready;
    answer.delete();
    answer_done = 0;
    @(negedge core_clk);
    read_valid = 1;
    read_first = first;
    read_count = count;
    forever begin
      was_ready = read_ready;
      @(posedge core_clk);
      if (was_ready) break;
      @(negedge core_clk);
    end
    @(negedge core_clk);
    read_valid = 0;
  endtask

  function automatic bit [255:0] expected(input int index);
    return shadow.exists(index) ? shadow[index] : '0;
  endfunction

  // checks a whole answer; with lenient set, records after a memory reset
  // may be gap records with a zero count and one record may be cut
  task automatic check_answer(input int first, input int count, input bit lenient,
                              output int padded);
    int pos = 0, left = count, index = first & 20'hFFFFF, messages = 0;
    bit in_padding = 0;
    padded = 0;
    do begin
      int length, n, field;
      if (answer.size() < pos + 7) begin
        fail($sformatf("answer ends inside a header at byte %0d", pos));
        return;
      end
      if (answer[pos] != 8'hB0) fail($sformatf("message type %h", answer[pos]));
      length = answer[pos + 1] | (answer[pos + 2] << 8);
      field  = answer[pos + 3] | (answer[pos + 4] << 8) | (answer[pos + 5] << 16) | (answer[pos + 6] << 24);
      n = (length - 4) / 32;
      if ((length - 4) % 32 != 0) fail($sformatf("length %0d is not whole records", length));
      if (n != (left > 1024 ? 1024 : left)) fail($sformatf("message of %0d records with %0d left", n, left));
      if (field != index) fail($sformatf("first record %0d, expected %0d", field, index));
      pos += 7;
      for (int r = 0; r < n; r++) begin
        bit [255:0] got, want, pad;
        bit match_prefix;
        int good_bytes;
        if (answer.size() < pos + 32) begin
          fail("answer ends inside a record");
          return;
        end
        for (int b = 0; b < 32; b++) got[8*b +: 8] = answer[pos + b];
        want = expected(index);
        pad = '0;
        pad[35:32] = 4'd3;
        if (got !== want) begin
          good_bytes = 0;
          while (good_bytes < 32 && got[8*good_bytes +: 8] == want[8*good_bytes +: 8]) good_bytes++;
          if (lenient && got == pad) begin
            in_padding = 1;
            padded++;
          end else if (lenient && !in_padding) begin
            // the record that was being sent when the words stopped
            bit rest_zero = 1;
            for (int b = good_bytes; b < 32; b++)
              if (got[8*b +: 8] != (b == 4 ? 8'h03 : 8'h00)) rest_zero = 0;
            if (!rest_zero) fail($sformatf("record %0d differs at byte %0d", index, good_bytes));
            in_padding = 1;
            padded++;
          end else begin
            fail($sformatf("record %0d differs at byte %0d: got %h want %h", index, good_bytes,
                           got[8*good_bytes +: 8], want[8*good_bytes +: 8]));
          end
        end else if (in_padding && want != pad) begin
          fail($sformatf("record %0d real after padding began", index));
        end
        pos += 32;
        index = (index + 1) & 20'hFFFFF;
      end
      left -= n;
      messages++;
    end while (left > 0);
    if (pos != answer.size()) fail($sformatf("%0d bytes after the last message", answer.size() - pos));
  endtask

  task automatic read_and_check(input int first, input int count);
    int padded;
    start_read(first, count);
    wait (answer_done);
    repeat (4) @(posedge core_clk);
    check_answer(first, count, 0, padded);
    $display("read %0d records from %h: %0d errors so far", count, first, errors);
  endtask

  task automatic wait_drained();
    do @(posedge mem_clk); while (mem.records.commit_ptr != mem.records.wr_ptr ||
                                  mem.records.pending != 0);
    repeat (4) @(posedge mem_clk);
  endtask

  task automatic pulse_mem_reset(input int cycles);
    mem_rst_n = 0;
    repeat (cycles) @(posedge mem_clk);
    #1.3 mem_rst_n = 1;
  endtask

  task automatic pulse_core_reset(input int cycles);
    #0.7 core_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    #2.1 core_rst_n = 1;
  endtask

  longint edges_before, words_before;
  real    efficiency;
  int     refused_before, accepted_before, padded;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    #1;
    #100;
    core_por_n = 1;
    #50;
    core_rst_n = 1;
    #30;
    mem_rst_n = 1;

    // writes during the 200 us initialization wait in the FIFO
    source_mode = 2;
    repeat (200) @(posedge core_clk);
    source_mode = 0;
    wait (sdram_ready);
    $display("init done at %0t, %0d records accepted", $realtime, accepted);
    wait_drained();
    read_and_check(0, accepted);
    $display("readback of %0d records after init: %0d errors", accepted, errors);

    // saturated input: the controller writes as fast as it can
    source_mode = 1;
    repeat (2000) @(posedge core_clk);
    edges_before = device_edges;
    words_before = words_written;
    repeat (10000) @(posedge core_clk);
    efficiency = real'(words_written - words_before) / real'(device_edges - edges_before);
    source_mode = 0;
    $display("write efficiency under saturated input: %.1f%% (%0d words in %0d cycles), %0d refused",
             100.0 * efficiency, words_written - words_before, device_edges - edges_before, refused);
    if (efficiency < 0.70) fail($sformatf("write efficiency %.3f under 0.70", efficiency));
    wait_drained();

    // 5.95 Mrecords/s: no record refused
    refused_before = refused;
    accepted_before = accepted;
    source_mode = 2;
    repeat (long_run ? 3_600_000 : 50_000) @(posedge core_clk);
    source_mode = 0;
    $display("at 5.95 Mrecords/s: %0d accepted, %0d refused", accepted - accepted_before,
             refused - refused_before);
    if (refused != refused_before) fail("records refused at the specified rate");
    wait_drained();
    read_and_check(0, 3000);
    read_and_check(trace_index - 2100, 2100);

    // ring wrap and a bank boundary, written out of sequence
    jump_to = 20'hFFFF0;
    jump_pending = 1;
    @(posedge core_clk);
    @(posedge core_clk);
    source_mode = 1;
    repeat (40) @(posedge core_clk);
    source_mode = 0;
    jump_to = 20'h3FFE0;
    jump_pending = 1;
    @(posedge core_clk);
    @(posedge core_clk);
    source_mode = 2;
    repeat (400) @(posedge core_clk);
    source_mode = 0;
    wait_drained();
    read_and_check(32'hFFFF0, 40);
    read_and_check(32'h3FFE0, 64);
    read_and_check(32'h0, 0);

    // memory reset in mid-traffic and a record in its first cycle after
    jump_to = 20'h01000;
    jump_pending = 1;
    @(posedge core_clk);
    @(posedge core_clk);
    refused_before = refused;
    accepted_before = accepted;
    source_mode = 1;
    repeat (300) @(posedge core_clk);
    pulse_mem_reset(34);
    repeat (500) @(posedge core_clk);
    source_mode = 2;
    repeat (30000) @(posedge core_clk);
    source_mode = 0;
    $display("memory reset in traffic: %0d accepted, %0d refused", accepted - accepted_before,
             refused - refused_before);
    wait_drained();
    read_and_check(32'h01000, trace_index - 20'h01000);

    // core reset in mid-traffic: records already in the FIFO are written
    jump_to = 20'h20000;
    jump_pending = 1;
    @(posedge core_clk);
    @(posedge core_clk);
    source_mode = 1;
    repeat (700) @(posedge core_clk);
    pulse_core_reset(18);
    source_mode = 2;
    repeat (3000) @(posedge core_clk);
    source_mode = 0;
    wait_drained();
    read_and_check(32'h20000, trace_index - 20'h20000);

    // host port reset in the middle of an answer, then a clean answer
    start_read(0, 2500);
    while (answer.size() <= 20000) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    read_abort = 1;
    @(negedge core_clk);
    read_abort = 0;
    $display("host port reset after %0d bytes of the answer", answer.size());
    repeat (20) @(posedge core_clk);
    read_and_check(32'h20000, 700);

    // memory reset in the middle of an answer: framing holds and the rest
    // reads as gap records with a zero count
    start_read(32'h01000, 2000);
    while (answer.size() <= 9000) @(posedge core_clk);
    pulse_mem_reset(34);
    wait (answer_done);
    repeat (4) @(posedge core_clk);
    check_answer(32'h01000, 2000, 1, padded);
    $display("memory reset during readout: %0d records padded", padded);
    if (padded == 0) fail("no record was padded after the memory reset");
    wait (sdram_ready);
    read_and_check(32'h01000, 2000);

    $display("SDRAM commands: ACT %0d, WRITE %0d, READ %0d, PRE %0d, REF %0d, MRS %0d",
             model.commands["ACT"], model.commands["WRITE"], model.commands["READ"],
             model.commands["PRE"], model.commands["REF"], model.commands["MRS"]);
    $display("longest gap between refreshes %.2f us, %0d refreshes", model.max_refresh_gap / 1000.0,
             model.refreshes);
    if (errors == 0 && model.errors == 0) $display("PASS");
    else $display("FAIL: %0d errors (%0d in the SDRAM model)", errors, model.errors);
    $finish;
  end

  initial begin
    #(long_run ? 150_000_000 : 60_000_000);
    $display("FAIL: time-out");
    $finish;
  end

endmodule
