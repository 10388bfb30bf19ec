module dispatch
  import np_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   disp_valid,
  output logic                   disp_ready,
  input  path_e                  disp_path,
  input  logic [1:0]             disp_port,
  input  context_t               disp_ctx,

  input  logic [7:0]             egress_cap,
  input  logic [PORTS-1:0][8:0]  queue_cells,
  input  logic [PORTS-1:0]       tx_link_up,
  input  logic [PORTS-1:0]       tx_in_reset,

  output logic                   enq_valid,
  input  logic                   enq_ready,
  output logic [1:0]             enq_port,
  output logic [CELL_W-1:0]      enq_head,
  output logic [LEN_W-1:0]       enq_length,

  output logic                   free_valid,
  input  logic                   free_ready,
  output logic [CELL_W-1:0]      free_head,
  output logic [5:0]             free_cells,

  output logic                   retire,
  output logic [5:0]             retire_cells,

  // one pulse per packet, by outcome
  output logic                   out_bypass,
  output logic                   out_rule_drop,
  output logic                   out_cpu_dropped,
  output logic [PORTS-1:0]       out_queue_full,
  output logic [PORTS-1:0]       out_link_down,
  output logic [PORTS-1:0]       out_in_reset
);

  logic [5:0] cells;
  logic [8:0] after;
  logic       to_queue, link_ok, room;

  assign cells   = 6'((disp_ctx.length + 11'd63) >> 6);
  assign after   = queue_cells[disp_port] + 9'(cells);
  assign link_ok = tx_link_up[disp_port] && !tx_in_reset[disp_port];
  assign room    = after <= 9'(egress_cap);

  // the CPU path is not built in this release: CPU packets are freed and
  // counted as CPU-queue drops
  assign to_queue = disp_path == PATH_BYPASS && link_ok && room;

  assign disp_ready = to_queue ? enq_ready : free_ready;

  assign enq_valid  = disp_valid && to_queue;
  assign enq_port   = disp_port;
  assign enq_head   = disp_ctx.head_cell;
  assign enq_length = disp_ctx.length;

  assign free_valid = disp_valid && !to_queue;
  assign free_head  = disp_ctx.head_cell;
  assign free_cells = cells;

  logic taken;
  assign taken        = disp_valid && disp_ready;
  assign retire       = taken;
  assign retire_cells = cells;

  always_comb begin
    out_bypass      = taken && to_queue;
    out_rule_drop   = taken && disp_path == PATH_DROP;
    out_cpu_dropped = taken && disp_path == PATH_CPU;
    out_queue_full  = '0;
    out_link_down   = '0;
    out_in_reset    = '0;
    if (taken && disp_path == PATH_BYPASS && !to_queue) begin
      if (tx_in_reset[disp_port]) out_in_reset[disp_port] = 1'b1;
      else if (!tx_link_up[disp_port]) out_link_down[disp_port] = 1'b1;
      else out_queue_full[disp_port] = 1'b1;
    end
  end

endmodule
