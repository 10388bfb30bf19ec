module sa_fifo #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1024
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,

  // the head is valid while head_valid is high; pop takes it
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head,
  input  logic                     pop,

  output logic [$clog2(DEPTH):0]   count
);

  localparam int AW = $clog2(DEPTH);

  // entries past the two output registers live in the ram
  logic          ram_we, ram_re;
  logic [AW-1:0] wptr, rptr;
  logic [AW:0]   ram_count;
  logic [WIDTH-1:0] ram_rdata;

  tw_ram_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH)) ram (
    .clk, .we(ram_we), .waddr(wptr), .wdata(push_data),
    .re(ram_re), .raddr(rptr), .rdata(ram_rdata)
  );

  // Four output registers let the ram reads and the direct pushes ignore this
  // cycle's pop, which arrives late, and still sustain a pop every cycle.
  logic [2:0]       out_count;
  logic [WIDTH-1:0] out_q [4];
  logic             reading;

  assign head_valid = out_count != 0;
  assign head       = out_q[0];

  // a push goes straight to the output registers only when nothing older waits
  logic direct;
  assign direct = push && ram_count == 0 && !reading && out_count < 3'd3;
  assign ram_we = push && !direct;
  assign ram_re = ram_count != 0 && out_count + 3'(reading) < 3'd3;

  // shift on pop, then land the ram word and the direct push at the back
  logic [2:0]       kept;
  logic [WIDTH-1:0] incoming;
  assign kept     = out_count - 3'(pop);
  assign incoming = reading ? ram_rdata : push_data;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (pop && i < 3) out_q[i] <= out_q[i + 1];
      if ((reading || direct) && 3'(i) == kept) out_q[i] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wptr      <= '0;
      rptr      <= '0;
      ram_count <= '0;
      reading   <= 1'b0;
      out_count <= '0;
      count     <= '0;
    end else begin
      if (ram_we) wptr <= wptr + 1'b1;
      if (ram_re) rptr <= rptr + 1'b1;
      ram_count <= ram_count + (AW+1)'(ram_we) - (AW+1)'(ram_re);
      reading   <= ram_re;
      count     <= count + (AW+1)'(push) - (AW+1)'(pop);

      out_count <= kept + 3'(reading || direct);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n) begin
      if (pop && out_count == 0) $fatal(1, "%m: pop of an empty fifo");
      if (push && !pop && count == (AW+1)'(DEPTH)) $fatal(1, "%m: overflow");
    end
`endif

endmodule
