module sjs_mbist_collar #(
  parameter int ADDRESS_BITS = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,

  input  logic                    test_active,
  input  logic                    test_clear,
  input  logic                    port_enable,
  input  logic                    access,
  input  logic                    write,
  input  logic                    polarity,
  input  logic                    checkerboard,
  input  logic [8:0]              address,
  output logic                    fail,

  output logic                    bist_enable,
  output logic                    bist_memory_enable,
  output logic                    bist_write,
  output logic                    bist_read,
  output logic [ADDRESS_BITS-1:0] bist_address,
  output logic [63:0]             bist_write_data,
  input  logic [63:0]             read_data
);

  // BIST enable, two stages without reset
  // An abort by reset clears the memory enable at once and the BIST enable two edges later, so that the
  // macro sees no access in the cycle before its enable changes, nor in that cycle or the next.
  logic enable_early;
  logic enable_late;

  always_ff @(posedge clk) begin
    enable_early <= port_enable;
    enable_late <= enable_early;
  end

  logic gated_clk;

  sjs_clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (test_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // operation register beside the macro
  logic                    selected;
  logic                    memory_enable;
  logic                    write_enable;
  logic [ADDRESS_BITS-1:0] address_held;
  logic                    data_even;
  logic                    data_odd;

  // a smaller macro takes part only at the low addresses
  assign selected = access && (address >> ADDRESS_BITS) == 9'd0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      memory_enable <= selected;
      write_enable <= write;
    end
  end

  // checkerboard bit i at address a is (i + a) mod 2
  always_ff @(posedge gated_clk) begin
    address_held <= address[ADDRESS_BITS-1:0];
    data_even <= polarity ^ (checkerboard && address[0]);
    data_odd <= polarity ^ (checkerboard && !address[0]);
  end

  assign bist_enable = enable_late && !test_mode;
  assign bist_memory_enable = memory_enable && !test_mode;
  assign bist_write = write_enable;
  assign bist_read = !write_enable;
  assign bist_address = address_held;

  for (genvar bit_index = 0; bit_index < 64; bit_index += 2) begin : g_data
    assign bist_write_data[bit_index] = data_even;
    assign bist_write_data[bit_index + 1] = data_odd;
  end

  // expected word, one cycle behind the operation
  // Each group of eight A_DOUT pins has its own copy, so that its compares stay beside those pins.
  logic        read_pending;
  logic [7:0]  expect_even;
  logic [7:0]  expect_odd;
  logic [63:0] expected;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= memory_enable && !write_enable;
    end
  end

  always_ff @(posedge gated_clk) begin
    expect_even <= {8{data_even}};
    expect_odd <= {8{data_odd}};
  end

  for (genvar bit_index = 0; bit_index < 64; bit_index += 2) begin : g_expected
    assign expected[bit_index] = expect_even[bit_index / 8];
    assign expected[bit_index + 1] = expect_odd[bit_index / 8];
  end

  // compare at the clock edge after the read, in groups of four neighbouring pins
  // Only the exclusive-or and a four-input reduction stand behind A_DOUT, so the compare meets the read path's
  // timing like a capture register; the sixteen results are combined one cycle later, into the fail flag.
  logic [15:0] mismatch;
  logic        compare_pending;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 16'd0;
      compare_pending <= 1'b0;
    end else begin
      for (int group = 0; group < 16; group++) begin
        mismatch[group] <= read_data[group*4 +: 4] != expected[group*4 +: 4];
      end
      compare_pending <= read_pending;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (test_clear) begin
      fail <= 1'b0;
    end else if (compare_pending && mismatch != 16'd0) begin
      fail <= 1'b1;
    end
  end

endmodule
