module sjs #(
  parameter int CORDIC_ROTATIONS = 16
) (
  input  logic        cal_valid,
  input  logic [15:0] cal_data,
  input  logic        cal_last,
  output logic        cal_ready,
  input  logic        spec_valid,
  input  logic [1:0]  spec_type,
  input  logic        spec_last,
  input  logic [31:0] spec_data,
  output logic        spec_ready,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        slot_sync,
  output logic        corr_valid,
  output logic        corr_last,
  output logic [31:0] corr_data,
  input  logic        corr_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [6:0]  mbist_fail
);

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // memory test, which holds the function in reset while it runs
  logic rst_test_n;

  sjs_reset_sync u_test_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .clear       (1'b0),
    .test_mode   (test_mode),
    .reset_out_n (rst_test_n)
  );

  logic       function_hold;
  logic       test_active;
  logic       test_clear;
  logic       test_port_enable;
  logic       test_access;
  logic       test_write;
  logic       test_polarity;
  logic       test_checkerboard;
  logic [8:0] test_address;
  logic [6:0] test_fail;

  sjs_mbist u_mbist (
    .clk           (clk_core),
    .rst_n         (rst_test_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .function_hold (function_hold),
    .test_active   (test_active),
    .test_clear    (test_clear),
    .port_enable   (test_port_enable),
    .access        (test_access),
    .write         (test_write),
    .polarity      (test_polarity),
    .checkerboard  (test_checkerboard),
    .address       (test_address),
    .macro_fail    (test_fail)
  );

  // the function's reset, asserted at once by the memory test and released through the synchronizer
  logic rst_n;

  sjs_reset_sync u_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .clear       (function_hold),
    .test_mode   (test_mode),
    .reset_out_n (rst_n)
  );

  // sequencer
  logic        run_request;
  logic        correction_bypass;
  logic        reference_valid;
  logic        twiddle_valid;
  logic        table_drop;
  logic        spectrum_good;
  logic        window_good;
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

  sjs_sequencer u_sequencer (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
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

  // spectrum ingress
  logic        sweep_write;
  logic        sweep_write_select;
  logic        reference_write;
  logic        twiddle_write;
  logic [8:0]  ingress_address;
  logic [63:0] buffer0_write_data;
  logic [63:0] buffer1_write_data;
  logic [63:0] table_write_data;

  sjs_spec_ingress u_ingress (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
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
    .correction_bypass  (correction_bypass),
    .reference_valid    (reference_valid),
    .twiddle_valid      (twiddle_valid),
    .table_drop         (table_drop),
    .spectrum_good      (spectrum_good),
    .sweep_write        (sweep_write),
    .sweep_write_select (sweep_write_select),
    .reference_write    (reference_write),
    .twiddle_write      (twiddle_write),
    .write_address      (ingress_address),
    .buffer0_write_data (buffer0_write_data),
    .buffer1_write_data (buffer1_write_data),
    .table_write_data   (table_write_data)
  );

  // calibration capture
  logic        window_read;
  logic [5:0]  window_read_address;
  logic [63:0] window_read_data;
  logic        window_write;
  logic [5:0]  window_write_address;
  logic [63:0] window_write_data;

  sjs_cal_capture u_capture (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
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
    .window_address    (window_write_address),
    .window_write_data (window_write_data),
    .window_good       (window_good)
  );

  // correlation engine
  logic        twiddle_read;
  logic [5:0]  twiddle_read_address;
  logic [63:0] twiddle_read_data;
  logic        reference_read;
  logic [5:0]  reference_read_address;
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
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .start               (engine_start),
    .window_half         (engine_window_half),
    .busy                (engine_busy),
    .done                (engine_done),
    .delta               (engine_delta),
    .no_peak             (engine_no_peak),
    .window_read         (window_read),
    .window_address      (window_read_address),
    .window_read_data    (window_read_data),
    .twiddle_read        (twiddle_read),
    .twiddle_address     (twiddle_read_address),
    .twiddle_read_data   (twiddle_read_data),
    .reference_read      (reference_read),
    .reference_address   (reference_read_address),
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

  // corrector
  logic        buffer_read;
  logic        buffer_read_select;
  logic [8:0]  buffer_read_address;
  logic [63:0] buffer0_read_data;
  logic [63:0] buffer1_read_data;

  sjs_corrector #(
    .CORDIC_ROTATIONS (CORDIC_ROTATIONS)
  ) u_corrector (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .slot_cycle          (slot_cycle),
    .context_load        (context_load),
    .context_buffer      (context_buffer),
    .context_delta       (context_delta),
    .context_ready_cycle (context_ready_cycle),
    .context_sweep       (context_sweep),
    .context_flags       (context_flags),
    .context_bypass      (correction_bypass),
    .buffer_read         (buffer_read),
    .buffer_read_select  (buffer_read_select),
    .buffer_address      (buffer_read_address),
    .buffer0_read_data   (buffer0_read_data),
    .buffer1_read_data   (buffer1_read_data),
    .corr_valid          (corr_valid),
    .corr_last           (corr_last),
    .corr_data           (corr_data),
    .corr_ready          (corr_ready)
  );

  // sweep buffers, corrector read against ingress write
  logic buffer0_read;
  logic buffer1_read;
  logic buffer0_write;
  logic buffer1_write;

  assign buffer0_read = buffer_read && !buffer_read_select;
  assign buffer1_read = buffer_read && buffer_read_select;
  assign buffer0_write = sweep_write && !sweep_write_select;
  assign buffer1_write = sweep_write && sweep_write_select;

  sjs_sram_512x64 u_sweep0 (
    .clk               (clk_core),
    .enable            (buffer0_read || buffer0_write),
    .write             (!buffer0_read && buffer0_write),
    .address           (buffer0_read ? buffer_read_address : ingress_address),
    .write_data        (buffer0_write_data),
    .read_data         (buffer0_read_data),
    .test_rst_n        (rst_test_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .test_active       (test_active),
    .test_clear        (test_clear),
    .test_port_enable  (test_port_enable),
    .test_access       (test_access),
    .test_write        (test_write),
    .test_polarity     (test_polarity),
    .test_checkerboard (test_checkerboard),
    .test_address      (test_address),
    .test_fail         (test_fail[0])
  );

  sjs_sram_512x64 u_sweep1 (
    .clk               (clk_core),
    .enable            (buffer1_read || buffer1_write),
    .write             (!buffer1_read && buffer1_write),
    .address           (buffer1_read ? buffer_read_address : ingress_address),
    .write_data        (buffer1_write_data),
    .read_data         (buffer1_read_data),
    .test_rst_n        (rst_test_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .test_active       (test_active),
    .test_clear        (test_clear),
    .test_port_enable  (test_port_enable),
    .test_access       (test_access),
    .test_write        (test_write),
    .test_polarity     (test_polarity),
    .test_checkerboard (test_checkerboard),
    .test_address      (test_address),
    .test_fail         (test_fail[1])
  );

  // tables, written while stopped and read while running
  sjs_sram_64x64 u_reference (
    .clk               (clk_core),
    .enable            (reference_write || reference_read),
    .write             (reference_write),
    .address           (reference_write ? ingress_address[5:0] : reference_read_address),
    .write_data        (table_write_data),
    .read_data         (reference_read_data),
    .test_rst_n        (rst_test_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .test_active       (test_active),
    .test_clear        (test_clear),
    .test_port_enable  (test_port_enable),
    .test_access       (test_access),
    .test_write        (test_write),
    .test_polarity     (test_polarity),
    .test_checkerboard (test_checkerboard),
    .test_address      (test_address),
    .test_fail         (test_fail[2])
  );

  sjs_sram_64x64 u_twiddle (
    .clk               (clk_core),
    .enable            (twiddle_write || twiddle_read),
    .write             (twiddle_write),
    .address           (twiddle_write ? ingress_address[5:0] : twiddle_read_address),
    .write_data        (table_write_data),
    .read_data         (twiddle_read_data),
    .test_rst_n        (rst_test_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .test_active       (test_active),
    .test_clear        (test_clear),
    .test_port_enable  (test_port_enable),
    .test_access       (test_access),
    .test_write        (test_write),
    .test_polarity     (test_polarity),
    .test_checkerboard (test_checkerboard),
    .test_address      (test_address),
    .test_fail         (test_fail[3])
  );

  // window store, the engine's read wins
  sjs_sram_64x64 u_window (
    .clk               (clk_core),
    .enable            (window_read || window_write),
    .write             (window_write),
    .address           (window_read ? window_read_address : window_write_address),
    .write_data        (window_write_data),
    .read_data         (window_read_data),
    .test_rst_n        (rst_test_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .test_active       (test_active),
    .test_clear        (test_clear),
    .test_port_enable  (test_port_enable),
    .test_access       (test_access),
    .test_write        (test_write),
    .test_polarity     (test_polarity),
    .test_checkerboard (test_checkerboard),
    .test_address      (test_address),
    .test_fail         (test_fail[4])
  );

  // work stores
  sjs_sram_64x64 u_work0 (
    .clk               (clk_core),
    .enable            (work0_enable),
    .write             (work0_write),
    .address           (work0_address),
    .write_data        (work0_write_data),
    .read_data         (work0_read_data),
    .test_rst_n        (rst_test_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .test_active       (test_active),
    .test_clear        (test_clear),
    .test_port_enable  (test_port_enable),
    .test_access       (test_access),
    .test_write        (test_write),
    .test_polarity     (test_polarity),
    .test_checkerboard (test_checkerboard),
    .test_address      (test_address),
    .test_fail         (test_fail[5])
  );

  sjs_sram_64x64 u_work1 (
    .clk               (clk_core),
    .enable            (work1_enable),
    .write             (work1_write),
    .address           (work1_address),
    .write_data        (work1_write_data),
    .read_data         (work1_read_data),
    .test_rst_n        (rst_test_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .test_active       (test_active),
    .test_clear        (test_clear),
    .test_port_enable  (test_port_enable),
    .test_access       (test_access),
    .test_write        (test_write),
    .test_polarity     (test_polarity),
    .test_checkerboard (test_checkerboard),
    .test_address      (test_address),
    .test_fail         (test_fail[6])
  );

  sweep_buffers_apart: assert property (@(posedge clk_core) disable iff (!rst_n) !(buffer0_read && buffer0_write) && !(buffer1_read && buffer1_write));
  tables_apart: assert property (@(posedge clk_core) disable iff (!rst_n) !(reference_write && reference_read) && !(twiddle_write && twiddle_read));

endmodule
