module sjs_cordic #(
  parameter int CORDIC_ROTATIONS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [31:0] in_data,
  input  logic [23:0] phase,
  output logic        out_valid,
  output logic        out_last,
  output logic [20:0] out_x,
  output logic [20:0] out_y
);

  localparam int STAGES = (CORDIC_ROTATIONS + 2) / 3;

  // round(2^24 * atan(2^-i) / (2 * pi))
  function automatic logic signed [21:0] angle(int i);
    case (i)
      0:       return 22'sd2097152;
      1:       return 22'sd1238021;
      2:       return 22'sd654136;
      3:       return 22'sd332050;
      4:       return 22'sd166669;
      5:       return 22'sd83416;
      6:       return 22'sd41718;
      7:       return 22'sd20860;
      8:       return 22'sd10430;
      9:       return 22'sd5215;
      10:      return 22'sd2608;
      11:      return 22'sd1304;
      12:      return 22'sd652;
      13:      return 22'sd326;
      14:      return 22'sd163;
      default: return 22'sd81;
    endcase
  endfunction

  // After rotation i-1 the residual is within +/-angle(i-1), which needs 24 - i bits for i >= 2.
  function automatic int residual_width(int i);
    return (i < 2) ? 22 : 24 - i;
  endfunction

  function automatic logic signed [21:0] narrow(logic signed [21:0] value, int width);
    logic signed [21:0] shifted;
    shifted = value <<< (22 - width);
    return shifted >>> (22 - width);
  endfunction

  logic               valid_bus [STAGES + 1];
  logic               last_bus [STAGES + 1];
  logic signed [20:0] x_bus [STAGES + 1];
  logic signed [20:0] y_bus [STAGES + 1];
  logic        [2:0]  direction_bus [STAGES];
  logic signed [21:0] residual_bus [STAGES - 1];

  // quadrant pre-rotation
  logic        [1:0]  quadrant;
  logic signed [16:0] bin_i;
  logic signed [16:0] bin_q;
  logic signed [16:0] rotated_x;
  logic signed [16:0] rotated_y;
  logic signed [19:0] start_x_next;
  logic signed [19:0] start_y_next;
  logic signed [19:0] start_x;
  logic signed [19:0] start_y;
  logic               start_valid;
  logic               start_last;
  logic               start_clk;

  assign quadrant = phase[23:22] + {1'b0, phase[21]};
  assign bin_i    = {in_data[31], in_data[31:16]};
  assign bin_q    = {in_data[15], in_data[15:0]};

  always_comb begin
    case (quadrant)
      2'd0: begin
        rotated_x = bin_i;
        rotated_y = bin_q;
      end
      2'd1: begin
        rotated_x = -bin_q;
        rotated_y = bin_i;
      end
      2'd2: begin
        rotated_x = -bin_i;
        rotated_y = -bin_q;
      end
      default: begin
        rotated_x = bin_q;
        rotated_y = -bin_i;
      end
    endcase
    start_x_next = {rotated_x, 3'd0};
    start_y_next = {rotated_y, 3'd0};
    // a trailer passes unchanged
    if (in_last) begin
      start_x_next = {4'd0, in_data[31:16]};
      start_y_next = {4'd0, in_data[15:0]};
    end
  end

  sjs_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else if (advance) begin
      start_valid <= in_valid;
    end
  end

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_last <= 1'b0;
      start_x    <= '0;
      start_y    <= '0;
    end else begin
      start_last <= in_last;
      start_x    <= start_x_next;
      start_y    <= start_y_next;
    end
  end

  assign valid_bus[0] = start_valid;
  assign last_bus[0]  = start_last;
  assign x_bus[0]     = 21'(start_x);
  assign y_bus[0]     = 21'(start_y);

  // Directions run one position ahead of the data, so each data stage only adds.
  for (genvar stage = 0; stage < STAGES; stage++) begin : rotation
    localparam int FIRST = 3 * stage;
    localparam int COUNT = (CORDIC_ROTATIONS - FIRST < 3) ? CORDIC_ROTATIONS - FIRST : 3;
    localparam int WIDTH = residual_width(FIRST + 3);

    logic signed [21:0]  residual_in;
    logic signed [21:0]  residual_out;
    logic [COUNT-1:0]    direction_next;
    logic [COUNT-1:0]    direction;
    logic                angle_enable;
    logic signed [20:0]  x_step;
    logic signed [20:0]  y_step;
    logic signed [20:0]  x_next;
    logic signed [20:0]  y_next;
    logic signed [20:0]  x;
    logic signed [20:0]  y;
    logic                valid;
    logic                last;
    logic                angle_clk;
    logic                data_clk;

    // angle path
    if (stage == 0) begin : from_phase
      assign residual_in  = phase[21:0];
      assign angle_enable = advance & in_valid;
    end else begin : from_previous
      assign residual_in  = residual_bus[stage - 1];
      assign angle_enable = advance & valid_bus[stage - 1];
    end

    always_comb begin
      residual_out   = residual_in;
      direction_next = '0;
      for (int k = 0; k < COUNT; k++) begin
        direction_next[k] = residual_out[21];
        if (residual_out[21]) begin
          residual_out = residual_out + angle(FIRST + k);
        end else begin
          residual_out = residual_out - angle(FIRST + k);
        end
        residual_out = narrow(residual_out, residual_width(FIRST + k + 1));
      end
    end

    sjs_clock_gate u_angle_gate (
      .clk         (clk),
      .enable      (angle_enable),
      .test_enable (scan_en),
      .gated_clk   (angle_clk)
    );

    always_ff @(posedge angle_clk or negedge rst_n) begin
      if (!rst_n) begin
        direction <= '0;
      end else begin
        direction <= direction_next;
      end
    end

    assign direction_bus[stage] = 3'(direction);

    if (stage + 1 < STAGES) begin : residual_register
      logic signed [WIDTH-1:0] residual;

      always_ff @(posedge angle_clk or negedge rst_n) begin
        if (!rst_n) begin
          residual <= '0;
        end else begin
          residual <= residual_out[WIDTH-1:0];
        end
      end

      assign residual_bus[stage] = 22'(residual);
    end

    // data path
    always_comb begin
      x_next = x_bus[stage];
      y_next = y_bus[stage];
      for (int k = 0; k < COUNT; k++) begin
        if (direction_bus[stage][k]) begin
          x_step = x_next + (y_next >>> (FIRST + k));
          y_step = y_next - (x_next >>> (FIRST + k));
        end else begin
          x_step = x_next - (y_next >>> (FIRST + k));
          y_step = y_next + (x_next >>> (FIRST + k));
        end
        x_next = x_step;
        y_next = y_step;
      end
      if (last_bus[stage]) begin
        x_next = x_bus[stage];
        y_next = y_bus[stage];
      end
    end

    sjs_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (advance & valid_bus[stage]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (advance) begin
        valid <= valid_bus[stage];
      end
    end

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        last <= 1'b0;
        x    <= '0;
        y    <= '0;
      end else begin
        last <= last_bus[stage];
        x    <= x_next;
        y    <= y_next;
      end
    end

    assign valid_bus[stage + 1] = valid;
    assign last_bus[stage + 1]  = last;
    assign x_bus[stage + 1]     = x;
    assign y_bus[stage + 1]     = y;
  end

  assign out_valid = valid_bus[STAGES];
  assign out_last  = last_bus[STAGES];
  assign out_x     = x_bus[STAGES];
  assign out_y     = y_bus[STAGES];

endmodule
