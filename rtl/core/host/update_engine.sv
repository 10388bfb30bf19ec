module update_engine
  import np_pkg::*;
  import ecc_secded_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          por_n,        // power-on reset: staging survives core resets
  input  logic          port_reset,   // host port or USB reset: discard what is not committed

  // transaction messages
  input  logic          begin_valid,
  input  logic [15:0]   begin_txn,
  input  logic          write_valid,
  input  logic [1:0]    write_table,
  input  logic [12:0]   write_addr,
  input  logic [63:0]   write_data,
  input  logic          commit_valid,
  input  logic [15:0]   commit_txn,
  input  logic [15:0]   commit_count,
  input  logic          abort_valid,
  input  logic          readback_valid,
  input  logic [1:0]    readback_table,
  input  logic [12:0]   readback_addr,

  // outcome to the host port
  output logic          status_valid,
  output logic [15:0]   status_txn,
  output logic [7:0]    status_code,
  output logic          readback_done,
  output logic [71:0]   readback_word,
  output logic          busy,
  output logic          txn_open,
  output logic          discarded,
  output logic [31:0]   hold_cycles,

  // error injection
  input  logic          inject_arm,
  input  logic [71:0]   inject_pattern,
  output logic          inject_used,

  // ecc write-backs from the lookup unit
  input  logic          wb_valid,
  output logic          wb_ready,
  input  logic [1:0]    wb_table,
  input  logic [12:0]   wb_addr,
  input  logic [71:0]   wb_word,
  output logic          wb_applied,

  // table write port of the lookup unit
  output logic          upd_req,
  input  logic          upd_grant,
  output logic          upd_we,
  output logic [1:0]    upd_table,
  output logic [12:0]   upd_addr,
  output logic [71:0]   upd_word,
  output logic          upd_bump_gen,
  output logic          rb_req,
  output logic [1:0]    rb_table,
  output logic [12:0]   rb_addr,
  input  logic          rb_valid,
  input  logic [71:0]   rb_word
);

  localparam int STAGE_DEPTH = 256;

  typedef struct packed {
    logic [1:0]  table_;
    logic [12:0] addr;
    logic [71:0] word;
  } staged_t;

  // staging
  logic          st_we, st_re;
  logic [7:0]    st_waddr, st_raddr;
  staged_t       st_wdata, st_rdata;

  tw_ram_sdp #(.WIDTH($bits(staged_t)), .DEPTH(STAGE_DEPTH)) staging (
    .clk, .we(st_we), .waddr(st_waddr), .wdata(st_wdata),
    .re(st_re), .raddr(st_raddr), .rdata(st_rdata)
  );

  // transaction state, kept through core resets so that an accepted commit
  // is written whole even when the core is reset in its write phase
  logic          open;
  logic [15:0]   txn;
  logic [8:0]    count;
  logic          overflow;
  logic          committing;
  logic [15:0]   committing_txn;
  logic          committing_hold;

  // HOLD keeps the window granted between the transactions of a held change
  typedef enum logic [3:0] {
    IDLE, REQUEST, WRITE, LAST, READBACK, WRITEBACK, RELEASE, PAUSE, HOLD
  } state_e;

  state_e        state;
  logic [8:0]    index;
  logic          write_now;
  logic          inject_now;
  logic          rb_pending;
  logic [1:0]    rb_table_q;
  logic [12:0]   rb_addr_q;
  logic          holding;
  logic          bump_now;

  // bit 15 of the word count asks for the window to stay closed after the writes
  wire accept_commit = commit_valid && open && !overflow && commit_txn == txn &&
                       commit_count[14:0] == 15'(count) && !committing;

  assign st_we    = write_valid && open && !committing && count < 9'(STAGE_DEPTH);
  assign st_waddr = count[7:0];
  assign st_wdata = '{table_: write_table, addr: write_addr, word: ecc_encode(write_data)};

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      open           <= 1'b0;
      txn            <= '0;
      count          <= '0;
      overflow       <= 1'b0;
      committing     <= 1'b0;
      committing_txn <= '0;
      committing_hold <= 1'b0;
    end else begin
      if (port_reset && !committing) begin
        open <= 1'b0;
      end else if (begin_valid && !committing) begin
        open     <= 1'b1;
        txn      <= begin_txn;
        count    <= '0;
        overflow <= 1'b0;
      end else if (write_valid && open && !committing) begin
        if (count < 9'(STAGE_DEPTH)) count <= count + 1'b1;
        else overflow <= 1'b1;
      end else if (commit_valid && !committing) begin
        open <= 1'b0;
        if (accept_commit) begin
          committing      <= 1'b1;
          committing_txn  <= txn;
          committing_hold <= commit_count[15];
        end
      end else if (abort_valid && !committing) begin
        open <= 1'b0;
      end
      if ((state == RELEASE || state == PAUSE) && committing) committing <= 1'b0;
    end
  end

  // a refused commit is answered in the next cycle, an accepted one when
  // its window closes
  logic        refuse_valid;
  logic [15:0] refuse_txn;
  logic [7:0]  refuse_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refuse_valid <= 1'b0;
      refuse_txn   <= '0;
      refuse_code  <= '0;
    end else begin
      refuse_valid <= commit_valid && !committing && !accept_commit;
      refuse_txn   <= commit_txn;
      if (!open)                           refuse_code <= 8'd4;
      else if (commit_txn != txn)          refuse_code <= 8'd1;
      else if (overflow)                   refuse_code <= 8'd3;
      else                                 refuse_code <= 8'd2;
    end
  end

  always_comb begin
    status_valid = refuse_valid;
    status_txn   = refuse_txn;
    status_code  = refuse_code;
    if ((state == RELEASE || state == PAUSE) && committing) begin
      status_valid = 1'b1;
      status_txn   = committing_txn;
      status_code  = 8'd0;
    end
  end

  assign discarded = (port_reset && open && !committing) ||
                     (begin_valid && open && !committing) ||
                     (abort_valid && open && !committing);

  // ecc write-backs are taken only outside a window and wait here, because the
  // lookup unit drops what it still holds when upd_grant rises. A tree row is
  // taken whole before a window is asked for.
  localparam int WB_DEPTH = 4;

  logic [1:0]   wb_table_q   [WB_DEPTH];
  logic [12:0]  wb_addr_q    [WB_DEPTH];
  logic [71:0]  wb_word_q    [WB_DEPTH];
  logic [2:0]   wb_count;
  logic [1:0]   wb_index;
  logic         pair_open;
  logic         wb_take, wb_row_start, wb_last;

  assign wb_row_start = wb_table == 2'(TABLE_TREE) && !wb_addr[0];
  assign wb_ready     = state == IDLE &&
                        (wb_row_start ? wb_count <= 3'(WB_DEPTH - 2) : wb_count < 3'(WB_DEPTH));
  assign wb_take      = wb_valid && wb_ready;
  assign wb_last      = 3'(wb_index) + 3'd1 == wb_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_count  <= '0;
      pair_open <= 1'b0;
    end else begin
      if (wb_take) pair_open <= wb_row_start;
      if (wb_take) wb_count <= wb_count + 1'b1;
      else if (state == WRITEBACK && wb_last) wb_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_take) begin
      wb_table_q[wb_count[1:0]]   <= wb_table;
      wb_addr_q[wb_count[1:0]]    <= wb_addr;
      wb_word_q[wb_count[1:0]]    <= wb_word;
    end
  end

  // window sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      index             <= '0;
      wb_index          <= '0;
      rb_pending        <= 1'b0;
      rb_table_q        <= '0;
      rb_addr_q         <= '0;
      holding           <= 1'b0;
    end else begin
      if (readback_valid) begin
        rb_pending <= 1'b1;
        rb_table_q <= readback_table;
        rb_addr_q  <= readback_addr;
      end

      case (state)
        IDLE: if ((committing || rb_pending || wb_count != 0) && !pair_open && !wb_take) begin
          state <= REQUEST;
        end
        REQUEST: if (upd_grant) begin
          index    <= '0;
          wb_index <= '0;
          if (wb_count != 0) state <= WRITEBACK;
          else if (committing) state <= WRITE;
          else if (rb_pending) state <= READBACK;
          else state <= RELEASE;
        end
        // the staged word read in this cycle is written in the next
        WRITE: begin
          if (index == count) state <= LAST;
          else index <= index + 1'b1;
        end
        LAST: state <= committing_hold ? PAUSE : RELEASE;
        READBACK: if (rb_valid) begin
          rb_pending <= 1'b0;
          state      <= holding ? HOLD : RELEASE;
        end
        // write-backs go before the staged words, so a committed word wins
        WRITEBACK: begin
          wb_index <= wb_index + 1'b1;
          if (wb_last) begin
            if (committing) state <= WRITE;
            else if (rb_pending) state <= READBACK;
            else state <= RELEASE;
          end
        end
        RELEASE: begin
          holding <= 1'b0;
          state   <= IDLE;
        end
        // a held commit answers here and waits in HOLD for the next one, which is
        // written in the same window; aborts, refused commits and host-port resets
        // leave the window closed because the tables are part way through a change
        PAUSE: begin
          holding <= 1'b1;
          state   <= HOLD;
        end
        HOLD: begin
          index <= '0;
          if (committing) state <= WRITE;
          else if (rb_pending) state <= READBACK;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // writes: a staged word one cycle after its read
  assign write_now  = state == WRITE && index != 0;
  assign inject_now = inject_arm && index == 9'd1;

  assign st_re    = state == WRITE && index < count;
  assign st_raddr = index[7:0];

  always_comb begin
    upd_we       = 1'b0;
    upd_table    = st_rdata.table_;
    upd_addr     = st_rdata.addr;
    upd_word     = st_rdata.word;
    upd_bump_gen = 1'b0;
    if (write_now) begin
      upd_we = 1'b1;
      if (inject_now) upd_word = st_rdata.word ^ inject_pattern;
    end else if (state == WRITEBACK) begin
      upd_we    = 1'b1;
      upd_table = wb_table_q[wb_index];
      upd_addr  = wb_addr_q[wb_index];
      upd_word  = wb_word_q[wb_index];
    end
    // the bump goes with the last word, and alone for an empty transaction; a held
    // commit leaves it to the commit that ends the hold
    upd_bump_gen = bump_now;
  end

  assign bump_now = !committing_hold && ((write_now && index == count) || state == LAST);

  assign inject_used = write_now && inject_now;

  // a tree row counts once, at its second word
  assign wb_applied = state == WRITEBACK &&
                      !(wb_table_q[wb_index] == 2'(TABLE_TREE) && !wb_addr_q[wb_index][0]);

  assign upd_req  = state == REQUEST || state == WRITE || state == LAST ||
                    state == READBACK || state == WRITEBACK || state == PAUSE ||
                    state == HOLD;
  assign rb_req   = state == READBACK;
  assign rb_table = rb_table_q;
  assign rb_addr  = rb_addr_q;

  // lookup time lost to held changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) hold_cycles <= '0;
    else if (holding) hold_cycles <= hold_cycles + 1'b1;
  end

  assign readback_done = state == READBACK && rb_valid;
  assign readback_word = rb_word;
  // a hold takes the messages of the next transaction
  assign busy          = !(state == IDLE || state == HOLD) || committing;
  assign txn_open      = open;

endmodule
