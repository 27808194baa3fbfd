`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int LEAD = 16;
  localparam int PATTERN = 256;
  localparam int SPAN = LEAD + CHAINS + PATTERN + 16;
  localparam int SETTLE = 4;
  localparam int RESET_EDGES = 2;
  localparam int CAPTURE_EDGES = 8;
  localparam int SHIFT_EDGES = 16;
  localparam int MACROS = 7;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic mbist_start = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire cal_ready;
  wire spec_ready;
  wire slot_sync;
  wire corr_valid;
  wire corr_last;
  wire [31:0] corr_data;
  wire mbist_done;
  wire [6:0] mbist_fail;

  // shift mode, reset held off by the tester, a test start requested throughout
  sjs dut (
    .cal_valid(1'b0),
    .cal_data(16'd0),
    .cal_last(1'b0),
    .cal_ready(cal_ready),
    .spec_valid(1'b0),
    .spec_type(2'd0),
    .spec_last(1'b0),
    .spec_data(32'd0),
    .spec_ready(spec_ready),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .slot_sync(slot_sync),
    .corr_valid(corr_valid),
    .corr_last(corr_last),
    .corr_data(corr_data),
    .corr_ready(1'b0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  // BIST enable pins of every macro
  bit bist_armed = 1'b0;
  int bist_edges = 0;
  int bist_macros = 0;
  int bist_failures = 0;
  event bist_report;

  bind RM_IHPSG13_1P_512x64_c2_bm_bist scan_bist_monitor u_scan_bist_monitor (
    .clk(scan_tb.clk_core),
    .armed(scan_tb.bist_armed),
    .bist_enable(A_BIST_EN),
    .bist_memory_enable(A_BIST_MEN)
  );

  bind RM_IHPSG13_1P_64x64_c2_bm_bist scan_bist_monitor u_scan_bist_monitor (
    .clk(scan_tb.clk_core),
    .armed(scan_tb.bist_armed),
    .bist_enable(A_BIST_EN),
    .bist_memory_enable(A_BIST_MEN)
  );

  // mbist_done at reset and capture edges, since in shift its register holds scan data
  bit done_armed = 1'b0;
  int done_edges = 0;
  int done_high = 0;
  int done_unknown = 0;
  int edge_count = 0;

  always @(posedge clk_core) begin
    edge_count++;
    if ($sampled(bist_armed)) bist_edges++;
    if ($sampled(done_armed)) begin
      done_edges++;
      if ($sampled(mbist_done) === 1'b1) done_high++;
      else if ($sampled(mbist_done) !== 1'b0) done_unknown++;
    end
  end

  int length [CHAINS];
  bit invert [CHAINS];
  bit stream [CHAINS][SPAN];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int one_seen [CHAINS];
  int unsigned state = 32'h2545_f491;

  function automatic bit random_bit();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[7];
  endfunction

  function automatic bit at(input int chain, input int n);
    if (n < 0 || n >= SPAN) return 1'b0;
    return stream[chain][n];
  endfunction

  initial begin
    int seed;
    int longest;
    int cycles;
    int source;
    logic observed;
    bit failed;
    int reset_first;
    int capture_first;
    int last_edge;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    state = state ^ (32'(seed) * 32'h9e37_79b9);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])) $fatal(1, "length%0d not given", i);
      if (!$value$plusargs($sformatf("invert%0d=%%d", i), invert[i])) invert[i] = 1'b0;
      if (length[i] > longest) longest = length[i];

      // zeros, a walking one in a cycle of its own for each chain, random bits, zeros
      for (int n = 0; n < SPAN; n++) begin
        if (n < LEAD + i) stream[i][n] = 1'b0;
        else if (n == LEAD + i) stream[i][n] = 1'b1;
        else if (n <= LEAD + i + PATTERN) stream[i][n] = random_bit();
        else stream[i][n] = 1'b0;
      end
      mismatches[i] = 0;
      first_mismatch[i] = -1;
      one_seen[i] = -1;
    end
    cycles = longest + SPAN;

    // n counts the rising edges so far; the bit driven now is taken at edge n + 1
    for (int n = 0; n <= cycles; n++) begin
      bist_armed = (n >= SETTLE);
      for (int i = 0; i < CHAINS; i++) begin
        source = n - length[i];
        observed = scan_out[i];
        if (one_seen[i] < 0 && observed === 1'b1 && n > LEAD + i) one_seen[i] = n - (LEAD + i);
        if (source >= 0) begin
          if (observed !== (at(i, source) ^ invert[i])) begin
            if (mismatches[i] == 0) first_mismatch[i] = n;
            mismatches[i]++;
          end
        end
        scan_in[i] = at(i, n);
      end
      @(negedge clk_core);
    end

    failed = 1'b0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0 && one_seen[i] == length[i]) begin
        $display("shift chain %0d: %0d flip-flops, walking one after %0d cycles, %0d bits checked, pass", i,
                 length[i], one_seen[i], cycles + 1 - length[i]);
      end else begin
        failed = 1'b1;
        $display("shift chain %0d: %0d flip-flops, walking one %s, %0d of %0d bits wrong from cycle %0d, FAIL", i,
                 length[i], (one_seen[i] < 0) ? "never seen" : $sformatf("after %0d cycles", one_seen[i]),
                 mismatches[i], cycles + 1 - length[i], first_mismatch[i]);
        $error("scan chain %0d", i);
      end
    end

    // reset by the tester, capture, more shift, with the start still requested
    reset_first = edge_count + 1;
    rst_core_n = 1'b0;
    done_armed = 1'b1;
    repeat (RESET_EDGES) @(negedge clk_core);
    capture_first = edge_count + 1;
    rst_core_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (CAPTURE_EDGES) @(negedge clk_core);
    done_armed = 1'b0;
    scan_en = 1'b1;
    repeat (SHIFT_EDGES) @(negedge clk_core);
    bist_armed = 1'b0;
    last_edge = edge_count;

    $display("bist edges: shift %0d to %0d, reset %0d to %0d, capture %0d to %0d, shift %0d to %0d", SETTLE + 1,
             reset_first - 1, reset_first, capture_first - 1, capture_first, capture_first + CAPTURE_EDGES - 1,
             capture_first + CAPTURE_EDGES, last_edge);
    -> bist_report;
    #1;
    if (bist_macros < MACROS) begin
      bist_failures++;
      $display("bist macros: %0d found, at least %0d expected, FAIL", bist_macros, MACROS);
      $error("bist macros");
    end else begin
      $display("bist macros: %0d found, pass", bist_macros);
    end
    if (done_high + done_unknown == 0 && done_edges == RESET_EDGES + CAPTURE_EDGES) begin
      $display("bist mbist_done: low at %0d of %0d reset and capture edges, pass", done_edges,
               RESET_EDGES + CAPTURE_EDGES);
    end else begin
      bist_failures++;
      $display("bist mbist_done: high at %0d and unknown at %0d of %0d reset and capture edges, FAIL", done_high,
               done_unknown, done_edges);
      $error("mbist_done");
    end
    if (bist_failures > 0) failed = 1'b1;

    if (failed) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
