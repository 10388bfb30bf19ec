module napier_core
  import np_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        por_n,

  // receive bridges
  input  logic [PORTS-1:0]            rx_avail,
  output logic [PORTS-1:0]            rx_rd,
  input  logic [PORTS-1:0][127:0]     rx_data,
  input  logic [PORTS-1:0]            rx_sop,
  input  logic [PORTS-1:0]            rx_eop,
  input  logic [PORTS-1:0][3:0]       rx_bytes,
  input  logic [PORTS-1:0][10:0]      rx_len,
  input  logic [PORTS-1:0]            rx_in_reset,
  input  logic [PORTS-1:0]            rx_link_up,
  input  logic [PORTS-1:0]            rx_event_valid,
  input  logic [PORTS-1:0][2:0]       rx_event_code,
  input  logic [PORTS-1:0]            rx_clk_alive,

  // receive delay
  output logic [PORTS-1:0][6:0]       rx_delay_target,
  output logic [PORTS-1:0]            rx_delay_write,
  input  logic [PORTS-1:0][6:0]       rx_delay_taps,
  input  logic [PORTS-1:0]            rx_delay_moving,

  // transmit bridges
  output logic [PORTS-1:0]            tx_wr,
  output logic [PORTS-1:0][127:0]     tx_data,
  output logic [PORTS-1:0]            tx_eop,
  output logic [PORTS-1:0][3:0]       tx_bytes,
  input  logic [PORTS-1:0][9:0]       tx_free,
  input  logic [PORTS-1:0]            tx_in_reset,
  input  logic [PORTS-1:0]            tx_link_up,

  // usb bridge
  input  logic                        usb_rx_valid,
  input  logic [7:0]                  usb_rx_data,
  output logic                        usb_rx_ready,
  output logic                        usb_tx_valid,
  output logic [7:0]                  usb_tx_data,
  input  logic                        usb_tx_ready,
  input  logic                        usb_in_reset,

  // board
  input  logic                        pll_locked,
  input  logic [7:0]                  domain_in_reset,
  output logic [7:0]                  domain_reset_req,

  // trace records and readout, to the memory domain
  output logic                        trace_valid,
  output logic [255:0]                trace_data,
  output logic [19:0]                 trace_index,
  input  logic                        trace_ready,
  output logic                        trace_req_valid,
  input  logic                        trace_req_ready,
  output logic [35:0]                 trace_req_data,
  input  logic                        trace_req_in_reset,
  input  logic                        trace_word_valid,
  output logic                        trace_word_ready,
  input  logic [31:0]                 trace_word_data,
  input  logic                        trace_word_in_reset,

  // phy management
  output logic                        mdc,
  output logic                        mdio_out,
  output logic                        mdio_oe,
  input  logic                        mdio_in,

  output logic [3:0]                  status_led
);

  // ingress
  logic              fs_alloc_valid, fs_alloc_ready;
  logic [CELL_W-1:0] fs_alloc_cell;
  logic              fs_we;
  logic [CELL_W+1:0] fs_waddr;
  logic [BEAT_W-1:0] fs_wdata;
  logic              fs_link_we;
  logic [CELL_W-1:0] fs_link_cell, fs_link_next;
  logic              fs_abort;
  logic [CELL_W-1:0] fs_abort_head;
  logic [5:0]        fs_abort_cells;
  logic              ctx_valid, ctx_ready;
  context_t          ctx;
  logic [PORTS-1:0]  rx_frame_taken;
  logic              fs_ready, stats_ready;

  ingress_top ingress (
    .clk, .rst_n,
    .rx_avail(rx_avail & {PORTS{fs_ready && stats_ready}}), .rx_rd, .rx_data, .rx_sop, .rx_eop,
    .rx_bytes, .rx_len, .rx_in_reset, .rx_link_up, .rx_clk_alive,
    .fs_alloc_valid, .fs_alloc_ready, .fs_alloc_cell,
    .fs_we, .fs_waddr, .fs_wdata, .fs_link_we, .fs_link_cell, .fs_link_next,
    .fs_abort, .fs_abort_head, .fs_abort_cells,
    .ctx_valid, .ctx_ready, .ctx,
    .rx_frame_taken
  );

  // lookup and merge
  logic                 disp_valid, disp_ready;
  path_e                disp_path;
  logic [1:0]           disp_port;
  logic [RULE_W-1:0]    disp_rule;
  logic                 disp_error, disp_no_match;
  context_t             disp_ctx;
  logic [GEN_W-1:0]     disp_gen;
  engine_result_t [2:0] disp_engines;
  rewrite_t             disp_rewrite;
  logic                 disp_remark_plain;

  logic                 upd_req, upd_grant, upd_we, upd_bump_gen;
  logic [1:0]           upd_table;
  logic [12:0]          upd_addr;
  logic [71:0]          upd_word;
  logic [GEN_W-1:0]     gen;
  logic                 rb_req, rb_valid;
  logic [1:0]           rb_table;
  logic [12:0]          rb_addr;
  logic [71:0]          rb_word;
  logic                 wb_valid, wb_ready;
  logic [1:0]           wb_table;
  logic [12:0]          wb_addr;
  logic [71:0]          wb_word;

  logic [1:0] count_single_tree, count_single_dest, count_single_action;
  logic [1:0] count_double_tree, count_double_dest, count_double_action;
  logic [2:0] count_single_flow, count_double_flow, count_wb_lost;
  logic       count_no_match, count_error, count_tree_lone;

  lookup_top lookup (
    .clk, .rst_n,
    .ctx_valid, .ctx_ready, .ctx,
    .disp_valid, .disp_ready, .disp_path, .disp_port, .disp_rule, .disp_error,
    .disp_no_match, .disp_ctx, .disp_gen, .disp_engines, .disp_rewrite, .disp_remark_plain,
    .upd_req, .upd_grant, .upd_we, .upd_table, .upd_addr, .upd_word,
    .upd_bump_gen, .gen, .rb_req, .rb_table, .rb_addr, .rb_valid, .rb_word,
    .wb_valid, .wb_ready, .wb_table, .wb_addr, .wb_word,
    .count_single_tree, .count_single_flow, .count_single_dest, .count_single_action,
    .count_double_tree, .count_double_flow, .count_double_dest, .count_double_action,
    .count_no_match, .count_error, .count_wb_lost, .count_tree_lone
  );

  // dispatch and reorder
  logic [7:0]               egress_cap;
  logic [PORTS-1:0][8:0]    queue_cells;
  logic                     enq_valid;
  dispatch_pkg::desc_t      enq;
  logic [1:0]               enq_port;
  logic                     held_read, returned_read;
  logic [5:0]               read_cells;
  logic                     msg_valid, msg_ready, answer_valid, answer_store;
  dispatch_pkg::host_msg_t  msg;
  logic                     copy_valid, copy_ready;
  dispatch_pkg::copy_job_t  copy;
  logic                     host_sent;
  logic [6:0]               host_sent_rows;
  logic                     drop_free_valid, drop_free_ready;
  logic [CELL_W-1:0]        drop_free_head;
  logic [5:0]               drop_free_cells;
  logic                     retire;
  logic [5:0]               retire_cells;
  logic                     outcome_valid, fault_valid;
  dispatch_pkg::outcome_t   outcome;
  dispatch_pkg::fault_t     fault;
  dispatch_pkg::order_events_t order_events;
  logic [2:0]               order_ecc_single, order_ecc_double;
  logic [19:0]              timeout;
  logic [7:0]               domain_hold_limit, total_hold_limit;

  dispatch dispatcher (
    .clk, .rst_n,
    .disp_valid, .disp_ready, .disp_path, .disp_port, .disp_rule, .disp_error, .disp_no_match,
    .disp_ctx, .disp_gen, .disp_engines, .disp_rewrite,
    .timeout, .domain_hold_limit, .total_hold_limit, .egress_cap,
    .queue_cells, .tx_link_up, .tx_in_reset,
    .enq_valid, .enq, .enq_port, .held_read, .returned_read, .read_cells,
    .msg_valid, .msg_ready, .msg, .answer_valid, .answer_store,
    .copy_valid, .copy_ready, .copy, .host_sent, .host_sent_rows,
    .free_valid(drop_free_valid), .free_ready(drop_free_ready),
    .free_head(drop_free_head), .free_cells(drop_free_cells),
    .retire, .retire_cells,
    .outcome_valid, .outcome, .fault_valid, .fault, .events(order_events),
    .ecc_single(order_ecc_single), .ecc_double(order_ecc_double)
  );

  // egress
  logic                     egress_rd_en, egress_link_re, egress_may_read;
  logic [CELL_W+1:0]        egress_rd_addr;
  logic [CELL_W-1:0]        egress_link_raddr;
  logic                     rd_en, link_re;
  logic [CELL_W+1:0]        rd_addr;
  logic [BEAT_W-1:0]        rd_data;
  logic [CELL_W-1:0]        link_raddr, link_rdata;
  logic                     pb_rd_en, pb_link_re, pb_writing;
  logic [10:0]              pb_rd_addr;
  logic [BEAT_W-1:0]        pb_rd_data;
  logic [7:0]               pb_link_raddr, pb_link_rdata, pb_writing_head;
  logic                     pb_free_valid, pb_free_ready;
  logic [7:0]               pb_free_head;
  logic [5:0]               pb_free_cells;
  logic                     sent_free_valid, sent_free_ready;
  logic [CELL_W-1:0]        sent_free_head;
  logic [5:0]               sent_free_cells;
  logic [BEAT_W-1:0]        egress_data;
  logic                     egress_eop;
  logic [3:0]               egress_bytes;
  logic [PORTS-1:0]         sent, flushed, flushed_link;
  logic [LEN_W-1:0]         sent_length;

  egress egress_bus (
    .clk, .rst_n,
    .enq_valid, .enq_port, .enq,
    .queue_cells, .tx_link_up, .held_read, .returned_read, .read_cells,
    .may_read(egress_may_read), .rd_en(egress_rd_en), .rd_addr(egress_rd_addr), .rd_data,
    .link_re(egress_link_re), .link_raddr(egress_link_raddr), .link_rdata,
    .pb_rd_en, .pb_rd_addr, .pb_rd_data, .pb_link_re, .pb_link_raddr, .pb_link_rdata,
    .pb_writing, .pb_writing_head,
    .free_valid(sent_free_valid), .free_ready(sent_free_ready),
    .free_head(sent_free_head), .free_cells(sent_free_cells),
    .pb_free_valid, .pb_free_ready, .pb_free_head, .pb_free_cells,
    .tx_wr, .tx_data(egress_data), .tx_eop(egress_eop),
    .tx_bytes(egress_bytes), .tx_free, .tx_in_reset,
    .sent, .flushed, .flushed_link, .event_length(sent_length)
  );

  for (genvar p = 0; p < PORTS; p++) begin : tx_fanout
    assign tx_data[p]  = egress_data;
    assign tx_eop[p]   = egress_eop;
    assign tx_bytes[p] = egress_bytes;
  end

  // cpu path and packet buffer
  logic              copy_rd_en, copy_link_re;
  logic [CELL_W+1:0] copy_rd_addr;
  logic [CELL_W-1:0] copy_link_raddr;
  logic              copy_free_valid, copy_free_ready;
  logic [CELL_W-1:0] copy_free_head;
  logic [5:0]        copy_free_cells;
  logic              cpu_tx_valid, cpu_tx_ready, cpu_tx_last, cpu_restart;
  logic [7:0]        cpu_tx_data;
  logic              ret_valid, ret_ready, ret_discard, ret_byte_valid, ret_byte_ready, ret_abort;
  logic [63:0]       ret_tag;
  logic [1:0]        ret_port;
  logic [10:0]       ret_length;
  logic [7:0]        ret_byte;

  cpu_path cpu (
    .clk, .rst_n,
    .copy_valid, .copy_ready, .copy,
    .fs_busy(egress_may_read), .fs_rd_en(copy_rd_en), .fs_rd_addr(copy_rd_addr), .fs_rd_data(rd_data),
    .fs_link_re(copy_link_re), .fs_link_raddr(copy_link_raddr), .fs_link_rdata(link_rdata),
    .fs_free_valid(copy_free_valid), .fs_free_ready(copy_free_ready),
    .fs_free_head(copy_free_head), .fs_free_cells(copy_free_cells),
    .host_valid(cpu_tx_valid), .host_ready(cpu_tx_ready), .host_data(cpu_tx_data),
    .host_last(cpu_tx_last), .host_restart(cpu_restart), .host_sent, .host_sent_rows,
    .ret_valid, .ret_ready, .ret_discard, .ret_tag, .ret_port, .ret_length,
    .ret_byte_valid, .ret_byte_ready, .ret_byte, .ret_abort,
    .msg_valid, .msg_ready, .msg, .answer_valid, .answer_store,
    .pb_rd_en, .pb_rd_addr, .pb_rd_data, .pb_link_re, .pb_link_raddr, .pb_link_rdata,
    .pb_writing, .pb_writing_head,
    .pb_free_valid, .pb_free_ready, .pb_free_head, .pb_free_cells
  );

  // frame store reads: egress first, the cpu copy in the cycles it leaves
  assign rd_en      = egress_rd_en || copy_rd_en;
  assign rd_addr    = egress_rd_en ? egress_rd_addr : copy_rd_addr;
  assign link_re    = egress_link_re || copy_link_re;
  assign link_raddr = egress_link_re ? egress_link_raddr : copy_link_raddr;

  // chains to free: egress completions, then dispatch drops, then copied frames
  logic              free_valid, free_ready;
  logic [CELL_W-1:0] free_head;
  logic [5:0]        free_cells;

  assign free_valid      = sent_free_valid || drop_free_valid || copy_free_valid;
  assign free_head       = sent_free_valid ? sent_free_head :
                           drop_free_valid ? drop_free_head : copy_free_head;
  assign free_cells      = sent_free_valid ? sent_free_cells :
                           drop_free_valid ? drop_free_cells : copy_free_cells;
  assign sent_free_ready = free_ready;
  assign drop_free_ready = free_ready && !sent_free_valid;
  assign copy_free_ready = free_ready && !sent_free_valid && !drop_free_valid;

  fstore frame_store (
    .clk, .rst_n,
    .fs_alloc_valid, .fs_alloc_ready, .fs_alloc_cell,
    .fs_we, .fs_waddr, .fs_wdata, .fs_link_we, .fs_link_cell, .fs_link_next,
    .fs_abort, .fs_abort_head, .fs_abort_cells,
    .retire, .retire_cells,
    .rd_en, .rd_addr, .rd_data, .link_re, .link_raddr, .link_rdata,
    .free_valid, .free_ready, .free_head, .free_cells,
    .ready(fs_ready), .free_count()
  );

  // host port
  logic        cnt_rd_req, cnt_rd_valid, stats_clear;
  logic [15:0] cnt_rd_addr;
  logic [35:0] cnt_rd_data;
  logic        msg_discarded, commit_applied, commit_refused, txn_discarded, wb_applied;
  logic [2:0]  events_dropped;
  logic [7:0]  trace_control;
  logic [11:0] trace_rule;
  logic [31:0] trace_post;
  logic [4:0]  trace_ring;
  logic [3:0]  trace_status;
  logic [31:0] trace_write_index;
  logic [2:0]  trace_lost;
  logic        trace_read_valid, trace_read_ready, trace_read_abort;
  logic [31:0] trace_read_first;
  logic [15:0] trace_read_count;
  logic        trace_msg_valid, trace_msg_last, trace_msg_ready;
  logic [7:0]  trace_msg_data;
  logic        mdio_command_valid, mdio_busy, mdio_no_response;
  logic [31:0] mdio_command;
  logic [15:0] mdio_read_data;

  host_port host (
    .clk, .rst_n, .por_n,
    .usb_rx_valid, .usb_rx_ready, .usb_rx_data, .usb_tx_valid, .usb_tx_ready, .usb_tx_data,
    .usb_in_reset,
    .link_up(rx_link_up), .clk_alive(rx_clk_alive), .pll_lock(pll_locked),
    .domain_in_reset, .gen,
    .domain_reset_req, .stats_clear, .timeout, .domain_hold_limit, .total_hold_limit, .egress_cap,
    .trace_control, .trace_rule, .trace_post, .trace_ring, .trace_status,
    .trace_index(trace_write_index),
    .mdio_command_valid, .mdio_command, .mdio_busy, .mdio_no_response, .mdio_read_data,
    .rx_delay_target, .rx_delay_write, .rx_delay_taps, .rx_delay_moving,
    .trace_read_valid, .trace_read_ready, .trace_read_first, .trace_read_count, .trace_read_abort,
    .trace_msg_valid, .trace_msg_data, .trace_msg_last, .trace_msg_ready,
    .cpu_tx_valid, .cpu_tx_ready, .cpu_tx_data, .cpu_tx_last, .cpu_restart,
    .ret_valid, .ret_ready, .ret_discard, .ret_tag, .ret_port, .ret_length,
    .ret_byte_valid, .ret_byte_ready, .ret_byte, .ret_abort,
    .cnt_rd_req, .cnt_rd_addr, .cnt_rd_valid, .cnt_rd_data,
    .msg_discarded, .events_dropped, .commit_applied, .commit_refused, .txn_discarded, .wb_applied,
    .wb_valid, .wb_ready, .wb_table, .wb_addr, .wb_word,
    .upd_req, .upd_grant, .upd_we, .upd_table, .upd_addr, .upd_word,
    .upd_bump_gen, .rb_req, .rb_table, .rb_addr, .rb_valid, .rb_word
  );

  // phy management
  mdio_master management (
    .clk, .rst_n,
    .command_valid(mdio_command_valid), .command(mdio_command), .busy(mdio_busy),
    .no_response(mdio_no_response), .read_data(mdio_read_data),
    .mdc, .mdio_out, .mdio_oe, .mdio_in
  );

  // counters
  localparam int GLOBALS    = 34;
  localparam int PER_PORT   = 15;
  localparam int EGRESS     = GLOBALS + PORTS * PER_PORT;
  localparam int SOURCES    = EGRESS + 2 * PORTS;

  // the reorder and egress can both drop a frame of one port in one cycle, so egress's
  // drops are sources of their own, after every other, on the counters of the reorder's.
  // Two sources of one counter must not be next to each other in the scan, because the
  // second would read the counter in the cycle in which the first writes it.
  function automatic logic [SOURCES-1:0][8:0] counter_index();
    logic [SOURCES-1:0][8:0] index;
    for (int g = 0; g < GLOBALS; g++) index[g] = 9'(g);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < PER_PORT; c++)
        index[GLOBALS + PER_PORT * p + c] = 9'(64 + 32 * p + c);
      index[EGRESS + 2 * p]     = 9'(64 + 32 * p + 11);
      index[EGRESS + 2 * p + 1] = 9'(64 + 32 * p + 12);
    end
    return index;
  endfunction

  function automatic logic [SOURCES-1:0] counter_wide();
    logic [SOURCES-1:0] wide = '0;
    for (int g = 18; g <= 28; g++) wide[g] = 1'b1;
    wide[30] = 1'b1;
    wide[31] = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      wide[GLOBALS + PER_PORT * p + 1] = 1'b1;
      wide[GLOBALS + PER_PORT * p + 9] = 1'b1;
    end
    return wide;
  endfunction

  logic [SOURCES-1:0]       ev_valid;
  logic [SOURCES-1:0][10:0] ev_amount;
  logic [PORTS-1:0]         link_was_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) link_was_up <= '0;
    else link_was_up <= rx_link_up;
  end

  // receive bytes are counted with the good frame event, which follows the
  // frame's last read by one or two cycles, so the length is kept until then
  logic [PORTS-1:0][10:0] frame_length, taken_length;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rx_rd[p] && rx_avail[p] && rx_sop[p]) frame_length[p] <= rx_len[p];
      if (rx_rd[p] && rx_avail[p] && rx_eop[p]) taken_length[p] <= frame_length[p];
    end
  end

  always_comb begin
    ev_valid  = '0;
    ev_amount = '0;

    // global counters, at 0x0020 + index
    // a bypass dropped at the egress queue counts as bypass too, so that packets
    // read equal bypass, CPU and the dispatch drops together
    ev_valid[0]  = order_events.bypass;
    ev_valid[1]  = order_events.cpu;
    ev_valid[2]  = order_events.rule_drop;
    ev_valid[3]  = order_events.cpu_queue_drop;
    ev_valid[4]  = order_events.hold_overflow;
    ev_valid[5]  = order_events.timeout;
    ev_valid[6]  = order_events.late;
    ev_valid[7]  = order_events.returned;
    ev_valid[8]  = order_events.discarded;
    ev_valid[9]  = order_events.return_drop;
    ev_valid[10] = count_no_match;
    ev_valid[11] = count_error;
    ev_valid[12] = commit_applied;
    ev_valid[13] = commit_refused;
    ev_valid[14] = txn_discarded;
    ev_valid[15] = msg_discarded;
    ev_valid[16] = count_single_tree[0];
    ev_valid[17] = count_single_tree[1];
    ev_valid[18] = count_single_flow != 0;
    ev_amount[18] = 11'(count_single_flow);
    ev_valid[19] = count_single_dest != 0;
    ev_amount[19] = 11'(count_single_dest);
    ev_valid[20] = count_single_action != 0;
    ev_amount[20] = 11'(count_single_action);
    ev_valid[21] = count_double_tree != 0;
    ev_amount[21] = 11'(count_double_tree);
    ev_valid[22] = count_double_flow != 0;
    ev_amount[22] = 11'(count_double_flow);
    ev_valid[23] = count_double_dest != 0;
    ev_amount[23] = 11'(count_double_dest);
    ev_valid[24] = count_double_action != 0;
    ev_amount[24] = 11'(count_double_action);
    ev_valid[25] = wb_applied;
    ev_valid[26] = count_wb_lost != 0;
    ev_amount[26] = 11'(count_wb_lost);
    ev_valid[27] = trace_lost != 0;
    ev_amount[27] = 11'(trace_lost);
    ev_valid[28] = rx_frame_taken != 0;
    ev_amount[28] = 11'($countones(rx_frame_taken));
    ev_valid[29] = count_tree_lone;
    ev_valid[30] = order_ecc_single != 0;
    ev_amount[30] = 11'(order_ecc_single);
    ev_valid[31] = order_ecc_double != 0;
    ev_amount[31] = 11'(order_ecc_double);
    ev_valid[32]  = events_dropped != 0;
    ev_amount[32] = 11'(events_dropped);
    ev_valid[33]  = disp_valid && disp_ready && disp_remark_plain;

    // port counters, at 0x0100 + 32 x port + index
    for (int p = 0; p < PORTS; p++) begin
      automatic int b = GLOBALS + PER_PORT * p;
      ev_valid[b + 0]  = rx_event_valid[p] && rx_event_code[p] == 3'd0;
      ev_valid[b + 1]  = rx_event_valid[p] && rx_event_code[p] == 3'd0;
      ev_amount[b + 1] = taken_length[p];
      ev_valid[b + 2]  = rx_event_valid[p] && rx_event_code[p] == 3'd1;
      ev_valid[b + 3]  = rx_event_valid[p] && rx_event_code[p] == 3'd2;
      ev_valid[b + 4]  = rx_event_valid[p] && rx_event_code[p] == 3'd3;
      ev_valid[b + 5]  = rx_event_valid[p] && rx_event_code[p] == 3'd4;
      ev_valid[b + 6]  = rx_event_valid[p] && rx_event_code[p] == 3'd5;
      ev_valid[b + 7]  = rx_event_valid[p] && rx_event_code[p] == 3'd6;
      ev_valid[b + 8]  = sent[p];
      ev_valid[b + 9]  = sent[p];
      ev_amount[b + 9] = sent_length;
      ev_valid[b + 10] = order_events.queue_full[p];
      ev_valid[b + 11] = order_events.link_down[p];
      ev_valid[b + 12] = order_events.in_reset[p];
      ev_valid[b + 13] = link_was_up[p] && !rx_link_up[p];
      ev_valid[b + 14] = rx_event_valid[p] && rx_event_code[p] == 3'd7;
      ev_valid[EGRESS + 2 * p]     = flushed_link[p];
      ev_valid[EGRESS + 2 * p + 1] = flushed[p];
    end
  end

  stats #(.SOURCES(SOURCES), .INDEX(counter_index()), .WIDE(counter_wide())) counters (
    .clk, .rst_n,
    .ev_valid, .ev_amount,
    .rule_valid(disp_valid && disp_ready && !disp_error), .rule_index(disp_rule),
    .rule_length(disp_ctx.length), .clear(stats_clear),
    .rd_req(cnt_rd_req), .rd_addr(cnt_rd_addr), .rd_valid(cnt_rd_valid), .rd_data(cnt_rd_data),
    .ready(stats_ready)
  );

  // trace: every dispatched packet with its outcome, and the reorder's faults
  trace_record_t trace_record;
  context_t      outcome_ctx;

  always_comb begin
    outcome_ctx        = '0;
    outcome_ctx.port   = outcome.arrival.in_port;
    outcome_ctx.domain = outcome.arrival.domain;
    outcome_ctx.seq    = outcome.arrival.seq;
    outcome_ctx.length = outcome.arrival.length;
    outcome_ctx.flags  = outcome.arrival.flags;
  end

  trace_capture trace (
    .clk, .rst_n,
    .trace_control, .trace_rule, .trace_post, .trace_ring, .trace_status,
    .trace_index(trace_write_index),
    .lost(trace_lost),
    .pkt_valid(outcome_valid), .pkt_path(outcome.path), .pkt_drop_reason(outcome.reason),
    .pkt_slot(outcome.slot), .pkt_rule(outcome.arrival.rule), .pkt_gen(outcome.arrival.gen),
    .pkt_ctx(outcome_ctx), .pkt_engines(outcome.arrival.engines),
    .fault_valid, .fault_late(fault.late), .fault_port(fault.port), .fault_path(PATH_CPU),
    .fault_drop_reason(fault.reason), .fault_gen(fault.gen), .fault_domain(fault.domain),
    .fault_seq(fault.seq), .fault_slot(fault.slot), .fault_length(fault.length),
    .ecc_single({count_single_action != 0, count_single_dest != 0, count_single_flow != 0,
                 count_single_tree != 0}),
    .ecc_double({count_double_action != 0, count_double_dest != 0, count_double_flow != 0,
                 count_double_tree != 0}),
    .rec_valid(trace_valid), .rec_data(trace_record), .rec_index(trace_index),
    .rec_ready(trace_ready)
  );

  assign trace_data = trace_record;

  trace_readout readout (
    .clk, .rst_n,
    .read_valid(trace_read_valid), .read_ready(trace_read_ready), .read_first(trace_read_first),
    .read_count(trace_read_count), .read_abort(trace_read_abort),
    .msg_valid(trace_msg_valid), .msg_data(trace_msg_data), .msg_last(trace_msg_last),
    .msg_ready(trace_msg_ready),
    .req_valid(trace_req_valid), .req_ready(trace_req_ready), .req_data(trace_req_data),
    .req_in_reset(trace_req_in_reset),
    .word_valid(trace_word_valid), .word_ready(trace_word_ready), .word_data(trace_word_data),
    .word_in_reset(trace_word_in_reset)
  );

  assign status_led = rx_link_up;

endmodule
