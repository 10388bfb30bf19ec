module mac_handshake #(
  parameter int WIDTH = 10
) (
  input  logic             a_clk,
  input  logic             a_hold,
  input  logic             a_clear,
  input  logic             a_busy,
  input  logic             a_send,
  input  logic [WIDTH-1:0] a_data,
  output logic             a_ready,

  input  logic             b_clk,
  input  logic             b_stop,
  input  logic             b_clear,
  output logic             b_valid,
  output logic [WIDTH-1:0] b_data
);

  // toggles and data are outside the domain resets and are cleared by the flush
  logic             toggle, echo, echo_a, toggle_b;
  logic [WIDTH-1:0] held;

  mac_sync sync_echo (.clk(a_clk), .rst_n(1'b1), .clear(a_busy), .d(echo), .q(echo_a));

  assign a_ready = !a_hold && toggle == echo_a;

  always_ff @(posedge a_clk) begin
    if (a_clear) begin
      toggle <= 1'b0;
      held   <= '0;
    end else if (a_send && a_ready) begin
      toggle <= !toggle;
      held   <= a_data;
    end
  end

  // held is stable for two b_clk cycles before it is sampled here
  mac_sync sync_toggle (.clk(b_clk), .rst_n(1'b1), .clear(b_stop), .d(toggle), .q(toggle_b));

  always_ff @(posedge b_clk) begin
    b_valid <= 1'b0;
    if (b_clear) begin
      echo   <= 1'b0;
      b_data <= '0;
    end else if (!b_stop && toggle_b != echo) begin
      echo    <= toggle_b;
      b_data  <= held;
      b_valid <= 1'b1;
    end
  end

endmodule
