module ingress_domain_hash
  import np_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                key_valid,
  input  logic [263:0]        domain_key,

  output logic                domain_valid,
  output logic [DOMAIN_W-1:0] domain
);

  localparam int          KEY_BITS = 264;
  localparam int          GROUPS   = 4;
  localparam int          GROUP_W  = KEY_BITS / GROUPS;
  localparam logic [31:0] POLY     = 32'h04C11DB7;

  // column i is the low CRC bits of a single one at key bit i; the CRC is
  // linear because it starts from zero and has no final inversion
  function automatic logic [KEY_BITS*DOMAIN_W-1:0] crc_columns();
    logic [31:0] crc;
    for (int i = 0; i < KEY_BITS; i++) begin
      crc = POLY;
      for (int n = 0; n < i; n++)
        crc = {crc[30:0], 1'b0} ^ (crc[31] ? POLY : 32'd0);
      crc_columns[i * DOMAIN_W +: DOMAIN_W] = crc[DOMAIN_W-1:0];
    end
  endfunction

  localparam logic [KEY_BITS*DOMAIN_W-1:0] COLUMNS = crc_columns();

  // partial sums, then their xor
  logic [DOMAIN_W-1:0] partial [GROUPS];
  logic                partial_valid;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [DOMAIN_W-1:0] sum;
      sum = '0;
      for (int i = g * GROUP_W; i < (g + 1) * GROUP_W; i++)
        sum ^= {DOMAIN_W{domain_key[i]}} & COLUMNS[i * DOMAIN_W +: DOMAIN_W];
      if (key_valid) partial[g] <= sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) partial_valid <= 1'b0;
    else        partial_valid <= key_valid;
  end

  always_comb begin
    domain = '0;
    for (int g = 0; g < GROUPS; g++) domain ^= partial[g];
  end

  assign domain_valid = partial_valid;

endmodule
