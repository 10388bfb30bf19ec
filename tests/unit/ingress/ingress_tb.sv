module ingress_tb;
  import np_pkg::*;

  localparam int MAX_FRAMES = 4096;
  localparam int MAX_BEATS  = 96;
  localparam int CELLS      = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  // device under test
  logic [PORTS-1:0]             rx_avail, rx_rd, rx_sop, rx_eop;
  logic [PORTS-1:0][BEAT_W-1:0] rx_data;
  logic [PORTS-1:0][3:0]        rx_bytes;
  logic [PORTS-1:0][LEN_W-1:0]  rx_len;
  logic [PORTS-1:0]             rx_in_reset = '0, rx_link_up = '1, rx_clk_alive = '1;
  logic [PORTS-1:0]             rx_frame_taken;
  logic                         fs_alloc_valid = 1'b0, fs_alloc_ready;
  logic [CELL_W-1:0]            fs_alloc_cell;
  logic                         fs_we, fs_link_we, fs_abort;
  logic [CELL_W+1:0]            fs_waddr;
  logic [BEAT_W-1:0]            fs_wdata;
  logic [CELL_W-1:0]            fs_link_cell, fs_link_next;
  logic [CELL_W-1:0]            fs_abort_head;
  logic [5:0]                   fs_abort_cells;
  logic                         ctx_valid, ctx_ready = 1'b0;
  context_t                     ctx;

  ingress_top dut (.*);

  // frames and expected contexts
  int               frame_count;
  int               frame_port   [MAX_FRAMES];
  int               frame_length [MAX_FRAMES];
  logic [7:0]       frame_flags  [MAX_FRAMES];
  logic [11:0]      frame_domain [MAX_FRAMES];
  logic [KEY_W-1:0] frame_key    [MAX_FRAMES];
  logic [127:0]     frame_beats  [MAX_FRAMES][MAX_BEATS];

  function automatic int beats_of(int id);
    return (frame_length[id] + 15) / 16;
  endfunction

  task automatic load_frames(string path);
    int fd, port, length, flags, domain, code;
    logic [KEY_W-1:0] key;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    frame_count = 0;
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%h %h %h %h %h\n", port, length, flags, domain, key);
      if (code != 5) break;
      frame_port[frame_count]   = port;
      frame_length[frame_count] = length;
      frame_flags[frame_count]  = 8'(flags);
      frame_domain[frame_count] = 12'(domain);
      frame_key[frame_count]    = key;
      for (int b = 0; b < beats_of(frame_count); b++)
        if ($fscanf(fd, "%h\n", frame_beats[frame_count][b]) != 1)
          $fatal(1, "short frame %0d in %s", frame_count, path);
      frame_count++;
    end
    $fclose(fd);
    if (frame_count == 0) $fatal(1, "no frames in %s", path);
  endtask

  // run control
  int  errors = 0;
  int  phase = 0;            // 0 random, 1 saturated
  int  contexts = 0;
  int  aborts = 0;
  int  fault_context = 0;    // context whose expected key is spoiled on purpose, counted from 1

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // receive bridges
  int   queue   [PORTS][$];
  int   current [PORTS] = '{-1, -1, -1, -1};
  int   beat    [PORTS] = '{0, 0, 0, 0};
  logic [PORTS-1:0] gate = '0;
  int   reset_hold [PORTS] = '{0, 0, 0, 0};
  int   aborting   [PORTS] = '{-1, -1, -1, -1};
  int   abort_wait [PORTS] = '{0, 0, 0, 0};

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      int id;
      id          = current[p];
      rx_avail[p] = id >= 0 && gate[p] && !rx_in_reset[p];
      rx_data[p]  = id >= 0 ? frame_beats[id][beat[p]] : '0;
      rx_sop[p]   = id >= 0 && beat[p] == 0;
      rx_eop[p]   = id >= 0 && beat[p] == beats_of(id) - 1;
      rx_bytes[p] = id >= 0 ? 4'(frame_length[id]) : '0;
      rx_len[p]   = id >= 0 ? LEN_W'(frame_length[id]) : '0;
    end
  end

  // reads in order, matched against the frame store writes
  longint cycle = 0;
  longint last_read [MAX_FRAMES];
  int     latency_min = 1000000;
  int     latency_max = 0;

  always @(posedge clk) cycle <= cycle + 1;

  int read_frame [$];
  int last_start = PORTS - 1;
  int read_beat  [$];
  int taken      [PORTS][$];
  int idle_cycles = 0;
  logic saturated = 1'b0;

  always @(posedge clk) saturated <= phase == 1;
  int busy_cycles = 0;

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rx_rd[p]) begin
        if (!rx_avail[p]) fail($sformatf("port %0d read without a beat", p));
        if (rx_in_reset[p]) fail($sformatf("port %0d read in reset", p));
        read_frame.push_back(current[p]);
        read_beat.push_back(beat[p]);
        if (beat[p] == 0) begin
          taken[p].push_back(current[p]);
          if (!rx_link_up[p] || !rx_clk_alive[p]) fail($sformatf("port %0d started without link or clock", p));
          // round robin: every port passed over since the last start was not ready
          for (int step = 1; step < (p - last_start - 1 + PORTS) % PORTS + 1; step++)
            if (rx_avail[(last_start + step) % PORTS] && rx_link_up[(last_start + step) % PORTS] &&
                rx_clk_alive[(last_start + step) % PORTS])
              fail($sformatf("port %0d passed over for port %0d", (last_start + step) % PORTS, p));
          last_start <= p;
        end
        last_read[current[p]] = cycle;
        if (rx_eop[p]) begin
          current[p] <= queue[p].size() != 0 ? queue[p].pop_front() : -1;
          beat[p]    <= 0;
        end else begin
          beat[p] <= beat[p] + 1;
        end
      end else if (current[p] < 0 && queue[p].size() != 0) begin
        current[p] <= queue[p].pop_front();
        beat[p]    <= 0;
      end
    end
    if ($countones(rx_rd) > 1) fail("two ports read in one cycle");
    // bridges follow the phase one cycle late
    if (rst_n && phase == 1 && saturated && dut.tagger.ready) begin
      if (rx_rd == '0 && (rx_avail & rx_link_up & rx_clk_alive) != '0) begin
        idle_cycles++;
        $display("idle at %0t: in frame %0d, spare cells %0d, in flight %0d", $time,
                 dut.arbiter.in_frame, dut.arbiter.spare_count, dut.in_flight);
      end
      if (rx_rd != '0) busy_cycles++;
    end
  end

  // availability, link and reset of the bridges
  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (phase == 1) begin
        gate[p] <= 1'b1;
        rx_link_up[p] <= 1'b1;
        rx_clk_alive[p] <= 1'b1;
      end else begin
        gate[p] <= $urandom_range(99) < (p == 0 ? 95 : p == 1 ? 70 : 40);
        if ($urandom_range(999) == 0) rx_link_up[p] <= !rx_link_up[p];
        else if (!rx_link_up[p] && $urandom_range(30) == 0) rx_link_up[p] <= 1'b1;
        rx_clk_alive[p] <= $urandom_range(999) != 0;
      end
      if (reset_hold[p] != 0) begin
        reset_hold[p] <= reset_hold[p] - 1;
        if (reset_hold[p] == 1) rx_in_reset[p] <= 1'b0;
      end else if (phase == 0 && rst_n && current[p] >= 0 && beat[p] != 0 && !rx_rd[p] &&
                   $urandom_range(199) == 0) begin
        // the flush drops the frame being read
        rx_in_reset[p] <= 1'b1;
        reset_hold[p]  <= $urandom_range(8, 2);
        aborting[p]    <= current[p];
        abort_wait[p]  <= 0;
        current[p]     <= queue[p].size() != 0 ? queue[p].pop_front() : -1;
        beat[p]        <= 0;
      end
    end
  end

  // frame store
  int   free_cells [$];
  int   owner      [CELLS];
  int   next_cell  [CELLS];
  int   cells_of   [MAX_FRAMES][$];
  int   written    [MAX_FRAMES];

  task automatic reset_store();
    free_cells.delete();
    for (int c = 0; c < CELLS; c++) begin
      free_cells.push_back(c);
      owner[c] = -1;
      next_cell[c]  = -1;
    end
    free_cells.shuffle();
  endtask

  task automatic release_frame(int id);
    foreach (cells_of[id][i]) begin
      owner[cells_of[id][i]] = -1;
      free_cells.push_back(cells_of[id][i]);
    end
    cells_of[id].delete();
  endtask

  always @(posedge clk) begin
    if (fs_alloc_valid && fs_alloc_ready) begin
      if (owner[fs_alloc_cell] != -1 || free_cells.size() == 0 || free_cells[0] != int'(fs_alloc_cell))
        fail($sformatf("allocated cell %0d was not free (owner %0d)", fs_alloc_cell, owner[fs_alloc_cell]));
      owner[fs_alloc_cell] = -2;
      void'(free_cells.pop_front());
    end

    if (fs_we) begin
      int id, b, store_cell;
      store_cell = int'(fs_waddr[CELL_W+1:2]);
      if (read_frame.size() == 0) begin
        fail("frame store write without a read");
      end else begin
        id = read_frame.pop_front();
        b  = read_beat.pop_front();
        if (fs_wdata !== frame_beats[id][b])
          fail($sformatf("frame %0d beat %0d written wrong", id, b));
        if (fs_waddr[1:0] != 2'(b)) fail($sformatf("frame %0d beat %0d at beat %0d", id, b, fs_waddr[1:0]));
        if (b % 4 == 0) begin
          if (owner[store_cell] != -2) fail($sformatf("frame %0d new cell %0d not allocated", id, store_cell));
          owner[store_cell] = id;
          cells_of[id].push_back(store_cell);
        end else if (owner[store_cell] != id) begin
          fail($sformatf("frame %0d beat %0d in a store_cell of frame %0d", id, b, owner[store_cell]));
        end
        written[id]++;
      end
    end

    if (fs_link_we) next_cell[fs_link_cell] = int'(fs_link_next);

    if (fs_abort) begin
      int p, id, walk;
      p = -1;
      for (int q = 0; q < PORTS; q++) if (aborting[q] >= 0) p = q;
      if (p < 0) begin
        fail("abort without a flush");
      end else begin
        id = aborting[p];
        aborting[p] = -1;
        aborts++;
        if (taken[p].size() == 0 || taken[p][$] != id) fail($sformatf("aborted frame %0d not taken", id));
        else void'(taken[p].pop_back());
        if (cells_of[id].size() == 0 || fs_abort_head != cells_of[id][0] ||
            int'(fs_abort_cells) != cells_of[id].size())
          fail($sformatf("abort of frame %0d names %0d cells from %0d", id, fs_abort_cells, fs_abort_head));
        walk = int'(fs_abort_head);
        for (int i = 1; i < cells_of[id].size(); i++) begin
          walk = next_cell[walk];
          if (walk != cells_of[id][i]) fail($sformatf("abort chain of frame %0d broken at %0d", id, i));
        end
        release_frame(id);
      end
    end
    for (int p = 0; p < PORTS; p++)
      if (aborting[p] >= 0) begin
        abort_wait[p]++;
        if (abort_wait[p] > 6) begin
          fail($sformatf("no abort for frame %0d", aborting[p]));
          aborting[p] = -1;
        end
      end

    fs_alloc_valid <= free_cells.size() != 0 && (phase == 1 || $urandom_range(9) != 0);
    fs_alloc_cell  <= free_cells.size() != 0 ? CELL_W'(free_cells[0]) : '0;
  end

  // contexts
  int next_seq [4096];
  int ready_hold = 0;
  int last_domain = -1;
  int same_domain = 0;

  always @(posedge clk) begin
    // short gaps and now and then a long stall
    if (phase == 1) begin
      ctx_ready <= 1'b1;
    end else if (ready_hold != 0) begin
      ready_hold <= ready_hold - 1;
      ctx_ready  <= 1'b0;
    end else begin
      ctx_ready  <= $urandom_range(99) < 75;
      if ($urandom_range(299) == 0) ready_hold <= $urandom_range(200, 20);
    end
    if (ctx_valid && ctx_ready) begin
      int p, id, walk;
      logic [KEY_W-1:0] expected_key;
      p = int'(ctx.port);
      contexts++;
      if (taken[p].size() == 0) begin
        fail($sformatf("context for port %0d without a frame", p));
      end else begin
        id = taken[p].pop_front();
        expected_key = frame_key[id];
        if (contexts == fault_context) expected_key[32 * SLOT_DSCP] = ~expected_key[32 * SLOT_DSCP];
        if (ctx.key !== expected_key)
          for (int s = 0; s < SLOTS; s++)
            if (ctx.key[32 * s +: 32] !== expected_key[32 * s +: 32])
              fail($sformatf("frame %0d slot %0d is %h, expected %h", id, s,
                             ctx.key[32 * s +: 32], expected_key[32 * s +: 32]));
        if (ctx.flags !== frame_flags[id])
          fail($sformatf("frame %0d flags %h, expected %h", id, ctx.flags, frame_flags[id]));
        if (ctx.domain !== frame_domain[id])
          fail($sformatf("frame %0d domain %h, expected %h", id, ctx.domain, frame_domain[id]));
        if (ctx.length !== LEN_W'(frame_length[id]))
          fail($sformatf("frame %0d length %0d", id, ctx.length));
        if (ctx.seq !== SEQ_W'(next_seq[ctx.domain]))
          fail($sformatf("frame %0d seq %0d, expected %0d", id, ctx.seq, next_seq[ctx.domain]));
        next_seq[ctx.domain]++;
        if (ctx.domain == last_domain) same_domain++;
        last_domain = int'(ctx.domain);
        if (ctx.spare !== '0) fail("spare bits set");
        if (written[id] != beats_of(id)) fail($sformatf("frame %0d offered before its last beat", id));
        if (cells_of[id].size() != (frame_length[id] + 63) / 64 || ctx.head_cell != cells_of[id][0]) begin
          fail($sformatf("frame %0d head store_cell %0d", id, ctx.head_cell));
        end else begin
          walk = int'(ctx.head_cell);
          for (int i = 1; i < cells_of[id].size(); i++) begin
            walk = next_cell[walk];
            if (walk != cells_of[id][i]) fail($sformatf("frame %0d link %0d broken", id, i));
          end
        end
        if (int'(cycle - last_read[id]) < latency_min) latency_min = int'(cycle - last_read[id]);
        if (int'(cycle - last_read[id]) > latency_max) latency_max = int'(cycle - last_read[id]);
        release_frame(id);
      end
    end
  end

  // nothing moves while the core is in reset or sweeping
  always @(negedge clk) begin
    if (!rst_n && (rx_rd != '0 || fs_alloc_ready || ctx_valid || fs_we || fs_link_we || fs_abort))
      fail($sformatf("transfer during reset: rd %b alloc %b ctx %b we %b link %b abort %b", rx_rd, fs_alloc_ready, ctx_valid, fs_we, fs_link_we, fs_abort));
    if (rst_n && !dut.tagger.ready && (rx_rd != '0 || ctx_valid))
      fail("transfer during the sweep");
  end

  // counter pulses against reads
  int eop_reads [PORTS] = '{0, 0, 0, 0};
  int pulses    [PORTS] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rx_rd[p] && rx_eop[p]) eop_reads[p]++;
      if (rx_frame_taken[p]) pulses[p]++;
    end
  end

  // core reset
  task automatic core_reset(int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    // everything in flight inside the core is gone
    read_frame.delete();
    read_beat.delete();
    for (int p = 0; p < PORTS; p++) begin
      foreach (taken[p][i]) release_frame(taken[p][i]);
      taken[p].delete();
      aborting[p] = -1;
      if (current[p] >= 0 && beat[p] != 0) begin
        current[p] = queue[p].size() != 0 ? queue[p].pop_front() : -1;
        beat[p]    = 0;
      end
    end
    for (int d = 0; d < 4096; d++) next_seq[d] = 0;
    last_start = PORTS - 1;
    for (int p = 0; p < PORTS; p++) begin
      eop_reads[p] = 0;
      pulses[p]    = 0;
    end
    reset_store();
    rst_n <= 1'b1;
  endtask

  task automatic check_sweep(int limit);
    int waited;
    waited = 0;
    while (rx_rd == '0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    $display("first read %0d cycles after reset release", waited);
    if (waited < 4096) fail($sformatf("read %0d cycles after reset, during the sweep", waited));
    if (waited > 4100) fail($sformatf("no read %0d cycles after reset", waited));
  endtask

  initial begin
    string path;
    int    start_cycle, outstanding, seed;
    if (!$value$plusargs("frames=%s", path)) path = "frames.txt";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("fault=%d", fault_context));
    load_frames(path);
    for (int d = 0; d < 4096; d++) next_seq[d] = 0;
    for (int i = 0; i < frame_count; i++) begin
      queue[frame_port[i]].push_back(i);
      written[i] = 0;
    end
    reset_store();

    // first reset, a frame waits at every port from the first cycle
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    check_sweep(5000);

    // random traffic, then a core reset in mid-traffic
    while (contexts < frame_count / 4) @(posedge clk);
    @(posedge clk iff rx_rd != '0);
    core_reset(3);
    check_sweep(5000);
    while (contexts + aborts < frame_count / 2) @(posedge clk);

    // saturated bus
    phase = 1;
    start_cycle = 0;
    outstanding = 0;
    for (int p = 0; p < PORTS; p++) outstanding += queue[p].size();
    $display("saturated phase with %0d frames", outstanding);
    while (1) begin
      int left;
      left = 0;
      for (int p = 0; p < PORTS; p++) left += queue[p].size() + taken[p].size() + (current[p] >= 0);
      if (left == 0 || start_cycle > 400000) break;
      @(posedge clk);
      start_cycle++;
    end
    repeat (20) @(posedge clk);

    for (int p = 0; p < PORTS; p++)
      if (pulses[p] != eop_reads[p])
        fail($sformatf("port %0d taken pulses %0d, frames read %0d", p, pulses[p], eop_reads[p]));
    for (int c = 0; c < CELLS; c++)
      if (owner[c] >= 0) fail($sformatf("store_cell %0d still held by frame %0d", c, owner[c]));
    if (free_cells.size() < CELLS - 2) fail($sformatf("%0d cells lost", CELLS - free_cells.size()));
    for (int p = 0; p < PORTS; p++)
      if (current[p] >= 0 || queue[p].size() != 0) fail($sformatf("port %0d not drained", p));
    $display("contexts %0d, aborts %0d, cycles from last beat read to context taken %0d to %0d",
             contexts, aborts, latency_min, latency_max);
    $display("contexts of the same domain as the one before: %0d", same_domain);
    $display("saturated phase: %0d frames, %0d busy cycles, %0d idle cycles, %0d cycles in all",
             outstanding, busy_cycles, idle_cycles, start_cycle);
    if (idle_cycles != 0) fail("bus idle while a port had a frame");
    if (errors == 0) $display("PASS");
    else             $fatal(1, "FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
