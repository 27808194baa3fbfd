module sjs_sram_64x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  // whole-word writes, BIST port idle, delay select high as the datasheet asks
  RM_IHPSG13_1P_64x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

`ifdef SJS_SRAM_POISON
  // The datasheet leaves A_DOUT open after a plain write, so benches replace it with a pattern until the
  // next read. A register that loads at the write's own edge still gets the old word.
  logic written = 1'b0;

  always_ff @(posedge clk)
    if (enable)
      written <= write;

  assign read_data = written ? 64'ha5a5_5a5a_c3c3_3c3c : macro_data;
`else
  assign read_data = macro_data;
`endif

endmodule
