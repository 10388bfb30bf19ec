module dispatch_ooc
  import np_pkg::*;
  import dispatch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   disp_valid,
  output logic                   disp_ready,
  input  path_e                  disp_path,
  input  logic [1:0]             disp_port,
  input  logic [RULE_W-1:0]      disp_rule,
  input  logic                   disp_error,
  input  logic                   disp_no_match,
  input  context_t               disp_ctx,
  input  logic [GEN_W-1:0]       disp_gen,
  input  engine_result_t [2:0]   disp_engines,
  input  rewrite_t               disp_rewrite,
  input  logic [19:0]            timeout,
  input  logic [7:0]             domain_hold_limit,
  input  logic [7:0]             total_hold_limit,
  input  logic [7:0]             egress_cap,
  input  logic [PORTS-1:0]       tx_link_up,
  input  logic [PORTS-1:0]       tx_in_reset,
  input  logic [PORTS-1:0][9:0]  tx_free,

  // frame store writes from ingress
  output logic                   fs_alloc_valid,
  input  logic                   fs_alloc_ready,
  output logic [CELL_W-1:0]      fs_alloc_cell,
  input  logic                   fs_we,
  input  logic [CELL_W+1:0]      fs_waddr,
  input  logic [BEAT_W-1:0]      fs_wdata,
  input  logic                   fs_link_we,
  input  logic [CELL_W-1:0]      fs_link_cell,
  input  logic [CELL_W-1:0]      fs_link_next,
  input  logic                   fs_abort,
  input  logic [CELL_W-1:0]      fs_abort_head,
  input  logic [5:0]             fs_abort_cells,

  // host port side
  output logic                   cpu_tx_valid,
  input  logic                   cpu_tx_ready,
  output logic [7:0]             cpu_tx_data,
  output logic                   cpu_tx_last,
  input  logic                   cpu_restart,
  input  logic                   ret_valid,
  output logic                   ret_ready,
  input  logic                   ret_discard,
  input  cpu_tag_t               ret_tag,
  input  logic [1:0]             ret_port,
  input  logic [LEN_W-1:0]       ret_length,
  input  logic                   ret_byte_valid,
  output logic                   ret_byte_ready,
  input  logic [7:0]             ret_byte,
  input  logic                   ret_abort,

  output logic [PORTS-1:0]       tx_wr,
  output logic [BEAT_W-1:0]      tx_data,
  output logic                   tx_eop,
  output logic [3:0]             tx_bytes,
  output logic [PORTS-1:0]       sent,
  output logic [PORTS-1:0]       flushed,
  output logic [PORTS-1:0]       flushed_link,
  output logic [LEN_W-1:0]       sent_length,
  output logic                   outcome_valid,
  output outcome_t               outcome,
  output logic                   fault_valid,
  output fault_t                 fault,
  output order_events_t          events,
  output logic [2:0]             ecc_single,
  output logic [2:0]             ecc_double
);

  logic [PORTS-1:0][8:0]    queue_cells;
  logic                     enq_valid;
  desc_t                    enq;
  logic [1:0]               enq_port;
  logic                     held_read, returned_read;
  logic [5:0]               read_cells;
  logic                     msg_valid, msg_ready, answer_valid, answer_store;
  host_msg_t                msg;
  logic                     copy_valid, copy_ready;
  copy_job_t                copy;
  logic                     host_sent;
  logic [6:0]               host_sent_rows;
  logic                     drop_free_valid, drop_free_ready;
  logic [CELL_W-1:0]        drop_free_head;
  logic [5:0]               drop_free_cells;
  logic                     retire;
  logic [5:0]               retire_cells;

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
    .outcome_valid, .outcome, .fault_valid, .fault, .events, .ecc_single, .ecc_double
  );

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
    .tx_wr, .tx_data, .tx_eop, .tx_bytes, .tx_free, .tx_in_reset,
    .sent, .flushed, .flushed_link, .event_length(sent_length)
  );

  logic              copy_rd_en, copy_link_re;
  logic [CELL_W+1:0] copy_rd_addr;
  logic [CELL_W-1:0] copy_link_raddr;
  logic              copy_free_valid, copy_free_ready;
  logic [CELL_W-1:0] copy_free_head;
  logic [5:0]        copy_free_cells;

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

  assign rd_en      = egress_rd_en || copy_rd_en;
  assign rd_addr    = egress_rd_en ? egress_rd_addr : copy_rd_addr;
  assign link_re    = egress_link_re || copy_link_re;
  assign link_raddr = egress_link_re ? egress_link_raddr : copy_link_raddr;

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
    .ready(), .free_count()
  );

endmodule
