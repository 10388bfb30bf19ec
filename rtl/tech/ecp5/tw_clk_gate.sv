module tw_clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk,
  output logic gated_enable
);

  // the clock runs on and the registers behind the gate use the enable
  assign gated_clk    = clk;
  assign gated_enable = enable || test_enable;

endmodule
