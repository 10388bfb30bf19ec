module stats
  import np_pkg::*;
#(
  parameter int SOURCES = 8,
  // counter index of each source in the 512-entry counter memory
  parameter logic [SOURCES-1:0][8:0] INDEX = '0,
  // sources whose amount can exceed one per cycle keep 16-bit sums, the
  // others 7 bits, enough for one event a cycle over a whole scan
  parameter logic [SOURCES-1:0]      WIDE  = '0
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [SOURCES-1:0]          ev_valid,
  input  logic [SOURCES-1:0][10:0]    ev_amount,   // zero counts one

  input  logic                        rule_valid,
  input  logic [RULE_W-1:0]           rule_index,
  input  logic [LEN_W-1:0]            rule_length,

  input  logic                        clear,

  input  logic                        rd_req,
  input  logic [15:0]                 rd_addr,
  output logic                        rd_valid,
  output logic [35:0]                 rd_data,

  output logic                        ready
);

  // after reset or a clear every memory is zeroed by a sweep
  logic        sweeping, booting;
  logic [11:0] sweep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      booting  <= 1'b1;
      sweep    <= '0;
    end else if (clear) begin
      sweeping <= 1'b1;
      sweep    <= '0;
    end else if (sweeping) begin
      sweep <= sweep + 1'b1;
      if (sweep == 12'(RULES - 1)) begin
        sweeping <= 1'b0;
        booting  <= 1'b0;
      end
    end
  end

  // only the sweep after reset holds ingress back; during a clear's sweep
  // every event is dropped instead, so the datapath never waits for it
  assign ready = !booting;

  // events and reads stop in the clear cycle too, so that nothing read or
  // summed before the clear lands after it
  logic halt;
  assign halt = clear || sweeping;

  // pending increments per source; a scan visits one source a cycle and
  // moves its sum into the counter memory, so a source waits at most
  // SOURCES cycles, which the 16-bit sums cover at line rate
  localparam int SW = $clog2(SOURCES);

  logic [SOURCES-1:0][15:0] pending;
  logic [SW-1:0]            scan;

  // host read decode
  logic        main_host, rule_host, other_host;
  logic        decode_main;
  logic [8:0]  decode_index;

  always_comb begin
    decode_main  = 1'b0;
    decode_index = '0;
    if (rd_addr >= 16'h0020 && rd_addr <= 16'h0041) begin
      decode_main  = 1'b1;
      decode_index = 9'(rd_addr - 16'h0020);
    end else if (rd_addr >= 16'h0100 && rd_addr < 16'h0180) begin
      decode_main  = 1'b1;
      decode_index = 9'(rd_addr - 16'h0100 + 16'd64);
    end
  end

  logic        read_pending;
  logic        read_main, read_packets, read_bytes, read_pair;
  logic [8:0]  read_main_index;
  logic [10:0] read_rule_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      read_main       <= 1'b0;
      read_packets    <= 1'b0;
      read_bytes      <= 1'b0;
      read_pair       <= 1'b0;
      read_main_index <= '0;
      read_rule_index <= '0;
    end else begin
      if (rd_req) begin
        read_pending    <= 1'b1;
        read_main       <= decode_main;
        read_packets    <= rd_addr[15:11] == 5'b00010;
        read_bytes      <= rd_addr[15:11] == 5'b00100;
        read_pair       <= rd_addr == 16'h000F;
        read_main_index <= decode_index;
        read_rule_index <= rd_addr[10:0];
      end else if (main_host || rule_host || other_host) begin
        read_pending <= 1'b0;
      end
    end
  end

  // main memory: global and port counters
  logic        m_we, m_re;
  logic [8:0]  m_waddr, m_raddr;
  logic [35:0] m_wdata, m_rdata;

  tw_ram_sdp #(.WIDTH(36), .DEPTH(512)) main_ram (
    .clk, .we(m_we), .waddr(m_waddr), .wdata(m_wdata),
    .re(m_re), .raddr(m_raddr), .rdata(m_rdata)
  );

  logic        f_valid;
  logic [8:0]  f_index;
  logic [15:0] f_amount;

  // a host read takes the cycle unless its counter is being written
  assign main_host = read_pending && read_main && !halt &&
                     !(f_valid && f_index == read_main_index);

  logic flush_go;
  assign flush_go = !halt && !main_host;

  assign m_re    = flush_go || main_host;
  assign m_raddr = main_host ? read_main_index : INDEX[scan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan     <= '0;
      pending  <= '0;
      f_valid  <= 1'b0;
      f_index  <= '0;
      f_amount <= '0;
    end else begin
      for (int i = 0; i < SOURCES; i++) begin
        automatic logic [15:0] add = ev_valid[i] ? (ev_amount[i] == 0 ? 16'd1 : 16'(ev_amount[i])) : 16'd0;
        if (flush_go && scan == SW'(i)) pending[i] <= add;
        else pending[i] <= pending[i] + add;
        if (!WIDE[i]) pending[i][15:7] <= '0;
        if (halt) pending[i] <= '0;
      end
      f_valid  <= flush_go;
      f_index  <= INDEX[scan];
      f_amount <= pending[scan];
      if (flush_go) scan <= scan == SW'(SOURCES - 1) ? '0 : scan + 1'b1;
    end
  end

  assign m_we    = sweeping || f_valid;
  assign m_waddr = sweeping ? sweep[8:0] : f_index;
  assign m_wdata = sweeping ? '0 : m_rdata + 36'(f_amount);

  // rule memories: packet and byte counters at one address, read and
  // written in the same cycles
  logic        r_we, r_re;
  logic [10:0] r_waddr, r_raddr;
  logic [35:0] r_wdata, r_rdata, b_wdata, b_rdata;

  tw_ram_sdp #(.WIDTH(36), .DEPTH(RULES)) rule_ram (
    .clk, .we(r_we), .waddr(r_waddr), .wdata(r_wdata),
    .re(r_re), .raddr(r_raddr), .rdata(r_rdata)
  );

  tw_ram_sdp #(.WIDTH(36), .DEPTH(RULES)) byte_ram (
    .clk, .we(r_we), .waddr(r_waddr), .wdata(b_wdata),
    .re(r_re), .raddr(r_raddr), .rdata(b_rdata)
  );

  // Back-to-back packets of one rule are merged before the read, up to
  // MERGE of them, and a counter written in this cycle is forwarded instead
  // of read again. The cap bounds the sums; the core's merge unit issues a
  // packet at most every seven cycles, so there a run is one packet long.
  localparam int MERGE   = 16;
  localparam int COUNT_W = $clog2(MERGE + 1);
  localparam int BYTES_W = $clog2(MERGE * (2 ** LEN_W - 1) + 1);

  logic               q_valid;
  logic [10:0]        q_index;
  logic [COUNT_W-1:0] q_count;
  logic [BYTES_W-1:0] q_bytes;
  logic               w_valid;
  logic [10:0]        w_index;
  logic [COUNT_W-1:0] w_count;
  logic [BYTES_W-1:0] w_bytes;
  logic               w_forward;
  logic [35:0]        last_packets, last_bytes;

  wire q_same   = rule_valid && 11'(rule_index) == q_index;
  wire q_full   = q_count == COUNT_W'(MERGE);
  wire q_go     = q_valid && !halt && (!q_same || q_full);
  wire conflict = w_valid && w_index == q_index;

  assign rule_host = read_pending && (read_packets || read_bytes) && !halt && !q_go &&
                     !(w_valid && w_index == read_rule_index);

  assign r_re    = (q_go && !conflict) || rule_host;
  assign r_raddr = rule_host ? read_rule_index : q_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid      <= 1'b0;
      q_index      <= '0;
      q_count      <= '0;
      q_bytes      <= '0;
      w_valid      <= 1'b0;
      w_index      <= '0;
      w_count      <= '0;
      w_bytes      <= '0;
      w_forward    <= 1'b0;
      last_packets <= '0;
      last_bytes   <= '0;
    end else begin
      w_valid   <= q_go;
      w_index   <= q_index;
      w_count   <= q_count;
      w_bytes   <= q_bytes;
      w_forward <= conflict;
      if (r_we) begin
        last_packets <= r_wdata;
        last_bytes   <= b_wdata;
      end
      if (halt) begin
        q_valid <= 1'b0;
      end else if (q_valid && q_same && !q_full) begin
        q_count <= q_count + 1'b1;
        q_bytes <= q_bytes + BYTES_W'(rule_length);
      end else if (rule_valid) begin
        q_valid <= 1'b1;
        q_index <= 11'(rule_index);
        q_count <= COUNT_W'(1);
        q_bytes <= BYTES_W'(rule_length);
      end else if (q_go) begin
        q_valid <= 1'b0;
      end
    end
  end

  assign r_we    = sweeping || w_valid;
  assign r_waddr = sweeping ? sweep[10:0] : w_index;
  assign r_wdata = sweeping ? '0 : (w_forward ? last_packets : r_rdata) + 36'(w_count);
  assign b_wdata = sweeping ? '0 : (w_forward ? last_bytes : b_rdata) + 36'(w_bytes);

  // pair and unused addresses need no memory cycle
  assign other_host = read_pending && !read_main && !read_packets && !read_bytes && !halt;

  // read data is returned the cycle after the host's read
  logic        main_host_d, packets_d, bytes_d, pair_d, miss_d;
  logic [35:0] pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_host_d <= 1'b0;
      packets_d   <= 1'b0;
      bytes_d     <= 1'b0;
      pair_d      <= 1'b0;
      miss_d      <= 1'b0;
      pair        <= '0;
    end else begin
      main_host_d <= main_host;
      packets_d   <= rule_host && read_packets;
      bytes_d     <= rule_host && read_bytes;
      pair_d      <= other_host && read_pair;
      miss_d      <= other_host && !read_pair;
      if (halt) pair <= '0;
      else if (packets_d) pair <= b_rdata;
    end
  end

  assign rd_valid = main_host_d || packets_d || bytes_d || pair_d || miss_d;
  assign rd_data  = main_host_d ? m_rdata :
                    packets_d   ? r_rdata :
                    bytes_d     ? b_rdata :
                    pair_d      ? pair    : '0;

endmodule
