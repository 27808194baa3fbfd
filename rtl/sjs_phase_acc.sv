module sjs_phase_acc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        bin_valid,
  input  logic        trailer_valid,
  input  logic        bypass,
  input  logic [12:0] delta,
  output logic [23:0] phase
);

  // The step is delta * 32, so the five low phase bits stay zero and are not stored.
  logic [18:0] phase_high;
  logic        phase_clk;

  sjs_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (advance & (bin_valid | trailer_valid) & ~bypass),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  // a trailer restarts the next sweep at bin 0, and a bypassed sweep starts and stays at 0
  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_high <= '0;
    end else if (trailer_valid) begin
      phase_high <= '0;
    end else begin
      phase_high <= phase_high + {{6{delta[12]}}, delta};
    end
  end

  assign phase = {phase_high, 5'd0};

endmodule
