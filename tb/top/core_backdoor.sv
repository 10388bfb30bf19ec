// Requests from tb_top's backdoor ports, one per change of count, served on the next core clock:
// 0 reports every rule counter through tb_counter, 1 inverts bit value of frame-store row address,
// 2 and 3 load a rule's packet or byte counter, which the test does only while no packet of that
// rule is counted. The netlist shell writes a module of the same name for the core's netlist.
module core_backdoor (
  input  logic        clk,
  input  logic [31:0] count,
  input  logic [3:0]  kind,
  input  logic [15:0] address,
  input  logic [63:0] value
);

  import "DPI-C" function void tb_counter(input int rule, input longint packets, input longint bytes);

  // write requests are kept beside a core port recording, which the equivalence replay applies
  // to both of its cores at the same edge
  int    record = 0;
  string path;

  initial
    if ($value$plusargs("core_record=%s", path)) begin
      record = $fopen({path, ".backdoor"}, "w");
      if (record == 0) $fatal(1, "core backdoor: cannot open %s.backdoor", path);
    end

  final
    if (record != 0) $fclose(record);

  logic [31:0] seen = '0;

  always @(posedge clk)
    if (count != seen) begin
      seen <= count;
      if (record != 0 && kind != 4'd0)
        $fwrite(record, "%0d %0d %0d %0h\n", 64'($realtime * 1000.0), kind, address, value);
      case (kind)
        4'd0:
          for (int r = 0; r < 2048; r++)
            tb_counter(r, longint'(tb_top.dut.core.counters.rule_ram.mem[r]),
                       longint'(tb_top.dut.core.counters.byte_ram.mem[r]));
        4'd1:
          tb_top.dut.core.frame_store.data_ram.mem[address[10:0]][value[6:0]] <=
            !tb_top.dut.core.frame_store.data_ram.mem[address[10:0]][value[6:0]];
        4'd2: tb_top.dut.core.counters.rule_ram.mem[address[10:0]] <= value[35:0];
        4'd3: tb_top.dut.core.counters.byte_ram.mem[address[10:0]] <= value[35:0];
        default: ;
      endcase
    end

endmodule
