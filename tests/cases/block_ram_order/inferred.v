module top (
  input             clk,
  input             we,
  input      [8:0]  waddr,
  input      [35:0] wdata,
  input      [8:0]  raddr,
  output reg [35:0] q
);

  (* ram_style = "block" *)
  reg [35:0] mem [0:511];

  // row r holds 10, r, 01, r so that its halves differ
  integer r;
  initial
    for (r = 0; r < 512; r = r + 1)
      mem[r] = r < 8 ? {2'b10, r[15:0], 2'b01, r[15:0]} : 36'd0;

  always @(posedge clk) begin
    if (we) mem[waddr] <= wdata;
    q <= mem[raddr];
  end

endmodule
