module sjs_fft_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        window_half,
  output logic        busy,
  output logic        done,
  output logic [12:0] delta,
  output logic        no_peak,
  output logic        window_read,
  output logic [5:0]  window_address,
  input  logic [63:0] window_read_data,
  output logic        twiddle_read,
  output logic [5:0]  twiddle_address,
  input  logic [63:0] twiddle_read_data,
  output logic        reference_read,
  output logic [5:0]  reference_address,
  input  logic [63:0] reference_read_data,
  output logic        work0_enable,
  output logic        work0_write,
  output logic [5:0]  work0_address,
  output logic [63:0] work0_write_data,
  input  logic [63:0] work0_read_data,
  output logic        work1_enable,
  output logic        work1_write,
  output logic [5:0]  work1_address,
  output logic [63:0] work1_write_data,
  input  logic [63:0] work1_read_data
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_FORWARD,
    PHASE_PRODUCT,
    PHASE_INVERSE,
    PHASE_SCAN,
    PHASE_NEIGHBOUR,
    PHASE_FIT
  } phase_t;

  localparam logic [1:0] KIND_FORWARD = 2'd0;
  localparam logic [1:0] KIND_PRODUCT = 2'd1;
  localparam logic [1:0] KIND_INVERSE = 2'd2;
  localparam logic [1:0] KIND_MAGNITUDE = 2'd3;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic       first;
    logic [6:0] index;
    logic       flag;
    logic       half;
    logic       hold_load;
    logic       hold_repack;
  } issue_t;

  // A request made at step n reaches the pin registers in step n+3, the butterfly
  // result register 4 cycles later and the store one cycle after that. A pass ends
  // once its last write is done, because the next pass reads the store it writes.
  localparam int READ_LATENCY = 3;
  localparam int BUTTERFLY_LATENCY = 4;
  localparam int SUM_LATENCY = 3;
  localparam int PREFETCH = 6;
  localparam int WRITE_DELAY = READ_LATENCY + BUTTERFLY_LATENCY + 1;
  localparam logic [7:0] FORWARD_LAST = 8'(63 + WRITE_DELAY);
  localparam logic [7:0] FIRST_LAST = 8'(63 + PREFETCH + WRITE_DELAY);
  localparam logic [7:0] PRODUCT_LAST = 8'(127 + WRITE_DELAY - 1);
  localparam logic [7:0] INVERSE_LAST = 8'(64 + WRITE_DELAY - 1);
  localparam logic [7:0] SCAN_LAST = 8'(16 + READ_LATENCY + SUM_LATENCY);
  localparam logic [7:0] NEIGHBOUR_LAST = 8'd2;

  phase_t     phase;
  logic [3:0] pass;
  logic [7:0] step;
  logic       half;
  logic       busy_state;
  logic [6:0] peak_lag;
  logic       fit_done;
  logic       start_accepted;
  logic       step_last;

  assign start_accepted = start && !busy_state;

  always_comb begin
    case (phase)
      PHASE_FORWARD: step_last = step == ((pass == 4'd0) ? FIRST_LAST : FORWARD_LAST);
      PHASE_PRODUCT: step_last = step == PRODUCT_LAST;
      PHASE_INVERSE: step_last = step == INVERSE_LAST;
      PHASE_SCAN: step_last = step == SCAN_LAST;
      PHASE_NEIGHBOUR: step_last = step == NEIGHBOUR_LAST;
      default: step_last = 1'b0;
    endcase
  end

  // pass sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      pass <= '0;
      step <= '0;
      half <= 1'b0;
      busy_state <= 1'b0;
    end else begin
      step <= step_last ? 8'd0 : step + 8'd1;
      case (phase)
        PHASE_IDLE: begin
          step <= '0;
          if (start_accepted) begin
            phase <= PHASE_FORWARD;
            pass <= '0;
            half <= window_half;
            busy_state <= 1'b1;
          end
        end
        PHASE_FORWARD: begin
          if (step_last) begin
            pass <= pass + 4'd1;
            if (pass == 4'd6) begin
              phase <= PHASE_PRODUCT;
            end
          end
        end
        PHASE_PRODUCT: begin
          if (step_last) begin
            pass <= pass + 4'd1;
            phase <= PHASE_INVERSE;
          end
        end
        PHASE_INVERSE: begin
          if (step_last) begin
            pass <= pass + 4'd1;
            if (pass == 4'd14) begin
              phase <= PHASE_SCAN;
            end
          end
        end
        PHASE_SCAN: begin
          if (step_last) begin
            phase <= PHASE_NEIGHBOUR;
          end
        end
        PHASE_NEIGHBOUR: begin
          if (step_last) begin
            phase <= PHASE_FIT;
          end
        end
        default: begin
          step <= '0;
          if (fit_done) begin
            phase <= PHASE_IDLE;
            busy_state <= 1'b0;
          end
        end
      endcase
    end
  end

  assign busy = busy_state;

  // requests of the current step
  logic       window_request;
  logic [5:0] window_request_address;
  logic [2:0] window_request_slot;
  logic       work_request;
  logic       work_request_store;
  logic [5:0] work_request_address;
  logic       twiddle_request;
  logic       twiddle_request_inverse;
  logic [5:0] twiddle_request_address;
  logic [5:0] twiddle_mask;
  logic       twiddle_fetch;
  logic       reference_request;
  logic [5:0] reference_request_address;
  issue_t     issue0;
  logic [5:0] butterfly_index;
  logic [5:0] forward_mask;
  logic [5:0] inverse_mask;
  logic [6:0] issue_step;
  logic [6:0] search_lag;
  logic [6:0] neighbour_lag;

  always_comb begin
    if ((phase == PHASE_FORWARD) && (pass == 4'd0)) begin
      issue_step = 7'(step - 8'(PREFETCH));
    end else if (phase == PHASE_INVERSE) begin
      issue_step = 7'(step - 8'd1);
    end else begin
      issue_step = step[6:0];
    end
  end

  assign butterfly_index = {issue_step[0], issue_step[5:1]};
  assign forward_mask = 6'h3f << pass;
  assign inverse_mask = 6'h3f << (4'd14 - pass);
  assign search_lag = (step <= 8'd8) ? step[6:0] : step[6:0] + 7'd111;
  assign neighbour_lag = peak_lag + step[6:0] - 7'd1;

  always_comb begin
    window_request = 1'b0;
    window_request_address = {half, step[2:1], step[5:3]};
    window_request_slot = {step[3], step[2:1]};
    work_request = 1'b0;
    work_request_store = pass[0];
    work_request_address = '0;
    twiddle_request = 1'b0;
    twiddle_request_inverse = 1'b0;
    twiddle_request_address = '0;
    twiddle_mask = forward_mask;
    reference_request = 1'b0;
    reference_request_address = {step[1], step[2], step[3], step[4], step[5], step[6]};
    issue0 = '0;
    issue0.index = issue_step;
    issue0.flag = !pass[0];
    case (phase)
      PHASE_FORWARD: begin
        issue0.kind = KIND_FORWARD;
        if (pass == 4'd0) begin
          window_request = !step[0] && (step < 8'd64);
          issue0.valid = (step >= 8'(PREFETCH)) && (step < 8'(64 + PREFETCH));
          issue0.first = 1'b1;
        end else begin
          issue0.valid = step < 8'd64;
          work_request = issue0.valid;
          work_request_address = butterfly_index;
        end
        twiddle_request = issue0.valid;
        twiddle_request_address = butterfly_index & forward_mask;
      end
      PHASE_PRODUCT: begin
        issue0.kind = KIND_PRODUCT;
        issue0.valid = step < 8'd128;
        work_request = issue0.valid && !step[0];
        work_request_address = step[6:1];
        reference_request = work_request;
      end
      PHASE_INVERSE: begin
        issue0.kind = KIND_INVERSE;
        work_request = step < 8'd64;
        work_request_address = step[5:0];
        issue0.hold_load = work_request && !step[0];
        issue0.hold_repack = work_request && step[0];
        issue0.valid = (step >= 8'd1) && (step <= 8'd64);
        twiddle_request = issue0.valid;
        twiddle_request_inverse = 1'b1;
        twiddle_request_address = butterfly_index & inverse_mask;
        twiddle_mask = inverse_mask;
      end
      PHASE_SCAN: begin
        issue0.kind = KIND_MAGNITUDE;
        issue0.valid = step < 8'd17;
        issue0.index = search_lag;
        issue0.flag = 1'b0;
        issue0.half = search_lag[6];
        work_request = issue0.valid;
        work_request_address = search_lag[5:0];
      end
      PHASE_NEIGHBOUR: begin
        issue0.kind = KIND_MAGNITUDE;
        issue0.valid = 1'b1;
        issue0.flag = 1'b1;
        issue0.half = neighbour_lag[6];
        work_request = 1'b1;
        work_request_address = neighbour_lag[5:0];
      end
      default: begin
      end
    endcase
  end

  // twiddle reads
  // Butterflies alternate between words of address bit 5 0 and 1, and a pass reads a word again only where
  // its address moves on: at each butterfly whose index bits under the mask are zero. A pass whose mask
  // clears bit 5 uses word 0 alone, so there only the first butterfly reads.
  assign twiddle_fetch = twiddle_request && ((butterfly_index[4:0] & ~twiddle_mask[4:0]) == 5'd0) && (twiddle_mask[5] || !butterfly_index[5]);

  // write side
  logic                 out_valid;
  logic [9:0]           out_tag;
  logic [31:0]          out_even;
  logic [31:0]          out_odd;
  logic [1:0]           out_kind;
  logic                 out_store;
  logic [6:0]           out_index;
  logic                 write_request;
  logic                 write_store;
  logic [5:0]           write_request_address;
  logic [63:0]          write_request_data;
  logic                 pair_low_load;
  logic                 pair_high_load;
  logic [63:0]          pair_low;
  logic [63:0]          pair_high;
  logic                 pending;
  logic                 pending_store;
  logic [5:0]           pending_address;

  assign {out_kind, out_store, out_index} = out_tag;
  assign pair_low_load = out_valid && !out_index[0] && ((out_kind == KIND_FORWARD) || (out_kind == KIND_PRODUCT));
  assign pair_high_load = out_valid && out_index[0] && (out_kind == KIND_FORWARD);

  always_comb begin
    write_request = 1'b0;
    write_store = out_store;
    write_request_address = {out_index[0], out_index[5:1]};
    write_request_data = {out_odd, out_even};
    if (pending) begin
      write_request = 1'b1;
      write_store = pending_store;
      write_request_address = pending_address;
      write_request_data = pair_high;
    end else if (out_valid) begin
      case (out_kind)
        KIND_FORWARD: begin
          write_request = out_index[0];
          write_request_address = {out_index[5:1], 1'b0};
          write_request_data = {out_even, pair_low[31:0]};
        end
        KIND_PRODUCT: begin
          write_request = out_index[0];
          write_request_address = out_index[6:1];
          write_request_data = {out_even, pair_low[31:0]};
        end
        KIND_INVERSE: begin
          write_request = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // reorder pair: y[2j], y[2j+1] of butterfly j wait for butterfly j+32
  logic pair_low_clk;
  logic pair_high_clk;

  sjs_clock_gate u_pair_low_gate (
    .clk         (clk),
    .enable      (pair_low_load),
    .test_enable (scan_en),
    .gated_clk   (pair_low_clk)
  );

  sjs_clock_gate u_pair_high_gate (
    .clk         (clk),
    .enable      (pair_high_load),
    .test_enable (scan_en),
    .gated_clk   (pair_high_clk)
  );

  always_ff @(posedge pair_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_low <= '0;
    end else begin
      pair_low <= {out_odd, out_even};
    end
  end

  always_ff @(posedge pair_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_high <= '0;
      pending_store <= 1'b0;
      pending_address <= '0;
    end else begin
      pair_high <= {out_odd, pair_low[63:32]};
      pending_store <= out_store;
      pending_address <= {out_index[5:1], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= pair_high_load;
    end
  end

  // store ports
  logic work0_request_write;
  logic work1_request_write;
  logic work0_request_read;
  logic work1_request_read;
  logic write_data_clk;
  logic [63:0] write_data;

  assign work0_request_write = write_request && !write_store;
  assign work1_request_write = write_request && write_store;
  assign work0_request_read = work_request && !work_request_store;
  assign work1_request_read = work_request && work_request_store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_read <= 1'b0;
      window_address <= '0;
      twiddle_read <= 1'b0;
      twiddle_address <= '0;
      reference_read <= 1'b0;
      reference_address <= '0;
      work0_enable <= 1'b0;
      work0_write <= 1'b0;
      work0_address <= '0;
      work1_enable <= 1'b0;
      work1_write <= 1'b0;
      work1_address <= '0;
    end else begin
      window_read <= window_request;
      window_address <= window_request_address;
      twiddle_read <= twiddle_fetch;
      twiddle_address <= twiddle_request_address;
      reference_read <= reference_request;
      reference_address <= reference_request_address;
      work0_enable <= work0_request_read || work0_request_write;
      work0_write <= work0_request_write;
      work0_address <= work0_request_write ? write_request_address : work_request_address;
      work1_enable <= work1_request_read || work1_request_write;
      work1_write <= work1_request_write;
      work1_address <= work1_request_write ? write_request_address : work_request_address;
    end
  end

  sjs_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_request),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= write_request_data;
    end
  end

  assign work0_write_data = write_data;
  assign work1_write_data = write_data;

  // capture flags, one and two cycles after the request
  logic [2:0] window_slot1;
  logic       work_read1;
  logic       work_store1;
  logic       twiddle_inverse1;
  logic       window_capture;
  logic [2:0] window_slot2;
  logic       work_capture;
  logic       work_store2;
  logic       twiddle_capture;
  logic       twiddle_inverse2;
  logic       twiddle_use1;
  logic       twiddle_use2;
  logic       twiddle_single1;
  logic       twiddle_single2;
  logic       reference_capture;
  issue_t     issue1;
  issue_t     issue2;
  issue_t     issue3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_slot1 <= '0;
      work_read1 <= 1'b0;
      work_store1 <= 1'b0;
      twiddle_inverse1 <= 1'b0;
      window_capture <= 1'b0;
      window_slot2 <= '0;
      work_capture <= 1'b0;
      work_store2 <= 1'b0;
      twiddle_capture <= 1'b0;
      twiddle_inverse2 <= 1'b0;
      twiddle_use1 <= 1'b0;
      twiddle_use2 <= 1'b0;
      twiddle_single1 <= 1'b0;
      twiddle_single2 <= 1'b0;
      reference_capture <= 1'b0;
      issue1 <= '0;
      issue2 <= '0;
      issue3 <= '0;
    end else begin
      window_slot1 <= window_request_slot;
      work_read1 <= work_request;
      work_store1 <= work_request_store;
      twiddle_inverse1 <= twiddle_request_inverse;
      window_capture <= window_read;
      window_slot2 <= window_slot1;
      work_capture <= work_read1;
      work_store2 <= work_store1;
      twiddle_capture <= twiddle_read;
      twiddle_inverse2 <= twiddle_inverse1;
      twiddle_use1 <= twiddle_request;
      twiddle_use2 <= twiddle_use1;
      twiddle_single1 <= !twiddle_mask[5];
      twiddle_single2 <= twiddle_single1;
      reference_capture <= reference_read;
      issue1 <= issue0;
      issue2 <= issue1;
      issue3 <= issue2;
    end
  end

  // pin registers
  logic        work_pin_clk;
  logic        twiddle_pin_clk;
  logic        twiddle_other_clk;
  logic        reference_pin_clk;
  logic [63:0] work_pin;
  logic [31:0] twiddle_pin;
  logic [31:0] twiddle_other;
  logic [31:0] twiddle_half;
  logic [63:0] reference_pin;

  sjs_clock_gate u_work_pin_gate (
    .clk         (clk),
    .enable      (work_capture),
    .test_enable (scan_en),
    .gated_clk   (work_pin_clk)
  );

  // The twiddle register takes a word read for its butterfly, or else the word of the butterfly before the
  // last one, which the other register keeps, since the two words alternate. Where the pass uses one word
  // alone it keeps its own.
  sjs_clock_gate u_twiddle_pin_gate (
    .clk         (clk),
    .enable      (twiddle_capture || (twiddle_use2 && !twiddle_single2)),
    .test_enable (scan_en),
    .gated_clk   (twiddle_pin_clk)
  );

  sjs_clock_gate u_twiddle_other_gate (
    .clk         (clk),
    .enable      (twiddle_use2),
    .test_enable (scan_en),
    .gated_clk   (twiddle_other_clk)
  );

  sjs_clock_gate u_reference_pin_gate (
    .clk         (clk),
    .enable      (reference_capture),
    .test_enable (scan_en),
    .gated_clk   (reference_pin_clk)
  );

  always_ff @(posedge work_pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_pin <= '0;
    end else begin
      work_pin <= work_store2 ? work1_read_data : work0_read_data;
    end
  end

  assign twiddle_half = twiddle_inverse2 ? twiddle_read_data[63:32] : twiddle_read_data[31:0];

  always_ff @(posedge twiddle_pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_pin <= '0;
    end else if (twiddle_capture) begin
      twiddle_pin <= twiddle_half;
    end else begin
      twiddle_pin <= twiddle_other;
    end
  end

  always_ff @(posedge twiddle_other_clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_other <= '0;
    end else begin
      twiddle_other <= twiddle_pin;
    end
  end

  always_ff @(posedge reference_pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_pin <= '0;
    end else begin
      reference_pin <= reference_read_data;
    end
  end

  // first pass operand buffer, slot {g[0], k} holds window word g + 8k
  logic [63:0] window_words [8];

  for (genvar slot = 0; slot < 8; slot++) begin : g_window_slot
    logic        slot_clk;
    logic [63:0] word;

    sjs_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (window_capture && (window_slot2 == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= window_read_data;
      end
    end

    assign window_words[slot] = word;
  end

  // inverse pairs: word 2k, then the upper halves of words 2k and 2k+1
  logic        hold_clk;
  logic [63:0] hold;

  sjs_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (issue3.hold_load || issue3.hold_repack),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (issue3.hold_load) begin
      hold <= work_pin;
    end else begin
      hold <= {work_pin[63:32], hold[63:32]};
    end
  end

  // operands
  logic [63:0] window_word_a;
  logic [63:0] window_word_b;
  logic [15:0] window_sample_a;
  logic [15:0] window_sample_b;
  logic [31:0] magnitude_value;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_twiddle;

  assign window_word_a = window_words[{issue3.index[3], 1'b0, issue3.index[0]}];
  assign window_word_b = window_words[{issue3.index[3], 1'b1, issue3.index[0]}];
  assign window_sample_a = window_word_a[16 * issue3.index[2:1] +: 16];
  assign window_sample_b = window_word_b[16 * issue3.index[2:1] +: 16];
  assign magnitude_value = issue3.half ? work_pin[63:32] : work_pin[31:0];

  always_comb begin
    operand_a = work_pin[31:0];
    operand_b = work_pin[63:32];
    operand_twiddle = twiddle_pin;
    case (issue3.kind)
      KIND_FORWARD: begin
        if (issue3.first) begin
          operand_a = {window_sample_a, 16'd0};
          operand_b = {window_sample_b, 16'd0};
        end
      end
      KIND_PRODUCT: begin
        operand_a = '0;
        operand_b = issue3.index[0] ? work_pin[63:32] : work_pin[31:0];
        operand_twiddle = issue3.index[0] ? reference_pin[63:32] : reference_pin[31:0];
      end
      KIND_INVERSE: begin
        operand_a = hold[31:0];
        operand_b = issue3.index[0] ? hold[63:32] : work_pin[31:0];
      end
      default: begin
        operand_a = {magnitude_value[31:16], 16'd0};
        operand_b = {16'd0, magnitude_value[15:0]};
        operand_twiddle = magnitude_value;
      end
    endcase
  end

  // butterfly
  logic       sum_valid;
  logic [9:0] sum_tag;
  logic [31:0] sum_real;

  sjs_butterfly #(
    .TAG_WIDTH (10)
  ) u_butterfly (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (issue3.valid),
    .in_inverse (issue3.kind == KIND_INVERSE),
    .in_product (issue3.kind == KIND_PRODUCT),
    .in_tag     ({issue3.kind, issue3.flag, issue3.index}),
    .in_a       (operand_a),
    .in_b       (operand_b),
    .in_twiddle (operand_twiddle),
    .sum_valid  (sum_valid),
    .sum_tag    (sum_tag),
    .sum_real   (sum_real),
    .out_valid  (out_valid),
    .out_tag    (out_tag),
    .out_even   (out_even),
    .out_odd    (out_odd)
  );

  // peak and fit
  sjs_peak_fit u_peak_fit (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .clear               (start_accepted),
    .magnitude_valid     (sum_valid && (sum_tag[9:8] == KIND_MAGNITUDE)),
    .magnitude_neighbour (sum_tag[7]),
    .magnitude_index     (sum_tag[6:0]),
    .magnitude           (sum_real),
    .peak_lag            (peak_lag),
    .done                (fit_done),
    .delta               (delta),
    .no_peak             (no_peak)
  );

  assign done = fit_done;

  // checks
  a_window_read_alternate: assert property (@(posedge clk) disable iff (!rst_n)
    window_read |=> !window_read);
  a_window_read_first_pass: assert property (@(posedge clk) disable iff (!rst_n)
    window_read |-> (phase == PHASE_FORWARD) && (pass == 4'd0));
  a_work_port_single: assert property (@(posedge clk) disable iff (!rst_n)
    !(work_request && write_request && (work_request_store == write_store)));
  a_pair_pending_alone: assert property (@(posedge clk) disable iff (!rst_n)
    pending |-> !(out_valid && out_index[0] && (out_kind != KIND_MAGNITUDE)) && !(out_valid && (out_kind == KIND_INVERSE)));
  a_start_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !busy_state);

endmodule
