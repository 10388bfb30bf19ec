`timescale 1ns / 1ps

module egress_tb;
  import np_pkg::*;
  import dispatch_pkg::*;

  localparam int CELLS = 1 << CELL_W;
  localparam int BRIDGE_ROWS = 512;
  localparam int FREE_LAG = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  // frame store
  logic                 fs_alloc_valid, fs_alloc_ready = 1'b0;
  logic [CELL_W-1:0]    fs_alloc_cell;
  logic                 fs_we = 1'b0;
  logic [CELL_W+1:0]    fs_waddr = '0;
  logic [BEAT_W-1:0]    fs_wdata = '0;
  logic                 fs_link_we = 1'b0;
  logic [CELL_W-1:0]    fs_link_cell = '0, fs_link_next = '0;
  logic                 fs_abort = 1'b0;
  logic [CELL_W-1:0]    fs_abort_head = '0;
  logic [5:0]           fs_abort_cells = '0;
  logic                 retire;
  logic [5:0]           retire_cells;
  logic                 rd_en, link_re;
  logic [CELL_W+1:0]    rd_addr;
  logic [BEAT_W-1:0]    rd_data;
  logic [CELL_W-1:0]    link_raddr, link_rdata;
  logic                 free_valid, free_ready;
  logic [CELL_W-1:0]    free_head;
  logic [5:0]           free_cells;
  logic                 fs_ready;
  logic [CELL_W:0]      free_count;

  // dispatch
  logic                 disp_valid = 1'b0, disp_ready;
  path_e                disp_path = PATH_BYPASS;
  logic [1:0]           disp_port = '0;
  rewrite_t             disp_rewrite = '0;
  context_t             disp_ctx = '0;
  logic [7:0]           egress_cap = 8'd64;
  logic [PORTS-1:0][8:0] queue_cells;
  logic [PORTS-1:0]     tx_link_up = '1;
  logic [PORTS-1:0]     tx_in_reset = '0;
  logic                 enq_valid;
  desc_t                enq;
  logic [1:0]           enq_port;
  logic                 drop_free_valid, drop_free_ready;
  logic [CELL_W-1:0]    drop_free_head;
  logic [5:0]           drop_free_cells;
  logic                 held_read, returned_read;
  logic [5:0]           read_cells;
  logic                 msg_ready, answer_valid, answer_store, copy_valid;
  copy_job_t            copy;
  logic                 outcome_valid, fault_valid;
  outcome_t             outcome;
  fault_t               fault;
  order_events_t        order_events;

  // egress
  logic                 sent_free_valid, sent_free_ready;
  logic [CELL_W-1:0]    sent_free_head;
  logic [5:0]           sent_free_cells;
  logic [PORTS-1:0]     tx_wr;
  logic [BEAT_W-1:0]    tx_data;
  logic                 tx_eop;
  logic [3:0]           tx_bytes;
  logic [PORTS-1:0][9:0] tx_free = '0;
  logic [PORTS-1:0]     sent, flushed, flushed_link;
  logic [LEN_W-1:0]     event_length;

  // The bench has no host, so it sends no packet to the CPU path, which the
  // reorder testbench and the top-level tests cover.
  dispatch dispatcher (
    .clk, .rst_n,
    .disp_valid, .disp_ready, .disp_path, .disp_port, .disp_rule('0), .disp_error(1'b0),
    .disp_no_match(1'b0), .disp_ctx, .disp_gen('0), .disp_engines('0), .disp_rewrite,
    .timeout(20'd50_000), .domain_hold_limit(8'd128), .total_hold_limit(8'd192), .egress_cap,
    .queue_cells, .tx_link_up, .tx_in_reset,
    .enq_valid, .enq, .enq_port, .held_read, .returned_read, .read_cells,
    .msg_valid(1'b0), .msg_ready, .msg('0), .answer_valid, .answer_store,
    .copy_valid, .copy_ready(1'b1), .copy, .host_sent(1'b0), .host_sent_rows('0),
    .free_valid(drop_free_valid), .free_ready(drop_free_ready),
    .free_head(drop_free_head), .free_cells(drop_free_cells),
    .retire, .retire_cells,
    .outcome_valid, .outcome, .fault_valid, .fault, .events(order_events)
  );

  egress egress_bus (
    .clk, .rst_n,
    .enq_valid, .enq_port, .enq,
    .queue_cells, .tx_link_up, .held_read, .returned_read, .read_cells,
    .may_read(), .rd_en, .rd_addr, .rd_data, .link_re, .link_raddr, .link_rdata,
    .pb_rd_en(), .pb_rd_addr(), .pb_rd_data('0), .pb_link_re(), .pb_link_raddr(),
    .pb_link_rdata('0), .pb_writing(1'b0), .pb_writing_head('0),
    .free_valid(sent_free_valid), .free_ready(sent_free_ready),
    .free_head(sent_free_head), .free_cells(sent_free_cells),
    .pb_free_valid(), .pb_free_ready(1'b1), .pb_free_head(), .pb_free_cells(),
    .tx_wr, .tx_data, .tx_eop, .tx_bytes, .tx_free, .tx_in_reset,
    .sent, .flushed, .flushed_link, .event_length
  );

  // the core's free arbitration: egress completions first, then dispatch drops
  assign free_valid      = sent_free_valid || drop_free_valid;
  assign free_head       = sent_free_valid ? sent_free_head : drop_free_head;
  assign free_cells      = sent_free_valid ? sent_free_cells : drop_free_cells;
  assign sent_free_ready = free_ready;
  assign drop_free_ready = free_ready && !sent_free_valid;

  fstore frame_store (
    .clk, .rst_n,
    .fs_alloc_valid, .fs_alloc_ready, .fs_alloc_cell,
    .fs_we, .fs_waddr, .fs_wdata, .fs_link_we, .fs_link_cell, .fs_link_next,
    .fs_abort, .fs_abort_head, .fs_abort_cells,
    .retire, .retire_cells,
    .rd_en, .rd_addr, .rd_data, .link_re, .link_raddr, .link_rdata,
    .free_valid, .free_ready, .free_head, .free_cells,
    .ready(fs_ready), .free_count
  );

  // frames
  typedef byte unsigned byte_queue_t [$];

  typedef struct {
    int    port;
    path_e path;
    int    length;
    int    arrival;
    bit    reset_seen;
  } frame_t;

  frame_t        frames [int];
  byte unsigned  frame_data [int][$];
  rewrite_t      frame_rewrite [int];
  byte unsigned  expected_data [int][$];
  int            frame_cells [int][$];
  int            next_id = 0;

  // cell ownership: -1 free, else the frame id
  int owner [CELLS];

  longint cycle = 0;
  int     errors = 0;
  int     plant = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR %0d: %s", cycle, message);
  endtask

  function automatic int cells_of(int length);
    return (length + 63) / 64;
  endfunction

  function automatic int rows_of(int length);
    return (length + 7) / 8;
  endfunction

  // traffic knobs
  int  frame_min = 64, frame_max = 1522, small_percent = 50;
  int  path_drop_percent = 10, path_cpu_percent = 0;
  int  dispatch_latency = 10, dispatch_gap_max = 6, dispatch_gap_min = 0;
  int  abort_percent = 0;
  int  drain_percent = 100;
  bit  hold_dispatch = 0;

  // ingress side
  int  ingress_queue [$];
  int  cur = -1;
  int  cur_beat = 0;
  int  cur_beats = 0;
  int  cur_abort_at = -1;
  int  max_lag = 0;
  int  inflight_cells = 0;
  int  allocated = 0;

  // dispatch side; the outcome of a packet is decided in the reorder's stage 2
  // and reported a cycle later
  int    awaiting [$];
  string expected_kind [$];
  int    queue_seen [PORTS];
  int  dispatch_queue [$];
  int  dispatch_ready_at [$];
  int  dispatch_wait = 0;

  // expected outcomes; a frame's charge to its port ends with its sent or flushed
  // pulse, and a bypass drop is counted as in reset before link down before full
  int  pending [PORTS][$];
  int  charge [PORTS];
  int  count_bypass = 0, count_rule_drop = 0, count_cpu = 0;
  int  count_full [PORTS], count_down [PORTS], count_reset [PORTS];
  int  count_sent [PORTS], count_flushed [PORTS];
  int  seen_full = 0, seen_down = 0, seen_reset = 0, seen_flushed = 0;

  // transmit bridge model per port
  int           written [PORTS], drained [PORTS];
  int           drained_history [PORTS][$];
  int           committed_rows [PORTS][$];
  int           committed_length [PORTS][$];
  int           mac_left [PORTS];
  int           mac_rows [PORTS];
  bit           assembling [PORTS];
  byte unsigned assembly [PORTS][$];
  int           received [PORTS][$];
  byte unsigned received_data [PORTS][$][$];
  int           last_write_port = -1;
  int           beats_total = 0;
  int           write_in_reset = 0;
  int           sent_in_reset = 0;

  // tx_free counts this side's writes at once and the drained rows a few cycles late
  function automatic int bridge_free(int p);
    int lagged = drained_history[p].size() > 0 ? drained_history[p][0] : drained[p];
    return BRIDGE_ROWS - written[p] + lagged;
  endfunction

  task automatic bridge_reset(int p);
    written[p] = 0;
    drained[p] = 0;
    drained_history[p].delete();
    committed_rows[p].delete();
    committed_length[p].delete();
    mac_left[p] = 0;
    assembling[p] = 0;
    assembly[p].delete();
  endtask

  // the frame as it leaves, from the interface document's rules for remarked frames; the
  // frame store holds random bytes, which the rewrite stage takes as they are
  function automatic int ones_sum(int a, int b);
    int total = a + b;
    return (total & 16'hFFFF) + (total >> 16);
  endfunction

  function automatic logic [31:0] crc_of(byte unsigned data [$], int count);
    logic [31:0] crc = '1;
    for (int n = 0; n < count; n++)
      for (int i = 0; i < 8; i++)
        crc = (crc >> 1) ^ ((crc[0] ^ data[n][i]) ? 32'hEDB8_8320 : 32'h0);
    return ~crc;
  endfunction

  function automatic byte_queue_t rewritten(byte unsigned data [$], rewrite_t rewrite);
    byte unsigned out [$] = data;
    int h, old_word, new_word, old_sum, new_sum;
    logic [31:0] correction;
    if (rewrite.kind == REWRITE_NONE) return out;
    h = data[12] == 8'h81 && data[13] == 8'h00 ? 18 : 14;
    old_word = {data[h], data[h + 1]};
    if (rewrite.kind == REWRITE_IPV4) begin
      out[h + 1] = {rewrite.dscp, data[h + 1][1:0]};
      new_word = {out[h], out[h + 1]};
      old_sum = {data[h + 10], data[h + 11]};
      new_sum = ~ones_sum(ones_sum(~old_sum & 16'hFFFF, ~old_word & 16'hFFFF), new_word) & 16'hFFFF;
      out[h + 10] = 8'(new_sum >> 8);
      out[h + 11] = 8'(new_sum);
    end else begin
      out[h]     = {data[h][7:4], rewrite.dscp[5:2]};
      out[h + 1] = {rewrite.dscp[1:0], data[h + 1][5:0]};
    end
    correction = crc_of(data, data.size() - 4) ^ crc_of(out, out.size() - 4);
    for (int i = 0; i < 4; i++) out[out.size() - 4 + i] = data[data.size() - 4 + i] ^ correction[8*i +: 8];
    return out;
  endfunction

  task automatic new_frame(int port, path_e path, int length, int arrival);
    int id = next_id++;
    frames[id] = '{port, path, length, arrival, 0};
    frame_data[id] = {};
    for (int i = 0; i < length; i++) frame_data[id].push_back(8'($urandom));
    frame_rewrite[id] = '{kind: rewrite_kind_e'($urandom_range(2)), dscp: 6'($urandom)};
    expected_data[id] = rewritten(frame_data[id], frame_rewrite[id]);
    frame_cells[id] = {};
    ingress_queue.push_back(id);
  endtask

  function automatic int random_length();
    if ($urandom_range(99) < small_percent) return $urandom_range(2) == 0 ? 65 : 64;
    return $urandom_range(frame_max, frame_min);
  endfunction

  task automatic release_cells(int id);
    foreach (frame_cells[id][i]) begin
      int c = frame_cells[id][i];
      if (owner[c] != id) fail($sformatf("cell %0d of frame %0d owned by %0d", c, id, owner[c]));
      owner[c] = -1;
    end
  endtask

  // one cycle: drive on the falling edge, decide after the inputs settle
  always @(negedge clk) begin
    #1;
    if (rst_n) begin
      for (int p = 0; p < PORTS; p++) tx_free[p] = tx_in_reset[p] ? 10'd0 : 10'(bridge_free(p));
      step_ingress();
      step_dispatch();
      #1;
      settle_ingress();
      settle_dispatch();
      decide_outcome();
      settle_outcome();
      monitor_egress();
      track_queue_cells();
      step_bridges();
    end
    cycle++;
  end

  // ingress: one frame at a time, one beat a cycle, a cell taken when a cell starts
  logic need_cell;
  task automatic step_ingress();
    fs_we          = 1'b0;
    fs_link_we     = 1'b0;
    fs_abort       = 1'b0;
    fs_alloc_ready = 1'b0;
    need_cell      = 1'b0;
    if (cur < 0 && ingress_queue.size() > 0 && frames[ingress_queue[0]].arrival <= cycle) begin
      cur = ingress_queue.pop_front();
      cur_beat = 0;
      cur_beats = (frames[cur].length + 15) / 16;
      cur_abort_at = $urandom_range(99) < abort_percent ? $urandom_range(cur_beats - 1) : -1;
      if (cycle - frames[cur].arrival > max_lag) max_lag = int'(cycle - frames[cur].arrival);
    end
    if (cur < 0) return;
    if (cur_beat == cur_abort_at) begin
      // abandoned frame, its cells go back through the abort port
      if (frame_cells[cur].size() > 0) begin
        fs_abort       = 1'b1;
        fs_abort_head  = CELL_W'(frame_cells[cur][0]);
        fs_abort_cells = 6'(frame_cells[cur].size());
        inflight_cells -= frame_cells[cur].size();
        release_cells(cur);
      end
      frames.delete(cur);
      frame_data.delete(cur);
      cur = -1;
      return;
    end
    need_cell = cur_beat % 4 == 0;
    if (need_cell) fs_alloc_ready = 1'b1;
  endtask

  task automatic settle_ingress();
    int taken;
    if (fs_alloc_valid && fs_alloc_ready) begin
      taken = int'(fs_alloc_cell);
      if (owner[taken] != -1) fail($sformatf("cell %0d allocated while owned by frame %0d", taken,
                                            owner[taken]));
      owner[taken] = cur;
      allocated++;
      inflight_cells++;
      if (inflight_cells > 64) fail($sformatf("%0d cells in flight, share is 64", inflight_cells));
      if (frame_cells[cur].size() > 0) begin
        fs_link_we   = 1'b1;
        fs_link_cell = CELL_W'(frame_cells[cur][$]);
        fs_link_next = CELL_W'(taken);
      end
      frame_cells[cur].push_back(taken);
    end else if (need_cell) begin
      return;
    end
    if (cur < 0) return;
    fs_we    = 1'b1;
    fs_waddr = {CELL_W'(frame_cells[cur][$]), 2'(cur_beat % 4)};
    for (int b = 0; b < 16; b++) begin
      int i = 16 * cur_beat + b;
      fs_wdata[8*b +: 8] = i < frames[cur].length ? frame_data[cur][i] : 8'hEE;
    end
    cur_beat++;
    if (cur_beat == cur_beats) begin
      dispatch_queue.push_back(cur);
      dispatch_ready_at.push_back(int'(cycle) + dispatch_latency);
      cur = -1;
    end
  endtask

  // dispatch: in ingress order, with the outcome checked at the handshake
  task automatic step_dispatch();
    disp_valid = 1'b0;
    if (dispatch_wait > 0) dispatch_wait--;
    if (hold_dispatch || dispatch_wait > 0 || dispatch_queue.size() == 0 ||
        dispatch_ready_at[0] > cycle) return;
    begin
      int id = dispatch_queue[0];
      disp_valid          = 1'b1;
      disp_path           = frames[id].path;
      disp_rewrite        = frame_rewrite[id];
      disp_port           = 2'(frames[id].port);
      disp_ctx            = '0;
      disp_ctx.head_cell  = CELL_W'(frame_cells[id][0]);
      disp_ctx.length     = LEN_W'(frames[id].length);
    end
  endtask

  task automatic settle_dispatch();
    int id, n;
    if (!(disp_valid && disp_ready)) return;
    id = dispatch_queue.pop_front();
    void'(dispatch_ready_at.pop_front());
    dispatch_wait = $urandom_range(dispatch_gap_max, dispatch_gap_min);
    n = cells_of(frames[id].length);
    if (!retire || int'(retire_cells) != n) fail($sformatf("retire %0d of %0d cells for frame %0d",
                                                           retire, retire_cells, id));
    inflight_cells -= n;
    awaiting.push_back(id);
  endtask

  // the expected outcome, from the queue charge that the reorder sees in stage 2:
  // the charge register of the cycle and a direct frame enqueued in the same cycle
  task automatic decide_outcome();
    int id, p, n, cells;
    string kind;
    if (!(dispatcher.order.s1_valid && int'(dispatcher.order.s1_op.kind) < 3)) return;
    id = awaiting[expected_kind.size()];
    p = frames[id].port;
    n = cells_of(frames[id].length);
    cells = queue_seen[p];
    if (enq_valid && enq.kind == DESC_DIRECT && enq_port == 2'(p)) cells += cells_of(int'(enq.length));
    if (frames[id].path == PATH_DROP) kind = "rule drop";
    else if (tx_in_reset[p]) kind = "in reset";
    else if (!tx_link_up[p]) kind = "link down";
    else if (cells + n > int'(egress_cap)) kind = "queue full";
    else kind = "bypass";
    if (plant == 1 && id == 100) kind = "link down";
    expected_kind.push_back(kind);
  endtask

  task automatic track_queue_cells();
    for (int p = 0; p < PORTS; p++) begin
      if (enq_valid && enq.kind == DESC_DIRECT && enq_port == 2'(p))
        queue_seen[p] += cells_of(int'(enq.length));
      if (sent[p] || flushed[p] || flushed_link[p]) queue_seen[p] -= cells_of(int'(event_length));
    end
  endtask

  task automatic settle_outcome();
    int id, p, n;
    string expect_kind, got_kind;
    if (!outcome_valid) return;
    id = awaiting.pop_front();
    expect_kind = expected_kind.pop_front();
    p = frames[id].port;
    n = cells_of(frames[id].length);
    if (outcome.arrival.head != CELL_W'(frame_cells[id][0]))
      fail($sformatf("frame %0d: outcome of another packet", id));
    case (outcome.reason)
      REASON_NONE:        got_kind = outcome.path == PATH_BYPASS ? "bypass" : "none";
      REASON_RULE:        got_kind = "rule drop";
      REASON_EGRESS_FULL: got_kind = "queue full";
      REASON_LINK_DOWN:   got_kind = "link down";
      REASON_TX_RESET:    got_kind = "in reset";
      default:            got_kind = $sformatf("drop reason %0d", outcome.reason);
    endcase
    if ((got_kind == "queue full" && !order_events.queue_full[p]) ||
        (got_kind == "link down" && !order_events.link_down[p]) ||
        (got_kind == "in reset" && !order_events.in_reset[p]) ||
        (got_kind == "rule drop" && !order_events.rule_drop))
      fail($sformatf("frame %0d: %s without its counter pulse", id, got_kind));
    if (got_kind != expect_kind)
      fail($sformatf("frame %0d to port %0d (%0d cells, charge %0d, cap %0d): %s, expected %s",
                     id, p, n, queue_seen[p], egress_cap, got_kind, expect_kind));

    case (got_kind)
      "bypass": begin
        count_bypass++;
        charge[p] += n;
        pending[p].push_back(id);
        if (!enq_valid || enq_port != 2'(p))
          fail($sformatf("frame %0d bypassed without its enqueue", id));
      end
      "rule drop": count_rule_drop++;
      "cpu drop": count_cpu++;
      "queue full": count_full[p]++;
      "link down": count_down[p]++;
      "in reset": count_reset[p]++;
      default: ;
    endcase
    if (got_kind != "bypass") begin
      release_cells(id);
      frames.delete(id);
      frame_data.delete(id);
    end
  endtask

  // beats on the egress bus and completions
  typedef struct {
    logic [PORTS-1:0] sent, flushed;
    int               length;
  } completion_t;

  localparam int COMPLETION_LAG = 2;
  completion_t completions [$];

  task automatic monitor_egress();
    int p;
    completion_t done;
    for (int i = 0; i < PORTS; i++)
      if (tx_in_reset[i]) foreach (pending[i][k]) frames[pending[i][k]].reset_seen = 1;
    if ($countones(tx_wr) > 1) fail($sformatf("several ports written in one cycle: %b", tx_wr));
    if (int'(free_count) > CELLS) fail($sformatf("free count %0d", free_count));
    p = -1;
    for (int i = 0; i < PORTS; i++) if (tx_wr[i]) p = i;
    if (p >= 0) begin
      int bytes = tx_eop ? (tx_bytes == 0 ? 16 : int'(tx_bytes)) : 16;
      beats_total++;
      if (p == last_write_port) fail($sformatf("port %0d written in two cycles in a row", p));
      if (tx_in_reset[p]) begin
        write_in_reset++;
        fail($sformatf("port %0d written while its transmit bridge is in reset", p));
      end else begin
        if (!assembling[p]) begin
          int id;
          assembling[p] = 1;
          assembly[p].delete();
          id = pending[p].size() > received[p].size() ? pending[p][received[p].size()] : -1;
          if (id < 0) fail($sformatf("port %0d: frame started with nothing queued", p));
          else if (BRIDGE_ROWS - (written[p] - drained[p]) < rows_of(frames[id].length))
            fail($sformatf("port %0d: frame %0d of %0d rows started with %0d rows free", p, id,
                           rows_of(frames[id].length), BRIDGE_ROWS - (written[p] - drained[p])));
        end
        for (int b = 0; b < bytes; b++) assembly[p].push_back(tx_data[8*b +: 8]);
        written[p] += (tx_eop && bytes <= 8) ? 1 : 2;
        if (written[p] - drained[p] > BRIDGE_ROWS)
          fail($sformatf("port %0d: transmit bridge overflow", p));
        if (tx_eop && assembling[p]) begin
          assembling[p] = 0;
          received[p].push_back(assembly[p].size());
          received_data[p].push_back(assembly[p]);
          committed_rows[p].push_back(rows_of(assembly[p].size()));
          committed_length[p].push_back(assembly[p].size());
        end
      end
    end
    last_write_port = p;

    // a frame's last beat is written two cycles after its completion can be reported
    completions.push_back('{sent: sent, flushed: flushed, length: int'(event_length)});
    if (completions.size() <= COMPLETION_LAG) return;
    done = completions.pop_front();

    for (int i = 0; i < PORTS; i++) begin
      if (done.sent[i] && done.flushed[i]) fail($sformatf("port %0d sent and flushed at once", i));
      if (done.sent[i] || done.flushed[i]) begin
        int id;
        if (pending[i].size() == 0) begin
          fail($sformatf("port %0d: completion with nothing queued", i));
          continue;
        end
        id = pending[i].pop_front();
        if (done.length != frames[id].length)
          fail($sformatf("port %0d: completion length %0d, frame %0d has %0d", i, done.length,
                         id, frames[id].length));
        charge[i] -= cells_of(frames[id].length);
        if (done.sent[i]) begin
          count_sent[i]++;
          if (received[i].size() == 0 && frames[id].reset_seen) begin
            // its last beat fell in the first cycle of a transmit reset, which the
            // bridge discards like every frame it holds
            sent_in_reset++;
          end else if (received[i].size() == 0) begin
            fail($sformatf("port %0d: frame %0d counted as sent but never written whole", i, id));
          end else begin
            int length = received[i].pop_front();
            byte unsigned got [$] = received_data[i].pop_front();
            if (length != frames[id].length)
              fail($sformatf("port %0d: frame %0d sent with %0d bytes, has %0d", i, id, length,
                             frames[id].length));
            else
              for (int b = 0; b < length; b++)
                if (got[b] != expected_data[id][b]) begin
                  fail($sformatf("port %0d: frame %0d byte %0d is %02h, expected %02h", i, id, b,
                                 got[b], expected_data[id][b]));
                  break;
                end
          end
        end else begin
          count_flushed[i]++;
          if (!frames[id].reset_seen)
            fail($sformatf("port %0d: frame %0d flushed without a transmit reset", i, id));
        end
        release_cells(id);
        frames.delete(id);
        frame_data.delete(id);
      end
    end
  endtask

  // transmit MAC: a committed frame leaves at line rate, 20 bytes of preamble and gap
  // added; time is counted in half byte times, five a core cycle
  task automatic step_bridges();
    for (int p = 0; p < PORTS; p++) begin
      if (tx_in_reset[p]) begin
        bridge_reset(p);
        // what the egress wrote whole before the reset still counts as written
        continue;
      end
      if (mac_left[p] > 0 && $urandom_range(99) < drain_percent) begin
        mac_left[p] -= 5;
        if (mac_left[p] <= 0) drained[p] += mac_rows[p];
      end
      if (mac_left[p] <= 0 && committed_rows[p].size() > 0) begin
        mac_rows[p] = committed_rows[p].pop_front();
        mac_left[p] = 2 * (committed_length[p].pop_front() + 20) + mac_left[p];
      end
      drained_history[p].push_back(drained[p]);
      while (drained_history[p].size() > FREE_LAG) void'(drained_history[p].pop_front());
    end
  endtask

  // helpers for the phases
  task automatic wait_idle(string label, int limit = 200000);
    int waited = 0;
    while (ingress_queue.size() > 0 || cur >= 0 || dispatch_queue.size() > 0 ||
           awaiting.size() > 0 || pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() > 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: traffic did not drain (%0d to ingress, %0d to dispatch, %0d %0d %0d %0d queued)",
                       label, ingress_queue.size(), dispatch_queue.size(), pending[0].size(),
                       pending[1].size(), pending[2].size(), pending[3].size()));
        return;
      end
    end
    repeat (200) @(posedge clk);
  endtask

  task automatic check_free(string label);
    int owned = 0;
    foreach (owner[c]) if (owner[c] != -1) owned++;
    if (owned != 0) fail($sformatf("%s: %0d cells still owned", label, owned));
    if (free_count != (CELL_W+1)'(CELLS))
      fail($sformatf("%s: free count %0d after the traffic, expected %0d", label, free_count,
                     CELLS));
    if (inflight_cells != 0) fail($sformatf("%s: %0d cells left in flight", label, inflight_cells));
  endtask

  task automatic report(string label);
    $display("%s: bypass %0d, rule drop %0d, cpu %0d, full %0d %0d %0d %0d, link down %0d %0d %0d %0d, in reset %0d %0d %0d %0d, sent %0d %0d %0d %0d, flushed %0d %0d %0d %0d, cells allocated %0d, free %0d",
             label, count_bypass, count_rule_drop, count_cpu,
             count_full[0], count_full[1], count_full[2], count_full[3],
             count_down[0], count_down[1], count_down[2], count_down[3],
             count_reset[0], count_reset[1], count_reset[2], count_reset[3],
             count_sent[0], count_sent[1], count_sent[2], count_sent[3],
             count_flushed[0], count_flushed[1], count_flushed[2], count_flushed[3],
             allocated, free_count);
  endtask

  task automatic clear_counts();
    count_bypass = 0; count_rule_drop = 0; count_cpu = 0;
    for (int p = 0; p < PORTS; p++) begin
      count_full[p] = 0; count_down[p] = 0; count_reset[p] = 0;
      count_sent[p] = 0; count_flushed[p] = 0;
    end
  endtask

  function automatic path_e random_path();
    int r = $urandom_range(99);
    if (r < path_drop_percent) return PATH_DROP;
    if (r < path_drop_percent + path_cpu_percent) return PATH_CPU;
    return PATH_BYPASS;
  endfunction

  // random traffic with link and reset events on random ports
  task automatic random_phase(string label, int count, bit events);
    int start = int'(cycle);
    int at = start;
    clear_counts();
    for (int n = 0; n < count; n++) begin
      at += $urandom_range(30);
      new_frame($urandom_range(PORTS - 1), random_path(), random_length(), at);
    end
    while (ingress_queue.size() > 0 || cur >= 0 || dispatch_queue.size() > 0 ||
           awaiting.size() > 0) begin
      @(negedge clk);
      if (events && $urandom_range(999) < 3) begin
        int p = $urandom_range(PORTS - 1);
        if ($urandom_range(1) == 0) tx_link_up[p] = !tx_link_up[p];
        else if (!tx_in_reset[p]) begin
          tx_in_reset[p] = 1'b1;
          fork
            begin
              int q = p;
              repeat ($urandom_range(300, 5)) @(negedge clk);
              tx_in_reset[q] = 1'b0;
            end
          join_none
        end
      end
    end
    @(negedge clk);
    tx_link_up = '1;
    wait fork;
    wait_idle(label);
    report(label);
    check_free(label);
  endtask

  initial begin
    int seed;
    int cycles_taken, first;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("plant=%d", plant));
    foreach (owner[c]) owner[c] = -1;
    for (int p = 0; p < PORTS; p++) begin
      charge[p] = 0;
      bridge_reset(p);
    end

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (fs_ready);
    repeat (4) @(posedge clk);
    if (free_count != (CELL_W+1)'(CELLS)) fail($sformatf("free count %0d after reset", free_count));

    // in-flight share: ingress alone fills 64 cells and no more
    hold_dispatch = 1;
    small_percent = 100;
    for (int n = 0; n < 80; n++) new_frame(n % PORTS, PATH_BYPASS, 64, int'(cycle));
    repeat (400) @(posedge clk);
    if (inflight_cells != 64 || allocated != 64)
      fail($sformatf("in-flight share: %0d cells taken before dispatch, expected 64", allocated));
    if (fs_alloc_valid) fail("a cell offered with the in-flight share used up");
    hold_dispatch = 0;
    wait_idle("in-flight share");
    check_free("in-flight share");
    $display("in-flight share: %0d cells taken before the first dispatch", 64);

    // mixed lengths and paths, links and transmit resets toggling
    small_percent = 40;
    path_drop_percent = 10;
    abort_percent = 3;
    void'($value$plusargs("abort=%d", abort_percent));
    begin
      int count = 3000;
      void'($value$plusargs("frames=%d", count));
      random_phase("random", count, !$test$plusargs("no_events"));
    end

    // small egress cap and slow transmitters: counted queue-full drops
    egress_cap = 8'd6;
    drain_percent = 20;
    random_phase("egress cap 6", 1500, 0);
    egress_cap = 8'd64;
    drain_percent = 100;

    // one port held in transmit reset long enough to flush its whole queue
    drain_percent = 0;
    small_percent = 100;
    path_drop_percent = 0;
    path_cpu_percent = 0;
    abort_percent = 0;
    for (int n = 0; n < 40; n++) new_frame(2, PATH_BYPASS, 64 + 64 * (n % 3), int'(cycle));
    repeat (1500) @(posedge clk);
    // the bridge is full, so the frames still queued wait for tx_free
    if (written[2] - drained[2] < BRIDGE_ROWS - 24 || pending[2].size() <= received[2].size())
      fail($sformatf("flush: port 2 bridge holds %0d rows with %0d frames waiting, expected it full",
                     written[2] - drained[2], pending[2].size() - received[2].size()));
    $display("flush: port 2 bridge holds %0d rows, %0d frames wait for room",
             written[2] - drained[2], pending[2].size() - received[2].size());
    clear_counts();
    @(negedge clk);
    tx_in_reset[2] = 1'b1;
    repeat (1000) @(negedge clk);
    if (pending[2].size() != 0)
      fail($sformatf("flush: %0d frames still queued on port 2 after 1000 cycles of reset",
                     pending[2].size()));
    tx_in_reset[2] = 1'b0;
    drain_percent = 100;
    wait_idle("flush");
    report("flush");
    check_free("flush");

    // core reset in mid-traffic, then traffic from the first cycle the store is ready
    small_percent = 40;
    path_drop_percent = 10;
    abort_percent = 3;
    begin
      int at = int'(cycle);
      for (int n = 0; n < 300; n++) begin
        at += $urandom_range(20);
        new_frame($urandom_range(PORTS - 1), random_path(), random_length(), at);
      end
    end
    repeat (1500) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    foreach (owner[c]) owner[c] = -1;
    frames.delete();
    frame_data.delete();
    frame_cells.delete();
    ingress_queue.delete();
    dispatch_queue.delete();
    dispatch_ready_at.delete();
    awaiting.delete();
    expected_kind.delete();
    cur = -1;
    inflight_cells = 0;
    dispatch_wait = 0;
    for (int p = 0; p < PORTS; p++) begin
      pending[p].delete();
      received[p].delete();
      received_data[p].delete();
      charge[p] = 0;
      queue_seen[p] = 0;
      bridge_reset(p);
    end
    last_write_port = -1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    random_phase("after a core reset", 1000, 0);

    // line rate: four ports of 64-byte frames, 84 byte times each, all bypass
    abort_percent = 0;
    path_drop_percent = 0;
    path_cpu_percent = 0;
    clear_counts();
    max_lag = 0;
    dispatch_latency = 20;
    dispatch_gap_min = 0;
    dispatch_gap_max = 0;
    first = int'(cycle) + 10;
    for (int n = 0; n < 8000; n++)
      new_frame(n % PORTS, PATH_BYPASS, 64, first + (n * 84) / 10);
    beats_total = 0;
    wait_idle("line rate");
    cycles_taken = int'(cycle) - first;
    report("line rate");
    check_free("line rate");
    $display("line rate: 8000 frames offered over %0d cycles, %0d beats, largest ingress lag %0d cycles",
             cycles_taken, beats_total, max_lag);
    for (int p = 0; p < PORTS; p++)
      if (count_sent[p] != 2000) fail($sformatf("line rate: port %0d sent %0d of 2000", p,
                                                 count_sent[p]));
    // sustained means the source never falls more than a few frames behind its schedule
    if (max_lag > 40) fail($sformatf("line rate: ingress fell %0d cycles behind", max_lag));

    // line rate of 65-byte frames, two cells and five beats each, 85 byte times
    clear_counts();
    max_lag = 0;
    first = int'(cycle) + 10;
    for (int n = 0; n < 4000; n++)
      new_frame(n % PORTS, PATH_BYPASS, 65, first + (n * 85) / 10);
    beats_total = 0;
    wait_idle("line rate, 65 bytes");
    cycles_taken = int'(cycle) - first;
    report("line rate, 65 bytes");
    check_free("line rate, 65 bytes");
    $display("line rate, 65 bytes: 4000 frames offered over %0d cycles, %0d beats, largest ingress lag %0d cycles",
             cycles_taken, beats_total, max_lag);
    for (int p = 0; p < PORTS; p++)
      if (count_sent[p] != 1000) fail($sformatf("line rate, 65 bytes: port %0d sent %0d of 1000", p,
                                                 count_sent[p]));
    if (max_lag > 40) fail($sformatf("line rate, 65 bytes: ingress fell %0d cycles behind", max_lag));

    $display("%0d beats written while the bridge was in reset, %0d frames counted as sent whose last beat met a transmit reset",
             write_in_reset, sent_in_reset);
    $display("%0d errors", errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "FAIL: time-out");
  end

  always @(posedge clk) begin
  end
endmodule
