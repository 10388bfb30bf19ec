module lookup_writeback
  import np_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  input  logic [1:0]   walker_valid,
  input  logic [10:0]  walker_row [2],
  input  logic [143:0] walker_data [2],

  input  logic         flow_valid,
  input  logic [12:0]  flow_addr,
  input  logic [71:0]  flow_word,
  input  logic         dest_valid,
  input  logic [12:0]  dest_addr,
  input  logic [71:0]  dest_word,
  input  logic         action_valid,
  input  logic [10:0]  action_addr,
  input  logic [71:0]  action_word,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [1:0]   wb_table,
  output logic [12:0]  wb_addr,
  output logic [71:0]  wb_word,

  output logic [2:0]   lost
);

  // one slot per source: walker 0, walker 1, flow, destination, action
  localparam int SOURCES = 5;

  logic [SOURCES-1:0] full;
  logic [1:0]         table_of [SOURCES];
  logic [12:0]        addr_of [SOURCES];
  logic [143:0]       data_of [SOURCES];
  logic [1:0]         second;       // walker slot has sent word 0
  logic [SOURCES-1:0] arrive;
  logic [1:0]         arrive_table [SOURCES];
  logic [12:0]        arrive_addr [SOURCES];
  logic [143:0]       arrive_data [SOURCES];

  always_comb begin
    arrive = {action_valid, dest_valid, flow_valid, walker_valid};
    for (int w = 0; w < 2; w++) begin
      arrive_table[w] = TABLE_TREE[1:0];
      arrive_addr[w]  = {1'b0, walker_row[w], 1'b0};
      arrive_data[w]  = walker_data[w];
    end
    arrive_table[2] = TABLE_FLOW[1:0];
    arrive_addr[2]  = flow_addr;
    arrive_data[2]  = {72'd0, flow_word};
    arrive_table[3] = TABLE_DEST[1:0];
    arrive_addr[3]  = dest_addr;
    arrive_data[3]  = {72'd0, dest_word};
    arrive_table[4] = TABLE_ACTION[1:0];
    arrive_addr[4]  = {2'd0, action_addr};
    arrive_data[4]  = {72'd0, action_word};
  end

  // selection stays on a walker slot until both words of its row have gone,
  // so tree rows reach the update engine as adjacent word pairs
  logic [2:0] select;
  logic       locked;
  logic [2:0] lock_source;

  always_comb begin
    select = 3'd0;
    if (locked)
      select = lock_source;
    else
      for (int s = SOURCES - 1; s >= 0; s--)
        if (full[s]) select = 3'(s);
  end

  logic word1;
  assign word1      = select < 3'd2 && second[select[0]];
  assign wb_valid   = |full && !flush;
  assign wb_table   = table_of[select];
  assign wb_addr    = addr_of[select] | 13'(word1);
  assign wb_word    = word1 ? data_of[select][143:72] : data_of[select][71:0];

  logic                taken;
  logic                release_slot;
  logic [SOURCES-1:0]  accept;

  assign taken        = wb_valid && wb_ready;
  assign release_slot = taken && !(select < 3'd2 && !second[select[0]]);

  // a request that finds its slot busy is lost; the error stays in the
  // table and is found again by a later lookup
  always_comb
    for (int s = 0; s < SOURCES; s++)
      accept[s] = arrive[s] && !flush && (!full[s] || (release_slot && select == 3'(s)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full        <= '0;
      second      <= '0;
      locked      <= 1'b0;
      lock_source <= '0;
      lost        <= '0;
    end else begin
      automatic logic [2:0] dropped = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (arrive[s] && !accept[s])
          dropped += 3'd1;
        if (flush && full[s] && !(release_slot && select == 3'(s)))
          dropped += 3'd1;
      end
      lost <= dropped;

      if (flush) begin
        full   <= '0;
        second <= '0;
        locked <= 1'b0;
      end else begin
        for (int s = 0; s < SOURCES; s++)
          if (accept[s])
            full[s] <= 1'b1;
          else if (release_slot && select == 3'(s))
            full[s] <= 1'b0;
        if (taken && !release_slot) begin
          second[select[0]] <= 1'b1;
          locked            <= 1'b1;
          lock_source       <= select;
        end else if (release_slot) begin
          locked <= 1'b0;
          if (select < 3'd2)
            second[select[0]] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk)
    for (int s = 0; s < SOURCES; s++)
      if (accept[s]) begin
        table_of[s] <= arrive_table[s];
        addr_of[s]  <= arrive_addr[s];
        data_of[s]  <= arrive_data[s];
      end

endmodule
