module cpu_path
  import np_pkg::*;
  import dispatch_pkg::*;
#(
  parameter int RETURN_CELLS = 256
) (
  input  logic                clk,
  input  logic                rst_n,

  // copy jobs from the reorder
  input  logic                copy_valid,
  output logic                copy_ready,
  input  copy_job_t           copy,

  // frame store reads in cycles that egress leaves free
  input  logic                fs_busy,
  output logic                fs_rd_en,
  output logic [CELL_W+1:0]   fs_rd_addr,
  input  logic [BEAT_W-1:0]   fs_rd_data,
  output logic                fs_link_re,
  output logic [CELL_W-1:0]   fs_link_raddr,
  input  logic [CELL_W-1:0]   fs_link_rdata,

  // copied chains to free
  output logic                fs_free_valid,
  input  logic                fs_free_ready,
  output logic [CELL_W-1:0]   fs_free_head,
  output logic [5:0]          fs_free_cells,

  // cpu frame messages to the host port
  output logic                host_valid,
  input  logic                host_ready,
  output logic [7:0]          host_data,
  output logic                host_last,
  input  logic                host_restart,
  output logic                host_sent,
  output logic [6:0]          host_sent_rows,

  // returns and discards from the host port
  input  logic                ret_valid,
  output logic                ret_ready,
  input  logic                ret_discard,
  input  cpu_tag_t            ret_tag,
  input  logic [1:0]          ret_port,
  input  logic [LEN_W-1:0]    ret_length,
  input  logic                ret_byte_valid,
  output logic                ret_byte_ready,
  input  logic [7:0]          ret_byte,
  input  logic                ret_abort,

  // to and from the reorder
  output logic                msg_valid,
  input  logic                msg_ready,
  output host_msg_t           msg,
  input  logic                answer_valid,
  input  logic                answer_store,

  // egress reads of returned frames
  input  logic                pb_rd_en,
  input  logic [10:0]         pb_rd_addr,
  output logic [BEAT_W-1:0]   pb_rd_data,
  input  logic                pb_link_re,
  input  logic [7:0]          pb_link_raddr,
  output logic [7:0]          pb_link_rdata,
  output logic                pb_writing,
  output logic [7:0]          pb_writing_head,
  input  logic                pb_free_valid,
  output logic                pb_free_ready,
  input  logic [7:0]          pb_free_head,
  input  logic [5:0]          pb_free_cells
);

  localparam logic [7:0] MSG_CPU_FRAME = 8'hA0;

  logic              copy_we;
  logic [10:0]       copy_waddr;
  logic [BEAT_W-1:0] copy_wdata;
  logic              return_we, return_wready;
  logic [10:0]       return_waddr;
  logic [BEAT_W-1:0] return_wdata;
  logic              host_re, host_rready;
  logic [10:0]       host_raddr;
  logic [BEAT_W-1:0] rdata;
  logic              alloc_valid, alloc_take;
  logic [7:0]        alloc_cell;
  logic              link_we;
  logic [7:0]        link_cell, link_next;
  logic              cell_free_valid, cell_free_ready;
  logic [7:0]        cell_free;

  pktbuf #(.RETURN_CELLS(RETURN_CELLS)) buffer (
    .clk, .rst_n,
    .copy_we, .copy_waddr, .copy_wdata,
    .return_we, .return_wready, .return_waddr, .return_wdata,
    .egress_re(pb_rd_en), .egress_raddr(pb_rd_addr),
    .host_re, .host_rready, .host_raddr, .rdata,
    .alloc_valid, .alloc_take, .alloc_cell,
    .link_we, .link_cell, .link_next,
    .egress_link_re(pb_link_re), .egress_link_raddr(pb_link_raddr),
    .egress_link_rdata(pb_link_rdata),
    .free_valid(pb_free_valid), .free_ready(pb_free_ready), .free_head(pb_free_head),
    .free_cells(pb_free_cells),
    .cell_free_valid, .cell_free_ready, .cell_free
  );

  assign pb_rd_data = rdata;

  // copy engine: a header row, then the frame rows, then the chain is freed
  typedef enum logic [1:0] { C_IDLE, C_HEADER, C_DATA, C_FREE } copy_state_e;

  copy_state_e       cstate;
  logic [9:0]        write_row;
  logic [CELL_W-1:0] read_cell, next_cell;
  logic [1:0]        read_beat;
  logic [6:0]        beats_left, rows_left;
  logic              data_d, link_d;
  logic [9:0]        data_row_d;
  logic [9:0]        copied, sent_count;

  logic [10:0] message_length;
  assign message_length = copy.length + 11'd10;

  logic [BEAT_W-1:0] header;
  always_comb begin
    header        = '0;
    header[7:0]   = MSG_CPU_FRAME;
    header[23:8]  = 16'(message_length);
    header[87:24] = copy.tag;
    header[103:88] = 16'(copy.rule);
    header[119:104] = 16'(copy.length);
  end

  logic issue_read;
  assign issue_read = cstate == C_DATA && beats_left != 0 && !fs_busy;

  assign fs_rd_en      = issue_read;
  assign fs_rd_addr    = {read_cell, read_beat};
  assign fs_link_re    = issue_read && read_beat == 2'd0;
  assign fs_link_raddr = read_cell;

  assign copy_we    = (cstate == C_HEADER) || data_d;
  assign copy_waddr = {1'b0, cstate == C_HEADER ? write_row : data_row_d};
  assign copy_wdata = cstate == C_HEADER ? header : fs_rd_data;

  assign fs_free_valid = cstate == C_FREE;
  assign fs_free_head  = copy.head;
  assign fs_free_cells = 6'((copy.length + 11'd63) >> 6);
  assign copy_ready    = cstate == C_FREE && fs_free_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cstate     <= C_IDLE;
      write_row  <= '0;
      read_cell  <= '0;
      next_cell  <= '0;
      read_beat  <= '0;
      beats_left <= '0;
      rows_left  <= '0;
      data_d     <= 1'b0;
      link_d     <= 1'b0;
      data_row_d <= '0;
      copied     <= '0;
    end else begin
      data_d <= issue_read;
      link_d <= fs_link_re;
      if (issue_read) data_row_d <= write_row;
      if (link_d) next_cell <= fs_link_rdata;
      case (cstate)
        C_IDLE: if (copy_valid && !data_d) begin
          cstate     <= C_HEADER;
          read_cell  <= copy.head;
          read_beat  <= '0;
          beats_left <= 7'((copy.length + 11'd15) >> 4);
          rows_left  <= 7'((copy.length + 11'd15) >> 4);
        end
        C_HEADER: begin
          cstate    <= C_DATA;
          write_row <= write_row + 1'b1;
        end
        C_DATA: begin
          if (issue_read) begin
            read_beat  <= read_beat + 1'b1;
            beats_left <= beats_left - 1'b1;
            if (read_beat == 2'd3) read_cell <= link_d ? fs_link_rdata : next_cell;
            write_row  <= write_row + 1'b1;
          end
          if (data_d) begin
            rows_left <= rows_left - 1'b1;
            if (rows_left == 7'd1) cstate <= C_FREE;
          end
        end
        C_FREE: if (fs_free_ready) begin
          cstate <= C_IDLE;
          copied <= copied + 1'b1;
        end
        default: cstate <= C_IDLE;
      endcase
    end
  end

  // to-host reader: streams whole messages once they are copied
  typedef enum logic [1:0] { H_IDLE, H_FETCH, H_WAIT, H_STREAM } host_state_e;

  host_state_e  hstate;
  logic [9:0]   start_row;
  logic [10:0]  position, total;
  logic [6:0]   row_offset, loaded_offset;
  logic [3:0]   row_byte;
  logic         loaded;
  logic [BEAT_W-1:0] row;
  logic [10:0]  frame_pos;
  logic [10:0]  frame_length;

  assign frame_pos  = position - 11'd13;
  assign row_offset = position < 11'd13 ? 7'd0 : 7'd1 + 7'(frame_pos >> 4);
  assign row_byte   = position < 11'd13 ? position[3:0] : frame_pos[3:0];

  assign host_re    = hstate == H_FETCH;
  assign host_raddr = {1'b0, start_row + 10'(row_offset)};
  assign host_valid = hstate == H_STREAM && loaded && loaded_offset == row_offset;
  assign host_data  = row[8 * row_byte +: 8];
  assign host_last  = position == total - 1'b1;

  logic host_take;
  assign host_take = host_valid && host_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hstate        <= H_IDLE;
      start_row     <= '0;
      position      <= '0;
      total         <= 11'd13;
      loaded        <= 1'b0;
      loaded_offset <= '0;
      row           <= '0;
      frame_length  <= '0;
      sent_count    <= '0;
      host_sent     <= 1'b0;
      host_sent_rows <= '0;
    end else begin
      host_sent <= 1'b0;
      case (hstate)
        H_IDLE: if (copied != sent_count) begin
          hstate   <= H_FETCH;
          position <= '0;
          total    <= 11'd13;
          loaded   <= 1'b0;
        end
        H_FETCH: if (host_rready) hstate <= H_WAIT;
        H_WAIT: begin
          hstate        <= H_STREAM;
          row           <= rdata;
          loaded        <= 1'b1;
          loaded_offset <= row_offset;
          if (row_offset == 0) begin
            frame_length <= rdata[114:104];
            total        <= rdata[114:104] + 11'd13;
          end
        end
        H_STREAM: begin
          if (!loaded || loaded_offset != row_offset) hstate <= H_FETCH;
          else if (host_take) begin
            position <= position + 1'b1;
            if (host_last) begin
              hstate         <= H_IDLE;
              start_row      <= start_row + 10'd1 + 10'((frame_length + 11'd15) >> 4);
              sent_count     <= sent_count + 1'b1;
              host_sent      <= 1'b1;
              host_sent_rows <= 7'd1 + 7'((frame_length + 11'd15) >> 4);
            end
          end
        end
        default: hstate <= H_IDLE;
      endcase
      // a reset of the host port loses the message in progress, so it starts again
      if (host_restart && hstate != H_IDLE) begin
        hstate   <= H_FETCH;
        position <= '0;
        total    <= 11'd13;
        loaded   <= 1'b0;
      end
    end
  end

  // return writer
  typedef enum logic [2:0] {
    W_IDLE, W_ISSUE, W_ANSWER, W_RECEIVE, W_WRITE, W_PAD, W_DROP, W_FREE
  } write_state_e;

  write_state_e      wstate;
  logic              w_discard, w_has_head, w_aborted;
  cpu_tag_t          w_tag;
  logic [1:0]        w_port;
  logic [LEN_W-1:0]  w_length, w_received;
  logic [7:0]        w_head, w_cell;
  logic [1:0]        w_beat;
  logic [BEAT_W-1:0] w_row;
  logic [3:0]        w_fill;
  logic              w_last_row;
  logic [LEN_W-1:0]  rows_total, rows_done;

  assign ret_ready = wstate == W_IDLE;

  always_comb begin
    msg          = '0;
    msg.discard  = w_discard;
    msg.tag      = w_tag;
    msg.port     = w_port;
    msg.length   = w_length;
    msg.has_head = w_has_head;
    msg.head     = w_head;
  end
  assign msg_valid = wstate == W_ISSUE;

  assign pb_writing      = wstate inside {W_ANSWER, W_RECEIVE, W_WRITE, W_PAD} && w_has_head;
  assign pb_writing_head = w_head;

  // every cell after the head is taken when its first row is written
  logic need_cell;
  assign need_cell = w_beat == 2'd0 && rows_done != 0;

  assign ret_byte_ready = (wstate == W_RECEIVE) || (wstate == W_DROP);

  logic byte_take;
  assign byte_take = ret_byte_valid && ret_byte_ready;

  logic row_write;
  assign row_write    = wstate inside {W_WRITE, W_PAD} && return_wready && (!need_cell || alloc_valid);
  assign return_we    = row_write;
  assign return_waddr = {1'b1, (need_cell ? alloc_cell : w_cell), w_beat};
  assign return_wdata = wstate == W_PAD ? '0 : w_row;
  assign link_we      = row_write && need_cell;
  assign link_cell    = w_cell;
  assign link_next    = alloc_cell;

  assign alloc_take = (wstate == W_IDLE && ret_valid && !ret_discard && alloc_valid) ||
                      (row_write && need_cell);

  assign cell_free_valid = wstate == W_FREE;
  assign cell_free       = w_head;

  assign rows_total = (w_length + 11'd15) >> 4;
  assign w_last_row = rows_done + 1'b1 == rows_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wstate     <= W_IDLE;
      w_discard  <= 1'b0;
      w_has_head <= 1'b0;
      w_aborted  <= 1'b0;
      w_tag      <= '0;
      w_port     <= '0;
      w_length   <= '0;
      w_received <= '0;
      w_head     <= '0;
      w_cell     <= '0;
      w_beat     <= '0;
      w_row      <= '0;
      w_fill     <= '0;
      rows_done  <= '0;
    end else begin
      if (ret_abort && wstate != W_IDLE) w_aborted <= 1'b1;
      case (wstate)
        W_IDLE: if (ret_valid) begin
          wstate     <= W_ISSUE;
          w_discard  <= ret_discard;
          w_tag      <= ret_tag;
          w_port     <= ret_port;
          w_length   <= ret_length;
          w_has_head <= !ret_discard && alloc_valid;
          w_head     <= alloc_cell;
          w_cell     <= alloc_cell;
          w_beat     <= '0;
          w_fill     <= '0;
          w_received <= '0;
          w_row      <= '0;
          rows_done  <= '0;
          w_aborted  <= 1'b0;
        end
        W_ISSUE: if (msg_ready) wstate <= w_discard ? W_IDLE : W_ANSWER;
        W_ANSWER: if (answer_valid) begin
          if (answer_store) wstate <= (w_aborted || ret_abort) ? W_PAD : W_RECEIVE;
          else wstate <= (w_aborted || ret_abort) ? (w_has_head ? W_FREE : W_IDLE) : W_DROP;
        end
        W_RECEIVE: begin
          if (ret_abort) wstate <= W_PAD;
          else if (byte_take) begin
            w_row[8 * w_fill +: 8] <= ret_byte;
            w_fill     <= w_fill + 1'b1;
            w_received <= w_received + 1'b1;
            if (w_fill == 4'd15 || w_received + 1'b1 == w_length) wstate <= W_WRITE;
          end
        end
        W_WRITE, W_PAD: if (row_write) begin
          if (need_cell) w_cell <= alloc_cell;
          w_beat    <= w_beat + 1'b1;
          rows_done <= rows_done + 1'b1;
          w_fill    <= '0;
          w_row     <= '0;
          if (w_last_row) wstate <= W_IDLE;
          else if (wstate == W_WRITE) wstate <= ret_abort ? W_PAD : W_RECEIVE;
        end
        W_DROP: begin
          if (byte_take) w_received <= w_received + 1'b1;
          if (ret_abort || (byte_take && w_received + 1'b1 == w_length))
            wstate <= w_has_head ? W_FREE : W_IDLE;
        end
        W_FREE: if (cell_free_ready) wstate <= W_IDLE;
        default: wstate <= W_IDLE;
      endcase
    end
  end

endmodule
