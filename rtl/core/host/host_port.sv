module host_port
  import np_pkg::*;
  import ecc_secded_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          por_n,

  // usb byte streams
  input  logic          usb_rx_valid,
  output logic          usb_rx_ready,
  input  logic [7:0]    usb_rx_data,
  output logic          usb_tx_valid,
  input  logic          usb_tx_ready,
  output logic [7:0]    usb_tx_data,
  input  logic          usb_in_reset,

  // status
  input  logic [3:0]    link_up,
  input  logic [3:0]    clk_alive,
  input  logic          pll_lock,
  input  logic [7:0]    domain_in_reset,
  input  logic [7:0]    gen,

  // control registers
  output logic [7:0]    domain_reset_req,
  output logic          stats_clear,
  output logic [19:0]   timeout,
  output logic [7:0]    domain_hold_limit,
  output logic [7:0]    total_hold_limit,
  output logic [7:0]    egress_cap,
  output logic [7:0]    trace_control,
  output logic [11:0]   trace_rule,
  output logic [31:0]   trace_post,
  output logic [4:0]    trace_ring,
  input  logic [3:0]    trace_status,
  input  logic [31:0]   trace_index,

  // phy management
  output logic          mdio_command_valid,
  output logic [31:0]   mdio_command,
  input  logic          mdio_busy,
  input  logic          mdio_no_response,
  input  logic [15:0]   mdio_read_data,

  // receive delay
  output logic [3:0][6:0] rx_delay_target,
  output logic [3:0]    rx_delay_write,
  input  logic [3:0][6:0] rx_delay_taps,
  input  logic [3:0]    rx_delay_moving,

  // trace readout
  output logic          trace_read_valid,
  input  logic          trace_read_ready,
  output logic [31:0]   trace_read_first,
  output logic [15:0]   trace_read_count,
  output logic          trace_read_abort,
  input  logic          trace_msg_valid,
  input  logic [7:0]    trace_msg_data,
  input  logic          trace_msg_last,
  output logic          trace_msg_ready,

  // cpu frames to the host
  input  logic          cpu_tx_valid,
  output logic          cpu_tx_ready,
  input  logic [7:0]    cpu_tx_data,
  input  logic          cpu_tx_last,
  output logic          cpu_restart,

  // cpu returns and discards
  output logic          ret_valid,
  input  logic          ret_ready,
  output logic          ret_discard,
  output logic [63:0]   ret_tag,
  output logic [1:0]    ret_port,
  output logic [10:0]   ret_length,
  output logic          ret_byte_valid,
  input  logic          ret_byte_ready,
  output logic [7:0]    ret_byte,
  output logic          ret_abort,

  // counter reads
  output logic          cnt_rd_req,
  output logic [15:0]   cnt_rd_addr,
  input  logic          cnt_rd_valid,
  input  logic [35:0]   cnt_rd_data,

  // events to count
  output logic          msg_discarded,
  output logic [2:0]    events_dropped,
  output logic          commit_applied,
  output logic          commit_refused,
  output logic          txn_discarded,
  output logic          wb_applied,

  // ecc write-backs from the lookup unit
  input  logic          wb_valid,
  output logic          wb_ready,
  input  logic [1:0]    wb_table,
  input  logic [12:0]   wb_addr,
  input  logic [71:0]   wb_word,

  // table write port of the lookup unit
  output logic          upd_req,
  input  logic          upd_grant,
  output logic          upd_we,
  output logic [1:0]    upd_table,
  output logic [12:0]   upd_addr,
  output logic [71:0]   upd_word,
  output logic          upd_bump_gen,
  output logic          rb_req,
  output logic [1:0]    rb_table,
  output logic [12:0]   rb_addr,
  input  logic          rb_valid,
  input  logic [71:0]   rb_word
);

  localparam logic [7:0] MSG_REG_WRITE = 8'h01, MSG_REG_READ = 8'h02,
                         MSG_BEGIN = 8'h10, MSG_TABLE_WRITE = 8'h11,
                         MSG_COMMIT = 8'h12, MSG_ABORT = 8'h13,
                         MSG_READBACK = 8'h14, MSG_CPU_RETURN = 8'h20,
                         MSG_CPU_DISCARD = 8'h21, MSG_TRACE_READ = 8'h30,
                         MSG_SYNC = 8'h03, MSG_IDLE = 8'h00;

  localparam logic [7:0] REPLY_REG = 8'h81, REPLY_COMMIT = 8'h90,
                         REPLY_TABLE = 8'h94, REPLY_EVENT = 8'hC0, REPLY_SYNC = 8'h83;

  localparam logic [7:0] EVENT_DISCARDED = 8'd1;

  // id register and bitstream usercode
  localparam logic [31:0] IMAGE_ID = 32'h4E50_0102;

  // a longer length is read as a misaligned header and only its three bytes are dropped
  localparam logic [15:0] LONGEST_PAYLOAD = 16'd1531;
  localparam logic [15:0] IDLE_RUN        = 16'd32776;

  // the host port restarts on its own reset, a usb reset or a core reset
  logic port_reset;
  logic soft_reset;
  assign port_reset = usb_in_reset || soft_reset;

  typedef enum logic [3:0] {
    S_TYPE, S_LEN0, S_LEN1, S_PAYLOAD, S_EXEC, S_WAIT_REG, S_WAIT_ENGINE,
    S_WAIT_READBACK, S_STATUS, S_REPLY, S_TRACE, S_RET_ISSUE, S_RET_FRAME,
    S_SYNC_WAIT, S_SYNC_IDLE
  } state_e;

  state_e        state;
  logic [7:0]    msg_type;
  logic [15:0]   msg_length;
  logic [15:0]   received;
  logic [7:0]    payload [16];
  logic [7:0]    reply [16];
  logic [4:0]    reply_length;
  logic [4:0]    reply_index;
  logic [15:0]   status_txn_q;
  logic [7:0]    status_code_q;
  logic [15:0]   idle_sent;

  // payload fields
  wire [15:0] f_addr16  = {payload[1], payload[0]};
  wire [31:0] f_data32  = {payload[5], payload[4], payload[3], payload[2]};
  wire [15:0] f_txn     = {payload[1], payload[0]};
  wire [15:0] f_count   = {payload[3], payload[2]};
  wire [1:0]  f_table   = payload[0][1:0];
  wire [12:0] f_waddr   = {payload[2][4:0], payload[1]};
  wire [63:0] f_data64  = {payload[10], payload[9], payload[8], payload[7],
                           payload[6], payload[5], payload[4], payload[3]};

  function automatic logic [15:0] expected_length(logic [7:0] kind);
    case (kind)
      MSG_REG_WRITE:   return 16'd6;
      MSG_REG_READ:    return 16'd3;
      MSG_BEGIN:       return 16'd2;
      MSG_TABLE_WRITE: return 16'd11;
      MSG_COMMIT:      return 16'd4;
      MSG_ABORT:       return 16'd2;
      MSG_READBACK:    return 16'd4;
      MSG_CPU_DISCARD: return 16'd8;
      MSG_TRACE_READ:  return 16'd6;
      MSG_SYNC:        return 16'd4;
      default:         return 16'hFFFF;
    endcase
  endfunction

  wire known     = msg_type inside {MSG_REG_WRITE, MSG_REG_READ, MSG_BEGIN, MSG_TABLE_WRITE,
                                    MSG_COMMIT, MSG_ABORT, MSG_READBACK, MSG_TRACE_READ,
                                    MSG_CPU_DISCARD, MSG_SYNC};
  // a return carries a frame of 1 to 1,522 bytes after its tag and port
  wire return_ok = msg_type == MSG_CPU_RETURN && msg_length >= 16'd10 && msg_length <= 16'd1531;
  wire length_ok = msg_length == expected_length(msg_type);

  // a table word outside its table, or a table write without an open
  // transaction, is discarded like a malformed message
  function automatic logic [15:0] table_words(logic [7:0] number);
    case (number)
      8'd0:       return 16'd4096;
      8'd3:       return 16'd2048;
      8'd1, 8'd2: return 16'd6144;
      default:    return 16'd0;
    endcase
  endfunction

  logic txn_open;
  logic [31:0] hold_cycles;
  wire  table_ok  = !(msg_type inside {MSG_TABLE_WRITE, MSG_READBACK}) ||
                    {payload[2], payload[1]} < table_words(payload[0]);
  wire  orphan    = msg_type == MSG_TABLE_WRITE && !txn_open;
  wire  built     = known && length_ok && table_ok && !orphan;

  assign usb_rx_ready = !port_reset && (state inside {S_TYPE, S_LEN0, S_LEN1, S_PAYLOAD} ||
                                        (state == S_RET_FRAME && ret_byte_ready));

  wire take = usb_rx_valid && usb_rx_ready;

  logic cpu_owner, cpu_start, cpu_active, fsm_tx_ready;
  logic event_waiting, event_owner, event_first, event_start, event_active, event_done;
  logic [7:0]  event_byte;
  logic [2:0]  event_index;

  // engine strobes
  logic e_begin, e_write, e_commit, e_abort, e_readback;
  logic status_valid, readback_done, engine_busy, inject_used;
  logic [15:0] status_txn;
  logic [7:0]  status_code;
  logic [71:0] readback_word;

  // registers
  logic        inject_control;
  logic [71:0] inject_pattern;
  logic [3:0]  counter_high;
  logic [31:0] reg_rdata;
  logic        reg_rvalid;

  wire exec = state == S_EXEC;

  // transaction messages wait while a commit is being written
  wire engine_free = !engine_busy;

  assign e_begin    = exec && built && msg_type == MSG_BEGIN && engine_free;
  assign e_write    = exec && built && msg_type == MSG_TABLE_WRITE && engine_free;
  assign e_commit   = exec && built && msg_type == MSG_COMMIT && engine_free;
  assign e_abort    = exec && built && msg_type == MSG_ABORT && engine_free;
  assign e_readback = exec && built && msg_type == MSG_READBACK && engine_free;

  // register access
  wire reg_write = exec && built && msg_type == MSG_REG_WRITE;
  wire reg_read  = exec && built && msg_type == MSG_REG_READ;
  wire is_counter = (f_addr16 >= 16'h0020 && f_addr16 <= 16'h0041) ||
                    (f_addr16 >= 16'h0100 && f_addr16 < 16'h0180) ||
                    (f_addr16 >= 16'h1000 && f_addr16 < 16'h1800) ||
                    (f_addr16 >= 16'h2000 && f_addr16 < 16'h2800) ||
                    f_addr16 == 16'h000F;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout           <= 20'd50_000;
      domain_hold_limit <= 8'd128;
      total_hold_limit  <= 8'd192;
      egress_cap        <= 8'd64;
      inject_control    <= '0;
      inject_pattern    <= '0;
      trace_control     <= '0;
      trace_rule        <= '0;
      trace_post        <= '0;
      trace_ring        <= 5'd20;
      domain_reset_req  <= '0;
      stats_clear       <= 1'b0;
      soft_reset        <= 1'b0;
      mdio_command_valid <= 1'b0;
      mdio_command       <= '0;
      rx_delay_target    <= {4{7'd81}};
      rx_delay_write     <= '0;
    end else begin
      domain_reset_req <= '0;
      stats_clear      <= 1'b0;
      soft_reset       <= 1'b0;
      mdio_command_valid <= 1'b0;
      rx_delay_write     <= '0;
      if (inject_used) inject_control <= 1'b0;
      if (reg_write) begin
        case (f_addr16)
          16'h0003: begin
            domain_reset_req <= f_data32[7:0];
            soft_reset       <= f_data32[8];
            stats_clear      <= f_data32[9];
          end
          16'h0004: timeout <= f_data32 > 32'd275_000 ? 20'd275_000 :
                               (f_data32 == 0 ? 20'd1 : f_data32[19:0]);
          16'h0005: domain_hold_limit <= f_data32 > 32'd128 ? 8'd128 : f_data32[7:0];
          16'h0006: total_hold_limit  <= f_data32 > 32'd192 ? 8'd192 : f_data32[7:0];
          16'h0007: egress_cap        <= f_data32 > 32'd64 ? 8'd64 : f_data32[7:0];
          16'h0008: inject_control    <= f_data32[0];
          16'h0009: inject_pattern[31:0]  <= f_data32;
          16'h000A: inject_pattern[63:32] <= f_data32;
          16'h000B: inject_pattern[71:64] <= f_data32[7:0];
          16'h0010: trace_control     <= f_data32[7:0];
          16'h0011: trace_rule        <= f_data32[11:0];
          16'h0012: trace_post        <= f_data32;
          16'h0015: trace_ring        <= f_data32 < 32'd6 ? 5'd6 :
                                         (f_data32 > 32'd20 ? 5'd20 : f_data32[4:0]);
          16'h0018: begin
            mdio_command_valid <= 1'b1;
            mdio_command       <= f_data32;
          end
          16'h001C, 16'h001D, 16'h001E, 16'h001F: begin
            rx_delay_target[f_addr16[1:0]] <= f_data32[6:0];
            rx_delay_write[f_addr16[1:0]]  <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  assign cnt_rd_req  = reg_read && is_counter;
  assign cnt_rd_addr = f_addr16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata    <= '0;
      reg_rvalid   <= 1'b0;
      counter_high <= '0;
    end else begin
      reg_rvalid <= 1'b0;
      if (reg_read && !is_counter) begin
        reg_rvalid <= 1'b1;
        case (f_addr16)
          16'h0000: reg_rdata <= IMAGE_ID;
          16'h0001: reg_rdata <= {15'd0, domain_in_reset, pll_lock, clk_alive, link_up};
          16'h0002: reg_rdata <= {24'd0, gen};
          16'h0004: reg_rdata <= {12'd0, timeout};
          16'h0005: reg_rdata <= {24'd0, domain_hold_limit};
          16'h0006: reg_rdata <= {24'd0, total_hold_limit};
          16'h0007: reg_rdata <= {24'd0, egress_cap};
          16'h0008: reg_rdata <= {31'd0, inject_control};
          16'h0009: reg_rdata <= inject_pattern[31:0];
          16'h000A: reg_rdata <= inject_pattern[63:32];
          16'h000B: reg_rdata <= {24'd0, inject_pattern[71:64]};
          16'h000C: reg_rdata <= {28'd0, counter_high};
          16'h000E: reg_rdata <= hold_cycles;
          16'h0010: reg_rdata <= {24'd0, trace_control};
          16'h0011: reg_rdata <= {20'd0, trace_rule};
          16'h0012: reg_rdata <= trace_post;
          16'h0013: reg_rdata <= {28'd0, trace_status};
          16'h0014: reg_rdata <= trace_index;
          16'h0015: reg_rdata <= {27'd0, trace_ring};
          16'h0019: reg_rdata <= {14'd0, mdio_no_response, mdio_busy, mdio_read_data};
          16'h001C, 16'h001D, 16'h001E, 16'h001F:
            reg_rdata <= {15'd0, rx_delay_moving[f_addr16[1:0]], 1'b0, rx_delay_taps[f_addr16[1:0]],
                          1'b0, rx_delay_target[f_addr16[1:0]]};
          default:  reg_rdata <= '0;
        endcase
      end
      if (cnt_rd_valid) begin
        reg_rvalid   <= 1'b1;
        reg_rdata    <= cnt_rd_data[31:0];
        counter_high <= cnt_rd_data[35:32];
      end
      if (stats_clear) counter_high <= '0;
    end
  end

  // message parser and replies
  integer i;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= S_TYPE;
      msg_type     <= '0;
      msg_length   <= '0;
      received     <= '0;
      reply_length <= '0;
      reply_index  <= '0;
      status_txn_q <= '0;
      status_code_q <= '0;
      idle_sent    <= '0;
      for (i = 0; i < 16; i++) begin
        payload[i] <= '0;
        reply[i]   <= '0;
      end
    end else if (port_reset) begin
      state <= S_TYPE;
    end else begin
      case (state)
        S_TYPE: if (take && usb_rx_data != MSG_IDLE) begin
          msg_type <= usb_rx_data;
          state    <= S_LEN0;
        end
        S_LEN0: if (take) begin
          msg_length[7:0] <= usb_rx_data;
          state           <= S_LEN1;
        end
        S_LEN1: if (take) begin
          msg_length[15:8] <= usb_rx_data;
          received         <= '0;
          state            <= {usb_rx_data, msg_length[7:0]} == 16'd0 ||
                              {usb_rx_data, msg_length[7:0]} > LONGEST_PAYLOAD ? S_EXEC : S_PAYLOAD;
        end
        S_PAYLOAD: if (take) begin
          if (received < 16'd16) payload[received[3:0]] <= usb_rx_data;
          received <= received + 1'b1;
          if (received + 1'b1 == msg_length) state <= S_EXEC;
          else if (return_ok && received == 16'd8) state <= S_RET_ISSUE;
        end
        // the tag goes to the reorder before the frame bytes follow
        S_RET_ISSUE: if (ret_ready) state <= S_RET_FRAME;
        S_RET_FRAME: if (take) begin
          received <= received + 1'b1;
          if (received + 1'b1 == msg_length) state <= S_TYPE;
        end
        S_EXEC: begin
          if (!built) begin
            state <= S_TYPE;
          end else begin
            case (msg_type)
              MSG_REG_WRITE: state <= S_TYPE;
              MSG_REG_READ:  state <= S_WAIT_REG;
              MSG_BEGIN, MSG_TABLE_WRITE, MSG_ABORT:
                if (engine_free) state <= S_TYPE;
              MSG_COMMIT: if (engine_free) state <= S_WAIT_ENGINE;
              MSG_READBACK: if (engine_free) state <= S_WAIT_READBACK;
              MSG_TRACE_READ: if (trace_read_ready) state <= S_TRACE;
              MSG_CPU_DISCARD: if (ret_ready) state <= S_TYPE;
              MSG_SYNC: begin
                reply[0] <= REPLY_SYNC;
                reply[1] <= 8'd4;
                reply[2] <= 8'd0;
                for (i = 0; i < 4; i++) reply[3 + i] <= payload[i];
                reply_length <= 5'd7;
                reply_index  <= '0;
                idle_sent    <= '0;
                state        <= S_SYNC_WAIT;
              end
              default: state <= S_TYPE;
            endcase
          end
        end
        S_WAIT_REG: if (reg_rvalid) begin
          reply[0] <= REPLY_REG;
          reply[1] <= 8'd5;
          reply[2] <= 8'd0;
          reply[3] <= payload[2];
          reply[4] <= reg_rdata[7:0];
          reply[5] <= reg_rdata[15:8];
          reply[6] <= reg_rdata[23:16];
          reply[7] <= reg_rdata[31:24];
          reply_length <= 5'd8;
          reply_index  <= '0;
          state        <= S_REPLY;
        end
        S_WAIT_ENGINE: if (status_valid) begin
          status_txn_q  <= status_txn;
          status_code_q <= status_code;
          state         <= S_STATUS;
        end
        // the generation moves when the window closes, one cycle after
        // the status
        S_STATUS: begin
          reply[0] <= REPLY_COMMIT;
          reply[1] <= 8'd4;
          reply[2] <= 8'd0;
          reply[3] <= status_txn_q[7:0];
          reply[4] <= status_txn_q[15:8];
          reply[5] <= status_code_q;
          reply[6] <= gen;
          reply_length <= 5'd7;
          reply_index  <= '0;
          state        <= S_REPLY;
        end
        S_WAIT_READBACK: if (readback_done) begin
          reply[0] <= REPLY_TABLE;
          reply[1] <= 8'd11;
          reply[2] <= 8'd0;
          reply[3] <= payload[3];
          for (i = 0; i < 9; i++) reply[4 + i] <= readback_word[8*i +: 8];
          reply[13] <= ecc_is_double(ecc_syndrome(readback_word)) ? 8'd2 :
                       ecc_is_single(ecc_syndrome(readback_word)) ? 8'd1 : 8'd0;
          reply_length <= 5'd14;
          reply_index  <= '0;
          state        <= S_REPLY;
        end
        // the answer is one or more trace data messages sent back to back
        S_TRACE: if (trace_msg_valid && fsm_tx_ready && trace_msg_last) state <= S_TYPE;
        // the run starts once the message being sent and the waiting events are out
        S_SYNC_WAIT: if (!cpu_owner && !event_waiting) state <= S_SYNC_IDLE;
        S_SYNC_IDLE: if (fsm_tx_ready) begin
          idle_sent <= idle_sent + 1'b1;
          if (idle_sent + 1'b1 == IDLE_RUN) state <= S_REPLY;
        end
        // the index returns to 0 after the last byte, because reply[14] and reply[15] are
        // never written and synthesis leaves them undefined
        S_REPLY: if (fsm_tx_ready) begin
          reply_index <= reply_index + 1'b1;
          if (reply_index + 1'b1 == reply_length) begin
            reply_index <= '0;
            state       <= S_TYPE;
          end
        end
        default: state <= S_TYPE;
      endcase
    end
  end

  // to-host stream: a started message owns it to its last byte. Between
  // messages a reply goes first, then waiting events and cpu frames take
  // turns, so that neither starves the other.
  wire between = !cpu_owner && !event_owner &&
                 !(state inside {S_REPLY, S_TRACE, S_SYNC_IDLE});
  wire cpu_may = cpu_tx_valid && state != S_SYNC_WAIT;

  assign event_start  = between && event_waiting && (event_first || !cpu_may);
  assign cpu_start    = between && cpu_may && !event_start;
  assign cpu_active   = cpu_owner || cpu_start;
  assign event_active = event_owner || event_start;
  assign fsm_tx_ready = usb_tx_ready && !cpu_active && !event_active;
  assign cpu_tx_ready = !port_reset && cpu_active && usb_tx_ready;
  assign cpu_restart  = port_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) cpu_owner <= 1'b0;
    else if (port_reset) cpu_owner <= 1'b0;
    else if (cpu_tx_valid && cpu_tx_ready && cpu_tx_last) cpu_owner <= 1'b0;
    else if (cpu_start) cpu_owner <= 1'b1;
  end

  // discard events wait in a queue of four; the parser never waits for one
  logic [7:0]  queue_type [4];
  logic [15:0] queue_length [4];
  logic [1:0]  queue_head, queue_tail;
  logic [2:0]  queue_count;

  wire raise = exec && !built;
  assign event_waiting = queue_count != '0;
  assign event_done    = !port_reset && event_active && usb_tx_ready && event_index == 3'd7;
  wire   room = queue_count != 3'd4 || event_done;
  wire   push = raise && room;

  always_comb begin
    case (event_index)
      3'd0:    event_byte = REPLY_EVENT;
      3'd1:    event_byte = 8'd5;
      3'd3:    event_byte = EVENT_DISCARDED;
      3'd4:    event_byte = queue_type[queue_head];
      3'd5:    event_byte = queue_length[queue_head][7:0];
      3'd6:    event_byte = queue_length[queue_head][15:8];
      default: event_byte = 8'd0;
    endcase
  end

  // a reset drops the events that have not started, and one raised in the
  // reset cycle, so that every discarded message is answered or counted here
  assign events_dropped = port_reset ? queue_count - 3'(event_owner) + 3'(raise)
                                     : 3'(raise && !room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      event_owner <= 1'b0;
      event_first <= 1'b0;
      event_index <= '0;
    end else if (port_reset) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      event_owner <= 1'b0;
      event_index <= '0;
    end else begin
      if (event_start) event_owner <= 1'b1;
      if (event_active && usb_tx_ready) event_index <= event_index + 1'b1;
      if (event_done) begin
        event_owner <= 1'b0;
        queue_head  <= queue_head + 1'b1;
      end
      if (push) queue_tail <= queue_tail + 1'b1;
      queue_count <= queue_count + 3'(push) - 3'(event_done);
      if (cpu_tx_valid && cpu_tx_ready && cpu_tx_last) event_first <= 1'b1;
      else if (event_start) event_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_type[queue_tail]   <= msg_type;
      queue_length[queue_tail] <= msg_length;
    end
  end

  assign usb_tx_valid = !port_reset && (cpu_active ? cpu_tx_valid :
                        event_active || state inside {S_REPLY, S_SYNC_IDLE} ||
                        (state == S_TRACE && trace_msg_valid));
  assign usb_tx_data  = cpu_active ? cpu_tx_data : event_active ? event_byte :
                        state == S_TRACE ? trace_msg_data :
                        state == S_SYNC_IDLE ? MSG_IDLE : reply[reply_index[3:0]];

  // cpu returns and discards
  assign ret_valid      = !port_reset && (state == S_RET_ISSUE ||
                                          (exec && built && msg_type == MSG_CPU_DISCARD));
  assign ret_discard    = state != S_RET_ISSUE;
  assign ret_tag        = {payload[7], payload[6], payload[5], payload[4],
                           payload[3], payload[2], payload[1], payload[0]};
  assign ret_port       = payload[8][1:0];
  assign ret_length     = 11'(msg_length - 16'd9);
  assign ret_byte_valid = !port_reset && state == S_RET_FRAME && usb_rx_valid;
  assign ret_byte       = usb_rx_data;
  assign ret_abort      = port_reset;

  // trace readout
  assign trace_read_valid = exec && built && msg_type == MSG_TRACE_READ;
  assign trace_read_first = {payload[3], payload[2], payload[1], payload[0]};
  assign trace_read_count = {payload[5], payload[4]};
  assign trace_read_abort = port_reset;
  assign trace_msg_ready  = state == S_TRACE && !port_reset && fsm_tx_ready;

  assign msg_discarded  = raise;

  logic txn_discard;
  update_engine engine (
    .clk, .rst_n, .por_n, .port_reset,
    .begin_valid(e_begin), .begin_txn(f_txn),
    .write_valid(e_write), .write_table(f_table), .write_addr(f_waddr), .write_data(f_data64),
    .commit_valid(e_commit), .commit_txn(f_txn), .commit_count(f_count),
    .abort_valid(e_abort),
    .readback_valid(e_readback), .readback_table(f_table), .readback_addr(f_waddr),
    .status_valid, .status_txn, .status_code,
    .readback_done, .readback_word,
    .busy(engine_busy), .discarded(txn_discard), .txn_open, .hold_cycles,
    .inject_arm(inject_control),
    .inject_pattern, .inject_used,
    .wb_valid, .wb_ready, .wb_table, .wb_addr, .wb_word, .wb_applied,
    .upd_req, .upd_grant, .upd_we, .upd_table, .upd_addr, .upd_word,
    .upd_bump_gen, .rb_req, .rb_table, .rb_addr, .rb_valid, .rb_word
  );

  assign commit_applied = status_valid && status_code == 8'd0;
  assign commit_refused = status_valid && status_code != 8'd0;
  assign txn_discarded  = txn_discard;

endmodule
