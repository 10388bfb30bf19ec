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

  // two copies of the ring, one read port each for issue and merge
  logic           issue_reading, merge_reading;
  logic [1:0]     issue_row, merge_row;
  logic [CTX_W-1:0] issue_index, merge_index;
  logic [143:0]   issue_ram_data;
  logic           issue_row_valid;
  logic [1:0]     issue_row_q;

  assign merge_grant = merge_want && (!merge_reading || merge_row == 2'd3);
  assign issue_grant = (issue_want && (!issue_reading || issue_row == 2'd3)) || snoop_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_reading <= 1'b0;
      merge_reading <= 1'b0;
      issue_row     <= '0;
      merge_row     <= '0;
      issue_index   <= '0;
      merge_index   <= '0;
      issue_row_valid <= 1'b0;
      row_merge     <= 1'b0;
      row_number    <= '0;
      issue_row_q   <= '0;
    end else begin
      issue_row_valid <= issue_reading;
      row_merge       <= merge_reading;
      row_number      <= merge_row;
      issue_row_q     <= issue_row;
      if (issue_grant && !snoop_start) begin
        issue_reading <= 1'b1;
        issue_row     <= '0;
        issue_index   <= issue_count[CTX_W-1:0];
      end else if (issue_reading) begin
        issue_row <= issue_row + 2'd1;
        if (issue_row == 2'd3) issue_reading <= 1'b0;
      end
      if (merge_grant) begin
        merge_reading <= 1'b1;
        merge_row     <= '0;
        merge_index   <= retire_count[CTX_W-1:0];
      end else if (merge_reading) begin
        merge_row <= merge_row + 2'd1;
        if (merge_row == 2'd3) merge_reading <= 1'b0;
      end
    end
  end

  assign row_issue        = issue_row_valid || snoop_valid;
  assign issue_row_number = snoop_valid ? snoop_row : issue_row_q;
  assign issue_row_data   = snoop_valid ? snoop_data : issue_ram_data;

  tw_ram_sdp #(.WIDTH(144), .DEPTH(512)) ring_issue (
    .clk(clk), .we(ram_we), .waddr(ram_waddr), .wdata(ram_wdata),
    .re(issue_reading), .raddr({issue_index, issue_row}), .rdata(issue_ram_data)
  );

  tw_ram_sdp #(.WIDTH(144), .DEPTH(512)) ring_merge (
    .clk(clk), .we(ram_we), .waddr(ram_waddr), .wdata(ram_wdata),
    .re(merge_reading), .raddr({merge_index, merge_row}), .rdata(row_data)
  );

endmodule
