module tw_clk_div (
  input  logic clk,
  input  logic rst_n,
  input  logic pll_clk,
  output logic div_clk
);

  // the PLL makes the divided clock from the same VCO, rising edges aligned
  assign div_clk = pll_clk;

endmodule
