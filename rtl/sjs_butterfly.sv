module sjs_butterfly #(
  parameter int TAG_WIDTH = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic                 in_inverse,
  input  logic                 in_product,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  input  logic [31:0]          in_twiddle,
  output logic                 sum_valid,
  output logic [TAG_WIDTH-1:0] sum_tag,
  output logic [31:0]          sum_real,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [31:0]          out_even,
  output logic [31:0]          out_odd
);

  function automatic logic [15:0] round_saturate(input logic [35:0] value);
    logic        increment;
    logic [20:0] rounded;
    increment = value[15] & ((|value[14:0]) | value[16]);
    rounded = {value[35], value[35:16]} + {20'd0, increment};
    if (!rounded[20] && (|rounded[19:15])) begin
      return 16'h7fff;
    end
    if (rounded[20] && !(&rounded[19:15])) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  // difference and sum
  logic signed [16:0] a_i;
  logic signed [16:0] a_q;
  logic signed [16:0] b_i;
  logic signed [16:0] b_q;
  logic        [16:0] difference_i_next;
  logic        [16:0] difference_q_next;
  logic        [16:0] sum_i_next;
  logic        [16:0] sum_q_next;

  assign a_i = {in_a[31], in_a[31:16]};
  assign a_q = {in_a[15], in_a[15:0]};
  assign b_i = {in_b[31], in_b[31:16]};
  assign b_q = {in_b[15], in_b[15:0]};

  always_comb begin
    if (in_inverse || in_product) begin
      difference_i_next = b_i;
      difference_q_next = b_q;
      sum_i_next = a_i;
      sum_q_next = a_q;
    end else begin
      difference_i_next = a_i - b_i;
      difference_q_next = a_q - b_q;
      sum_i_next = a_i + b_i;
      sum_q_next = a_q + b_q;
    end
  end

  logic                 stage1_clk;
  logic signed [16:0]   difference_i1;
  logic signed [16:0]   difference_q1;
  logic        [16:0]   sum_i1;
  logic        [16:0]   sum_q1;
  logic signed [15:0]   twiddle_i1;
  logic signed [15:0]   twiddle_q1;
  logic                 inverse1;
  logic                 product1;
  logic [TAG_WIDTH-1:0] tag1;

  sjs_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_i1 <= '0;
      difference_q1 <= '0;
      sum_i1 <= '0;
      sum_q1 <= '0;
      twiddle_i1 <= '0;
      twiddle_q1 <= '0;
      inverse1 <= 1'b0;
      product1 <= 1'b0;
      tag1 <= '0;
    end else begin
      difference_i1 <= difference_i_next;
      difference_q1 <= difference_q_next;
      sum_i1 <= sum_i_next;
      sum_q1 <= sum_q_next;
      twiddle_i1 <= in_twiddle[31:16];
      twiddle_q1 <= in_twiddle[15:0];
      inverse1 <= in_inverse;
      product1 <= in_product;
      tag1 <= in_tag;
    end
  end

  // partial products
  logic                 stage2_clk;
  logic signed [32:0]   product_ii2;
  logic signed [32:0]   product_qq2;
  logic signed [32:0]   product_iq2;
  logic signed [32:0]   product_qi2;
  logic        [16:0]   sum_i2;
  logic        [16:0]   sum_q2;
  logic                 inverse2;
  logic                 product2;
  logic [TAG_WIDTH-1:0] tag2;

  sjs_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii2 <= '0;
      product_qq2 <= '0;
      product_iq2 <= '0;
      product_qi2 <= '0;
      sum_i2 <= '0;
      sum_q2 <= '0;
      inverse2 <= 1'b0;
      product2 <= 1'b0;
      tag2 <= '0;
    end else begin
      product_ii2 <= difference_i1 * twiddle_i1;
      product_qq2 <= difference_q1 * twiddle_q1;
      product_iq2 <= difference_i1 * twiddle_q1;
      product_qi2 <= difference_q1 * twiddle_i1;
      sum_i2 <= sum_i1;
      sum_q2 <= sum_q1;
      inverse2 <= inverse1;
      product2 <= product1;
      tag2 <= tag1;
    end
  end

  // complex product
  logic                 stage3_clk;
  logic signed [33:0]   term_i3;
  logic signed [33:0]   term_q3;
  logic        [16:0]   sum_i3;
  logic        [16:0]   sum_q3;
  logic                 inverse3;
  logic                 product3;
  logic [TAG_WIDTH-1:0] tag3;

  sjs_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_i3 <= '0;
      term_q3 <= '0;
      sum_i3 <= '0;
      sum_q3 <= '0;
      inverse3 <= 1'b0;
      product3 <= 1'b0;
      tag3 <= '0;
    end else begin
      term_i3 <= 34'(product_ii2) - 34'(product_qq2);
      term_q3 <= 34'(product_iq2) + 34'(product_qi2);
      sum_i3 <= sum_i2;
      sum_q3 <= sum_q2;
      inverse3 <= inverse2;
      product3 <= product2;
      tag3 <= tag2;
    end
  end

  // the real part of a value times its conjugate is its magnitude squared, at most 2^31
  assign sum_valid = valid3;
  assign sum_tag = tag3;
  assign sum_real = term_i3[31:0];

  // combine at 2^16 scale, round half to even and saturate
  logic [35:0] scaled_i;
  logic [35:0] scaled_q;
  logic [35:0] term_i;
  logic [35:0] term_q;
  logic [35:0] even_i;
  logic [35:0] even_q;
  logic [35:0] odd_i;
  logic [35:0] odd_q;

  assign scaled_i = {{4{sum_i3[16]}}, sum_i3, 15'd0};
  assign scaled_q = {{4{sum_q3[16]}}, sum_q3, 15'd0};
  assign term_i = 36'(term_i3);
  assign term_q = 36'(term_q3);

  always_comb begin
    if (product3) begin
      even_i = {term_i[34:0], 1'b0};
      even_q = {term_q[34:0], 1'b0};
      odd_i = '0;
      odd_q = '0;
    end else if (inverse3) begin
      even_i = scaled_i + term_i;
      even_q = scaled_q + term_q;
      odd_i = scaled_i - term_i;
      odd_q = scaled_q - term_q;
    end else begin
      even_i = scaled_i;
      even_q = scaled_q;
      odd_i = term_i;
      odd_q = term_q;
    end
  end

  logic stage4_clk;

  sjs_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_even <= '0;
      out_odd <= '0;
      out_tag <= '0;
    end else begin
      out_even <= {round_saturate(even_i), round_saturate(even_q)};
      out_odd <= {round_saturate(odd_i), round_saturate(odd_q)};
      out_tag <= tag3;
    end
  end

  assign out_valid = valid4;

endmodule
