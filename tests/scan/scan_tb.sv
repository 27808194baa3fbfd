`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int LEAD = 16;
  localparam int PATTERN = 256;
  localparam int SPAN = LEAD + CHAINS + PATTERN + 16;

  logic clk_core = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire cal_ready;
  wire spec_ready;
  wire slot_sync;
  wire corr_valid;
  wire corr_last;
  wire [31:0] corr_data;

  // shift mode, reset held off by the tester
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
    .rst_core_n(1'b1),
    .slot_sync(slot_sync),
    .corr_valid(corr_valid),
    .corr_last(corr_last),
    .corr_data(corr_data),
    .corr_ready(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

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
    if (failed) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
