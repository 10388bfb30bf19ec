module walker_ooc (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       req_valid,
  output logic [1:0]       req_ready,
  input  logic [1:0][511:0] req_key,
  input  logic [1:0][6:0]  req_tag,

  output logic [1:0]       res_valid,
  output logic [1:0][6:0]  res_tag,
  output logic [1:0]       res_match,
  output logic [1:0][11:0] res_rule,
  output logic [1:0]       res_error,

  input  logic             hold,
  output logic [1:0]       idle,

  // table writes and readback on port A
  input  logic             tree_enable,
  input  logic             tree_we,
  input  logic [10:0]      tree_addr,
  input  logic [143:0]     tree_wdata,
  output logic [143:0]     tree_rdata,

  output logic [1:0]       wb_valid,
  input  logic [1:0]       wb_ready,
  output logic [1:0][10:0] wb_addr,
  output logic [1:0][143:0] wb_data,
  output logic [1:0]       wb_lost,
  output logic [1:0]       ecc_single,
  output logic [1:0]       ecc_double
);

  logic [1:0]        node_enable;
  logic [1:0][10:0]  node_addr;
  logic [1:0][143:0] node_row;

  tw_ram_dp #(.WIDTH(144), .DEPTH(2048)) nodes (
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

  assign tree_rdata = node_row[0];

  for (genvar w = 0; w < 2; w++) begin : walker
    tree_walker tree_walker (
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
      .lend        (tree_enable && w == 0),
      .lend_addr   (tree_addr),
      .tw_we       (tree_we),
      .tw_addr     (tree_addr),
      .wb_valid    (wb_valid[w]),
      .wb_ready    (wb_ready[w]),
      .wb_addr     (wb_addr[w]),
      .wb_data     (wb_data[w]),
      .wb_lost     (wb_lost[w]),
      .ecc_single  (ecc_single[w]),
      .ecc_double  (ecc_double[w])
    );
  end

endmodule
