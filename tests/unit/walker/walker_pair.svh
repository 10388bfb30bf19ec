// signals, clock, node memory and both walkers of the walker testbenches
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hold = 1'b0;
  logic         lend = 1'b0;
  logic [10:0]  lend_addr = '0;
  logic         tw_we = 1'b0;
  logic [143:0] tw_data = '0;

  logic         req_valid [2] = '{1'b0, 1'b0};
  logic         req_ready [2];
  logic [511:0] req_key [2] = '{'0, '0};
  logic [6:0]   req_tag [2] = '{'0, '0};
  logic         res_valid [2];
  logic [6:0]   res_tag [2];
  logic         res_match [2];
  logic [11:0]  res_rule [2];
  logic         res_error [2];
  logic         idle [2];
  logic         node_enable [2];
  logic [10:0]  node_addr [2];
  logic [143:0] node_row [2];
  logic         wb_valid [2];
  logic         wb_ready [2] = '{1'b1, 1'b1};
  logic [10:0]  wb_addr [2];
  logic [143:0] wb_data [2];
  logic         wb_lost [2];
  logic         ecc_single [2];
  logic         ecc_double [2];

  always #10 clk = ~clk;

  // one node memory, walker 0 on port A with the table writes, walker 1 on port B
  tw_ram_dp #(.WIDTH(144), .DEPTH(ROWS)) nodes (
    .clk      (clk),
    .a_enable (node_enable[0]),
    .a_we     (tw_we),
    .a_addr   (node_addr[0]),
    .a_wdata  (tw_data),
    .a_rdata  (node_row[0]),
    .b_enable (node_enable[1]),
    .b_addr   (node_addr[1]),
    .b_rdata  (node_row[1])
  );

  for (genvar w = 0; w < 2; w++) begin : walker
    tree_walker dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .req_valid   (req_valid[w]),
      .req_ready   (req_ready[w]),
      .req_key     (req_key[w]),
      .req_tag     (req_tag[w]),
      .res_valid   (res_valid[w]),
      .res_tag     (res_tag[w]),
      .res_match   (res_match[w]),
      .res_rule    (res_rule[w]),
      .res_error   (res_error[w]),
      .hold        (hold),
      .idle        (idle[w]),
      .node_enable (node_enable[w]),
      .node_addr   (node_addr[w]),
      .node_row    (node_row[w]),
      .lend        (lend && w == 0),
      .lend_addr   (lend_addr),
      .tw_we       (tw_we),
      .tw_addr     (lend_addr),
      .wb_valid    (wb_valid[w]),
      .wb_ready    (wb_ready[w]),
      .wb_addr     (wb_addr[w]),
      .wb_data     (wb_data[w]),
      .wb_lost     (wb_lost[w]),
      .ecc_single  (ecc_single[w]),
      .ecc_double  (ecc_double[w])
    );
  end
