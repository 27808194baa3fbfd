module sjs_gain_round (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [20:0] in_x,
  input  logic [20:0] in_y,
  output logic        out_valid,
  output logic        out_last,
  output logic [31:0] out_data
);

  typedef struct packed {
    logic [16:0] sum_high;
    logic [16:0] carry_high;
    logic        carry_in;
    logic        tie;
  } partial_t;

  typedef struct packed {
    logic [35:0] sum;
    logic [35:0] carry;
  } rows_t;

  function automatic rows_t compress(logic [35:0] a, logic [35:0] b, logic [35:0] c);
    rows_t result;
    result.sum   = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // x * 39797 + 2^18 in carry-save form, then the low 19 bits resolved
  // 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1, and the three negated rows need +3.
  function automatic partial_t reduce(logic [20:0] value);
    logic [35:0] x;
    logic [35:0] offset;
    rows_t       level1_a;
    rows_t       level1_b;
    rows_t       level2_a;
    rows_t       level2_b;
    rows_t       level3;
    rows_t       level4;
    logic [19:0] low;
    partial_t    result;
    x        = {{15{value[20]}}, value};
    offset   = 36'd262147;
    level1_a = compress(x << 15, x << 13, ~(x << 10));
    level1_b = compress(~(x << 7), ~(x << 4), x << 2);
    level2_a = compress(level1_a.sum, level1_a.carry, level1_b.sum);
    level2_b = compress(level1_b.carry, x, offset);
    level3   = compress(level2_a.sum, level2_a.carry, level2_b.sum);
    level4   = compress(level3.sum, level3.carry, level2_b.carry);
    low               = {1'b0, level4.sum[18:0]} + {1'b0, level4.carry[18:0]};
    result.sum_high   = level4.sum[35:19];
    result.carry_high = level4.carry[35:19];
    result.carry_in   = low[19];
    result.tie        = low[18:0] == 19'd0;
    return result;
  endfunction

  // rounded to even and saturated
  function automatic logic [15:0] finish(partial_t value);
    logic [16:0] rounded;
    rounded    = value.sum_high + value.carry_high + {16'd0, value.carry_in};
    rounded[0] = rounded[0] & ~value.tie;
    if (rounded[16] != rounded[15]) begin
      return rounded[16] ? 16'h8000 : 16'h7fff;
    end
    return rounded[15:0];
  endfunction

  partial_t partial_i;
  partial_t partial_q;
  partial_t reduced_i;
  partial_t reduced_q;
  logic     stage_clk;

  always_comb begin
    reduced_i = reduce(in_x);
    reduced_q = reduce(in_y);
    // a trailer rides in the sum rows
    if (in_last) begin
      reduced_i.sum_high = {1'b0, in_x[15:0]};
      reduced_q.sum_high = {1'b0, in_y[15:0]};
    end
  end

  // partial product stage
  sjs_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_last  <= 1'b0;
      partial_i <= '0;
      partial_q <= '0;
    end else begin
      out_last  <= in_last;
      partial_i <= reduced_i;
      partial_q <= reduced_q;
    end
  end

  // final add, rounding and saturation
  assign out_data = out_last ? {partial_i.sum_high[15:0], partial_q.sum_high[15:0]}
                             : {finish(partial_i), finish(partial_q)};

endmodule
