module sjs_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic clear,
  input  logic test_mode,
  output logic reset_out_n
);

  // clear asserts the reset at once as well and is released through both stages
  logic       stages_reset_n;
  logic [1:0] stages;

  assign stages_reset_n = reset_in_n && !clear;

  always_ff @(posedge clk or negedge stages_reset_n) begin
    if (!stages_reset_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // the tester drives reset directly in test mode; a mux cell keeps the select from glitching the reset
  sg13g2_mux2_1 u_bypass (
    .A0 (stages[1]),
    .A1 (reset_in_n),
    .S  (test_mode),
    .X  (reset_out_n)
  );

endmodule
