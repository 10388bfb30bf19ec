module hold_crossing (
  input  logic       core_clk,
  input  logic       rx_clk,
  input  logic       board_rst_n,
  input  logic       start,
  input  logic       push,
  input  logic [7:0] data,
  output logic       hold,
  output logic       beat,
  output logic       pop_valid,
  output logic [7:0] pop_data
);

  typedef enum logic [1:0] {IDLE, WAIT, MOVE, SETTLE} state_e;

  logic   core_rst_n, rx_rst_n;
  state_e state;
  logic   moving;

  // reset release in each domain
  tw_sync core_release (.clk(core_clk), .rst_n(board_rst_n), .d(1'b1), .q(core_rst_n));
  tw_sync rx_release (.clk(rx_clk), .rst_n(board_rst_n), .d(1'b1), .q(rx_rst_n));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) state <= IDLE;
    else if (start)  state <= state_e'(state + 1'b1);
  end

`ifdef GATED_HOLD
  // the fault: a gate over two state flops
  assign moving = state != IDLE;
`else
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) moving <= 1'b0;
    else             moving <= state_e'(state + start) != IDLE;
  end
`endif

  tw_sync sync_hold (.clk(rx_clk), .rst_n(rx_rst_n), .d(moving), .q(hold));

  // toggle back through the bridge synchronizer, which clears while the core is in reset
  logic toggle;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) toggle <= 1'b0;
    else           toggle <= !toggle;
  end

  mac_sync sync_toggle (.clk(core_clk), .rst_n(1'b1), .clear(!core_rst_n), .d(toggle), .q(beat));

  // gray pointers and flush state of the dual-clock fifo
  tw_async_fifo #(.WIDTH(8), .DEPTH_LOG2(3)) frames (
    .wr_clk(core_clk), .wr_rst_n(core_rst_n), .wr_valid(push), .wr_ready(), .wr_data(data),
    .wr_used(), .wr_in_reset(),
    .rd_clk(rx_clk), .rd_rst_n(rx_rst_n), .rd_valid(pop_valid), .rd_ready(1'b1), .rd_data(pop_data),
    .rd_used(), .rd_in_reset()
  );

endmodule
