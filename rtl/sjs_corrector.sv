module sjs_corrector #(
  parameter int CORDIC_ROTATIONS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [10:0] slot_cycle,
  input  logic        context_load,
  input  logic        context_buffer,
  input  logic [12:0] context_delta,
  input  logic [10:0] context_ready_cycle,
  input  logic [2:0]  context_sweep,
  input  logic [3:0]  context_flags,
  input  logic        context_bypass,
  output logic        buffer_read,
  output logic        buffer_read_select,
  output logic [8:0]  buffer_address,
  input  logic [63:0] buffer0_read_data,
  input  logic [63:0] buffer1_read_data,
  output logic        corr_valid,
  output logic        corr_last,
  output logic [31:0] corr_data,
  input  logic        corr_ready
);

  typedef struct packed {
    logic        buffer;
    logic [12:0] delta;
    logic [10:0] ready_cycle;
    logic [2:0]  sweep;
    logic [3:0]  flags;
  } sweep_context_t;

  localparam int STAGES = (CORDIC_ROTATIONS + 2) / 3;

  // read to port for an even bin: memory, capture, pre-rotation, rotations, gain, port register
  localparam int LATENCY = STAGES + 5;

  logic           advance;
  logic           slot_end;
  logic           promote;
  logic           last_word;
  logic           read_fire;
  logic           trailer_ready;
  logic           trailer_enter;
  logic           next_valid;
  sweep_context_t next_context;
  logic           active_valid;
  sweep_context_t active_context;
  logic           next_bypass;
  logic           active_bypass;
  logic           reading;
  logic           overrun;
  logic           odd_phase;
  logic [8:0]     word_address;
  logic           word_at_memory;
  logic           word_at_pins;
  logic           even_bin;
  logic           odd_bin;
  logic [63:0]    capture0;
  logic [63:0]    capture1;
  logic [63:0]    word;
  logic [31:0]    odd_half;
  logic [31:0]    trailer;
  logic           item_valid;
  logic [31:0]    item_data;
  logic [23:0]    phase;
  logic           rotated_valid;
  logic           rotated_last;
  logic [20:0]    rotated_x;
  logic [20:0]    rotated_y;
  logic           gained_valid;
  logic           gained_last;
  logic [31:0]    gained_data;
  logic           next_clk;
  logic           active_clk;
  logic           address_clk;
  logic           capture0_clk;
  logic           capture1_clk;
  logic           odd_clk;

  assign slot_end      = slot_cycle == 11'd1535;

  // sweep contexts
  // The next context is loaded in slot cycle 0, so the first read is never before cycle 2.
  assign promote = next_valid & (~active_valid | trailer_enter) & ~slot_end;

  sjs_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (context_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_context <= '0;
    end else begin
      next_context <= '{buffer:      context_buffer,
                        delta:       context_delta,
                        ready_cycle: context_ready_cycle,
                        sweep:       context_sweep,
                        flags:       context_flags};
    end
  end

  // the bypass bits are ungated, since they stand on spare flip-flops of the ungated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bypass <= 1'b0;
    end else if (context_load) begin
      next_bypass <= context_bypass;
    end
  end

  // A context that has not started by the end of its slot is abandoned.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (context_load) begin
      next_valid <= 1'b1;
    end else if (promote | slot_end) begin
      next_valid <= 1'b0;
    end
  end

  sjs_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (promote),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_context <= '0;
    end else begin
      active_context <= next_context;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bypass <= 1'b0;
    end else if (promote) begin
      active_bypass <= next_bypass;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
    end else if (promote) begin
      active_valid <= 1'b1;
    end else if (trailer_enter) begin
      active_valid <= 1'b0;
    end
  end

  // readout, one word every second advancing cycle
  assign last_word = word_address == 9'd511;
  assign read_fire = reading & ~odd_phase & advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      overrun <= 1'b0;
    end else if (promote) begin
      reading <= 1'b1;
      overrun <= 1'b0;
    end else if (read_fire & last_word) begin
      reading <= 1'b0;
    end else if (slot_end & reading) begin
      // the buffer is rewritten in the next slot
      reading <= 1'b0;
      overrun <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_phase <= 1'b0;
    end else if (advance) begin
      odd_phase <= read_fire;
    end
  end

  sjs_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (promote | read_fire),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_address <= '0;
    end else if (promote) begin
      word_address <= '0;
    end else begin
      word_address <= word_address + 9'd1;
    end
  end

  assign buffer_read        = read_fire;
  assign buffer_read_select = active_context.buffer;
  assign buffer_address     = word_address;

  // word positions ahead of the rotator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_at_memory <= 1'b0;
      even_bin       <= 1'b0;
      odd_bin        <= 1'b0;
    end else if (advance) begin
      word_at_memory <= read_fire;
      even_bin       <= word_at_memory;
      odd_bin        <= even_bin;
    end
  end

  // capture registers at the memory pins
  // A word is taken in the cycle after its read whether the pipeline advances or not, because the ingress
  // may write the buffer in the next cycle and the macro leaves its read data open after a write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_at_pins <= 1'b0;
    end else begin
      word_at_pins <= read_fire;
    end
  end

  sjs_clock_gate u_capture0_gate (
    .clk         (clk),
    .enable      (word_at_pins & ~active_context.buffer),
    .test_enable (scan_en),
    .gated_clk   (capture0_clk)
  );

  sjs_clock_gate u_capture1_gate (
    .clk         (clk),
    .enable      (word_at_pins & active_context.buffer),
    .test_enable (scan_en),
    .gated_clk   (capture1_clk)
  );

  always_ff @(posedge capture0_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture0 <= '0;
    end else begin
      capture0 <= buffer0_read_data;
    end
  end

  always_ff @(posedge capture1_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture1 <= '0;
    end else begin
      capture1 <= buffer1_read_data;
    end
  end

  // the odd bin leaves the capture register free for the next word
  sjs_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (advance & even_bin),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_half <= '0;
    end else begin
      odd_half <= word[63:32];
    end
  end

  // bins, then the trailer once every word read has entered
  assign trailer_ready = active_valid & ~reading & ~word_at_memory & ~even_bin & ~odd_bin;
  assign trailer_enter = advance & trailer_ready;

  assign trailer = {active_context.delta,
                    overrun ? {1'b0, word_address, 1'b0} : active_context.ready_cycle,
                    active_context.sweep,
                    overrun,
                    active_context.flags};

  assign word       = active_context.buffer ? capture1 : capture0;
  assign item_valid = even_bin | odd_bin | trailer_ready;
  assign item_data  = trailer_ready ? trailer : odd_bin ? odd_half : word[31:0];

  sjs_phase_acc u_phase_acc (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .bin_valid     (even_bin | odd_bin),
    .trailer_valid (trailer_ready),
    .bypass        (active_bypass),
    .delta         (active_context.delta),
    .phase         (phase)
  );

  sjs_cordic #(
    .CORDIC_ROTATIONS (CORDIC_ROTATIONS)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (item_valid),
    .in_last   (trailer_ready),
    .in_data   (item_data),
    .phase     (phase),
    .out_valid (rotated_valid),
    .out_last  (rotated_last),
    .out_x     (rotated_x),
    .out_y     (rotated_y)
  );

  sjs_gain_round u_gain_round (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (rotated_valid),
    .in_last   (rotated_last),
    .in_x      (rotated_x),
    .in_y      (rotated_y),
    .out_valid (gained_valid),
    .out_last  (gained_last),
    .out_data  (gained_data)
  );

  sjs_out_buffer u_out_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (gained_valid),
    .in_last    (gained_last),
    .in_data    (gained_data),
    .advance    (advance),
    .corr_valid (corr_valid),
    .corr_last  (corr_last),
    .corr_data  (corr_data),
    .corr_ready (corr_ready)
  );

  // latency bound
  // With the sink ready throughout, a word read in cycle c shows its even bin at the port in
  // cycle c + LATENCY and its odd bin one cycle later, and the odd bin must be within 14.
  // The run counter only feeds these assertions.
  logic [3:0] unstalled_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unstalled_cycles <= '0;
    end else if (!(advance && corr_ready)) begin
      unstalled_cycles <= '0;
    end else if (unstalled_cycles != 4'd15) begin
      unstalled_cycles <= unstalled_cycles + 4'd1;
    end
  end

  always_comb begin
    assert (LATENCY + 1 <= 14);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(buffer_read, LATENCY) && unstalled_cycles >= 4'(LATENCY - 1) |-> corr_valid && !corr_last);

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(buffer_read, LATENCY + 1) && unstalled_cycles >= 4'(LATENCY) |-> corr_valid && !corr_last);

endmodule
