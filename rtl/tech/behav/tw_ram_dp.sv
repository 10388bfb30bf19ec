module tw_ram_dp #(
  parameter int WIDTH = 144,
  parameter int DEPTH = 2048
) (
  input  logic                     clk,

  input  logic                     a_enable,
  input  logic                     a_we,
  input  logic [$clog2(DEPTH)-1:0] a_addr,
  input  logic [WIDTH-1:0]         a_wdata,
  output logic [WIDTH-1:0]         a_rdata,

  input  logic                     b_enable,
  input  logic [$clog2(DEPTH)-1:0] b_addr,
  output logic [WIDTH-1:0]         b_rdata
);

  logic [WIDTH-1:0] mem [DEPTH];

  initial begin
    for (int i = 0; i < DEPTH; i++) mem[i] = '0;
    a_rdata = '0;
    b_rdata = '0;
  end

  // a write leaves the port's read data as it was
  always_ff @(posedge clk) begin
    if (a_enable) begin
      if (a_we) mem[a_addr] <= a_wdata;
      else      a_rdata     <= mem[a_addr];
    end
  end

  always_ff @(posedge clk) begin
    if (b_enable) b_rdata <= mem[b_addr];
  end

`ifndef SYNTHESIS
  // a read of the row that the other port writes is undefined on every target
  always @(posedge clk) begin
    if (a_enable && a_we && b_enable && a_addr == b_addr)
      $fatal(1, "%m: port B reads address %0d while port A writes it", b_addr);
  end
`endif

endmodule
