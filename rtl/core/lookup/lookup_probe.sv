module lookup_probe
  import np_pkg::*;
  import lookup_pkg::*;
#(
  parameter int WORDS = 2,     // codewords per row
  parameter int HALF  = 1536,  // rows per half, 3 x 2^K
  parameter int K     = 9,
  parameter int KEY   = 104,
  parameter int PIECE = 26     // compare piece
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic                 in_enable,
  input  logic [KEY-1:0]       in_key,

  output logic                 out_valid,
  output engine_result_t       out_result,
  output logic [2:0]           out_single,
  output logic [2:0]           out_double,

  output logic                 wb_valid,
  output logic [12:0]          wb_addr,
  output logic [71:0]          wb_word,

  input  logic                 host_we,
  input  logic                 host_re,
  input  logic [12:0]          host_addr,
  input  logic [71:0]          host_wdata,
  output logic [71:0]          host_rdata
);

  localparam int ROW_W  = K + 2;
  localparam int PIECES = KEY / PIECE;

  // hash
  logic             valid1, enable1;
  logic [KEY-1:0]   key1;
  logic             valid2, enable2;
  logic [KEY-1:0]   key2;
  logic [31:0]      hash0, hash1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    enable1 <= in_enable;
    key1    <= in_key;
    enable2 <= enable1;
    key2    <= key1;
  end

  localparam crc_matrix_t H0_MATRIX = crc_matrix(H0_POLY);
  localparam crc_matrix_t H1_MATRIX = crc_matrix(H1_POLY);

  always_ff @(posedge clk)
    for (int j = 0; j < 32; j++) begin
      hash0[j] <= ^(104'(key1) & H0_MATRIX[j]);
      hash1[j] <= ^(104'(key1) & H1_MATRIX[j]);
    end

  // row choice, registered as the table read address
  logic             valid3, enable3;
  logic [KEY-1:0]   key3;
  logic [ROW_W-1:0] row3 [2];
  logic [33:0]      triple0, triple1;

  assign triple0 = triple(hash0);
  assign triple1 = triple(hash1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) valid3 <= 1'b0;
    else        valid3 <= valid2;
  end

  always_ff @(posedge clk) begin
    enable3 <= enable2;
    key3    <= key2;
    row3[0] <= triple0[33 -: ROW_W];
    row3[1] <= triple1[33 -: ROW_W];
  end

  // host address: word within the row, half, row within the half
  logic [12:0]      host_row;
  logic             host_half;
  logic [ROW_W-1:0] host_half_row;
  logic             host_word;

  assign host_row      = WORDS == 2 ? {1'b0, host_addr[12:1]} : host_addr;
  assign host_word     = WORDS == 2 ? host_addr[0] : 1'b0;
  assign host_half     = host_row >= 13'(HALF);
  assign host_half_row = ROW_W'(host_half ? host_row - 13'(HALF) : host_row);

  // tables: choice c, word w
  logic [71:0] rdata [2][WORDS];

  for (genvar c = 0; c < 2; c++) begin : choice
    for (genvar w = 0; w < WORDS; w++) begin : word
      tw_ram_sdp #(.WIDTH(72), .DEPTH(HALF)) table_ram (
        .clk   (clk),
        .we    (host_we && host_half == c && host_word == w),
        .waddr (host_half_row),
        .wdata (host_wdata),
        .re    ((valid3 && enable3) || host_re),
        .raddr (host_re ? host_half_row : row3[c]),
        .rdata (rdata[c][w])
      );
    end
  end

  // host readback
  logic host_read1, host_half1, host_word1;

  always_ff @(posedge clk) begin
    host_read1 <= host_re;
    host_half1 <= host_half;
    host_word1 <= host_word;
    if (host_read1)
      host_rdata <= rdata[host_half1][WORDS == 2 ? host_word1 : 0];
  end

  // raw words, registered off the table output
  logic             valid4, enable4;
  logic [KEY-1:0]   key4;
  logic [ROW_W-1:0] row4 [2];
  logic             valid5, enable5;
  logic [KEY-1:0]   key5;
  logic [ROW_W-1:0] row5 [2];
  logic [71:0]      raw5 [2][WORDS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    enable4 <= enable3;
    key4    <= key3;
    row4    <= row3;
    enable5 <= enable4;
    key5    <= key4;
    row5    <= row4;
    raw5    <= rdata;
  end

  // correction
  logic             valid6, enable6;
  logic [KEY-1:0]   key6;
  logic [71:0]      fixed [2][WORDS];
  logic [63:0]      data [2][WORDS];
  logic             single [2][WORDS];
  logic             double [2][WORDS];

  for (genvar c = 0; c < 2; c++) begin : correct
    for (genvar w = 0; w < WORDS; w++) begin : word
      ecc_secded_decoder decoder (
        .code         (raw5[c][w]),
        .corrected    (fixed[c][w]),
        .data         (data[c][w]),
        .single_error (single[c][w]),
        .double_error (double[c][w])
      );
    end
  end

  logic [63:0]      data6 [2][WORDS];
  logic [1:0]       row_double6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) valid6 <= 1'b0;
    else        valid6 <= valid5;
  end

  always_ff @(posedge clk) begin
    enable6 <= enable5;
    key6    <= key5;
    data6   <= data;
    for (int c = 0; c < 2; c++) begin
      automatic logic any = 1'b0;
      for (int w = 0; w < WORDS; w++)
        any |= double[c][w];
      row_double6[c] <= any;
    end
  end

  // ecc counts and one write-back per packet, the first corrected word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_single <= '0;
      out_double <= '0;
      wb_valid   <= 1'b0;
      wb_addr    <= '0;
      wb_word    <= '0;
    end else begin
      automatic logic [2:0] singles = '0;
      automatic logic [2:0] doubles = '0;
      automatic logic       found = 1'b0;
      wb_valid <= 1'b0;
      if (valid5 && enable5) begin
        for (int c = 0; c < 2; c++)
          for (int w = 0; w < WORDS; w++) begin
            singles += 3'(single[c][w]);
            doubles += 3'(double[c][w]);
            if (single[c][w] && !found) begin
              found    = 1'b1;
              wb_valid <= 1'b1;
              wb_addr  <= 13'(WORDS) * (13'(c * HALF) + 13'(row5[c])) + 13'(w);
              wb_word  <= fixed[c][w];
            end
          end
      end
      out_single <= singles;
      out_double <= doubles;
    end
  end

  // entry fields
  logic [KEY-1:0]    entry_key [2];
  logic              entry_valid [2];
  logic [RULE_W-1:0] entry_rule [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (WORDS == 2) begin
        entry_key[c]   = KEY'({data6[c][0], data6[c][WORDS-1][39:0]});
        entry_valid[c] = data6[c][WORDS-1][40];
        entry_rule[c]  = data6[c][WORDS-1][52:41];
      end else begin
        entry_key[c]   = KEY'(data6[c][0][31:0]);
        entry_valid[c] = data6[c][0][32];
        entry_rule[c]  = data6[c][0][44:33];
      end
    end
  end

  // key compare in registered pieces
  logic              valid7, enable7;
  logic [PIECES-1:0] equal7 [2];
  logic [1:0]        live7;
  logic [1:0]        double7;
  logic [RULE_W-1:0] rule7 [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) valid7 <= 1'b0;
    else        valid7 <= valid6;
  end

  always_ff @(posedge clk) begin
    enable7 <= enable6;
    double7 <= row_double6;
    for (int c = 0; c < 2; c++) begin
      for (int p = 0; p < PIECES; p++)
        equal7[c][p] <= entry_key[c][p*PIECE +: PIECE] == key6[p*PIECE +: PIECE];
      live7[c] <= entry_valid[c];
      rule7[c] <= entry_rule[c];
    end
  end

  // result: a double error anywhere wins, then choice 0, then choice 1
  logic [1:0] hit;

  always_comb
    for (int c = 0; c < 2; c++)
      hit[c] = &equal7[c] && live7[c] && !double7[c];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_result <= '0;
    end else begin
      out_valid  <= valid7;
      out_result <= '0;
      if (valid7 && enable7) begin
        if (|double7)
          out_result.error <= 1'b1;
        else if (hit[0])
          out_result <= '{valid: 1'b1, error: 1'b0, rule: rule7[0]};
        else if (hit[1])
          out_result <= '{valid: 1'b1, error: 1'b0, rule: rule7[1]};
      end
    end
  end

endmodule
