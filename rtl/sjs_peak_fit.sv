module sjs_peak_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        magnitude_valid,
  input  logic        magnitude_neighbour,
  input  logic [6:0]  magnitude_index,
  input  logic [31:0] magnitude,
  output logic [6:0]  peak_lag,
  output logic        done,
  output logic [12:0] delta,
  output logic        no_peak
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SIGN,
    STATE_DIVIDE,
    STATE_RESULT
  } state_t;

  state_t state;

  // peak search, first largest in arrival order
  logic        search_update;
  logic        search_clk;
  logic [31:0] best;

  assign search_update = magnitude_valid && !magnitude_neighbour && (magnitude > best);

  sjs_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (clear || search_update),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      best <= '0;
      peak_lag <= '0;
    end else if (clear) begin
      best <= '0;
      peak_lag <= '0;
    end else begin
      best <= magnitude;
      peak_lag <= magnitude_index;
    end
  end

  // N = a - c and D = a - 2b + c, gathered as m[p-1], m[p] and m[p+1] arrive
  logic               neighbour_load;
  logic               right_load;
  logic               difference_clk;
  logic signed [32:0] numerator;
  logic signed [33:0] denominator;

  assign neighbour_load = magnitude_valid && magnitude_neighbour;
  assign right_load = neighbour_load && (magnitude_index[1:0] == 2'd2);

  sjs_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (neighbour_load),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator <= '0;
      denominator <= '0;
    end else begin
      case (magnitude_index[1:0])
        2'd0: begin
          numerator <= {1'b0, magnitude};
          denominator <= {2'b00, magnitude};
        end
        2'd1: begin
          denominator <= denominator - {1'b0, magnitude, 1'b0};
        end
        default: begin
          numerator <= numerator - {1'b0, magnitude};
          denominator <= denominator + {2'b00, magnitude};
        end
      endcase
    end
  end

  // |N| * 128 / |D|, or flat when D >= 0
  logic        flat;
  logic [32:0] numerator_magnitude;
  logic [32:0] denominator_magnitude;
  logic        divide_done;
  logic        divide_overflow;
  logic [6:0]  quotient;

  assign flat = !denominator[33];
  assign numerator_magnitude = numerator[32] ? 33'(-numerator) : 33'(numerator);
  assign denominator_magnitude = 33'(-denominator);

  sjs_divider #(
    .WIDTH         (33),
    .QUOTIENT_BITS (7)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    ((state == STATE_SIGN) && !flat),
    .dividend (numerator_magnitude),
    .divisor  (denominator_magnitude),
    .done     (divide_done),
    .overflow (divide_overflow),
    .quotient (quotient)
  );

  // sequence
  logic [7:0] fraction_magnitude;
  logic       fraction_clk;
  logic       fraction_load;

  assign fraction_load = ((state == STATE_SIGN) && flat) || ((state == STATE_DIVIDE) && divide_done);

  sjs_clock_gate u_fraction_gate (
    .clk         (clk),
    .enable      (fraction_load),
    .test_enable (scan_en),
    .gated_clk   (fraction_clk)
  );

  always_ff @(posedge fraction_clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_magnitude <= '0;
    end else if (state == STATE_SIGN) begin
      fraction_magnitude <= '0;
    end else if (divide_overflow) begin
      fraction_magnitude <= 8'd128;
    end else begin
      fraction_magnitude <= {1'b0, quotient};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (right_load) begin
            state <= STATE_SIGN;
          end
        end
        STATE_SIGN: begin
          state <= flat ? STATE_RESULT : STATE_DIVIDE;
        end
        STATE_DIVIDE: begin
          if (divide_done) begin
            state <= STATE_RESULT;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // delta = lag * 256 + f, limited to +/-2048
  logic signed [8:0]  fraction;
  logic signed [15:0] sum;
  logic        [12:0] delta_next;
  logic               result_clk;

  assign fraction = numerator[32] ? $signed({1'b0, fraction_magnitude}) : -$signed({1'b0, fraction_magnitude});
  assign sum = 16'($signed({peak_lag, 8'd0})) + 16'(fraction);

  always_comb begin
    if (sum > 16'sd2048) begin
      delta_next = 13'd2048;
    end else if (sum < -16'sd2048) begin
      delta_next = -13'sd2048;
    end else begin
      delta_next = sum[12:0];
    end
  end

  sjs_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (state == STATE_RESULT),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta <= '0;
      no_peak <= 1'b0;
    end else begin
      delta <= delta_next;
      no_peak <= flat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (state == STATE_RESULT);
    end
  end

endmodule
