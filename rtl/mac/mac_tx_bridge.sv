module mac_tx_bridge (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_wr,
  input  logic [127:0] tx_data,
  input  logic         tx_eop,
  input  logic [3:0]   tx_bytes,
  output logic [9:0]   tx_free,
  output logic         tx_in_reset,

  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic         frame_ready,
  input  logic         row_read,
  output logic [63:0]  row_data,
  output logic         row_eop,
  output logic [2:0]   row_last,
  output logic         stop
);

  // flush handshake, core side leads
  logic write_stop, write_clear, write_busy, read_stop, read_clear;

  mac_flush flush (
    .a_clk(core_clk), .a_rst_n(core_rst_n), .a_stop(write_stop), .a_clear(write_clear), .a_busy(write_busy),
    .b_clk(tx_clk), .b_rst_n(tx_rst_n), .b_stop(read_stop), .b_clear(read_clear)
  );

  assign tx_in_reset = write_busy;
  assign stop        = read_stop;

  // memory, 8-bit sideband {1'b0, eop, 3'b0, index of the last byte}
  logic        ram_we;
  logic [8:0]  ram_waddr, ram_raddr;
  logic [71:0] ram_wdata, ram_rdata;

  tw_ram_2c #(.WIDTH(72), .DEPTH(512), .OUTREG(1'b1)) ram (
    .wclk(core_clk), .we(ram_we), .waddr(ram_waddr), .wdata(ram_wdata),
    .rclk(tx_clk), .re(row_read), .raddr(ram_raddr), .rdata(ram_rdata)
  );

  // read pointer seen by the core
  logic [9:0] read_gray, read_gray_core, read_core;

  mac_sync #(.WIDTH(10)) sync_read (.clk(core_clk), .rst_n(1'b1), .clear(write_busy), .d(read_gray), .q(read_gray_core));

  always_comb begin
    for (int i = 0; i < 10; i++) read_core[i] = ^(read_gray_core >> i);
  end

  // beat split into two rows, the high row one cycle later
  logic [9:0]  write, commit;
  logic        high_pending;
  logic [71:0] high_row;

  wire        accept    = tx_wr && !write_busy;
  wire        short     = tx_eop && tx_bytes != 4'd0 && tx_bytes <= 4'd8;
  wire [3:0]  last_byte = tx_bytes - 1'b1;
  wire [2:0]  low_last  = short ? last_byte[2:0] : 3'd7;
  wire [2:0]  high_last = tx_eop ? last_byte[2:0] : 3'd7;
  wire [9:0]  write_end = write + 10'(accept) + 10'(accept && !short) + 10'(high_pending);
  wire        committing = high_pending ? high_row[70] : accept && short;

  always_comb begin
    ram_we    = 1'b0;
    ram_waddr = write[8:0];
    ram_wdata = high_row;
    if (high_pending) ram_we = 1'b1;
    else if (accept) begin
      ram_we    = 1'b1;
      ram_wdata = {1'b0, short, 3'b0, low_last, tx_data[63:0]};
    end
  end

  // pointers are cleared only by the flush
  always_ff @(posedge core_clk) begin
    if (write_clear) begin
      write        <= '0;
      commit       <= '0;
      high_pending <= 1'b0;
    end else begin
      if (ram_we) write <= write + 1'b1;
      high_pending <= accept && !short;
      if (accept) high_row <= {1'b0, tx_eop, 3'b0, high_last, tx_data[127:64]};
      if (committing) commit <= write + 1'b1;
    end
  end

  // free rows count the pending high row and this cycle's beat
  logic [9:0] free;

  always_ff @(posedge core_clk) begin
    free <= 10'd512 - (write_end - read_core);
  end

  assign tx_free = write_busy ? 10'd0 : free;

  // commit pointer crossing
  logic [9:0] commit_tx, write_tx;
  logic       commit_ready, commit_valid, publish;

  // a commit in the cycle that sends the old value leaves it to be sent
  always_ff @(posedge core_clk) begin
    if (write_clear) publish <= 1'b0;
    else if (committing) publish <= 1'b1;
    else if (commit_ready) publish <= 1'b0;
  end

  mac_handshake #(.WIDTH(10)) commit_cross (
    .a_clk(core_clk), .a_hold(write_stop), .a_clear(write_clear), .a_busy(write_busy),
    .a_send(publish), .a_data(commit), .a_ready(commit_ready),
    .b_clk(tx_clk), .b_stop(read_stop), .b_clear(read_clear),
    .b_valid(commit_valid), .b_data(commit_tx)
  );

  // transmit side reads rows of committed frames only
  logic [9:0] read;

  always_ff @(posedge tx_clk) begin
    if (read_clear) begin
      write_tx  <= '0;
      read      <= '0;
      read_gray <= '0;
    end else begin
      if (commit_valid) write_tx <= commit_tx;
      if (row_read) begin
        read      <= read + 1'b1;
        read_gray <= (read + 1'b1) ^ ((read + 1'b1) >> 1);
      end
    end
  end

  assign frame_ready = !read_stop && write_tx != read;
  assign ram_raddr   = read[8:0];

  // the block's own output register holds each row from the second cycle
  // after its read until the cycle after the next read
  assign row_data = ram_rdata[63:0];
  assign row_eop  = ram_rdata[70];
  assign row_last = ram_rdata[66:64];

endmodule
