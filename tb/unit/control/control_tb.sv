`timescale 1ns/10ps

module control_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.35 clk = ~clk;

  logic        cal_valid = 1'b0;
  logic [15:0] cal_data = 16'd0;
  logic        cal_last = 1'b0;
  logic        cal_ready;
  logic        spec_valid = 1'b0;
  logic [1:0]  spec_type = 2'd0;
  logic        spec_last = 1'b0;
  logic [31:0] spec_data = 32'd0;
  logic        spec_ready;

  logic        run_request;
  logic        reference_valid;
  logic        twiddle_valid;
  logic        table_drop;
  logic        spectrum_good;
  logic        window_good;
  logic        slot_sync;
  logic [10:0] slot_cycle;
  logic        slot_end;
  logic        arrival_closed;
  logic        running;
  logic        capture_half;
  logic        spectrum_enable;
  logic        spectrum_buffer;
  logic        engine_start;
  logic        engine_window_half;
  logic        engine_busy;
  logic        engine_done;
  logic [12:0] engine_delta;
  logic        engine_no_peak;
  logic        context_load;
  logic        context_buffer;
  logic [12:0] context_delta;
  logic [10:0] context_ready_cycle;
  logic [2:0]  context_sweep;
  logic [3:0]  context_flags;
  logic        sweep_write;
  logic        sweep_write_select;
  logic        reference_write;
  logic        twiddle_write;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic        window_read;
  logic        window_write;
  logic [5:0]  window_address;
  logic [63:0] window_write_data;

  sjs_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .run_request         (run_request),
    .reference_valid     (reference_valid),
    .twiddle_valid       (twiddle_valid),
    .table_drop          (table_drop),
    .spectrum_good       (spectrum_good),
    .window_good         (window_good),
    .slot_sync           (slot_sync),
    .slot_cycle          (slot_cycle),
    .slot_end            (slot_end),
    .arrival_closed      (arrival_closed),
    .running             (running),
    .capture_half        (capture_half),
    .spectrum_enable     (spectrum_enable),
    .spectrum_buffer     (spectrum_buffer),
    .engine_start        (engine_start),
    .engine_window_half  (engine_window_half),
    .engine_busy         (engine_busy),
    .engine_done         (engine_done),
    .engine_delta        (engine_delta),
    .engine_no_peak      (engine_no_peak),
    .context_load        (context_load),
    .context_buffer      (context_buffer),
    .context_delta       (context_delta),
    .context_ready_cycle (context_ready_cycle),
    .context_sweep       (context_sweep),
    .context_flags       (context_flags)
  );

  sjs_spec_ingress u_ingress (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .spec_valid         (spec_valid),
    .spec_type          (spec_type),
    .spec_last          (spec_last),
    .spec_data          (spec_data),
    .spec_ready         (spec_ready),
    .slot_end           (slot_end),
    .arrival_closed     (arrival_closed),
    .running            (running),
    .spectrum_enable    (spectrum_enable),
    .spectrum_buffer    (spectrum_buffer),
    .run_request        (run_request),
    .reference_valid    (reference_valid),
    .twiddle_valid      (twiddle_valid),
    .table_drop         (table_drop),
    .spectrum_good      (spectrum_good),
    .sweep_write        (sweep_write),
    .sweep_write_select (sweep_write_select),
    .reference_write    (reference_write),
    .twiddle_write      (twiddle_write),
    .write_address      (write_address),
    .write_data         (write_data)
  );

  sjs_cal_capture u_capture (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .cal_valid         (cal_valid),
    .cal_data          (cal_data),
    .cal_last          (cal_last),
    .cal_ready         (cal_ready),
    .slot_end          (slot_end),
    .arrival_closed    (arrival_closed),
    .capture_enable    (running),
    .capture_half      (capture_half),
    .busy              (window_read),
    .window_write      (window_write),
    .window_address    (window_address),
    .window_write_data (window_write_data),
    .window_good       (window_good)
  );

  // stores as seen through their write ports
  localparam logic [63:0] Blank = 64'h5a5a_5a5a_5a5a_5a5a;

  logic [63:0] sweep_store [2][512];
  logic [63:0] reference_store [64];
  logic [63:0] twiddle_store [64];
  logic [63:0] window_store [64];
  int          sweep_writes;
  int          table_writes;
  int          window_writes;
  int          errors;

  initial begin
    for (int i = 0; i < 512; i++) begin
      sweep_store[0][i] = Blank;
      sweep_store[1][i] = Blank;
    end
    for (int i = 0; i < 64; i++) begin
      reference_store[i] = Blank;
      twiddle_store[i] = Blank;
      window_store[i] = Blank;
    end
  end

  always @(posedge clk) begin
    if (sweep_write) begin
      sweep_store[sweep_write_select][write_address] <= write_data;
      sweep_writes <= sweep_writes + 1;
    end
    if (reference_write) begin
      reference_store[write_address[5:0]] <= write_data;
      table_writes <= table_writes + 1;
    end
    if (twiddle_write) begin
      twiddle_store[write_address[5:0]] <= write_data;
      table_writes <= table_writes + 1;
    end
    if (window_write) begin
      window_store[window_address] <= window_write_data;
      window_writes <= window_writes + 1;
    end
    if (window_write && window_read) begin
      $error("window store written during an engine read");
    end
  end

  // slot count since the last reset
  int slot_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_index <= -1;
    end else if (slot_end || slot_index == -1) begin
      slot_index <= slot_index + 1;
    end
  end

  task automatic fail(string message);
    errors++;
    $error("slot %0d cycle %0d: %s", slot_index, slot_cycle, message);
  endtask

  task automatic wait_for(int slot, int cycle);
    if (slot_index > slot || (slot_index == slot && slot_cycle > cycle)) begin
      fail($sformatf("scenario already past slot %0d cycle %0d", slot, cycle));
    end
    while (!(slot_index == slot && slot_cycle == 11'(cycle))) begin
      @(negedge clk);
    end
  endtask

  // the first run starts in slot Start
  localparam int Start = 3;

  // engine model: results follow from word 0 of the window half it reads
  logic [63:0] engine_word;
  int          engine_countdown;
  int          engine_reads;
  logic        stall_window_store;

  initial begin
    stall_window_store = $test$plusargs("stall_window_store");
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_done <= 1'b0;
      engine_countdown <= 0;
      engine_reads <= 0;
      window_read <= 1'b0;
    end else begin
      engine_done <= 1'b0;
      window_read <= 1'b0;
      if (engine_start) begin
        engine_word = window_store[{engine_window_half, 5'd0}];
        engine_busy <= 1'b1;
        engine_countdown <= 1100 + int'(engine_word[39:32]) - 1;
        engine_reads <= 0;
        engine_delta <= engine_word[12:0];
        engine_no_peak <= engine_word[16];
      end else if (engine_busy) begin
        engine_reads <= engine_reads + 1;
        if (stall_window_store) begin
          window_read <= engine_reads < 16;
        end else if (slot_index >= Start + 15) begin
          // three reads in a row, free in the cycles in which words complete
          window_read <= engine_reads < 256 && slot_cycle[1:0] != 2'd2;
        end else begin
          window_read <= engine_reads < 256 && engine_reads[0] == 1'b0;
        end
        engine_countdown <= engine_countdown - 1;
        if (engine_countdown == 1) begin
          engine_busy <= 1'b0;
          engine_done <= 1'b1;
        end
      end
    end
  end

  // a word completes in the cycle that empties the holding register
  int holding_reloads = 0;

  always @(posedge clk) begin
    if (u_capture.word_complete && u_capture.holding_full && window_write) begin
      holding_reloads++;
    end
  end

  // stimulus values
  function automatic logic [15:0] sample_value(int window, int n);
    return 16'(window * 1237 + n * 7 + 3);
  endfunction

  function automatic logic [31:0] bin_value(int spectrum, int n);
    return {16'(spectrum * 4096 + n), 16'(n * 3 + spectrum) ^ 16'h0f0f};
  endfunction

  function automatic logic [31:0] table_value(int table_id, int n);
    return {16'(table_id * 311 + n), 16'(n * 5 - table_id)};
  endfunction

  // drivers, one word a cycle from the given cycle on
  task automatic send_window(int slot, int cycle, int window, int first, int count, int last_at);
    wait_for(slot, cycle);
    for (int n = first; n < first + count; n++) begin
      cal_valid <= 1'b1;
      cal_data <= sample_value(window, n);
      cal_last <= n == last_at;
      @(negedge clk);
    end
    cal_valid <= 1'b0;
    cal_last <= 1'b0;
  endtask

  task automatic send_word(logic [1:0] word_type, logic [31:0] data, logic last);
    spec_valid <= 1'b1;
    spec_type <= word_type;
    spec_data <= data;
    spec_last <= last;
    @(negedge clk);
    spec_valid <= 1'b0;
    spec_last <= 1'b0;
  endtask

  task automatic send_bins(int slot, int cycle, int spectrum, int first, int count, int last_at);
    wait_for(slot, cycle);
    for (int n = first; n < first + count; n++) begin
      send_word(2'd0, bin_value(spectrum, n), n == last_at);
    end
  endtask

  task automatic send_table(int slot, int cycle, logic [1:0] word_type, int table_id, int first, int count, int last_at);
    wait_for(slot, cycle);
    for (int n = first; n < first + count; n++) begin
      send_word(word_type, table_value(table_id, n), n == last_at);
    end
  endtask

  task automatic send_control(int slot, int cycle, logic run);
    wait_for(slot, cycle);
    send_word(2'd3, {31'd0, run}, 1'b1);
  endtask

  // checks
  task automatic check_table(logic twiddle, int table_id);
    for (int e = 0; e < 64; e++) begin
      logic [63:0] expected;
      logic [63:0] actual;
      expected = {table_value(table_id, 2 * e + 1), table_value(table_id, 2 * e)};
      actual = twiddle ? twiddle_store[e] : reference_store[e];
      if (actual !== expected) begin
        fail($sformatf("%s word %0d is %h, expected %h", twiddle ? "twiddle" : "reference", e, actual, expected));
        return;
      end
    end
  endtask

  task automatic check_sweep(int buffer, int spectrum, int words);
    for (int m = 0; m < 512; m++) begin
      logic [63:0] expected;
      expected = m < words ? {bin_value(spectrum, 2 * m + 1), bin_value(spectrum, 2 * m)} : Blank;
      if (sweep_store[buffer][m] !== expected) begin
        fail($sformatf("buffer %0d word %0d is %h, expected %h", buffer, m, sweep_store[buffer][m], expected));
        return;
      end
    end
  endtask

  task automatic check_window(int half, int window);
    for (int g = 0; g < 32; g++) begin
      logic [63:0] expected;
      expected = {sample_value(window, 4 * g + 3), sample_value(window, 4 * g + 2),
                  sample_value(window, 4 * g + 1), sample_value(window, 4 * g)};
      if (window_store[{half[0], 5'(g)}] !== expected) begin
        fail($sformatf("window half %0d word %0d is %h, expected %h", half, g, window_store[{half[0], 5'(g)}], expected));
        return;
      end
    end
  endtask

  task automatic check_state(logic reference, logic twiddle, logic run);
    if (reference_valid !== reference || twiddle_valid !== twiddle || run_request !== run) begin
      fail($sformatf("valid bits %b %b run %b, expected %b %b %b", reference_valid, twiddle_valid, run_request,
                     reference, twiddle, run));
    end
  endtask

  task automatic check_running(int slot, logic expected);
    wait_for(slot, 0);
    if (running !== expected) begin
      fail($sformatf("running %b, expected %b", running, expected));
    end
  endtask

  // expected engine starts and contexts, by slot since reset
  int          expect_start_half [int];
  logic [3:0]  expect_context_flags [int];
  int          expect_context_sweep [int];
  logic [63:0] engine_word_of_slot [int];
  int          engine_ready_of_slot [int];
  logic        checking;
  int          contexts_seen;
  int          starts_seen;

  always @(negedge clk) begin
    if (checking && rst_n) begin
      if (slot_sync !== (slot_cycle == 11'd0 && spec_ready)) begin
        fail("slot_sync out of step with the slot counter");
      end
      if (engine_start) begin
        starts_seen++;
        if (slot_cycle != 11'd1 || !expect_start_half.exists(slot_index)) begin
          fail("unexpected engine start");
        end else if (engine_window_half !== expect_start_half[slot_index][0]) begin
          fail($sformatf("engine reads half %b", engine_window_half));
        end
      end
      if (engine_done) begin
        engine_word_of_slot[slot_index] = engine_word;
        engine_ready_of_slot[slot_index] = int'(slot_cycle);
      end
      if (context_load) begin
        contexts_seen++;
        if (slot_cycle != 11'd0 || !expect_context_flags.exists(slot_index)) begin
          fail("unexpected context");
        end else begin
          logic [12:0] delta;
          logic [10:0] ready;
          logic [3:0]  flags;
          int          sweep;
          sweep = expect_context_sweep[slot_index];
          flags = expect_context_flags[slot_index];
          delta = 13'd0;
          ready = 11'd0;
          if (!flags[2]) begin
            delta = engine_word_of_slot[slot_index - 1][12:0];
            ready = 11'(engine_ready_of_slot[slot_index - 1]);
            flags[1] = engine_word_of_slot[slot_index - 1][16];
          end
          if (context_buffer !== 1'(sweep) || context_sweep !== 3'(sweep) || context_flags !== flags ||
              context_delta !== delta || context_ready_cycle !== ready) begin
            fail($sformatf("context buffer %b sweep %0d flags %b delta %0d ready %0d, expected %b %0d %b %0d %0d",
                           context_buffer, context_sweep, context_flags, context_delta, context_ready_cycle,
                           1'(sweep), 3'(sweep), flags, delta, ready));
          end
        end
      end
    end
  end

  task automatic expect_sweep(int sweep, logic spectrum_error, logic window_error, logic table_dropped);
    expect_context_flags[Start + sweep + 2] = {spectrum_error, window_error, 1'b0, table_dropped};
    expect_context_sweep[Start + sweep + 2] = sweep;
    if (!window_error) begin
      expect_start_half[Start + sweep + 1] = sweep % 2;
    end
  endtask

  task automatic calibration_stream;
    // first run, window k in slot Start + k
    send_window(Start + 0, 0, 100, 0, 128, 127);
    send_window(Start + 1, 1, 101, 0, 128, 127);
    send_window(Start + 2, 1402, 102, 0, 128, 127);
    send_window(Start + 3, 1403, 103, 0, 128, 127);
    send_window(Start + 4, 50, 104, 0, 127, 126);
    send_window(Start + 5, 50, 105, 0, 136, 135);
    send_window(Start + 6, 10, 106, 0, 128, 127);
    send_window(Start + 6, 400, 156, 0, 128, 127);
    send_window(Start + 7, 1530, 107, 0, 128, 127);
    send_window(Start + 8, 1400, 108, 0, 100, -1);
    send_window(Start + 9, 0, 108, 100, 40, 139);
    send_window(Start + 9, 200, 109, 0, 128, 127);
    send_window(Start + 10, 10, 110, 0, 128, 127);
    send_window(Start + 10, 1535, 160, 0, 1, 0);
    send_window(Start + 11, 130, 111, 0, 128, 127);
    send_window(Start + 12, 0, 112, 0, 128, 127);

    // stopped, then the second run from slot Start + 15
    send_window(Start + 13, 10, 113, 0, 128, 127);
    send_window(Start + 14, 1500, 114, 0, 128, 127);
    send_window(Start + 15, 100, 200, 0, 128, 127);
    send_window(Start + 16, 0, 201, 0, 128, 127);
  endtask

  task automatic spectrum_stream;
    // first run, spectrum k - 1 in slot Start + k
    send_bins(Start + 0, 100, 99, 0, 1024, 1023);
    send_bins(Start + 1, 506, 0, 0, 1024, 1023);
    send_table(Start + 2, 100, 2'd1, 9, 0, 5, 4);
    send_bins(Start + 2, 507, 1, 0, 1024, 1023);
    send_bins(Start + 3, 0, 2, 0, 1024, 1023);
    send_bins(Start + 4, 0, 3, 0, 1023, 1022);
    send_bins(Start + 5, 0, 4, 0, 1030, 1029);
    send_bins(Start + 6, 0, 5, 0, 1024, 1023);
    send_bins(Start + 6, 1100, 55, 0, 100, 99);
    send_bins(Start + 8, 600, 7, 0, 900, -1);
    send_bins(Start + 9, 0, 7, 900, 200, 1099);
    send_bins(Start + 9, 500, 8, 0, 1024, 1023);
    send_table(Start + 10, 0, 2'd2, 14, 0, 1, 0);
    send_bins(Start + 10, 1, 9, 0, 1024, 1023);
    send_bins(Start + 10, 1535, 59, 0, 1, 0);
    send_bins(Start + 11, 0, 10, 0, 1024, 1023);
    send_control(Start + 12, 700, 1'b0);
    send_bins(Start + 12, 1000, 11, 0, 1024, 1023);

    // stopped: reload the twiddles, then run again from the slot after the
    // control word in cycle 1535
    send_table(Start + 13, 800, 2'd2, 12, 0, 128, 127);
    send_control(Start + 14, 1535, 1'b1);
    send_table(Start + 15, 0, 2'd2, 13, 0, 128, 127);
    send_bins(Start + 16, 0, 200, 0, 1024, 1023);
  endtask

  logic streams_go = 1'b0;
  int   streams_done = 0;
  int   sweep_writes_before;
  int window_writes_before;
  int table_writes_before;

  initial begin
    errors = 0;
    checking = 1'b0;
    contexts_seen = 0;
    starts_seen = 0;
    sweep_writes = 0;
    table_writes = 0;
    window_writes = 0;

    // reset: words offered during reset and before the first ready cycle
    // must not move
    spec_valid <= 1'b1;
    spec_type <= 2'd3;
    spec_data <= 32'd1;
    spec_last <= 1'b1;
    cal_valid <= 1'b1;
    cal_last <= 1'b0;
    repeat (3) @(negedge clk);
    if (spec_ready !== 1'b0 || cal_ready !== 1'b0 || slot_sync !== 1'b0) begin
      fail("ports ready during reset");
    end
    rst_n <= 1'b1;
    while (spec_ready !== 1'b1) begin
      @(negedge clk);
    end
    spec_valid <= 1'b0;
    spec_last <= 1'b0;
    cal_valid <= 1'b0;
    if (cal_ready !== 1'b1 || slot_sync !== 1'b1 || slot_cycle !== 11'd0 || slot_index != 0) begin
      fail("first ready cycle is not cycle 0 of slot 0");
    end
    checking = 1'b1;
    check_state(1'b0, 1'b0, 1'b0);

    // slot 0: a reference load, then a twiddle packet cut by a reset
    send_table(0, 10, 2'd1, 1, 0, 128, 127);
    @(negedge clk);
    check_table(1'b0, 1);
    check_state(1'b1, 1'b0, 1'b0);
    send_table(0, 200, 2'd2, 2, 0, 61, -1);
    rst_n <= 1'b0;
    spec_valid <= 1'b1;
    spec_type <= 2'd3;
    spec_data <= 32'd1;
    spec_last <= 1'b1;
    cal_valid <= 1'b1;
    cal_last <= 1'b0;
    repeat (2) @(negedge clk);
    check_state(1'b0, 1'b0, 1'b0);
    rst_n <= 1'b1;
    while (spec_ready !== 1'b1) begin
      @(negedge clk);
    end
    spec_valid <= 1'b0;
    spec_last <= 1'b0;
    cal_valid <= 1'b0;
    if (slot_sync !== 1'b1 || slot_index != 0) begin
      fail("first ready cycle after the second reset is not cycle 0");
    end

    // slot 0: the rest of the cut packet is a short packet of its own; run
    // is held off by the invalid twiddles
    send_table(0, 0, 2'd2, 2, 61, 67, 127);
    @(negedge clk);
    check_state(1'b0, 1'b0, 1'b0);
    send_table(0, 100, 2'd1, 7, 0, 128, 127);
    send_control(0, 300, 1'b1);
    check_state(1'b1, 1'b0, 1'b1);
    check_table(1'b0, 7);
    check_running(1, 1'b0);

    // slot 1: a short reference packet closed by a twiddle packet, which a
    // control word and a bin do not disturb
    send_table(1, 200, 2'd1, 3, 0, 10, -1);
    send_table(1, 210, 2'd2, 4, 0, 50, -1);
    send_control(1, 260, 1'b1);
    send_table(1, 261, 2'd2, 4, 50, 30, -1);
    send_bins(1, 291, 3, 0, 1, 0);
    send_table(1, 292, 2'd2, 4, 80, 48, 127);
    @(negedge clk);
    check_state(1'b0, 1'b1, 1'b1);
    check_table(1'b1, 4);

    // slot 2: run is held off by the invalid reference; a long packet leaves
    // it invalid and drops its extra words, the next one makes it valid
    check_running(2, 1'b0);
    send_table(2, 10, 2'd1, 5, 0, 130, 129);
    @(negedge clk);
    check_state(1'b0, 1'b1, 1'b1);
    check_table(1'b0, 5);
    send_table(2, 1400, 2'd1, 6, 0, 128, 127);
    @(negedge clk);
    check_state(1'b1, 1'b1, 1'b1);
    check_table(1'b0, 6);

    // first run from slot Start
    expect_sweep(0, 1'b0, 1'b0, 1'b0);
    expect_sweep(1, 1'b1, 1'b0, 1'b1);
    expect_sweep(2, 1'b0, 1'b0, 1'b0);
    expect_sweep(3, 1'b1, 1'b1, 1'b0);
    expect_sweep(4, 1'b1, 1'b1, 1'b0);
    expect_sweep(5, 1'b1, 1'b1, 1'b0);
    expect_sweep(6, 1'b1, 1'b1, 1'b0);
    expect_sweep(7, 1'b1, 1'b1, 1'b0);
    expect_sweep(8, 1'b0, 1'b1, 1'b0);
    expect_sweep(9, 1'b1, 1'b0, 1'b1);
    expect_sweep(10, 1'b0, 1'b1, 1'b0);
    expect_start_half[Start + 12] = 1;

    // second run from slot Start + 15
    expect_context_flags[Start + 17] = 4'b0001;
    expect_context_sweep[Start + 17] = 0;
    expect_start_half[Start + 16] = 0;
    expect_start_half[Start + 17] = 1;

    check_running(Start, 1'b1);
    sweep_writes_before = sweep_writes;
    streams_go = 1'b1;
    wait (streams_done == 3);

    if (starts_seen != 7) begin
      fail($sformatf("%0d engine starts, expected 7", starts_seen));
    end
    if (holding_reloads == 0) begin
      fail("holding register never written and reloaded in one cycle");
    end else begin
      $display("holding register written and reloaded in one cycle %0d times", holding_reloads);
    end
    if (contexts_seen != 12) begin
      fail($sformatf("%0d contexts, expected 12", contexts_seen));
    end
    if (errors == 0) begin
      $display("control_tb: PASS");
    end else begin
      $display("control_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // the run's three processes
  initial begin
    wait (streams_go);
    calibration_stream();
    streams_done++;
  end

  initial begin
    wait (streams_go);
    spectrum_stream();
    streams_done++;
  end

  initial begin
    wait (streams_go);
    table_writes_before = table_writes;

    // slot 0 of the run writes no bins
    wait_for(Start + 1, 0);
    if (sweep_writes != sweep_writes_before) begin
      fail("bins written in slot 0 of the run");
    end
    check_window(0, 100);
    wait_for(Start + 2, 0);
    check_sweep(0, 0, 512);
    check_window(1, 101);
    wait_for(Start + 3, 0);
    check_sweep(1, 1, 511);
    check_window(0, 102);
    wait_for(Start + 6, 0);
    check_sweep(0, 4, 512);
    check_window(1, 105);
    wait_for(Start + 7, 0);
    check_sweep(1, 5, 512);
    check_table(1'b0, 6);
    if (table_writes != table_writes_before || !reference_valid) begin
      fail("dropped table packet was written");
    end
    wait_for(Start + 9, 150);
    check_window(1, 105);
    wait_for(Start + 9, 450);
    check_sweep(0, 4, 512);
    wait_for(Start + 10, 0);
    check_sweep(0, 8, 512);
    check_window(1, 109);
    wait_for(Start + 12, 1);
    check_window(1, 111);

    // stopped from slot Start + 13
    check_running(Start + 13, 1'b0);
    sweep_writes_before = sweep_writes;
    window_writes_before = window_writes;
    wait_for(Start + 15, 0);
    if (sweep_writes != sweep_writes_before || window_writes != window_writes_before) begin
      fail("bins or samples written while stopped");
    end
    check_table(1'b1, 12);
    if (running !== 1'b1) begin
      fail("second run did not start");
    end
    wait_for(Start + 16, 1);
    check_table(1'b1, 12);
    check_window(0, 200);
    wait_for(Start + 17, 100);
    check_sweep(0, 200, 512);
    check_window(1, 201);
    streams_done++;
  end

endmodule
