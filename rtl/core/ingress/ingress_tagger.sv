module ingress_tagger
  import np_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  output logic                  ready,

  input  logic                  domain_valid,
  input  logic [DOMAIN_W-1:0]   domain,
  input  ingress_pkg::summary_t parsed,

  output logic                  ctx_valid,
  input  logic                  ctx_ready,
  output context_t              ctx,
  output logic                  ctx_taken
);

  localparam int DOMAINS = 1 << DOMAIN_W;
  localparam int DEPTH   = 4;

  // clear sweep after reset
  logic                sweeping;
  logic [DOMAIN_W-1:0] sweep_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping      <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == DOMAIN_W'(DOMAINS - 1)) sweeping <= 1'b0;
    end
  end

  assign ready = !sweeping;

  // next sequence number per domain
  // The write lands one cycle after the read, and domains arrive at least four
  // cycles apart, so a read never meets a pending write and needs no bypass.
  logic                tag_valid;
  logic [DOMAIN_W-1:0] tag_domain;
  logic [SEQ_W-1:0]    next_seq;
  logic                we;
  logic [DOMAIN_W-1:0] waddr;
  logic [SEQ_W-1:0]    wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) tag_valid <= 1'b0;
    else        tag_valid <= domain_valid;
  end

  always_ff @(posedge clk) begin
    if (domain_valid) tag_domain <= domain;
  end

  assign we    = sweeping || tag_valid;
  assign waddr = sweeping ? sweep_address : tag_domain;
  assign wdata = sweeping ? '0 : next_seq + 1'b1;

  tw_ram_sdp #(
    .WIDTH (SEQ_W),
    .DEPTH (DOMAINS)
  ) sequence_table (
    .clk   (clk),
    .we    (we),
    .waddr (waddr),
    .wdata (wdata),
    .re    (domain_valid),
    .raddr (domain),
    .rdata (next_seq)
  );

  // context queue
  typedef struct packed {
    ingress_pkg::summary_t summary;
    logic [DOMAIN_W-1:0]   domain;
    logic [SEQ_W-1:0]      seq;
  } entry_t;

  entry_t     entries [DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic       pop;

  assign pop       = ctx_valid && ctx_ready;
  assign ctx_valid = count != 3'd0;
  assign ctx_taken = pop;
  assign ctx       = ingress_pkg::expand(entries[read_pointer].summary,
                                         entries[read_pointer].domain,
                                         entries[read_pointer].seq);

  always_ff @(posedge clk) begin
    if (tag_valid) entries[write_pointer] <= '{summary: parsed, domain: tag_domain, seq: next_seq};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, tag_valid};
      read_pointer  <= read_pointer + {1'b0, pop};
      count         <= count + {2'b0, tag_valid} - {2'b0, pop};
    end
  end

`ifndef SYNTHESIS
  logic [2:0] since_domain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) since_domain <= 3'd7;
    else        since_domain <= domain_valid ? 3'd0 : since_domain + {2'b0, since_domain != 3'd7};
  end

  always_ff @(posedge clk) begin
    if (domain_valid)
      assert (since_domain >= 3'd3)
        else $error("%m: domains %0d cycles apart", since_domain + 1);
    if (tag_valid)
      assert (count != 3'(DEPTH) || pop)
        else $error("%m: context queue overflow");
  end
`endif

endmodule
