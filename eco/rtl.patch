diff -ru base/rtl/sjs.sv new/rtl/sjs.sv
--- a/rtl/sjs.sv	2026-12-26 11:01:36.592288835 +0000
+++ b/rtl/sjs.sv	2026-12-26 11:01:39.698538211 +0000
@@ -84,6 +84,7 @@
 
   // sequencer
   logic        run_request;
+  logic        correction_bypass;
   logic        reference_valid;
   logic        twiddle_valid;
   logic        table_drop;
@@ -164,6 +165,7 @@
     .spectrum_enable    (spectrum_enable),
     .spectrum_buffer    (spectrum_buffer),
     .run_request        (run_request),
+    .correction_bypass  (correction_bypass),
     .reference_valid    (reference_valid),
     .twiddle_valid      (twiddle_valid),
     .table_drop         (table_drop),
@@ -272,6 +274,7 @@
     .context_ready_cycle (context_ready_cycle),
     .context_sweep       (context_sweep),
     .context_flags       (context_flags),
+    .context_bypass      (correction_bypass),
     .buffer_read         (buffer_read),
     .buffer_read_select  (buffer_read_select),
     .buffer_address      (buffer_read_address),
diff -ru base/rtl/sjs_corrector.sv new/rtl/sjs_corrector.sv
--- a/rtl/sjs_corrector.sv	2026-12-26 11:01:36.592647607 +0000
+++ b/rtl/sjs_corrector.sv	2026-12-26 11:01:36.769145357 +0000
@@ -11,6 +11,7 @@
   input  logic [10:0] context_ready_cycle,
   input  logic [2:0]  context_sweep,
   input  logic [3:0]  context_flags,
+  input  logic        context_bypass,
   output logic        buffer_read,
   output logic        buffer_read_select,
   output logic [8:0]  buffer_address,
@@ -46,6 +47,8 @@
   sweep_context_t next_context;
   logic           active_valid;
   sweep_context_t active_context;
+  logic           next_bypass;
+  logic           active_bypass;
   logic           reading;
   logic           overrun;
   logic           odd_phase;
@@ -101,6 +104,15 @@
     end
   end
 
+  // the bypass bits are ungated, since they stand on spare flip-flops of the ungated clock
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      next_bypass <= 1'b0;
+    end else if (context_load) begin
+      next_bypass <= context_bypass;
+    end
+  end
+
   // A context that has not started by the end of its slot is abandoned.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -129,6 +141,14 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      active_bypass <= 1'b0;
+    end else if (promote) begin
+      active_bypass <= next_bypass;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       active_valid <= 1'b0;
     end else if (promote) begin
       active_valid <= 1'b1;
@@ -277,6 +297,7 @@
     .advance       (advance),
     .bin_valid     (even_bin | odd_bin),
     .trailer_valid (trailer_ready),
+    .bypass        (active_bypass),
     .delta         (active_context.delta),
     .phase         (phase)
   );
diff -ru base/rtl/sjs_phase_acc.sv new/rtl/sjs_phase_acc.sv
--- a/rtl/sjs_phase_acc.sv	2026-12-26 11:01:36.593099303 +0000
+++ b/rtl/sjs_phase_acc.sv	2026-12-26 11:01:36.767457386 +0000
@@ -5,6 +5,7 @@
   input  logic        advance,
   input  logic        bin_valid,
   input  logic        trailer_valid,
+  input  logic        bypass,
   input  logic [12:0] delta,
   output logic [23:0] phase
 );
@@ -15,12 +16,12 @@
 
   sjs_clock_gate u_phase_gate (
     .clk         (clk),
-    .enable      (advance & (bin_valid | trailer_valid)),
+    .enable      (advance & (bin_valid | trailer_valid) & ~bypass),
     .test_enable (scan_en),
     .gated_clk   (phase_clk)
   );
 
-  // a trailer restarts the next sweep at bin 0
+  // a trailer restarts the next sweep at bin 0, and a bypassed sweep starts and stays at 0
   always_ff @(posedge phase_clk or negedge rst_n) begin
     if (!rst_n) begin
       phase_high <= '0;
diff -ru base/rtl/sjs_spec_ingress.sv new/rtl/sjs_spec_ingress.sv
--- a/rtl/sjs_spec_ingress.sv	2026-12-26 11:01:36.593259894 +0000
+++ b/rtl/sjs_spec_ingress.sv	2026-12-26 11:01:36.766524810 +0000
@@ -16,6 +16,7 @@
   input  logic        spectrum_buffer,
 
   output logic        run_request,
+  output logic        correction_bypass,
   output logic        reference_valid,
   output logic        twiddle_valid,
   output logic        table_drop,
@@ -61,6 +62,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      correction_bypass <= 1'b0;
+    end else if (word_taken && spec_type == TypeControl) begin
+      correction_bypass <= spec_data[1];
+    end
+  end
+
   // bin packets
   // only the first packet of a slot is kept, and the spectrum is good when
   // that packet ends on bin 1023 by cycle 1529 and no other packet starts after it
