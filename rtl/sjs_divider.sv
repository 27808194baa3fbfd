module sjs_divider #(
  parameter int WIDTH = 33,
  parameter int QUOTIENT_BITS = 7
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic [WIDTH-1:0]         dividend,
  input  logic [WIDTH-1:0]         divisor,
  output logic                     done,
  output logic                     overflow,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  // quotient is floor(dividend * 2^QUOTIENT_BITS / divisor); overflow flags dividend >= divisor
  localparam int COUNT_WIDTH = $clog2(QUOTIENT_BITS + 1);

  logic                   checking;
  logic                   stepping;
  logic [COUNT_WIDTH-1:0] remaining;
  logic [WIDTH-1:0]       remainder;
  logic [WIDTH-1:0]       divisor_held;
  logic [WIDTH:0]         shifted;
  logic [WIDTH+1:0]       difference;
  logic                   fits;

  assign shifted = checking ? {1'b0, remainder} : {remainder, 1'b0};
  assign difference = {1'b0, shifted} - {2'b00, divisor_held};
  assign fits = !difference[WIDTH+1];

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
      stepping <= 1'b0;
      remaining <= '0;
      done <= 1'b0;
      overflow <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        checking <= 1'b1;
        stepping <= 1'b0;
        remaining <= COUNT_WIDTH'(QUOTIENT_BITS);
        overflow <= 1'b0;
      end else if (checking) begin
        checking <= 1'b0;
        stepping <= !fits;
        overflow <= fits;
        done <= fits;
      end else if (stepping) begin
        remaining <= remaining - 1'b1;
        if (remaining == COUNT_WIDTH'(1)) begin
          stepping <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // restoring steps
  logic datapath_clk;

  sjs_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (start || stepping),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor_held <= '0;
      quotient <= '0;
    end else if (start) begin
      remainder <= dividend;
      divisor_held <= divisor;
      quotient <= '0;
    end else begin
      remainder <= fits ? difference[WIDTH-1:0] : shifted[WIDTH-1:0];
      quotient <= {quotient[QUOTIENT_BITS-2:0], fits};
    end
  end

endmodule
