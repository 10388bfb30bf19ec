module lookup_top
  import np_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // context stream
  input  logic                 ctx_valid,
  output logic                 ctx_ready,
  input  context_t             ctx,

  // dispatch stream
  output logic                 disp_valid,
  input  logic                 disp_ready,
  output path_e                disp_path,
  output logic [1:0]           disp_port,
  output logic [RULE_W-1:0]    disp_rule,
  output logic                 disp_error,
  output logic                 disp_no_match,
  output context_t             disp_ctx,
  output logic [GEN_W-1:0]     disp_gen,
  output engine_result_t [2:0] disp_engines,
  output rewrite_t             disp_rewrite,
  output logic                 disp_remark_plain,

  // table write port
  input  logic                 upd_req,
  output logic                 upd_grant,
  input  logic                 upd_we,
  input  logic [1:0]           upd_table,
  input  logic [12:0]          upd_addr,
  input  logic [71:0]          upd_word,
  input  logic                 upd_bump_gen,
  output logic [GEN_W-1:0]     gen,
  input  logic                 rb_req,
  input  logic [1:0]           rb_table,
  input  logic [12:0]          rb_addr,
  output logic                 rb_valid,
  output logic [71:0]          rb_word,

  // ecc write-back requests
  output logic                 wb_valid,
  input  logic                 wb_ready,
  output logic [1:0]           wb_table,
  output logic [12:0]          wb_addr,
  output logic [71:0]          wb_word,

  // counter increments
  output logic [1:0]           count_single_tree,
  output logic [2:0]           count_single_flow,
  output logic [1:0]           count_single_dest,
  output logic [1:0]           count_single_action,
  output logic [1:0]           count_double_tree,
  output logic [2:0]           count_double_flow,
  output logic [1:0]           count_double_dest,
  output logic [1:0]           count_double_action,
  output logic                 count_no_match,
  output logic                 count_error,
  output logic [2:0]           count_wb_lost,
  output logic                 count_tree_lone
);

  // context ring
  logic [CTX_W:0]   write_count, retire_count;
  logic             issue_want, issue_grant, merge_want, merge_grant;
  logic             issue_empty;
  logic [CTX_W:0]   issue_count;
  logic             row_issue, row_merge;
  logic [1:0]       row_number, issue_row_number;
  logic [143:0]     row_data, issue_row_data;
  logic             decided;

  lookup_ring ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .ctx_valid    (ctx_valid),
    .ctx_ready    (ctx_ready),
    .ctx          (ctx),
    .write_count  (write_count),
    .retire_count (retire_count),
    .retire       (decided),
    .issue_want   (issue_want),
    .issue_empty  (issue_empty),
    .issue_count  (issue_count),
    .issue_grant  (issue_grant),
    .merge_want   (merge_want),
    .merge_grant  (merge_grant),
    .row_issue        (row_issue),
    .issue_row_number (issue_row_number),
    .issue_row_data   (issue_row_data),
    .row_merge    (row_merge),
    .row_number   (row_number),
    .row_data     (row_data)
  );

  // issue
  logic               stop, room, granted, issued;
  logic [1:0]         req_valid, req_ready;
  logic [KEY_W-1:0]   req_key;
  logic [CTX_W-1:0]   req_tag;
  logic               flow_enable, dest_enable;
  logic [103:0]       flow_key;
  logic [31:0]        dest_key;

  lookup_issue issue (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_count (write_count),
    .stop        (stop),
    .room        (room),
    .ring_want   (issue_want),
    .ring_empty  (issue_empty),
    .ring_count  (issue_count),
    .ring_grant  (issue_grant),
    .row_valid   (row_issue),
    .row_number  (issue_row_number),
    .row_data    (issue_row_data),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_key     (req_key),
    .req_tag     (req_tag),
    .issued      (issued),
    .flow_enable (flow_enable),
    .dest_enable (dest_enable),
    .flow_key    (flow_key),
    .dest_key    (dest_key)
  );

  // tree walkers on the two ports of one node memory
  logic [1:0]        res_valid, res_match, res_error;
  logic [CTX_W-1:0]  res_tag [2];
  logic [RULE_W-1:0] res_rule [2];
  logic [1:0]        node_enable;
  logic [10:0]       node_addr [2];
  logic [143:0]      node_row [2];
  logic              tree_enable, tree_we;
  logic [10:0]       tree_addr;
  logic [143:0]      tree_wdata;
  logic [1:0]        walker_idle;
  logic [1:0]        walker_wb_valid;
  logic [10:0]       walker_wb_addr [2];
  logic [143:0]      walker_wb_data [2];
  logic [1:0]        walker_single, walker_double, walker_wb_lost;
  logic [2:0]        writeback_lost;

  tw_ram_dp #(.WIDTH(144), .DEPTH(TREE_ROWS)) nodes (
    .clk      (clk),
    .a_enable (node_enable[0]),
    .a_we     (tree_we),
    .a_addr   (node_addr[0]),
    .a_wdata  (tree_wdata),
    .a_rdata  (node_row[0]),
    .b_enable (node_enable[1]),
    .b_addr   (node_addr[1]),
    .b_rdata  (node_row[1])
  );

  for (genvar w = 0; w < 2; w++) begin : walker
    tree_walker tree_walker (
      .clk         (clk),
      .rst_n       (rst_n),
      .req_valid   (req_valid[w]),
      .req_ready   (req_ready[w]),
      .req_key     (req_key),
      .req_tag     (req_tag),
      .res_valid   (res_valid[w]),
      .res_tag     (res_tag[w]),
      .res_match   (res_match[w]),
      .res_rule    (res_rule[w]),
      .res_error   (res_error[w]),
      .hold        (granted),
      .idle        (walker_idle[w]),
      .node_enable (node_enable[w]),
      .node_addr   (node_addr[w]),
      .node_row    (node_row[w]),
      .lend        (tree_enable && w == 0),
      .lend_addr   (tree_addr),
      .tw_we       (tree_we),
      .tw_addr     (tree_addr),
      .wb_valid    (walker_wb_valid[w]),
      .wb_ready    (1'b1),
      .wb_addr     (walker_wb_addr[w]),
      .wb_data     (walker_wb_data[w]),
      .wb_lost     (walker_wb_lost[w]),
      .ecc_single  (walker_single[w]),
      .ecc_double  (walker_double[w])
    );
  end

`ifndef SYNTHESIS
  // the merge pairs results by order alone, so each walker must answer in request order
  logic [CTX_W-1:0] expected_tag [2][$];
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk)
    if (!rst_n)
      for (int w = 0; w < 2; w++) expected_tag[w].delete();
    else
      for (int w = 0; w < 2; w++) begin
        if (req_valid[w] && req_ready[w])
          expected_tag[w].push_back(req_tag);
        if (res_valid[w]) begin
          if (expected_tag[w].size() == 0 || expected_tag[w][0] != res_tag[w])
            $fatal(1, "%m: walker %0d answered tag %0d out of order", w, res_tag[w]);
          void'(expected_tag[w].pop_front());
        end
      end
  // verilator lint_on SYNCASYNCNET
`endif

  // hash probes
  logic            probe_valid, dest_out_valid;
  engine_result_t  flow_result, dest_result;
  logic [2:0]      flow_single, flow_double, dest_single, dest_double;
  logic            flow_wb_valid, dest_wb_valid;
  logic [12:0]     flow_wb_addr, dest_wb_addr;
  logic [71:0]     flow_wb_word, dest_wb_word;
  logic [2:0]      table_we, table_re;
  logic [12:0]     table_addr;
  logic [71:0]     table_wdata;
  logic [71:0]     table_rdata [3];

  lookup_probe #(.WORDS(2), .HALF(FLOW_HALF), .K(9), .KEY(104), .PIECE(26)) flow_probe (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (issued),
    .in_enable  (flow_enable),
    .in_key     (flow_key),
    .out_valid  (probe_valid),
    .out_result (flow_result),
    .out_single (flow_single),
    .out_double (flow_double),
    .wb_valid   (flow_wb_valid),
    .wb_addr    (flow_wb_addr),
    .wb_word    (flow_wb_word),
    .host_we    (table_we[0]),
    .host_re    (table_re[0]),
    .host_addr  (table_addr),
    .host_wdata (table_wdata),
    .host_rdata (table_rdata[0])
  );

  lookup_probe #(.WORDS(1), .HALF(DEST_HALF), .K(10), .KEY(32), .PIECE(16)) dest_probe (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (issued),
    .in_enable  (dest_enable),
    .in_key     (dest_key),
    .out_valid  (dest_out_valid),
    .out_result (dest_result),
    .out_single (dest_single),
    .out_double (dest_double),
    .wb_valid   (dest_wb_valid),
    .wb_addr    (dest_wb_addr),
    .wb_word    (dest_wb_word),
    .host_we    (table_we[1]),
    .host_re    (table_re[1]),
    .host_addr  (table_addr),
    .host_wdata (table_wdata),
    .host_rdata (table_rdata[1])
  );

  // merge and action table
  logic        action_wb_valid;
  logic [10:0] action_wb_addr;
  logic [71:0] action_wb_word;

  lookup_merge merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .tree_valid     (res_valid),
    .tree_match     (res_match),
    .tree_error     (res_error),
    .tree_rule      (res_rule),
    .probe_valid    (probe_valid),
    .flow_result    (flow_result),
    .dest_result    (dest_result),
    .head           (retire_count),
    .ring_want      (merge_want),
    .ring_grant     (merge_grant),
    .row_valid      (row_merge),
    .row_number     (row_number),
    .row_data       (row_data),
    .decided        (decided),
    .gen            (gen),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_path      (disp_path),
    .disp_port      (disp_port),
    .disp_rule      (disp_rule),
    .disp_error     (disp_error),
    .disp_no_match  (disp_no_match),
    .disp_ctx       (disp_ctx),
    .disp_gen       (disp_gen),
    .disp_engines   (disp_engines),
    .disp_rewrite   (disp_rewrite),
    .disp_remark_plain (disp_remark_plain),
    .action_single  (count_single_action),
    .action_double  (count_double_action),
    .no_match_pulse (count_no_match),
    .error_pulse    (count_error),
    .wb_valid       (action_wb_valid),
    .wb_addr        (action_wb_addr),
    .wb_word        (action_wb_word),
    .host_we        (table_we[2]),
    .host_re        (table_re[2]),
    .host_addr      (table_addr[10:0]),
    .host_wdata     (table_wdata),
    .host_rdata     (table_rdata[2])
  );

  // commit window
  lookup_window window (
    .clk          (clk),
    .rst_n        (rst_n),
    .issued       (issued),
    .decided      (decided),
    .offering     (|req_valid),
    .walkers_idle (walker_idle),
    .stop         (stop),
    .room         (room),
    .granted      (granted),
    .upd_req      (upd_req),
    .upd_grant    (upd_grant),
    .upd_we       (upd_we),
    .upd_table    (upd_table),
    .upd_addr     (upd_addr),
    .upd_word     (upd_word),
    .upd_bump_gen (upd_bump_gen),
    .gen          (gen),
    .rb_req       (rb_req),
    .rb_table     (rb_table),
    .rb_addr      (rb_addr),
    .rb_valid     (rb_valid),
    .rb_word      (rb_word),
    .tree_lone    (count_tree_lone),
    .tree_enable  (tree_enable),
    .tree_we      (tree_we),
    .tree_addr    (tree_addr),
    .tree_wdata   (tree_wdata),
    .tree_rdata   (node_row[0]),
    .table_we     (table_we),
    .table_re     (table_re),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table_rdata  (table_rdata)
  );

  // write-back requests
  lookup_writeback writeback (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (granted),
    .walker_valid (walker_wb_valid),
    .walker_row   (walker_wb_addr),
    .walker_data  (walker_wb_data),
    .flow_valid   (flow_wb_valid),
    .flow_addr    (flow_wb_addr),
    .flow_word    (flow_wb_word),
    .dest_valid   (dest_wb_valid),
    .dest_addr    (dest_wb_addr),
    .dest_word    (dest_wb_word),
    .action_valid (action_wb_valid),
    .action_addr  (action_wb_addr),
    .action_word  (action_wb_word),
    .wb_valid     (wb_valid),
    .wb_ready     (wb_ready),
    .wb_table     (wb_table),
    .wb_addr      (wb_addr),
    .wb_word      (wb_word),
    .lost         (writeback_lost)
  );

  // counter increments
  assign count_single_tree = walker_single;
  assign count_double_tree = 2'(walker_double[0]) + 2'(walker_double[1]);
  assign count_wb_lost     = writeback_lost + 3'(walker_wb_lost[0]) + 3'(walker_wb_lost[1]);
  assign count_single_flow = flow_single;
  assign count_double_flow = flow_double;
  assign count_single_dest = dest_single[1:0];
  assign count_double_dest = dest_double[1:0];

endmodule
