module reorder
  import np_pkg::*;
  import dispatch_pkg::*;
#(
  parameter int HOLD_SLOTS    = 1 << SLOT_W,
  parameter int RETURN_CELLS  = 256,
  parameter int TO_HOST_ROWS  = 1024,
  parameter int TIMEOUT_DEPTH = 1024
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   ready,

  // registers
  input  logic [19:0]            timeout,
  input  logic [7:0]             domain_hold_limit,
  input  logic [7:0]             total_hold_limit,
  input  logic [7:0]             egress_cap,

  // arrivals from the dispatcher, in ingress order
  input  logic                   arr_valid,
  output logic                   arr_ready,
  input  arrival_t               arr,

  // returns and discards from the host port
  input  logic                   msg_valid,
  output logic                   msg_ready,
  input  host_msg_t              msg,

  // egress state
  input  logic [PORTS-1:0][8:0]  queue_cells,
  input  logic [PORTS-1:0]       tx_link_up,
  input  logic [PORTS-1:0]       tx_in_reset,

  // charges that end when egress has read the frame
  input  logic                   held_read,
  input  logic                   returned_read,
  input  logic [5:0]             read_cells,

  // to-host rows that the host port has sent
  input  logic                   host_sent,
  input  logic [6:0]             host_sent_rows,

  // results, one cycle after the decision
  output logic                   enq_valid,
  output desc_t                  enq,
  output logic [1:0]             enq_port,

  output logic                   free_valid,
  output logic [CELL_W-1:0]      free_head,
  output logic [5:0]             free_cells,

  output logic                   copy_valid,
  output copy_job_t              copy,

  output logic                   answer_valid,
  output logic                   answer_store,

  output logic                   outcome_valid,
  output outcome_t               outcome,

  output logic                   fault_valid,
  output fault_t                 fault,

  output order_events_t          events,

  // words read with a corrected error, and with an error that cannot be corrected
  output logic [2:0]             ecc_single,
  output logic [2:0]             ecc_double
);

  localparam int DOMAINS = 1 << DOMAIN_W;
  localparam int SLOT_COUNT = 1 << SLOT_W;

  typedef enum logic [2:0] {
    K_FREE = 3'd0, K_OUT = 3'd1, K_RETURNED = 3'd2, K_HELD = 3'd3, K_VOID = 3'd4
  } kind_e;

  typedef enum logic [2:0] {
    OP_BYPASS, OP_CPU, OP_DROP, OP_RETURN, OP_DISCARD, OP_TIMEOUT, OP_RELEASE
  } op_e;

  typedef struct packed {
    logic [16:0]       tail_drops;
    logic [SLOT_W-1:0] tail;
    logic [SLOT_W-1:0] head;
    logic              list_valid;
    logic [7:0]        held_cells;
  } domain_t;

  // one word per slot; time belongs to an outstanding packet, frame to a
  // held or returned one. The generation is read only for an outstanding
  // packet, so a held frame keeps its rewrite in that field.
  typedef struct packed {
    logic [5:0]          cells;
    logic [GEN_W-1:0]    gen;
    logic [1:0]          port;
    logic [LEN_W-1:0]    length;
    logic [CELL_W-1:0]   frame;
    logic [14:0]         time_;
    logic [EPOCH_W-1:0]  epoch;
    logic [SEQ_W-1:0]    seq;
    logic [DOMAIN_W-1:0] domain;
    kind_e               kind;
  } entry_t;

  typedef struct packed {
    logic [16:0]       drops;
    logic [SLOT_W-1:0] next;
  } link_t;

  typedef struct packed {
    op_e                 kind;
    logic [DOMAIN_W-1:0] domain;
    logic [SLOT_W-1:0]   slot;
    logic [EPOCH_W-1:0]  epoch;
    logic [SEQ_W-1:0]    seq;
    logic [14:0]         time_;
  } op_t;

  typedef struct packed {
    logic [SLOT_W-1:0]   slot;
    logic [EPOCH_W-1:0]  epoch;
    logic [DOMAIN_W-1:0] domain;
    logic [14:0]         time_;
  } expiry_t;

  // The stored hold entry keeps the time of an outstanding packet and the
  // frame of a held or returned one in one field, which leaves room for the
  // check bits in five block RAMs.
  typedef struct packed {
    logic [5:0]          cells;
    logic [GEN_W-1:0]    gen;
    logic [1:0]          port;
    logic [LEN_W-1:0]    length;
    logic [14:0]         share;
    logic [EPOCH_W-1:0]  epoch;
    logic [SEQ_W-1:0]    seq;
    logic [DOMAIN_W-1:0] domain;
    kind_e               kind;
  } stored_entry_t;

  // every word carries eight check bits above its data
  localparam int DOMAIN_BITS = $bits(domain_t);
  localparam int ENTRY_BITS  = $bits(stored_entry_t);
  localparam int LINK_BITS   = SLOT_W;
  localparam int EXPIRY_BITS = $bits(expiry_t);

  function automatic logic [5:0] cells_of(input logic [LEN_W-1:0] length);
    return 6'((length + 11'd63) >> 6);
  endfunction

  function automatic stored_entry_t stored(input entry_t entry);
    return '{cells: entry.cells, gen: entry.gen, port: entry.port, length: entry.length,
             share: entry.kind == K_OUT ? entry.time_ : 15'(entry.frame),
             epoch: entry.epoch, seq: entry.seq, domain: entry.domain, kind: entry.kind};
  endfunction

  function automatic entry_t unpacked(input stored_entry_t word);
    return '{cells: word.cells, gen: word.gen, port: word.port, length: word.length,
             frame: word.share[CELL_W-1:0], time_: word.share, epoch: word.epoch, seq: word.seq,
             domain: word.domain, kind: word.kind};
  endfunction

  // time in units of 64 cycles
  logic [20:0] now;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) now <= '0;
    else now <= now + 1'b1;
  end

  // clear sweep of the domain state and hold entries after reset
  logic                sweeping;
  logic [DOMAIN_W-1:0] sweep_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping    <= 1'b1;
      sweep_index <= '0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 1'b1;
      if (sweep_index == DOMAIN_W'(DOMAINS - 1)) sweeping <= 1'b0;
    end
  end
  assign ready = !sweeping;

  // memories
  logic                       domain_re, domain_we;
  logic [DOMAIN_W-1:0]        domain_raddr, domain_waddr;
  logic [DOMAIN_BITS+7:0]     domain_rdata, domain_wdata;
  logic                       entry_re, entry_we;
  logic [SLOT_W-1:0]          entry_raddr, entry_waddr;
  logic [ENTRY_BITS+7:0]      entry_rdata, entry_wdata;
  logic                       link_re, link_we;
  logic [SLOT_W-1:0]          link_raddr, link_waddr;
  logic [17+LINK_BITS+7:0]    link_rdata, link_wdata;

  tw_ram_sdp #(.WIDTH(DOMAIN_BITS + 8), .DEPTH(DOMAINS)) domain_ram (
    .clk, .we(domain_we), .waddr(domain_waddr), .wdata(domain_wdata),
    .re(domain_re), .raddr(domain_raddr), .rdata(domain_rdata)
  );

  tw_ram_sdp #(.WIDTH(ENTRY_BITS + 8), .DEPTH(SLOT_COUNT)) entry_ram (
    .clk, .we(entry_we), .waddr(entry_waddr), .wdata(entry_wdata),
    .re(entry_re), .raddr(entry_raddr), .rdata(entry_rdata)
  );

  // The drop count of a link is never read and synthesis removes it, so it
  // is kept outside the codeword.
  tw_ram_sdp #(.WIDTH(17 + LINK_BITS + 8), .DEPTH(SLOT_COUNT)) link_ram (
    .clk, .we(link_we), .waddr(link_waddr), .wdata(link_wdata),
    .re(link_re), .raddr(link_raddr), .rdata(link_rdata)
  );

  // words as read, and their checks
  domain_t                    domain_raw, domain_flip;
  logic [ENTRY_BITS-1:0]      entry_flip;
  entry_t                     entry_raw;
  link_t                      link_raw;
  logic [DOMAIN_BITS+7:0]     domain_code;
  logic [ENTRY_BITS+7:0]      entry_code;
  logic [LINK_BITS+7:0]       link_code;
  logic [SLOT_W-1:0]          link_flip;
  logic                       domain_single, domain_double, entry_single, entry_double;
  logic                       link_single, link_double, domain_error, entry_error;
  logic                       domain_memory, entry_memory, link_memory;

  assign domain_raw = domain_rdata[DOMAIN_BITS-1:0];
  assign entry_raw  = unpacked(entry_rdata[ENTRY_BITS-1:0]);
  assign link_raw   = '{drops: link_rdata[17+LINK_BITS+7:LINK_BITS+8],
                        next: link_rdata[LINK_BITS-1:0]};

  // free list of slots with the epoch of their next use; slots never used
  // come from a counter
  logic                        fl_push, fl_pop, fl_valid;
  logic [SLOT_W+EPOCH_W-1:0]   fl_push_data, fl_head;
  logic [SLOT_W:0]             fresh;

  sa_fifo #(.WIDTH(SLOT_W + EPOCH_W), .DEPTH(SLOT_COUNT)) free_list (
    .clk, .rst_n,
    .push(fl_push), .push_data(fl_push_data),
    .head_valid(fl_valid), .head(fl_head), .pop(fl_pop), .count()
  );

  logic                slot_available;
  logic [SLOT_W-1:0]   slot_next;
  logic [EPOCH_W-1:0]  epoch_next;
  assign slot_available = fresh != (SLOT_W+1)'(HOLD_SLOTS) || fl_valid;
  assign slot_next      = fresh != (SLOT_W+1)'(HOLD_SLOTS) ? fresh[SLOT_W-1:0] : fl_head[SLOT_W+EPOCH_W-1:EPOCH_W];
  assign epoch_next     = fresh != (SLOT_W+1)'(HOLD_SLOTS) ? '0 : fl_head[EPOCH_W-1:0];

  // timeout fifo, one entry per cpu dispatch
  logic                   to_push, to_pop, to_valid;
  logic [EXPIRY_BITS+7:0] to_push_data, to_code;
  logic [$clog2(TIMEOUT_DEPTH):0] to_count;

  sa_fifo #(.WIDTH(EXPIRY_BITS + 8), .DEPTH(TIMEOUT_DEPTH)) timeout_fifo (
    .clk, .rst_n,
    .push(to_push), .push_data(to_push_data),
    .head_valid(to_valid), .head(to_code), .pop(to_pop), .count(to_count)
  );

  // The head is corrected into a register, which keeps the correction off the
  // issue path. A new head is valid the cycle after it appears.
  expiry_t to_flip, to_head;
  logic    to_head_valid, to_head_single, to_head_double, to_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) to_head_valid <= 1'b0;
    else to_head_valid <= to_valid && !to_pop;
  end

  always_ff @(posedge clk) to_head <= to_code[EXPIRY_BITS-1:0] ^ to_flip;

  // The age counts from the end of the dispatch unit, so expiry is never
  // early. The compare is registered, and the cycle after an expiry is issued
  // it still describes the old head, so it is ignored then.
  logic [20:0] age;
  logic        expired, expired_q, expiry_issued;
  assign age     = now - {to_head.time_ + 15'd1, 6'd0};
  assign expired = to_head_valid && !to_head_double && age >= 21'(timeout) && age[20] == 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expired_q     <= 1'b0;
      expiry_issued <= 1'b0;
    end else begin
      expired_q     <= expired;
      expiry_issued <= to_pop;
    end
  end

  logic expire_request;
  assign expire_request = expired_q && !expiry_issued;

  // release requests
  localparam int RQ = 2;
  logic [RQ-1:0][DOMAIN_W+SLOT_W-1:0] rq;
  logic [1:0]                         rq_count;
  logic                               rq_push, rq_pop;
  logic [DOMAIN_W+SLOT_W-1:0]         rq_data;

  // pipeline registers: l_ holds the operation whose memory words arrive, s1_
  // the one in the modify stage, s2_ the one in the write stage
  logic      l_valid;
  op_t       l_op;
  arrival_t  l_arr;
  host_msg_t l_msg;
  logic      l_domain_fwd, l_entry_fwd, l_link_fwd;
  domain_t   l_domain;
  entry_t    l_entry;
  link_t     l_link;

  logic      s1_valid;
  op_t       s1_op;
  arrival_t  s1_arr;
  host_msg_t s1_msg;
  domain_t   s1_domain;
  entry_t    s1_entry;
  link_t     s1_link;
  logic [5:0] s1_cells, s1_msg_cells;
  logic [6:0] s1_rows;
  logic signed [9:0] s1_msg_room;
  logic signed [9:0] s1_domain_room, s1_total_room, s1_return_room, s1_cap_room;
  logic signed [11:0] s1_rows_room;
  logic      s1_fwd_domain, s1_fwd_entry, s1_fwd_link, s1_fix_domain, s1_fix_entry;
  logic      s1_at_head, s1_is_tail, s1_domain_fit, s1_matched, s1_live;

  logic      s2_valid;
  logic [DOMAIN_W-1:0] s2_domain_index;
  domain_t   s2_domain;
  logic      s2_entry_we;
  logic [SLOT_W-1:0] s2_entry_index;
  entry_t    s2_entry;
  logic      s2_link_we;
  logic [SLOT_W-1:0] s2_link_index;
  link_t     s2_link;
  logic      s2_free_we;
  logic [SLOT_W+EPOCH_W-1:0] s2_free_data;
  logic      s2_to_push;
  expiry_t   s2_to_data;

  // check bits on write, correction on read
  reorder_secded #(.WIDTH(DOMAIN_BITS)) domain_check (
    .clk, .rst_n,
    .write_data(s2_domain), .write_code(domain_code),
    .read_code(domain_rdata), .flip(domain_flip), .error(domain_error),
    .used(domain_memory), .single(domain_single), .double(domain_double)
  );

  reorder_secded #(.WIDTH(ENTRY_BITS)) entry_check (
    .clk, .rst_n,
    .write_data(stored(s2_entry)), .write_code(entry_code),
    .read_code(entry_rdata), .flip(entry_flip), .error(entry_error),
    .used(entry_memory), .single(entry_single), .double(entry_double)
  );

  reorder_secded #(.WIDTH(LINK_BITS)) link_check (
    .clk, .rst_n,
    .write_data(s2_link.next), .write_code(link_code),
    .read_code(link_rdata[LINK_BITS+7:0]), .flip(link_flip), .error(),
    .used(link_memory), .single(link_single), .double(link_double)
  );

  reorder_secded #(.WIDTH(EXPIRY_BITS)) timeout_check (
    .clk, .rst_n,
    .write_data(s2_to_data), .write_code(to_push_data),
    .read_code(to_code), .flip(to_flip), .error(),
    .used(1'b1), .single(to_head_single), .double(to_head_double)
  );

  // issue: an arrival, a release step, an expiry, a host message
  logic     creators;
  logic     issue_arrival, issue_release, issue_expiry, issue_message, issue;
  op_t      op;

  function automatic logic creates(input op_e kind);
    return kind inside {OP_RETURN, OP_DISCARD, OP_TIMEOUT, OP_RELEASE};
  endfunction

  // A release step requested by an operation still in the pipeline is not in
  // the queue yet, so host messages and expiries also wait for that operation.
  assign creators = rq_count == 0 && !(s1_valid && creates(s1_op.kind)) &&
                    !(l_valid && creates(l_op.kind));

  assign issue_arrival = !sweeping && arr_valid;
  assign issue_release = !sweeping && !issue_arrival && rq_count != 0;
  assign issue_expiry  = !sweeping && !issue_arrival && !issue_release && expire_request &&
                         creators;
  assign issue_message = !sweeping && !issue_arrival && !issue_release && !issue_expiry &&
                         msg_valid && creators;
  assign issue         = issue_arrival || issue_release || issue_expiry || issue_message;

  assign arr_ready = issue_arrival;
  assign msg_ready = issue_message;
  assign to_pop    = issue_expiry || to_drop;
  assign rq_pop    = issue_release;

  // a timeout entry that cannot be corrected is dropped without an operation
  assign to_drop = to_head_valid && to_head_double && !issue_expiry;

  always_comb begin
    op = '0;
    if (issue_arrival) begin
      op.kind   = arr.path == PATH_BYPASS ? OP_BYPASS : arr.path == PATH_CPU ? OP_CPU : OP_DROP;
      op.domain = arr.domain;
      op.seq    = arr.seq;
    end else if (issue_release) begin
      op.kind   = OP_RELEASE;
      {op.domain, op.slot} = rq[0];
    end else if (issue_expiry) begin
      op.kind   = OP_TIMEOUT;
      op.domain = to_head.domain;
      op.slot   = to_head.slot;
      op.epoch  = to_head.epoch;
      op.time_  = to_head.time_;
    end else begin
      op.kind   = msg.discard ? OP_DISCARD : OP_RETURN;
      op.domain = msg.tag.domain;
      op.slot   = msg.tag.slot;
      op.epoch  = msg.tag.epoch;
      op.seq    = msg.tag.seq;
    end
  end

  // stage 1: read, or take what the write stage writes to the same address
  logic reads_slot;
  assign reads_slot = !issue_arrival;

  // the address compares are made for each source and then selected, which
  // keeps them off the issue decision
  logic s1_domain_hit, s1_entry_hit, s1_link_hit;
  logic [3:0] domain_hits, entry_hits, link_hits;
  logic [3:0][DOMAIN_W-1:0] source_domain;
  logic [3:0][SLOT_W-1:0]   source_slot;

  assign source_domain = {msg.tag.domain, to_head.domain, rq[0][DOMAIN_W+SLOT_W-1:SLOT_W],
                          arr.domain};
  assign source_slot   = {msg.tag.slot, to_head.slot, rq[0][SLOT_W-1:0], SLOT_W'(0)};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      domain_hits[i] = s2_valid && s2_domain_index == source_domain[i];
      entry_hits[i]  = s2_valid && s2_entry_we && s2_entry_index == source_slot[i];
      link_hits[i]   = s2_valid && s2_link_we && s2_link_index == source_slot[i];
    end
  end

  assign s1_domain_hit = issue_arrival ? domain_hits[0] : issue_release ? domain_hits[1] :
                         issue_expiry ? domain_hits[2] : domain_hits[3];
  assign s1_entry_hit  = issue_release ? entry_hits[1] : issue_expiry ? entry_hits[2] :
                         entry_hits[3];
  assign s1_link_hit   = issue_release ? link_hits[1] : issue_expiry ? link_hits[2] :
                         link_hits[3];

  assign domain_re    = issue && !s1_domain_hit;
  assign domain_raddr = op.domain;
  assign entry_re     = issue && reads_slot && !s1_entry_hit;
  assign entry_raddr  = op.slot;
  assign link_re      = issue && reads_slot && !s1_link_hit;
  assign link_raddr   = op.slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_valid  <= 1'b0;
      l_op     <= '0;
      s1_valid <= 1'b0;
      s1_op    <= '0;
    end else begin
      l_valid  <= issue;
      l_op     <= op;
      s1_valid <= l_valid;
      s1_op    <= l_op;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      l_arr        <= arr;
      l_msg        <= msg;
      l_domain_fwd <= s1_domain_hit;
      l_entry_fwd  <= s1_entry_hit;
      l_link_fwd   <= s1_link_hit;
      l_domain     <= s2_domain;
      l_entry      <= s2_entry;
      l_link       <= s2_link;
    end
  end

  // latch stage: the words read, or what the write stage writes to them in
  // this cycle, and the limits less the frame's cells
  domain_t    l_st, l_st_fixed;
  entry_t     l_en, l_en_fixed;
  link_t      l_ln, l_ln_fixed;
  logic [5:0] l_cells;
  logic [6:0] l_rows;
  logic       l_domain_write, l_entry_write, l_link_write;

  assign l_domain_write = s2_valid && s2_domain_index == l_op.domain;
  assign l_entry_write  = s2_valid && s2_entry_we && s2_entry_index == l_op.slot;
  assign l_link_write   = s2_valid && s2_link_we && s2_link_index == l_op.slot;

  // words that come from the memory rather than a forward
  assign domain_memory = l_valid && !l_domain_fwd && !l_domain_write;
  assign entry_memory  = l_valid && creates(l_op.kind) && !l_entry_fwd && !l_entry_write;
  assign link_memory   = l_valid && creates(l_op.kind) && !l_link_fwd && !l_link_write;

  // The conditions below are computed on the raw words to keep the check off
  // their path. The modify stage gets the corrected words, and a flag where
  // the word read had an error, so that it computes the conditions again. The
  // correction is the last step before the register.
  always_comb begin
    l_st = l_domain_fwd ? l_domain : domain_raw;
    l_en = l_entry_fwd ? l_entry : entry_raw;
    l_ln = l_link_fwd ? l_link : link_raw;
    if (l_domain_write) l_st = s2_domain;
    if (l_entry_write) l_en = s2_entry;
    if (l_link_write) l_ln = s2_link;
    l_st_fixed = l_st ^ (domain_memory ? domain_flip : '0);
    l_en_fixed = l_en ^ (entry_memory ? unpacked(entry_flip) : '0);
    l_ln_fixed = l_ln;
    if (link_memory) l_ln_fixed.next = l_ln.next ^ link_flip;
    l_cells = cells_of(l_arr.length);
    l_rows  = 7'd1 + 7'((l_arr.length + 11'd15) >> 4);
  end

  // the checks classify an error a cycle after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_single <= '0;
      ecc_double <= '0;
    end else begin
      ecc_single <= 3'($countones({domain_single, entry_single, link_single,
                                   issue_expiry && to_head_single}));
      ecc_double <= 3'($countones({domain_double, entry_double, link_double, to_drop}));
    end
  end

  always_ff @(posedge clk) begin
    s1_arr         <= l_arr;
    s1_msg         <= l_msg;
    s1_domain      <= l_st_fixed;
    s1_entry       <= l_en_fixed;
    s1_link        <= l_ln_fixed;
    s1_fix_domain  <= domain_memory && domain_error;
    s1_fix_entry   <= entry_memory && entry_error;
    s1_cells       <= l_cells;
    s1_msg_cells   <= cells_of(l_msg.length);
    s1_msg_room    <= 10'(RETURN_CELLS) - 10'(cells_of(l_msg.length));
    s1_rows        <= l_rows;
    s1_domain_room <= 10'(domain_hold_limit) - 10'(l_cells);
    s1_total_room  <= 10'(total_hold_limit) - 10'(l_cells);
    s1_return_room <= 10'(RETURN_CELLS) - 10'(l_cells);
    s1_cap_room    <= 10'(egress_cap) - 10'(l_cells);
    s1_rows_room   <= 12'(TO_HOST_ROWS) - 12'(l_rows);
  end

  // stage 2: forward, decide, allocate
  domain_t st;
  entry_t  en;
  link_t   ln;

  logic at_head, is_tail, domain_fit, matched, live;

  always_comb begin
    st         = s1_fwd_domain ? s2_domain : s1_domain;
    en         = s1_fwd_entry ? s2_entry : s1_entry;
    ln         = s1_fwd_link ? s2_link : s1_link;
    at_head    = s1_fwd_domain ? s2_domain.list_valid && s2_domain.head == s1_op.slot :
                 s1_fix_domain ? s1_domain.list_valid && s1_domain.head == s1_op.slot :
                                 s1_at_head;
    is_tail    = s1_fwd_domain ? s2_domain.tail == s1_op.slot :
                 s1_fix_domain ? s1_domain.tail == s1_op.slot : s1_is_tail;
    domain_fit = s1_fwd_domain ? $signed({2'b0, s2_domain.held_cells}) <= s1_domain_room :
                 s1_fix_domain ? $signed({2'b0, s1_domain.held_cells}) <= s1_domain_room :
                                 s1_domain_fit;
    matched    = s1_fwd_entry ? s2_entry.kind == K_OUT && s2_entry.epoch == s1_op.epoch &&
                                s2_entry.domain == s1_op.domain && s2_entry.seq == s1_op.seq :
                 s1_fix_entry ? s1_entry.kind == K_OUT && s1_entry.epoch == s1_op.epoch &&
                                s1_entry.domain == s1_op.domain && s1_entry.seq == s1_op.seq :
                                s1_matched;
    live       = s1_fwd_entry ? s2_entry.kind == K_OUT && s2_entry.epoch == s1_op.epoch &&
                                s2_entry.time_ == s1_op.time_ :
                 s1_fix_entry ? s1_entry.kind == K_OUT && s1_entry.epoch == s1_op.epoch &&
                                s1_entry.time_ == s1_op.time_ : s1_live;
  end

  // cells of the frame enqueued in the write stage; read only for a direct
  // frame, whose cells are the arrival's
  logic [5:0] enq_cells;

  // global charges, changed by stage 2 and by egress
  logic [8:0]  total_cells;
  logic [8:0]  return_cells;
  logic [10:0] host_rows;

  // decision
  domain_t   nst;
  logic      n_entry_we, n_link_we, n_free_we, n_to_push, n_pop;
  logic [SLOT_W-1:0] n_entry_index, n_link_index;
  entry_t    n_entry;
  link_t     n_link;
  logic      n_rq_push;
  logic [DOMAIN_W+SLOT_W-1:0] n_rq;
  logic      n_enq, n_free, n_copy, n_answer, n_store, n_outcome, n_fault, n_late;
  desc_t     n_desc;
  logic [1:0] n_desc_port;
  logic [CELL_W-1:0] n_free_head;
  logic [5:0] n_free_cells;
  path_e     n_path;
  logic [3:0] n_reason;
  fault_t    n_fault_rec;
  order_events_t n_events;
  logic signed [10:0] d_total, d_return, d_rows;

  logic [5:0]  a_cells;
  logic [6:0]  a_rows;
  logic [8:0]  port_cells;
  logic        room;
  logic [5:0]  m_cells, e_cells;
  logic signed [7:0] extra;
  logic        do_token, do_append, do_retire;
  entry_t      append_value;

  always_comb begin
    nst           = st;
    n_entry_we    = 1'b0;
    n_entry_index = s1_op.slot;
    n_entry       = en;
    n_link_we     = 1'b0;
    n_link_index  = st.tail;
    n_link        = '{drops: st.tail_drops, next: slot_next};
    n_free_we     = 1'b0;
    n_to_push     = 1'b0;
    n_pop         = 1'b0;
    n_rq_push     = 1'b0;
    n_rq          = {s1_op.domain, ln.next};
    n_enq         = 1'b0;
    n_desc        = '0;
    n_desc_port   = '0;
    n_free        = 1'b0;
    n_free_head   = s1_arr.head;
    n_free_cells  = s1_cells;
    n_copy        = 1'b0;
    n_answer      = 1'b0;
    n_store       = 1'b0;
    n_outcome     = 1'b0;
    n_path        = PATH_DROP;
    n_reason      = 4'd0;
    n_fault       = 1'b0;
    n_late        = 1'b0;
    n_fault_rec   = '0;
    n_events      = '0;
    d_total       = '0;
    d_return      = '0;
    d_rows        = '0;

    a_cells    = s1_cells;
    a_rows     = s1_rows;
    port_cells = queue_cells[s1_arr.port] +
                 ((enq_valid && enq_port == s1_arr.port && enq.kind == DESC_DIRECT) ?
                  9'(enq_cells) : 9'd0);
    m_cells    = s1_msg_cells;
    e_cells    = en.cells;
    extra      = 8'(m_cells) - 8'(e_cells);
    room       = 1'b0;
    do_token   = 1'b0;
    do_append  = 1'b0;
    do_retire  = 1'b0;
    append_value = '0;

    if (s1_valid) begin
      case (s1_op.kind)
        OP_DROP: begin
          do_token = 1'b1;
          n_outcome = 1'b1;
          n_reason  = REASON_RULE;
          n_free    = 1'b1;
          n_events.rule_drop = 1'b1;
        end

        OP_BYPASS: begin
          n_outcome = 1'b1;
          if (!st.list_valid) begin
            if (tx_in_reset[s1_arr.port]) begin
              n_reason = REASON_TX_RESET;
              n_events.in_reset[s1_arr.port] = 1'b1;
            end else if (!tx_link_up[s1_arr.port]) begin
              n_reason = REASON_LINK_DOWN;
              n_events.link_down[s1_arr.port] = 1'b1;
            end else if ($signed({1'b0, port_cells}) > s1_cap_room) begin
              n_reason = REASON_EGRESS_FULL;
              n_events.queue_full[s1_arr.port] = 1'b1;
            end else begin
              n_path      = PATH_BYPASS;
              n_enq       = 1'b1;
              n_desc      = '{kind: DESC_DIRECT, rewrite: s1_arr.rewrite, head: s1_arr.head,
                             length: s1_arr.length};
              n_desc_port = s1_arr.port;
            end
            n_free = n_reason != 4'd0;
            n_events.bypass = 1'b1;
          end else if (slot_available &&
                       domain_fit &&
                       $signed({1'b0, total_cells}) <= s1_total_room) begin
            n_path = PATH_BYPASS;
            n_pop  = 1'b1;
            do_append = 1'b1;
            append_value = '{cells: a_cells, gen: s1_arr.rewrite, port: s1_arr.port, length: s1_arr.length, frame: s1_arr.head,
                     time_: '0, epoch: epoch_next, seq: s1_op.seq, domain: s1_op.domain,
                     kind: K_HELD};
            nst.held_cells = st.held_cells + 8'(a_cells);
            d_total = 11'(a_cells);
            n_events.bypass = 1'b1;
          end else begin
            do_token = 1'b1;
            n_reason = REASON_HOLD_OVERFLOW;
            n_free   = 1'b1;
            n_events.hold_overflow = 1'b1;
          end
        end

        OP_CPU: begin
          n_outcome = 1'b1;
          if (slot_available && $signed({1'b0, return_cells}) <= s1_return_room &&
              $signed({1'b0, host_rows}) <= s1_rows_room &&
              to_count + ($clog2(TIMEOUT_DEPTH)+1)'(s2_to_push) < ($clog2(TIMEOUT_DEPTH)+1)'(TIMEOUT_DEPTH)) begin
            n_path    = PATH_CPU;
            n_pop     = 1'b1;
            do_append = 1'b1;
            append_value = '{cells: a_cells, gen: s1_arr.gen, port: s1_arr.in_port, length: s1_arr.length,
                     frame: s1_arr.head, time_: now[20:6], epoch: epoch_next, seq: s1_op.seq,
                     domain: s1_op.domain, kind: K_OUT};
            d_return  = 11'(a_cells);
            d_rows    = 11'(a_rows);
            n_to_push = 1'b1;
            n_copy    = 1'b1;
            n_events.cpu = 1'b1;
          end else begin
            do_token = 1'b1;
            n_reason = REASON_CPU_QUEUE;
            n_free   = 1'b1;
            n_events.cpu_queue_drop = 1'b1;
          end
        end

        OP_RETURN: begin
          n_answer = 1'b1;
          if (matched) begin
            n_events.returned = 1'b1;
            room = extra <= 0 || return_cells + 9'(extra) <= 9'(RETURN_CELLS);
            if (!room || !s1_msg.has_head) begin
              // no room for the larger frame: the reservation goes and the slot is void
              d_return = -11'(e_cells);
              n_events.return_drop = 1'b1;
              if (at_head) do_retire = 1'b1;
              else begin
                n_entry_we   = 1'b1;
                n_entry.kind = K_VOID;
              end
            end else begin
              n_store  = 1'b1;
              d_return = 11'(extra);
              if (at_head) begin
                n_enq       = 1'b1;
                n_desc      = '{kind: DESC_RETURNED, rewrite: '0, head: 9'(s1_msg.head),
                               length: s1_msg.length};
                n_desc_port = s1_msg.port;
                do_retire = 1'b1;
              end else begin
                n_entry_we     = 1'b1;
                n_entry.kind   = K_RETURNED;
                n_entry.frame  = 9'(s1_msg.head);
                n_entry.length = s1_msg.length;
                n_entry.cells  = m_cells;
                n_entry.port   = s1_msg.port;
              end
            end
          end else begin
            n_events.late = 1'b1;
            n_fault       = 1'b1;
            n_late        = 1'b1;
            if (s1_msg.has_head && $signed({1'b0, return_cells}) <= s1_msg_room) begin
              n_store     = 1'b1;
              d_return    = 11'(m_cells);
              n_enq       = 1'b1;
              n_desc      = '{kind: DESC_RETURNED, rewrite: '0, head: 9'(s1_msg.head),
                             length: s1_msg.length};
              n_desc_port = s1_msg.port;
            end else begin
              n_events.return_drop = 1'b1;
              n_fault_rec.reason   = REASON_RETURN_ROOM;
            end
            n_fault_rec.port   = s1_msg.port;
            n_fault_rec.gen    = s1_msg.tag.generation;
            n_fault_rec.domain = s1_msg.tag.domain;
            n_fault_rec.seq    = s1_msg.tag.seq;
            n_fault_rec.slot   = s1_msg.tag.slot;
            n_fault_rec.length = s1_msg.length;
          end
        end

        OP_DISCARD: begin
          if (matched) begin
            n_events.discarded = 1'b1;
            d_return = -11'(e_cells);
            if (at_head) do_retire = 1'b1;
            else begin
              n_entry_we   = 1'b1;
              n_entry.kind = K_VOID;
            end
          end else begin
            n_events.late         = 1'b1;
            n_events.late_discard = 1'b1;
            n_fault            = 1'b1;
            n_late             = 1'b1;
            n_fault_rec.port   = s1_msg.tag.port;
            n_fault_rec.gen    = s1_msg.tag.generation;
            n_fault_rec.domain = s1_msg.tag.domain;
            n_fault_rec.seq    = s1_msg.tag.seq;
            n_fault_rec.slot   = s1_msg.tag.slot;
          end
        end

        OP_TIMEOUT: begin
          if (live) begin
            n_events.timeout   = 1'b1;
            n_fault            = 1'b1;
            n_fault_rec.port   = en.port;
            n_fault_rec.gen    = en.gen;
            n_fault_rec.domain = en.domain;
            n_fault_rec.seq    = en.seq;
            n_fault_rec.slot   = s1_op.slot;
            n_fault_rec.length = en.length;
            d_return = -11'(e_cells);
            if (at_head) do_retire = 1'b1;
            else begin
              n_entry_we   = 1'b1;
              n_entry.kind = K_VOID;
            end
          end
        end

        OP_RELEASE: begin
          if (at_head && en.kind != K_OUT) begin
            if (en.kind == K_HELD) begin
              nst.held_cells = st.held_cells - 8'(e_cells);
              n_enq       = 1'b1;
              n_desc      = '{kind: DESC_HELD, rewrite: rewrite_t'(en.gen), head: en.frame,
                             length: en.length};
              n_desc_port = en.port;
            end else if (en.kind == K_RETURNED) begin
              n_enq       = 1'b1;
              n_desc      = '{kind: DESC_RETURNED, rewrite: '0, head: en.frame, length: en.length};
              n_desc_port = en.port;
            end
            do_retire = 1'b1;
          end
        end

        default: ;
      endcase
    end

    // a drop token is counted on the tail, or needs nothing on an empty list
    if (do_token && st.list_valid) nst.tail_drops = st.tail_drops + 1'b1;

    // new entry at the free-list head, linked behind the tail
    if (do_append) begin
      n_entry_we    = 1'b1;
      n_entry_index = slot_next;
      n_entry       = append_value;
      if (st.list_valid) n_link_we = 1'b1;
      else begin
        nst.list_valid = 1'b1;
        nst.head       = slot_next;
      end
      nst.tail       = slot_next;
      nst.tail_drops = '0;
    end

    // the head leaves and its slot goes back with the next epoch
    if (do_retire) begin
      if (is_tail) begin
        nst.list_valid = 1'b0;
        nst.tail_drops = '0;
      end else begin
        nst.head  = ln.next;
        n_rq_push = 1'b1;
      end
      n_entry_we    = 1'b1;
      n_entry_index = s1_op.slot;
      n_entry.kind  = K_FREE;
      n_free_we     = 1'b1;
    end
  end

  // Conditions on the latched words are computed here. The modify stage uses
  // them, or the same conditions on the write stage's words when the operation
  // one ahead writes the address, which is known a cycle early.
  logic signed [9:0] l_domain_room;
  logic              l_fwd_entry, l_fwd_link;
  assign l_domain_room = 10'(domain_hold_limit) - 10'(l_cells);
  assign l_fwd_entry   = s1_valid && n_entry_we &&
                         (do_append ? slot_next == l_op.slot : s1_op.slot == l_op.slot);
  assign l_fwd_link    = s1_valid && n_link_we && st.tail == l_op.slot;

  always_ff @(posedge clk) begin
    s1_fwd_domain  <= s1_valid && s1_op.domain == l_op.domain;
    s1_fwd_entry   <= l_fwd_entry;
    s1_fwd_link    <= l_fwd_link;
    s1_at_head     <= l_st.list_valid && l_st.head == l_op.slot;
    s1_is_tail     <= l_st.tail == l_op.slot;
    s1_domain_fit  <= $signed({2'b0, l_st.held_cells}) <= l_domain_room;
    s1_matched     <= l_en.kind == K_OUT && l_en.epoch == l_op.epoch &&
                      l_en.domain == l_op.domain && l_en.seq == l_op.seq;
    s1_live        <= l_en.kind == K_OUT && l_en.epoch == l_op.epoch && l_en.time_ == l_op.time_;
  end

  assign fl_pop  = n_pop && fresh == (SLOT_W+1)'(HOLD_SLOTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) fresh <= '0;
    else if (n_pop && fresh != (SLOT_W+1)'(HOLD_SLOTS)) fresh <= fresh + 1'b1;
  end

  // charges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_cells  <= '0;
      return_cells <= '0;
      host_rows    <= '0;
    end else begin
      total_cells  <= 9'(11'(total_cells) + d_total - (held_read ? 11'(read_cells) : 11'd0));
      return_cells <= 9'(11'(return_cells) + d_return - (returned_read ? 11'(read_cells) : 11'd0));
      host_rows    <= 11'(host_rows + d_rows - (host_sent ? 11'(host_sent_rows) : 11'd0));
    end
  end

  // release requests
  assign rq_push = n_rq_push;
  assign rq_data = n_rq;

  logic [1:0] rq_after_pop;
  assign rq_after_pop = rq_count - 2'(rq_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq       <= '0;
      rq_count <= '0;
    end else begin
      if (rq_pop) for (int i = 0; i < RQ - 1; i++) rq[i] <= rq[i + 1];
      if (rq_push) rq[rq_after_pop[0]] <= rq_data;
      rq_count <= rq_after_pop + 2'(rq_push);
    end
  end

  // stage 3: write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid    <= 1'b0;
      s2_entry_we <= 1'b0;
      s2_link_we  <= 1'b0;
      s2_free_we  <= 1'b0;
      s2_to_push  <= 1'b0;
      enq_valid   <= 1'b0;
      free_valid  <= 1'b0;
      copy_valid  <= 1'b0;
      answer_valid <= 1'b0;
      outcome_valid <= 1'b0;
      fault_valid <= 1'b0;
      events      <= '0;
    end else begin
      s2_valid      <= s1_valid;
      s2_entry_we   <= s1_valid && n_entry_we;
      s2_link_we    <= s1_valid && n_link_we;
      s2_free_we    <= s1_valid && n_free_we;
      s2_to_push    <= s1_valid && n_to_push;
      enq_valid     <= s1_valid && n_enq;
      free_valid    <= s1_valid && n_free;
      copy_valid    <= s1_valid && n_copy;
      answer_valid  <= s1_valid && n_answer;
      outcome_valid <= s1_valid && n_outcome;
      fault_valid   <= s1_valid && n_fault;
      events        <= s1_valid ? n_events : '0;
    end
  end

  always_ff @(posedge clk) begin
    s2_domain_index <= s1_op.domain;
    s2_domain       <= nst;
    s2_entry_index  <= n_entry_index;
    s2_entry        <= n_entry;
    s2_link_index   <= n_link_index;
    s2_link         <= n_link;
    s2_free_data    <= {s1_op.slot, en.epoch + 1'b1};
    s2_to_data      <= '{slot: slot_next, epoch: epoch_next, domain: s1_op.domain, time_: now[20:6]};
    enq             <= n_desc;
    enq_cells       <= s1_cells;
    enq_port        <= n_desc_port;
    free_head       <= n_free_head;
    free_cells      <= n_free_cells;
    copy            <= '{tag: '{zero: '0, no_match: s1_arr.no_match, error: s1_arr.error,
                            port: s1_arr.in_port, generation: s1_arr.gen, seq: s1_op.seq,
                            domain: s1_op.domain, epoch: epoch_next, slot: slot_next},
                         rule: s1_arr.rule, head: s1_arr.head, length: s1_arr.length};
    answer_store    <= n_store;
    outcome         <= '{arrival: s1_arr, path: n_path, reason: n_reason,
                         slot: n_path == PATH_CPU ? slot_next : '0};
    fault           <= '{late: n_late, port: n_fault_rec.port, reason: n_fault_rec.reason,
                         gen: n_fault_rec.gen, domain: n_fault_rec.domain, seq: n_fault_rec.seq,
                         slot: n_fault_rec.slot, length: n_fault_rec.length};
  end

  assign domain_we    = sweeping || s2_valid;
  assign domain_waddr = sweeping ? sweep_index : s2_domain_index;
  assign domain_wdata = sweeping ? '0 : domain_code;
  assign entry_we     = (sweeping && sweep_index < DOMAIN_W'(SLOT_COUNT)) || s2_entry_we;
  assign entry_waddr  = sweeping ? sweep_index[SLOT_W-1:0] : s2_entry_index;
  assign entry_wdata  = sweeping ? '0 : entry_code;
  assign link_we      = s2_link_we;
  assign link_waddr   = s2_link_index;
  assign link_wdata   = {s2_link.drops, link_code};
  assign fl_push      = s2_free_we;
  assign fl_push_data = s2_free_data;
  assign to_push      = s2_to_push;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n && !sweeping) begin
      if (rq_push && !rq_pop && rq_count == 2'(RQ)) $fatal(1, "%m: release queue overflow");
      if (s1_valid && s1_op.kind == OP_RETURN && matched && !s1_msg.has_head)
        $error("%m: matched return without a returned-frame cell");
    end
`endif

endmodule

module reorder_secded #(
  parameter int WIDTH = 46
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH+7:0] write_code,

  input  logic [WIDTH+7:0] read_code,
  output logic [WIDTH-1:0] flip,
  output logic             error,

  // the kind of error in a word that was used, a cycle after the read
  input  logic             used,
  output logic             single,
  output logic             double
);

  // Extended Hamming code with the data bits at the positions that are not
  // powers of two, the seven check bits above them and the overall parity on
  // top. Up to 64 data bits this is the (72,64) code of the lookup tables with
  // the upper data bits left out, and it takes up to 120.
  function automatic logic [WIDTH-1:0][6:0] positions();
    logic [WIDTH-1:0][6:0] position;
    int p = 3;
    for (int j = 0; j < WIDTH; j++) begin
      if ((p & (p - 1)) == 0) p++;
      position[j] = 7'(p);
      p++;
    end
    return position;
  endfunction

  localparam logic [WIDTH-1:0][6:0] POSITION = positions();

  function automatic logic [6:0] hamming(input logic [WIDTH-1:0] data);
    logic [6:0] check = '0;
    for (int i = 0; i < 7; i++)
      for (int j = 0; j < WIDTH; j++)
        check[i] = check[i] ^ (data[j] & POSITION[j][i]);
    return check;
  endfunction

  logic [6:0] write_check;
  assign write_check = hamming(write_data);
  assign write_code  = {^{write_check, write_data}, write_check, write_data};

  // {parity, syndrome}
  logic [7:0] syndrome;
  assign syndrome = {^read_code, read_code[WIDTH +: 7] ^ hamming(read_code[WIDTH-1:0])};

  // The flip leaves out the parity, the deepest term, so a double error can
  // also flip one bit. Such a word is flagged and not corrected anyway.
  always_comb
    for (int j = 0; j < WIDTH; j++) flip[j] = syndrome[6:0] == POSITION[j];

  assign error = syndrome != '0;

  logic [7:0] syndrome_used;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) syndrome_used <= '0;
    else syndrome_used <= used ? syndrome : '0;
  end

  // a syndrome at no stored bit, or an even error count, cannot be corrected
  assign single = syndrome_used[7] && (syndrome_used[6:0] <= POSITION[WIDTH-1] ||
                                       $countones(syndrome_used[6:0]) == 1);
  assign double = syndrome_used != '0 && !single;

endmodule
