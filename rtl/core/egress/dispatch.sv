module dispatch
  import np_pkg::*;
  import dispatch_pkg::*;
#(
  parameter int HOLD_SLOTS   = 1 << SLOT_W,
  parameter int RETURN_CELLS = 256
) (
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

  // registers
  input  logic [19:0]            timeout,
  input  logic [7:0]             domain_hold_limit,
  input  logic [7:0]             total_hold_limit,
  input  logic [7:0]             egress_cap,

  // egress
  input  logic [PORTS-1:0][8:0]  queue_cells,
  input  logic [PORTS-1:0]       tx_link_up,
  input  logic [PORTS-1:0]       tx_in_reset,
  output logic                   enq_valid,
  output desc_t                  enq,
  output logic [1:0]             enq_port,
  input  logic                   held_read,
  input  logic                   returned_read,
  input  logic [5:0]             read_cells,

  // cpu path
  input  logic                   msg_valid,
  output logic                   msg_ready,
  input  host_msg_t              msg,
  output logic                   answer_valid,
  output logic                   answer_store,
  output logic                   copy_valid,
  input  logic                   copy_ready,
  output copy_job_t              copy,
  input  logic                   host_sent,
  input  logic [6:0]             host_sent_rows,

  // chains to free in the frame store
  output logic                   free_valid,
  input  logic                   free_ready,
  output logic [CELL_W-1:0]      free_head,
  output logic [5:0]             free_cells,

  // the frame leaves the in-flight share
  output logic                   retire,
  output logic [5:0]             retire_cells,

  output logic                   outcome_valid,
  output outcome_t               outcome,
  output logic                   fault_valid,
  output fault_t                 fault,
  output order_events_t          events,
  output logic [2:0]             ecc_single,
  output logic [2:0]             ecc_double
);

  // one arrival register in front of the reorder
  logic     arr_valid, arr_ready, arr_offer;
  arrival_t arr;

  assign disp_ready   = !arr_valid || arr_ready;
  assign retire       = disp_valid && disp_ready;
  assign retire_cells = 6'((disp_ctx.length + 11'd63) >> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) arr_valid <= 1'b0;
    else if (disp_ready) arr_valid <= disp_valid;
  end

  always_ff @(posedge clk) begin
    if (disp_valid && disp_ready)
      arr <= '{path: disp_path, port: disp_port, in_port: disp_ctx.port,
               domain: disp_ctx.domain, seq: disp_ctx.seq, head: disp_ctx.head_cell,
               length: disp_ctx.length, rule: disp_rule, gen: disp_gen, error: disp_error,
               no_match: disp_no_match, flags: disp_ctx.flags, engines: disp_engines,
               rewrite: disp_rewrite};
  end

  // An arrival is offered only when the free and copy queues have room for
  // every arrival still in the pipeline, because the reorder's write stage
  // cannot wait. An arrival reaches the queue registers three cycles after it
  // is issued (latch, modify, write), and only a CPU arrival makes a copy.
  localparam int FREE_DEPTH = 8;
  localparam int COPY_DEPTH = 4;

  logic [2:0] issued, issued_cpu;
  logic [3:0] free_count;
  logic [2:0] copy_count;
  logic [3:0] in_flight, cpu_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued     <= '0;
      issued_cpu <= '0;
    end else begin
      issued     <= {issued[1:0], arr_valid && arr_ready};
      issued_cpu <= {issued_cpu[1:0], arr_valid && arr_ready && arr.path == PATH_CPU};
    end
  end

  assign in_flight     = 4'($countones(issued));
  assign cpu_in_flight = 4'($countones(issued_cpu));
  assign arr_offer = arr_valid && free_count + in_flight < 4'(FREE_DEPTH) &&
                     4'(copy_count) + cpu_in_flight < 4'(COPY_DEPTH);

  logic                  r_free_valid;
  logic [CELL_W-1:0]     r_free_head;
  logic [5:0]            r_free_cells;
  logic                  r_copy_valid;
  copy_job_t             r_copy;

  reorder #(.HOLD_SLOTS(HOLD_SLOTS), .RETURN_CELLS(RETURN_CELLS)) order (
    .clk, .rst_n, .ready(),
    .timeout, .domain_hold_limit, .total_hold_limit, .egress_cap,
    .arr_valid(arr_offer), .arr_ready, .arr,
    .msg_valid, .msg_ready, .msg,
    .queue_cells, .tx_link_up, .tx_in_reset,
    .held_read, .returned_read, .read_cells,
    .host_sent, .host_sent_rows,
    .enq_valid, .enq, .enq_port,
    .free_valid(r_free_valid), .free_head(r_free_head), .free_cells(r_free_cells),
    .copy_valid(r_copy_valid), .copy(r_copy),
    .answer_valid, .answer_store,
    .outcome_valid, .outcome, .fault_valid, .fault, .events, .ecc_single, .ecc_double
  );

  // free queue
  logic [FREE_DEPTH-1:0][CELL_W+5:0] free_q;
  logic       free_take;
  logic [3:0] free_left;
  assign free_take = free_valid && free_ready;
  assign free_left = free_count - 4'(free_take);
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_q     <= '0;
      free_count <= '0;
    end else begin
      if (free_take) for (int i = 0; i < FREE_DEPTH - 1; i++) free_q[i] <= free_q[i + 1];
      if (r_free_valid) free_q[free_left[2:0]] <= {r_free_head, r_free_cells};
      free_count <= free_left + 4'(r_free_valid);
    end
  end

  assign free_valid = free_count != 0;
  assign {free_head, free_cells} = free_q[0];

  // copy jobs for the cpu path
  logic [COPY_DEPTH-1:0][$bits(copy_job_t)-1:0] copy_q;
  logic       copy_take;
  logic [2:0] copy_left;
  assign copy_take = copy_valid && copy_ready;
  assign copy_left = copy_count - 3'(copy_take);
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_q     <= '0;
      copy_count <= '0;
    end else begin
      if (copy_take) for (int i = 0; i < COPY_DEPTH - 1; i++) copy_q[i] <= copy_q[i + 1];
      if (r_copy_valid) copy_q[copy_left[1:0]] <= r_copy;
      copy_count <= copy_left + 3'(r_copy_valid);
    end
  end

  assign copy_valid = copy_count != 0;
  assign copy       = copy_q[0];

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n) begin
      if (r_free_valid && !(free_valid && free_ready) && free_count == 4'(FREE_DEPTH))
        $fatal(1, "%m: free queue overflow");
      if (r_copy_valid && !(copy_valid && copy_ready) && copy_count == 3'(COPY_DEPTH))
        $fatal(1, "%m: copy queue overflow");
    end
`endif

endmodule
