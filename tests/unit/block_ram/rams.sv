module ram_sdp (
  input  logic        clk,
  input  logic        we,
  input  logic [8:0]  waddr,
  input  logic [71:0] wdata,
  input  logic        re,
  input  logic [8:0]  raddr,
  output logic [71:0] rdata
);

  tw_ram_sdp #(.WIDTH(72), .DEPTH(512)) ram (.*);

endmodule

module ram_2c (
  input  logic        clk,
  input  logic        we,
  input  logic [8:0]  waddr,
  input  logic [71:0] wdata,
  input  logic        re,
  input  logic [8:0]  raddr,
  output logic [71:0] rdata
);

  tw_ram_2c #(.WIDTH(72), .DEPTH(512), .OUTREG(1'b1)) ram (
    .wclk(clk), .we, .waddr, .wdata, .rclk(clk), .re, .raddr, .rdata
  );

endmodule
