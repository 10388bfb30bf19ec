module tw_clk_div (
  input  logic clk,
  input  logic rst_n,
  input  logic pll_clk,
  output logic div_clk
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) div_clk <= 1'b0;
    else        div_clk <= ~div_clk;
  end

endmodule
