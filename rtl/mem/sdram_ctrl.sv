module sdram_ctrl #(
  // mem_clk cycles at 100 MHz, from the assumed part figures
  parameter int CAS_LATENCY = 3,
  parameter int T_RCD       = 2,
  parameter int T_RP        = 2,
  parameter int T_RAS       = 5,
  parameter int T_RC        = 6,
  parameter int T_WR        = 2,
  parameter int T_RFC       = 7,
  parameter int T_MRD       = 2,
  parameter int T_REFI      = 750,
  parameter int T_INIT      = 20000,
  parameter int INIT_REFS   = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_n,
  output logic         ready,

  // records from the trace FIFO, index above the record
  input  logic         rec_valid,
  input  logic [275:0] rec_data,
  output logic         rec_take,
  output logic         rec_commit,

  // read requests, record count above the first record
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [35:0]  req_data,

  // record words to the readout
  output logic         word_valid,
  output logic [31:0]  word_data,
  input  logic [5:0]   word_used,
  input  logic         word_in_reset,

  // phy
  output logic         cke,
  output logic         cs_n,
  output logic         ras_n,
  output logic         cas_n,
  output logic         we_n,
  output logic [1:0]   ba,
  output logic [12:0]  a,
  output logic [3:0]   dqm,
  output logic [31:0]  dq_out,
  output logic         dq_oe,
  input  logic [31:0]  dq_in
);

  localparam int BURST = 8;

  // sequential bursts of eight, CAS latency, write bursts
  localparam logic [12:0] MODE = 13'(CAS_LATENCY << 4) | 13'h003;

  typedef enum logic [3:0] {
    CMD_MRS = 4'b0000, CMD_REF = 4'b0001, CMD_PRE = 4'b0010, CMD_ACT = 4'b0011,
    CMD_WRITE = 4'b0100, CMD_READ = 4'b0101, CMD_NOP = 4'b0111, CMD_INHIBIT = 4'b1111
  } command_e;

  typedef enum logic [2:0] {
    INIT_WAIT, INIT_PRE, INIT_REF, INIT_MRS, RUN
  } phase_e;

  // a timer holds the cycles left before a command class is allowed; a new
  // constraint only ever lengthens it
  function automatic logic [4:0] extend(logic [4:0] left, int cycles);
    logic [4:0] after;
    after = left == '0 ? '0 : left - 1'b1;
    return after > 5'(cycles - 1) ? after : 5'(cycles - 1);
  endfunction

  function automatic logic [4:0] tick(logic [4:0] left);
    return left == '0 ? '0 : left - 1'b1;
  endfunction

  phase_e      phase;
  logic        warm;
  logic [14:0] init_count;
  logic [3:0]  init_refs;
  logic [9:0]  refresh_count;
  logic        refresh_due;

  logic [4:0]  act_wait, pre_wait, ref_wait, write_wait, read_wait;
  logic        row_open;
  logic [1:0]  open_bank;
  logic [12:0] open_row;

  // write work, staged in a register so that the block RAM output does not
  // feed the command choice
  logic         stage_valid;
  logic [275:0] stage;

  wire [19:0] rec_index = stage[275:256];
  wire [1:0]  rec_bank  = rec_index[19:18];
  wire [12:0] rec_row   = {1'b0, rec_index[17:6]};
  wire [8:0]  rec_col   = {rec_index[5:0], 3'd0};

  // read work
  logic        reading;
  logic [19:0] read_index;
  logic [15:0] read_left;
  logic [6:0]  in_flight;

  wire [1:0]  read_bank = read_index[19:18];
  wire [12:0] read_row  = {1'b0, read_index[17:6]};
  wire [8:0]  read_col  = {read_index[5:0], 3'd0};
  logic       room;
  wire        read_work = reading && read_left != '0 && room && !word_in_reset;

  assign req_ready = phase == RUN && !reading;

  // commands go out every other cycle: the choice is made from settled state
  // in one cycle and issued in the next, which keeps the choice out of the
  // state updates. A burst is eight cycles and tRP and tRCD are two, so
  // writes still follow each other without a gap.
  logic        slot;
  command_e    choice;
  logic [1:0]  choice_bank;
  logic [12:0] choice_addr;
  logic        choice_write, choice_read;

  // a timer read in the choice cycle has ticked once more at the issue
  function automatic logic due(logic [4:0] left);
    return left <= 5'd1;
  endfunction

  always_comb begin
    choice       = CMD_NOP;
    choice_bank  = '0;
    choice_addr  = '0;
    choice_write = 1'b0;
    choice_read  = 1'b0;
    case (phase)
      INIT_WAIT: choice = CMD_INHIBIT;
      INIT_PRE: if (due(pre_wait)) begin
        choice       = CMD_PRE;
        choice_addr  = 13'h0400;
      end
      INIT_REF: if (due(ref_wait)) choice = CMD_REF;
      INIT_MRS: if (due(ref_wait)) begin
        choice       = CMD_MRS;
        choice_addr  = MODE;
      end
      RUN: begin
        if (refresh_due) begin
          if (row_open) begin
            if (due(pre_wait)) begin
              choice       = CMD_PRE;
              choice_addr  = 13'h0400;
            end
          end else if (due(ref_wait)) begin
            choice = CMD_REF;
          end
        end else if (stage_valid) begin
          if (row_open && open_bank == rec_bank && open_row == rec_row) begin
            if (due(write_wait)) begin
              choice       = CMD_WRITE;
              choice_bank  = rec_bank;
              choice_addr  = {4'd0, rec_col};
              choice_write = 1'b1;
            end
          end else if (row_open) begin
            if (due(pre_wait)) begin
              choice       = CMD_PRE;
              choice_addr  = 13'h0400;
            end
          end else if (due(act_wait)) begin
            choice       = CMD_ACT;
            choice_bank  = rec_bank;
            choice_addr  = rec_row;
          end
        end else if (read_work) begin
          if (row_open && open_bank == read_bank && open_row == read_row) begin
            if (due(read_wait)) begin
              choice       = CMD_READ;
              choice_bank  = read_bank;
              choice_addr  = {4'd0, read_col};
              choice_read  = 1'b1;
            end
          end else if (row_open) begin
            if (due(pre_wait)) begin
              choice       = CMD_PRE;
              choice_addr  = 13'h0400;
            end
          end else if (due(act_wait)) begin
            choice       = CMD_ACT;
            choice_bank  = read_bank;
            choice_addr  = read_row;
          end
        end
      end
      default: ;
    endcase
  end

  command_e    next_command, command;
  logic [1:0]  next_bank, command_bank;
  logic [12:0] next_addr, command_addr;
  logic        next_write, next_read, do_write, do_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot         <= 1'b0;
      next_command <= CMD_INHIBIT;
      next_bank    <= '0;
      next_addr    <= '0;
      next_write   <= 1'b0;
      next_read    <= 1'b0;
    end else begin
      slot <= !slot;
      if (!slot) begin
        next_command <= choice;
        next_bank    <= choice_bank;
        next_addr    <= choice_addr;
        next_write   <= choice_write;
        next_read    <= choice_read;
      end
    end
  end

  assign command      = command_e'(slot ? next_command : (phase == INIT_WAIT ? CMD_INHIBIT : CMD_NOP));
  assign command_bank = next_bank;
  assign command_addr = next_addr;
  assign do_write     = slot && next_write;
  assign do_read      = slot && next_read;

  assign rec_take = rec_valid && (!stage_valid || do_write);
  assign ready    = phase == RUN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)        stage_valid <= 1'b0;
    else if (rec_take) stage_valid <= 1'b1;
    else if (do_write) stage_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rec_take) stage <= rec_data;
  end

  // phase, timers and bank state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= INIT_WAIT;
      init_count    <= '0;
      init_refs     <= '0;
      refresh_count <= '0;
      refresh_due   <= 1'b0;
      act_wait      <= '0;
      pre_wait      <= '0;
      ref_wait      <= '0;
      write_wait    <= '0;
      read_wait     <= '0;
      row_open      <= 1'b0;
      open_bank     <= '0;
      open_row      <= '0;
    end else begin
      act_wait   <= tick(act_wait);
      pre_wait   <= tick(pre_wait);
      ref_wait   <= tick(ref_wait);
      write_wait <= tick(write_wait);
      read_wait  <= tick(read_wait);

      case (command)
        CMD_ACT: begin
          row_open   <= 1'b1;
          open_bank  <= command_bank;
          open_row   <= command_addr;
          act_wait   <= extend(act_wait, T_RC);
          pre_wait   <= extend(pre_wait, T_RAS);
          write_wait <= extend(write_wait, T_RCD);
          read_wait  <= extend(read_wait, T_RCD);
        end
        CMD_PRE: begin
          row_open <= 1'b0;
          act_wait <= extend(act_wait, T_RP);
          ref_wait <= extend(ref_wait, T_RP);
        end
        CMD_REF: begin
          act_wait <= extend(act_wait, T_RFC);
          ref_wait <= extend(ref_wait, T_RFC);
        end
        CMD_MRS: act_wait <= extend(act_wait, T_MRD);
        CMD_WRITE: begin
          write_wait <= extend(write_wait, BURST);
          read_wait  <= extend(read_wait, BURST);
          pre_wait   <= extend(pre_wait, BURST - 1 + T_WR);
        end
        // the write after a read waits until the read data has left the
        // bus and one cycle more for the turn
        CMD_READ: begin
          write_wait <= extend(write_wait, CAS_LATENCY + BURST + 1);
          read_wait  <= extend(read_wait, BURST);
          pre_wait   <= extend(pre_wait, BURST);
        end
        default: ;
      endcase

      case (phase)
        INIT_WAIT: begin
          init_count <= init_count + 1'b1;
          if (init_count == (warm ? 15'd3 : 15'(T_INIT - 1))) phase <= INIT_PRE;
        end
        INIT_PRE: if (command == CMD_PRE) phase <= INIT_REF;
        INIT_REF: if (command == CMD_REF) begin
          init_refs <= init_refs + 1'b1;
          if (init_refs == 4'(INIT_REFS - 1)) phase <= INIT_MRS;
        end
        INIT_MRS: if (command == CMD_MRS) phase <= RUN;
        default: ;
      endcase

      if (phase == RUN) begin
        if (refresh_count == 10'(T_REFI - 1)) begin
          refresh_count <= '0;
          refresh_due   <= 1'b1;
        end else begin
          refresh_count <= refresh_count + 1'b1;
        end
        if (command == CMD_REF) refresh_due <= 1'b0;
      end
    end
  end

  // after a reset of the memory domain alone the device is already powered
  // and holds the ring, so the power-up wait is skipped. Waiting would leave
  // a row open past tRAS max and the device without refresh for 200 us.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n)            warm <= 1'b0;
    else if (phase == RUN) warm <= 1'b1;
  end

  // read requests
  logic [CAS_LATENCY+1:0] read_line;
  logic [3:0]             capture_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      read_index   <= '0;
      read_left    <= '0;
      in_flight    <= '0;
      read_line    <= '0;
      capture_left <= '0;
      room         <= 1'b0;
    end else begin
      if (req_valid && req_ready) begin
        reading    <= 1'b1;
        read_index <= req_data[19:0];
        read_left  <= req_data[35:20];
      end else if (reading && (read_left == '0 || word_in_reset)) begin
        reading <= 1'b0;
      end
      if (do_read) begin
        read_index <= read_index + 1'b1;
        read_left  <= read_left - 1'b1;
      end
      in_flight <= in_flight + (do_read ? 7'(BURST) : 7'd0) - 7'(word_valid);

      // one cycle late, which is safe because reads are at least a burst apart
      room <= 7'(word_used) + in_flight + 7'(BURST) <= 7'd32;

      // the phy captures a word on the second mem_clk edge after the SDRAM
      // clock edge that drives it out, CAS latency plus two edges after the
      // command leaves this register
      read_line <= {read_line[CAS_LATENCY:0], do_read};
      if (read_line[CAS_LATENCY+1]) capture_left <= 4'(BURST);
      else if (capture_left != '0) capture_left <= capture_left - 1'b1;
    end
  end

  assign word_valid = capture_left != '0;
  assign word_data  = dq_in;

  // write bursts, committed once the last word has left the pins
  logic [223:0]         burst_data;
  logic [2:0]           burst_left;
  logic                 bursting;
  logic [BURST+T_WR:0]  commit_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursting    <= 1'b0;
      burst_left  <= '0;
      commit_line <= '0;
    end else begin
      commit_line <= {commit_line[BURST+T_WR-1:0], do_write};
      if (do_write) begin
        bursting   <= 1'b1;
        burst_left <= 3'(BURST - 1);
      end else if (burst_left != '0) begin
        burst_left <= burst_left - 1'b1;
      end else begin
        bursting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_write) burst_data <= stage[255:32];
    else          burst_data <= {32'd0, burst_data[223:32]};
  end

  assign rec_commit = commit_line[BURST+T_WR];

  // command outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cke    <= 1'b0;
      cs_n   <= 1'b1;
      ras_n  <= 1'b1;
      cas_n  <= 1'b1;
      we_n   <= 1'b1;
      ba     <= '0;
      a      <= '0;
      dqm    <= '1;
      dq_out <= '0;
      dq_oe  <= 1'b0;
    end else begin
      cke                       <= 1'b1;
      {cs_n, ras_n, cas_n, we_n} <= command;
      ba                        <= command_bank;
      a                         <= command_addr;
      dqm                       <= phase == RUN ? 4'b0000 : 4'b1111;
      dq_oe                     <= do_write || (bursting && burst_left != '0);
      dq_out                    <= do_write ? stage[31:0] : burst_data[31:0];
    end
  end

endmodule
