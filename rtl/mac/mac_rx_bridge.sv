module mac_rx_bridge (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         byte_valid,
  input  logic [7:0]   byte_data,
  input  logic [10:0]  byte_index,
  input  logic         byte_first,
  input  logic         frame_end,
  input  logic [2:0]   end_code,
  input  logic [10:0]  frame_length,
  input  logic         mode_event,

  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         rx_avail,
  input  logic         rx_rd,
  output logic [127:0] rx_data,
  output logic         rx_sop,
  output logic         rx_eop,
  output logic [3:0]   rx_bytes,
  output logic [10:0]  rx_len,
  output logic         rx_in_reset,
  output logic         rx_event_valid,
  output logic [2:0]   rx_event_code
);

  localparam logic [2:0] EVENT_GOOD     = 3'd0;
  localparam logic [2:0] EVENT_CUT      = 3'd4;
  localparam logic [2:0] EVENT_OVERFLOW = 3'd5;
  localparam logic [2:0] EVENT_MODE     = 3'd7;

  // flush handshake, receive side leads
  logic write_stop, write_clear, write_busy, read_stop, read_clear;

  mac_flush flush (
    .a_clk(rx_clk), .a_rst_n(rx_rst_n), .a_stop(write_stop), .a_clear(write_clear), .a_busy(write_busy),
    .b_clk(core_clk), .b_rst_n(core_rst_n), .b_stop(read_stop), .b_clear(read_clear)
  );

  // memory, 16-bit sideband {sop, eop, 3'b0, length or byte count}
  logic         ram_we;
  logic [8:0]   ram_waddr, ram_raddr;
  logic [143:0] ram_wdata, ram_rdata;

  tw_ram_2c #(.WIDTH(144), .DEPTH(512)) ram (
    .wclk(rx_clk), .we(ram_we), .waddr(ram_waddr), .wdata(ram_wdata),
    .rclk(core_clk), .re(1'b1), .raddr(ram_raddr), .rdata(ram_rdata)
  );

  // frame state, commit is the start row of the next frame
  logic [9:0]   commit;
  logic [127:0] assembly, head;
  logic         active, disturbed, overflow;
  logic         row_done, finish;
  logic [6:0]   row;
  logic [10:0]  length;

  // read pointer seen by the receive side
  logic [9:0] read_gray, read_gray_rx, read_rx, room_last;
  logic       settling, room_empty, next_row_full;

  mac_sync #(.WIDTH(10)) sync_read (.clk(rx_clk), .rst_n(1'b1), .clear(write_busy), .d(read_gray), .q(read_gray_rx));

  // free rows ahead of the commit pointer are registered and so late, which
  // only makes them fewer than the truth. They are stale for one cycle after
  // a commit or a flush, and a frame starting then is refused.
  wire [9:0] room_less = read_rx + ~commit;

  always_ff @(posedge rx_clk) begin
    for (int i = 0; i < 10; i++) read_rx[i] <= ^(read_gray_rx >> i);
    room_empty <= room_less == 10'd511;
    room_last  <= {!room_less[9], room_less[8:0]};
    settling   <= finish || write_clear;
  end

  // bytes arrive every cycle within a frame, so the check for the row that
  // starts with the next byte is made one cycle ahead against the free row
  // count less one
  always_ff @(posedge rx_clk) begin
    next_row_full <= room_empty || 10'(byte_index[10:4]) >= room_last;
  end

  // frame assembly
  wire [3:0] lane      = byte_index[3:0];
  // byte_first is byte_index == 0, registered in the MAC to keep the compare
  // off the frame state enables
  wire       full      = byte_first ? room_empty || settling : next_row_full;
  wire       first     = byte_valid && byte_first;
  wire       writing   = active && !disturbed && !overflow && !write_stop;

  logic [2:0] code;
  always_comb begin
    if (!active)                        code = EVENT_CUT;
    else if (disturbed || write_stop)   code = EVENT_CUT;
    else if (end_code == EVENT_GOOD && overflow) code = EVENT_OVERFLOW;
    else                                code = end_code;
  end

  // a frame that begins during a flush is dropped without an event, except
  // the report of a frame cut by a reset of this domain. A good frame is
  // reported from the core side when the core reads its last row, so that a
  // frame lost in a flush is never counted as received.
  wire good   = frame_end && active && code == EVENT_GOOD;
  wire report = frame_end && (active || end_code == EVENT_CUT) && !good;

  wire [9:0] rows = 10'((length + 11'd15) >> 4);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      active    <= 1'b0;
      disturbed <= 1'b0;
      overflow  <= 1'b0;
      row_done  <= 1'b0;
      finish    <= 1'b0;
      row       <= '0;
      length    <= '0;
    end else begin
      row_done <= byte_valid && lane == 4'd15;
      row      <= byte_index[10:4];
      finish   <= good;

      if (first) begin
        active    <= !write_stop;
        disturbed <= 1'b0;
        overflow  <= full;
      end else begin
        if (write_stop) disturbed <= 1'b1;
        if (byte_valid && lane == 4'd0 && full) overflow <= 1'b1;
      end
      if (frame_end) begin
        active <= 1'b0;
        length <= frame_length;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (byte_valid) assembly[8*lane +: 8] <= byte_data;
    if (row_done && row == '0) head <= assembly;
  end

  // pointers are cleared only by the flush
  always_ff @(posedge rx_clk) begin
    if (write_clear) commit <= '0;
    else if (finish) commit <= commit + rows;
  end

  // memory writes: full rows as they fill, then the last row with eop and
  // the head row with the length once the frame has passed its checks; the
  // write port is registered to keep the frame checks off the block input

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) ram_we <= 1'b0;
    else ram_we <= good || finish || (row_done && row != '0 && writing);
  end

  // the good frame check only steers the sideband and stays off the wide data
  // mux. In the frame_end cycle, row still holds the row of the last byte.
  always_ff @(posedge rx_clk) begin
    ram_wdata[127:0] <= finish ? head : assembly;
    if (finish) begin
      ram_waddr          <= commit[8:0];
      ram_wdata[143:128] <= {2'b10, 3'b0, length};
    end else if (good) begin
      ram_waddr          <= 9'(commit + 10'(row));
      ram_wdata[143:128] <= {2'b01, 3'b0, 7'b0, frame_length[3:0]};
    end else begin
      ram_waddr          <= 9'(commit + 10'(row));
      ram_wdata[143:128] <= '0;
    end
  end

  // events queue while a transfer is in flight. An event enters the queue in
  // the cycle after it is decided, which keeps the frame checks off the
  // queue's write enable. A speed or duplex event that meets a frame's report
  // waits one cycle more.
  logic [2:0] queue [4];
  logic [1:0] queue_head, queue_tail;
  logic [2:0] queue_count;
  logic       event_ready, event_new, mode_pending;
  logic [2:0] event_code;
  wire        event_send = queue_count != '0;
  wire        event_pop  = event_send && event_ready;
  wire        push       = event_new && queue_count != 3'd4;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      event_new    <= 1'b0;
      event_code   <= '0;
      mode_pending <= 1'b0;
    end else begin
      event_new    <= report || mode_event || mode_pending;
      event_code   <= report ? code : EVENT_MODE;
      mode_pending <= (mode_event || mode_pending) && report;
    end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue[queue_tail] <= event_code;
        queue_tail        <= queue_tail + 1'b1;
        if (!event_pop) queue_count <= queue_count + 1'b1;
      end else if (event_pop) begin
        queue_count <= queue_count - 1'b1;
      end
      if (event_pop) queue_head <= queue_head + 1'b1;
    end
  end

  logic       error_valid;
  logic [2:0] error_code;

  mac_handshake #(.WIDTH(3)) event_cross (
    .a_clk(rx_clk), .a_hold(write_stop), .a_clear(write_clear), .a_busy(write_busy),
    .a_send(event_send), .a_data(queue[queue_head]), .a_ready(event_ready),
    .b_clk(core_clk), .b_stop(read_stop), .b_clear(read_clear),
    .b_valid(error_valid), .b_data(error_code)
  );

  // the commit pointer moves by whole frames, so it crosses as a held value
  // with a toggle rather than in gray code
  logic [9:0] write_core;
  logic       commit_ready, commit_valid, publish;
  logic [9:0] commit_core;

  // a commit in the cycle that sends the old value leaves it to be sent
  always_ff @(posedge rx_clk) begin
    if (write_clear) publish <= 1'b0;
    else if (finish) publish <= 1'b1;
    else if (commit_ready) publish <= 1'b0;
  end

  mac_handshake #(.WIDTH(10)) commit_cross (
    .a_clk(rx_clk), .a_hold(write_stop), .a_clear(write_clear), .a_busy(write_busy),
    .a_send(publish), .a_data(commit), .a_ready(commit_ready),
    .b_clk(core_clk), .b_stop(read_stop), .b_clear(read_clear),
    .b_valid(commit_valid), .b_data(commit_core)
  );

  // core side, first-word-fall-through
  logic [9:0] read;

  always_ff @(posedge core_clk) begin
    if (read_clear) write_core <= '0;
    else if (commit_valid) write_core <= commit_core;
  end

  // The pointer compare and the increment are registered ahead, because the
  // pop comes from the core's arbiter, which decides from the rx_avail of all
  // four ports in the same cycle, and drives the block's read address.
  logic       pending;
  logic [9:0] read_plus;

  assign rx_avail    = !read_stop && pending;
  assign rx_in_reset = read_stop;

  wire       pop        = rx_rd && rx_avail;
  wire [9:0] read_next  = pop ? read_plus : read;
  wire [9:0] write_next = read_clear ? 10'd0 : commit_valid ? commit_core : write_core;

  assign ram_raddr = read_next[8:0];

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      read      <= '0;
      read_plus <= 10'd1;
      read_gray <= '0;
      pending   <= 1'b0;
    end else begin
      read      <= read_next;
      read_plus <= read_next + 1'b1;
      read_gray <= read_next ^ (read_next >> 1);
      pending   <= write_next != read_next;
    end
  end

  assign rx_data  = ram_rdata[127:0];
  assign rx_sop   = ram_rdata[143];
  assign rx_eop   = ram_rdata[142];
  assign rx_len   = ram_rdata[138:128];
  assign rx_bytes = rx_eop ? ram_rdata[131:128] : 4'd0;

  // good frame events, raised when the core reads a frame's last row. One
  // that meets an error event waits a cycle, which is enough because last
  // rows are at least four reads apart.
  logic taken, taken_wait;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      taken      <= 1'b0;
      taken_wait <= 1'b0;
    end else begin
      taken      <= pop && rx_eop;
      taken_wait <= taken && error_valid;
    end
  end

  assign rx_event_valid = error_valid || taken || taken_wait;
  assign rx_event_code  = error_valid ? error_code : EVENT_GOOD;

endmodule
