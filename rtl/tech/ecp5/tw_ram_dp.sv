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

  // 2,048 x 144 is inferred as 16 DP16KD in the 2048 x 9 mode on both ports,
  // so a read takes no output multiplexer. No initial value is given, so every
  // INITVAL is zero as at EBR power-up.
  (* ram_style = "block", no_rw_check *)
  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk) begin
    if (a_enable) begin
      if (a_we) mem[a_addr] <= a_wdata;
      else      a_rdata     <= mem[a_addr];
    end
  end

  always_ff @(posedge clk) begin
    if (b_enable) b_rdata <= mem[b_addr];
  end

endmodule
