module ecc_tb;

  logic [63:0] data;
  logic [71:0] code, received, corrected;
  logic [63:0] data_out;
  logic        single_error, double_error;
  int          errors = 0;
  int          checks = 0;
  int          first, second;
  bit          plant_fault = 1'b0;

  ecc_secded_encoder encoder (.data(data), .code(code));
  ecc_secded_decoder decoder (
    .code(received), .corrected(corrected), .data(data_out),
    .single_error(single_error), .double_error(double_error)
  );

  // reference code built in hamming position space
  function automatic logic [71:0] reference_encode(logic [63:0] value);
    logic [71:0] word = '0;
    logic [6:0]  check = '0;
    int          j = 0;
    for (int p = 1; p <= 71; p++) begin
      if (p != 1 && p != 2 && p != 4 && p != 8 && p != 16 && p != 32 && p != 64) begin
        if (value[j]) check ^= 7'(p);
        j++;
      end
    end
    word[63:0]  = value;
    word[70:64] = check;
    word[71]    = ^{value, check};
    return word;
  endfunction

  task automatic expect_decode(input logic [71:0] sent, input logic [71:0] flips,
                               input logic want_single, input logic want_double);
    received = sent ^ flips;
    #1;
    checks++;
    if (single_error !== want_single || double_error !== want_double ||
        (!want_double && (corrected !== sent || data_out !== sent[63:0]))) begin
      errors++;
      if (errors < 10)
        $display("ecc_tb: FAIL sent %h flips %h single %b double %b corrected %h",
                 sent, flips, single_error, double_error, corrected);
    end
  endtask

  initial begin
    if ($test$plusargs("plant_fault")) plant_fault = 1'b1;
    data = '0;
    #1;
    if (code !== '0) begin
      errors++;
      $display("ecc_tb: FAIL zero word encodes to %h", code);
    end

    for (int n = 0; n < 400; n++) begin
      case (n)
        0:       data = '0;
        1:       data = '1;
        default: data = {$urandom, $urandom};
      endcase
      #1;
      checks++;
      if (code !== (reference_encode(data) ^ 72'(plant_fault && n == 3))) begin
        errors++;
        $display("ecc_tb: FAIL data %h code %h reference %h", data, code, reference_encode(data));
      end

      expect_decode(code, '0, 1'b0, 1'b0);
      for (int b = 0; b < 72; b++)
        expect_decode(code, 72'(1) << b, 1'b1, 1'b0);
      for (int k = 0; k < 100; k++) begin
        first = $urandom_range(71);
        second = (first + 1 + $urandom_range(70)) % 72;
        expect_decode(code, (72'(1) << first) | (72'(1) << second), 1'b0, 1'b1);
      end
    end

    if (errors == 0) $display("ecc_tb: PASS %0d checks", checks);
    else $fatal(1, "ecc_tb: %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule
