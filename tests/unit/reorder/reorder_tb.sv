`timescale 1ns/1ps

module reorder_tb;
  import np_pkg::*;
  import dispatch_pkg::*;

  parameter int HOLD_SLOTS   = 1024;
  parameter int RETURN_CELLS = 256;

  logic clk = 1'b0, rst_n = 1'b0;
  always #10 clk = !clk;

  logic [19:0]            timeout = 20'd50000;
  logic [7:0]             domain_hold_limit = 8'd128, total_hold_limit = 8'd192, egress_cap = 8'd64;
  logic                   arr_valid = 1'b0, arr_ready;
  arrival_t               arr;
  logic                   msg_valid = 1'b0, msg_ready;
  host_msg_t              msg;
  logic [PORTS-1:0][8:0]  queue_cells;
  logic [PORTS-1:0]       tx_link_up = '1, tx_in_reset = '0;
  logic                   held_read = 1'b0, returned_read = 1'b0;
  logic [5:0]             read_cells = '0;
  logic                   host_sent = 1'b0;
  logic [6:0]             host_sent_rows = '0;
  logic                   enq_valid, free_valid, copy_valid, answer_valid, answer_store;
  logic                   outcome_valid, fault_valid, ready;
  desc_t                  enq;
  logic [1:0]             enq_port;
  logic [CELL_W-1:0]      free_head;
  logic [5:0]             free_cells;
  copy_job_t              copy;
  outcome_t               outcome;
  fault_t                 fault;
  order_events_t          events;
  logic [2:0]             ecc_single, ecc_double;

  reorder #(.HOLD_SLOTS(HOLD_SLOTS), .RETURN_CELLS(RETURN_CELLS)) dut (.*);

  // stimulus file, one event a line, in cycle order
  int  fd, out;
  int  cycle = -1;
  string line;

  typedef struct {
    int     at;
    string  kind;
    int     id, domain, seq, path, cells, port, stale, length;
  } event_t;
  event_t events_q [$];
  event_t host_q [$];

  // bit flips in the memories: at, memory, word, first bit, second bit or -1
  typedef struct {
    int at, target, index, bit0, bit1;
  } flip_t;
  flip_t flips_q [$];

  // per packet
  int       pkt_cells [int];
  int       pkt_port [int];
  cpu_tag_t pkt_tag [int];
  cpu_tag_t stale_tag [int];
  int       expire_at [int];
  int       expire_unit [int];
  int       expire_order [$];
  logic [$bits(dut.to_head)-1:0] last_due;
  bit       last_due_valid = 0;
  bit       random_mode = 0;
  int       seed = 1;

  // egress model: per port, one frame read every read_gap cycles
  desc_t    port_q [PORTS][$];
  int       direct_cells [PORTS];
  int       read_gap = 16, read_wait [PORTS];
  int       frame_of_return [int];
  int       return_id = 0;
  int       slots_in_use = 0, slots_peak = 0;

  // to-host model: each copied message is sent after host_delay cycles
  int       host_due [$];
  int       host_rows [$];
  int       host_delay = 300;

  for (genvar p = 0; p < PORTS; p++) assign queue_cells[p] = 9'(direct_cells[p]);

  function automatic int cells_to_length(int cells);
    return cells * 64;
  endfunction

  initial begin
    string path;
    if (!$value$plusargs("stim=%s", path)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", line)) $fatal(1, "no +out");
    void'($value$plusargs("seed=%d", seed));
    fd  = $fopen(path, "r");
    out = $fopen(line, "w");
    if (fd == 0 || out == 0) $fatal(1, "cannot open the stimulus or the output");
    while ($fgets(line, fd) > 0) begin
      event_t e;
      string  word;
      int     n;
      e = '{default: 0, kind: ""};
      n = $sscanf(line, "%s", word);
      if (n < 1 || word == "#") continue;
      if (word == "timeout") begin
        void'($sscanf(line, "%s %d", word, n));
        timeout = 20'(n);
      end else if (word == "limits") begin
        int a, b, c;
        void'($sscanf(line, "%s %d %d %d", word, a, b, c));
        domain_hold_limit = 8'(a);
        total_hold_limit  = 8'(b);
        egress_cap        = 8'(c);
      end else if (word == "random") begin
        random_mode = 1;
      end else if (word == "flip") begin
        flip_t f;
        f.bit1 = -1;
        void'($sscanf(line, "%s %d %d %d %d %d", word, f.at, f.target, f.index, f.bit0, f.bit1));
        flips_q.push_back(f);
      end else if (word == "expire") begin
        int id, at;
        void'($sscanf(line, "%s %d %d", word, id, at));
        expire_at[id] = at;
        expire_order.push_back(id);
      end else begin
        // at KIND id domain seq path cells port stale
        begin
          int at, id, domain, seq, path_, cells, port, stale;
          string kind;
          void'($sscanf(line, "%d %s %d %d %d %d %d %d %d", at, kind, id, domain, seq, path_,
                        cells, port, stale));
          e.at = at; e.kind = kind; e.id = id; e.domain = domain; e.seq = seq; e.path = path_;
          e.cells = cells; e.port = port; e.stale = stale;
        end
        if (e.kind == "arrive") events_q.push_back(e);
        else host_q.push_back(e);
      end
    end
    $fclose(fd);
  end

  // the case starts when the clear sweep is done
  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    wait (ready);
    @(posedge clk);
    cycle = 0;
  end

  always @(posedge clk) if (cycle >= 0) cycle <= cycle + 1;

  // each packet's rewrite, which a direct or held frame must keep to egress
  function automatic rewrite_t rewrite_of(int id);
    return rewrite_t'(8'(id * 37 + 5));
  endfunction

  // drive events whose time has come
  always @(posedge clk) begin
    if (cycle >= 0) begin
      if (arr_valid && arr_ready) arr_valid <= 1'b0;
      if (msg_valid && msg_ready) msg_valid <= 1'b0;
      if ((!arr_valid || arr_ready) && events_q.size() > 0 && events_q[0].at <= cycle + 1) begin
        automatic event_t e = events_q.pop_front();
        pkt_cells[e.id] = e.cells;
        pkt_port[e.id]  = e.port;
        pkt_tag.delete(e.id);
        arr <= '{path: path_e'(e.path), port: 2'(e.port), in_port: 2'(e.port),
                 domain: 12'(e.domain), seq: 16'(e.seq), head: 9'(e.id),
                 length: 11'(cells_to_length(e.cells)), rule: 12'(e.id), gen: 8'(e.id),
                 error: 1'b0, no_match: 1'b0, flags: '0, engines: '0,
                 rewrite: rewrite_of(e.id)};
        arr_valid <= 1'b1;
        $fdisplay(out, "%0d arrive %0d %0d %0d %0d %0d %0d", cycle + 1, e.id, e.domain, e.seq,
                  e.path, e.cells, e.port);
      end
      if ((!msg_valid || msg_ready) && host_q.size() > 0 && host_q[0].at <= cycle + 1) begin
        automatic event_t e = host_q.pop_front();
        automatic cpu_tag_t tag;
        // a random host may answer a packet that never reached it
        if (!(e.stale ? stale_tag.exists(e.id) : pkt_tag.exists(e.id))) begin
          if (!random_mode) $fatal(1, "host message for packet %0d, which has no tag", e.id);
          $fdisplay(out, "%0d skip %0d", cycle + 1, e.id);
        end else begin
        tag = e.stale ? stale_tag[e.id] : pkt_tag[e.id];
        msg <= '{discard: e.kind == "discard", tag: tag, port: 2'(pkt_port[e.id]),
                 length: random_mode ? 11'($urandom_range(192, 1)) :
                                       11'(cells_to_length(pkt_cells[e.id])),
                 has_head: 1'b1,
                 head: 8'(return_id)};
        frame_of_return[return_id % 256] = e.id;
        return_id++;
        msg_valid <= 1'b1;
        $fdisplay(out, "%0d %s %0d %0d %0d", cycle + 1, e.kind, e.id, tag.slot, tag.epoch);
        end
      end
    end
  end

  // results
  always @(posedge clk) begin
    if (cycle >= 0) begin
      if (outcome_valid)
        $fdisplay(out, "%0d outcome %0d %0d %0d %0d", cycle, outcome.arrival.head, outcome.path,
                  outcome.reason, outcome.slot);
      if (copy_valid) begin
        automatic int id = int'(copy.head);
        if (pkt_tag.exists(id)) stale_tag[id] = pkt_tag[id];
        pkt_tag[id] = copy.tag;
        $fdisplay(out, "%0d cpu %0d %0d %0d", cycle, id, copy.tag.slot, copy.tag.epoch);
        host_due.push_back(cycle + host_delay);
        host_rows.push_back(1 + (int'(copy.length) + 15) / 16);
        if (expire_at.exists(id)) expire_unit[id] = int'(dut.s2_to_data.time_);
      end

      // The timeout register is set so that each listed expiry falls on its
      // cycle, and raised to its largest value after the last one.
      if (dut.expire_request && !(last_due_valid && dut.to_head == last_due)) begin
        last_due_valid = 1;
        last_due       = dut.to_head;
        $fdisplay(out, "%0d expiry %0d %0d", cycle, dut.to_head.slot, dut.to_head.epoch);
      end
      // the register moves on once the expiry has been issued, which can be a few
      // cycles after it became due
      if (dut.issue_expiry && expire_order.size() > 0 && expire_unit.exists(expire_order[0])) begin
        void'(expire_order.pop_front());
        if (expire_order.size() == 0) timeout <= 20'd1_000_000;
      end
      if (expire_order.size() > 0 && expire_unit.exists(expire_order[0])) begin
        automatic int id   = expire_order[0];
        automatic int want = expire_at[id] - 1 + (int'(dut.now) - cycle);
        timeout <= 20'(want - 64 * (expire_unit[id] + 1));
      end
      if (enq_valid) begin
        automatic int id;
        id = enq.kind == DESC_RETURNED ? frame_of_return[int'(enq.head)] : int'(enq.head);
        port_q[enq_port].push_back(enq);
        if (enq.kind == DESC_DIRECT) direct_cells[enq_port] += (int'(enq.length) + 63) / 64;
        $fdisplay(out, "%0d egress %0d %0d %0d %0d", cycle, enq_port, id, int'(enq.kind),
                  fault_valid && fault.late);
        $fdisplay(out, "%0d rewrite %0d %0d", cycle, id,
                  enq.rewrite == (enq.kind == DESC_RETURNED ? '0 : rewrite_of(id)));
      end
      if (free_valid) $fdisplay(out, "%0d free %0d %0d", cycle, free_head, free_cells);
      if (answer_valid) $fdisplay(out, "%0d answer %0d", cycle, answer_store);
      if (fault_valid)
        $fdisplay(out, "%0d fault %0d %0d %0d %0d", cycle, fault.late, fault.domain, fault.seq,
                  fault.slot);
      if (events.timeout) $fdisplay(out, "%0d count timeout", cycle);
      if (events.late && !events.late_discard) $fdisplay(out, "%0d count late_return", cycle);
      if (events.late_discard) $fdisplay(out, "%0d count late_discard", cycle);
      if (events.return_drop) $fdisplay(out, "%0d count late_return_drop", cycle);
      if (events.discarded) $fdisplay(out, "%0d count host_discard", cycle);
      if (events.hold_overflow) $fdisplay(out, "%0d count hold_overflow", cycle);
      if (events.cpu_queue_drop) $fdisplay(out, "%0d count cpu_queue_drop", cycle);
      if (events.queue_full != 0 || events.link_down != 0 || events.in_reset != 0)
        $fdisplay(out, "%0d count egress_drop", cycle);
      if (events.rule_drop) $fdisplay(out, "%0d count policy_drop", cycle);
      if (events.returned) $fdisplay(out, "%0d count returned", cycle);
      for (int i = 0; i < int'(ecc_single); i++) $fdisplay(out, "%0d count ecc_single", cycle);
      for (int i = 0; i < int'(ecc_double); i++) $fdisplay(out, "%0d count ecc_double", cycle);

      if (dut.s1_valid && dut.n_pop) slots_in_use++;
      if (dut.s2_free_we) slots_in_use--;
      if (slots_in_use > slots_peak) slots_peak = slots_in_use;
    end
  end

  // egress and host models
  always @(posedge clk) begin
    held_read     <= 1'b0;
    returned_read <= 1'b0;
    host_sent     <= 1'b0;
    if (cycle >= 0) begin
      automatic bit done = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (read_wait[p] > 0) read_wait[p]--;
        else if (!done && port_q[p].size() > 0) begin
          automatic desc_t d = port_q[p].pop_front();
          automatic int    c = (int'(d.length) + 63) / 64;
          done = 1;
          read_wait[p] = read_gap;
          read_cells <= 6'(c);
          if (d.kind == DESC_DIRECT) direct_cells[p] -= c;
          else if (d.kind == DESC_HELD) held_read <= 1'b1;
          else returned_read <= 1'b1;
        end
      end
      if (host_due.size() > 0 && host_due[0] <= cycle) begin
        void'(host_due.pop_front());
        host_sent      <= 1'b1;
        host_sent_rows <= 7'(host_rows.pop_front());
      end
    end
  end

  // Bits are flipped between clock edges, so that the next read sees them. A
  // word that was flipped and not written since is not flipped again, which
  // keeps random flips to single errors.
  localparam int TABLES = 4;
  int  width_of [TABLES] = '{$bits(dut.domain_ram.mem[0]), $bits(dut.entry_ram.mem[0]),
                             $bits(dut.link_code), $bits(dut.timeout_fifo.ram.mem[0])};
  bit  dirty [TABLES][int];
  int  random_flips = 0, flip_gap = 40;

  task automatic flip_bit(int target, int index, int position);
    case (target)
      0: dut.domain_ram.mem[index][position] = !dut.domain_ram.mem[index][position];
      1: dut.entry_ram.mem[index][position] = !dut.entry_ram.mem[index][position];
      2: dut.link_ram.mem[index][position] = !dut.link_ram.mem[index][position];
      default: dut.timeout_fifo.ram.mem[index][position] =
                 !dut.timeout_fifo.ram.mem[index][position];
    endcase
    dirty[target][index] = 1;
    $fdisplay(out, "%0d flip %0d %0d %0d", cycle, target, index, position);
  endtask

  always @(posedge clk) begin
    if (dut.domain_we) dirty[0].delete(int'(dut.domain_waddr));
    if (dut.entry_we) dirty[1].delete(int'(dut.entry_waddr));
    if (dut.link_we) dirty[2].delete(int'(dut.link_waddr));
    if (dut.timeout_fifo.ram_we) dirty[3].delete(int'(dut.timeout_fifo.wptr));
  end

  always @(negedge clk) begin
    if (cycle >= 0) begin
      while (flips_q.size() > 0 && flips_q[0].at <= cycle) begin
        automatic flip_t f = flips_q.pop_front();
        flip_bit(f.target, f.index, f.bit0);
        if (f.bit1 >= 0) flip_bit(f.target, f.index, f.bit1);
      end
      if (random_flips > 0 && cycle % flip_gap == 7) begin
        automatic int target = $urandom_range(TABLES - 1);
        automatic int index;
        case (target)
          0: index = $urandom_range(5);
          1, 2: index = $urandom_range(HOLD_SLOTS - 1);
          default: index = int'(dut.timeout_fifo.rptr) + $urandom_range(3);
        endcase
        index = index % (target == 0 ? 4096 : 1024);
        if (!dirty[target].exists(index)) begin
          flip_bit(target, index, $urandom_range(width_of[target] - 1));
          random_flips--;
        end
      end
    end
  end

  // random traffic: a few domains, every path, hosts that return, discard or
  // forget, returned frames of 1 to 3 cells whatever was sent
  int next_seq [16];
  int random_packets = 0;

  initial begin
    int n;
    if ($value$plusargs("random=%d", n)) begin
      random_mode = 1;
      random_packets = n;
    end
    void'($value$plusargs("flips=%d", random_flips));
  end

  initial begin
    wait (cycle == 0);
    if (random_mode) begin
      automatic int rng = seed;
      automatic int id = 0;
      automatic int at = 10;
      void'($urandom(rng));
      while (id < random_packets) begin
        automatic event_t e;
        automatic int r = $urandom_range(99);
        e = '{default: 0, kind: "arrive"};
        e.id     = id % 512;
        e.domain = $urandom_range(5);
        e.seq    = next_seq[e.domain];
        next_seq[e.domain] = (next_seq[e.domain] + 1) & 16'hFFFF;
        e.path   = r < 15 ? 1 : r < 25 ? 2 : 0;
        e.cells  = $urandom_range(3, 1);
        e.port   = e.domain % 4;
        e.at     = at;
        at += $urandom_range(12, 1);
        events_q.push_back(e);
        if (e.path == 1) begin
          automatic int kind = $urandom_range(9);
          if (kind < 7) begin
            // returns and discards come back after a random round trip,
            // some of them past the timeout
            automatic event_t h = '{default: 0, kind: kind < 6 ? "return" : "discard"};
            h.id = e.id;
            h.at = at + $urandom_range(int'(timeout) + 400, 60);
            insert_event(h);
          end
        end
        id++;
        // ids are reused only after their packet is long gone
        if (id % 512 == 0) at += int'(timeout) * 3;
      end
    end
  end

  function automatic void insert_event(event_t h);
    int i = host_q.size();
    while (i > 0 && host_q[i - 1].at > h.at) i--;
    host_q.insert(i, h);
  endfunction

  // end: everything drained, every slot free and every charge back at zero
  initial begin
    int limit;
    wait (cycle == 0);
    if (!$value$plusargs("cycles=%d", limit)) limit = 200000;
    wait (cycle >= limit || (events_q.size() == 0 && host_q.size() == 0 && !arr_valid &&
                             !msg_valid && cycle > 100));
    repeat (int'(timeout) + 2000) @(posedge clk);
    for (int p = 0; p < PORTS; p++)
      while (port_q[p].size() > 0) @(posedge clk);
    repeat (host_delay + 100) @(posedge clk);
    $fdisplay(out, "%0d end %0d %0d %0d %0d %0d %0d %0d", cycle, slots_in_use, slots_peak,
              dut.total_cells, dut.return_cells, dut.host_rows, dut.to_count,
              events_q.size() + host_q.size());
    $fclose(out);
    $display("reorder_tb: done at cycle %0d", cycle);
    $finish;
  end

endmodule
