module stats_ooc
  import np_pkg::*;
#(
  // counter map of napier_core
  localparam int GLOBALS  = 34,
  localparam int PER_PORT = 15,
  localparam int SOURCES  = GLOBALS + PORTS * PER_PORT
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [SOURCES-1:0]          ev_valid,
  input  logic [SOURCES-1:0][10:0]    ev_amount,

  input  logic                        rule_valid,
  input  logic [RULE_W-1:0]           rule_index,
  input  logic [LEN_W-1:0]            rule_length,

  input  logic                        clear,

  input  logic                        rd_req,
  input  logic [15:0]                 rd_addr,
  output logic                        rd_valid,
  output logic [35:0]                 rd_data,

  output logic                        ready
);

  function automatic logic [SOURCES-1:0][8:0] counter_index();
    logic [SOURCES-1:0][8:0] index;
    for (int g = 0; g < GLOBALS; g++) index[g] = 9'(g);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < PER_PORT; c++)
        index[GLOBALS + PER_PORT * p + c] = 9'(64 + 32 * p + c);
    return index;
  endfunction

  function automatic logic [SOURCES-1:0] counter_wide();
    logic [SOURCES-1:0] wide = '0;
    for (int g = 18; g <= 28; g++) wide[g] = 1'b1;
    wide[30] = 1'b1;
    wide[31] = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      wide[GLOBALS + PER_PORT * p + 1] = 1'b1;
      wide[GLOBALS + PER_PORT * p + 9] = 1'b1;
    end
    return wide;
  endfunction

  stats #(.SOURCES(SOURCES), .INDEX(counter_index()), .WIDE(counter_wide())) counters (
    .clk, .rst_n,
    .ev_valid, .ev_amount,
    .rule_valid, .rule_index, .rule_length, .clear,
    .rd_req, .rd_addr, .rd_valid, .rd_data,
    .ready
  );

endmodule
