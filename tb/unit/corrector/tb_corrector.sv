module tb_corrector;

  parameter int CORDIC_ROTATIONS = 16;

  localparam int LATENCY = (CORDIC_ROTATIONS + 2) / 3 + 5;
  localparam int MAX_SWEEPS = 16;
  localparam int MAX_WINDOWS = 8;

  localparam int FULL = 0;
  localparam int CUT = 1;
  localparam int ABANDONED = 2;
  localparam int ANY = 3;
  localparam int LOST = 4;

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_WAITS = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [10:0] slot_cycle = '0;
  logic        context_load = 1'b0;
  logic        context_buffer = 1'b0;
  logic [12:0] context_delta = '0;
  logic [10:0] context_ready_cycle = '0;
  logic [2:0]  context_sweep = '0;
  logic [3:0]  context_flags = '0;
  logic        buffer_read;
  logic        buffer_read_select;
  logic [8:0]  buffer_address;
  logic [63:0] buffer0_read_data = '0;
  logic [63:0] buffer1_read_data = '0;
  logic        corr_valid;
  logic        corr_last;
  logic [31:0] corr_data;
  logic        corr_ready = 1'b0;

  sjs_corrector #(
    .CORDIC_ROTATIONS (CORDIC_ROTATIONS)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .slot_cycle          (slot_cycle),
    .context_load        (context_load),
    .context_buffer      (context_buffer),
    .context_delta       (context_delta),
    .context_ready_cycle (context_ready_cycle),
    .context_sweep       (context_sweep),
    .context_flags       (context_flags),
    .buffer_read         (buffer_read),
    .buffer_read_select  (buffer_read_select),
    .buffer_address      (buffer_address),
    .buffer0_read_data   (buffer0_read_data),
    .buffer1_read_data   (buffer1_read_data),
    .corr_valid          (corr_valid),
    .corr_last           (corr_last),
    .corr_data           (corr_data),
    .corr_ready          (corr_ready)
  );

  always #5 clk = ~clk;

  // case files
  logic [31:0] config_words [8];
  logic [31:0] window_words [2 * MAX_WINDOWS];
  logic [31:0] context_words [MAX_SWEEPS];
  logic [31:0] bin_words [MAX_SWEEPS * 1024];
  logic [31:0] expected_words [MAX_SWEEPS * 1024];
  logic [3:0]  outcome_words [MAX_SWEEPS];

  int sweeps;
  int sink;
  int ready_percent;
  int exact;
  int windows;
  longint reset_cycle;
  string folder;

  // sweep buffers, read data held until the next read
  logic [63:0] memory0 [512];
  logic [63:0] memory1 [512];

  always @(posedge clk) begin
    if (buffer_read && !buffer_read_select) buffer0_read_data <= memory0[buffer_address];
    if (buffer_read && buffer_read_select) buffer1_read_data <= memory1[buffer_address];
  end

  // scoreboard state
  int errors = 0;
  longint cycle = 0;
  int slot = 0;
  int next_sweep = 0;
  int received [$];
  int read_groups [$];
  longint read_cycles [$];
  int seen_outcome [MAX_SWEEPS];
  int seen_bins [MAX_SWEEPS];
  int bins_checked = 0;
  int trailers = 0;
  int max_latency = 0;
  logic        held_valid = 1'b0;
  logic        held_last;
  logic [31:0] held_data;
  logic        seen_valid = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d (slot %0d cycle %0d): %s", cycle, slot, slot_cycle, message);
  endtask

  function automatic bit in_window(longint at);
    for (int w = 0; w < windows; w++) begin
      if (at >= window_words[2 * w] && at < window_words[2 * w] + window_words[2 * w + 1]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // a finished sweep: bins then its trailer
  task automatic close_sweep(logic [31:0] trailer);
    int sweep;
    int delta_field;
    int count;
    int overrun;
    int field;
    int reads;
    count = received.size();
    overrun = trailer[4];
    field = trailer[18:8];
    sweep = next_sweep;
    while (sweep < sweeps && (sweep % 8) != trailer[7:5]) begin
      sweep++;
    end
    if (sweep >= sweeps) begin
      fail($sformatf("trailer %08x names no expected sweep", trailer));
      received.delete();
      return;
    end
    for (int s = next_sweep; s < sweep; s++) seen_outcome[s] = ABANDONED;
    next_sweep = sweep + 1;
    trailers++;
    seen_bins[sweep] = count;
    delta_field = trailer[31:19];
    if (trailer[31:19] != context_words[sweep][31:19]) fail($sformatf("sweep %0d trailer delta %0d", sweep, delta_field));
    if (trailer[3:0] != context_words[sweep][3:0]) fail($sformatf("sweep %0d trailer flags %0h", sweep, trailer[3:0]));
    if (overrun) begin
      seen_outcome[sweep] = CUT;
      if (field != count) fail($sformatf("sweep %0d bins sent %0d, received %0d", sweep, field, count));
      if (count >= 1024) fail($sformatf("sweep %0d overrun with all bins", sweep));
    end else begin
      seen_outcome[sweep] = FULL;
      if (count != 1024) fail($sformatf("sweep %0d sent %0d bins without overrun", sweep, count));
      if (field != context_words[sweep][18:8]) fail($sformatf("sweep %0d ready cycle %0d", sweep, field));
    end
    if (count > 0) begin
      if (read_groups.size() == 0) begin
        fail($sformatf("sweep %0d has bins but no reads", sweep));
      end else begin
        reads = read_groups.pop_front();
        if (read_groups.size() == 0 && count % 2 == 1) fail("odd bin count");
        if (2 * reads != count) fail($sformatf("sweep %0d: %0d reads for %0d bins", sweep, reads, count));
      end
    end
    for (int k = 0; k < count && k < 1024; k++) begin
      if (received[k] != expected_words[sweep * 1024 + k]) begin
        fail($sformatf("sweep %0d bin %0d: %08x, expected %08x", sweep, k, received[k],
                       expected_words[sweep * 1024 + k]));
      end
      bins_checked++;
    end
    received.delete();
  endtask

  // monitor, sampled at the rising edge
  always @(posedge clk) begin
    if ($isunknown({corr_valid, corr_last, buffer_read})) fail("control output unknown");
    if (!rst_n && (corr_valid || buffer_read)) fail("output active in reset");
    if (rst_n) begin
      // reads, one group per readout
      if (buffer_read) begin
        if (buffer_address == 0) begin
          read_groups.push_back(0);
        end
        if (read_groups.size() == 0 || buffer_address != read_groups[$]) begin
          fail($sformatf("read of word %0d out of order", buffer_address));
        end
        if (read_groups.size() != 0) read_groups[$] = read_groups[$] + 1;
        read_cycles.push_back(cycle);
        if (exact && slot_cycle != 2 + 2 * buffer_address) begin
          fail($sformatf("word %0d read in slot cycle %0d", buffer_address, slot_cycle));
        end
      end

      // stable while waiting
      if (held_valid) begin
        if (!corr_valid) fail("corr_valid fell without a transfer");
        else if (corr_last != held_last || corr_data != held_data) fail("output changed without a transfer");
      end
      held_valid <= corr_valid && !corr_ready;
      held_last  <= corr_last;
      held_data  <= corr_data;

      // port cycles with the sink always ready
      if (exact && corr_valid && !corr_last && slot_cycle != 2 + LATENCY + received.size()) begin
        fail($sformatf("bin %0d at the port in slot cycle %0d", received.size(), slot_cycle));
      end
      if (exact && corr_valid && corr_last && slot_cycle != 1026 + LATENCY) begin
        fail($sformatf("trailer at the port in slot cycle %0d", slot_cycle));
      end

      // transfers
      if (corr_valid && corr_ready) begin
        if (corr_last) begin
          close_sweep(corr_data);
        end else begin
          if (read_cycles.size() == 0) begin
            fail("bin without a read");
          end else begin
            if (exact && cycle - read_cycles[0] > longint'(max_latency)) max_latency = int'(cycle - read_cycles[0]);
            if (received.size() % 2 == 1) void'(read_cycles.pop_front());
          end
          received.push_back(corr_data);
        end
      end
    end
  end

  // stimulus, driven at the falling edge
  initial begin
    if (!$value$plusargs("case=%s", folder)) folder = "build/corrector/cases/unstalled";
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/windows.hex"}, window_words);
    sweeps = config_words[0];
    sink = config_words[2];
    ready_percent = config_words[3];
    exact = config_words[5];
    windows = config_words[6];
    reset_cycle = (config_words[7] == 0) ? -1 : longint'(config_words[7]);
    $readmemh({folder, "/context.hex"}, context_words, 0, sweeps - 1);
    $readmemh({folder, "/bins.hex"}, bin_words, 0, sweeps * 1024 - 1);
    $readmemh({folder, "/expected.hex"}, expected_words, 0, sweeps * 1024 - 1);
    $readmemh({folder, "/outcome.hex"}, outcome_words, 0, sweeps - 1);
    if (config_words[1] != CORDIC_ROTATIONS) begin
      $fatal(1, "case made for %0d rotations, bench built for %0d", config_words[1], CORDIC_ROTATIONS);
    end
    void'($urandom(config_words[4]));
    for (int s = 0; s < MAX_SWEEPS; s++) begin
      seen_outcome[s] = -1;
      seen_bins[s] = 0;
    end
    for (int a = 0; a < 512; a++) begin
      memory0[a] = {$urandom, $urandom};
      memory1[a] = {$urandom, $urandom};
    end

    // reset falls after time 0, so that an event-driven simulator sees its edge
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // slot 0 holds no readout; sweep s is written in slot s and read out in slot s + 1
    for (slot = 0; slot < sweeps + 3; slot++) begin
      for (int c = 0; c < 1536; c++) begin
        slot_cycle = 11'(c);
        context_load = 1'b0;
        if (c == 0 && slot < sweeps) begin
          for (int a = 0; a < 512; a++) begin
            if (slot % 2 == 0) memory0[a] = {bin_words[slot * 1024 + 2 * a + 1], bin_words[slot * 1024 + 2 * a]};
            else memory1[a] = {bin_words[slot * 1024 + 2 * a + 1], bin_words[slot * 1024 + 2 * a]};
          end
        end
        if (c == 0 && slot >= 1 && slot <= sweeps) begin
          context_load = 1'b1;
          context_buffer = 1'((slot - 1) % 2);
          context_delta = context_words[slot - 1][31:19];
          context_ready_cycle = context_words[slot - 1][18:8];
          context_sweep = 3'((slot - 1) % 8);
          context_flags = context_words[slot - 1][3:0];
        end
        case (sink)
          SINK_RANDOM: corr_ready = ($urandom_range(99) < ready_percent);
          SINK_WAITS: corr_ready = seen_valid && ($urandom_range(99) < ready_percent);
          default: corr_ready = !in_window(cycle);
        endcase
        seen_valid = corr_valid;
        @(negedge clk);
        cycle++;

        // a reset in mid-readout loses the sweep being read, and the slots start again
        if (cycle == reset_cycle) begin
          rst_n = 1'b0;
          corr_ready = 1'b0;
          context_load = 1'b0;
          repeat (2) @(negedge clk);
          rst_n = 1'b1;
          seen_outcome[slot - 1] = LOST;
          next_sweep = slot;
          received.delete();
          read_groups.delete();
          read_cycles.delete();
          held_valid = 1'b0;
          break;
        end
      end
    end

    // every sweep accounted for
    for (int s = next_sweep; s < sweeps; s++) seen_outcome[s] = ABANDONED;
    for (int s = 0; s < sweeps; s++) begin
      if (outcome_words[s] != ANY && seen_outcome[s] != int'(outcome_words[s])) begin
        fail($sformatf("sweep %0d outcome %0d, expected %0d", s, seen_outcome[s], outcome_words[s]));
      end
      $display("sweep %0d: outcome %0d, %0d bins", s, seen_outcome[s], seen_bins[s]);
    end
    if (exact && max_latency != LATENCY + 1) fail($sformatf("read to port latency %0d", max_latency));
    $display("%s: %0d bins and %0d trailers checked, latency %0d, %0d errors", folder, bins_checked, trailers,
             max_latency, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
