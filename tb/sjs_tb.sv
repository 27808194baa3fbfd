`timescale 1ns/1ps

module sjs_tb;

  localparam int SLOT = 1536;
  localparam int ARRIVAL_END = 1529;
  localparam int READY_LIMIT = 1535;
  localparam int LATENCY_LIMIT = 14;
  localparam int SLOT_LIMIT = 1536;
  localparam int RING = 16384;
  localparam int SWEEPS = 32;
  // one LSB of rounding in the correlation moves the fit of the broad tone peak by up to 25
  localparam int SHIFT_TOLERANCE = 32;
  localparam int BOUND_SLACK = 3;
  localparam int NEVER = 32'h3fff_ffff;

  localparam int FULL = 0;
  localparam int SPREAD = 1;
  localparam int END = 2;

  localparam int SINK_HIGH = 0;
  localparam int SINK_PLAN = 1;
  localparam int SINK_FOLLOW = 2;
  localparam int SINK_HANDSHAKE = 3;

  localparam logic [1:0] TYPE_BIN = 2'd0;
  localparam logic [1:0] TYPE_REFERENCE = 2'd1;
  localparam logic [1:0] TYPE_TWIDDLE = 2'd2;
  localparam logic [1:0] TYPE_CONTROL = 2'd3;

  localparam logic [31:0] TRAILER_MODEL_MASK = 32'hfff8_000e;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic cal_valid = 1'b0;
  logic [15:0] cal_data = '0;
  logic cal_last = 1'b0;
  logic cal_ready;
  logic spec_valid = 1'b0;
  logic [1:0] spec_type = '0;
  logic spec_last = 1'b0;
  logic [31:0] spec_data = '0;
  logic spec_ready;
  logic slot_sync;
  logic corr_valid;
  logic corr_last;
  logic [31:0] corr_data;
  logic corr_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic [6:0] mbist_fail;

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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // run settings
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  real period_ns = 8.70;
  int watchdog = 200000;
  int errors = 0;
  int error_limit = 8;

  // power-on reset falls before the first clock edge with the synchronizer bypassed, then test mode is
  // left. An edge-driven simulator clears a flip-flop only on a falling reset edge, and the synchronizer's
  // output can start low from a random state, which would leave registers behind closed clock gates
  // uncleared and let the RTL's assertions judge a state that reset has not reached.
  initial begin
    #(1.0) rst_core_n = 1'b0;
    #(1.0) test_mode = 1'b0;
  end

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.70;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // vectors, bit 32 marks a line the file did not fill
  logic [32:0] config_mem [0:3];
  logic [32:0] tables_mem [0:255];
  logic [16:0] window_mem [0:SWEEPS*128-1];
  logic [32:0] spectrum_mem [0:SWEEPS*1024-1];
  logic [32:0] sweep_mem [0:SWEEPS-1];
  logic [32:0] expected_mem [0:SWEEPS*1025-1];
  logic [32:0] delta_mem [0:SWEEPS-1];
  logic [32:0] bypass_mem [0:SWEEPS*1024-1];
  int case_sweeps = 0;
  int true_delta [SWEEPS];
  int spectrum_extra [SWEEPS];
  int window_override [SWEEPS];
  bit check_shift = 1'b0;

  // random streams: 0 test plan, 1 idle data, 2 sink, 3 bypass toggling
  int unsigned rng [4];

  function automatic int unsigned next_random(input int which);
    int unsigned x;
    x = rng[which];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng[which] = x;
    return x;
  endfunction

  function automatic int pick(input int which, input int lo, input int hi);
    if (hi <= lo) return lo;
    return lo + int'(next_random(which) % (hi - lo + 1));
  endfunction

  // cycle and slot tracking; cyc is the cycle being driven now
  int cyc = 0;
  int slot_base = -1;
  bit out_of_reset = 1'b0;
  bit powered = 1'b0;
  int reset_edges = 0;
  int release_edges = 0;
  event cycle_done;

  function automatic int slot_start(input int k);
    return slot_base + k * SLOT;
  endfunction

  function automatic int slot_of(input int abs_cycle);
    return (abs_cycle - slot_base) / SLOT;
  endfunction

  function automatic int cycle_in_slot(input int abs_cycle);
    if (slot_base < 0) return -1;
    return (abs_cycle - slot_base) % SLOT;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, slot cycle %0d)", message, cyc, cycle_in_slot(cyc));
    $error("%s", message);
    if (errors >= error_limit) $finish;
  endfunction

  // input schedules, indexed by cycle modulo RING
  bit cal_busy [RING];
  logic [16:0] cal_word [RING];
  bit spec_busy [RING];
  logic [34:0] spec_word [RING];
  bit ready_low [RING];

  bit hold_active = 1'b0;
  logic [34:0] hold_word = '0;
  int hold_accept_cycle = -1;
  bit hold_accept_sync = 1'b0;

  int sink_mode = SINK_HIGH;

  // expected output
  typedef struct packed {
    logic [15:0] row;
    logic [15:0] number;
    logic [1:0] overrun;
    logic latency_check;
    logic slot_check;
    logic bound_check;
    logic [1:0] bypass_plan;
    logic [31:0] slot_abs;
  } expect_t;

  expect_t expect_q [$];
  int drop_q [$];
  int out_bins = 0;
  int stall_count [16];
  bit prev_stall = 1'b0;
  logic [31:0] prev_data = '0;
  logic prev_last = 1'b0;

  // correction bypass: the bench's own register, written by the control words that move at the port and
  // cleared by a reset or a memory test, and the value that each slot start's context takes from it
  bit bypass_now = 1'b0;
  int bypass_take_slot [16];
  bit bypass_take [16];
  bit sweep_bypassed = 1'b0;
  bit host_bypass = 1'b0;
  bit bypass_toggling = 1'b0;
  int bypassed_sweeps = 0;
  int corrected_sweeps = 0;

  // control words sent in running slots, planned with the slot
  typedef struct packed {
    logic [31:0] r;
    logic [31:0] at;
    logic run;
    logic bypass;
  } host_word_t;

  host_word_t host_q [$];

  // figures
  int max_slot_cycles = 0;
  int max_latency = 0;
  int max_ready = 0;
  int sweeps_checked = 0;

  // per running sweep options
  int sweep_overrun [SWEEPS];
  bit sweep_skip [SWEEPS];
  bit sweep_bound [SWEEPS];
  bit sweep_slot_check [SWEEPS];
  bit sweep_latency_check [SWEEPS];
  int sweep_bypass [SWEEPS];

  // current run
  int run_k0 = 0;
  int run_row0 = 0;
  int run_n = 0;
  int run_stop_k = NEVER;
  int cal_free = 0;
  int bins_free = 0;
  bit use_faults = 1'b0;
  int traffic = 0;

  int placed [$];
  int placed_first = 0;
  int placed_last = 0;

  function automatic void flush_schedules();
    for (int i = 0; i < RING; i++) begin
      cal_busy[i] = 1'b0;
      spec_busy[i] = 1'b0;
      ready_low[i] = 1'b0;
      cal_word[i] = '0;
      spec_word[i] = '0;
    end
    cal_free = 0;
    bins_free = 0;
  endfunction

  function automatic void default_sweep_options();
    for (int s = 0; s < SWEEPS; s++) begin
      sweep_overrun[s] = 0;
      sweep_skip[s] = 1'b0;
      sweep_bound[s] = 1'b0;
      sweep_slot_check[s] = 1'b1;
      sweep_latency_check[s] = 1'b1;
      sweep_bypass[s] = -1;
    end
  endfunction

  // the vectors stand beside the bench's own folder, so that a patched copy of the sources reads its own
  function automatic string source_root();
    string file;
    int slashes;
    file = `__FILE__;
    slashes = 0;
    for (int i = file.len() - 1; i >= 0; i--) begin
      if (file[i] == "/") begin
        slashes++;
        if (slashes == 2) return file.substr(0, i);
      end
    end
    return "";
  endfunction

  // vector loading
  task automatic load_case(input string name);
    string dir;
    int missing;
    dir = {source_root(), "tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 4; i++) config_mem[i] = {1'b1, 32'd0};
    for (int i = 0; i < 256; i++) tables_mem[i] = {1'b1, 32'd0};
    for (int i = 0; i < SWEEPS * 128; i++) window_mem[i] = {1'b1, 16'd0};
    for (int i = 0; i < SWEEPS * 1024; i++) spectrum_mem[i] = {1'b1, 32'd0};
    for (int i = 0; i < SWEEPS; i++) sweep_mem[i] = {1'b1, 32'd0};
    for (int i = 0; i < SWEEPS * 1025; i++) expected_mem[i] = {1'b1, 32'd0};
    for (int i = 0; i < SWEEPS; i++) delta_mem[i] = {1'b1, 32'd0};
    for (int i = 0; i < SWEEPS * 1024; i++) bypass_mem[i] = {1'b1, 32'd0};
    $readmemh({dir, "config.hex"}, config_mem);
    if (config_mem[0][32] || config_mem[1][32]) begin
      fail({"cannot read ", dir, "config.hex"});
      $finish;
    end
    case_sweeps = int'(config_mem[0][31:0]);
    if (case_sweeps < 1 || case_sweeps > SWEEPS) begin
      fail($sformatf("%s holds %0d sweeps, the bench takes 1 to %0d", name, case_sweeps, SWEEPS));
      $finish;
    end
    $readmemh({dir, "tables.hex"}, tables_mem);
    $readmemh({dir, "window.hex"}, window_mem);
    $readmemh({dir, "spectrum.hex"}, spectrum_mem);
    $readmemh({dir, "sweep.hex"}, sweep_mem);
    $readmemh({dir, "expected.hex"}, expected_mem);
    $readmemh({dir, "delta.hex"}, delta_mem);
    $readmemh({dir, "bypass.hex"}, bypass_mem);
    missing = 0;
    for (int i = 0; i < 256; i++) if (tables_mem[i][32] !== 1'b0) missing++;
    for (int i = 0; i < case_sweeps * 128; i++) if (window_mem[i][16] !== 1'b0) missing++;
    for (int i = 0; i < case_sweeps * 1024; i++) if (spectrum_mem[i][32] !== 1'b0) missing++;
    for (int i = 0; i < case_sweeps; i++) if (sweep_mem[i][32] !== 1'b0) missing++;
    for (int i = 0; i < case_sweeps * 1025; i++) if (expected_mem[i][32] !== 1'b0) missing++;
    for (int i = 0; i < case_sweeps; i++) if (delta_mem[i][32] !== 1'b0) missing++;
    for (int i = 0; i < case_sweeps * 1024; i++) if (bypass_mem[i][32] !== 1'b0) missing++;
    if (missing != 0) begin
      fail($sformatf("%0d vector lines missing in %s", missing, dir));
      $finish;
    end
    for (int s = 0; s < case_sweeps; s++) begin
      if (expected_mem[s * 1025 + 1024][31:19] !== delta_mem[s][12:0])
        fail($sformatf("%s: delta.hex and the trailer of expected.hex differ for sweep %0d", name, s));
    end
    $display("case %s: %0d sweeps, CORDIC_ROTATIONS %0d, seed %0d", name, case_sweeps,
             config_mem[1][31:0], config_mem[2][31:0]);
  endtask

  // the corrector's arithmetic, read from the interface independently of the model
  localparam int ANGLE [16] = '{2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430, 5215,
                                2608, 1304, 652, 326, 163, 81};

  function automatic longint round_shift(input longint value, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767) return 16'sd32767;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  function automatic logic [31:0] corrected_bin(input logic [31:0] bin, input int k, input int delta, input int rotations);
    logic [23:0] step;
    logic [23:0] phase;
    logic [23:0] offset;
    longint x;
    longint y;
    longint next_x;
    longint z;
    longint in_i;
    longint in_q;
    step = 24'(delta * 32);
    phase = 24'(longint'(k) * longint'(step));
    offset = phase + 24'h20_0000;
    z = longint'(offset[21:0]) - 2097152;
    in_i = longint'($signed(bin[31:16]));
    in_q = longint'($signed(bin[15:0]));
    case (offset[23:22])
      2'd0: begin x = in_i; y = in_q; end
      2'd1: begin x = -in_q; y = in_i; end
      2'd2: begin x = -in_i; y = -in_q; end
      default: begin x = in_q; y = -in_i; end
    endcase
    x = x * 8;
    y = y * 8;
    for (int i = 0; i < rotations; i++) begin
      if (z >= 0) begin
        next_x = x - (y >>> i);
        y = y + (x >>> i);
        z = z - ANGLE[i];
      end else begin
        next_x = x + (y >>> i);
        y = y - (x >>> i);
        z = z + ANGLE[i];
      end
      x = next_x;
    end
    return {saturate(round_shift(x * 39797, 19)), saturate(round_shift(y * 39797, 19))};
  endfunction

  // every expected bin whose input is known must follow from the input bin and the trailer's delta
  function automatic void check_model_bins();
    int delta;
    int known;
    int fault;
    int checked;
    logic [31:0] want;
    checked = 0;
    for (int row = 0; row < case_sweeps; row++) begin
      delta = $signed(expected_mem[row * 1025 + 1024][31:19]);
      fault = int'(sweep_mem[row][7:4]);
      known = (fault == 0) ? 1024 : (fault == 2) ? 0 : int'(sweep_mem[row][18:8]);
      for (int b = 0; b < known; b++) begin
        want = corrected_bin(spectrum_mem[row * 1024 + b][31:0], b, delta, int'(config_mem[1][31:0]));
        if (want !== expected_mem[row * 1025 + b][31:0]) begin
          fail($sformatf("%s row %0d bin %0d: the interface's rotation of %08h by delta %0d gives %08h, expected.hex %08h",
                         case_name, row, b, spectrum_mem[row * 1024 + b][31:0], delta, want,
                         expected_mem[row * 1025 + b][31:0]));
          return;
        end
        want = corrected_bin(spectrum_mem[row * 1024 + b][31:0], b, 0, int'(config_mem[1][31:0]));
        if (want !== bypass_mem[row * 1024 + b][31:0]) begin
          fail($sformatf("%s row %0d bin %0d: the interface's rotation of %08h at phase 0 gives %08h, bypass.hex %08h",
                         case_name, row, b, spectrum_mem[row * 1024 + b][31:0], want, bypass_mem[row * 1024 + b][31:0]));
          return;
        end
        checked++;
      end
    end
    $display("case %s: %0d expected bins, and as many bypassed bins, agree with the interface's rotation of the input bins",
             case_name, checked);
  endfunction

  // true shift of a tone window from the phase of bin 3 against the reference bin 3
  function automatic void tone_shifts();
    real re;
    real im;
    real angle;
    real reference_re;
    real reference_im;
    real product_re;
    real product_im;
    real shift;
    real pi;
    pi = 3.14159265358979323846;
    reference_re = real'($signed(tables_mem[3][31:16]));
    reference_im = real'($signed(tables_mem[3][15:0]));
    for (int s = 0; s < case_sweeps; s++) begin
      re = 0.0;
      im = 0.0;
      for (int n = 0; n < 128; n++) begin
        angle = 2.0 * pi * 3.0 * n / 128.0;
        re = re + real'($signed(window_mem[s * 128 + n][15:0])) * $cos(angle);
        im = im - real'($signed(window_mem[s * 128 + n][15:0])) * $sin(angle);
      end
      product_re = re * reference_re - im * reference_im;
      product_im = re * reference_im + im * reference_re;
      shift = -$atan2(product_im, product_re) * 128.0 / (6.0 * pi);
      true_delta[s] = int'(shift * 256.0);
    end
  endfunction

  // schedules
  function automatic void put_cal(input int at, input logic last, input logic [15:0] data);
    if (at <= cyc) fail($sformatf("bench: calibration word planned for past cycle %0d", at));
    else if (at - cyc >= RING) fail("bench: calibration word planned too far ahead");
    else if (cal_busy[at % RING]) fail($sformatf("bench: calibration cycle %0d planned twice", at));
    else begin
      cal_busy[at % RING] = 1'b1;
      cal_word[at % RING] = {last, data};
    end
  endfunction

  function automatic void put_spec(input int at, input logic [1:0] kind, input logic last, input logic [31:0] data);
    if (at <= cyc) fail($sformatf("bench: spectrum word planned for past cycle %0d", at));
    else if (at - cyc >= RING) fail("bench: spectrum word planned too far ahead");
    else if (spec_busy[at % RING]) fail($sformatf("bench: spectrum cycle %0d planned twice", at));
    else begin
      spec_busy[at % RING] = 1'b1;
      spec_word[at % RING] = {kind, last, data};
    end
  endfunction

  function automatic bit taken(input bit spec, input int at);
    return spec ? spec_busy[at % RING] : cal_busy[at % RING];
  endfunction

  // choose n free cycles of a stream in [lo, hi]; END puts the last one on hi
  function automatic void place(input bit spec, input int n, input int lo, input int hi, input int mode);
    int free [$];
    int need;
    int chosen;
    placed.delete();
    if (n <= 0) return;
    if (lo <= cyc) begin
      fail($sformatf("bench: placement from past cycle %0d", lo));
      return;
    end
    if (mode == FULL) begin
      for (int c = lo; placed.size() < n && c < lo + 4 * SLOT; c++)
        if (!taken(spec, c)) placed.push_back(c);
    end else begin
      need = (mode == END) ? n - 1 : n;
      for (int c = lo; c <= ((mode == END) ? hi - 1 : hi); c++)
        if (!taken(spec, c)) free.push_back(c);
      chosen = 0;
      for (int i = 0; i < free.size() && chosen < need; i++) begin
        if (next_random(0) % (free.size() - i) < need - chosen) begin
          placed.push_back(free[i]);
          chosen++;
        end
      end
      if (mode == END && !taken(spec, hi)) placed.push_back(hi);
    end
    if (placed.size() != n) begin
      fail($sformatf("bench: no room for %0d words in cycles %0d to %0d", n, lo, hi));
      placed.delete();
    end else begin
      placed_first = placed[0];
      placed_last = placed[n - 1];
    end
  endfunction

  function automatic void send_window(input int row, input int count, input int last_index);
    logic [15:0] sample;
    for (int i = 0; i < placed.size(); i++) begin
      sample = (i < 128) ? window_mem[row * 128 + i][15:0] : 16'(next_random(1));
      put_cal(placed[i], i == last_index, sample);
    end
    if (placed.size() > 0) cal_free = placed_last + 1;
  endfunction

  function automatic void send_garbage_bins();
    for (int i = 0; i < placed.size(); i++)
      put_spec(placed[i], TYPE_BIN, i == placed.size() - 1, next_random(0));
    if (placed.size() > 0) bins_free = placed_last + 1;
  endfunction

  function automatic void send_bins(input int row, input int first, input bit close);
    for (int i = 0; i < placed.size(); i++)
      put_spec(placed[i], TYPE_BIN, close && i == placed.size() - 1, spectrum_mem[row * 1024 + first + i][31:0]);
    if (placed.size() > 0) bins_free = placed_last + 1;
  endfunction

  // one table packet, words first..first+count-1, garbage data when asked
  function automatic void put_table(input logic [1:0] kind, input int first, input int count, input bit close,
                                    input bit garbage, input int lo, input int hi, input int mode);
    logic [31:0] data;
    place(1'b1, count, lo, hi, mode);
    for (int i = 0; i < placed.size(); i++) begin
      data = garbage ? next_random(0) : tables_mem[(kind == TYPE_TWIDDLE ? 128 : 0) + first + i][31:0];
      put_spec(placed[i], kind, close && i == count - 1, data);
    end
  endfunction

  // the host repeats the bypass that it last asked for in every control word
  function automatic void put_control_word(input int at, input bit run, input bit bypass);
    int c;
    c = at;
    while (spec_busy[c % RING]) c++;
    put_spec(c, TYPE_CONTROL, 1'b1, {30'd0, bypass, run});
    host_bypass = bypass;
    placed_last = c;
  endfunction

  function automatic void put_control(input int at, input bit run);
    put_control_word(at, run, host_bypass);
  endfunction

  // a control word in exactly this cycle
  function automatic void put_control_at(input int at, input bit run, input bit bypass);
    if (at > cyc && spec_busy[at % RING]) fail($sformatf("bench: control word planned for busy cycle %0d", at));
    else put_control_word(at, run, bypass);
  endfunction

  function automatic void host_word(input int r, input int at, input bit run, input bit bypass);
    host_word_t w;
    w.r = 32'(r);
    w.at = 32'(at);
    w.run = run;
    w.bypass = bypass;
    host_q.push_back(w);
  endfunction

  // planned words of running slot r first, so that the slot's streams are placed around them, then random
  // toggling: up to three words that each invert the bypass, a quarter of them next to a context take
  function automatic void send_host_words(input int r);
    host_word_t w;
    int count;
    int cycles [$];
    for (int i = 0; i < host_q.size(); i++) begin
      w = host_q[i];
      if (int'(w.r) == r) put_control_at(slot_start(run_k0 + r) + int'(w.at), w.run, w.bypass);
    end
    for (int i = host_q.size() - 1; i >= 0; i--) if (int'(host_q[i].r) == r) host_q.delete(i);
    if (!bypass_toggling) return;
    count = pick(3, 0, 3);
    for (int i = 0; i < count; i++) begin
      case (pick(3, 0, 7))
        0: cycles.push_back(0);
        1: cycles.push_back(SLOT - 1);
        default: cycles.push_back(pick(3, 1, SLOT - 2));
      endcase
    end
    cycles.sort();
    foreach (cycles[i]) begin
      put_control_word(slot_start(run_k0 + r) + cycles[i], 1'b1, !host_bypass);
      $display("slot %0d: control word with bypass %0d planned for slot cycle %0d", run_k0 + r, host_bypass,
               cycle_in_slot(placed_last));
    end
  endfunction

  function automatic void plan_lows(input int k, input int count, input int lo, input int hi);
    int base;
    int marked;
    int length;
    int at;
    base = slot_start(k);
    marked = 0;
    while (marked < count) begin
      length = pick(2, 1, 24);
      at = pick(2, lo, hi - length + 1);
      for (int c = base + at; c < base + at + length; c++) begin
        if (marked < count && !ready_low[c % RING]) begin
          ready_low[c % RING] = 1'b1;
          marked++;
        end
      end
    end
  endfunction

  function automatic void plan_low_range(input int from, input int to);
    for (int c = from; c <= to; c++) ready_low[c % RING] = 1'b1;
  endfunction

  // traffic of one running slot: window r, spectrum r-1, and the output expected in it
  function automatic void plan_window(input int row, input int k, input int r);
    int base;
    int lo;
    int hi;
    int fault;
    int start;
    int length;
    base = slot_start(k);
    lo = (cal_free > base) ? cal_free : base;
    hi = base + ARRIVAL_END;
    fault = use_faults ? int'(sweep_mem[row][3:0]) : 0;
    if (window_override[r] >= 0) fault = window_override[r];
    case (fault)
      0: begin
        if (traffic == 1 && r % 4 == 0) begin
          place(1'b0, 128, lo, 0, FULL);
        end else if (traffic == 1 && r % 4 == 2) begin
          place(1'b0, 128, pick(0, lo, lo + 1400), 0, FULL);
        end else if (traffic == 2 && r % 2 == 0) begin
          place(1'b0, 128, pick(0, lo, hi - 400), hi, END);
        end else begin
          length = pick(0, 160, hi - lo + 1);
          start = pick(0, lo, hi - length + 1);
          place(1'b0, 128, start, start + length - 1, SPREAD);
        end
        send_window(row, 128, 127);
        if (placed.size() > 0 && placed_last == hi) $display("window row %0d: cal_last in slot cycle 1529", row);
      end
      1: $display("window row %0d: missing", row);
      2: begin
        place(1'b0, 128, lo, hi + 1, END);
        send_window(row, 128, 127);
        $display("window row %0d: cal_last in slot cycle 1530", row);
      end
      3: begin
        place(1'b0, 127, lo, hi, SPREAD);
        send_window(row, 127, 126);
        $display("window row %0d: short, 127 samples", row);
      end
      4: begin
        place(1'b0, 129, lo, hi, SPREAD);
        send_window(row, 129, 128);
        $display("window row %0d: long, 129 samples", row);
      end
      5: begin
        place(1'b0, 128, (lo > base + 1480) ? lo : base + 1480, 0, FULL);
        send_window(row, 128, 127);
        $display("window row %0d: open at the slot end, cal_last in the next slot's cycle %0d", row,
                 cycle_in_slot(placed_last));
      end
      6: begin
        place(1'b0, 128, lo, base + 700, SPREAD);
        send_window(row, 128, 127);
        place(1'b0, 128, base + 760, hi, SPREAD);
        send_window(row, 128, 127);
        $display("window row %0d: sent twice", row);
      end
      7: begin
        place(1'b0, 1, lo, hi, SPREAD);
        send_window(row, 1, 0);
        $display("window row %0d: one sample with cal_last", row);
      end
      8: begin
        place(1'b0, 300, lo, hi, SPREAD);
        send_window(row, 300, 299);
        $display("window row %0d: long, 300 samples", row);
      end
      9: begin
        place(1'b0, 128, lo, base + 1200, SPREAD);
        send_window(row, 128, 127);
        place(1'b0, 1, placed_last + 1, hi, SPREAD);
        send_window(row, 1, 0);
        $display("window row %0d: a second packet of one sample", row);
      end
      10: begin
        place(1'b0, 128, lo, base + 1300, SPREAD);
        send_window(row, 128, 127);
        place(1'b0, 128, base + 1500, 0, FULL);
        send_window(row, 128, 127);
        $display("window row %0d: a second packet open at the slot end", row);
      end
      11: begin
        place(1'b0, 200, (lo > base + 1400) ? lo : base + 1400, 0, FULL);
        send_window(row, 200, 199);
        $display("window row %0d: long and open at the slot end, cal_last in the next slot's cycle %0d", row,
                 cycle_in_slot(placed_last));
      end
      12: begin
        place(1'b0, 128, lo, base + SLOT - 1, END);
        send_window(row, 128, 127);
        $display("window row %0d: cal_last in slot cycle 1535", row);
      end
      // cal_last on sample 255, whose index within a window would again be 127
      13: begin
        place(1'b0, 256, lo, hi, SPREAD);
        send_window(row, 256, 255);
        $display("window row %0d: long, 256 samples", row);
      end
      default: fail($sformatf("sweep.hex: unknown window fault %0d on row %0d", fault, row));
    endcase
  endfunction

  function automatic void plan_spectrum(input int row, input int k, input int r);
    int base;
    int lo;
    int hi;
    int fault;
    int count;
    int leftover;
    base = slot_start(k);
    lo = (bins_free > base) ? bins_free : base;
    hi = base + ARRIVAL_END;
    fault = use_faults ? int'(sweep_mem[row][7:4]) : 0;
    count = int'(sweep_mem[row][18:8]);
    case (fault)
      0: if (spectrum_extra[row] == 1) begin
        place(1'b1, 1026, lo, hi, SPREAD);
        for (int i = 0; i < placed.size(); i++)
          put_spec(placed[i], TYPE_BIN, i == 1025, (i < 1024) ? spectrum_mem[row * 1024 + i][31:0] : next_random(0));
        bins_free = placed_last + 1;
        $display("spectrum row %0d: long, spec_last on bin 1025", row);
      end else if (spectrum_extra[row] == 2) begin
        place(1'b1, 1024, lo, hi - 100, SPREAD);
        send_bins(row, 0, 1'b1);
        place(1'b1, 64, placed_last + 1, hi, SPREAD);
        send_garbage_bins();
        $display("spectrum row %0d: a second packet of 64 bins in the slot", row);
      end else begin
        if (traffic == 1 && r % 3 == 0) place(1'b1, 1024, lo, 0, FULL);
        else if (traffic == 1 && r % 3 == 2) place(1'b1, 1024, pick(0, lo, lo + 400), 0, FULL);
        else if (traffic == 2 && r % 2 == 1) place(1'b1, 1024, lo, hi, END);
        else if (traffic == 3) place(1'b1, 1024, lo, 0, FULL);
        else place(1'b1, 1024, lo, hi, SPREAD);
        if (placed.size() > 0 && placed_last > hi) fail("bench: spectrum planned past cycle 1529");
        send_bins(row, 0, 1'b1);
        if (placed.size() > 0 && placed_last == hi) $display("spectrum row %0d: last bin in slot cycle 1529", row);
      end
      1: begin
        place(1'b1, count, lo, hi, END);
        send_bins(row, 0, 1'b0);
        place(1'b1, 1024 - count, hi + 1, 0, FULL);
        send_bins(row, count, 1'b1);
        leftover = placed_last - (base + SLOT) + 1;
        if (leftover + 1024 > ARRIVAL_END + 1)
          fail($sformatf("sweep.hex: late spectrum of row %0d leaves no room for the next one", row));
        $display("spectrum row %0d: %0d bins by slot cycle 1529, spec_last in the next slot's cycle %0d", row, count,
                 cycle_in_slot(placed_last));
      end
      2: $display("spectrum row %0d: missing", row);
      3: begin
        place(1'b1, count, lo, hi, SPREAD);
        send_bins(row, 0, 1'b1);
        $display("spectrum row %0d: short, %0d bins", row, count);
      end
      default: fail($sformatf("sweep.hex: unknown spectrum fault %0d on row %0d", fault, row));
    endcase
  endfunction

  function automatic void plan_slot(input int r);
    int k;
    int s;
    expect_t e;
    k = run_k0 + r;
    send_host_words(r);
    if (r < run_n) plan_window((run_row0 + r) % case_sweeps, k, r);
    if (r >= 1 && r <= run_n) plan_spectrum((run_row0 + r - 1) % case_sweeps, k, r);
    if (r >= 2 && r <= run_n + 1 && k < run_stop_k) begin
      s = r - 2;
      if (!sweep_skip[s]) begin
        e.row = 16'((run_row0 + s) % case_sweeps);
        e.number = 16'(s);
        e.overrun = 2'(sweep_overrun[s]);
        e.latency_check = sweep_latency_check[s];
        e.slot_check = sweep_slot_check[s];
        e.bound_check = sweep_bound[s];
        e.bypass_plan = (sweep_bypass[s] < 0) ? 2'd2 : 2'(sweep_bypass[s]);
        e.slot_abs = 32'(slot_start(k));
        expect_q.push_back(e);
      end
    end
  endfunction

  // edge checks
  function automatic void check_trailer(input expect_t e);
    logic [31:0] t;
    logic [31:0] want;
    int delta;
    int field;
    bit overrun;
    bit window_error;
    bit no_peak;
    bit drop;
    bit drop_expected;
    int slot_cycles;
    int lo;
    int hi;
    int stalls;
    string field_name;
    string shift_note;
    string bypass_note;
    t = corr_data;
    want = expected_mem[e.row * 1025 + 1024][31:0];
    delta = $signed(t[31:19]);
    field = int'(t[18:8]);
    overrun = t[4];
    window_error = t[2];
    no_peak = t[1];
    drop = t[0];
    slot_cycles = cyc - int'(e.slot_abs) + 1;
    if ((t & TRAILER_MODEL_MASK) !== (want & TRAILER_MODEL_MASK))
      fail($sformatf("sweep %0d (row %0d) trailer: expected delta %0d flags %b, got %08h (delta %0d flags %b)",
                     e.number, e.row, $signed(want[31:19]), want[3:1], t, delta, t[3:1]));
    if (int'(t[7:5]) != int'(e.number) % 8)
      fail($sformatf("sweep %0d trailer: sweep field %0d", e.number, t[7:5]));
    if (out_bins < 1024) begin
      if (!overrun) fail($sformatf("sweep %0d trailer after %0d bins without the overrun flag", e.number, out_bins));
      else if (field != out_bins)
        fail($sformatf("sweep %0d trailer: bins-sent field %0d, %0d bins seen", e.number, field, out_bins));
      if (out_bins % 2 != 0) fail($sformatf("sweep %0d: odd number of bins %0d before an overrun", e.number, out_bins));
      if (e.overrun == 2'd0) fail($sformatf("sweep %0d cut after %0d bins where no overrun is allowed", e.number, out_bins));
      if (e.bound_check) begin
        stalls = stall_count[(slot_of(int'(e.slot_abs))) % 16];
        lo = 2 * ((1533 - stalls) / 2 + 1) - 2 * BOUND_SLACK;
        hi = 2 * ((1538 - stalls) / 2 + 1) + 2 * BOUND_SLACK;
        if (out_bins < lo || out_bins > hi)
          fail($sformatf("sweep %0d: %0d bins sent after %0d stall cycles, expected %0d to %0d", e.number,
                         out_bins, stalls, lo, hi));
      end
    end else begin
      if (overrun) fail($sformatf("sweep %0d: overrun flag with all 1024 bins", e.number));
      if (e.overrun == 2'd1) fail($sformatf("sweep %0d: readout not cut where it must be", e.number));
      if (window_error && field != 0) fail($sformatf("sweep %0d: ready cycle %0d after a window error", e.number, field));
      if (!window_error && (field == 0 || field > READY_LIMIT))
        fail($sformatf("sweep %0d: ready cycle %0d", e.number, field));
      if (field > max_ready) max_ready = field;
    end
    drop_expected = 1'b0;
    while (drop_q.size() > 0 && drop_q[0] < int'(e.slot_abs)) begin
      drop_expected = 1'b1;
      void'(drop_q.pop_front());
    end
    if (drop !== drop_expected) fail($sformatf("sweep %0d: table-drop flag %b, expected %b", e.number, drop, drop_expected));
    if (delta < -2048 || delta > 2048) fail($sformatf("sweep %0d: delta %0d out of range", e.number, delta));
    if (window_error && delta != 0) fail($sformatf("sweep %0d: delta %0d with the window error flag", e.number, delta));
    if (no_peak && (delta % 256) != 0) fail($sformatf("sweep %0d: delta %0d has a fraction with no peak", e.number, delta));
    if (e.slot_check) begin
      if (slot_cycles > max_slot_cycles) max_slot_cycles = slot_cycles;
      if (slot_cycles > SLOT_LIMIT) fail($sformatf("sweep %0d: trailer %0d cycles after its slot start", e.number, slot_cycles));
    end
    if (check_shift && !window_error) begin
      if (delta - true_delta[e.row] > SHIFT_TOLERANCE || true_delta[e.row] - delta > SHIFT_TOLERANCE)
        fail($sformatf("sweep %0d: delta %0d, true shift %0d", e.number, delta, true_delta[e.row]));
    end
    sweeps_checked++;
    if (sweep_bypassed) bypassed_sweeps++;
    else corrected_sweeps++;
    field_name = overrun ? "bins sent" : "ready";
    shift_note = check_shift ? $sformatf(", true shift %0d", true_delta[e.row]) : "";
    bypass_note = sweep_bypassed ? " bypassed" : "";
    $display("sweep %0d (%s row %0d): %0d bins%s, delta %0d, %s %0d, flags %05b, trailer at slot cycle %0d%s",
             e.number, case_name, e.row, out_bins, bypass_note, delta, field_name, field, t[4:0], slot_cycles - 1,
             shift_note);
  endfunction

  // the bypass of the context taken at the sweep's slot start, which the test's plan must agree with
  function automatic bit context_bypass(input expect_t e);
    int k;
    k = slot_of(int'(e.slot_abs));
    if (bypass_take_slot[k % 16] != k) begin
      fail($sformatf("bench: no bypass taken at the start of slot %0d", k));
      return 1'b0;
    end
    if (e.bypass_plan != 2'd2 && e.bypass_plan[0] !== bypass_take[k % 16])
      fail($sformatf("bench: sweep %0d planned with bypass %0d, the control words gave %0d", e.number, e.bypass_plan[0],
                     bypass_take[k % 16]));
    return bypass_take[k % 16];
  endfunction

  function automatic void check_output();
    expect_t e;
    logic [31:0] want;
    string bypass_note;
    int latency;
    int k;
    int c;
    if (!out_of_reset) begin
      prev_stall = 1'b0;
      return;
    end
    k = slot_of(cyc);
    c = cycle_in_slot(cyc);
    if (c == 0) stall_count[k % 16] = 0;
    if ($isunknown(corr_valid)) begin
      fail("corr_valid unknown");
      return;
    end
    if (prev_stall) begin
      if (corr_valid !== 1'b1) fail("corr_valid fell while the sink stalled");
      else if (corr_data !== prev_data || corr_last !== prev_last) fail("output word changed while the sink stalled");
    end
    if (corr_valid === 1'b1) begin
      if (expect_q.size() == 0) begin
        fail($sformatf("unexpected output word %08h (last %b)", corr_data, corr_last));
      end else if (corr_ready === 1'b1) begin
        e = expect_q[0];
        if (out_bins == 0) sweep_bypassed = context_bypass(e);
        if (corr_last !== 1'b1) begin
          if (out_bins >= 1024) begin
            fail($sformatf("sweep %0d: more than 1024 bins", e.number));
          end else begin
            want = sweep_bypassed ? bypass_mem[e.row * 1024 + out_bins][31:0] : expected_mem[e.row * 1025 + out_bins][31:0];
            bypass_note = sweep_bypassed ? ", bypassed" : "";
            if (corr_data !== want)
              fail($sformatf("sweep %0d (row %0d%s) bin %0d in slot cycle %0d: expected %08h, got %08h", e.number,
                             e.row, bypass_note, out_bins, cyc - int'(e.slot_abs), want, corr_data));
            if (e.latency_check) begin
              latency = (cyc - int'(e.slot_abs)) - (2 + 2 * (out_bins / 2));
              if (latency > max_latency) max_latency = latency;
              if (latency > LATENCY_LIMIT)
                fail($sformatf("sweep %0d bin %0d: read-to-port latency %0d", e.number, out_bins, latency));
            end
          end
          out_bins++;
        end else begin
          check_trailer(e);
          void'(expect_q.pop_front());
          out_bins = 0;
        end
      end
      if (corr_ready !== 1'b1 && c <= 1534) stall_count[k % 16]++;
    end
    prev_stall = (corr_valid === 1'b1) && (corr_ready !== 1'b1);
    prev_data = corr_data;
    prev_last = corr_last;
  endfunction

  // memory test, edges counted from edge 0
  localparam int MBIST_CYCLES = 10255;
  localparam int MBIST_LIMIT = 30000;
  localparam int MBIST_START_WINDOW = 4;

  localparam int MBIST_IDLE = 0;
  localparam int MBIST_RUNNING = 1;
  localparam int MBIST_PENDING = 2;
  localparam int MBIST_DONE = 3;
  localparam int MBIST_CLEARING = 4;

  localparam int PORTS_FREE = 0;
  localparam int PORTS_IGNORED = 1;
  localparam int PORTS_LOW = 2;

  int mbist_state = MBIST_IDLE;
  int ports_mode = PORTS_FREE;
  int mbist_edge0 = -1;
  int mbist_release = -1;
  int mbist_active_last = -1;
  int mbist_low_edge = -1;
  int mbist_done_edge = -1;
  int mbist_clear_edge = -1;
  logic [6:0] mbist_flags = '0;
  logic [31:0] mbist_data = '0;
  int mbist_tests = 0;
  int max_mbist_cycles = -1;
  int ignored_starts = 0;
  bit faults_injected = 1'b0;

  function automatic int max_of(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic void mbist_lose_transfers();
    expect_q.delete();
    drop_q.delete();
    out_bins = 0;
    hold_active = 1'b0;
    flush_schedules();
  endfunction

  function automatic void mbist_enter_done(input int edge_number, input bit measured);
    mbist_state = MBIST_DONE;
    mbist_done_edge = cyc;
    mbist_flags = mbist_fail;
    mbist_tests++;
    if ($isunknown(mbist_fail)) fail($sformatf("mbist_fail %b unknown with mbist_done", mbist_fail));
    else if (!faults_injected && mbist_fail !== 7'd0) fail($sformatf("mbist_fail %b with fault-free memories", mbist_fail));
    if (measured && edge_number > max_mbist_cycles) max_mbist_cycles = edge_number;
    $display("memory test: mbist_done at edge %0d (cycle %0d), mbist_fail %b", edge_number, cyc, mbist_fail);
  endfunction

  // the function leaves the test's reset, and check_ports checks its release
  function automatic void mbist_release_function();
    mbist_state = MBIST_IDLE;
    ports_mode = PORTS_FREE;
    mbist_clear_edge = cyc;
    out_of_reset = 1'b0;
    release_edges = 0;
    slot_base = -1;
  endfunction

  function automatic void check_mbist();
    int n;
    int clear_at;
    bit active;
    if (rst_core_n !== 1'b1) begin
      if (mbist_done !== 1'b0 || mbist_fail !== 7'd0)
        fail($sformatf("mbist_done %b and mbist_fail %b not cleared in reset", mbist_done, mbist_fail));
      if (mbist_state == MBIST_RUNNING || mbist_state == MBIST_DONE)
        $display("memory test aborted by a reset sampled at its edge %0d", cyc - mbist_edge0);
      else if (mbist_state == MBIST_PENDING && mbist_release >= 0)
        $display("memory test aborted by a reset %0d edges after the previous reset", cyc - mbist_release);
      mbist_state = (mbist_start === 1'b1) ? MBIST_PENDING : MBIST_IDLE;
      mbist_release = -1;
      mbist_active_last = -1;
      mbist_low_edge = -1;
      ports_mode = PORTS_FREE;
      return;
    end
    active = {spec_ready, cal_ready, corr_valid, corr_last, slot_sync} !== 5'd0;
    case (mbist_state)
      MBIST_IDLE: begin
        ports_mode = PORTS_FREE;
        if (powered && (mbist_done !== 1'b0 || mbist_fail !== 7'd0))
          fail($sformatf("mbist_done %b, mbist_fail %b with no memory test", mbist_done, mbist_fail));
        if (mbist_start === 1'b1) begin
          if (test_mode !== 1'b0) begin
            ignored_starts++;
          end else if (!out_of_reset) begin
            fail("bench: mbist_start raised while the function leaves reset");
          end else begin
            mbist_state = MBIST_RUNNING;
            mbist_edge0 = cyc;
            mbist_low_edge = -1;
            ports_mode = PORTS_IGNORED;
            mbist_lose_transfers();
            $display("memory test: edge 0 at cycle %0d, slot cycle %0d", cyc, cycle_in_slot(cyc));
          end
        end
      end
      MBIST_RUNNING: begin
        n = cyc - mbist_edge0;
        if (mbist_start !== 1'b1 && mbist_low_edge < 0) mbist_low_edge = cyc;
        ports_mode = (n >= 2) ? PORTS_LOW : PORTS_IGNORED;
        if (n == 2) mbist_data = corr_data;
        if (mbist_done === 1'b1) begin
          if (n != MBIST_CYCLES) fail($sformatf("mbist_done first high at edge %0d, expected at edge %0d", n, MBIST_CYCLES));
          mbist_enter_done(n, 1'b1);
        end else if (mbist_done !== 1'b0) begin
          fail($sformatf("mbist_done unknown at edge %0d", n));
        end else if (n == MBIST_CYCLES) begin
          fail($sformatf("mbist_done low at edge %0d", n));
        end else if (n > MBIST_LIMIT) begin
          fail($sformatf("no mbist_done by edge %0d", n));
          mbist_release_function();
        end
      end
      MBIST_PENDING: begin
        if (mbist_release < 0) mbist_release = cyc;
        ports_mode = PORTS_IGNORED;
        if (active) mbist_active_last = cyc;
        if (mbist_done === 1'b1) begin
          mbist_edge0 = cyc - MBIST_CYCLES;
          $display("memory test after a reset with mbist_start held high: edge 0 at cycle %0d, %0d edges after rst_core_n was first sampled high",
                   mbist_edge0, mbist_edge0 - mbist_release);
          if (mbist_edge0 < mbist_release || mbist_edge0 > mbist_release + MBIST_START_WINDOW)
            fail($sformatf("edge 0 of a test held through reset at %0d edges after the reset, expected 0 to %0d",
                           mbist_edge0 - mbist_release, MBIST_START_WINDOW));
          if (mbist_active_last >= mbist_edge0 + 2)
            fail($sformatf("stream output high at edge %0d of a test held through reset", mbist_active_last - mbist_edge0));
          mbist_data = corr_data;
          mbist_enter_done(MBIST_CYCLES, 1'b0);
        end else if (cyc > mbist_release + MBIST_START_WINDOW + MBIST_LIMIT) begin
          fail("no mbist_done after a reset with mbist_start held high");
          mbist_release_function();
        end
      end
      MBIST_DONE: begin
        n = cyc - mbist_edge0;
        ports_mode = PORTS_LOW;
        if (mbist_start !== 1'b1 && mbist_low_edge < 0) mbist_low_edge = cyc;
        clear_at = (mbist_low_edge >= 0) ? max_of(mbist_low_edge, mbist_done_edge - 1) + 2 : NEVER;
        if (cyc < clear_at) begin
          if (mbist_done !== 1'b1 || mbist_fail !== mbist_flags)
            fail($sformatf("mbist_done %b, mbist_fail %b at edge %0d, to hold 1 and %b %s", mbist_done, mbist_fail, n,
                           mbist_flags, (clear_at == NEVER) ? "while mbist_start is high" :
                           $sformatf("until edge %0d", clear_at - mbist_edge0 - 1)));
        end else if (mbist_done === 1'b0 && mbist_fail === 7'd0) begin
          $display("memory test: mbist_done high at edges %0d to %0d, mbist_start first sampled low at edge %0d",
                   mbist_done_edge - mbist_edge0, n - 1, mbist_low_edge - mbist_edge0);
          mbist_release_function();
        end else begin
          fail($sformatf("mbist_done %b, mbist_fail %b at edge %0d, expected low from this edge (mbist_start low at edge %0d)",
                         mbist_done, mbist_fail, n, mbist_low_edge - mbist_edge0));
          mbist_state = MBIST_CLEARING;
        end
      end
      MBIST_CLEARING: begin
        n = cyc - mbist_edge0;
        ports_mode = PORTS_IGNORED;
        if (mbist_done === 1'b0 && mbist_fail === 7'd0) begin
          $display("memory test: mbist_done and mbist_fail clear at edge %0d", n);
          mbist_release_function();
        end else if (n > mbist_done_edge - mbist_edge0 + MBIST_LIMIT) begin
          fail("mbist_done never clears");
          mbist_release_function();
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void check_ports();
    if (rst_core_n !== 1'b1) begin
      reset_edges++;
      if (reset_edges >= 2 || powered) begin
        if (spec_ready !== 1'b0 || cal_ready !== 1'b0 || corr_valid !== 1'b0 || slot_sync !== 1'b0)
          fail($sformatf("outputs not cleared in reset (ready %b %b, corr_valid %b, slot_sync %b)", spec_ready,
                         cal_ready, corr_valid, slot_sync));
      end
      out_of_reset = 1'b0;
      slot_base = -1;
      release_edges = 0;
      return;
    end
    reset_edges = 0;
    if (ports_mode != PORTS_FREE) begin
      if (ports_mode == PORTS_LOW) begin
        if ({spec_ready, cal_ready, corr_valid, corr_last, slot_sync} !== 5'd0)
          fail($sformatf("stream output high at edge %0d of the memory test (ready %b %b, corr_valid %b, corr_last %b, slot_sync %b)",
                         cyc - mbist_edge0, spec_ready, cal_ready, corr_valid, corr_last, slot_sync));
        if (corr_data !== mbist_data)
          fail($sformatf("corr_data changed at edge %0d of the memory test", cyc - mbist_edge0));
      end
      out_of_reset = 1'b0;
      slot_base = -1;
      release_edges = 0;
      return;
    end
    if (!out_of_reset) begin
      release_edges++;
      if (release_edges > 16) begin
        fail("spec_ready not high 16 cycles after reset release");
        $finish;
      end
      if ($isunknown({spec_ready, cal_ready, slot_sync, corr_valid})) fail("unknown port after reset release");
      if (spec_ready !== cal_ready) fail("spec_ready and cal_ready differ after reset");
      if (spec_ready === 1'b1) begin
        out_of_reset = 1'b1;
        powered = 1'b1;
        slot_base = cyc;
        if (mbist_clear_edge >= 0) begin
          $display("memory test: spec_ready high %0d edges after mbist_done cleared", cyc - mbist_clear_edge);
          mbist_clear_edge = -1;
        end
        if (slot_sync !== 1'b1) fail("first cycle with spec_ready high has no slot_sync");
        if (hold_active && spec_valid === 1'b1) begin
          hold_active = 1'b0;
          hold_accept_cycle = cyc;
          hold_accept_sync = slot_sync;
        end
      end else if (slot_sync !== 1'b0 || corr_valid !== 1'b0) begin
        fail("slot_sync or corr_valid before spec_ready after reset");
      end
      return;
    end
    if (spec_ready !== 1'b1 || cal_ready !== 1'b1) fail($sformatf("ready low out of reset (%b %b)", spec_ready, cal_ready));
    if (slot_sync !== ((cyc - slot_base) % SLOT == 0)) fail($sformatf("slot_sync %b off its period", slot_sync));
    if (hold_active && spec_valid === 1'b1 && spec_ready === 1'b1) begin
      hold_active = 1'b0;
      hold_accept_cycle = cyc;
      hold_accept_sync = slot_sync;
    end
  endfunction

  function automatic void track_bypass();
    int k;
    if (rst_core_n !== 1'b1 || ports_mode != PORTS_FREE || !out_of_reset) begin
      bypass_now = 1'b0;
      return;
    end
    if (cycle_in_slot(cyc) == 0) begin
      k = slot_of(cyc);
      bypass_take_slot[k % 16] = k;
      bypass_take[k % 16] = bypass_now;
    end
    if (spec_valid === 1'b1 && spec_ready === 1'b1 && spec_type === TYPE_CONTROL) bypass_now = spec_data[1];
  endfunction

  function automatic void drive();
    int i;
    i = cyc % RING;
    if (spec_busy[i]) begin
      spec_valid <= 1'b1;
      {spec_type, spec_last, spec_data} <= spec_word[i];
      spec_busy[i] = 1'b0;
    end else if (hold_active) begin
      spec_valid <= 1'b1;
      {spec_type, spec_last, spec_data} <= hold_word;
    end else begin
      spec_valid <= 1'b0;
      {spec_type, spec_last} <= 3'(next_random(1));
      spec_data <= next_random(1);
    end
    if (cal_busy[i]) begin
      cal_valid <= 1'b1;
      {cal_last, cal_data} <= cal_word[i];
      cal_busy[i] = 1'b0;
    end else begin
      cal_valid <= 1'b0;
      {cal_last, cal_data} <= 17'(next_random(1));
    end
    case (sink_mode)
      SINK_PLAN: corr_ready <= !ready_low[i];
      SINK_FOLLOW: corr_ready <= (corr_valid === 1'b1);
      SINK_HANDSHAKE: corr_ready <= (corr_valid === 1'b1) && (corr_ready !== 1'b1);
      default: corr_ready <= 1'b1;
    endcase
    ready_low[i] = 1'b0;
  endfunction

  // planning requests of the test sequence, carried out by the clocked process
  localparam int OP_TABLE = 0;
  localparam int OP_PLAN = 1;
  localparam int OP_LOWS = 2;
  localparam int OP_LOW_RANGE = 3;
  localparam int OP_SPECTRUM = 4;

  typedef struct packed {
    logic [3:0] code;
    logic [1:0] kind;
    logic close;
    logic garbage;
    logic [1:0] mode;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] lo;
    logic [31:0] hi;
  } op_t;

  op_t op_q [$];

  function automatic void execute(input op_t o);
    int lo;
    lo = int'(o.lo);
    if (lo <= cyc) lo = cyc + 1;
    case (int'(o.code))
      OP_TABLE: put_table(o.kind, int'(o.a), int'(o.b), o.close, o.garbage, lo, int'(o.hi), int'(o.mode));
      OP_PLAN: plan_slot(int'(o.a));
      OP_LOWS: plan_lows(int'(o.a), int'(o.b), int'(o.lo), int'(o.hi));
      OP_LOW_RANGE: plan_low_range(lo, int'(o.hi));
      OP_SPECTRUM: begin
        place(1'b1, int'(o.b), lo, int'(o.hi), SPREAD);
        if (o.garbage) send_garbage_bins();
        else send_bins(int'(o.a), 0, 1'b1);
      end
      default: fail("bench: unknown request");
    endcase
  endfunction

  always @(posedge clk_core) begin
    check_mbist();
    check_ports();
    track_bypass();
    check_output();
    if (cyc >= watchdog) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", watchdog));
      $finish;
    end
    cyc = cyc + 1;
    drive();
    while (op_q.size() > 0) execute(op_q.pop_front());
    -> cycle_done;
  end

  // sequencing
  task automatic request(input op_t o);
    op_q.push_back(o);
    @(cycle_done);
  endtask

  task automatic table_packet(input logic [1:0] kind, input int first, input int count, input bit close,
                              input bit garbage, input int lo, input int hi, input int mode);
    op_t o;
    o = '0;
    o.code = 4'(OP_TABLE);
    o.kind = kind;
    o.a = 32'(first);
    o.b = 32'(count);
    o.close = close;
    o.garbage = garbage;
    o.lo = 32'(lo);
    o.hi = 32'(hi);
    o.mode = 2'(mode);
    request(o);
  endtask

  task automatic plan(input int r);
    op_t o;
    o = '0;
    o.code = 4'(OP_PLAN);
    o.a = 32'(r);
    request(o);
  endtask

  task automatic lows(input int k, input int count, input int lo, input int hi);
    op_t o;
    o = '0;
    o.code = 4'(OP_LOWS);
    o.a = 32'(k);
    o.b = 32'(count);
    o.lo = 32'(lo);
    o.hi = 32'(hi);
    request(o);
  endtask

  task automatic low_range(input int from, input int to);
    op_t o;
    o = '0;
    o.code = 4'(OP_LOW_RANGE);
    o.lo = 32'(from);
    o.hi = 32'(to);
    request(o);
  endtask

  task automatic bin_packet(input int row, input int count, input bit garbage, input int lo, input int hi);
    op_t o;
    o = '0;
    o.code = 4'(OP_SPECTRUM);
    o.a = 32'(row);
    o.b = 32'(count);
    o.garbage = garbage;
    o.lo = 32'(lo);
    o.hi = 32'(hi);
    request(o);
  endtask

  task automatic wait_cycle(input int at);
    while (cyc < at) @(cycle_done);
  endtask

  task automatic wait_plan_point(input int k);
    wait_cycle(slot_start(k) - SLOT + 4);
    if (cyc + 2 > slot_start(k)) fail($sformatf("bench: slot %0d planned too late", k));
  endtask

  task automatic wait_done(input int limit);
    int deadline;
    deadline = cyc + limit;
    while (expect_q.size() != 0) begin
      @(cycle_done);
      if (cyc > deadline) begin
        fail($sformatf("no trailer for sweep %0d (row %0d) after %0d of its bins", expect_q[0].number,
                       expect_q[0].row, out_bins));
        expect_q.delete();
        out_bins = 0;
      end
    end
  endtask

  task automatic wait_ready();
    while (!out_of_reset) @(cycle_done);
  endtask

  task automatic power_on();
    repeat (6) @(cycle_done);
    rst_core_n <= 1'b1;
    wait_ready();
  endtask

  // minimum reset, with an optional word held on the spectrum stream from the reset on
  task automatic pulse_reset(input bit hold, input logic [1:0] kind, input logic last, input logic [31:0] data);
    flush_schedules();
    expect_q.delete();
    drop_q.delete();
    out_bins = 0;
    hold_accept_cycle = -1;
    if (hold) begin
      hold_active = 1'b1;
      hold_word = {kind, last, data};
    end
    rst_core_n <= 1'b0;
    repeat (2) @(cycle_done);
    rst_core_n <= 1'b1;
    wait_ready();
    if (hold) begin
      if (hold_active || hold_accept_cycle != slot_base) begin
        fail("word held through reset not taken in the first ready cycle");
        hold_active = 1'b0;
      end else if (!hold_accept_sync) begin
        fail("word held through reset taken without slot_sync");
      end else begin
        $display("reset: type %0d word taken in cycle 0 of the first slot", kind);
      end
    end
  endtask

  task automatic load_tables(input int from, input int mode);
    table_packet(TYPE_REFERENCE, 0, 128, 1'b1, 1'b0, from, from + 500, mode);
    table_packet(TYPE_TWIDDLE, 0, 128, 1'b1, 1'b0, placed_last + 1, placed_last + 501, mode);
  endtask

  // the run starts at the first slot start after cycle `after`
  function automatic void set_run(input int after, input int row0, input int n);
    run_k0 = slot_of(after) + 1;
    run_row0 = row0;
    run_n = n;
    run_stop_k = NEVER;
  endfunction

  task automatic run_slots(input int from, input int to);
    for (int r = from; r <= to; r++) begin
      wait_plan_point(run_k0 + r);
      plan(r);
    end
  endtask

  // stop in the readout slot of the last sweep, so that nothing follows it
  task automatic stop_after_last();
    int k;
    k = run_k0 + run_n + 1;
    wait_plan_point(k);
    put_control(slot_start(k) + 1100, 1'b0);
    run_stop_k = k + 1;
  endtask

  task automatic report_run(input bit figures);
    if (figures) begin
      $display("FIGURE slot_cycles %0d", max_slot_cycles);
      $display("FIGURE latency_cycles %0d", max_latency);
      $display("FIGURE delta_cycles %0d", max_ready);
      $display("FIGURE sweeps %0d", sweeps_checked);
    end
    $display("FIGURE cycles %0d", cyc);
    $display("%0d sweeps checked (%0d bypassed), slot cycles %0d, latency %0d, ready cycle %0d", sweeps_checked,
             bypassed_sweeps, max_slot_cycles, max_latency, max_ready);
  endtask

  // tests
  task automatic test_workload();
    traffic = 1;
    watchdog = (case_sweeps + 6) * SLOT;
    power_on();
    load_tables(cyc + 2, FULL);
    put_control(placed_last + 2, 1'b1);
    set_run(placed_last, 0, case_sweeps);
    run_slots(0, run_n + 1);
    wait_done(2 * SLOT);
    if (max_latency > LATENCY_LIMIT) fail("latency over the limit");
    if (max_slot_cycles > SLOT_LIMIT) fail("slot time over the limit");
    if (max_ready > READY_LIMIT) fail("delta ready too late");
    if (sweeps_checked != case_sweeps) fail($sformatf("%0d of %0d sweeps checked", sweeps_checked, case_sweeps));
    report_run(1'b1);
  endtask

  task automatic test_case(input bit faults, input bit report);
    int checked_before;
    checked_before = sweeps_checked;
    use_faults = faults;
    traffic = faults ? 2 : 0;
    if (faults) begin
      for (int row = 1; row < case_sweeps; row += 6) begin
        if (sweep_mem[row][31:0] != 32'd0) fail($sformatf("errors row %0d was expected to be a good sweep", row));
        spectrum_extra[row] = (row == 1) ? 1 : 2;
        expected_mem[row * 1025 + 1024][3] = 1'b1;
      end
    end
    watchdog = cyc + (2 * case_sweeps + 10) * SLOT;
    load_tables(cyc + 2, SPREAD);

    // the first pass of the error rows bypassed, with its window errors and the stale bins of its spectrum
    // errors, and the bypass cleared in the take of sweep 10
    if (faults) host_bypass = 1'b1;
    put_control(placed_last + 2, 1'b1);
    set_run(placed_last, 0, faults ? 2 * case_sweeps + 3 : case_sweeps);
    if (faults) begin
      host_word(12, 0, 1'b1, 1'b0);
      for (int s = 0; s < run_n; s++) sweep_bypass[s] = (s <= 10) ? 1 : 0;
    end

    // shapes that leave a packet open go on rows 3, 6 and 9, whose next window is good
    if (faults) begin
      if (case_sweeps != 10) fail("errors: the second pass expects the ten rows of the case");
      window_override[12] = 7;
      window_override[13] = 11;
      window_override[15] = 8;
      window_override[16] = 10;
      window_override[18] = 9;
      window_override[19] = 12;

      // two more slots take row 2 with a window of 256 samples
      window_override[22] = 13;
    end
    run_slots(0, run_n + 1);
    wait_done(2 * SLOT);
    if (sweeps_checked - checked_before < run_n)
      fail($sformatf("%0d of %0d sweeps of %s checked", sweeps_checked - checked_before, run_n, case_name));
    if (report) report_run(1'b0);
  endtask

  // the corner vectors, then after a reset the tone vectors
  task automatic test_corners_tone();
    power_on();
    no_peak_reset();
    test_case(1'b0, 1'b0);
    pulse_reset(1'b0, TYPE_BIN, 1'b0, 32'd0);
    load_case("tone");
    check_model_bins();
    tone_shifts();
    check_shift = 1'b1;
    for (int i = 0; i < SWEEPS; i++) window_override[i] = -1;
    test_case(1'b0, 1'b0);
    report_run(1'b0);
  endtask

  // a reset right after a correlation without a peak, then a first sweep whose window is missing
  task automatic no_peak_reset();
    if (expected_mem[1 * 1025 + 1024][1] !== 1'b1 || expected_mem[1024][31:19] !== 13'd0 || expected_mem[1024][2])
      fail("corners: rows 0 and 1 were expected to have no peak, and row 0 a delta of 0");
    load_tables(cyc + 2, FULL);
    put_control(placed_last + 2, 1'b1);
    set_run(placed_last, 0, 2);
    run_slots(0, 2);
    wait_done(2 * SLOT);
    wait_cycle(slot_start(run_k0 + 2) + 1300);
    pulse_reset(1'b0, TYPE_BIN, 1'b0, 32'd0);
    expected_mem[1024][2:1] = 2'b10;
    window_override[0] = 1;
  endtask

  task automatic test_stalls();
    watchdog = 14 * SLOT;
    sink_mode = SINK_PLAN;
    power_on();
    load_tables(cyc + 2, FULL);
    put_control(placed_last + 2, 1'b1);
    set_run(placed_last, 0, 7);
    for (int s = 0; s < SWEEPS; s++) begin
      sweep_latency_check[s] = 1'b0;
      sweep_slot_check[s] = 1'b0;
    end
    sweep_slot_check[0] = 1'b1;
    sweep_overrun[1] = 2;
    sweep_overrun[3] = 1;
    sweep_bound[3] = 1'b1;
    sweep_overrun[4] = 1;
    sweep_skip[5] = 1'b1;

    // bypass words next to the context takes: in the cycle before, in the take's own cycle (which reaches
    // only the next take), after a take whose readout waits for the previous trailer, and while the bins
    // of a bypassed sweep are still in the pipeline
    host_word(2, SLOT - 1, 1'b1, 1'b1);
    host_word(3, SLOT - 1, 1'b1, 1'b0);
    host_word(4, 1, 1'b1, 1'b1);
    host_word(5, 0, 1'b1, 1'b0);
    host_word(6, 700, 1'b1, 1'b1);
    host_word(7, 100, 1'b1, 1'b0);
    host_word(8, 5, 1'b1, 1'b1);
    sweep_bypass[0] = 0;
    sweep_bypass[1] = 1;
    sweep_bypass[2] = 0;
    sweep_bypass[3] = 1;
    sweep_bypass[4] = 0;
    sweep_bypass[6] = 0;
    for (int r = 0; r <= run_n + 1; r++) begin
      wait_plan_point(run_k0 + r);
      case (r)
        2: lows(run_k0 + 2, 498, 20, 1000);
        3: lows(run_k0 + 3, 505, 20, 1000);
        5: lows(run_k0 + 5, 551, 20, 1000);
        6: low_range(slot_start(run_k0 + 6) + 200, slot_start(run_k0 + 8) + 10);
        default: ;
      endcase
      plan(r);
    end
    wait_done(3 * SLOT);
    if (sweeps_checked != 6) fail($sformatf("%0d of 6 sweeps checked", sweeps_checked));
    report_run(1'b0);
  endtask

  // corr_ready low from a cycle of the readout slot to a cycle of the next slot, in which the ingress
  // rewrites the cut readout's buffer from cycle 0, one bin a cycle
  localparam int REWRITE_SWEEPS = 14;
  localparam int REWRITE_FROM [REWRITE_SWEEPS] = '{600, 601, 300, 999, 458, 777, 1000, 203, 512, 841, 366, 655,
                                                   700, 934};
  localparam int REWRITE_TO [REWRITE_SWEEPS] = '{0, 1, 2, 3, 4, 5, 6, 8, 12, 40, 150, 420, 41, 400};

  task automatic test_rewrite();
    int k;
    watchdog = (REWRITE_SWEEPS + 9) * SLOT;
    traffic = 3;
    sink_mode = SINK_PLAN;
    power_on();
    load_tables(cyc + 2, FULL);
    put_control(placed_last + 2, 1'b1);
    set_run(placed_last, 0, REWRITE_SWEEPS + 2);
    // the sweep after the last stall starts late, so its latency is not measured, but its slot holds fewer
    // than 498 stall cycles and its trailer must still leave inside that slot
    for (int s = 0; s <= REWRITE_SWEEPS; s++) sweep_latency_check[s] = 1'b0;
    for (int s = 0; s < REWRITE_SWEEPS; s++) begin
      sweep_slot_check[s] = 1'b0;
      sweep_overrun[s] = 1;
      sweep_bound[s] = 1'b1;
    end

    // every third cut readout bypassed, set in the last cycle before its take and cleared after its spectrum
    // has been rewritten, so that no word moves the next spectrum's bins
    for (int s = 0; s < run_n; s++) begin
      sweep_bypass[s] = (s % 3 == 1) ? 1 : 0;
      if (s % 3 == 1) begin
        host_word(s + 1, SLOT - 1, 1'b1, 1'b1);
        host_word(s + 2, 1400, 1'b1, 1'b0);
      end
    end
    for (int r = 0; r <= run_n + 1; r++) begin
      wait_plan_point(run_k0 + r);
      k = run_k0 + r;
      if (r >= 2 && r < REWRITE_SWEEPS + 2)
        low_range(slot_start(k) + REWRITE_FROM[r - 2], slot_start(k + 1) + REWRITE_TO[r - 2]);
      plan(r);
    end
    wait_done(3 * SLOT);
    if (sweeps_checked != run_n) fail($sformatf("%0d of %0d sweeps checked", sweeps_checked, run_n));
    report_run(1'b0);
  endtask

  task automatic test_waitsink();
    watchdog = 12 * SLOT;
    sink_mode = SINK_FOLLOW;
    power_on();
    load_tables(cyc + 2, FULL);
    put_control(placed_last + 2, 1'b1);
    set_run(placed_last, 0, 6);
    for (int s = 0; s < SWEEPS; s++) begin
      sweep_latency_check[s] = 1'b0;
      sweep_slot_check[s] = 1'b0;
    end
    sweep_overrun[3] = 1;
    sweep_bound[3] = 1'b1;
    sweep_overrun[4] = 1;
    sweep_bound[4] = 1'b1;

    // the first readout cut by the slow sink bypassed, from a word in the cycle of its own take
    host_word(4, 900, 1'b1, 1'b1);
    host_word(5, 0, 1'b1, 1'b0);
    host_word(6, SLOT - 1, 1'b1, 1'b1);
    for (int s = 0; s < 6; s++) sweep_bypass[s] = (s == 3 || s == 5) ? 1 : 0;
    for (int r = 0; r <= run_n + 1; r++) begin
      wait_plan_point(run_k0 + r);
      plan(r);
      if (r == 5) begin
        wait_cycle(slot_start(run_k0 + 5) - 1);
        sink_mode = SINK_HANDSHAKE;
      end
      if (r == 7) begin
        wait_cycle(slot_start(run_k0 + 7) - 1);
        sink_mode = SINK_FOLLOW;
      end
    end
    wait_done(3 * SLOT);
    if (sweeps_checked != 6) fail($sformatf("%0d of 6 sweeps checked", sweeps_checked));
    report_run(1'b0);
  endtask

  // run attempt that must not start: traffic as if running, and no output
  task automatic observe_no_start(input int after);
    set_run(after, 0, 2);
    run_stop_k = run_k0;
    run_slots(0, 1);
    wait_cycle(slot_start(run_k0 + 2) + 100);
    $display("no start after slot %0d: no output through slot %0d", run_k0 - 1, run_k0 + 2);
  endtask

  task automatic attempt_without_start(input int control_at);
    put_control(control_at, 1'b1);
    observe_no_start(placed_last);
  endtask

  task automatic test_config();
    int k;
    int at;
    watchdog = 48 * SLOT;
    power_on();

    // tables while stopped, among bins that are dropped and with a control word inside the twiddle packet
    bin_packet(0, 300, 1'b1, cyc + 2, cyc + 800);
    table_packet(TYPE_REFERENCE, 0, 128, 1'b1, 1'b0, cyc + 1, cyc + 600, SPREAD);
    table_packet(TYPE_TWIDDLE, 0, 64, 1'b0, 1'b0, placed_last + 1, placed_last + 300, SPREAD);
    put_control(placed_last + 1, 1'b1);
    table_packet(TYPE_TWIDDLE, 64, 64, 1'b1, 1'b0, placed_last + 1, placed_last + 300, SPREAD);
    set_run(placed_last, 0, 5);

    // table packets while running are dropped
    for (int r = 0; r <= run_n + 1; r++) begin
      wait_plan_point(run_k0 + r);
      k = run_k0 + r;
      if (r == 0) bin_packet(0, 1024, 1'b1, slot_start(k), slot_start(k) + ARRIVAL_END);
      if (r == 2 || r == 3) begin
        table_packet(r == 2 ? TYPE_REFERENCE : TYPE_TWIDDLE, 0, 128, 1'b1, 1'b1, slot_start(k) + 1040,
                  slot_start(k) + 1500, SPREAD);
        drop_q.push_back(placed_first);
      end
      if (r >= 1 && r <= 4) put_control_word(slot_start(k) + pick(0, 200, 900), 1'b1, next_random(3) % 2 == 1);
      if (r == run_n + 1) begin
        put_control(slot_start(k) + 1100, 1'b0);
        run_stop_k = k + 1;
      end
      plan(r);
    end
    wait_done(2 * SLOT);

    // a reference packet of 130 words, a twiddle packet closed by a whole reference packet, a run attempt
    k = run_stop_k;
    wait_cycle(slot_start(k) + 2);
    table_packet(TYPE_REFERENCE, 0, 130, 1'b1, 1'b0, slot_start(k) + 10, 0, FULL);
    table_packet(TYPE_TWIDDLE, 0, 51, 1'b0, 1'b0, placed_last + 1, 0, FULL);
    table_packet(TYPE_REFERENCE, 0, 128, 1'b1, 1'b0, placed_last + 1, 0, FULL);
    attempt_without_start(placed_last + 100);

    // a whole twiddle packet with run already requested starts the block
    at = slot_start(run_k0 + 2) + 200;
    table_packet(TYPE_TWIDDLE, 0, 128, 1'b1, 1'b0, at, at + 300, SPREAD);
    set_run(placed_last, 0, 2);
    run_slots(0, run_n + 1);
    stop_after_last();
    wait_done(2 * SLOT);

    // reset inside each table packet, the cut table reloaded whole, a run attempt, then the other table and a run
    for (int which = 0; which < 2; which++) begin
      k = run_stop_k;
      wait_cycle(slot_start(k) + 2);
      at = slot_start(k) + 10;
      table_packet(which == 0 ? TYPE_REFERENCE : TYPE_TWIDDLE, 0, 61, 1'b0, 1'b0, at, 0, FULL);
      wait_cycle(placed_last + 1);
      pulse_reset(1'b1, which == 0 ? TYPE_REFERENCE : TYPE_TWIDDLE, 1'b0,
                  tables_mem[(which == 0 ? 0 : 128) + 61][31:0]);
      table_packet(which == 0 ? TYPE_REFERENCE : TYPE_TWIDDLE, 62, 66, 1'b1, 1'b0, cyc + 1, 0, FULL);
      table_packet(which == 0 ? TYPE_REFERENCE : TYPE_TWIDDLE, 0, 128, 1'b1, 1'b0, placed_last + 1, 0, FULL);
      attempt_without_start(placed_last + 20);
      wait_cycle(slot_start(run_k0 + 2) + 200);
      table_packet(which == 0 ? TYPE_TWIDDLE : TYPE_REFERENCE, 0, 128, 1'b1, 1'b0, cyc + 1, cyc + 400, SPREAD);
      set_run(placed_last, 0, 2);
      run_slots(0, run_n + 1);
      stop_after_last();
      wait_done(2 * SLOT);
    end
    report_run(1'b0);
  endtask

  task automatic test_resets();
    int k;
    watchdog = 40 * SLOT;
    power_on();

    // during a bypassed readout, control word without the bypass taken in the first cycle
    load_tables(cyc + 2, FULL);
    put_control_word(placed_last + 2, 1'b1, 1'b1);
    set_run(placed_last, 0, 2);
    sweep_bypass[0] = 1;
    sweep_bypass[1] = 1;
    run_slots(0, 3);
    wait_cycle(slot_start(run_k0 + 3) + 500);
    pulse_reset(1'b1, TYPE_CONTROL, 1'b1, 32'd1);
    host_bypass = 1'b0;

    // tables after the run request start the block; then reset during a sweep write
    load_tables(cyc + 1, FULL);
    set_run(placed_last, 0, 1);
    sweep_bypass[0] = 0;
    run_slots(0, 2);
    wait_plan_point(run_k0 + 2);
    k = run_k0 + 2;
    bin_packet(1, 1024, 1'b0, slot_start(k), slot_start(k) + ARRIVAL_END);
    wait_done(2 * SLOT);
    wait_cycle(slot_start(k) + 1300);
    pulse_reset(1'b1, TYPE_REFERENCE, 1'b0, tables_mem[0][31:0]);

    // reference word 0 taken in the first cycle; reset during the correlation
    table_packet(TYPE_REFERENCE, 1, 127, 1'b1, 1'b0, cyc + 1, 0, FULL);
    table_packet(TYPE_TWIDDLE, 0, 128, 1'b1, 1'b0, placed_last + 1, 0, FULL);
    put_control(placed_last + 1, 1'b1);
    set_run(placed_last, 0, 1);
    run_slots(0, 0);
    wait_cycle(slot_start(run_k0 + 1) + 600);
    pulse_reset(1'b1, TYPE_REFERENCE, 1'b0, tables_mem[0][31:0]);

    // the reset cleared the run request, so valid tables alone start nothing
    table_packet(TYPE_REFERENCE, 1, 127, 1'b1, 1'b0, cyc + 1, 0, FULL);
    table_packet(TYPE_TWIDDLE, 0, 128, 1'b1, 1'b0, placed_last + 1, 0, FULL);
    observe_no_start(placed_last);

    // reset during a table packet, and a control word with the bypass taken in the first cycle
    table_packet(TYPE_REFERENCE, 0, 60, 1'b0, 1'b0, cyc + 1, 0, FULL);
    wait_cycle(placed_last + 1);
    pulse_reset(1'b1, TYPE_CONTROL, 1'b1, 32'd3);
    host_bypass = 1'b1;

    // tables after the run request, then three bypassed sweeps
    load_tables(cyc + 1, SPREAD);
    set_run(placed_last, 0, 3);
    for (int s = 0; s < 3; s++) sweep_bypass[s] = 1;
    run_slots(0, run_n + 1);
    wait_done(2 * SLOT);
    if (sweeps_checked != 5) fail($sformatf("%0d of 5 sweeps checked", sweeps_checked));
    report_run(1'b0);
  endtask

  task automatic test_stop();
    int k;
    watchdog = 16 * SLOT;
    power_on();
    load_tables(cyc + 2, FULL);
    put_control(placed_last + 2, 1'b1);
    set_run(placed_last, 0, 4);
    host_word(2, 800, 1'b1, 1'b1);
    sweep_bypass[0] = 0;
    sweep_bypass[1] = 1;

    // run cleared in cycle 520, a reference packet from 521 is still dropped; the bypass is kept by the
    // stopping words, one of them in the cycle in which the block stops
    for (int r = 0; r <= 4; r++) begin
      wait_plan_point(run_k0 + r);
      k = run_k0 + r;
      if (r == 3) begin
        put_spec(slot_start(k) + 520, TYPE_CONTROL, 1'b1, 32'd2);
        table_packet(TYPE_REFERENCE, 0, 128, 1'b1, 1'b1, slot_start(k) + 521, 0, FULL);
        drop_q.push_back(slot_start(k) + 521);
        put_control_at(slot_start(k + 1), 1'b0, 1'b1);
        run_stop_k = k + 1;
      end
      if (r < 4) plan(r);
    end

    // stopped: invalidate the twiddle table, request run while it is invalid, and reload it, which starts
    // the block with no control word after it; run the later rows with the old reference
    k = run_stop_k;
    wait_cycle(slot_start(k) + 2);
    table_packet(TYPE_TWIDDLE, 0, 64, 1'b1, 1'b0, slot_start(k) + 20, 0, FULL);
    put_control(placed_last + 2, 1'b1);
    table_packet(TYPE_TWIDDLE, 0, 128, 1'b1, 1'b0, placed_last + 1, slot_start(k) + 1000, SPREAD);
    set_run(placed_last, 4, 3);
    host_word(2, SLOT - 1, 1'b1, 1'b0);
    sweep_bypass[0] = 1;
    sweep_bypass[1] = 0;
    sweep_bypass[2] = 0;
    run_slots(0, run_n + 1);
    wait_done(2 * SLOT);
    if (sweeps_checked != 5) fail($sformatf("%0d of 5 sweeps checked", sweeps_checked));
    report_run(1'b0);
  endtask

  // memory test sequences
  task automatic mbist_begin();
    int deadline;
    deadline = cyc + 64;
    while (!out_of_reset || mbist_state != MBIST_IDLE) begin
      @(cycle_done);
      if (cyc > deadline) begin
        fail("bench: the block is not ready for a memory test");
        return;
      end
    end
    mbist_start <= 1'b1;
    @(cycle_done);
    if (mbist_state != MBIST_RUNNING) fail("memory test did not begin");
  endtask

  task automatic mbist_wait_done();
    int deadline;
    deadline = cyc + MBIST_LIMIT + 100;
    while (mbist_state == MBIST_RUNNING || mbist_state == MBIST_PENDING) begin
      @(cycle_done);
      if (cyc > deadline) begin
        fail("bench: no end of the memory test");
        return;
      end
    end
  endtask

  // mbist_start held for `hold` edges past mbist_done, then the function's return
  task automatic mbist_finish(input int hold);
    int deadline;
    mbist_wait_done();
    repeat (hold) @(cycle_done);
    mbist_start <= 1'b0;
    deadline = cyc + 100;
    while (mbist_state != MBIST_IDLE || !out_of_reset) begin
      @(cycle_done);
      if (cyc > deadline) begin
        fail("bench: the function did not come back after the memory test");
        return;
      end
    end
  endtask

  // minimum reset, first sampled at the given edge of the test
  task automatic mbist_reset_at(input int test_edge, input bit keep_start);
    wait_cycle(mbist_edge0 + test_edge);
    if (!keep_start) mbist_start <= 1'b0;
    rst_core_n <= 1'b0;
    repeat (2) @(cycle_done);
    rst_core_n <= 1'b1;
  endtask

  localparam int MBIST_RESET_EDGES [26] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 100, 5127, 10246, 10247, 10248, 10249,
                                            10250, 10251, 10252, 10253, 10254, 10255, 10256, 10300};

  task automatic test_mbist();
    int at;
    watchdog = 250 * SLOT;
    power_on();
    load_tables(cyc + 2, FULL);
    put_control_word(placed_last + 2, 1'b1, 1'b1);
    set_run(placed_last, 0, 4);
    sweep_bypass[0] = 1;
    run_slots(0, 3);

    // start ignored in test mode, during the first readout
    wait_cycle(slot_start(run_k0 + 2) + 100);
    test_mode <= 1'b1;
    wait_cycle(cyc + 2);
    mbist_start <= 1'b1;
    wait_cycle(cyc + 300);
    mbist_start <= 1'b0;
    wait_cycle(cyc + 2);
    test_mode <= 1'b0;
    $display("mbist_start high at %0d edges with test_mode 1: ignored", ignored_starts);
    if (ignored_starts != 300) fail($sformatf("bench: %0d edges of an ignored start, planned 300", ignored_starts));

    // test in the second readout, which is bypassed, start held past done; the host then drops the bypass
    wait_cycle(slot_start(run_k0 + 3) + 600);
    mbist_begin();
    mbist_finish(40);
    if (sweeps_checked != 1) fail($sformatf("%0d of 1 sweep checked before the memory test", sweeps_checked));
    host_bypass = 1'b0;

    // run request clear: valid tables start nothing
    load_tables(cyc + 2, FULL);
    observe_no_start(placed_last);

    // start falling at edge 5000, then the reference table invalid
    mbist_begin();
    wait_cycle(mbist_edge0 + 5000);
    mbist_start <= 1'b0;
    mbist_finish(0);
    put_control(cyc + 2, 1'b1);
    table_packet(TYPE_TWIDDLE, 0, 128, 1'b1, 1'b0, placed_last + 1, 0, FULL);
    observe_no_start(placed_last);

    // start falling at edge 10254, then the twiddle table invalid
    mbist_begin();
    wait_cycle(mbist_edge0 + 10254);
    mbist_start <= 1'b0;
    mbist_finish(0);
    table_packet(TYPE_REFERENCE, 0, 128, 1'b1, 1'b0, cyc + 2, 0, FULL);
    put_control(placed_last + 2, 1'b1);
    observe_no_start(placed_last);

    // twiddle table starts the block
    at = slot_start(run_k0 + 2) + 200;
    table_packet(TYPE_TWIDDLE, 0, 128, 1'b1, 1'b0, at, at + 300, SPREAD);
    set_run(placed_last, 0, 2);
    sweep_bypass[0] = 0;
    sweep_bypass[1] = 0;
    run_slots(0, run_n + 1);
    stop_after_last();
    wait_done(2 * SLOT);
    if (sweeps_checked != 3) fail($sformatf("%0d of 3 sweeps checked after the memory tests", sweeps_checked));

    // aborts, start falling with the reset
    for (int i = 0; i < 26; i++) begin
      mbist_begin();
      mbist_reset_at(MBIST_RESET_EDGES[i], 1'b0);
      wait_ready();
    end

    // start held through a reset in the march and in the done hold
    mbist_begin();
    mbist_reset_at(3000, 1'b1);
    mbist_finish(20);
    mbist_begin();
    mbist_wait_done();
    repeat (10) @(cycle_done);
    rst_core_n <= 1'b0;
    repeat (2) @(cycle_done);
    rst_core_n <= 1'b1;
    mbist_finish(0);

    // function after the tests, bypassed
    load_tables(cyc + 2, FULL);
    put_control_word(placed_last + 2, 1'b1, 1'b1);
    set_run(placed_last, 0, 2);
    sweep_bypass[0] = 1;
    sweep_bypass[1] = 1;
    run_slots(0, run_n + 1);
    stop_after_last();
    wait_done(2 * SLOT);
    if (sweeps_checked != 5) fail($sformatf("%0d of 5 sweeps checked", sweeps_checked));
    if (mbist_tests != 8) fail($sformatf("%0d of 8 memory tests reached mbist_done", mbist_tests));
    $display("FIGURE mbist_cycles %0d", max_mbist_cycles);
    report_run(1'b0);
  endtask

  // fault schedule of the SRAM models: class and mbist_fail bit of test n
  function automatic int fault_class_of(input int n);
    if (n >= 1 && n <= 35) return (n - 1) / 7;
    if (n >= 36 && n <= 42) return 5;
    if (n == 43 || n == 44) return 6;
    return -1;
  endfunction

  function automatic int fault_macro_of(input int n);
    if (n >= 1 && n <= 35) return (n - 1) % 7;
    if (n >= 36 && n <= 42) return n - 36;
    if (n == 43) return 1;
    if (n == 44) return 5;
    return -1;
  endfunction

  localparam int FAULT_TESTS = 44;
  localparam int DETECTED_CLASSES = 5;

  task automatic test_mbist_faults();
    int kind;
    int macro;
    logic [6:0] want;
    string outcome;
    string class_names [7];
    string macro_names [7];
    class_names = '{"stuck-at-0", "stuck-at-1", "transition", "address decoder", "inversion coupling",
                    "data retention", "deceptive read disturbance"};
    macro_names = '{"sweep buffer 0", "sweep buffer 1", "reference table", "twiddle table", "window store",
                    "work store 0", "work store 1"};
    if (!faults_injected) fail("mbist_faults needs +sram_faults");
    watchdog = (FAULT_TESTS + 2) * (MBIST_CYCLES + 100);
    power_on();
    for (int n = 1; n <= FAULT_TESTS; n++) begin
      kind = fault_class_of(n);
      macro = fault_macro_of(n);
      want = (kind < DETECTED_CLASSES) ? 7'(1 << macro) : 7'd0;
      mbist_begin();
      mbist_wait_done();
      if (mbist_flags !== want) begin
        fail($sformatf("test %0d, %s fault in %s: mbist_fail %b, expected %b", n, class_names[kind], macro_names[macro],
                       mbist_flags, want));
      end else begin
        outcome = (kind < DETECTED_CLASSES) ? "detected" :
                  "not detected, listed non-detection of March C- ('Fault classes')";
        $display("test %0d, %s fault in %s: mbist_fail %b, %s", n, class_names[kind], macro_names[macro], mbist_flags,
                 outcome);
      end

      // reset in the done hold
      if (n == 1) begin
        repeat (5) @(cycle_done);
        mbist_start <= 1'b0;
        rst_core_n <= 1'b0;
        repeat (2) @(cycle_done);
        rst_core_n <= 1'b1;
        wait_ready();
      end else begin
        mbist_finish(0);
      end
    end
    if (mbist_tests != FAULT_TESTS) fail($sformatf("%0d of %0d memory tests reached mbist_done", mbist_tests, FAULT_TESTS));
    report_run(1'b0);
  endtask

  task automatic test_mbist_then_function();
    traffic = 1;
    watchdog = 80 * SLOT;
    power_on();
    mbist_begin();
    mbist_finish(0);

    // reset, tables, control word, sustained workload with the bypass toggled at random
    pulse_reset(1'b0, TYPE_BIN, 1'b0, 32'd0);
    load_tables(cyc + 2, FULL);
    put_control(placed_last + 2, 1'b1);
    set_run(placed_last, 0, case_sweeps + 4);
    bypass_toggling = 1'b1;
    host_word(case_sweeps + 3, 650, 1'b1, 1'b1);
    run_slots(0, case_sweeps + 3);

    // test during a readout, with every unit busy and the bypass set
    wait_cycle(slot_start(run_k0 + case_sweeps + 3) + 700);
    mbist_begin();
    mbist_finish(0);
    if (sweeps_checked != case_sweeps + 1)
      fail($sformatf("%0d of %0d sweeps checked before the memory test", sweeps_checked, case_sweeps + 1));
    if (bypassed_sweeps < 3 || corrected_sweeps < 3)
      fail($sformatf("bench: the toggling bypassed %0d and corrected %0d sweeps, planned at least 3 of each",
                     bypassed_sweeps, corrected_sweeps));
    bypass_toggling = 1'b0;
    host_bypass = 1'b0;

    // reset, reload, operation again
    pulse_reset(1'b0, TYPE_BIN, 1'b0, 32'd0);
    load_tables(cyc + 2, FULL);
    put_control(placed_last + 2, 1'b1);
    set_run(placed_last, 0, 4);
    for (int s = 0; s < 4; s++) sweep_bypass[s] = 0;
    run_slots(0, run_n + 1);
    wait_done(2 * SLOT);
    if (sweeps_checked != case_sweeps + 5)
      fail($sformatf("%0d of %0d sweeps checked", sweeps_checked, case_sweeps + 5));
    if (max_latency > LATENCY_LIMIT) fail("latency over the limit");
    if (max_slot_cycles > SLOT_LIMIT) fail("slot time over the limit");

    // unstalled, the interface's read schedule gives these figures at 16 rotations
    if (config_mem[1][31:0] == 32'd16 && (max_latency != 12 || max_slot_cycles != 1038))
      fail($sformatf("latency %0d and slot cycles %0d, the unstalled schedule gives 12 and 1038", max_latency,
                     max_slot_cycles));
    report_run(1'b1);
  endtask

  initial begin
    rng[0] = 32'h1234_5678;
    rng[1] = 32'h9abc_def1;
    rng[2] = 32'h0f1e_2d3c;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("period_ns=%f", period_ns));
    faults_injected = $test$plusargs("sram_faults");
    rng[3] = 32'h5a5a_c3c3;
    for (int i = 0; i < 16; i++) bypass_take_slot[i] = -1;
    for (int i = 0; i < 4; i++) begin
      rng[i] = rng[i] ^ (32'(seed) * 32'h9e37_79b9);
      if (rng[i] == 0) rng[i] = 1;
      repeat (4) void'(next_random(i));
    end
    for (int i = 0; i < 16; i++) stall_count[i] = 0;
    for (int i = 0; i < SWEEPS; i++) true_delta[i] = 0;
    for (int i = 0; i < SWEEPS; i++) spectrum_extra[i] = 0;
    for (int i = 0; i < SWEEPS; i++) window_override[i] = -1;
    flush_schedules();
    default_sweep_options();
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    if (test_name == "corners_tone") load_case("corners");
    else if (test_name == "errors") load_case("errors");
    else load_case("workload");
    check_model_bins();
    @(cycle_done);
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "rewrite": test_rewrite();
      "waitsink": test_waitsink();
      "config": test_config();
      "resets": test_resets();
      "corners_tone": test_corners_tone();
      "errors": begin
        power_on();
        test_case(1'b1, 1'b1);
      end
      "stop": test_stop();
      "mbist": test_mbist();
      "mbist_faults": test_mbist_faults();
      "mbist_then_function": test_mbist_then_function();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (20) @(cycle_done);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
