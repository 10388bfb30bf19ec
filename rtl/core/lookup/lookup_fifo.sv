module lookup_fifo #(
  parameter int WIDTH = 14,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W:0]   write_ptr, read_ptr;

  assign empty = write_ptr == read_ptr;
  assign head  = entry[read_ptr[PTR_W-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push) write_ptr <= write_ptr + 1'b1;
      if (pop)  read_ptr  <= read_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (push)
      entry[write_ptr[PTR_W-1:0]] <= push_data;

  // issue keeps at most DEPTH packets past the ring, so a push never finds the fifo full
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n && push && !pop && write_ptr - read_ptr == (PTR_W+1)'(DEPTH))
      $fatal(1, "%m: overflow");
`endif

endmodule
