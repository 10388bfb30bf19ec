module mac_flush (
  input  logic a_clk,
  input  logic a_rst_n,
  output logic a_stop,
  output logic a_clear,
  output logic a_busy,

  input  logic b_clk,
  input  logic b_rst_n,
  output logic b_stop,
  output logic b_clear
);

  // request and ack cross as plain flop outputs, never as decoded state
  logic request, releasing, b_request, ack;
  logic ack_a, b_request_a, request_b;

  // side a leads every flush
  tw_sync sync_ack (.clk(a_clk), .rst_n(a_rst_n), .d(ack), .q(ack_a));
  tw_sync sync_b_request (.clk(a_clk), .rst_n(a_rst_n), .d(b_request), .q(b_request_a));

  always_ff @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      request   <= 1'b1;
      releasing <= 1'b0;
    end else if (request) begin
      if (ack_a) begin
        request   <= 1'b0;
        releasing <= 1'b1;
      end
    end else if (releasing) begin
      if (!ack_a) releasing <= 1'b0;
    end else if (b_request_a) begin
      request <= 1'b1;
    end
  end

  assign a_stop  = request;
  assign a_clear = request && ack_a;
  assign a_busy  = request || releasing;

  // side b answers, or asks for a flush after its own reset
  tw_sync sync_request (.clk(b_clk), .rst_n(b_rst_n), .d(request), .q(request_b));

  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_request <= 1'b1;
      ack       <= 1'b0;
    end else if (!ack && request_b) begin
      b_request <= 1'b0;
      ack       <= 1'b1;
    end else if (ack && !request_b) begin
      ack <= 1'b0;
    end
  end

  assign b_stop  = b_request || ack;
  assign b_clear = ack;

endmodule
