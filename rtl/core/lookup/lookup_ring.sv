module lookup_ring
  import np_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             ctx_valid,
  output logic             ctx_ready,
  input  context_t         ctx,

  output logic [CTX_W:0]   write_count,
  output logic [CTX_W:0]   retire_count,
  input  logic             retire,

  input  logic             issue_want,
  input  logic             issue_empty,
  input  logic [CTX_W:0]   issue_count,
  output logic             issue_grant,
  input  logic             merge_want,
  output logic             merge_grant,

  output logic             row_issue,
  output logic [1:0]       issue_row_number,
  output logic [143:0]     issue_row_data,
  output logic             row_merge,
  output logic [1:0]       row_number,
  output logic [143:0]     row_data
);

  // intake: row 0 straight from the stream, rows 1 to 3 from the hold register
  logic [575:144] hold;
  logic [1:0]   write_row;
  logic         writing;
  logic [CTX_W:0] occupancy;

  assign occupancy = write_count - retire_count;
  assign ctx_ready = rst_n && !writing && occupancy < (CTX_W+1)'(1 << CTX_W);

  logic         ram_we;
  logic [8:0]   ram_waddr;
  logic [143:0] ram_wdata;

  always_comb begin
    ram_we    = writing || (ctx_valid && ctx_ready);
    ram_waddr = {write_count[CTX_W-1:0], writing ? write_row : 2'd0};
    case (writing ? write_row : 2'd0)
      2'd0:    ram_wdata = ctx[143:0];
      2'd1:    ram_wdata = hold[287:144];
      2'd2:    ram_wdata = hold[431:288];
      default: ram_wdata = hold[575:432];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing      <= 1'b0;
      write_row    <= '0;
      write_count  <= '0;
      retire_count <= '0;
    end else begin
      if (ctx_valid && ctx_ready) begin
        writing   <= 1'b1;
        write_row <= 2'd1;
      end else if (writing) begin
        write_row <= write_row + 2'd1;
        if (write_row == 2'd3) begin
          writing     <= 1'b0;
          write_count <= write_count + 1'b1;
        end
      end
      if (retire)
        retire_count <= retire_count + 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (ctx_valid && ctx_ready)
      hold <= ctx[575:144];

  // a context that issue waits for is loaded from the write side, so the read
  // port carries only the merge's four rows per packet in steady state
  logic snoop_start, snooping;
  logic snoop_valid;
  logic [1:0]   snoop_row;
  logic [143:0] snoop_data;

  assign snoop_start = ctx_valid && ctx_ready && issue_empty && issue_count == write_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snooping    <= 1'b0;
      snoop_valid <= 1'b0;
    end else begin
      if (snoop_start)
        snooping <= 1'b1;
      else if (writing && write_row == 2'd3)
        snooping <= 1'b0;
      snoop_valid <= snoop_start || snooping;
    end
  end

  always_ff @(posedge clk) begin
    snoop_row  <= ram_waddr[1:0];
    snoop_data <= ram_wdata;
  end

  // read bursts of four rows, alternating between issue and merge
  logic           reading;
  logic [1:0]     read_row;
  logic           read_merge;
  logic           last_merge;
  logic [CTX_W-1:0] read_index;
  logic           free;

  assign free        = !reading || read_row == 2'd3;
  assign merge_grant = free && merge_want && (!issue_want || !last_merge);
  assign issue_grant = (free && issue_want && !merge_grant) || snoop_start;

  logic           ram_re;
  logic [8:0]     ram_raddr;

  assign ram_re    = reading;
  assign ram_raddr = {read_index, read_row};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_row   <= '0;
      read_merge <= 1'b0;
      last_merge <= 1'b0;
      read_index <= '0;
      row_issue  <= 1'b0;
      row_merge  <= 1'b0;
      row_number <= '0;
    end else begin
      row_issue  <= (reading && !read_merge) || snoop_start || snooping;
      row_merge  <= reading && read_merge;
      row_number <= read_row;
      if (merge_grant || (issue_grant && !snoop_start)) begin
        reading    <= 1'b1;
        read_row   <= 2'd0;
        read_merge <= merge_grant;
        last_merge <= merge_grant;
        read_index <= merge_grant ? retire_count[CTX_W-1:0] : issue_count[CTX_W-1:0];
      end else if (reading) begin
        read_row <= read_row + 2'd1;
        if (read_row == 2'd3)
          reading <= 1'b0;
      end
    end
  end

  assign issue_row_number = snoop_valid ? snoop_row : row_number;
  assign issue_row_data   = snoop_valid ? snoop_data : row_data;

  tw_ram_sdp #(.WIDTH(144), .DEPTH(512)) ring (
    .clk   (clk),
    .we    (ram_we),
    .waddr (ram_waddr),
    .wdata (ram_wdata),
    .re    (ram_re),
    .raddr (ram_raddr),
    .rdata (row_data)
  );

endmodule
