module egress_rewrite
  import np_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // beats as read, the cycle after the read; rewrite and length with the first beat
  input  logic                  in_valid,
  input  logic [1:0]            in_port,
  input  logic                  in_sop,
  input  logic                  in_eop,
  input  logic [3:0]            in_bytes,
  input  logic [BEAT_W-1:0]     in_data,
  input  rewrite_t              in_rewrite,
  input  logic [LEN_W-1:0]      in_length,

  // transmit bridges
  output logic [PORTS-1:0]      tx_wr,
  output logic [BEAT_W-1:0]     tx_data,
  output logic                  tx_eop,
  output logic [3:0]            tx_bytes,
  input  logic [PORTS-1:0]      tx_in_reset
);

  // The FCS is corrected by the CRC of D xor D' (zero initial value, no final
  // inversion), advanced over zero bytes in the cycles after beats 1 to b - 1
  // of the frame. A tagged frame's difference is taken at the untagged offsets,
  // since leading zero bytes leave that CRC unchanged, and its advance is four
  // bytes shorter.
  localparam logic [31:0] POLY = 32'hEDB8_8320;

  function automatic logic [31:0] crc_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] next = state;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? POLY : 32'h0);
    return next;
  endfunction

  // difference words at bytes 14 and 24, most significant byte first, advanced
  // to byte 44
  function automatic logic [31:0][31:0] sigma_columns();
    logic [31:0][31:0] columns;
    for (int k = 0; k < 32; k++) begin
      logic [31:0] state = '0;
      logic [31:0] delta = 32'(1) << k;
      for (int n = 0; n < 44; n++) begin
        logic [7:0] data = '0;
        if (n == 14) data = delta[15:8];
        if (n == 15) data = delta[7:0];
        if (n == 24) data = delta[31:24];
        if (n == 25) data = delta[23:16];
        state = crc_byte(state, data);
      end
      columns[k] = state;
    end
    return columns;
  endfunction

  function automatic logic [31:0][31:0] advance_columns(input int bytes);
    logic [31:0][31:0] columns;
    for (int k = 0; k < 32; k++) begin
      logic [31:0] state = 32'(1) << k;
      for (int n = 0; n < bytes; n++) state = crc_byte(state, 8'h00);
      columns[k] = state;
    end
    return columns;
  endfunction

  localparam logic [31:0][31:0] SIGMA      = sigma_columns();
  localparam logic [31:0][31:0] ADVANCE_1  = advance_columns(1);
  localparam logic [31:0][31:0] ADVANCE_2  = advance_columns(2);
  localparam logic [31:0][31:0] ADVANCE_4  = advance_columns(4);
  localparam logic [31:0][31:0] ADVANCE_8  = advance_columns(8);
  localparam logic [31:0][31:0] ADVANCE_16 = advance_columns(16);

  function automatic logic [31:0] apply(input logic [31:0][31:0] columns, input logic [31:0] x);
    logic [31:0] y = '0;
    for (int k = 0; k < 32; k++) if (x[k]) y = y ^ columns[k];
    return y;
  endfunction

  function automatic logic [15:0] marked(input logic [15:0] word, input rewrite_kind_e kind,
                                         input logic [5:0] dscp);
    return kind == REWRITE_IPV6 ? {word[15:12], dscp, word[5:0]} : {word[15:8], dscp, word[1:0]};
  endfunction

  // input register, with the FCS position
  logic              a_valid, a_sop, a_eop;
  logic [1:0]        a_port;
  logic [3:0]        a_bytes;
  logic [BEAT_W-1:0] a_data;
  rewrite_t          a_rewrite;
  logic [6:0]        a_fcs_beat;
  logic [3:0]        a_fcs_offset;
  logic [LEN_W-1:0]  fcs_start;

  assign fcs_start = in_length - 11'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) a_valid <= 1'b0;
    else a_valid <= in_valid && !tx_in_reset[in_port];
  end

  always_ff @(posedge clk) begin
    a_port       <= in_port;
    a_sop        <= in_sop;
    a_eop        <= in_eop;
    a_bytes      <= in_bytes;
    a_data       <= in_data;
    a_rewrite    <= in_rewrite;
    a_fcs_beat   <= fcs_start[10:4];
    a_fcs_offset <= fcs_start[3:0];
  end

  // the register's bytes in wire order
  logic [15:0][7:0] a_octet;
  assign a_octet = a_data;

  // frame state per port
  logic [PORTS-1:0]            on;
  rewrite_t [PORTS-1:0]        frame_rewrite;
  logic [PORTS-1:0]            vlan_tag;
  logic [PORTS-1:0][15:0]      first_word;
  logic [PORTS-1:0][6:0]       beat_index, fcs_beat;
  logic [PORTS-1:0][3:0]       fcs_offset;
  logic [PORTS-1:0][31:0]      crc;

  // this beat
  logic        b_on, b_tag;
  rewrite_t    b_rewrite;
  logic [6:0]  b_index, b_fcs_beat;
  logic [3:0]  b_fcs_offset;
  logic [31:0] b_crc;

  always_comb begin
    b_on         = a_sop ? a_rewrite.kind != REWRITE_NONE : on[a_port];
    b_rewrite    = a_sop ? a_rewrite : frame_rewrite[a_port];
    b_tag        = a_sop ? {a_octet[12], a_octet[13]} == 16'h8100 : vlan_tag[a_port];
    b_index      = a_sop ? 7'd0 : beat_index[a_port];
    b_fcs_beat   = a_sop ? a_fcs_beat : fcs_beat[a_port];
    b_fcs_offset = a_sop ? a_fcs_offset : fcs_offset[a_port];
    b_crc        = crc[a_port];
  end

  // header fields
  logic [15:0] old_word, new_word, old_sum, new_sum, not_word, not_sum, wrapped;
  logic [17:0] total;
  logic [16:0] folded;

  always_comb begin
    old_word = b_tag ? {a_octet[2], a_octet[3]} : first_word[a_port];
    new_word = marked(old_word, b_rewrite.kind, b_rewrite.dscp);
    old_sum  = b_tag ? {a_octet[12], a_octet[13]} : {a_octet[8], a_octet[9]};
    not_word = ~old_word;
    not_sum  = ~old_sum;
    total    = {2'b00, not_sum} + {2'b00, not_word} + {2'b00, new_word};
    folded   = {1'b0, total[15:0]} + {15'd0, total[17:16]};
    wrapped  = folded[15:0] + {15'd0, folded[16]};
    new_sum  = ~wrapped;
  end

  // rewritten beat
  logic [15:0][7:0] b_octet;
  logic [15:0]      first_new;
  logic             fcs_here, fcs_rest;

  assign fcs_here  = b_index == b_fcs_beat;
  assign fcs_rest  = b_index == b_fcs_beat + 7'd1;
  assign first_new = marked({a_octet[14], a_octet[15]}, b_rewrite.kind, b_rewrite.dscp);

  always_comb begin
    b_octet = a_octet;
    if (b_on) begin
      if (b_index == 7'd0 && !b_tag) {b_octet[14], b_octet[15]} = first_new;
      if (b_index == 7'd1) begin
        if (b_tag) {b_octet[2], b_octet[3]} = new_word;
        if (b_rewrite.kind == REWRITE_IPV4) begin
          if (b_tag) {b_octet[12], b_octet[13]} = new_sum;
          else       {b_octet[8], b_octet[9]} = new_sum;
        end
      end
      if (fcs_here || fcs_rest)
        for (int k = 0; k < 16; k++) begin
          automatic logic [4:0] rel = {fcs_rest, 4'(k)} - {1'b0, b_fcs_offset};
          if (rel < 5'd4) b_octet[k] = a_octet[k] ^ b_crc[8*rel[1:0] +: 8];
        end
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      on[a_port]         <= b_on;
      frame_rewrite[a_port] <= b_rewrite;
      vlan_tag[a_port]     <= b_tag;
      beat_index[a_port] <= b_index + 7'd1;
      fcs_beat[a_port]   <= b_fcs_beat;
      fcs_offset[a_port] <= b_fcs_offset;
      if (a_sop) first_word[a_port] <= {a_octet[14], a_octet[15]};
    end
  end

  // CRC steps, in the cycle after a beat of the port: 12 + a[2:0] bytes after
  // beat 1, 8 x a[4:3] after beat 2 and 16 after each later beat before the FCS,
  // with a = 4 + o - 4 x tag
  logic [4:0]  advance;
  logic        x_valid, x_sigma, x_long;
  logic [1:0]  x_port;
  logic [2:0]  x_select;
  logic [15:0] x_word, x_sum;

  assign advance = 5'd4 + {1'b0, b_fcs_offset} - (b_tag ? 5'd4 : 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) x_valid <= 1'b0;
    else x_valid <= a_valid && b_on && b_index != 7'd0 && b_index < b_fcs_beat &&
                    !(b_index == 7'd2 && advance[4:3] == 2'd0);
  end

  always_ff @(posedge clk) begin
    x_port   <= a_port;
    x_word   <= old_word ^ new_word;
    x_sum    <= b_rewrite.kind == REWRITE_IPV4 ? old_sum ^ new_sum : 16'h0;
    x_sigma  <= b_index == 7'd1;
    x_select <= advance[2:0];
    x_long   <= !(b_index == 7'd2 && advance[4:3] == 2'd1);
  end

  logic [31:0] sigma, sigma_1, sigma_2, sigma_4, shifted;

  always_comb begin
    sigma   = apply(SIGMA, {x_sum, x_word});
    sigma_1 = x_select[0] ? apply(ADVANCE_1, sigma) : sigma;
    sigma_2 = x_select[1] ? apply(ADVANCE_2, sigma_1) : sigma_1;
    sigma_4 = x_select[2] ? apply(ADVANCE_4, sigma_2) : sigma_2;
    shifted = x_long ? apply(ADVANCE_16, crc[x_port]) : apply(ADVANCE_8, crc[x_port]);
  end

  always_ff @(posedge clk)
    if (x_valid) crc[x_port] <= x_sigma ? sigma_4 : shifted;

  // output register
  logic       out_valid;
  logic [1:0] out_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_port  <= '0;
      tx_eop    <= 1'b0;
      tx_bytes  <= '0;
    end else begin
      out_valid <= a_valid && !tx_in_reset[a_port];
      out_port  <= a_port;
      tx_eop    <= a_eop;
      tx_bytes  <= a_bytes;
    end
  end

  always_ff @(posedge clk) tx_data <= b_octet;

  // a beat whose port went into reset since its read is dropped
  always_comb begin
    tx_wr = '0;
    if (out_valid && !tx_in_reset[out_port]) tx_wr[out_port] = 1'b1;
  end

`ifndef SYNTHESIS
  logic       last_valid;
  logic [1:0] last_port;
  always_ff @(posedge clk) begin
    last_valid <= a_valid;
    last_port  <= a_port;
    if (rst_n && a_valid && last_valid && last_port == a_port)
      $fatal(1, "%m: port %0d has beats in two cycles in a row", a_port);
    if (rst_n && a_valid && a_sop && a_rewrite.kind != REWRITE_NONE && a_fcs_beat < 7'd3)
      $fatal(1, "%m: rewrite of a frame under 64 bytes");
  end
`endif

endmodule
