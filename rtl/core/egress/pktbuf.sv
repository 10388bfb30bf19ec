module pktbuf
  import np_pkg::*;
#(
  parameter int RETURN_CELLS = 256
) (
  input  logic               clk,
  input  logic               rst_n,

  // writes: the cpu copy first, then returned frames
  input  logic               copy_we,
  input  logic [10:0]        copy_waddr,
  input  logic [BEAT_W-1:0]  copy_wdata,
  input  logic               return_we,
  output logic               return_wready,
  input  logic [10:0]        return_waddr,
  input  logic [BEAT_W-1:0]  return_wdata,

  // reads: egress first, then the to-host reader
  input  logic               egress_re,
  input  logic [10:0]        egress_raddr,
  input  logic               host_re,
  output logic               host_rready,
  input  logic [10:0]        host_raddr,
  output logic [BEAT_W-1:0]  rdata,

  // returned-frame cells
  output logic               alloc_valid,
  input  logic               alloc_take,
  output logic [7:0]         alloc_cell,
  input  logic               link_we,
  input  logic [7:0]         link_cell,
  input  logic [7:0]         link_next,
  input  logic               egress_link_re,
  input  logic [7:0]         egress_link_raddr,
  output logic [7:0]         egress_link_rdata,

  // chains freed by egress, single cells freed by the return writer
  input  logic               free_valid,
  output logic               free_ready,
  input  logic [7:0]         free_head,
  input  logic [5:0]         free_cells,
  input  logic               cell_free_valid,
  output logic               cell_free_ready,
  input  logic [7:0]         cell_free
);

  // frame rows: to-host queue in rows 0 to 1023, returned frames above
  logic              we, re;
  logic [10:0]       waddr, raddr;
  logic [BEAT_W-1:0] wdata;

  assign return_wready = !copy_we;
  assign we    = copy_we || return_we;
  assign waddr = copy_we ? copy_waddr : return_waddr;
  assign wdata = copy_we ? copy_wdata : return_wdata;

  assign host_rready = !egress_re;
  assign re    = egress_re || host_re;
  assign raddr = egress_re ? egress_raddr : host_raddr;

  tw_ram_sdp #(.WIDTH(BEAT_W), .DEPTH(2048)) rows (
    .clk, .we, .waddr, .wdata, .re, .raddr, .rdata
  );

  // links, one copy for egress and one for the free walk
  logic       walk_re;
  logic [7:0] walk_raddr, walk_rdata;

  tw_ram_sdp #(.WIDTH(8), .DEPTH(256)) link_egress (
    .clk, .we(link_we), .waddr(link_cell), .wdata(link_next),
    .re(egress_link_re), .raddr(egress_link_raddr), .rdata(egress_link_rdata)
  );

  tw_ram_sdp #(.WIDTH(8), .DEPTH(256)) link_walk (
    .clk, .we(link_we), .waddr(link_cell), .wdata(link_next),
    .re(walk_re), .raddr(walk_raddr), .rdata(walk_rdata)
  );

  // free cells; cells never used come from a counter
  logic       list_push, list_valid;
  logic [7:0] list_data, list_head;
  logic [8:0] fresh;

  sa_fifo #(.WIDTH(8), .DEPTH(256)) free_list (
    .clk, .rst_n,
    .push(list_push), .push_data(list_data),
    .head_valid(list_valid), .head(list_head), .pop(alloc_take && fresh == 9'(RETURN_CELLS)),
    .count()
  );

  assign alloc_valid = fresh != 9'(RETURN_CELLS) || list_valid;
  assign alloc_cell  = fresh != 9'(RETURN_CELLS) ? fresh[7:0] : list_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) fresh <= '0;
    else if (alloc_take && fresh != 9'(RETURN_CELLS)) fresh <= fresh + 1'b1;
  end

  // free walk, one cell a cycle
  logic       walking, walk_first;
  logic [7:0] walk_cell;
  logic [5:0] walk_left;

  assign free_ready      = !walking;
  assign cell_free_ready = !walking && !free_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking    <= 1'b0;
      walk_first <= 1'b0;
      walk_cell  <= '0;
      walk_left  <= '0;
    end else if (free_valid && free_ready) begin
      walking    <= 1'b1;
      walk_first <= 1'b1;
      walk_cell  <= free_head;
      walk_left  <= free_cells;
    end else if (walking) begin
      walk_first <= 1'b0;
      walk_left  <= walk_left - 1'b1;
      if (walk_left == 1) walking <= 1'b0;
    end
  end

  assign walk_re    = walking;
  assign walk_raddr = walk_first ? walk_cell : walk_rdata;
  assign list_push  = walking || (cell_free_valid && cell_free_ready);
  assign list_data  = walking ? (walk_first ? walk_cell : walk_rdata) : cell_free;

endmodule
