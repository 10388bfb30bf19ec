module rx_delay #(
  parameter int         PORTS      = 4,
  parameter logic [6:0] START_TAPS = 7'd81
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [PORTS-1:0]      write,
  input  logic [PORTS-1:0][6:0] target,
  output logic [PORTS-1:0][6:0] taps,
  output logic [PORTS-1:0]      moving,

  output logic                  loadn,
  output logic [PORTS-1:0]      move,
  output logic [PORTS-1:0]      direction
);

  localparam int WHO_W = PORTS > 1 ? $clog2(PORTS) : 1;

  // step sequence, in cycles of one 12-cycle step
  localparam logic [3:0] STEP_DIRECTION = 4'd0, STEP_RISE = 4'd2, STEP_FALL = 4'd6,
                         STEP_LAST = 4'd11;
  localparam logic [8:0] HOLD_WAIT = 9'd15, SETTLE_WAIT = 9'd255;

  typedef enum logic [1:0] {IDLE, WAIT, MOVE, SETTLE} state_e;

  state_e [PORTS-1:0]      state;
  logic [PORTS-1:0][8:0]   count;
  logic                    stepping;
  logic [WHO_W-1:0]        who;
  logic [3:0]              step;

  // next port to move, lowest first
  logic             ready;
  logic [WHO_W-1:0] next;

  always_comb begin
    ready = 1'b0;
    next  = '0;
    for (int p = PORTS - 1; p >= 0; p--)
      if (state[p] == MOVE && taps[p] != target[p]) begin
        ready = 1'b1;
        next  = WHO_W'(p);
      end
  end

  // one step at a time over all ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepping  <= 1'b0;
      who       <= '0;
      step      <= '0;
      move      <= '0;
      direction <= '0;
      taps      <= {PORTS{START_TAPS}};
    end else if (!stepping) begin
      if (ready) begin
        stepping <= 1'b1;
        who      <= next;
        step     <= STEP_DIRECTION;
      end
    end else begin
      step <= step + 1'b1;
      case (step)
        STEP_DIRECTION:
          if (taps[who] == target[who]) stepping <= 1'b0;
          else direction[who] <= target[who] < taps[who];
        STEP_RISE: move[who] <= 1'b1;
        STEP_FALL: begin
          move[who] <= 1'b0;
          taps[who] <= direction[who] ? taps[who] - 1'b1 : taps[who] + 1'b1;
        end
        STEP_LAST: begin
          step <= STEP_DIRECTION;
          if (taps[who] == target[who]) stepping <= 1'b0;
        end
        default: ;
      endcase
    end
  end

  // hold of each port, from the write to the end of the settling time
  for (genvar p = 0; p < PORTS; p++) begin : port
    wire changed = write[p] || target[p] != taps[p];
    wire busy    = stepping && who == WHO_W'(p);

    // the hold is a flip-flop of its own, because it crosses into the receive clock
    // and a gate over the state bits can glitch when two of them change together
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[p]  <= IDLE;
        count[p]  <= '0;
        moving[p] <= 1'b0;
      end else begin
        count[p] <= count[p] + 1'b1;
        case (state[p])
          IDLE: begin
            count[p] <= '0;
            if (changed) begin
              state[p]  <= WAIT;
              moving[p] <= 1'b1;
            end
          end
          WAIT:
            if (count[p] == HOLD_WAIT) state[p] <= MOVE;
          MOVE: begin
            count[p] <= '0;
            if (!busy && taps[p] == target[p]) state[p] <= SETTLE;
          end
          default:
            if (changed) state[p] <= MOVE;
            else if (count[p] == SETTLE_WAIT) begin
              state[p]  <= IDLE;
              moving[p] <= 1'b0;
            end
        endcase
      end
    end
  end

  assign loadn = rst_n;

endmodule
