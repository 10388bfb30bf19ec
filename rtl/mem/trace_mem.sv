module trace_mem (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_por_n,
  input  logic         mem_clk,
  input  logic         mem_rst_n,

  // records from the core
  input  logic         trace_valid,
  output logic         trace_ready,
  input  logic [255:0] trace_data,
  input  logic [19:0]  trace_index,

  // readout requests and record words, core side
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [35:0]  req_data,
  output logic         req_in_reset,
  output logic         word_valid,
  input  logic         word_ready,
  output logic [31:0]  word_data,
  output logic         word_in_reset,

  // to sdram_phy
  output logic         sdram_cke,
  output logic         sdram_cs_n,
  output logic         sdram_ras_n,
  output logic         sdram_cas_n,
  output logic         sdram_we_n,
  output logic [1:0]   sdram_ba,
  output logic [12:0]  sdram_a,
  output logic [3:0]   sdram_dqm,
  output logic [31:0]  sdram_dq_out,
  output logic         sdram_dq_oe,
  input  logic [31:0]  sdram_dq_in,
  output logic         sdram_ready
);

  // record crossing
  logic         rec_valid, rec_take, rec_commit;
  logic [275:0] rec_data;

  trace_fifo #(.WIDTH(276), .DEPTH_LOG2(9)) records (
    .por_n(core_por_n),
    .wr_clk(core_clk), .wr_rst_n(core_rst_n), .wr_valid(trace_valid), .wr_ready(trace_ready),
    .wr_data({trace_index, trace_data}), .wr_in_reset(),
    .rd_clk(mem_clk), .rd_rst_n(mem_rst_n), .rd_valid(rec_valid), .rd_data(rec_data),
    .rd_take(rec_take), .rd_commit(rec_commit)
  );

  // readout requests
  logic        mem_req_valid, mem_req_ready;
  logic [35:0] mem_req_data;

  tw_async_fifo #(.WIDTH(36), .DEPTH_LOG2(2)) requests (
    .wr_clk(core_clk), .wr_rst_n(core_rst_n), .wr_valid(req_valid), .wr_ready(req_ready),
    .wr_data(req_data), .wr_used(), .wr_in_reset(req_in_reset),
    .rd_clk(mem_clk), .rd_rst_n(mem_rst_n), .rd_valid(mem_req_valid), .rd_ready(mem_req_ready),
    .rd_data(mem_req_data), .rd_used(), .rd_in_reset()
  );

  // record words back to the core
  logic        mem_word_valid, mem_word_in_reset;
  logic [31:0] mem_word_data;
  logic [5:0]  mem_word_used;

  tw_async_fifo #(.WIDTH(32), .DEPTH_LOG2(5)) words (
    .wr_clk(mem_clk), .wr_rst_n(mem_rst_n), .wr_valid(mem_word_valid), .wr_ready(),
    .wr_data(mem_word_data), .wr_used(mem_word_used), .wr_in_reset(mem_word_in_reset),
    .rd_clk(core_clk), .rd_rst_n(core_rst_n), .rd_valid(word_valid), .rd_ready(word_ready),
    .rd_data(word_data), .rd_used(), .rd_in_reset(word_in_reset)
  );

  logic mem_por_n;

  tw_sync #(.WIDTH(1)) sync_por (
    .clk(mem_clk), .rst_n(core_por_n), .d(1'b1), .q(mem_por_n)
  );

  sdram_ctrl controller (
    .clk(mem_clk), .rst_n(mem_rst_n), .por_n(mem_por_n), .ready(sdram_ready),
    .rec_valid, .rec_data, .rec_take, .rec_commit,
    .req_valid(mem_req_valid), .req_ready(mem_req_ready), .req_data(mem_req_data),
    .word_valid(mem_word_valid), .word_data(mem_word_data), .word_used(mem_word_used),
    .word_in_reset(mem_word_in_reset),
    .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq_out(sdram_dq_out), .dq_oe(sdram_dq_oe), .dq_in(sdram_dq_in)
  );

endmodule
