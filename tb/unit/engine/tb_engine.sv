`timescale 1ns / 1ps

module tb_engine;

  localparam int DONE_LIMIT = 1450;
  localparam int FIRST_PASS_CYCLES = 80;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // engine
  logic        start = 1'b0;
  logic        window_half = 1'b0;
  logic        busy;
  logic        done;
  logic [12:0] delta;
  logic        no_peak;
  logic        window_read;
  logic [5:0]  window_address;
  logic [63:0] window_read_data;
  logic        twiddle_read;
  logic [5:0]  twiddle_address;
  logic [63:0] twiddle_read_data;
  logic        reference_read;
  logic [5:0]  reference_address;
  logic [63:0] reference_read_data;
  logic        work0_enable;
  logic        work0_write;
  logic [5:0]  work0_address;
  logic [63:0] work0_write_data;
  logic [63:0] work0_read_data;
  logic        work1_enable;
  logic        work1_write;
  logic [5:0]  work1_address;
  logic [63:0] work1_write_data;
  logic [63:0] work1_read_data;

  sjs_fft_ctrl u_engine (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .start               (start),
    .window_half         (window_half),
    .busy                (busy),
    .done                (done),
    .delta               (delta),
    .no_peak             (no_peak),
    .window_read         (window_read),
    .window_address      (window_address),
    .window_read_data    (window_read_data),
    .twiddle_read        (twiddle_read),
    .twiddle_address     (twiddle_address),
    .twiddle_read_data   (twiddle_read_data),
    .reference_read      (reference_read),
    .reference_address   (reference_address),
    .reference_read_data (reference_read_data),
    .work0_enable        (work0_enable),
    .work0_write         (work0_write),
    .work0_address       (work0_address),
    .work0_write_data    (work0_write_data),
    .work0_read_data     (work0_read_data),
    .work1_enable        (work1_enable),
    .work1_write         (work1_write),
    .work1_address       (work1_address),
    .work1_write_data    (work1_write_data),
    .work1_read_data     (work1_read_data)
  );

  // stores, loaded by the bench before each case
  logic        loading = 1'b0;
  logic [5:0]  load_address = '0;
  logic [63:0] load_window = '0;
  logic [63:0] load_twiddle = '0;
  logic [63:0] load_reference = '0;
  logic [63:0] load_work = '0;

  // capture stand-in: writes the other window half whenever the engine does not read
  logic        capture_active = 1'b0;
  logic [5:0]  capture_address = '0;
  logic [63:0] capture_data = '0;
  logic        capture_write;

  assign capture_write = capture_active && !window_read;

  sjs_sram_64x64 u_window (
    .clk               (clk),
    .enable            (loading || window_read || capture_write),
    .write             (loading || !window_read),
    .address           (loading ? load_address : (window_read ? window_address : capture_address)),
    .write_data        (loading ? load_window : capture_data),
    .read_data         (window_read_data),
    .test_rst_n        (1'b0),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .test_active       (1'b0),
    .test_clear        (1'b0),
    .test_port_enable  (1'b0),
    .test_access       (1'b0),
    .test_write        (1'b0),
    .test_polarity     (1'b0),
    .test_checkerboard (1'b0),
    .test_address      (9'd0),
    .test_fail         ()
  );

  sjs_sram_64x64 u_twiddle (
    .clk               (clk),
    .enable            (loading || twiddle_read),
    .write             (loading),
    .address           (loading ? load_address : twiddle_address),
    .write_data        (load_twiddle),
    .read_data         (twiddle_read_data),
    .test_rst_n        (1'b0),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .test_active       (1'b0),
    .test_clear        (1'b0),
    .test_port_enable  (1'b0),
    .test_access       (1'b0),
    .test_write        (1'b0),
    .test_polarity     (1'b0),
    .test_checkerboard (1'b0),
    .test_address      (9'd0),
    .test_fail         ()
  );

  sjs_sram_64x64 u_reference (
    .clk               (clk),
    .enable            (loading || reference_read),
    .write             (loading),
    .address           (loading ? load_address : reference_address),
    .write_data        (load_reference),
    .read_data         (reference_read_data),
    .test_rst_n        (1'b0),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .test_active       (1'b0),
    .test_clear        (1'b0),
    .test_port_enable  (1'b0),
    .test_access       (1'b0),
    .test_write        (1'b0),
    .test_polarity     (1'b0),
    .test_checkerboard (1'b0),
    .test_address      (9'd0),
    .test_fail         ()
  );

  sjs_sram_64x64 u_work0 (
    .clk               (clk),
    .enable            (loading || work0_enable),
    .write             (loading || work0_write),
    .address           (loading ? load_address : work0_address),
    .write_data        (loading ? load_work : work0_write_data),
    .read_data         (work0_read_data),
    .test_rst_n        (1'b0),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .test_active       (1'b0),
    .test_clear        (1'b0),
    .test_port_enable  (1'b0),
    .test_access       (1'b0),
    .test_write        (1'b0),
    .test_polarity     (1'b0),
    .test_checkerboard (1'b0),
    .test_address      (9'd0),
    .test_fail         ()
  );

  sjs_sram_64x64 u_work1 (
    .clk               (clk),
    .enable            (loading || work1_enable),
    .write             (loading || work1_write),
    .address           (loading ? load_address : work1_address),
    .write_data        (loading ? ~load_work : work1_write_data),
    .read_data         (work1_read_data),
    .test_rst_n        (1'b0),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .test_active       (1'b0),
    .test_clear        (1'b0),
    .test_port_enable  (1'b0),
    .test_access       (1'b0),
    .test_write        (1'b0),
    .test_polarity     (1'b0),
    .test_checkerboard (1'b0),
    .test_address      (9'd0),
    .test_fail         ()
  );

  // case file: count, then per case a control word and 64 words of each table
  int          cases_file;
  int          results_file;
  string       cases_name;
  string       results_name;
  int          case_count;
  logic [63:0] control;
  logic [63:0] window_words [64];
  logic [63:0] twiddle_words [64];
  logic [63:0] reference_words [64];
  logic [63:0] garbage_words [64];
  int          errors = 0;
  int          cycle = 0;
  int          start_cycle = 0;
  int          window_reads = 0;
  int          last_window_read = -10;
  bit          running = 1'b0;
  bit          aborting = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // port-level checks and write log
  always @(posedge clk) begin
    if (rst_n && running) begin
      if (window_read) begin
        window_reads <= window_reads + 1;
        last_window_read <= cycle;
        if (cycle == last_window_read + 1) begin
          $display("ERROR cycle %0d: window read in two consecutive cycles", cycle);
          errors <= errors + 1;
        end
        if (cycle - start_cycle > FIRST_PASS_CYCLES) begin
          $display("ERROR cycle %0d: window read %0d cycles after start", cycle, cycle - start_cycle);
          errors <= errors + 1;
        end
        if (window_address[5] != window_half) begin
          $display("ERROR cycle %0d: window read of the wrong half", cycle);
          errors <= errors + 1;
        end
      end
      if (work0_enable && work0_write) begin
        $fdisplay(results_file, "W 0 %0d %016h", work0_address, work0_write_data);
      end
      if (work1_enable && work1_write) begin
        $fdisplay(results_file, "W 1 %0d %016h", work1_address, work1_write_data);
      end
      if (cycle > start_cycle && !busy && !done) begin
        $display("ERROR cycle %0d: busy low before done", cycle);
        errors <= errors + 1;
      end
    end
    if (rst_n && !running && !aborting && (window_read || work0_enable || work1_enable || twiddle_read || reference_read) && !loading) begin
      $display("ERROR cycle %0d: store access while idle", cycle);
      errors <= errors + 1;
    end
  end

  task automatic load_case();
    int status;
    status = $fscanf(cases_file, "%h", control);
    for (int word = 0; word < 64; word++) begin
      status = $fscanf(cases_file, "%h", window_words[word]);
    end
    for (int word = 0; word < 64; word++) begin
      status = $fscanf(cases_file, "%h", twiddle_words[word]);
    end
    for (int word = 0; word < 64; word++) begin
      status = $fscanf(cases_file, "%h", reference_words[word]);
    end
    for (int word = 0; word < 64; word++) begin
      garbage_words[word] = {$urandom, $urandom};
    end
    @(negedge clk);
    loading = 1'b1;
    for (int word = 0; word < 64; word++) begin
      load_address = 6'(word);
      load_window = window_words[word];
      load_twiddle = twiddle_words[word];
      load_reference = reference_words[word];
      load_work = garbage_words[word];
      @(negedge clk);
    end
    loading = 1'b0;
  endtask

  task automatic run_case(int index);
    int wait_cycles;
    window_half = control[0];
    capture_active = control[1];
    capture_address = {~control[0], 5'd0};
    repeat (2) @(negedge clk);
    $fdisplay(results_file, "C %0d", index);
    if (control[2]) begin
      // abandoned run: reset for two edges, then start in the first cycle after it
      aborting = 1'b1;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat (int'(control[15:4])) @(negedge clk);
      rst_n = 1'b0;
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
      aborting = 1'b0;
      if (busy || done) begin
        $display("ERROR case %0d: busy or done after reset", index);
        errors++;
      end
    end
    start = 1'b1;
    start_cycle = cycle;
    window_reads = 0;
    running = 1'b1;
    @(negedge clk);
    start = 1'b0;
    wait_cycles = 1;
    while (!done) begin
      if (capture_active && !window_read) begin
        capture_address = {capture_address[5], capture_address[4:0] + 5'd1};
        capture_data = {$urandom, $urandom};
      end
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 4 * DONE_LIMIT) begin
        break;
      end
    end
    if (!done) begin
      $display("ERROR case %0d: no done", index);
      errors++;
    end else if (wait_cycles > DONE_LIMIT) begin
      $display("ERROR case %0d: done %0d cycles after start", index, wait_cycles);
      errors++;
    end
    if (window_reads != 32) begin
      $display("ERROR case %0d: %0d window reads", index, window_reads);
      errors++;
    end
    $fdisplay(results_file, "D %0d %0d %0d", $signed(delta), no_peak, wait_cycles);
    @(negedge clk);
    if (done || busy) begin
      $display("ERROR case %0d: done or busy after the done cycle", index);
      errors++;
    end
    if ($signed(delta) != $signed(13'(control[63:51])) || no_peak != control[50]) begin
      $display("ERROR case %0d: delta %0d no_peak %0d, expected %0d %0d", index, $signed(delta), no_peak,
               $signed(13'(control[63:51])), control[50]);
      errors++;
    end
    running = 1'b0;
    capture_active = 1'b0;
  endtask

  initial begin
    int status;
    if (!$value$plusargs("cases=%s", cases_name)) begin
      cases_name = "cases.hex";
    end
    if (!$value$plusargs("results=%s", results_name)) begin
      results_name = "results.txt";
    end
    cases_file = $fopen(cases_name, "r");
    results_file = $fopen(results_name, "w");
    if (cases_file == 0 || results_file == 0) begin
      $fatal(1, "cannot open %s or %s", cases_name, results_name);
    end
    status = $fscanf(cases_file, "%d", case_count);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < case_count; index++) begin
      load_case();
      run_case(index);
    end
    $fclose(results_file);
    if (errors != 0) begin
      $error("%0d errors", errors);
    end
    $display("tb_engine: %0d cases, %0d errors", case_count, errors);
    $finish;
  end

endmodule
