`timescale 1ns / 1ps

module rewrite_tb;
  import np_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  logic                  in_valid = 1'b0, in_sop = 1'b0, in_eop = 1'b0;
  logic [1:0]            in_port = '0;
  logic [3:0]            in_bytes = '0;
  logic [BEAT_W-1:0]     in_data = '0;
  rewrite_t              in_rewrite = '0;
  logic [LEN_W-1:0]      in_length = '0;
  logic [PORTS-1:0]      tx_wr;
  logic [BEAT_W-1:0]     tx_data;
  logic                  tx_eop;
  logic [3:0]            tx_bytes;

  egress_rewrite dut (
    .clk, .rst_n,
    .in_valid, .in_port, .in_sop, .in_eop, .in_bytes, .in_data, .in_rewrite, .in_length,
    .tx_wr, .tx_data, .tx_eop, .tx_bytes, .tx_in_reset('0)
  );

  typedef struct {
    int            kind;
    int            dscp;
    byte unsigned  data [];
  } frame_t;

  frame_t queue [PORTS][$];
  int     sent_beats [PORTS];
  int     remaining, errors;
  int     out;
  byte unsigned assembly [PORTS][$];

  // beats of up to four frames interleave, a port at most every other cycle
  task automatic drive();
    int last_port = -1;
    int idle_percent;
    if (!$value$plusargs("idle=%d", idle_percent)) idle_percent = 20;
    while (remaining > 0) begin
      int choices [$];
      @(negedge clk);
      in_valid = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (p != last_port && queue[p].size() > 0) choices.push_back(p);
      if (choices.size() == 0 || $urandom_range(99) < idle_percent) begin
        last_port = -1;
        continue;
      end
      begin
        int p = choices[$urandom_range(choices.size() - 1)];
        int beat = sent_beats[p];
        int length = queue[p][0].data.size();
        int beats = (length + 15) / 16;
        in_valid = 1'b1;
        in_port  = 2'(p);
        in_sop   = beat == 0;
        in_eop   = beat == beats - 1;
        in_bytes = in_eop ? 4'(length % 16) : 4'd0;
        for (int i = 0; i < 16; i++)
          in_data[8*i +: 8] = 16 * beat + i < length ? queue[p][0].data[16 * beat + i] : 8'($urandom);
        // the rewrite and length only count with the first beat
        if (in_sop) begin
          in_rewrite = '{kind: rewrite_kind_e'(queue[p][0].kind), dscp: 6'(queue[p][0].dscp)};
          in_length  = LEN_W'(length);
        end else begin
          in_rewrite = rewrite_t'($urandom);
          in_length  = LEN_W'($urandom);
        end
        last_port = p;
        sent_beats[p]++;
        if (in_eop) begin
          void'(queue[p].pop_front());
          sent_beats[p] = 0;
          remaining--;
        end
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // frames as written to the bridges
  int frames_out = 0;
  always @(posedge clk) begin
    int bytes;
    if ($countones(tx_wr) > 1) begin
      $display("ERROR several ports written at once: %b", tx_wr);
      errors++;
    end
    for (int p = 0; p < PORTS; p++)
      if (tx_wr[p]) begin
        bytes = tx_eop && tx_bytes != 0 ? int'(tx_bytes) : 16;
        for (int i = 0; i < bytes; i++) assembly[p].push_back(tx_data[8*i +: 8]);
        if (tx_eop) begin
          $fwrite(out, "frame %0d %0d", p, assembly[p].size());
          foreach (assembly[p][i]) $fwrite(out, " %02x", assembly[p][i]);
          $fwrite(out, "\n");
          assembly[p].delete();
          frames_out++;
        end
      end
  end

  initial begin
    string stimulus, output_file;
    int in, count, plant, planted = 0;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("stimulus=%s", stimulus)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("output=%s", output_file)) $fatal(1, "no +output");
    if (!$value$plusargs("plant=%d", plant)) plant = 0;
    in = $fopen(stimulus, "r");
    if (in == 0) $fatal(1, "cannot read %s", stimulus);
    out = $fopen(output_file, "w");
    void'($fscanf(in, "%d", count));
    for (int n = 0; n < count; n++) begin
      frame_t f;
      int port, length;
      void'($fscanf(in, "%d %d %d %d", port, f.kind, f.dscp, length));
      f.data = new[length];
      for (int i = 0; i < length; i++) begin
        int value;
        void'($fscanf(in, "%h", value));
        f.data[i] = 8'(value);
      end
      // planted fault: the first remark frame gets another DSCP
      if (plant == 1 && f.kind != 0 && !planted) begin
        f.dscp ^= 1;
        planted = 1;
        $display("planted: frame %0d with DSCP %0d", n, f.dscp);
      end
      queue[port].push_back(f);
    end
    $fclose(in);
    remaining = count;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    drive();
    repeat (10) @(negedge clk);
    $fclose(out);
    if (frames_out != count) begin
      $display("ERROR %0d frames written, %0d driven", frames_out, count);
      errors++;
    end
    $display("%0d frames, %0d bench errors", frames_out, errors);
    $finish;
  end

endmodule
