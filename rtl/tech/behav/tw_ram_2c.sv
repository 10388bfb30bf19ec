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

  logic [WIDTH-1:0] mem [DEPTH];
  logic [WIDTH-1:0] word;

  initial begin
    for (int i = 0; i < DEPTH; i++) mem[i] = '0;
    word = '0;
  end

  always_ff @(posedge wclk) begin
    if (we) mem[waddr] <= wdata;
  end

  always_ff @(posedge rclk) begin
    if (re) word <= mem[raddr];
  end

  // output register, loaded every cycle
  if (OUTREG) begin : output_register
    logic [WIDTH-1:0] held;

    initial held = '0;

    always_ff @(posedge rclk) held <= word;

    assign rdata = held;
  end else begin : no_output_register
    assign rdata = word;
  end

endmodule
