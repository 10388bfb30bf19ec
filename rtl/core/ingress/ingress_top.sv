module ingress_top
  import np_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [PORTS-1:0]             rx_avail,
  output logic [PORTS-1:0]             rx_rd,
  input  logic [PORTS-1:0][BEAT_W-1:0] rx_data,
  input  logic [PORTS-1:0]             rx_sop,
  input  logic [PORTS-1:0]             rx_eop,
  input  logic [PORTS-1:0][3:0]        rx_bytes,
  input  logic [PORTS-1:0][LEN_W-1:0]  rx_len,
  input  logic [PORTS-1:0]             rx_in_reset,
  input  logic [PORTS-1:0]             rx_link_up,
  input  logic [PORTS-1:0]             rx_clk_alive,

  input  logic                         fs_alloc_valid,
  output logic                         fs_alloc_ready,
  input  logic [CELL_W-1:0]            fs_alloc_cell,
  output logic                         fs_we,
  output logic [CELL_W+1:0]            fs_waddr,
  output logic [BEAT_W-1:0]            fs_wdata,
  output logic                         fs_link_we,
  output logic [CELL_W-1:0]            fs_link_cell,
  output logic [CELL_W-1:0]            fs_link_next,
  output logic                         fs_abort,
  output logic [CELL_W-1:0]            fs_abort_head,
  output logic [5:0]                   fs_abort_cells,

  output logic                         ctx_valid,
  input  logic                         ctx_ready,
  output context_t                     ctx,

  output logic [PORTS-1:0]             rx_frame_taken
);

  localparam int CREDITS = 4;

  logic                  ready;
  logic                  credit_ok;
  logic                  frame_start;
  logic                  frame_abort;
  logic                  ctx_taken;

  logic                  beat_valid;
  logic [BEAT_W-1:0]     beat_data;
  logic [6:0]            beat_index;
  logic                  beat_sop;
  logic                  beat_eop;
  logic [1:0]            beat_port;
  logic [LEN_W-1:0]      beat_length;
  logic [CELL_W-1:0]     beat_cell;

  logic                  parsed_valid;
  ingress_pkg::summary_t parsed;
  logic [263:0]          domain_key;
  logic                  domain_valid;
  logic [DOMAIN_W-1:0]   domain;

  // frames from start to context hand-over, bounded by the context queue
  logic [2:0] in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) in_flight <= '0;
    else        in_flight <= in_flight + {2'b0, frame_start} - {2'b0, frame_abort}
                                       - {2'b0, ctx_taken};
  end

  assign credit_ok = in_flight < 3'(CREDITS);

  ingress_rx_arbiter arbiter (
    .clk, .rst_n,
    .enable (ready),
    .credit_ok,
    .rx_avail, .rx_rd, .rx_data, .rx_sop, .rx_eop, .rx_bytes, .rx_len,
    .rx_in_reset, .rx_link_up, .rx_clk_alive,
    .fs_alloc_valid, .fs_alloc_ready, .fs_alloc_cell,
    .fs_we, .fs_waddr, .fs_wdata, .fs_link_we, .fs_link_cell, .fs_link_next, .fs_abort,
    .fs_abort_head, .fs_abort_cells,
    .beat_valid, .beat_data, .beat_index, .beat_sop, .beat_eop, .beat_port,
    .beat_length, .beat_cell,
    .frame_start, .frame_abort,
    .rx_frame_taken
  );

  ingress_parser parser (
    .clk, .rst_n,
    .beat_valid, .beat_data, .beat_index, .beat_sop, .beat_eop, .beat_port,
    .beat_length, .beat_cell,
    .parsed_valid, .parsed, .domain_key
  );

  ingress_domain_hash domain_hash (
    .clk, .rst_n,
    .key_valid (parsed_valid),
    .domain_key,
    .domain_valid,
    .domain
  );

  ingress_tagger tagger (
    .clk, .rst_n,
    .ready,
    .domain_valid, .domain,
    .parsed,
    .ctx_valid, .ctx_ready, .ctx,
    .ctx_taken
  );

endmodule
