module lookup_issue
  import np_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [CTX_W:0]     write_count,
  input  logic               stop,
  input  logic               room,

  output logic               ring_want,
  output logic               ring_empty,
  output logic [CTX_W:0]     ring_count,
  input  logic               ring_grant,
  input  logic               row_valid,
  input  logic [1:0]         row_number,
  input  logic [143:0]       row_data,

  output logic [1:0]         req_valid,
  input  logic [1:0]         req_ready,
  output logic [KEY_W-1:0]   req_key,
  output logic [CTX_W-1:0]   req_tag,

  output logic               issued,
  output logic               flow_enable,
  output logic               dest_enable,
  output logic [103:0]       flow_key,
  output logic [31:0]        dest_key
);

  typedef enum logic [1:0] {EMPTY, LOADING, FULL} state_e;

  state_e         state;
  logic [CTX_W:0] issue_count;
  logic [7:0]     flags;
  logic           offering;
  logic           walker;

  assign ring_want  = state == EMPTY && issue_count != write_count;
  assign ring_empty = state == EMPTY;
  assign ring_count = issue_count;
  assign walker     = req_tag[0];

  // an offer, once made, stays until the walker takes it
  always_comb begin
    req_valid = '0;
    if (state == FULL && (offering || (!stop && room)))
      req_valid[walker] = 1'b1;
  end

  assign issued = |(req_valid & req_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= EMPTY;
      issue_count <= '0;
      req_tag     <= '0;
      offering    <= 1'b0;
    end else begin
      case (state)
        EMPTY:
          if (ring_grant) begin
            state       <= LOADING;
            req_tag     <= issue_count[CTX_W-1:0];
            issue_count <= issue_count + 1'b1;
          end
        LOADING:
          if (row_valid && row_number == 2'd3)
            state <= FULL;
        default:
          if (issued)
            state <= EMPTY;
      endcase
      offering <= |req_valid && !issued;
    end
  end

  // key rows
  always_ff @(posedge clk) begin
    if (row_valid) begin
      case (row_number)
        2'd0: req_key[143:0]   <= row_data;
        2'd1: req_key[287:144] <= row_data;
        2'd2: req_key[431:288] <= row_data;
        default: begin
          req_key[511:432] <= row_data[79:0];
          flags            <= row_data[100:93];
        end
      endcase
    end
  end

  // probe keys
  logic [31:0] slot [SLOTS];
  always_comb
    for (int i = 0; i < SLOTS; i++)
      slot[i] = req_key[32*i +: 32];

  assign flow_enable = flags[PF_IPV4] && flags[PF_L4];
  assign dest_enable = flags[PF_IPV4];
  assign flow_key    = {slot[SLOT_SRC], slot[SLOT_DST], slot[SLOT_SPORT][15:0],
                        slot[SLOT_DPORT][15:0], slot[SLOT_PROTO][7:0]};
  assign dest_key    = slot[SLOT_DST];

endmodule
