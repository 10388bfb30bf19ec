package ecc_secded_pkg;

  // hamming position of each data bit, skipping the powers of two,
  // seven bits per data bit
  function automatic logic [447:0] ecc_positions();
    logic [447:0] position = '0;
    int j = 0;
    for (int p = 3; p < 72; p++) begin
      if ((p & (p - 1)) != 0) begin
        position[7*j +: 7] = 7'(p);
        j++;
      end
    end
    return position;
  endfunction

  localparam logic [447:0] ECC_POSITION = ecc_positions();

  // data bits covered by each check bit, 64 bits per check bit
  function automatic logic [447:0] ecc_covers();
    logic [447:0] mask = '0;
    for (int i = 0; i < 7; i++)
      for (int j = 0; j < 64; j++)
        mask[64*i + j] = ECC_POSITION[7*j + i];
    return mask;
  endfunction

  localparam logic [447:0] ECC_COVER = ecc_covers();

  function automatic logic [6:0] ecc_hamming(logic [63:0] data);
    logic [6:0] check;
    for (int i = 0; i < 7; i++)
      check[i] = ^(data & ECC_COVER[64*i +: 64]);
    return check;
  endfunction

  function automatic logic [71:0] ecc_encode(logic [63:0] data);
    logic [6:0] check = ecc_hamming(data);
    return {^{data, check}, check, data};
  endfunction

  // {parity, syndrome}
  function automatic logic [7:0] ecc_syndrome(logic [71:0] code);
    return {^code, code[70:64] ^ ecc_hamming(code[63:0])};
  endfunction

  // bits to flip for a single error, zero when clean or uncorrectable
  function automatic logic [71:0] ecc_flip(logic [7:0] syndrome);
    logic [71:0] flip = '0;
    logic [6:0]  s    = syndrome[6:0];
    if (syndrome[7]) begin
      for (int j = 0; j < 64; j++)
        flip[j] = (s == ECC_POSITION[7*j +: 7]);
      for (int i = 0; i < 7; i++)
        flip[64+i] = (s == 7'(1 << i));
      flip[71] = (s == 7'd0);
    end
    return flip;
  endfunction

  function automatic logic ecc_is_single(logic [7:0] syndrome);
    return syndrome[7] && syndrome[6:0] <= 7'd71;
  endfunction

  function automatic logic ecc_is_double(logic [7:0] syndrome);
    return syndrome[7] ? syndrome[6:0] > 7'd71 : syndrome[6:0] != 7'd0;
  endfunction

endpackage

module ecc_secded_encoder (
  input  logic [63:0] data,
  output logic [71:0] code
);
  import ecc_secded_pkg::*;

  assign code = ecc_encode(data);

endmodule

module ecc_secded_decoder (
  input  logic [71:0] code,
  output logic [71:0] corrected,
  output logic [63:0] data,
  output logic        single_error,
  output logic        double_error
);
  import ecc_secded_pkg::*;

  logic [7:0] syndrome;

  assign syndrome     = ecc_syndrome(code);
  assign corrected    = code ^ ecc_flip(syndrome);
  assign data         = corrected[63:0];
  assign single_error = ecc_is_single(syndrome);
  assign double_error = ecc_is_double(syndrome);

endmodule
