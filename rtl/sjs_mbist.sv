module sjs_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,

  input  logic       mbist_start,
  output logic       mbist_done,
  output logic [6:0] mbist_fail,

  output logic       function_hold,
  output logic       test_active,
  output logic       test_clear,
  output logic       port_enable,
  output logic       access,
  output logic       write,
  output logic       polarity,
  output logic       checkerboard,
  output logic [8:0] address,
  input  logic [6:0] macro_fail
);

  typedef enum logic [2:0] {
    StateIdle,
    StateEnter,
    StateMarch,
    StateLeave,
    StateDone
  } state_t;

  // guard cycles around each change of the macros' BIST enable
  localparam logic [2:0] EnableSetGuard = 3'd1;
  localparam logic [2:0] EnterLastGuard = 3'd5;
  localparam logic [2:0] EnableClearGuard = 3'd1;
  localparam logic [2:0] LeaveLastGuard = 3'd6;

  localparam logic [2:0] LastElement = 3'd5;

  // start request, sampled in every cycle and ignored in test mode
  logic start_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= mbist_start && !test_mode;
    end
  end

  state_t state;
  logic   gated_clk;

  sjs_clock_gate u_controller_gate (
    .clk         (clk),
    .enable      (start_seen || state != StateIdle),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // march position
  logic       background;
  logic [2:0] element;
  logic [8:0] count;
  logic       second_operation;
  logic [2:0] guard;
  logic       two_operations;
  logic       element_end;

  assign two_operations = element != 3'd0 && element != LastElement;
  assign element_end = count == 9'd511 && (second_operation || !two_operations);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= StateIdle;
      guard <= 3'd0;
      background <= 1'b0;
      element <= 3'd0;
      count <= 9'd0;
      second_operation <= 1'b0;
    end else begin
      case (state)
        StateIdle: begin
          guard <= 3'd0;
          background <= 1'b0;
          element <= 3'd0;
          count <= 9'd0;
          second_operation <= 1'b0;
          if (start_seen && !test_mode) begin
            state <= StateEnter;
          end
        end
        StateEnter: begin
          guard <= guard + 3'd1;
          if (guard == EnterLastGuard) begin
            state <= StateMarch;
          end
        end
        StateMarch: begin
          guard <= 3'd0;
          second_operation <= two_operations && !second_operation;
          if (two_operations && !second_operation) begin
            count <= count;
          end else begin
            count <= count + 9'd1;
          end
          if (element_end) begin
            element <= element == LastElement ? 3'd0 : element + 3'd1;
            if (element == LastElement) begin
              background <= 1'b1;
              if (background) begin
                state <= StateLeave;
              end
            end
          end
        end
        StateLeave: begin
          guard <= guard + 3'd1;
          if (guard == LeaveLastGuard) begin
            state <= StateDone;
          end
        end
        default: begin
          if (!start_seen) begin
            state <= StateIdle;
          end
        end
      endcase
    end
  end

  // bus to the collars, decoded from the march position
  logic descending;
  logic first_operation_write;

  assign descending = element == 3'd3 || element == 3'd4;
  assign first_operation_write = element == 3'd0;
  assign access = state == StateMarch;
  assign write = first_operation_write || (two_operations && second_operation);
  assign checkerboard = background;
  assign address = descending ? ~count : count;
  assign test_clear = state == StateEnter;

  // elements 2 and 4 read 0 then write 1, elements 3 and 5 read 1 then write 0
  always_comb begin
    case (element)
      3'd1, 3'd3: polarity = second_operation;
      3'd2, 3'd4: polarity = !second_operation;
      default: polarity = 1'b0;
    endcase
  end

  // enables and results
  logic hold;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      test_active <= 1'b0;
      port_enable <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 7'd0;
    end else begin
      case (state)
        StateIdle: begin
          hold <= start_seen && !test_mode;
          test_active <= start_seen && !test_mode;
        end
        StateEnter: begin
          if (guard == EnableSetGuard) begin
            port_enable <= 1'b1;
          end
        end
        StateLeave: begin
          if (guard == EnableClearGuard) begin
            port_enable <= 1'b0;
          end
          if (guard == LeaveLastGuard) begin
            test_active <= 1'b0;
            mbist_done <= 1'b1;
            mbist_fail <= macro_fail;
          end
        end
        StateDone: begin
          if (!start_seen) begin
            hold <= 1'b0;
            mbist_done <= 1'b0;
            mbist_fail <= 7'd0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // scan shift and capture must never hold the function in reset
  assign function_hold = hold && !test_mode;

endmodule
