module tw_ram_sdp #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  logic [WIDTH-1:0] mem [DEPTH];

  initial begin
    for (int i = 0; i < DEPTH; i++) mem[i] = '0;
    rdata = '0;
  end

  always_ff @(posedge clk) begin
    if (we) mem[waddr] <= wdata;
    if (re) rdata <= mem[raddr];
  end

`ifndef SYNTHESIS
  // a read and a write of one address in one cycle is illegal on every target
  always @(posedge clk) begin
    if (we && re && waddr == raddr)
      $fatal(1, "%m: read and write of address %0d in the same cycle", raddr);
  end
`endif

endmodule
