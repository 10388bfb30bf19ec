module tw_async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_used,
  output logic                  wr_in_reset,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic [DEPTH_LOG2:0]   rd_used,
  output logic                  rd_in_reset
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  // flush states, Gray ordered as {stop, done}
  typedef enum logic [1:0] {
    RUN   = 2'b00,
    STOP  = 2'b10,
    CLEAR = 2'b11,
    LEAVE = 2'b01
  } flush_e;

  function automatic logic [PW-1:0] to_gray(logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(logic [PW-1:0] g);
    logic [PW-1:0] b;
    b[PW-1] = g[PW-1];
    for (int i = PW - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  function automatic flush_e flush_next(flush_e state, logic [1:0] far);
    logic far_stop, far_done;
    flush_e next;
    far_stop = far[1];
    far_done = far[0];
    next = state;
    case (state)
      RUN:   if (far_stop) next = STOP;
      STOP:  if (far_stop) next = CLEAR;
      CLEAR: if (far_done) next = LEAVE;
      LEAVE: if (!far_stop) next = RUN;
             else if (!far_done) next = STOP;
    endcase
    return next;
  endfunction

  logic [WIDTH-1:0] mem [DEPTH];

  flush_e wr_state, rd_state;
  logic [1:0] wr_sees_rd, rd_sees_wr;

  logic [PW-1:0] wr_ptr, wr_gray, rd_ptr, rd_gray;
  logic [PW-1:0] rd_gray_seen, wr_gray_seen;

  // write side
  tw_sync #(.WIDTH(2)) sync_rd_state (
    .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_state), .q(wr_sees_rd)
  );

  tw_sync #(.WIDTH(PW)) sync_rd_gray (
    .clk(wr_clk), .rst_n(1'b1), .d(rd_gray), .q(rd_gray_seen)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) wr_state <= STOP;
    else           wr_state <= flush_next(wr_state, wr_sees_rd);
  end

  logic wr_clear, wr_push;
  logic [PW-1:0] wr_level;

  assign wr_clear    = (wr_state == STOP && wr_sees_rd[1]) || wr_state == CLEAR || wr_state == LEAVE;
  // the far pointer is decoded a cycle early, which only delays it and so
  // keeps both counts conservative
  logic [PW-1:0] rd_seen_bin;
  always_ff @(posedge wr_clk) rd_seen_bin <= from_gray(rd_gray_seen);
  assign wr_level    = wr_ptr - rd_seen_bin;
  assign wr_in_reset = wr_state != RUN;
  assign wr_ready    = wr_state == RUN && wr_level != PW'(DEPTH);
  assign wr_used     = wr_state == RUN ? wr_level : '0;
  assign wr_push     = wr_valid && wr_ready;

  // pointers stay out of the domain reset and are cleared only once both
  // sides have stopped
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_ptr  <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;
  end

  // read side
  tw_sync #(.WIDTH(2)) sync_wr_state (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_state), .q(rd_sees_wr)
  );

  tw_sync #(.WIDTH(PW)) sync_wr_gray (
    .clk(rd_clk), .rst_n(1'b1), .d(wr_gray), .q(wr_gray_seen)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) rd_state <= STOP;
    else           rd_state <= flush_next(rd_state, rd_sees_wr);
  end

  logic rd_clear, rd_fetch, out_valid;
  logic [PW-1:0] rd_stored;

  assign rd_clear    = (rd_state == STOP && rd_sees_wr[1]) || rd_state == CLEAR || rd_state == LEAVE;
  logic [PW-1:0] wr_seen_bin;
  always_ff @(posedge rd_clk) wr_seen_bin <= from_gray(wr_gray_seen);
  assign rd_stored   = wr_seen_bin - rd_ptr;
  assign rd_fetch    = rd_state == RUN && rd_stored != '0 && (!out_valid || rd_ready);
  assign rd_in_reset = rd_state != RUN;
  assign rd_valid    = out_valid && rd_state == RUN;
  assign rd_used     = rd_state == RUN ? rd_stored + PW'(out_valid) : '0;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else if (rd_fetch) begin
      rd_ptr  <= rd_ptr + 1'b1;
      rd_gray <= to_gray(rd_ptr + 1'b1);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n)              out_valid <= 1'b0;
    else if (rd_state != RUN)   out_valid <= 1'b0;
    else if (rd_fetch)          out_valid <= 1'b1;
    else if (rd_ready)          out_valid <= 1'b0;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_fetch) rd_data <= mem[rd_ptr[DEPTH_LOG2-1:0]];
  end

`ifndef SYNTHESIS
  // pointer agreement
  always @(posedge wr_clk) begin
    if (wr_state == RUN && wr_level > PW'(DEPTH))
      $error("%m: write side sees %0d words in a %0d-word FIFO", wr_level, DEPTH);
  end

  always @(posedge rd_clk) begin
    if (rd_state == RUN && rd_stored > PW'(DEPTH))
      $error("%m: read side sees %0d words in a %0d-word FIFO", rd_stored, DEPTH);
  end
`endif

endmodule
