module fstore
  import np_pkg::*;
#(
  parameter int INFLIGHT_CELLS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // ingress writes
  output logic                 fs_alloc_valid,
  input  logic                 fs_alloc_ready,
  output logic [CELL_W-1:0]    fs_alloc_cell,
  input  logic                 fs_we,
  input  logic [CELL_W+1:0]    fs_waddr,
  input  logic [BEAT_W-1:0]    fs_wdata,
  input  logic                 fs_link_we,
  input  logic [CELL_W-1:0]    fs_link_cell,
  input  logic [CELL_W-1:0]    fs_link_next,
  input  logic                 fs_abort,
  input  logic [CELL_W-1:0]    fs_abort_head,
  input  logic [5:0]           fs_abort_cells,

  // frames leaving the in-flight share at dispatch
  input  logic                 retire,
  input  logic [5:0]           retire_cells,

  // egress reads
  input  logic                 rd_en,
  input  logic [CELL_W+1:0]    rd_addr,
  output logic [BEAT_W-1:0]    rd_data,
  input  logic                 link_re,
  input  logic [CELL_W-1:0]    link_raddr,
  output logic [CELL_W-1:0]    link_rdata,

  // chains to free
  input  logic                 free_valid,
  output logic                 free_ready,
  input  logic [CELL_W-1:0]    free_head,
  input  logic [5:0]           free_cells,

  output logic                 ready,
  output logic [CELL_W:0]      free_count
);

  localparam int CELLS = 1 << CELL_W;

  // cell data
  tw_ram_sdp #(.WIDTH(BEAT_W), .DEPTH(4 * CELLS)) data_ram (
    .clk, .we(fs_we), .waddr(fs_waddr), .wdata(fs_wdata),
    .re(rd_en), .raddr(rd_addr), .rdata(rd_data)
  );

  // links, one copy for egress and one for the free engine
  logic              chain_re;
  logic [CELL_W-1:0] chain_raddr, chain_rdata;

  tw_ram_sdp #(.WIDTH(CELL_W), .DEPTH(CELLS)) link_egress (
    .clk, .we(fs_link_we), .waddr(fs_link_cell), .wdata(fs_link_next),
    .re(link_re), .raddr(link_raddr), .rdata(link_rdata)
  );

  tw_ram_sdp #(.WIDTH(CELL_W), .DEPTH(CELLS)) link_free (
    .clk, .we(fs_link_we), .waddr(fs_link_cell), .wdata(fs_link_next),
    .re(chain_re), .raddr(chain_raddr), .rdata(chain_rdata)
  );

  // free list
  logic              list_we, list_re;
  logic [CELL_W-1:0] list_waddr, list_wdata, list_raddr, list_rdata;
  logic [CELL_W-1:0] list_head, list_tail;
  logic [CELL_W:0]   list_count;

  tw_ram_sdp #(.WIDTH(CELL_W), .DEPTH(CELLS)) free_list (
    .clk, .we(list_we), .waddr(list_waddr), .wdata(list_wdata),
    .re(list_re), .raddr(list_raddr), .rdata(list_rdata)
  );

  // the list is filled by a sweep after reset, so every cell starts free
  logic              sweeping;
  logic [CELL_W:0]   sweep_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping    <= 1'b1;
      sweep_index <= '0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 1'b1;
      if (sweep_index == (CELL_W+1)'(CELLS - 1)) sweeping <= 1'b0;
    end
  end

  // abort requests wait for the free engine in a queue of four, one per
  // receive port, because a second abort can arrive during a long walk
  localparam int ABORTS = 4;

  logic              abort_pending;
  logic [CELL_W-1:0] abort_head;
  logic [5:0]        abort_cells;
  logic [CELL_W-1:0] abort_head_q  [ABORTS];
  logic [5:0]        abort_cells_q [ABORTS];
  logic [2:0]        abort_count;

  // free engine walks one chain a cell a cycle
  logic              walking;
  logic [CELL_W-1:0] walk_cell;
  logic [5:0]        walk_left;
  logic              walk_first;
  logic              take_abort, take_free;
  logic              push_cell;

  assign take_abort = !sweeping && !walking && abort_pending;
  assign take_free  = !sweeping && !walking && !abort_pending && free_valid;
  assign free_ready = take_free;

  logic abort_push;
  assign abort_push    = fs_abort && fs_abort_cells != 0;
  assign abort_pending = abort_count != 0;
  assign abort_head    = abort_head_q[0];
  assign abort_cells   = abort_cells_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_count <= '0;
      for (int i = 0; i < ABORTS; i++) begin
        abort_head_q[i]  <= '0;
        abort_cells_q[i] <= '0;
      end
    end else begin
      if (take_abort)
        for (int i = 0; i < ABORTS - 1; i++) begin
          abort_head_q[i]  <= abort_head_q[i + 1];
          abort_cells_q[i] <= abort_cells_q[i + 1];
        end
      if (abort_push) begin
        abort_head_q[2'(abort_count - 3'(take_abort))]  <= fs_abort_head;
        abort_cells_q[2'(abort_count - 3'(take_abort))] <= fs_abort_cells;
      end
      abort_count <= abort_count + 3'(abort_push) - 3'(take_abort);
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst_n && abort_push && !take_abort && abort_count == 3'(ABORTS))
      $error("%m: abort queue overflow, cells lost");
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking    <= 1'b0;
      walk_cell  <= '0;
      walk_left  <= '0;
      walk_first <= 1'b0;
    end else if (take_abort || take_free) begin
      walking    <= 1'b1;
      walk_cell  <= take_abort ? abort_head : free_head;
      walk_left  <= take_abort ? abort_cells : free_cells;
      walk_first <= 1'b1;
    end else if (walking) begin
      walk_first <= 1'b0;
      walk_cell  <= chain_rdata;
      walk_left  <= walk_left - 1'b1;
      if (walk_left == 1) walking <= 1'b0;
    end
  end

  // the link of the cell being pushed is read in the same cycle
  assign push_cell   = walking;
  assign chain_re    = walking;
  assign chain_raddr = walk_first ? walk_cell : chain_rdata;

  logic [CELL_W-1:0] push_value;
  assign push_value = walk_first ? walk_cell : chain_rdata;

  logic [6:0] inflight;
  logic       inflight_ok;

  // one-entry output register in front of the list
  logic              out_valid;
  logic              fetch_pending;
  logic              pop;

  assign pop = out_valid && fs_alloc_ready && inflight_ok;

  logic [CELL_W:0] available;
  assign available = list_count - (fetch_pending ? (CELL_W+1)'(1) : '0);

  logic fetch;
  assign fetch = !sweeping && available != 0 && !fetch_pending && (!out_valid || pop);

  assign list_we    = sweeping || push_cell;
  assign list_waddr = sweeping ? sweep_index[CELL_W-1:0] : list_tail;
  assign list_wdata = sweeping ? sweep_index[CELL_W-1:0] : push_value;
  assign list_re    = fetch;
  assign list_raddr = list_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_head     <= '0;
      list_tail     <= '0;
      list_count    <= '0;
      fetch_pending <= 1'b0;
      out_valid     <= 1'b0;
      fs_alloc_cell <= '0;
    end else begin
      if (list_we) list_tail <= list_tail + 1'b1;
      if (fetch) list_head <= list_head + 1'b1;
      list_count <= list_count + (list_we ? (CELL_W+1)'(1) : '0) - (fetch ? (CELL_W+1)'(1) : '0);

      fetch_pending <= fetch;
      if (fetch_pending) begin
        out_valid     <= 1'b1;
        fs_alloc_cell <= list_rdata;
      end else if (pop) begin
        out_valid <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // the free list is a ring, so its tail must stay count entries past its head
  always_ff @(posedge clk)
    if (rst_n && !sweeping && list_tail != CELL_W'(list_head + list_count[CELL_W-1:0]))
      $fatal(1, "%m: free list tail %0d, head %0d, count %0d", list_tail, list_head, list_count);
`endif

  // in-flight share

  assign inflight_ok = inflight < 7'(INFLIGHT_CELLS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) inflight <= '0;
    else inflight <= inflight + (pop ? 7'd1 : 7'd0)
                              - (retire ? 7'(retire_cells) : 7'd0)
                              - (fs_abort ? 7'(fs_abort_cells) : 7'd0);
  end

  assign fs_alloc_valid = out_valid && inflight_ok;
  assign ready          = !sweeping;
  assign free_count     = list_count + (out_valid ? (CELL_W+1)'(1) : '0);

endmodule
