module tw_ram_2c #(
  parameter int WIDTH  = 72,
  parameter int DEPTH  = 512,
  parameter bit OUTREG = 1'b0
) (
  input  logic                     wclk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     rclk,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  if (!OUTREG) begin : inferred

    // inferred as DP16KD in its 512 x 36 mode with the output register unused;
    // a read of a row while the other clock writes it returns undefined data
    (* ram_style = "block", no_rw_check *)
    logic [WIDTH-1:0] mem [DEPTH];

    initial begin
      for (int i = 0; i < DEPTH; i++) mem[i] = '0;
      rdata = '0;
    end

    always_ff @(posedge wclk) begin
      if (we) mem[waddr] <= wdata;
    end

    always_ff @(posedge rclk) begin
      if (re) rdata <= mem[raddr];
    end

  end else begin : blocks

    // yosys maps no block RAM output register, so the blocks are placed here
    // by hand with the pin order of its own 512 x 36 mapping
    localparam int BLOCKS = (WIDTH + 35) / 36;

    if (DEPTH > 512) $error("tw_ram_2c: OUTREG supports at most 512 rows");

    logic [BLOCKS*36-1:0] write_word, read_word;
    logic [13:0]          write_address, read_address;

    assign write_word    = (BLOCKS*36)'(wdata);
    assign write_address = {9'(waddr), 5'b0};
    assign read_address  = {9'(raddr), 5'b0};
    assign rdata         = read_word[WIDTH-1:0];

    for (genvar b = 0; b < BLOCKS; b++) begin : block
      wire [35:0] di = write_word[36*b +: 36];
      wire [35:0] dout;

      assign read_word[36*b +: 36] = dout;

      DP16KD #(
        .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
        .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .GSR("AUTO")
      ) ram (
        .CLKA(wclk), .CEA(1'b1), .WEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .ADA0(we), .ADA1(we), .ADA2(we), .ADA3(we),
        .ADA4(write_address[4]), .ADA5(write_address[5]), .ADA6(write_address[6]), .ADA7(write_address[7]),
        .ADA8(write_address[8]), .ADA9(write_address[9]), .ADA10(write_address[10]), .ADA11(write_address[11]),
        .ADA12(write_address[12]), .ADA13(write_address[13]),
        .DIA0(di[0]), .DIA1(di[1]), .DIA2(di[2]), .DIA3(di[3]), .DIA4(di[4]), .DIA5(di[5]),
        .DIA6(di[6]), .DIA7(di[7]), .DIA8(di[8]), .DIA9(di[9]), .DIA10(di[10]), .DIA11(di[11]),
        .DIA12(di[12]), .DIA13(di[13]), .DIA14(di[14]), .DIA15(di[15]), .DIA16(di[16]), .DIA17(di[17]),
        .DIB0(di[18]), .DIB1(di[19]), .DIB2(di[20]), .DIB3(di[21]), .DIB4(di[22]), .DIB5(di[23]),
        .DIB6(di[24]), .DIB7(di[25]), .DIB8(di[26]), .DIB9(di[27]), .DIB10(di[28]), .DIB11(di[29]),
        .DIB12(di[30]), .DIB13(di[31]), .DIB14(di[32]), .DIB15(di[33]), .DIB16(di[34]), .DIB17(di[35]),

        .CLKB(rclk), .CEB(re), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADB0(read_address[0]), .ADB1(read_address[1]), .ADB2(read_address[2]), .ADB3(read_address[3]),
        .ADB4(read_address[4]), .ADB5(read_address[5]), .ADB6(read_address[6]), .ADB7(read_address[7]),
        .ADB8(read_address[8]), .ADB9(read_address[9]), .ADB10(read_address[10]), .ADB11(read_address[11]),
        .ADB12(read_address[12]), .ADB13(read_address[13]),
        .DOA0(dout[0]), .DOA1(dout[1]), .DOA2(dout[2]), .DOA3(dout[3]), .DOA4(dout[4]), .DOA5(dout[5]),
        .DOA6(dout[6]), .DOA7(dout[7]), .DOA8(dout[8]), .DOA9(dout[9]), .DOA10(dout[10]), .DOA11(dout[11]),
        .DOA12(dout[12]), .DOA13(dout[13]), .DOA14(dout[14]), .DOA15(dout[15]), .DOA16(dout[16]), .DOA17(dout[17]),
        .DOB0(dout[18]), .DOB1(dout[19]), .DOB2(dout[20]), .DOB3(dout[21]), .DOB4(dout[22]), .DOB5(dout[23]),
        .DOB6(dout[24]), .DOB7(dout[25]), .DOB8(dout[26]), .DOB9(dout[27]), .DOB10(dout[28]), .DOB11(dout[29]),
        .DOB12(dout[30]), .DOB13(dout[31]), .DOB14(dout[32]), .DOB15(dout[33]), .DOB16(dout[34]), .DOB17(dout[35])
      );
    end

  end

endmodule
