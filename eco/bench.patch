--- a/tb/sjs_tb.sv
+++ b/tb/sjs_tb.sv
@@ -112,14 +112,15 @@
   logic [32:0] sweep_mem [0:SWEEPS-1];
   logic [32:0] expected_mem [0:SWEEPS*1025-1];
   logic [32:0] delta_mem [0:SWEEPS-1];
+  logic [32:0] bypass_mem [0:SWEEPS*1024-1];
   int case_sweeps = 0;
   int true_delta [SWEEPS];
   int spectrum_extra [SWEEPS];
   int window_override [SWEEPS];
   bit check_shift = 1'b0;
 
-  // random streams: 0 test plan, 1 idle data, 2 sink
-  int unsigned rng [3];
+  // random streams: 0 test plan, 1 idle data, 2 sink, 3 bypass toggling
+  int unsigned rng [4];
 
   function automatic int unsigned next_random(input int which);
     int unsigned x;
@@ -187,6 +188,7 @@
     logic latency_check;
     logic slot_check;
     logic bound_check;
+    logic [1:0] bypass_plan;
     logic [31:0] slot_abs;
   } expect_t;
 
@@ -198,6 +200,27 @@
   logic [31:0] prev_data = '0;
   logic prev_last = 1'b0;
 
+  // correction bypass: the bench's own register, written by the control words that move at the port and
+  // cleared by a reset or a memory test, and the value that each slot start's context takes from it
+  bit bypass_now = 1'b0;
+  int bypass_take_slot [16];
+  bit bypass_take [16];
+  bit sweep_bypassed = 1'b0;
+  bit host_bypass = 1'b0;
+  bit bypass_toggling = 1'b0;
+  int bypassed_sweeps = 0;
+  int corrected_sweeps = 0;
+
+  // control words sent in running slots, planned with the slot
+  typedef struct packed {
+    logic [31:0] r;
+    logic [31:0] at;
+    logic run;
+    logic bypass;
+  } host_word_t;
+
+  host_word_t host_q [$];
+
   // figures
   int max_slot_cycles = 0;
   int max_latency = 0;
@@ -210,6 +233,7 @@
   bit sweep_bound [SWEEPS];
   bit sweep_slot_check [SWEEPS];
   bit sweep_latency_check [SWEEPS];
+  int sweep_bypass [SWEEPS];
 
   // current run
   int run_k0 = 0;
@@ -244,14 +268,30 @@
       sweep_bound[s] = 1'b0;
       sweep_slot_check[s] = 1'b1;
       sweep_latency_check[s] = 1'b1;
+      sweep_bypass[s] = -1;
+    end
+  endfunction
+
+  // the vectors stand beside the bench's own folder, so that a patched copy of the sources reads its own
+  function automatic string source_root();
+    string file;
+    int slashes;
+    file = `__FILE__;
+    slashes = 0;
+    for (int i = file.len() - 1; i >= 0; i--) begin
+      if (file[i] == "/") begin
+        slashes++;
+        if (slashes == 2) return file.substr(0, i);
+      end
     end
+    return "";
   endfunction
 
   // vector loading
   task automatic load_case(input string name);
     string dir;
     int missing;
-    dir = {"tests/cases/", name, "/"};
+    dir = {source_root(), "tests/cases/", name, "/"};
     case_name = name;
     for (int i = 0; i < 4; i++) config_mem[i] = {1'b1, 32'd0};
     for (int i = 0; i < 256; i++) tables_mem[i] = {1'b1, 32'd0};
@@ -260,6 +300,7 @@
     for (int i = 0; i < SWEEPS; i++) sweep_mem[i] = {1'b1, 32'd0};
     for (int i = 0; i < SWEEPS * 1025; i++) expected_mem[i] = {1'b1, 32'd0};
     for (int i = 0; i < SWEEPS; i++) delta_mem[i] = {1'b1, 32'd0};
+    for (int i = 0; i < SWEEPS * 1024; i++) bypass_mem[i] = {1'b1, 32'd0};
     $readmemh({dir, "config.hex"}, config_mem);
     if (config_mem[0][32] || config_mem[1][32]) begin
       fail({"cannot read ", dir, "config.hex"});
@@ -276,6 +317,7 @@
     $readmemh({dir, "sweep.hex"}, sweep_mem);
     $readmemh({dir, "expected.hex"}, expected_mem);
     $readmemh({dir, "delta.hex"}, delta_mem);
+    $readmemh({dir, "bypass.hex"}, bypass_mem);
     missing = 0;
     for (int i = 0; i < 256; i++) if (tables_mem[i][32] !== 1'b0) missing++;
     for (int i = 0; i < case_sweeps * 128; i++) if (window_mem[i][16] !== 1'b0) missing++;
@@ -283,6 +325,7 @@
     for (int i = 0; i < case_sweeps; i++) if (sweep_mem[i][32] !== 1'b0) missing++;
     for (int i = 0; i < case_sweeps * 1025; i++) if (expected_mem[i][32] !== 1'b0) missing++;
     for (int i = 0; i < case_sweeps; i++) if (delta_mem[i][32] !== 1'b0) missing++;
+    for (int i = 0; i < case_sweeps * 1024; i++) if (bypass_mem[i][32] !== 1'b0) missing++;
     if (missing != 0) begin
       fail($sformatf("%0d vector lines missing in %s", missing, dir));
       $finish;
@@ -375,10 +418,17 @@
                          expected_mem[row * 1025 + b][31:0]));
           return;
         end
+        want = corrected_bin(spectrum_mem[row * 1024 + b][31:0], b, 0, int'(config_mem[1][31:0]));
+        if (want !== bypass_mem[row * 1024 + b][31:0]) begin
+          fail($sformatf("%s row %0d bin %0d: the interface's rotation of %08h at phase 0 gives %08h, bypass.hex %08h",
+                         case_name, row, b, spectrum_mem[row * 1024 + b][31:0], want, bypass_mem[row * 1024 + b][31:0]));
+          return;
+        end
         checked++;
       end
     end
-    $display("case %s: %0d expected bins agree with the interface's rotation of the input bins", case_name, checked);
+    $display("case %s: %0d expected bins, and as many bypassed bins, agree with the interface's rotation of the input bins",
+             case_name, checked);
   endfunction
 
   // true shift of a tone window from the phase of bin 3 against the reference bin 3
@@ -503,14 +553,63 @@
     end
   endfunction
 
-  function automatic void put_control(input int at, input bit run);
+  // the host repeats the bypass that it last asked for in every control word
+  function automatic void put_control_word(input int at, input bit run, input bit bypass);
     int c;
     c = at;
     while (spec_busy[c % RING]) c++;
-    put_spec(c, TYPE_CONTROL, 1'b1, {31'd0, run});
+    put_spec(c, TYPE_CONTROL, 1'b1, {30'd0, bypass, run});
+    host_bypass = bypass;
     placed_last = c;
   endfunction
 
+  function automatic void put_control(input int at, input bit run);
+    put_control_word(at, run, host_bypass);
+  endfunction
+
+  // a control word in exactly this cycle
+  function automatic void put_control_at(input int at, input bit run, input bit bypass);
+    if (at > cyc && spec_busy[at % RING]) fail($sformatf("bench: control word planned for busy cycle %0d", at));
+    else put_control_word(at, run, bypass);
+  endfunction
+
+  function automatic void host_word(input int r, input int at, input bit run, input bit bypass);
+    host_word_t w;
+    w.r = 32'(r);
+    w.at = 32'(at);
+    w.run = run;
+    w.bypass = bypass;
+    host_q.push_back(w);
+  endfunction
+
+  // planned words of running slot r first, so that the slot's streams are placed around them, then random
+  // toggling: up to three words that each invert the bypass, a quarter of them next to a context take
+  function automatic void send_host_words(input int r);
+    host_word_t w;
+    int count;
+    int cycles [$];
+    for (int i = 0; i < host_q.size(); i++) begin
+      w = host_q[i];
+      if (int'(w.r) == r) put_control_at(slot_start(run_k0 + r) + int'(w.at), w.run, w.bypass);
+    end
+    for (int i = host_q.size() - 1; i >= 0; i--) if (int'(host_q[i].r) == r) host_q.delete(i);
+    if (!bypass_toggling) return;
+    count = pick(3, 0, 3);
+    for (int i = 0; i < count; i++) begin
+      case (pick(3, 0, 7))
+        0: cycles.push_back(0);
+        1: cycles.push_back(SLOT - 1);
+        default: cycles.push_back(pick(3, 1, SLOT - 2));
+      endcase
+    end
+    cycles.sort();
+    foreach (cycles[i]) begin
+      put_control_word(slot_start(run_k0 + r) + cycles[i], 1'b1, !host_bypass);
+      $display("slot %0d: control word with bypass %0d planned for slot cycle %0d", run_k0 + r, host_bypass,
+               cycle_in_slot(placed_last));
+    end
+  endfunction
+
   function automatic void plan_lows(input int k, input int count, input int lo, input int hi);
     int base;
     int marked;
@@ -698,6 +797,7 @@
     int s;
     expect_t e;
     k = run_k0 + r;
+    send_host_words(r);
     if (r < run_n) plan_window((run_row0 + r) % case_sweeps, k, r);
     if (r >= 1 && r <= run_n) plan_spectrum((run_row0 + r - 1) % case_sweeps, k, r);
     if (r >= 2 && r <= run_n + 1 && k < run_stop_k) begin
@@ -709,6 +809,7 @@
         e.latency_check = sweep_latency_check[s];
         e.slot_check = sweep_slot_check[s];
         e.bound_check = sweep_bound[s];
+        e.bypass_plan = (sweep_bypass[s] < 0) ? 2'd2 : 2'(sweep_bypass[s]);
         e.slot_abs = 32'(slot_start(k));
         expect_q.push_back(e);
       end
@@ -732,6 +833,7 @@
     int stalls;
     string field_name;
     string shift_note;
+    string bypass_note;
     t = corr_data;
     want = expected_mem[e.row * 1025 + 1024][31:0];
     delta = $signed(t[31:19]);
@@ -786,15 +888,34 @@
         fail($sformatf("sweep %0d: delta %0d, true shift %0d", e.number, delta, true_delta[e.row]));
     end
     sweeps_checked++;
+    if (sweep_bypassed) bypassed_sweeps++;
+    else corrected_sweeps++;
     field_name = overrun ? "bins sent" : "ready";
     shift_note = check_shift ? $sformatf(", true shift %0d", true_delta[e.row]) : "";
-    $display("sweep %0d (%s row %0d): %0d bins, delta %0d, %s %0d, flags %05b, trailer at slot cycle %0d%s",
-             e.number, case_name, e.row, out_bins, delta, field_name, field, t[4:0], slot_cycles - 1, shift_note);
+    bypass_note = sweep_bypassed ? " bypassed" : "";
+    $display("sweep %0d (%s row %0d): %0d bins%s, delta %0d, %s %0d, flags %05b, trailer at slot cycle %0d%s",
+             e.number, case_name, e.row, out_bins, bypass_note, delta, field_name, field, t[4:0], slot_cycles - 1,
+             shift_note);
+  endfunction
+
+  // the bypass of the context taken at the sweep's slot start, which the test's plan must agree with
+  function automatic bit context_bypass(input expect_t e);
+    int k;
+    k = slot_of(int'(e.slot_abs));
+    if (bypass_take_slot[k % 16] != k) begin
+      fail($sformatf("bench: no bypass taken at the start of slot %0d", k));
+      return 1'b0;
+    end
+    if (e.bypass_plan != 2'd2 && e.bypass_plan[0] !== bypass_take[k % 16])
+      fail($sformatf("bench: sweep %0d planned with bypass %0d, the control words gave %0d", e.number, e.bypass_plan[0],
+                     bypass_take[k % 16]));
+    return bypass_take[k % 16];
   endfunction
 
   function automatic void check_output();
     expect_t e;
     logic [31:0] want;
+    string bypass_note;
     int latency;
     int k;
     int c;
@@ -818,14 +939,16 @@
         fail($sformatf("unexpected output word %08h (last %b)", corr_data, corr_last));
       end else if (corr_ready === 1'b1) begin
         e = expect_q[0];
+        if (out_bins == 0) sweep_bypassed = context_bypass(e);
         if (corr_last !== 1'b1) begin
           if (out_bins >= 1024) begin
             fail($sformatf("sweep %0d: more than 1024 bins", e.number));
           end else begin
-            want = expected_mem[e.row * 1025 + out_bins][31:0];
+            want = sweep_bypassed ? bypass_mem[e.row * 1024 + out_bins][31:0] : expected_mem[e.row * 1025 + out_bins][31:0];
+            bypass_note = sweep_bypassed ? ", bypassed" : "";
             if (corr_data !== want)
-              fail($sformatf("sweep %0d (row %0d) bin %0d in slot cycle %0d: expected %08h, got %08h", e.number,
-                             e.row, out_bins, cyc - int'(e.slot_abs), want, corr_data));
+              fail($sformatf("sweep %0d (row %0d%s) bin %0d in slot cycle %0d: expected %08h, got %08h", e.number,
+                             e.row, bypass_note, out_bins, cyc - int'(e.slot_abs), want, corr_data));
             if (e.latency_check) begin
               latency = (cyc - int'(e.slot_abs)) - (2 + 2 * (out_bins / 2));
               if (latency > max_latency) max_latency = latency;
@@ -1084,6 +1207,20 @@
     end
   endfunction
 
+  function automatic void track_bypass();
+    int k;
+    if (rst_core_n !== 1'b1 || ports_mode != PORTS_FREE || !out_of_reset) begin
+      bypass_now = 1'b0;
+      return;
+    end
+    if (cycle_in_slot(cyc) == 0) begin
+      k = slot_of(cyc);
+      bypass_take_slot[k % 16] = k;
+      bypass_take[k % 16] = bypass_now;
+    end
+    if (spec_valid === 1'b1 && spec_ready === 1'b1 && spec_type === TYPE_CONTROL) bypass_now = spec_data[1];
+  endfunction
+
   function automatic void drive();
     int i;
     i = cyc % RING;
@@ -1158,6 +1295,7 @@
   always @(posedge clk_core) begin
     check_mbist();
     check_ports();
+    track_bypass();
     check_output();
     if (cyc >= watchdog) begin
       fail($sformatf("watchdog: run not finished after %0d cycles", watchdog));
@@ -1328,8 +1466,8 @@
       $display("FIGURE sweeps %0d", sweeps_checked);
     end
     $display("FIGURE cycles %0d", cyc);
-    $display("%0d sweeps checked, slot cycles %0d, latency %0d, ready cycle %0d", sweeps_checked, max_slot_cycles,
-             max_latency, max_ready);
+    $display("%0d sweeps checked (%0d bypassed), slot cycles %0d, latency %0d, ready cycle %0d", sweeps_checked,
+             bypassed_sweeps, max_slot_cycles, max_latency, max_ready);
   endtask
 
   // tests
@@ -1363,8 +1501,16 @@
     end
     watchdog = cyc + (2 * case_sweeps + 10) * SLOT;
     load_tables(cyc + 2, SPREAD);
+
+    // the first pass of the error rows bypassed, with its window errors and the stale bins of its spectrum
+    // errors, and the bypass cleared in the take of sweep 10
+    if (faults) host_bypass = 1'b1;
     put_control(placed_last + 2, 1'b1);
     set_run(placed_last, 0, faults ? 2 * case_sweeps + 3 : case_sweeps);
+    if (faults) begin
+      host_word(12, 0, 1'b1, 1'b0);
+      for (int s = 0; s < run_n; s++) sweep_bypass[s] = (s <= 10) ? 1 : 0;
+    end
 
     // shapes that leave a packet open go on rows 3, 6 and 9, whose next window is good
     if (faults) begin
@@ -1433,6 +1579,23 @@
     sweep_bound[3] = 1'b1;
     sweep_overrun[4] = 1;
     sweep_skip[5] = 1'b1;
+
+    // bypass words next to the context takes: in the cycle before, in the take's own cycle (which reaches
+    // only the next take), after a take whose readout waits for the previous trailer, and while the bins
+    // of a bypassed sweep are still in the pipeline
+    host_word(2, SLOT - 1, 1'b1, 1'b1);
+    host_word(3, SLOT - 1, 1'b1, 1'b0);
+    host_word(4, 1, 1'b1, 1'b1);
+    host_word(5, 0, 1'b1, 1'b0);
+    host_word(6, 700, 1'b1, 1'b1);
+    host_word(7, 100, 1'b1, 1'b0);
+    host_word(8, 5, 1'b1, 1'b1);
+    sweep_bypass[0] = 0;
+    sweep_bypass[1] = 1;
+    sweep_bypass[2] = 0;
+    sweep_bypass[3] = 1;
+    sweep_bypass[4] = 0;
+    sweep_bypass[6] = 0;
     for (int r = 0; r <= run_n + 1; r++) begin
       wait_plan_point(run_k0 + r);
       case (r)
@@ -1473,6 +1636,16 @@
       sweep_overrun[s] = 1;
       sweep_bound[s] = 1'b1;
     end
+
+    // every third cut readout bypassed, set in the last cycle before its take and cleared after its spectrum
+    // has been rewritten, so that no word moves the next spectrum's bins
+    for (int s = 0; s < run_n; s++) begin
+      sweep_bypass[s] = (s % 3 == 1) ? 1 : 0;
+      if (s % 3 == 1) begin
+        host_word(s + 1, SLOT - 1, 1'b1, 1'b1);
+        host_word(s + 2, 1400, 1'b1, 1'b0);
+      end
+    end
     for (int r = 0; r <= run_n + 1; r++) begin
       wait_plan_point(run_k0 + r);
       k = run_k0 + r;
@@ -1500,6 +1673,12 @@
     sweep_bound[3] = 1'b1;
     sweep_overrun[4] = 1;
     sweep_bound[4] = 1'b1;
+
+    // the first readout cut by the slow sink bypassed, from a word in the cycle of its own take
+    host_word(4, 900, 1'b1, 1'b1);
+    host_word(5, 0, 1'b1, 1'b0);
+    host_word(6, SLOT - 1, 1'b1, 1'b1);
+    for (int s = 0; s < 6; s++) sweep_bypass[s] = (s == 3 || s == 5) ? 1 : 0;
     for (int r = 0; r <= run_n + 1; r++) begin
       wait_plan_point(run_k0 + r);
       plan(r);
@@ -1555,7 +1734,7 @@
                   slot_start(k) + 1500, SPREAD);
         drop_q.push_back(placed_first);
       end
-      if (r >= 1 && r <= 4) put_control(slot_start(k) + pick(0, 200, 900), 1'b1);
+      if (r >= 1 && r <= 4) put_control_word(slot_start(k) + pick(0, 200, 900), 1'b1, next_random(3) % 2 == 1);
       if (r == run_n + 1) begin
         put_control(slot_start(k) + 1100, 1'b0);
         run_stop_k = k + 1;
@@ -1607,17 +1786,21 @@
     watchdog = 40 * SLOT;
     power_on();
 
-    // during a readout, control word taken in the first cycle
+    // during a bypassed readout, control word without the bypass taken in the first cycle
     load_tables(cyc + 2, FULL);
-    put_control(placed_last + 2, 1'b1);
+    put_control_word(placed_last + 2, 1'b1, 1'b1);
     set_run(placed_last, 0, 2);
+    sweep_bypass[0] = 1;
+    sweep_bypass[1] = 1;
     run_slots(0, 3);
     wait_cycle(slot_start(run_k0 + 3) + 500);
     pulse_reset(1'b1, TYPE_CONTROL, 1'b1, 32'd1);
+    host_bypass = 1'b0;
 
     // tables after the run request start the block; then reset during a sweep write
     load_tables(cyc + 1, FULL);
     set_run(placed_last, 0, 1);
+    sweep_bypass[0] = 0;
     run_slots(0, 2);
     wait_plan_point(run_k0 + 2);
     k = run_k0 + 2;
@@ -1640,14 +1823,16 @@
     table_packet(TYPE_TWIDDLE, 0, 128, 1'b1, 1'b0, placed_last + 1, 0, FULL);
     observe_no_start(placed_last);
 
-    // reset during a table packet
+    // reset during a table packet, and a control word with the bypass taken in the first cycle
     table_packet(TYPE_REFERENCE, 0, 60, 1'b0, 1'b0, cyc + 1, 0, FULL);
     wait_cycle(placed_last + 1);
-    pulse_reset(1'b1, TYPE_CONTROL, 1'b1, 32'd1);
+    pulse_reset(1'b1, TYPE_CONTROL, 1'b1, 32'd3);
+    host_bypass = 1'b1;
 
-    // tables after the run request, then three sweeps
+    // tables after the run request, then three bypassed sweeps
     load_tables(cyc + 1, SPREAD);
     set_run(placed_last, 0, 3);
+    for (int s = 0; s < 3; s++) sweep_bypass[s] = 1;
     run_slots(0, run_n + 1);
     wait_done(2 * SLOT);
     if (sweeps_checked != 5) fail($sformatf("%0d of 5 sweeps checked", sweeps_checked));
@@ -1661,27 +1846,37 @@
     load_tables(cyc + 2, FULL);
     put_control(placed_last + 2, 1'b1);
     set_run(placed_last, 0, 4);
+    host_word(2, 800, 1'b1, 1'b1);
+    sweep_bypass[0] = 0;
+    sweep_bypass[1] = 1;
 
-    // run cleared in cycle 520, a reference packet from 521 is still dropped
+    // run cleared in cycle 520, a reference packet from 521 is still dropped; the bypass is kept by the
+    // stopping words, one of them in the cycle in which the block stops
     for (int r = 0; r <= 4; r++) begin
       wait_plan_point(run_k0 + r);
       k = run_k0 + r;
       if (r == 3) begin
-        put_spec(slot_start(k) + 520, TYPE_CONTROL, 1'b1, 32'd0);
+        put_spec(slot_start(k) + 520, TYPE_CONTROL, 1'b1, 32'd2);
         table_packet(TYPE_REFERENCE, 0, 128, 1'b1, 1'b1, slot_start(k) + 521, 0, FULL);
         drop_q.push_back(slot_start(k) + 521);
+        put_control_at(slot_start(k + 1), 1'b0, 1'b1);
         run_stop_k = k + 1;
       end
       if (r < 4) plan(r);
     end
 
-    // stopped: invalidate and reload the twiddle table, run the later rows with the old reference
+    // stopped: invalidate the twiddle table, request run while it is invalid, and reload it, which starts
+    // the block with no control word after it; run the later rows with the old reference
     k = run_stop_k;
     wait_cycle(slot_start(k) + 2);
     table_packet(TYPE_TWIDDLE, 0, 64, 1'b1, 1'b0, slot_start(k) + 20, 0, FULL);
-    table_packet(TYPE_TWIDDLE, 0, 128, 1'b1, 1'b0, placed_last + 1, slot_start(k) + 1000, SPREAD);
     put_control(placed_last + 2, 1'b1);
+    table_packet(TYPE_TWIDDLE, 0, 128, 1'b1, 1'b0, placed_last + 1, slot_start(k) + 1000, SPREAD);
     set_run(placed_last, 4, 3);
+    host_word(2, SLOT - 1, 1'b1, 1'b0);
+    sweep_bypass[0] = 1;
+    sweep_bypass[1] = 0;
+    sweep_bypass[2] = 0;
     run_slots(0, run_n + 1);
     wait_done(2 * SLOT);
     if (sweeps_checked != 5) fail($sformatf("%0d of 5 sweeps checked", sweeps_checked));
@@ -1749,8 +1944,9 @@
     watchdog = 250 * SLOT;
     power_on();
     load_tables(cyc + 2, FULL);
-    put_control(placed_last + 2, 1'b1);
+    put_control_word(placed_last + 2, 1'b1, 1'b1);
     set_run(placed_last, 0, 4);
+    sweep_bypass[0] = 1;
     run_slots(0, 3);
 
     // start ignored in test mode, during the first readout
@@ -1765,11 +1961,12 @@
     $display("mbist_start high at %0d edges with test_mode 1: ignored", ignored_starts);
     if (ignored_starts != 300) fail($sformatf("bench: %0d edges of an ignored start, planned 300", ignored_starts));
 
-    // test in the second readout, start held past done
+    // test in the second readout, which is bypassed, start held past done; the host then drops the bypass
     wait_cycle(slot_start(run_k0 + 3) + 600);
     mbist_begin();
     mbist_finish(40);
     if (sweeps_checked != 1) fail($sformatf("%0d of 1 sweep checked before the memory test", sweeps_checked));
+    host_bypass = 1'b0;
 
     // run request clear: valid tables start nothing
     load_tables(cyc + 2, FULL);
@@ -1797,6 +1994,8 @@
     at = slot_start(run_k0 + 2) + 200;
     table_packet(TYPE_TWIDDLE, 0, 128, 1'b1, 1'b0, at, at + 300, SPREAD);
     set_run(placed_last, 0, 2);
+    sweep_bypass[0] = 0;
+    sweep_bypass[1] = 0;
     run_slots(0, run_n + 1);
     stop_after_last();
     wait_done(2 * SLOT);
@@ -1821,10 +2020,12 @@
     rst_core_n <= 1'b1;
     mbist_finish(0);
 
-    // function after the tests
+    // function after the tests, bypassed
     load_tables(cyc + 2, FULL);
-    put_control(placed_last + 2, 1'b1);
+    put_control_word(placed_last + 2, 1'b1, 1'b1);
     set_run(placed_last, 0, 2);
+    sweep_bypass[0] = 1;
+    sweep_bypass[1] = 1;
     run_slots(0, run_n + 1);
     stop_after_last();
     wait_done(2 * SLOT);
@@ -1906,25 +2107,33 @@
     mbist_begin();
     mbist_finish(0);
 
-    // reset, tables, control word, sustained workload
+    // reset, tables, control word, sustained workload with the bypass toggled at random
     pulse_reset(1'b0, TYPE_BIN, 1'b0, 32'd0);
     load_tables(cyc + 2, FULL);
     put_control(placed_last + 2, 1'b1);
     set_run(placed_last, 0, case_sweeps + 4);
+    bypass_toggling = 1'b1;
+    host_word(case_sweeps + 3, 650, 1'b1, 1'b1);
     run_slots(0, case_sweeps + 3);
 
-    // test during a readout, with every unit busy
+    // test during a readout, with every unit busy and the bypass set
     wait_cycle(slot_start(run_k0 + case_sweeps + 3) + 700);
     mbist_begin();
     mbist_finish(0);
     if (sweeps_checked != case_sweeps + 1)
       fail($sformatf("%0d of %0d sweeps checked before the memory test", sweeps_checked, case_sweeps + 1));
+    if (bypassed_sweeps < 3 || corrected_sweeps < 3)
+      fail($sformatf("bench: the toggling bypassed %0d and corrected %0d sweeps, planned at least 3 of each",
+                     bypassed_sweeps, corrected_sweeps));
+    bypass_toggling = 1'b0;
+    host_bypass = 1'b0;
 
     // reset, reload, operation again
     pulse_reset(1'b0, TYPE_BIN, 1'b0, 32'd0);
     load_tables(cyc + 2, FULL);
     put_control(placed_last + 2, 1'b1);
     set_run(placed_last, 0, 4);
+    for (int s = 0; s < 4; s++) sweep_bypass[s] = 0;
     run_slots(0, run_n + 1);
     wait_done(2 * SLOT);
     if (sweeps_checked != case_sweeps + 5)
@@ -1948,7 +2157,9 @@
     void'($value$plusargs("error_limit=%d", error_limit));
     void'($value$plusargs("period_ns=%f", period_ns));
     faults_injected = $test$plusargs("sram_faults");
-    for (int i = 0; i < 3; i++) begin
+    rng[3] = 32'h5a5a_c3c3;
+    for (int i = 0; i < 16; i++) bypass_take_slot[i] = -1;
+    for (int i = 0; i < 4; i++) begin
       rng[i] = rng[i] ^ (32'(seed) * 32'h9e37_79b9);
       if (rng[i] == 0) rng[i] = 1;
       repeat (4) void'(next_random(i));
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -1,13 +1,22 @@
 #!/bin/sh
 set -eu
-cd "$(dirname "$0")/.."
+bench=$(cd "$(dirname "$0")" && pwd)
+
+# DESIGN names another design.json, whose paths are read from the folder that the script is started in
+# (the project's root for the ECO's patched copy of the sources under build/)
+if [ -n "${DESIGN:-}" ]; then
+  design=$DESIGN
+else
+  cd "$bench/.."
+  design=design.json
+fi
 
 # SRAM_MODELS=kit takes the kit's behavioural SRAM models, read from the kit, in place of the bench's own
 kit=$PDK_ROOT/ihp-sg13g2/libs.ref
 case ${SRAM_MODELS:-own} in
   own)
     out=${WORK:-build/tb}
-    sram_models=tb/sram_model.sv
+    sram_models=$bench/sram_model.sv
     ;;
   kit)
     out=${WORK:-build/tb-kit}
@@ -27,9 +36,9 @@
 $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
 
 # sources, runs and clock period from design.json; TESTS limits the runs to the tests that it names
-python3 - "$out" "${TESTS:-}" <<'PY'
+python3 - "$out" "${TESTS:-}" "$design" <<'PY'
 import json, sys
-design = json.load(open("design.json"))
+design = json.load(open(sys.argv[3]))
 bench = design["bench"]
 out = sys.argv[1]
 tests = sys.argv[2].split()
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -2,7 +2,8 @@
 =========
 
 ``sjs_tb`` drives the block only through the ports of *Caladesi-SJS interface* and checks every output word
-bit-exact against the reference model's vectors in ``tests/cases/``. It counts cycles from ``slot_sync`` and
+bit-exact against the reference model's vectors in ``tests/cases/``, read from the folder beside the bench's
+own ``tb/`` folder, so that a patched copy of the sources reads its own vectors. It counts cycles from ``slot_sync`` and
 plans each stream cycle by cycle, so every word arrives in a known slot cycle. The sources always present
 random data while ``spec_valid`` and ``cal_valid`` are low.
 
@@ -27,7 +28,11 @@
 ``tools/simulator.env``, and the script fails when neither gives it. With ``SRAM_MODELS=kit`` the bench is
 built under ``build/tb-kit`` with the kit's behavioural SRAM models in place of its own, read from the
 installed PDK with ``FUNCTIONAL`` defined. ``WORK`` names another build folder, ``TESTS`` limits the runs to
-the tests that it names, and ``THREADS`` sets the jobs of the Verilator build (8 by default).
+the tests that it names, and ``THREADS`` sets the jobs of the Verilator build (8 by default). ``DESIGN`` names
+another ``design.json``, whose paths are then read from the folder in which the script is started. The ECO's
+patched copy of the sources, whose ``design.json`` names its files from the project's root, is run from there
+with ``make patch-src``, then ``DESIGN=build/sjs/patch/src/design.json WORK=build/tb-eco sh
+build/sjs/patch/src/tb/run.sh``.
 
 SRAM models
 -----------
@@ -351,6 +356,77 @@
 with ``rst_core_n`` high, the bound that the interface sets on ``spec_ready`` after a reset, and no stream
 output may be high from its edge 2 on.
 
+Correction bypass
+-----------------
+
+Release 1.3 adds the correction bypass, bit 1 of the control word (*Caladesi-SJS interface*, 'Run control and
+tables'). The bench keeps its own copy of the bit. Bit 1 of every control word that moves at the port writes
+it, and it is clear while the block is in reset or in a memory test, so a word that moves at edge 0 of a test
+is lost. At every slot start the bench records the bit as it was before any word of that cycle, which is the
+value that the context taken there holds. A sweep whose context holds the bypass must send the bins of
+``bypass.hex``, the model's readout of the same buffer contents at phase 0, and the trailer of
+``expected.hex`` unchanged, with the measured delta, ready cycle and flags. When a case is loaded, the bench
+also turns every known input bin by phase 0 with its own arithmetic and requires the model's bypassed bin.
+
+Control words of a running slot are planned with the slot, ahead of its window and spectrum, so that the
+streams are placed around them. A word that must stand in an exact cycle fails the run when that cycle is
+taken. The directed runs also state for each sweep whether its context must hold the bypass, and a run fails
+with a ``bench:`` message when the words that moved give another value. The host repeats the bypass that it
+last asked for in every control word, stop words included, unless a case says otherwise.
+
+A reset and a memory test clear the bypass, but no port shows it: the block runs only after a control word,
+which writes the bit again before any context can take it. The corrector's two context bits are likewise
+loaded before they are used after a reset. The bench therefore cannot see a register of the bypass that keeps
+its value through a reset. Such a fault is left to the equivalence check of the patched layout against the
+patched RTL, which compares the registers' reset values.
+
+.. list-table::
+   :header-rows: 1
+
+   * - run
+     - bypass cases
+   * - ``stalls``
+     - Words in cycle 1,535 before a take, in a take's own cycle 0 (which reaches only the next take), in
+       cycle 1 between a take and the start of its readout, and in cycle 5 of a slot whose readout waits for
+       the previous trailer, which must not reach that readout. A bypassed readout with 505 stall cycles,
+       whose last bins are still in the pipeline when a word clears the bit, and a bypassed readout cut by 551
+       stall cycles. The bypass in the context of the abandoned sweep, cleared before the next take.
+   * - ``waitsink``
+     - The first readout cut by the slow sink bypassed, set in cycle 900 and cleared in the cycle of its own
+       take, and the sweep after the second cut bypassed from a word in cycle 1,535.
+   * - ``rewrite``
+     - Every third cut readout bypassed, set in cycle 1,535 before its take and cleared in cycle 1,400 of its
+       readout slot, after the next spectrum's bins, which keep their cycles.
+   * - ``errors``
+     - The first pass over the rows bypassed, with every window error and the stale bins of every spectrum
+       error, and the bypass cleared in cycle 0 of the take of sweep 10, which stays bypassed.
+   * - ``stop``
+     - The bypass set while running, kept by the stop word in cycle 520 and by a second word in the cycle in
+       which the block stops. Run is then requested with the bypass while the twiddle table is invalid, and the
+       reload starts the block with no control word after it, so the first sweep after the start must be
+       bypassed. The bypass is cleared in cycle 1,535 for the later sweeps.
+   * - ``resets``
+     - A reset during a bypassed readout with a control word without the bypass taken in the first cycle,
+       after which the next sweep is corrected, and a reset during a table packet with a control word with the
+       bypass taken in the first cycle, after which three sweeps are bypassed.
+   * - ``mbist``
+     - The readout that the first memory test interrupts is bypassed. The control words after the tests carry
+       no bypass and the two sweeps that follow are corrected. The two sweeps after the aborts are bypassed
+       again.
+   * - ``mbist_then_function``
+     - The sustained workload with the bypass toggled at random: up to three words a slot, each inverting the
+       bit, a quarter of them in cycle 0 or 1,535. The run fails with fewer than three bypassed or three
+       corrected sweeps before the memory test. A word sets the bypass in cycle 650 of the readout that the test
+       interrupts in cycle 700, and the four sweeps after the test are corrected. The unstalled figures stay
+       12 and 1,038.
+   * - ``config``
+     - The four control words sent at random cycles while running carry random bypass bits.
+
+The ``workload``, ``corners_tone`` and ``mbist_faults`` runs send no bypass, so that the workload's figures
+and activity are those of corrected sweeps. On release 1.2's RTL, which ignores bit 1, the nine runs with a
+bypassed sweep fail at bin 1 of their first bypassed sweep, ``stalls`` with ``BENCH FAIL sweep 1 (row 1,
+bypassed) bin 1 in slot cycle 14: expected 7c7abd65, got 7ce8be33``. Bin 0 has phase 0 in either release.
+
 Runs
 ----
 
@@ -467,8 +543,9 @@
 255. The ``errors`` run now sends such a window and expects the window error, and fails on this mutant.
 
 The other three change no output in any cycle, so no test at the ports can catch them. With the memory test
-in the RTL the draw numbers them 24, 100 and 108 (21, 98 and 106 in release 1.0, as below); none of them lies
-in the memory test's modules, and the function is held in reset while a test runs. Each was also
+in the RTL the draw numbers them 24, 100 and 108 (21, 98 and 106 in release 1.0, as below, and 25, 100 and
+108 with the correction bypass of release 1.3); none of them lies in the memory test's modules, and the
+function is held in reset while a test runs. Each was also
 simulated in every run with all output ports recorded in every cycle, and the records were the same as
 those of the unmutated design.
 
