module trace_fifo #(
  parameter int WIDTH      = 276,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic             por_n,

  // core side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_in_reset,

  // memory side
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_take,
  input  logic             rd_commit
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] to_gray(logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(logic [PW-1:0] g);
    logic [PW-1:0] b;
    b[PW-1] = g[PW-1];
    for (int i = PW - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // both pointers are cleared only by the power-on reset, which clears them
  // together. A domain reset of either side leaves them alone, so a record
  // pushed before a memory reset is still written after it and no flush is
  // needed.
  logic rd_por_n;

  tw_sync #(.WIDTH(1)) sync_por (
    .clk(rd_clk), .rst_n(por_n), .d(1'b1), .q(rd_por_n)
  );

  logic [PW-1:0] wr_ptr, wr_gray, commit_ptr, commit_gray;
  logic [PW-1:0] commit_gray_seen, wr_gray_seen;

  // write side
  logic rd_running, rd_running_seen, wr_awake;

  tw_sync #(.WIDTH(1)) sync_running (
    .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_running), .q(rd_running_seen)
  );

  tw_sync #(.WIDTH(PW)) sync_commit (
    .clk(wr_clk), .rst_n(por_n), .d(commit_gray), .q(commit_gray_seen)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) wr_awake <= 1'b0;
    else           wr_awake <= 1'b1;
  end

  // the decoded commit pointer and the ready flag are registered to keep the
  // Gray decode out of the push path; a lagging commit pointer only makes
  // the FIFO look fuller
  logic [PW-1:0] commit_seen, wr_level;
  logic          push, ready_q;

  always_ff @(posedge wr_clk or negedge por_n) begin
    if (!por_n) commit_seen <= '0;
    else        commit_seen <= from_gray(commit_gray_seen);
  end

  assign wr_level    = wr_ptr - commit_seen;
  assign wr_in_reset = !(wr_awake && rd_running_seen);
  assign wr_ready    = ready_q;
  assign push        = wr_valid && ready_q;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) ready_q <= 1'b0;
    else           ready_q <= wr_awake && rd_running_seen &&
                              (push ? wr_level < PW'(DEPTH - 1) : wr_level < PW'(DEPTH));
  end

  always_ff @(posedge wr_clk or negedge por_n) begin
    if (!por_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_ptr  <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  // read side
  tw_sync #(.WIDTH(PW)) sync_wr (
    .clk(rd_clk), .rst_n(rd_por_n), .d(wr_gray), .q(wr_gray_seen)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) rd_running <= 1'b0;
    else           rd_running <= 1'b1;
  end

  // records fetched but not yet committed; a memory reset restarts the
  // fetch from the commit pointer in its first cycle out of reset
  logic [2:0]    pending;
  logic [PW-1:0] fetch_ptr, written;
  logic          fetch, out_valid;

  always_ff @(posedge rd_clk or negedge rd_por_n) begin
    if (!rd_por_n) written <= '0;
    else           written <= from_gray(wr_gray_seen);
  end

  assign fetch    = rd_running && written != fetch_ptr && (!out_valid || rd_take) && pending != 3'd7;
  assign rd_valid = out_valid;

  always_ff @(posedge rd_clk) begin
    if (!rd_running) fetch_ptr <= commit_ptr;
    else if (fetch)  fetch_ptr <= fetch_ptr + 1'b1;
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      pending   <= '0;
      out_valid <= 1'b0;
    end else begin
      pending <= pending + 3'(fetch) - 3'(rd_commit);
      if (fetch)        out_valid <= 1'b1;
      else if (rd_take) out_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_por_n) begin
    if (!rd_por_n) begin
      commit_ptr  <= '0;
      commit_gray <= '0;
    end else if (rd_commit) begin
      commit_ptr  <= commit_ptr + 1'b1;
      commit_gray <= to_gray(commit_ptr + 1'b1);
    end
  end

  tw_ram_2c #(.WIDTH(WIDTH), .DEPTH(DEPTH)) records (
    .wclk(wr_clk), .we(push), .waddr(wr_ptr[DEPTH_LOG2-1:0]), .wdata(wr_data),
    .rclk(rd_clk), .re(fetch), .raddr(fetch_ptr[DEPTH_LOG2-1:0]), .rdata(rd_data)
  );

endmodule
