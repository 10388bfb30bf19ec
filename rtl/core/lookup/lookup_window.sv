module lookup_window
  import np_pkg::*;
  import lookup_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               issued,
  input  logic               decided,
  input  logic               offering,
  input  logic [1:0]         walkers_idle,
  output logic               stop,
  output logic               room,
  output logic               granted,

  input  logic               upd_req,
  output logic               upd_grant,
  input  logic               upd_we,
  input  logic [1:0]         upd_table,
  input  logic [12:0]        upd_addr,
  input  logic [71:0]        upd_word,
  input  logic               upd_bump_gen,
  output logic [GEN_W-1:0]   gen,
  input  logic               rb_req,
  input  logic [1:0]         rb_table,
  input  logic [12:0]        rb_addr,
  output logic               rb_valid,
  output logic [71:0]        rb_word,
  output logic               tree_lone,

  // tree rows, written and read back on port A of the node memory
  output logic               tree_enable,
  output logic               tree_we,
  output logic [10:0]        tree_addr,
  output logic [143:0]       tree_wdata,
  input  logic [143:0]       tree_rdata,

  // flow, destination and action tables
  output logic [2:0]         table_we,
  output logic [2:0]         table_re,
  output logic [12:0]        table_addr,
  output logic [71:0]        table_wdata,
  input  logic [71:0]        table_rdata [3]
);

  typedef enum logic [1:0] {OPEN, DRAIN, GRANT} state_e;

  state_e                      state;
  logic [$clog2(INFLIGHT):0]   inflight;
  logic                        bump;
  logic                        release_window;

  assign stop           = state != OPEN;
  assign room           = inflight < ($clog2(INFLIGHT)+1)'(INFLIGHT);
  assign granted        = state == GRANT;
  assign upd_grant      = granted;
  assign release_window = granted && !upd_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= OPEN;
      inflight <= '0;
      bump     <= 1'b0;
      gen      <= '0;
    end else begin
      inflight <= inflight + ($clog2(INFLIGHT)+1)'(issued) - ($clog2(INFLIGHT)+1)'(decided);
      case (state)
        OPEN:
          if (upd_req)
            state <= DRAIN;
        DRAIN:
          if (inflight == '0 && !offering && &walkers_idle)
            state <= GRANT;
        default: begin
          if (upd_bump_gen)
            bump <= 1'b1;
          if (release_window) begin
            state <= OPEN;
            bump  <= 1'b0;
            if (bump || upd_bump_gen)
              gen <= gen + 1'b1;
          end
        end
      endcase
    end
  end

  // flow, destination and action writes and readback reads share one address
  logic write;
  assign write       = granted && upd_we;
  assign table_addr  = write ? upd_addr : rb_addr;
  assign table_wdata = upd_word;

  always_comb begin
    table_we = '0;
    table_re = '0;
    if (write && upd_table != TABLE_TREE[1:0])
      table_we[upd_table - 2'd1] = 1'b1;
    if (granted && rb_req && rb_table != TABLE_TREE[1:0])
      table_re[rb_table - 2'd1] = 1'b1;
  end

  // tree words are paired into rows because the node memory has no word
  // enable; a word whose partner is not the next tree write, or that is held
  // when another table is written or the window closes, is dropped
  logic        tree_write;
  logic        pending, pending_word, partner, lone;
  logic [10:0] pending_row;
  logic [71:0] pending_data;
  logic        row_we;
  logic [10:0] row_addr;

  assign tree_write = write && upd_table == TABLE_TREE[1:0];
  assign partner    = tree_write && pending && pending_row == upd_addr[11:1] &&
                      pending_word != upd_addr[0];
  assign lone       = pending && ((tree_write && !partner) || (write && !tree_write) ||
                                  release_window);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      row_we    <= 1'b0;
      tree_lone <= 1'b0;
    end else begin
      row_we    <= partner;
      tree_lone <= lone;
      if (partner)         pending <= 1'b0;
      else if (tree_write) pending <= 1'b1;
      else if (lone)       pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tree_write && !partner) begin
      pending_row  <= upd_addr[11:1];
      pending_word <= upd_addr[0];
      pending_data <= upd_word;
    end
    if (partner) begin
      row_addr   <= pending_row;
      tree_wdata <= upd_addr[0] ? {upd_word, pending_data} : {pending_data, upd_word};
    end
  end

  // readback, three cycles after the request. A tree read goes to port A one
  // cycle late, like a row write, so the two never meet: rb_req and upd_we
  // are never high together.
  logic        read1, read2, read_word1, read_word2, tree_read;
  logic [1:0]  read_table1, read_table2;
  logic [10:0] read_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1     <= 1'b0;
      read2     <= 1'b0;
      rb_valid  <= 1'b0;
      tree_read <= 1'b0;
    end else begin
      read1     <= granted && rb_req;
      read2     <= read1;
      rb_valid  <= read2;
      tree_read <= granted && rb_req && rb_table == TABLE_TREE[1:0];
    end
  end

  assign tree_enable = row_we || tree_read;
  assign tree_we     = row_we;
  assign tree_addr   = row_we ? row_addr : read_row;

  always_ff @(posedge clk) begin
    read_row    <= rb_addr[11:1];
    read_table1 <= rb_table;
    read_table2 <= read_table1;
    read_word1  <= rb_addr[0];
    read_word2  <= read_word1;
    if (read2)
      rb_word <= read_table2 != TABLE_TREE[1:0] ? table_rdata[read_table2 - 2'd1] :
                 read_word2 ? tree_rdata[143:72] : tree_rdata[71:0];
  end

endmodule
