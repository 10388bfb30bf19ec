module ingress_parser
  import np_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 beat_valid,
  input  logic [BEAT_W-1:0]    beat_data,
  input  logic [6:0]           beat_index,
  input  logic                 beat_sop,
  input  logic                 beat_eop,
  input  logic [1:0]           beat_port,
  input  logic [LEN_W-1:0]     beat_length,
  input  logic [CELL_W-1:0]    beat_cell,

  output logic                 parsed_valid,
  output ingress_pkg::summary_t parsed,
  output logic [263:0]         domain_key
);

  localparam int WINDOW = 96;

  // first six beats of the frame being read
  logic [7:0]        window [WINDOW];
  logic [1:0]        frame_port;
  logic [CELL_W-1:0] frame_head;
  logic [LEN_W-1:0]  frame_length;
  logic              frame_done;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_index < 7'd6)
      for (int i = 0; i < 16; i++)
        window[16 * beat_index[2:0] + i] <= beat_data[8 * i +: 8];
    if (beat_valid && beat_sop) begin
      frame_port   <= beat_port;
      frame_head   <= beat_cell;
      frame_length <= beat_length;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) frame_done <= 1'b0;
    else        frame_done <= beat_valid && beat_eop;
  end

  // Frames are at least four beats long, so the parse register and every stage
  // register keep a frame for at least four cycles. Stage three and the tagger
  // read earlier stages directly for this reason.
  logic [7:0]        bytes [WINDOW];
  logic [1:0]        port_0;
  logic [CELL_W-1:0] head_0;
  logic [LEN_W-1:0]  length_0;
  logic              valid_0;

  always_ff @(posedge clk) begin
    if (frame_done) begin
      bytes    <= window;
      port_0   <= frame_port;
      head_0   <= frame_head;
      length_0 <= frame_length;
    end
  end

  // stage one: tag and network header position
  logic             vlan_1;
  logic [15:0]      ethertype_1;
  logic [11:0]      vid_1;
  logic [7:0]       l3_1 [40];
  logic [4:0]       header_limit_1;
  logic [4:0]       flags_limit_1;
  logic             valid_1;

  always_ff @(posedge clk) begin
    logic has_tag;
    if (valid_0) begin
      has_tag       = {bytes[12], bytes[13]} == 16'h8100;
      vlan_1        <= has_tag;
      ethertype_1   <= has_tag ? {bytes[16], bytes[17]} : {bytes[12], bytes[13]};
      vid_1         <= {bytes[14][3:0], bytes[15]};
      for (int i = 0; i < 40; i++)
        l3_1[i] <= has_tag ? bytes[18 + i] : bytes[14 + i];
      // A header ends at byte 14 + 4 x m. The largest m that keeps the header
      // end, and the TCP flags byte at 28 + 4 x m, inside the frame without
      // its FCS and inside the window leaves stage two a five-bit compare.
      header_limit_1 <= limit(length_0 - LEN_W'(4 + 14), 5'((WINDOW - 14) / 4));
      flags_limit_1  <= limit(length_0 - LEN_W'(4 + 28), 5'((WINDOW - 28) / 4));
    end
  end

  function automatic logic [4:0] limit(logic [LEN_W-1:0] room, logic [4:0] cap);
    logic [LEN_W-1:0] steps;
    steps = room >> 2;
    return steps > LEN_W'(cap) ? cap : 5'(steps);
  endfunction

  // stage two: header checks and transport position
  logic         ipv4_2, ipv6_2, malformed_2, fragment_2, l4_2, tcp_2, tcp_flags_2;
  logic [7:0]   protocol_2;
  logic [5:0]   dscp_2;
  logic [3:0]   l4_slot_2;
  logic [127:0] source_2, destination_2;
  logic         valid_2;

  always_ff @(posedge clk) begin
    logic       ipv4_type, ipv6_type, ipv4_ok, ipv6_ok, ip_ok, non_first;
    logic [3:0] ihl;
    logic [4:0] ipv4_steps, ipv6_steps;
    logic       ports_fit, flags_fit;
    logic [7:0] protocol;

    if (valid_1) begin
      ipv4_type  = ethertype_1 == 16'h0800;
      ipv6_type  = ethertype_1 == 16'h86DD;
      ihl        = l3_1[0][3:0];
      ipv4_steps = {1'b0, ihl} + {4'd0, vlan_1};
      ipv6_steps = 5'd10 + {4'd0, vlan_1};

      ipv4_ok = ipv4_type && l3_1[0][7:4] == 4'd4 && ihl >= 4'd5 &&
                {l3_1[2], l3_1[3]} >= {10'd0, ihl, 2'b00} && ipv4_steps <= header_limit_1;
      ipv6_ok = ipv6_type && l3_1[0][7:4] == 4'd6 && ipv6_steps <= header_limit_1;
      ip_ok   = ipv4_ok || ipv6_ok;

      protocol  = ipv4_ok ? l3_1[9] : l3_1[6];
      non_first = ipv4_ok && {l3_1[6][4:0], l3_1[7]} != 13'd0;
      // both header kinds are checked side by side to keep the adders in parallel
      ports_fit = ipv4_ok ? ipv4_steps < header_limit_1 : ipv6_steps < header_limit_1;
      flags_fit = ipv4_ok ? ipv4_steps <= flags_limit_1 : ipv6_steps <= flags_limit_1;

      ipv4_2      <= ipv4_ok;
      ipv6_2      <= ipv6_ok;
      malformed_2 <= (ipv4_type || ipv6_type) && !ip_ok;
      fragment_2  <= ipv4_ok && (l3_1[6][5] || non_first);
      tcp_2       <= ip_ok && protocol == 8'd6;
      l4_2        <= ip_ok && (protocol == 8'd6 || protocol == 8'd17) && !non_first &&
                     ports_fit;
      tcp_flags_2 <= flags_fit;
      protocol_2  <= protocol;
      dscp_2      <= ipv4_ok ? l3_1[1][7:2] : {l3_1[0][3:0], l3_1[1][7:6]};
      // a well-formed header ends at byte 34 or later
      l4_slot_2   <= 4'((ipv4_ok ? ipv4_steps : ipv6_steps) - 5'd5);

      for (int i = 0; i < 16; i++) begin
        source_2[127 - 8 * i -: 8]      <= ipv6_ok ? l3_1[8 + i]  :
                                           ipv4_ok && i < 4 ? l3_1[12 + i] : 8'd0;
        destination_2[127 - 8 * i -: 8] <= ipv6_ok ? l3_1[24 + i] :
                                           ipv4_ok && i < 4 ? l3_1[16 + i] : 8'd0;
      end
    end
  end

  // stage three: transport fields, summary and domain key
  always_ff @(posedge clk) begin
    logic [31:0] ports;
    logic [7:0]  tcp_flags;

    if (valid_2) begin
      ports     = '0;
      tcp_flags = '0;
      for (int k = 0; k < 12; k++)
        if (l4_slot_2 == 4'(k)) begin
          ports     = {bytes[34 + 4 * k], bytes[35 + 4 * k], bytes[36 + 4 * k], bytes[37 + 4 * k]};
          tcp_flags = bytes[47 + 4 * k];
        end

      parsed.head              <= head_0;
      parsed.length            <= length_0;
      parsed.port              <= port_0;
      parsed.flags             <= {malformed_2, fragment_2, tcp_2, l4_2, ipv6_2, ipv4_2, vlan_1};
      parsed.tcp_flags_present <= l4_2 && tcp_2 && tcp_flags_2;
      parsed.vid               <= vid_1;
      parsed.ethertype         <= ethertype_1;
      parsed.protocol          <= protocol_2;
      parsed.dscp              <= dscp_2;
      parsed.source_port       <= ports[31:16];
      parsed.destination_port  <= ports[15:0];
      parsed.tcp_flags         <= tcp_flags;
      parsed.source            <= source_2;
      parsed.destination       <= destination_2;

      if (ipv4_2)
        domain_key <= {8'h01, source_2[127:96], destination_2[127:96], 192'd0};
      else if (ipv6_2)
        domain_key <= {8'h02, source_2, destination_2};
      else
        domain_key <= {8'h00, bytes[0], bytes[1], bytes[2], bytes[3], bytes[4], bytes[5],
                       bytes[6], bytes[7], bytes[8], bytes[9], bytes[10], bytes[11],
                       ethertype_1, 144'd0};
    end
  end

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0      <= 1'b0;
      valid_1      <= 1'b0;
      valid_2      <= 1'b0;
      parsed_valid <= 1'b0;
    end else begin
      valid_0      <= frame_done;
      valid_1      <= valid_0;
      valid_2      <= valid_1;
      parsed_valid <= valid_2;
    end
  end

endmodule
