module trace_readout (
  input  logic        clk,
  input  logic        rst_n,

  // trace read requests from the host port
  input  logic        read_valid,
  output logic        read_ready,
  input  logic [31:0] read_first,
  input  logic [15:0] read_count,
  input  logic        read_abort,

  // trace data message bytes to the host port
  output logic        msg_valid,
  output logic [7:0]  msg_data,
  output logic        msg_last,
  input  logic        msg_ready,

  // request to the memory domain
  output logic        req_valid,
  input  logic        req_ready,
  output logic [35:0] req_data,
  input  logic        req_in_reset,

  // record words from the memory domain
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word_data,
  input  logic        word_in_reset
);

  localparam int          RECORDS_PER_MESSAGE = 1024;
  localparam logic [7:0]  MSG_TRACE_DATA = 8'hB0;

  typedef enum logic [2:0] {
    IDLE, REQUEST, HEADER, BODY, DRAIN
  } state_e;

  state_e      state;
  logic [19:0] first;
  logic [15:0] records_left;
  logic [10:0] message_records;
  logic [2:0]  header_byte;
  logic [4:0]  record_byte;
  logic [10:0] record_count;
  logic [19:0] words_left;
  logic        padding;
  logic [31:0] word_q;
  logic        word_full;

  logic [15:0] read_count_q;

  assign read_ready = state == IDLE;
  assign req_valid  = state == REQUEST && !req_in_reset;
  assign req_data   = {read_count_q, first};

  wire [15:0] message_length = 16'd4 + {message_records, 5'd0};

  // a record that cannot be fetched any more is sent as a gap record with
  // a zero count, which no real gap record has
  wire lost_source = req_in_reset || word_in_reset;

  always_comb begin
    case (header_byte)
      3'd0:    msg_data = MSG_TRACE_DATA;
      3'd1:    msg_data = message_length[7:0];
      3'd2:    msg_data = message_length[15:8];
      3'd3:    msg_data = first[7:0];
      3'd4:    msg_data = first[15:8];
      3'd5:    msg_data = {4'd0, first[19:16]};
      default: msg_data = 8'd0;
    endcase
    if (state == BODY) begin
      if (padding) msg_data = record_byte == 5'd4 ? 8'h03 : 8'h00;
      else         msg_data = word_q[8 * record_byte[1:0] +: 8];
    end
  end

  assign msg_valid = !read_abort && (state == HEADER || (state == BODY && (padding || word_full)));

  wire last_header = header_byte == 3'd6;
  wire last_record = record_count + 1'b1 == message_records && record_byte == 5'd31;
  wire last_answer = records_left == 16'(message_records);

  assign msg_last = state == HEADER ? last_header && message_records == '0 && last_answer :
                                      last_record && last_answer;

  wire send       = msg_valid && msg_ready;
  wire word_used  = state == BODY && !padding && send && record_byte[1:0] == 2'd3;
  wire word_taken = word_valid && word_ready;

  assign word_ready = state == DRAIN || (state == BODY && !padding && (!word_full || word_used));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      first           <= '0;
      read_count_q    <= '0;
      records_left    <= '0;
      message_records <= '0;
      header_byte     <= '0;
      record_byte     <= '0;
      record_count    <= '0;
      words_left      <= '0;
      padding         <= 1'b0;
      word_full       <= 1'b0;
      word_q          <= '0;
    end else begin
      if (word_taken) begin
        word_q     <= word_data;
        words_left <= words_left - 1'b1;
      end
      if (word_taken) word_full <= 1'b1;
      else if (word_used) word_full <= 1'b0;

      case (state)
        IDLE: if (read_valid) begin
          first        <= read_first[19:0];
          read_count_q <= read_count;
          records_left <= read_count;
          words_left   <= {1'b0, read_count, 3'd0};
          padding      <= 1'b0;
          word_full    <= 1'b0;
          state        <= read_count == '0 ? state_e'(HEADER) : state_e'(REQUEST);
          header_byte  <= '0;
          message_records <= read_count > 16'(RECORDS_PER_MESSAGE) ?
                             11'(RECORDS_PER_MESSAGE) : 11'(read_count);
        end
        REQUEST: begin
          if (req_in_reset) padding <= 1'b1;
          if (req_ready || req_in_reset) state <= HEADER;
        end
        HEADER: if (send) begin
          header_byte <= header_byte + 1'b1;
          if (last_header) begin
            header_byte  <= '0;
            record_byte  <= '0;
            record_count <= '0;
            state        <= message_records == '0 ? state_e'(IDLE) : state_e'(BODY);
          end
        end
        BODY: if (send) begin
          record_byte <= record_byte + 1'b1;
          if (record_byte == 5'd31) begin
            record_count <= record_count + 1'b1;
            if (last_record) begin
              records_left    <= records_left - 16'(message_records);
              first           <= first + 20'(message_records);
              message_records <= records_left - 16'(message_records) > 16'(RECORDS_PER_MESSAGE) ?
                                 11'(RECORDS_PER_MESSAGE) :
                                 11'(records_left - 16'(message_records));
              state           <= last_answer ? state_e'(IDLE) : state_e'(HEADER);
            end
          end
        end
        DRAIN: if (words_left == '0 || (words_left == 20'd1 && word_taken) || lost_source)
          state <= IDLE;
        default: state <= IDLE;
      endcase

      if ((state == HEADER || state == BODY) && lost_source) padding <= 1'b1;

      // an abort leaves the words still on their way to be drained
      if (read_abort && (state == REQUEST || state == HEADER || state == BODY)) begin
        state <= (state == REQUEST || padding) ? state_e'(IDLE) : state_e'(DRAIN);
      end
    end
  end

endmodule
