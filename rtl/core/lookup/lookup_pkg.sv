package lookup_pkg;

  localparam logic [31:0] H0_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] H1_POLY = 32'h1EDC_6F41;

  // packets between issue and the merge decision
  localparam int INFLIGHT = 8;

  // crc over a 104-bit string, msb first, init 0; shorter keys are zero-extended
  // on the left, which leaves the crc unchanged
  function automatic logic [31:0] crc32(logic [103:0] data, logic [31:0] poly);
    logic [31:0] crc;
    logic        feedback;
    crc = '0;
    for (int i = 103; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc      = {crc[30:0], 1'b0} ^ (feedback ? poly : 32'h0);
    end
    return crc;
  endfunction

  // the crc is linear in the key, so each hash bit is the parity of a constant
  // set of key bits; evaluated at elaboration, which keeps the xor trees balanced
  typedef logic [31:0][103:0] crc_matrix_t;

  function automatic crc_matrix_t crc_matrix(logic [31:0] poly);
    crc_matrix_t matrix;
    logic [31:0] column;
    for (int i = 0; i < 104; i++) begin
      column = crc32(104'(1) << i, poly);
      for (int j = 0; j < 32; j++)
        matrix[j][i] = column[j];
    end
    return matrix;
  endfunction

  // 3h >> (32 - k), 34-bit sum, top k+2 bits
  function automatic logic [33:0] triple(logic [31:0] h);
    return {2'b00, h} + {1'b0, h, 1'b0};
  endfunction

endpackage
