module sjs_sram_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  input  logic        test_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        test_active,
  input  logic        test_clear,
  input  logic        test_port_enable,
  input  logic        test_access,
  input  logic        test_write,
  input  logic        test_polarity,
  input  logic        test_checkerboard,
  input  logic [8:0]  test_address,
  output logic        test_fail
);

  logic [63:0] macro_data;
  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write;
  logic        bist_read;
  logic [8:0]  bist_address;
  logic [63:0] bist_write_data;

  sjs_mbist_collar #(
    .ADDRESS_BITS (9)
  ) u_collar (
    .clk                (clk),
    .rst_n              (test_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .test_active        (test_active),
    .test_clear         (test_clear),
    .port_enable        (test_port_enable),
    .access             (test_access),
    .write              (test_write),
    .polarity           (test_polarity),
    .checkerboard       (test_checkerboard),
    .address            (test_address),
    .fail               (test_fail),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .read_data          (macro_data)
  );

  // whole-word writes on both ports, delay select high as the datasheet asks
  // The BIST clock is the functional clock's own net, because the macro's Liberty times A_DOUT from A_CLK alone.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  assign read_data = macro_data;

endmodule
