module mac_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_ready,
  output logic        row_read,
  input  logic [63:0] row_data,
  input  logic        row_eop,
  input  logic [2:0]  row_last,
  input  logic        stop,

  output logic [3:0]  txd_rise,
  output logic [3:0]  txd_fall,
  output logic        txctl_rise,
  output logic        txctl_fall
);

  // gap counts from 0, and the idle cycle that starts a frame is the twelfth
  localparam logic [3:0] GAP_LAST = 4'd10;

  typedef enum logic [2:0] {IDLE, PREAMBLE, SFD, DATA, GAP} state_e;

  state_e      state;
  logic [3:0]  count;
  logic [63:0] shift;
  logic        eop;
  logic [2:0]  last;

  logic [7:0]  out_data;
  logic        out_enable, out_error;

  wire at_last = count[2:0] == (eop ? last : 3'd7);

  // each row is fetched in the cycle after the previous one is taken. This
  // leaves five cycles to spare and keeps the read enable a flop.
  logic fetch;
  assign row_read = fetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      fetch      <= 1'b0;
      count      <= '0;
      shift      <= '0;
      eop        <= 1'b0;
      last       <= '0;
      out_data   <= '0;
      out_enable <= 1'b0;
      out_error  <= 1'b0;
    end else begin
      out_data   <= '0;
      out_enable <= 1'b0;
      out_error  <= 1'b0;
      fetch      <= 1'b0;
      case (state)
        IDLE: if (frame_ready && !stop) begin
          state <= PREAMBLE;
          count <= '0;
          fetch <= 1'b1;
        end
        PREAMBLE: begin
          out_data   <= 8'h55;
          out_enable <= 1'b1;
          count      <= count + 1'b1;
          if (count == 4'd6) state <= SFD;
        end
        SFD: begin
          out_data   <= 8'hD5;
          out_enable <= 1'b1;
          shift      <= row_data;
          eop        <= row_eop;
          last       <= row_last;
          fetch      <= !row_eop;
          count      <= '0;
          state      <= DATA;
        end
        DATA: begin
          out_data   <= shift[8*count[2:0] +: 8];
          out_enable <= 1'b1;
          count      <= count + 1'b1;
          // a flush mid-frame ends it with an error symbol
          if (stop) begin
            out_error <= 1'b1;
            state     <= GAP;
            count     <= '0;
          end else if (at_last) begin
            count <= '0;
            if (eop) state <= GAP;
            else begin
              shift <= row_data;
              eop   <= row_eop;
              last  <= row_last;
              fetch <= !row_eop;
            end
          end
        end
        default: begin
          count <= count + 1'b1;
          if (count == GAP_LAST) state <= IDLE;
        end
      endcase
    end
  end

  assign txd_rise   = out_data[3:0];
  assign txd_fall   = out_data[7:4];
  assign txctl_rise = out_enable;
  assign txctl_fall = out_enable ^ out_error;

endmodule
