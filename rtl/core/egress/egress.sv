module egress
  import np_pkg::*;
  import dispatch_pkg::*;
#(
  parameter int QUEUE_DEPTH = 512
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // descriptors from the dispatcher
  input  logic                    enq_valid,
  input  logic [1:0]              enq_port,
  input  desc_t                   enq,

  // cells of never-held frames per port, for the egress cap
  output logic [PORTS-1:0][8:0]   queue_cells,
  input  logic [PORTS-1:0]        tx_link_up,

  // charges that end here
  output logic                    held_read,
  output logic                    returned_read,
  output logic [5:0]              read_cells,

  // frame store reads
  output logic                    may_read,
  output logic                    rd_en,
  output logic [CELL_W+1:0]       rd_addr,
  input  logic [BEAT_W-1:0]       rd_data,
  output logic                    link_re,
  output logic [CELL_W-1:0]       link_raddr,
  input  logic [CELL_W-1:0]       link_rdata,

  // packet buffer reads of returned frames
  output logic                    pb_rd_en,
  output logic [10:0]             pb_rd_addr,
  input  logic [BEAT_W-1:0]       pb_rd_data,
  output logic                    pb_link_re,
  output logic [7:0]              pb_link_raddr,
  input  logic [7:0]              pb_link_rdata,
  input  logic                    pb_writing,
  input  logic [7:0]              pb_writing_head,

  // chains to free after transmission or flush
  output logic                    free_valid,
  input  logic                    free_ready,
  output logic [CELL_W-1:0]       free_head,
  output logic [5:0]              free_cells,
  output logic                    pb_free_valid,
  input  logic                    pb_free_ready,
  output logic [7:0]              pb_free_head,
  output logic [5:0]              pb_free_cells,

  // transmit bridges
  output logic [PORTS-1:0]        tx_wr,
  output logic [BEAT_W-1:0]       tx_data,
  output logic                    tx_eop,
  output logic [3:0]              tx_bytes,
  input  logic [PORTS-1:0][9:0]   tx_free,
  input  logic [PORTS-1:0]        tx_in_reset,

  // events
  output logic [PORTS-1:0]        sent,
  output logic [PORTS-1:0]        flushed,
  output logic [PORTS-1:0]        flushed_link,
  output logic [LEN_W-1:0]        event_length
);

  localparam int QW = $clog2(QUEUE_DEPTH);

  function automatic logic [5:0] cells_of(input logic [LEN_W-1:0] length);
    return 6'((length + 11'd63) >> 6);
  endfunction

  // descriptor queues, one region of a shared memory per port
  logic                   dq_we, dq_re;
  logic [QW+1:0]          dq_waddr, dq_raddr;
  desc_t                  dq_wdata, dq_rdata;

  tw_ram_sdp #(.WIDTH($bits(desc_t)), .DEPTH(PORTS * QUEUE_DEPTH)) desc_ram (
    .clk, .we(dq_we), .waddr(dq_waddr), .wdata(dq_wdata),
    .re(dq_re), .raddr(dq_raddr), .rdata(dq_rdata)
  );

  logic [PORTS-1:0][QW-1:0] q_head, q_tail;
  logic [PORTS-1:0][QW:0]   q_count;

  assign dq_we     = enq_valid;
  assign dq_waddr  = {enq_port, q_tail[enq_port]};
  assign dq_wdata  = enq;

  // next descriptor of each port, fetched ahead
  logic [PORTS-1:0] next_valid, next_fetching;
  desc_t [PORTS-1:0] next_desc;
  logic [1:0]        fetch_port, fetch_port_d;
  logic              fetch;

  always_comb begin
    fetch      = 1'b0;
    fetch_port = '0;
    for (int i = PORTS - 1; i >= 0; i--) begin
      if (!next_valid[i] && !next_fetching[i] && q_count[i] != '0) begin
        fetch      = 1'b1;
        fetch_port = 2'(i);
      end
    end
  end

  assign dq_re    = fetch;
  assign dq_raddr = {fetch_port, q_head[fetch_port]};

  logic       link_re_d, link_pb_d;
  logic [1:0] link_port_d;

  // active frame per port
  logic [PORTS-1:0]              active;
  logic [PORTS-1:0][CELL_W-1:0]  cur_head, cur_cell, nxt_cell;
  logic [PORTS-1:0][1:0]         cur_beat;
  logic [PORTS-1:0][LEN_W-1:0]   cur_left, cur_length;
  desc_kind_e [PORTS-1:0]        cur_kind;
  rewrite_t [PORTS-1:0]          cur_rewrite;
  logic [PORTS-1:0]              last_pick;

  // start a frame when the bridge can hold it whole
  // A returned frame still being written by the host port waits. A released
  // frame that meets a port without link is dropped here. tx_free lags the
  // writes by a cycle and a beat is written three cycles after its read, so up
  // to two beats (four rows) of the port's last frame are not in it yet.
  logic [PORTS-1:0] start, flush, unwritten, no_link;
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      unwritten[i] = next_desc[i].kind == DESC_RETURNED && pb_writing &&
                     next_desc[i].head[7:0] == pb_writing_head;
      no_link[i]   = !tx_link_up[i] && next_desc[i].kind != DESC_DIRECT;
      flush[i] = next_valid[i] && (tx_in_reset[i] || no_link[i]) && !active[i] && !unwritten[i];
      start[i] = next_valid[i] && !tx_in_reset[i] && !no_link[i] && !active[i] && !unwritten[i] &&
                 tx_free[i] > 10'((next_desc[i].length + 11'd7) >> 3) + 10'd4;
    end
  end

  logic done_valid;
  logic can_done;

  // one beat a cycle, a port at most every other cycle
  logic             pick;
  logic [1:0]       pick_port;
  logic [1:0]       rr;

  // The grant is one-hot and the read port inputs are and-or selects of it,
  // because the pick is the longest path of the unit. more[p] is cur_left[p]
  // above 16, kept as a register beside it.
  logic [PORTS-1:0] more, eligible, grant, from_buffer, first_beat, cut;
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      eligible[i]    = active[i] && !last_pick[i] && !tx_in_reset[i] && !cut[i] &&
                       (more[i] || can_done);
      from_buffer[i] = cur_kind[i] == DESC_RETURNED;
      first_beat[i]  = cur_beat[i] == 2'd0;
    end
    grant = '0;
    for (int k = PORTS - 1; k >= 0; k--) begin
      automatic logic [1:0] p = 2'(rr + k);
      if (eligible[p]) grant = PORTS'(1) << p;
    end
  end

  always_comb begin
    pick      = eligible != 0;
    pick_port = '0;
    for (int i = 0; i < PORTS; i++) if (grant[i]) pick_port = 2'(i);
  end

  // a read may happen in this cycle; from registers only, for the cpu copy
  assign may_read = eligible != 0;

  logic pick_eop, pick_pb;
  assign pick_eop = (grant & ~more) != 0;
  assign pick_pb  = (grant & from_buffer) != 0;

  always_comb begin
    rd_addr       = '0;
    link_raddr    = '0;
    pb_rd_addr    = '0;
    pb_link_raddr = '0;
    for (int i = 0; i < PORTS; i++)
      if (grant[i]) begin
        rd_addr       = rd_addr | {cur_cell[i], cur_beat[i]};
        link_raddr    = link_raddr | cur_cell[i];
        pb_rd_addr    = pb_rd_addr | {1'b1, cur_cell[i][7:0], cur_beat[i]};
        pb_link_raddr = pb_link_raddr | cur_cell[i][7:0];
      end
  end

  assign rd_en      = (grant & ~from_buffer) != 0;
  assign link_re    = (grant & ~from_buffer & first_beat) != 0;
  assign pb_rd_en   = (grant & from_buffer) != 0;
  assign pb_link_re = (grant & from_buffer & first_beat) != 0;

  // frames that finish or are flushed queue their chains for the free engine
  logic [CELL_W-1:0] done_head;
  logic [5:0]        done_cells;
  logic              done_flush, done_link;
  desc_kind_e        done_kind;
  logic [1:0]        done_port;
  logic [LEN_W-1:0]  done_length;
  logic              aborting;
  logic [1:0]        abort_port;

  // A frame cut by a transmit reset is never resumed, even when the reset
  // ends before the completion register takes its abort.
  always_comb begin
    aborting   = 1'b0;
    abort_port = '0;
    for (int i = PORTS - 1; i >= 0; i--) begin
      if (active[i] && (tx_in_reset[i] || cut[i])) begin
        aborting   = 1'b1;
        abort_port = 2'(i);
      end
    end
  end

  logic finish;
  assign finish = pick && pick_eop;

  logic flush_any;
  logic [1:0] flush_port;
  always_comb begin
    flush_any  = 1'b0;
    flush_port = '0;
    for (int i = PORTS - 1; i >= 0; i--) begin
      if (flush[i]) begin
        flush_any  = 1'b1;
        flush_port = 2'(i);
      end
    end
  end

  // Completion has priority, then an abandoned frame, then a queued one. A
  // frame ends only into an empty completion register, which keeps the free
  // handshake off the beat pick.
  logic done_ready;
  assign done_ready = done_kind == DESC_RETURNED ? pb_free_ready : free_ready;
  assign can_done   = !done_valid;

  logic take_finish, take_abort, take_flush;
  assign take_finish = finish;
  assign take_abort  = !finish && aborting && can_done;
  assign take_flush  = !finish && !aborting && flush_any && can_done;

  assign free_valid    = done_valid && done_kind != DESC_RETURNED;
  assign free_head     = done_head;
  assign free_cells    = done_cells;
  assign pb_free_valid = done_valid && done_kind == DESC_RETURNED;
  assign pb_free_head  = done_head[7:0];
  assign pb_free_cells = done_cells;

  logic done_take;
  assign done_take     = done_valid && done_ready;
  assign held_read     = done_take && done_kind == DESC_HELD;
  assign returned_read = done_take && done_kind == DESC_RETURNED;
  assign read_cells    = done_cells;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_head  <= '0;
      done_cells <= '0;
      done_flush <= 1'b0;
      done_link  <= 1'b0;
      done_kind  <= DESC_DIRECT;
      done_port  <= '0;
      done_length <= '0;
    end else begin
      if (done_ready) done_valid <= 1'b0;
      if (take_finish || take_abort || take_flush) begin
        done_valid <= 1'b1;
        done_flush <= !take_finish;
        done_link  <= take_flush && !tx_in_reset[flush_port];
        if (take_finish) begin
          done_head  <= cur_head[pick_port];
          done_cells <= cells_of(cur_length[pick_port]);
          done_port  <= pick_port;
          done_length <= cur_length[pick_port];
          done_kind  <= cur_kind[pick_port];
        end else if (take_abort) begin
          done_head  <= cur_head[abort_port];
          done_cells <= cells_of(cur_length[abort_port]);
          done_port  <= abort_port;
          done_length <= cur_length[abort_port];
          done_kind  <= cur_kind[abort_port];
        end else begin
          done_head  <= next_desc[flush_port].head;
          done_cells <= cells_of(next_desc[flush_port].length);
          done_port  <= flush_port;
          done_length <= next_desc[flush_port].length;
          done_kind  <= next_desc[flush_port].kind;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_head        <= '0;
      q_tail        <= '0;
      q_count       <= '0;
      next_valid    <= '0;
      next_fetching <= '0;
      fetch_port_d  <= '0;
      active        <= '0;
      cur_head      <= '0;
      cur_cell      <= '0;
      nxt_cell      <= '0;
      cur_beat      <= '0;
      cur_left      <= '0;
      cur_length    <= '0;
      cur_kind      <= '{default: DESC_DIRECT};
      cur_rewrite   <= '0;
      more          <= '0;
      cut           <= '0;
      last_pick     <= '0;
      rr            <= '0;
      next_desc     <= '0;
    end else begin
      fetch_port_d <= fetch_port;
      if (fetch) next_fetching[fetch_port] <= 1'b1;
      if (next_fetching != 0) begin
        next_fetching[fetch_port_d] <= 1'b0;
        next_valid[fetch_port_d]    <= 1'b1;
        next_desc[fetch_port_d]     <= dq_rdata;
      end

      for (int i = 0; i < PORTS; i++) begin
        automatic logic push = dq_we && enq_port == 2'(i);
        automatic logic popq = fetch && fetch_port == 2'(i);
        if (push) q_tail[i] <= q_tail[i] + 1'b1;
        if (popq) q_head[i] <= q_head[i] + 1'b1;
        q_count[i] <= q_count[i] + (push ? (QW+1)'(1) : '0) - (popq ? (QW+1)'(1) : '0);

        if (start[i]) begin
          active[i]     <= 1'b1;
          next_valid[i] <= 1'b0;
          cur_head[i]   <= next_desc[i].head;
          cur_cell[i]   <= next_desc[i].head;
          cur_beat[i]   <= '0;
          cur_left[i]   <= next_desc[i].length;
          cur_length[i] <= next_desc[i].length;
          cur_kind[i]   <= next_desc[i].kind;
          cur_rewrite[i] <= next_desc[i].kind == DESC_RETURNED ? '0 : next_desc[i].rewrite;
          more[i]       <= next_desc[i].length > 11'd16;
        end
        if (take_flush && flush_port == 2'(i)) next_valid[i] <= 1'b0;
        if (active[i] && tx_in_reset[i]) cut[i] <= 1'b1;
        if (take_abort && abort_port == 2'(i)) begin
          active[i] <= 1'b0;
          cut[i]    <= 1'b0;
        end
      end

      last_pick <= '0;
      if (pick) begin
        last_pick[pick_port] <= 1'b1;
        rr                   <= pick_port + 1'b1;
        cur_beat[pick_port]  <= cur_beat[pick_port] + 1'b1;
        cur_left[pick_port]  <= cur_left[pick_port] - 11'd16;
        more[pick_port]      <= cur_left[pick_port] > 11'd32;
        if (cur_beat[pick_port] == 2'd3) cur_cell[pick_port] <= nxt_cell[pick_port];
        if (pick_eop) active[pick_port] <= 1'b0;
      end
      // the link read in the first beat of a cell lands the next cycle
      if (link_re_d) nxt_cell[link_port_d] <= link_pb_d ? CELL_W'(pb_link_rdata) : link_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_re_d   <= 1'b0;
      link_pb_d   <= 1'b0;
      link_port_d <= '0;
    end else begin
      link_re_d   <= link_re || pb_link_re;
      link_pb_d   <= pb_link_re;
      link_port_d <= pick_port;
    end
  end

  // cells charged to each port's queue, from dispatch to the end of egress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) queue_cells <= '0;
    else for (int i = 0; i < PORTS; i++) begin
      automatic logic [8:0] add = (dq_we && enq_port == 2'(i) && enq.kind == DESC_DIRECT) ?
                                  9'(cells_of(enq.length)) : 9'd0;
      automatic logic [8:0] sub = (done_take && done_port == 2'(i) && done_kind == DESC_DIRECT) ?
                                  9'(done_cells) : 9'd0;
      queue_cells[i] <= queue_cells[i] + add - sub;
    end
  end

  // beat read, one cycle after the pick
  logic             beat_valid, beat_pb;
  logic [1:0]       beat_port;
  logic             beat_sop, beat_eop;
  logic [3:0]       beat_bytes;
  rewrite_t         beat_rewrite;
  logic [LEN_W-1:0] beat_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_pb    <= 1'b0;
      beat_port  <= '0;
      beat_sop   <= 1'b0;
      beat_eop   <= 1'b0;
      beat_bytes <= '0;
    end else begin
      beat_valid <= pick;
      beat_pb    <= pick_pb;
      beat_port  <= pick_port;
      beat_sop   <= cur_left[pick_port] == cur_length[pick_port];
      beat_eop   <= pick_eop;
      beat_bytes <= pick_eop ? cur_left[pick_port][3:0] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    beat_rewrite <= '0;
    beat_length  <= '0;
    for (int i = 0; i < PORTS; i++)
      if (grant[i]) begin
        beat_rewrite <= cur_rewrite[i];
        beat_length  <= cur_length[i];
      end
  end

  // rewrite stage between the memory read and the bridges
  egress_rewrite rewrite (
    .clk, .rst_n,
    .in_valid(beat_valid), .in_port(beat_port), .in_sop(beat_sop), .in_eop(beat_eop),
    .in_bytes(beat_bytes), .in_data(beat_pb ? pb_rd_data : rd_data),
    .in_rewrite(beat_rewrite), .in_length(beat_length),
    .tx_wr, .tx_data, .tx_eop, .tx_bytes, .tx_in_reset
  );

  always_comb begin
    sent         = '0;
    flushed      = '0;
    flushed_link = '0;
    if (done_take) begin
      if (done_link) flushed_link[done_port] = 1'b1;
      else if (done_flush) flushed[done_port] = 1'b1;
      else sent[done_port] = 1'b1;
    end
  end
  assign event_length = done_length;

endmodule
