module sjs_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        run_request,
  input  logic        reference_valid,
  input  logic        twiddle_valid,
  input  logic        table_drop,
  input  logic        spectrum_good,
  input  logic        window_good,

  output logic        slot_sync,
  output logic [10:0] slot_cycle,
  output logic        slot_end,
  output logic        arrival_closed,

  output logic        running,
  output logic        capture_half,
  output logic        spectrum_enable,
  output logic        spectrum_buffer,

  output logic        engine_start,
  output logic        engine_window_half,
  input  logic        engine_busy,
  input  logic        engine_done,
  input  logic [12:0] engine_delta,
  input  logic        engine_no_peak,

  output logic        context_load,
  output logic        context_buffer,
  output logic [12:0] context_delta,
  output logic [10:0] context_ready_cycle,
  output logic [2:0]  context_sweep,
  output logic [3:0]  context_flags
);

  localparam logic [10:0] LastCycle = 11'd1535;
  localparam logic [10:0] LastArrivalCycle = 11'd1529;

  // slot timing
  // the first cycle out of reset only arms the counter, so that the first
  // cycle with the ports ready is cycle 0
  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 11'd0;
    end else if (slot_end || !started) begin
      slot_cycle <= 11'd0;
    end else begin
      slot_cycle <= slot_cycle + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_sync <= 1'b0;
      slot_end <= 1'b0;
      arrival_closed <= 1'b0;
    end else begin
      slot_sync <= slot_end || !started;
      slot_end <= slot_cycle == LastCycle - 11'd1;
      arrival_closed <= slot_cycle >= LastArrivalCycle && slot_cycle != LastCycle;
    end
  end

  // run state, decided in cycle 0 and held for the slot
  logic       running_held;
  logic [1:0] age_held;
  logic [2:0] slot_number_held;
  logic       start_allowed;
  logic [1:0] age;
  logic [2:0] slot_number;

  // an open table packet has already cleared its table's valid bit, so it
  // needs no term of its own here
  assign start_allowed = run_request && reference_valid && twiddle_valid;

  always_comb begin
    running = running_held;
    age = age_held;
    slot_number = slot_number_held;
    if (slot_sync) begin
      running = start_allowed;
      if (!running_held) begin
        age = 2'd0;
        slot_number = 3'd0;
      end else begin
        age = (age_held == 2'd2) ? 2'd2 : age_held + 2'd1;
        slot_number = slot_number_held + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_held <= 1'b0;
      age_held <= 2'd0;
      slot_number_held <= 3'd0;
    end else begin
      running_held <= running;
      age_held <= age;
      slot_number_held <= slot_number;
    end
  end

  // ping-pong selects
  // no packet is past its first word in cycle 0, so the halves and buffers
  // can come from the held slot number
  assign capture_half = slot_number_held[0];
  assign spectrum_enable = running && age != 2'd0;
  assign spectrum_buffer = ~slot_number_held[0];
  assign engine_window_half = ~slot_number_held[0];

  // engine start in cycle 1 on a good window
  logic correlation_due;
  logic window_failed;

  assign correlation_due = slot_sync && running && age != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_start <= 1'b0;
      window_failed <= 1'b0;
    end else begin
      engine_start <= correlation_due && window_good;
      window_failed <= correlation_due && !window_good;
    end
  end

  // pending delta
  logic        pending_write;
  logic        pending_clk;
  logic [12:0] pending_delta;
  logic [10:0] pending_ready_cycle;
  logic        pending_no_peak;
  logic        pending_window_error;

  assign pending_write = engine_done || window_failed;

  sjs_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_write),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_delta <= 13'd0;
      pending_ready_cycle <= 11'd0;
      pending_no_peak <= 1'b0;
      pending_window_error <= 1'b0;
    end else if (engine_done) begin
      pending_delta <= engine_delta;
      pending_ready_cycle <= slot_cycle;
      pending_no_peak <= engine_no_peak;
      pending_window_error <= 1'b0;
    end else begin
      pending_delta <= 13'd0;
      pending_ready_cycle <= 11'd0;
      pending_no_peak <= 1'b0;
      pending_window_error <= 1'b1;
    end
  end

  // table drops since the last context
  // a drop in cycle 0 goes to the next context, because this one is taken
  // at the same edge
  logic table_drop_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_drop_pending <= 1'b0;
    end else if (context_load) begin
      table_drop_pending <= table_drop;
    end else if (table_drop) begin
      table_drop_pending <= 1'b1;
    end
  end

  // sweep context at cycle 0 of slot t+2
  assign context_load = slot_sync && running && age == 2'd2;
  assign context_buffer = slot_number[0];
  assign context_delta = pending_delta;
  assign context_ready_cycle = pending_ready_cycle;
  assign context_sweep = slot_number - 3'd2;
  assign context_flags = {!spectrum_good, pending_window_error, pending_no_peak, table_drop_pending};

  engine_idle_at_start: assert property (@(posedge clk) disable iff (!rst_n) engine_start |-> !engine_busy);
  delta_inside_slot: assert property (@(posedge clk) disable iff (!rst_n) engine_done |-> !slot_sync && !engine_start);

endmodule
