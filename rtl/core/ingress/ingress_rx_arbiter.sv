module ingress_rx_arbiter
  import np_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        enable,
  input  logic                        credit_ok,

  input  logic [PORTS-1:0]            rx_avail,
  output logic [PORTS-1:0]            rx_rd,
  input  logic [PORTS-1:0][BEAT_W-1:0] rx_data,
  // sop and bytes follow from the length and are only checked in simulation
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PORTS-1:0]            rx_sop,
  input  logic [PORTS-1:0]            rx_eop,
  input  logic [PORTS-1:0][3:0]       rx_bytes,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [PORTS-1:0][LEN_W-1:0] rx_len,
  input  logic [PORTS-1:0]            rx_in_reset,
  input  logic [PORTS-1:0]            rx_link_up,
  input  logic [PORTS-1:0]            rx_clk_alive,

  input  logic                        fs_alloc_valid,
  output logic                        fs_alloc_ready,
  input  logic [CELL_W-1:0]           fs_alloc_cell,
  output logic                        fs_we,
  output logic [CELL_W+1:0]           fs_waddr,
  output logic [BEAT_W-1:0]           fs_wdata,
  output logic                        fs_link_we,
  output logic [CELL_W-1:0]           fs_link_cell,
  output logic [CELL_W-1:0]           fs_link_next,
  output logic                        fs_abort,
  output logic [CELL_W-1:0]           fs_abort_head,
  output logic [5:0]                  fs_abort_cells,

  output logic                        beat_valid,
  output logic [BEAT_W-1:0]           beat_data,
  output logic [6:0]                  beat_index,
  output logic                        beat_sop,
  output logic                        beat_eop,
  output logic [1:0]                  beat_port,
  output logic [LEN_W-1:0]            beat_length,
  output logic [CELL_W-1:0]           beat_cell,

  output logic                        frame_start,
  output logic                        frame_abort,
  output logic [PORTS-1:0]            rx_frame_taken
);

  logic              in_frame;
  logic [1:0]        current_port;
  logic [6:0]        beat_count;
  logic [CELL_W-1:0] current_cell;
  logic [CELL_W-1:0] head_cell;
  logic [5:0]        cell_count;
  logic [CELL_W-1:0] spare [2];
  logic [1:0]        spare_count;

  // port choice
  logic [PORTS-1:0] eligible;
  logic [1:0]       pick;
  logic             pick_found;

  assign eligible = rx_avail & rx_link_up & rx_clk_alive & ~rx_in_reset;

  always_comb begin
    pick       = current_port;
    pick_found = 1'b0;
    for (int step = 1; step <= PORTS; step++) begin
      if (!pick_found && eligible[2'(current_port + step)]) begin
        pick       = 2'(current_port + step);
        pick_found = 1'b1;
      end
    end
  end

  // read decision
  logic       need_cell;
  logic       spare_ok;
  logic       start;
  logic       resume;
  logic       read;
  logic       abort_now;
  logic [1:0] read_port;
  logic       consume;

  assign spare_ok  = spare_count != 2'd0;
  assign need_cell = beat_count[1:0] == 2'd0;
  assign start     = !in_frame && enable && credit_ok && spare_ok && pick_found;
  assign resume    = in_frame && rx_avail[current_port] && !rx_in_reset[current_port] &&
                     (!need_cell || spare_ok);
  assign abort_now = in_frame && rx_in_reset[current_port];
  assign read      = start || resume;
  assign read_port = in_frame ? current_port : pick;
  assign consume   = start || (resume && need_cell);

  always_comb begin
    rx_rd = '0;
    rx_rd[read_port] = read;
  end

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame     <= 1'b0;
      current_port <= 2'd3;
      beat_count   <= '0;
    end else if (abort_now) begin
      in_frame <= 1'b0;
    end else if (read) begin
      current_port <= read_port;
      in_frame     <= !rx_eop[read_port];
      beat_count   <= start ? 7'd1 : beat_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) current_cell <= spare[0];
    if (start)   head_cell    <= spare[0];
    if (consume) cell_count   <= start ? 6'd1 : cell_count + 6'd1;
  end

  // cell prefetch, two deep
  logic take;
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;
  end

  assign fs_alloc_ready = running && spare_count != 2'd2;
  assign take           = fs_alloc_valid && fs_alloc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) spare_count <= '0;
    else        spare_count <= spare_count + {1'b0, take} - {1'b0, consume};
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      spare[0] <= spare_count == 2'd2 ? spare[1] : fs_alloc_cell;
      spare[1] <= fs_alloc_cell;
    end else if (take) begin
      if (spare_count == 2'd0) spare[0] <= fs_alloc_cell;
      else                     spare[1] <= fs_alloc_cell;
    end
  end

  // beat register
  logic          write_link;
  logic [CELL_W-1:0] write_cell;

  assign write_cell = consume ? spare[0] : current_cell;
  assign write_link = resume && need_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid     <= 1'b0;
      fs_link_we     <= 1'b0;
      fs_abort       <= 1'b0;
      frame_start    <= 1'b0;
      rx_frame_taken <= '0;
    end else begin
      beat_valid     <= read;
      fs_link_we     <= write_link;
      fs_abort       <= abort_now;
      frame_start    <= start;
      rx_frame_taken <= rx_rd & rx_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      beat_data   <= rx_data[read_port];
      beat_index  <= start ? 7'd0 : beat_count;
      beat_sop    <= start;
      beat_eop    <= rx_eop[read_port];
      beat_port   <= read_port;
      beat_cell   <= write_cell;
    end
    if (start) beat_length <= rx_len[read_port];
  end

  always_ff @(posedge clk) begin
    if (write_link) begin
      fs_link_cell <= current_cell;
      fs_link_next <= spare[0];
    end
    if (abort_now) begin
      fs_abort_head  <= head_cell;
      fs_abort_cells <= cell_count;
    end
  end

  assign frame_abort = fs_abort;
  assign fs_we       = beat_valid;
  assign fs_waddr    = {beat_cell, beat_index[1:0]};
  assign fs_wdata    = beat_data;

`ifndef SYNTHESIS
  // bridge contract
  logic [LEN_W-1:0] frame_length;

  assign frame_length = start ? rx_len[read_port] : beat_length;

  always_ff @(posedge clk) begin
    if (start) begin
      assert (rx_sop[read_port])
        else $error("%m: port %0d frame without sop", read_port);
      assert (rx_len[read_port] >= 11'd64 && rx_len[read_port] <= 11'd1522)
        else $error("%m: port %0d length %0d", read_port, rx_len[read_port]);
    end
    if (resume)
      assert (!rx_sop[read_port])
        else $error("%m: port %0d sop inside a frame", read_port);
    if (read && rx_eop[read_port])
      assert ((start ? 7'd0 : beat_count) == 7'((32'(frame_length) + 32'd15) / 32'd16 - 32'd1)
              && rx_bytes[read_port] == 4'(frame_length))
        else $error("%m: port %0d eop does not match the length", read_port);
  end
`endif

endmodule
