module lookup_merge
  import np_pkg::*;
  import lookup_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // walker results, each walker in its own request order
  input  logic [1:0]         tree_valid,
  input  logic [1:0]         tree_match,
  input  logic [1:0]         tree_error,
  input  logic [RULE_W-1:0]  tree_rule [2],

  // probe results, in issue order
  input  logic               probe_valid,
  input  engine_result_t     flow_result,
  input  engine_result_t     dest_result,

  // context rows of the head packet
  input  logic [CTX_W:0]     head,
  output logic               ring_want,
  input  logic               ring_grant,
  input  logic               row_valid,
  input  logic [1:0]         row_number,
  input  logic [143:0]       row_data,

  output logic               decided,
  input  logic [GEN_W-1:0]   gen,

  output logic               disp_valid,
  input  logic               disp_ready,
  output path_e              disp_path,
  output logic [1:0]         disp_port,
  output logic [RULE_W-1:0]  disp_rule,
  output logic               disp_error,
  output logic               disp_no_match,
  output context_t           disp_ctx,
  output logic [GEN_W-1:0]   disp_gen,
  output engine_result_t [2:0] disp_engines,
  output rewrite_t           disp_rewrite,
  output logic               disp_remark_plain,

  output logic [1:0]         action_single,
  output logic [1:0]         action_double,
  output logic               no_match_pulse,
  output logic               error_pulse,

  output logic               wb_valid,
  output logic [10:0]        wb_addr,
  output logic [71:0]        wb_word,

  input  logic               host_we,
  input  logic               host_re,
  input  logic [10:0]        host_addr,
  input  logic [71:0]        host_wdata,
  output logic [71:0]        host_rdata
);

  // result fifos
  logic [1:0]           tree_empty;
  engine_result_t       tree_head [2];
  logic                 probe_empty;
  engine_result_t [1:0] probe_head;
  logic                 head_walker;
  logic                 start;

  assign head_walker = head[0];

  for (genvar w = 0; w < 2; w++) begin : walker
    lookup_fifo #(.WIDTH(RULE_W + 2), .DEPTH(INFLIGHT)) tree_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (tree_valid[w]),
      .push_data ({tree_match[w], tree_error[w], tree_rule[w]}),
      .pop       (start && head_walker == w),
      .empty     (tree_empty[w]),
      .head      (tree_head[w])
    );
  end

  lookup_fifo #(.WIDTH(2 * (RULE_W + 2)), .DEPTH(INFLIGHT)) probe_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (probe_valid),
    .push_data ({dest_result, flow_result}),
    .pop       (start),
    .empty     (probe_empty),
    .head      (probe_head)
  );

  // sequencing: grant, four row reads, decision
  typedef enum logic [1:0] {IDLE, RUN, DECIDE} state_e;

  state_e               state;
  logic [2:0]           step;
  engine_result_t [2:0] result;   // tree, flow, destination
  logic                 engine_error;
  logic                 out_free;

  assign ring_want = state == IDLE && !tree_empty[head_walker] && !probe_empty;
  assign start     = ring_grant;
  assign out_free  = !disp_valid || disp_ready;
  assign decided   = state == DECIDE && out_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= '0;
    end else begin
      case (state)
        IDLE:
          if (start) begin
            state <= RUN;
            step  <= '0;
          end
        RUN: begin
          step <= step + 3'd1;
          if (step == 3'd4)
            state <= DECIDE;
        end
        default:
          if (decided)
            state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk)
    if (start)
      result <= {probe_head[1], probe_head[0], tree_head[head_walker]};

  assign engine_error = result[0].error || result[1].error || result[2].error;

  // action reads in tie order: flow, tree, destination
  logic [1:0]        read_engine;
  logic              read_enable;
  logic [RULE_W-1:0] read_rule;

  always_comb begin
    case (step)
      3'd0:    read_engine = 2'd1;
      3'd1:    read_engine = 2'd0;
      default: read_engine = 2'd2;
    endcase
    read_rule   = result[read_engine].rule;
    read_enable = state == RUN && step <= 3'd2 && !engine_error &&
                  result[read_engine].valid && read_rule != '0;
  end

  logic [71:0] action_rdata;

  tw_ram_sdp #(.WIDTH(72), .DEPTH(RULES)) action_ram (
    .clk   (clk),
    .we    (host_we),
    .waddr (host_addr),
    .wdata (host_wdata),
    .re    (read_enable || host_re),
    .raddr (host_re ? host_addr : read_rule[10:0]),
    .rdata (action_rdata)
  );

  logic host_read1;
  always_ff @(posedge clk) begin
    host_read1 <= host_re;
    if (host_read1)
      host_rdata <= action_rdata;
  end

  // raw action word, then correction
  logic        raw_valid;
  logic [1:0]  raw_slot;
  logic [71:0] raw_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) raw_valid <= 1'b0;
    else        raw_valid <= read_enable;
  end

  always_ff @(posedge clk) begin
    raw_slot <= step[1:0];
    if (raw_valid)
      raw_word <= action_rdata;
  end

  logic        raw_pending;
  logic [1:0]  pending_slot;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) raw_pending <= 1'b0;
    else        raw_pending <= raw_valid;
  end
  always_ff @(posedge clk)
    pending_slot <= raw_slot;

  logic [71:0] fixed_word;
  logic [63:0] fixed_data;
  logic        fixed_single, fixed_double;

  ecc_secded_decoder decoder (
    .code         (raw_word),
    .corrected    (fixed_word),
    .data         (fixed_data),
    .single_error (fixed_single),
    .double_error (fixed_double)
  );

  action_word_t action [3];   // flow, tree, destination read slots
  logic [2:0]   action_singles;
  logic [2:0]   action_doubles;
  logic [71:0]  action_fixed [3];

  always_ff @(posedge clk) begin
    if (start) begin
      action_singles <= '0;
      action_doubles <= '0;
    end else if (raw_pending) begin
      action[pending_slot]         <= action_word_t'(fixed_data);
      action_fixed[pending_slot]   <= fixed_word;
      action_singles[pending_slot] <= fixed_single;
      action_doubles[pending_slot] <= fixed_double;
    end
  end

  // context rows
  context_t context_rows;
  always_ff @(posedge clk) begin
    if (row_valid) begin
      case (row_number)
        2'd0:    context_rows[143:0]   <= row_data;
        2'd1:    context_rows[287:144] <= row_data;
        2'd2:    context_rows[431:288] <= row_data;
        default: context_rows[575:432] <= row_data;
      endcase
    end
  end

  // decision: slot order is the tie order
  engine_result_t slot_result [3];
  logic           bad;
  logic           found;
  logic [1:0]     best;

  assign slot_result[0] = result[1];
  assign slot_result[1] = result[0];
  assign slot_result[2] = result[2];

  always_comb begin
    bad   = engine_error;
    found = 1'b0;
    best  = 2'd0;
    for (int s = 0; s < 3; s++) begin
      if (slot_result[s].valid) begin
        if (slot_result[s].rule == '0 || action_doubles[s] || !action[s].valid)
          bad = 1'b1;
        else if (!found || action[s].priority_ > action[best].priority_) begin
          found = 1'b1;
          best  = 2'(s);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid     <= 1'b0;
      disp_path      <= PATH_BYPASS;
      disp_port      <= '0;
      disp_rule      <= '0;
      disp_error     <= 1'b0;
      disp_no_match  <= 1'b0;
      disp_gen       <= '0;
      disp_engines   <= '0;
      disp_rewrite   <= '0;
      disp_remark_plain <= 1'b0;
      no_match_pulse <= 1'b0;
      error_pulse    <= 1'b0;
      action_single  <= '0;
      action_double  <= '0;
      wb_valid       <= 1'b0;
      wb_addr        <= '0;
      wb_word        <= '0;
    end else begin
      no_match_pulse <= 1'b0;
      error_pulse    <= 1'b0;
      action_single  <= '0;
      action_double  <= '0;
      wb_valid       <= 1'b0;
      if (disp_valid && disp_ready)
        disp_valid <= 1'b0;
      if (decided) begin
        disp_valid    <= 1'b1;
        disp_gen      <= gen;
        disp_engines  <= result;
        disp_error    <= bad;
        disp_no_match <= !bad && !found;
        disp_port     <= '0;
        disp_rule     <= '0;
        disp_path     <= PATH_CPU;
        disp_rewrite  <= '0;
        disp_remark_plain <= 1'b0;
        if (!bad && found) begin
          disp_rule <= slot_result[best].rule;
          case (action[best].action)
            ACT_CPU:  disp_path <= PATH_CPU;
            ACT_DROP: disp_path <= PATH_DROP;
            default:  disp_path <= PATH_BYPASS;
          endcase
          if (action[best].action inside {ACT_BYPASS, ACT_REMARK})
            disp_port <= action[best].port;
          if (action[best].action == ACT_REMARK) begin
            disp_rewrite.dscp <= action[best].dscp;
            if (context_rows.flags[PF_IPV4])
              disp_rewrite.kind <= REWRITE_IPV4;
            else if (context_rows.flags[PF_IPV6])
              disp_rewrite.kind <= REWRITE_IPV6;
            else
              disp_remark_plain <= 1'b1;
          end
        end
        no_match_pulse <= !bad && !found;
        error_pulse    <= bad;
        action_single  <= 2'(action_singles[0]) + 2'(action_singles[1]) + 2'(action_singles[2]);
        action_double  <= 2'(action_doubles[0]) + 2'(action_doubles[1]) + 2'(action_doubles[2]);
        for (int s = 2; s >= 0; s--)
          if (action_singles[s]) begin
            wb_valid <= 1'b1;
            wb_addr  <= slot_result[s].rule[10:0];
            wb_word  <= action_fixed[s];
          end
      end
    end
  end

  always_ff @(posedge clk)
    if (decided)
      disp_ctx <= context_rows;

endmodule
