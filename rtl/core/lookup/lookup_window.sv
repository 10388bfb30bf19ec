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
  input  logic [1:0]         upd_walkers,
  input  logic               upd_bump_gen,
  output logic [GEN_W-1:0]   gen,
  input  logic               rb_req,
  input  logic [1:0]         rb_table,
  input  logic [12:0]        rb_addr,
  output logic               rb_valid,
  output logic [71:0]        rb_word,
  output logic               tree_lone,

  // tree rows to the walker copies, and readback of copy 0
  output logic [1:0]         tw_we,
  output logic [1:0][9:0]    tw_addr,
  output logic [1:0][143:0]  tw_data,
  output logic               tree_rb_re,
  output logic [9:0]         tree_rb_addr,
  input  logic [143:0]       tree_rb_row,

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

  // tree words are paired into rows per walker copy, so that a copy can take
  // a flipped word and the other a clean one; a word whose partner is not the
  // next tree write to its copy, or that is held when another table is
  // written or the window closes, is dropped
  logic              tree_write;
  logic [1:0]        pending, pending_word, partner, lone;
  logic [1:0][9:0]   pending_row;
  logic [1:0][71:0]  pending_data;

  assign tree_write = write && upd_table == TABLE_TREE[1:0];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      partner[w] = tree_write && upd_walkers[w] && pending[w] &&
                   pending_row[w] == upd_addr[10:1] && pending_word[w] != upd_addr[0];
      lone[w]    = pending[w] && ((tree_write && upd_walkers[w] && !partner[w]) ||
                                  (write && !tree_write) || release_window);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= '0;
      tw_we     <= '0;
      tree_lone <= 1'b0;
    end else begin
      tw_we     <= partner;
      tree_lone <= |lone;
      for (int w = 0; w < 2; w++) begin
        if (partner[w]) pending[w] <= 1'b0;
        else if (tree_write && upd_walkers[w]) pending[w] <= 1'b1;
        else if (lone[w]) pending[w] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (tree_write && upd_walkers[w] && !partner[w]) begin
        pending_row[w]  <= upd_addr[10:1];
        pending_word[w] <= upd_addr[0];
        pending_data[w] <= upd_word;
      end
      if (partner[w]) begin
        tw_addr[w] <= pending_row[w];
        tw_data[w] <= upd_addr[0] ? {upd_word, pending_data[w]} : {pending_data[w], upd_word};
      end
    end
  end

  // readback, three cycles after the request; a tree readback reads copy 0
  logic       read1, read2, read_word1;
  logic [1:0] read_table1, read_table2;
  logic [71:0] tree_word;

  assign tree_rb_re   = granted && rb_req && rb_table == TABLE_TREE[1:0];
  assign tree_rb_addr = rb_addr[10:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1    <= 1'b0;
      read2    <= 1'b0;
      rb_valid <= 1'b0;
    end else begin
      read1    <= granted && rb_req;
      read2    <= read1;
      rb_valid <= read2;
    end
  end

  always_ff @(posedge clk) begin
    read_table1 <= rb_table;
    read_table2 <= read_table1;
    read_word1  <= rb_addr[0];
    if (read1)
      tree_word <= read_word1 ? tree_rb_row[143:72] : tree_rb_row[71:0];
    if (read2)
      rb_word <= read_table2 == TABLE_TREE[1:0] ? tree_word : table_rdata[read_table2 - 2'd1];
  end

endmodule
