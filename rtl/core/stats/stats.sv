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

  input  logic                        rd_req,
  input  logic [15:0]                 rd_addr,
  output logic                        rd_valid,
  output logic [35:0]                 rd_data,

  output logic                        ready
);

  // after reset both memories are cleared by a sweep
  logic        sweeping;
  logic [11:0] sweep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep    <= '0;
    end else if (sweeping) begin
      sweep <= sweep + 1'b1;
      if (sweep == 12'(RULES - 1)) sweeping <= 1'b0;
    end
  end
  assign ready = !sweeping;

  // pending increments per source; a scan visits one source a cycle and
  // moves its sum into the counter memory, so a source waits at most
  // SOURCES cycles, which the 16-bit sums cover at line rate
  localparam int SW = $clog2(SOURCES);

  logic [SOURCES-1:0][15:0] pending;
  logic [SW-1:0]            scan;

  logic main_host, rule_host;
  logic host_main_addr;
  logic [8:0]  host_main_index;

  always_comb begin
    host_main_addr  = 1'b0;
    host_main_index = '0;
    if (rd_addr >= 16'h0020 && rd_addr <= 16'h0040) begin
      host_main_addr  = 1'b1;
      host_main_index = 9'(rd_addr - 16'h0020);
    end else if (rd_addr >= 16'h0100 && rd_addr < 16'h0180) begin
      host_main_addr  = 1'b1;
      host_main_index = 9'(rd_addr - 16'h0100 + 16'd64);
    end
  end

  logic        read_pending;
  logic [15:0] read_addr;
  logic        read_main;
  logic [8:0]  read_main_index;
  logic        read_rule;

  assign read_rule = read_addr >= 16'h1000 && read_addr < 16'h1800;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      read_addr       <= '0;
      read_main       <= 1'b0;
      read_main_index <= '0;
    end else begin
      if (rd_req) begin
        read_pending    <= 1'b1;
        read_addr       <= rd_addr;
        read_main       <= host_main_addr;
        read_main_index <= host_main_index;
      end else if (main_host || rule_host || (read_pending && !read_main && !read_rule)) begin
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
  assign main_host = read_pending && read_main && !sweeping &&
                     !(f_valid && f_index == read_main_index);

  logic flush_go;
  assign flush_go = !sweeping && !main_host;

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

  // rule memory: packet counters, one increment a packet
  logic        r_we, r_re;
  logic [10:0] r_waddr, r_raddr;
  logic [35:0] r_wdata, r_rdata;

  tw_ram_sdp #(.WIDTH(36), .DEPTH(RULES)) rule_ram (
    .clk, .we(r_we), .waddr(r_waddr), .wdata(r_wdata),
    .re(r_re), .raddr(r_raddr), .rdata(r_rdata)
  );

  // back-to-back packets of one rule are merged before the read, and a
  // counter written in this cycle is forwarded instead of read again
  logic        q_valid;
  logic [10:0] q_index;
  logic [15:0] q_count;
  logic        w_valid;
  logic [10:0] w_index;
  logic [15:0] w_count;
  logic        w_forward;
  logic [35:0] last_written;

  wire q_same   = rule_valid && 11'(rule_index) == q_index;
  wire q_go     = q_valid && !sweeping && !q_same;
  wire conflict = w_valid && w_index == q_index;

  assign rule_host = read_pending && read_rule && !sweeping && !q_go &&
                     !(w_valid && w_index == 11'(read_addr - 16'h1000));

  assign r_re    = (q_go && !conflict) || rule_host;
  assign r_raddr = rule_host ? 11'(read_addr - 16'h1000) : q_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid      <= 1'b0;
      q_index      <= '0;
      q_count      <= '0;
      w_valid      <= 1'b0;
      w_index      <= '0;
      w_count      <= '0;
      w_forward    <= 1'b0;
      last_written <= '0;
    end else begin
      w_valid   <= q_go;
      w_index   <= q_index;
      w_count   <= q_count;
      w_forward <= conflict;
      if (r_we) last_written <= r_wdata;
      if (q_valid && q_same) begin
        q_count <= q_count + 1'b1;
      end else if (rule_valid) begin
        q_valid <= 1'b1;
        q_index <= 11'(rule_index);
        q_count <= 16'd1;
      end else if (q_go) begin
        q_valid <= 1'b0;
      end
    end
  end

  assign r_we    = sweeping || w_valid;
  assign r_waddr = sweeping ? sweep[10:0] : w_index;
  assign r_wdata = sweeping ? '0 : (w_forward ? last_written : r_rdata) + 36'(w_count);

  // read data is returned the cycle after the host's read
  logic main_host_d, rule_host_d, miss_d;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_host_d <= 1'b0;
      rule_host_d <= 1'b0;
      miss_d      <= 1'b0;
    end else begin
      main_host_d <= main_host;
      rule_host_d <= rule_host;
      miss_d      <= read_pending && !read_main && !read_rule && !rd_req;
    end
  end

  assign rd_valid = main_host_d || rule_host_d || miss_d;
  assign rd_data  = main_host_d ? m_rdata : rule_host_d ? r_rdata : '0;

endmodule
