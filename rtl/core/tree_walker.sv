module tree_walker
  import np_pkg::*;
  import ecc_secded_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [511:0] req_key,
  input  logic [6:0]   req_tag,

  output logic         res_valid,
  output logic [6:0]   res_tag,
  output logic         res_match,
  output logic [11:0]  res_rule,
  output logic         res_error,

  input  logic         hold,
  output logic         idle,

  // node memory port, lent to table writes and readback while held idle
  output logic         node_enable,
  output logic [10:0]  node_addr,
  input  logic [143:0] node_row,
  input  logic         lend,
  input  logic [10:0]  lend_addr,
  input  logic         tw_we,
  input  logic [10:0]  tw_addr,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [10:0]  wb_addr,
  output logic [143:0] wb_data,
  output logic         wb_lost,

  output logic         ecc_single,
  output logic         ecc_double
);

  typedef struct packed {
    logic [7:0]  check1;
    node_word1_t word1;
    logic [7:0]  check0;
    node_word0_t word0;
  } tree_node_t;

  function automatic logic [31:0] key_slot(logic [511:0] key, logic [3:0] slot);
    return key[32*slot +: 32];
  endfunction

  // a prefix test keeps the leading min(length, 32) bits of the slot, a range
  // test (length 0) keeps them all
  function automatic logic [31:0] prefix_mask(logic [5:0] length);
    if (length[4:0] == 5'd0 || length[5]) return 32'hffff_ffff;
    return ~(32'hffff_ffff >> length[4:0]);
  endfunction

  function automatic logic node_test(logic prefix, logic [31:0] operand, logic [31:0] threshold);
    return prefix ? operand == threshold : operand >= threshold;
  endfunction

  // In the walk loop the equality of a prefix test is the compare and a second
  // one the other way round, threshold + ~operand + 1 with a carry out, so that
  // both end in carry chains and not in a tree of LUTs (5 levels deep). The
  // inverted operand is a kept net, because yosys merges two compares of one
  // pair into a subtraction and a zero test, and an inverter on the threshold
  // side would add a LUT after the EBR.
  function automatic logic loop_test(logic prefix, logic [31:0] operand, logic [31:0] inverse,
                                     logic [31:0] threshold);
    return operand >= threshold && (!prefix || 1'((33'(threshold) + 33'(inverse) + 33'd1) >> 32));
  endfunction

  logic         running;
  logic         pending_valid;
  logic [511:0] pending_key;
  logic [6:0]   pending_tag;
  logic         walk_active;
  logic [511:0] walk_key;
  logic [6:0]   walk_tag;

  tree_node_t   node;
  logic         read_valid;
  logic         read_header;
  logic [3:0]   read_level;
  logic [10:0]  read_row;
  logic [31:0]  value_a;
  logic [31:0]  value_b;
  logic [31:0]  mask_a;
  logic [31:0]  mask_b;
  logic [31:0]  operand_a;
  logic [31:0]  operand_b;
  (* keep *) logic [31:0] inverse_a;
  (* keep *) logic [31:0] inverse_b;
  logic         prefix_a;
  logic         prefix_b;

  logic         check_valid;
  logic [3:0]   check_level;
  logic [10:0]  check_row;
  tree_node_t   check_node;
  logic [7:0]   check_syndrome0;
  logic [7:0]   check_syndrome1;
  logic [31:0]  check_operand_a;
  logic [31:0]  check_operand_b;
  logic         check_prefix_a;
  logic         check_prefix_b;

  logic         replay_valid;
  logic [10:0]  replay_addr;
  logic [3:0]   replay_level;
  logic [31:0]  replay_value_a;
  logic [31:0]  replay_value_b;
  logic [31:0]  replay_mask_a;
  logic [31:0]  replay_mask_b;
  logic         replay_prefix_a;
  logic         replay_prefix_b;

  assign node = node_row;

  // check stage on the registered node
  tree_node_t   corrected;
  logic         check_single;
  logic         check_double;
  logic         check_leaf;
  logic         check_header;
  logic         check_fault;
  logic         finish;
  logic         replay;
  logic         redirect;
  logic [1:0]   replay_outcome;

  assign corrected    = check_node ^ {ecc_flip(check_syndrome1), ecc_flip(check_syndrome0)};
  assign check_double = ecc_is_double(check_syndrome0) || ecc_is_double(check_syndrome1);
  assign check_single = !check_double && (ecc_is_single(check_syndrome0) || ecc_is_single(check_syndrome1));
  assign check_leaf   = corrected.word1.leaf;
  assign check_header = check_level == 4'd0;
  assign check_fault  = check_double || (!check_leaf && check_level == 4'(MAX_DEPTH));
  assign finish       = check_valid && (check_fault || check_leaf);
  assign replay       = check_valid && check_single && !finish;
  assign redirect     = finish || replay;

  assign replay_outcome[0] = node_test(check_prefix_a, check_operand_a, corrected.word0.thr_a);
  assign replay_outcome[1] = node_test(check_prefix_b, check_operand_b, corrected.word0.thr_b);

  // walk loop
  // The loop runs on the raw node and is cancelled one cycle later by the
  // check stage, so ECC stays out of this path. The slot values, prefix masks
  // and kinds of test are registered from the parent, and the mask is applied
  // after the registers, where it is off the paths from the EBR and still
  // ahead of the threshold at the carry chains. The header step ignores the
  // tests because the root is always the first of its four rows.
  logic        start;
  logic        step;
  logic [1:0]  outcome;
  logic [10:0] other_addr;

  assign start     = pending_valid && (!walk_active || finish);
  assign step      = read_valid && !redirect;
  assign operand_a = value_a & mask_a;
  assign operand_b = value_b & mask_b;
  assign inverse_a = ~operand_a;
  assign inverse_b = ~operand_b;
  assign outcome   = {loop_test(prefix_b, operand_b, inverse_b, node.word0.thr_b),
                      loop_test(prefix_a, operand_a, inverse_a, node.word0.thr_a)};

  // table writes and readback use the port only while the walker is held idle
  assign other_addr  = replay_valid ? replay_addr : lend ? lend_addr : 11'd0;
  assign node_addr   = step ? {node.word1.child_base, outcome & {2{!read_header}}} : other_addr;
  assign node_enable = step || replay_valid || start || lend;

  // request side
  assign req_ready = running && !pending_valid && !hold;
  assign idle      = !walk_active && !pending_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      pending_valid <= 1'b0;
      walk_active   <= 1'b0;
    end else begin
      running <= 1'b1;
      if (req_valid && req_ready) pending_valid <= 1'b1;
      else if (start)             pending_valid <= 1'b0;
      walk_active <= start || (walk_active && !finish);
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      pending_key <= req_key;
      pending_tag <= req_tag;
    end
    if (start) begin
      walk_key <= pending_key;
      walk_tag <= pending_tag;
    end
  end

  // read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      read_valid   <= node_enable && !lend;
      replay_valid <= replay;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= node_addr;
    if (step) begin
      read_level  <= read_level + 4'd1;
      read_header <= 1'b0;
    end else if (replay_valid) begin
      read_level  <= replay_level;
      read_header <= 1'b0;
    end else begin
      read_level  <= 4'd0;
      read_header <= 1'b1;
    end

    // the slot values of a replayed step wait a cycle in registers of their
    // own, which keeps their multiplexer off the paths from the EBR
    if (replay_valid) begin
      value_a  <= replay_value_a;
      value_b  <= replay_value_b;
      mask_a   <= replay_mask_a;
      mask_b   <= replay_mask_b;
      prefix_a <= replay_prefix_a;
      prefix_b <= replay_prefix_b;
    end else if (step) begin
      value_a  <= key_slot(walk_key, node.word1.child_slot_a);
      value_b  <= key_slot(walk_key, node.word1.child_slot_b);
      mask_a   <= prefix_mask(node.word1.child_length_a);
      mask_b   <= prefix_mask(node.word1.child_length_b);
      prefix_a <= node.word1.child_length_a != 6'd0;
      prefix_b <= node.word1.child_length_b != 6'd0;
    end

    if (replay) begin
      replay_addr      <= {corrected.word1.child_base, replay_outcome & {2{!check_header}}};
      replay_level     <= check_level + 4'd1;
      replay_value_a   <= key_slot(walk_key, corrected.word1.child_slot_a);
      replay_value_b   <= key_slot(walk_key, corrected.word1.child_slot_b);
      replay_mask_a    <= prefix_mask(corrected.word1.child_length_a);
      replay_mask_b    <= prefix_mask(corrected.word1.child_length_b);
      replay_prefix_a  <= corrected.word1.child_length_a != 6'd0;
      replay_prefix_b  <= corrected.word1.child_length_b != 6'd0;
    end
  end

  // check stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) check_valid <= 1'b0;
    else        check_valid <= read_valid && !redirect;
  end

  always_ff @(posedge clk) begin
    check_level     <= read_level;
    check_row       <= read_row;
    check_node      <= node;
    check_syndrome0 <= ecc_syndrome(node[71:0]);
    check_syndrome1 <= ecc_syndrome(node[143:72]);
    check_operand_a <= operand_a;
    check_operand_b <= operand_b;
    check_prefix_a  <= prefix_a;
    check_prefix_b  <= prefix_b;
  end

  // results
  logic hit;

  assign hit = !check_fault && !check_header && corrected.word1.match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid  <= 1'b0;
      res_tag    <= '0;
      res_match  <= 1'b0;
      res_rule   <= '0;
      res_error  <= 1'b0;
      ecc_single <= 1'b0;
      ecc_double <= 1'b0;
    end else begin
      res_valid  <= finish;
      ecc_single <= check_valid && check_single;
      ecc_double <= check_valid && check_double;
      if (finish) begin
        res_tag   <= walk_tag;
        res_match <= hit;
        res_rule  <= hit ? corrected.word1.rule : 12'd0;
        res_error <= check_fault;
      end
    end
  end

  // write-back of a corrected row
  // A table write to the held row drops the request, because the row has
  // been rewritten and the corrected copy is stale.
  logic wb_request;
  logic wb_overwritten;

  assign wb_request     = check_valid && check_single;
  assign wb_overwritten = tw_we && tw_addr == wb_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_lost  <= 1'b0;
    end else begin
      wb_lost <= wb_request && wb_valid && !wb_ready;
      if (wb_request && (!wb_valid || wb_ready)) wb_valid <= 1'b1;
      else if (wb_ready || wb_overwritten)        wb_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_request && (!wb_valid || wb_ready)) begin
      wb_addr <= check_row;
      wb_data <= corrected;
    end
  end

`ifndef SYNTHESIS
  // table writes are legal only while the walker is idle
  always @(posedge clk) begin
    if (running && tw_we && !idle)
      $error("%m: table write to row %0d while the walker is busy", tw_addr);
  end
`endif

endmodule
