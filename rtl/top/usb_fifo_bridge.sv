module usb_fifo_bridge #(
  parameter int READ_TURN  = 32,
  parameter int WRITE_TURN = 64,
  parameter int FIFO_LOG2  = 5
) (
  input  logic       usb_clk,
  input  logic       usb_rst_n,
  input  logic [7:0] pad_d_in,
  output logic [7:0] pad_d_out,
  output logic [7:0] pad_d_release,
  input  logic       pad_rxf_n,
  input  logic       pad_txe_n,
  output logic       pad_rd_n,
  output logic       pad_wr_n,
  output logic       pad_oe_n,
  output logic       pad_siwu_n,

  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       usb_rx_valid,
  output logic [7:0] usb_rx_data,
  input  logic       usb_rx_ready,
  input  logic       usb_tx_valid,
  input  logic [7:0] usb_tx_data,
  output logic       usb_tx_ready,
  output logic       usb_in_reset
);

  typedef enum logic [2:0] {IDLE, OPEN, READ, WRITE, TURN} bus_e;

  // inputs on the falling edge, in the input registers of the I/O cells. Their reset is
  // the active-high one of the output registers, since an I/O cell has a single reset.
  // nextpnr times these registers as if they were clocked on the rising edge, which is why
  // the bridge clock is constrained at twice its frequency.
  logic usb_arst;
  assign usb_arst = !usb_rst_n;

  (* syn_useioff *) logic [7:0] d_seen;
  (* syn_useioff *) logic       rxf_seen_n, txe_seen_n;

  always_ff @(negedge usb_clk or posedge usb_arst) begin
    if (usb_arst) begin
      d_seen     <= '0;
      rxf_seen_n <= 1'b1;
      txe_seen_n <= 1'b1;
    end else begin
      d_seen     <= pad_d_in;
      rxf_seen_n <= pad_rxf_n;
      txe_seen_n <= pad_txe_n;
    end
  end

  // byte streams to and from the core
  logic       host_valid, host_ready, device_valid, device_ready;
  logic [7:0] device_byte;
  logic [FIFO_LOG2:0] host_used;
  logic       host_in_reset, device_in_reset, host_core_in_reset, device_core_in_reset;

  tw_async_fifo #(.WIDTH(8), .DEPTH_LOG2(FIFO_LOG2)) to_core (
    .wr_clk(usb_clk), .wr_rst_n(usb_rst_n), .wr_valid(host_valid), .wr_ready(host_ready),
    .wr_data(d_seen), .wr_used(host_used), .wr_in_reset(host_in_reset),
    .rd_clk(core_clk), .rd_rst_n(core_rst_n), .rd_valid(usb_rx_valid), .rd_ready(usb_rx_ready),
    .rd_data(usb_rx_data), .rd_used(), .rd_in_reset(host_core_in_reset)
  );

  tw_async_fifo #(.WIDTH(8), .DEPTH_LOG2(FIFO_LOG2)) from_core (
    .wr_clk(core_clk), .wr_rst_n(core_rst_n), .wr_valid(usb_tx_valid), .wr_ready(usb_tx_ready),
    .wr_data(usb_tx_data), .wr_used(), .wr_in_reset(device_core_in_reset),
    .rd_clk(usb_clk), .rd_rst_n(usb_rst_n), .rd_valid(device_valid), .rd_ready(device_ready),
    .rd_data(device_byte), .rd_used(), .rd_in_reset(device_in_reset)
  );

  assign usb_in_reset = host_core_in_reset || device_core_in_reset;

  // bus turns
  bus_e state;
  logic prefer_read, pending, sent_any;
  logic [7:0] pending_byte;
  localparam int CW = $clog2(WRITE_TURN + 1);
  logic [CW-1:0] count;
  logic rd_n, wr_n, siwu_n;
  logic rd_n_next, wr_n_next, oe_n_next, siwu_n_next, d_oe_next;

  logic room, read_wanted, write_wanted, took_byte, accepted, refill;

  // a byte driven in one cycle can still arrive two cycles later
  assign room         = host_used <= (FIFO_LOG2+1)'((1 << FIFO_LOG2) - 4) && !host_in_reset;
  assign read_wanted  = !rxf_seen_n && room;
  assign write_wanted = (pending || device_valid) && !txe_seen_n && !device_in_reset;
  assign took_byte    = !rd_n && !rxf_seen_n;
  assign accepted     = !wr_n && !txe_seen_n;
  assign refill       = state == WRITE && (!pending || accepted);
  assign host_valid   = took_byte;
  assign device_ready = refill;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      pending      <= 1'b0;
      pending_byte <= '0;
    end else if (refill) begin
      pending      <= device_valid;
      pending_byte <= device_byte;
    end
  end

  always_comb begin
    rd_n_next   = 1'b1;
    wr_n_next   = 1'b1;
    oe_n_next   = 1'b1;
    siwu_n_next = 1'b1;
    d_oe_next   = 1'b0;
    case (state)
      OPEN:  oe_n_next = 1'b0;
      READ:  if (read_wanted && count < CW'(READ_TURN)) begin
               oe_n_next = 1'b0;
               rd_n_next = 1'b0;
             end
      WRITE: if ((refill ? device_valid : pending) && !txe_seen_n && count < CW'(WRITE_TURN)) begin
               d_oe_next = 1'b1;
               wr_n_next = 1'b0;
             end
      TURN:  siwu_n_next = !(sent_any && !pending && !device_valid);
      default: ;
    endcase
  end

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      state       <= IDLE;
      prefer_read <= 1'b1;
      sent_any    <= 1'b0;
      count       <= '0;
    end else begin
      case (state)
        IDLE: begin
          count    <= '0;
          sent_any <= 1'b0;
          if (read_wanted && (prefer_read || !write_wanted)) state <= OPEN;
          else if (write_wanted)                             state <= WRITE;
        end
        OPEN:  state <= READ;
        READ: begin
          count <= count + 1'b1;
          if (rd_n_next) begin
            state       <= TURN;
            prefer_read <= 1'b0;
          end
        end
        WRITE: begin
          count <= count + 1'b1;
          if (accepted) sent_any <= 1'b1;
          if (wr_n_next) begin
            state       <= TURN;
            prefer_read <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // copies of what the pads drive, for the logic above
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      rd_n <= 1'b1;
      wr_n <= 1'b1;
    end else begin
      rd_n <= rd_n_next;
      wr_n <= wr_n_next;
    end
  end

  assign siwu_n = siwu_n_next;

  // output registers in the I/O cells. Each data pin has its own enable register, which
  // holds the tristate control itself (high releases the pin), so the turn onto the bus
  // depends on no fabric route.

  OFS1P3BX rd_reg   (.PD(usb_arst), .D(rd_n_next),   .SP(1'b1), .SCLK(usb_clk), .Q(pad_rd_n));
  OFS1P3BX wr_reg   (.PD(usb_arst), .D(wr_n_next),   .SP(1'b1), .SCLK(usb_clk), .Q(pad_wr_n));
  OFS1P3BX oe_reg   (.PD(usb_arst), .D(oe_n_next),   .SP(1'b1), .SCLK(usb_clk), .Q(pad_oe_n));
  OFS1P3BX siwu_reg (.PD(usb_arst), .D(siwu_n),      .SP(1'b1), .SCLK(usb_clk), .Q(pad_siwu_n));

  for (genvar i = 0; i < 8; i++) begin : data_out
    OFS1P3DX d_reg (.CD(usb_arst), .D(refill ? device_byte[i] : pending_byte[i]), .SP(1'b1),
                    .SCLK(usb_clk), .Q(pad_d_out[i]));
    OFS1P3BX enable_reg (.PD(usb_arst), .D(!d_oe_next), .SP(1'b1), .SCLK(usb_clk),
                         .Q(pad_d_release[i]));
  end

endmodule
