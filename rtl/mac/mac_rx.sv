module mac_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        rxctl_rise,
  input  logic        rxctl_fall,

  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic [10:0] byte_index,
  output logic        byte_first,
  output logic        frame_end,
  output logic [2:0]  end_code,
  output logic [10:0] frame_length,
  output logic        link,
  output logic        mode_event,
  input  logic        hold
);

  localparam logic [31:0] RESIDUE = 32'hDEBB_20E3;

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, SKIP} state_e;

  // input register
  logic [7:0] data;
  logic       valid, error, status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data   <= '0;
      valid  <= 1'b0;
      error  <= 1'b0;
      status <= 1'b0;
    end else begin
      data   <= {rxd_fall, rxd_rise};
      valid  <= rxctl_rise;
      error  <= rxctl_rise ^ rxctl_fall;
      status <= !rxctl_rise && !rxctl_fall;
    end
  end

  // frame state
  state_e      state;
  logic [10:0] count;
  logic [31:0] crc, crc_next;
  logic        error_seen, oversize, wrong_mode, held;

  mac_crc32 crc32 (.crc(crc), .data(data), .next(crc_next));

  wire start  = valid && data == 8'hD5 && (state == IDLE || state == PREAMBLE);
  wire ending = state == DATA && !valid;
  // in-band status between frames: link in bit 0, speed in bits 2:1, duplex
  // in bit 3. Any state but link up at 1000 Mb/s full duplex is link down.
  wire status_ok = data[0] && data[2:1] == 2'b10 && data[3];
  wire cut       = status && !status_ok;

  logic [2:0] code;
  always_comb begin
    if (cut || held || hold) code = 3'd4;
    else if (error_seen)     code = 3'd6;
    else if (oversize)       code = 3'd3;
    else if (count < 11'd64) code = 3'd2;
    else if (crc != RESIDUE) code = 3'd1;
    else                     code = 3'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      count      <= '0;
      crc        <= '1;
      error_seen <= 1'b0;
      oversize   <= 1'b0;
      held       <= 1'b0;
      link       <= 1'b0;
      wrong_mode <= 1'b0;
      mode_event <= 1'b0;
    end else begin
      // a hold reads as link down, whatever the status says
      mode_event <= status && !hold && data[0] && !status_ok && !wrong_mode;
      if (hold) begin
        link       <= 1'b0;
        wrong_mode <= 1'b0;
      end else if (status) begin
        link       <= status_ok;
        wrong_mode <= data[0] && !status_ok;
      end

      case (state)
        IDLE, PREAMBLE: begin
          if (start) state <= DATA;
          else if (valid && data == 8'h55) state <= PREAMBLE;
          else if (valid) state <= SKIP;
          else state <= IDLE;
          count      <= '0;
          crc        <= '1;
          error_seen <= 1'b0;
          oversize   <= 1'b0;
          held       <= hold;
        end
        DATA: begin
          if (hold) held <= 1'b1;
          if (!valid) state <= IDLE;
          else begin
            crc <= crc_next;
            if (error) error_seen <= 1'b1;
            if (count == 11'd1522) oversize <= 1'b1;
            else count <= count + 1'b1;
          end
        end
        default: if (!valid) state <= IDLE;
      endcase
    end
  end

  // a frame cut by a reset of this domain is reported once the reset ends,
  // so the in-frame flag is kept outside the reset
  logic [1:0] started;
  logic       in_frame;
  wire        recovered = started == 2'b01;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) started <= 2'b00;
    else        started <= {started[0], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (start) in_frame <= 1'b1;
    else if (ending || recovered) in_frame <= 1'b0;
  end

  // byte stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid   <= 1'b0;
      byte_data    <= '0;
      byte_index   <= '0;
      byte_first   <= 1'b1;
      frame_end    <= 1'b0;
      end_code     <= '0;
      frame_length <= '0;
    end else begin
      byte_valid   <= state == DATA && valid && !oversize && count != 11'd1522;
      byte_data    <= data;
      byte_index   <= count;
      byte_first   <= count == '0;
      frame_end    <= ending || (recovered && in_frame);
      end_code     <= ending ? code : 3'd4;
      frame_length <= count;
    end
  end

endmodule
