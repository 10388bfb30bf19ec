module sdram_phy (
  input  logic        mem_clk,
  input  logic        sdram_clk_shifted,

  // from the controller
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in,

  // pins
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  ODDRX1F clock_pad (.D0(1'b1), .D1(1'b0), .SCLK(sdram_clk_shifted), .RST(1'b0), .Q(sdram_clk));

  // command, address and mask leave from the output registers of the I/O
  // cells. These take no reset, so the pins change only on mem_clk edges and
  // a memory reset reaches the device a cycle later as the controller's own
  // reset values (deselected, CKE low, data released).
  OFS1P3DX cke_reg   (.CD(1'b0), .D(cke),   .SP(1'b1), .SCLK(mem_clk), .Q(sdram_cke));
  OFS1P3BX cs_reg    (.PD(1'b0), .D(cs_n),  .SP(1'b1), .SCLK(mem_clk), .Q(sdram_cs_n));
  OFS1P3BX ras_reg   (.PD(1'b0), .D(ras_n), .SP(1'b1), .SCLK(mem_clk), .Q(sdram_ras_n));
  OFS1P3BX cas_reg   (.PD(1'b0), .D(cas_n), .SP(1'b1), .SCLK(mem_clk), .Q(sdram_cas_n));
  OFS1P3BX we_reg    (.PD(1'b0), .D(we_n),  .SP(1'b1), .SCLK(mem_clk), .Q(sdram_we_n));

  for (genvar i = 0; i < 2; i++) begin : bank_pad
    OFS1P3DX bank_reg (.CD(1'b0), .D(ba[i]), .SP(1'b1), .SCLK(mem_clk), .Q(sdram_ba[i]));
  end

  for (genvar i = 0; i < 13; i++) begin : address_pad
    OFS1P3DX address_reg (.CD(1'b0), .D(a[i]), .SP(1'b1), .SCLK(mem_clk), .Q(sdram_a[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : mask_pad
    OFS1P3BX mask_reg (.PD(1'b0), .D(dqm[i]), .SP(1'b1), .SCLK(mem_clk), .Q(sdram_dqm[i]));
  end

  // data: output, enable and capture registers all in the I/O cell, so the
  // read window depends on no fabric route. The enable register holds the
  // tristate control itself (high releases the pin).
  for (genvar i = 0; i < 32; i++) begin : data_pad
    logic out_bit, release_pin, drive, pin_in;

    OFS1P3DX data_reg (.CD(1'b0), .D(dq_out[i]), .SP(1'b1), .SCLK(mem_clk), .Q(out_bit));
    OFS1P3BX enable_reg (.PD(1'b0), .D(!dq_oe), .SP(1'b1), .SCLK(mem_clk), .Q(release_pin));

    BB pad (.I(out_bit), .T(release_pin), .O(pin_in), .B(sdram_dq[i]));

    IFS1P3DX capture_reg (.CD(1'b0), .D(pin_in), .SP(1'b1), .SCLK(mem_clk), .Q(dq_in[i]));

    assign drive = !release_pin;
  end

endmodule
