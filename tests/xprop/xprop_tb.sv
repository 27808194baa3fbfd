`timescale 1ns/1ps

module xprop_tb;

  localparam real PERIOD_NS = 7.69;
  localparam int RELEASE_LIMIT = 4;
  localparam logic [1:0] TYPE_REFERENCE = 2'd1;
  localparam logic [1:0] TYPE_TWIDDLE = 2'd2;
  localparam logic [1:0] TYPE_CONTROL = 2'd3;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic cal_valid = 1'b0;
  logic [15:0] cal_data = 'x;
  logic cal_last = 1'bx;
  logic spec_valid = 1'b0;
  logic [1:0] spec_type = 'x;
  logic spec_last = 1'bx;
  logic [31:0] spec_data = 'x;
  logic corr_ready = 1'b1;
  logic [7:0] scan_in = 'x;
  wire cal_ready;
  wire spec_ready;
  wire slot_sync;
  wire corr_valid;
  wire corr_last;
  wire [31:0] corr_data;
  wire [7:0] scan_out;

  sjs dut (
    .cal_valid(cal_valid),
    .cal_data(cal_data),
    .cal_last(cal_last),
    .cal_ready(cal_ready),
    .spec_valid(spec_valid),
    .spec_type(spec_type),
    .spec_last(spec_last),
    .spec_data(spec_data),
    .spec_ready(spec_ready),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .slot_sync(slot_sync),
    .corr_valid(corr_valid),
    .corr_last(corr_last),
    .corr_data(corr_data),
    .corr_ready(corr_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  logic [31:0] tables [0:255];
  logic [15:0] window [0:127];
  int cycle = 0;
  int checked = 0;
  int unknown = 0;
  bit checking = 1'b0;
  bit released = 1'b0;
  int words = 0;
  int trailers = 0;

  // inputs change and outputs are read at the falling edge
  always @(negedge clk_core) begin
    cycle++;
    if (corr_valid === 1'b1 && corr_ready === 1'b1) begin
      words++;
      if (corr_last === 1'b1) trailers++;
    end
    if (checking) begin
      checked++;
      if ($isunknown({spec_ready, cal_ready, slot_sync, corr_valid, corr_last})) begin
        unknown++;
        if (unknown <= 8)
          $display("cycle %0d: unknown control output (spec_ready %b, cal_ready %b, slot_sync %b, corr_valid %b, corr_last %b)%s",
                   cycle, spec_ready, cal_ready, slot_sync, corr_valid, corr_last, released ? "" : " before release");
      end
    end
  end

  always @(negedge clk_core) begin
    if (cycle > 20000) begin
      $display("XPROP FAIL: watchdog at cycle %0d", cycle);
      $error("watchdog");
      $finish;
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic spec_word(input logic [1:0] kind, input logic last, input logic [31:0] data);
    spec_valid <= 1'b1;
    spec_type <= kind;
    spec_last <= last;
    spec_data <= data;
    @(negedge clk_core);
    spec_valid <= 1'b0;
    spec_type <= 'x;
    spec_last <= 1'bx;
    spec_data <= 'x;
  endtask

  task automatic window_packet();
    for (int n = 0; n < 128; n++) begin
      cal_valid <= 1'b1;
      cal_data <= window[n];
      cal_last <= (n == 127);
      @(negedge clk_core);
    end
    cal_valid <= 1'b0;
    cal_data <= 'x;
    cal_last <= 1'bx;
  endtask

  initial begin
    int slots;
    int wait_cycles;
    int file;
    slots = 3;
    void'($value$plusargs("slots=%d", slots));
    $readmemh("tests/cases/workload/tables.hex", tables);
    file = $fopen("tests/cases/workload/window.hex", "r");
    for (int n = 0; n < 128; n++) if (file == 0 || $fscanf(file, "%h", window[n]) != 1) window[n] = 'x;
    if ($isunknown(tables[255]) || $isunknown(window[127])) $fatal(1, "cannot read the workload vectors");

    // reset of two rising edges from an unknown start, falling before the first edge so that no
    // assertion judges a state that reset has not reached
    #1.0 rst_core_n = 1'b0;
    checking = 1'b1;
    @(negedge clk_core);
    @(negedge clk_core);
    rst_core_n <= 1'b1;
    wait_cycles = 0;
    while (spec_ready !== 1'b1) begin
      @(negedge clk_core);
      wait_cycles++;
      if (wait_cycles > RELEASE_LIMIT + 1) begin
        $display("XPROP FAIL: spec_ready not high %0d cycles after the reset", wait_cycles);
        $error("no release");
        $finish;
      end
    end
    released = 1'b1;
    $display("cycle %0d: released, spec_ready high %0d cycles after rst_core_n rose", cycle, wait_cycles);

    // idle, then both tables and the run request
    idle(300);
    for (int i = 0; i < 128; i++) spec_word(TYPE_REFERENCE, i == 127, tables[i]);
    for (int i = 0; i < 128; i++) spec_word(TYPE_TWIDDLE, i == 127, tables[128 + i]);
    spec_word(TYPE_CONTROL, 1'b1, 32'd1);
    $display("cycle %0d: tables loaded, run requested", cycle);

    // running slots, each with a window, and no spectrum
    for (int s = 0; s < slots; s++) begin
      @(posedge slot_sync);
      @(negedge clk_core);
      $display("cycle %0d: slot start", cycle);
      idle(20);
      window_packet();
    end

    // readouts from sweep buffers that no spectrum has written
    @(posedge slot_sync);
    idle(1200);

    $display("%0d cycles checked, %0d with an unknown control output, %0d output words, %0d trailers", checked,
             unknown, words, trailers);
    if (unknown == 0 && trailers > 0) $display("XPROP PASS");
    else begin
      $display("XPROP FAIL");
      $error("unknown control outputs");
    end
    $finish;
  end

endmodule
