r12: release run of release 1.0
===============================

The release commit 7a9d8dc was checked out clean beside the locked limits, with an empty home folder, and
three commands were run there in turn:

- ``make signoff`` (8 threads, 29 minutes) rebuilt every stage, the views and the whole sign-off run, then
  ran the own checks. SIGNOFF PASS with 31 checks passed: ``record`` found all 20 recorded figures equal to
  those of run r10 in ``runs/signoff.csv``, and ``rebuilt`` found the four committed views equal to the
  rebuilt ones. Every own check passed (views, worst paths, scan shift through all eight chains on the final
  netlist, four-state reset, clock report). The final DEF is byte-identical to run r10's, so the figures and
  paths of r10 are this run's too.
- ``signoff run signoff/sjs.toml --release`` on the same build (7 minutes) gave SIGNOFF PASS with nothing
  open (``release: true`` and nothing left out in its report). At a release of over 10,000 cells the sign-off
  command runs the kit's main DRC rules without the extra ones; the extra rules passed in the first run.
- ``make views views-selftest`` found every view current, since ``make signoff`` had built each with its
  checks as its first step, ran the clock sessions again and saw every self-test refusal fail as it must.

The density rules are not part of these runs; run r11 records them on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r12
   * - setup slack, func / shift, slow
     - +0.098 / +0.312 ns
     - +0.098 / +0.312 ns
   * - hold slack, fast / slow
     - +0.080 / +0.255 ns
     - +0.080 / +0.255 ns
   * - placed cells, cell area
     - 26,445, 408,969 um2
     - 26,445, 408,969 um2
   * - power, IR drop
     - 29.6 mW, 0.045%
     - 29.6 mW, 0.045%
   * - worst clock-tree pin slew at typical
     - 142 ps
     - 142 ps
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Excerpt of ``make signoff``'s sign-off report
---------------------------------------------

::

  signoff 1.6d: sjs (block, ihp-sg13g2); logs in build/signoff-full
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 4 s
          note: the design has 19363 of the 60000 cells planned
  PASS  structure    6 of 6 items passed, 15 s
  PASS  placement    3 of 3 items passed, 20 s
  PASS  grid         7 of 7 items passed, 38 s
  PASS  antenna      1 of 1 items passed, 38 s
  PASS  bench        13 of 13 items passed, 39 s
  PASS  crossings    6 of 6 items passed, 45 s
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/rst_core_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  parasitics   3 of 3 items passed, 45 s
  PASS  corners      12 of 12 items passed, 47 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  electrical   19 of 19 items passed, 48 s
  PASS  slack        39 of 39 items passed, 48 s
  PASS  equiv        6 of 6 items passed, 49 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  macros       11 of 11 items passed, 63 s
  PASS  coverage     3 of 3 items passed, 79 s
          note: 19 points in constant functions, or in code that constants switch off, are not counted
  PASS  constrained  19 of 19 items passed, 80 s
          note: timed by set_max_delay alone, with no port budget: rst_core_n
  PASS  clocks       10 of 10 items passed, 80 s
  PASS  exceptions   3 of 3 items passed, 80 s
  PASS  sdc          20 of 20 items passed, 81 s
  PASS  gatesim      20 of 20 items passed, 111 s
  PASS  mutants      2 of 2 items passed, 147 s
          note: all: set aside by rule, without proof, and redrawn: 6, 11, 28. Each changes only a RAM's idle pins, unused reads or order of words, or s
          note: survivor 21 (all): rtl/sjs_sequencer.sv:157: u_sequencer.pending_no_peak is never reset
          note: survivor 98 (control): rtl/sjs_fft_ctrl.sv:213: the case match for 'PHASE_FORWARD: begin' stuck at 1, in the logic of u_engine.work_requ
          note: survivor 106 (control): rtl/sjs_fft_ctrl.sv:234: bit 0 of a constant inverted in 'PHASE_INVERSE: begin', in the logic of u_engine.twiddl
  PASS  power        3 of 3 items passed, 182 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  routing      6 of 6 items passed, 224 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  ir           2 of 2 items passed, 259 s
          note: static, with ideal supplies: VDD at the 210 points of power.sources; VSS at the 210 points of power.sources
  PASS  rtl          7 of 7 items passed, 278 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
          note: not a full proof: 106 of 10473 compare points rest on 20000 random cycles (u_engine.u_butterfly.product_ii2[10], u_engine.u_butterfly.pr
  PASS  lvs          11 of 11 items passed, 358 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
  PASS  drc          3 of 3 items passed, 1546 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
          note: density was not checked
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  figures: bench_slot_cycles=1038 bench_latency_cycles=12 bench_delta_cycles=1194 bench_sweeps=10 bench_cycles=19480 synth_cells=19854 die_area_um2=1.72

End of the ``--release`` report
-------------------------------

::

          note: not a full proof: 106 of 10473 compare points rest on 20000 random cycles (u_engine.u_butterfly.product_ii2[10], u_engine.u_butterfly.pr
  PASS  lvs          11 of 11 items passed, 372 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
  PASS  drc          3 of 3 items passed, 382 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  figures: bench_slot_cycles=1038 bench_latency_cycles=12 bench_delta_cycles=1194 bench_sweeps=10 bench_cycles=19480 synth_cells=19854 die_area_um2=1.72
  SIGNOFF PASS sjs: 31 passed; not applicable: frozen, levels, faults
  release exit 0

Worst paths
-----------

From ``flow/signoff_paths.py`` on the sign-off folder of ``make signoff``. Each port group's figure is the
worst among the endpoints whose worst path starts or ends at a port of the group, since the timing report
keeps one path for each endpoint.

Read from ``build/signoff-full``:

- ``timing/func/slow_1p08V_125C/sta.tsv``
- ``timing/func/slow_1p08V_125C/setup.rpt``
- ``timing/func/fast_1p32V_m40C/sta.tsv``
- ``timing/func/fast_1p32V_m40C/hold.rpt``
- ``timing/shift/slow_1p08V_125C/sta.tsv``
- ``timing/shift/slow_1p08V_125C/setup.rpt``
- ``timing/shift/fast_1p32V_m40C/sta.tsv``
- ``timing/shift/fast_1p32V_m40C/hold.rpt``

.. list-table:: Setup, func, slow_1p08V_125C, 5 worst endpoints
   :header-rows: 1

   * - start
     - end
     - unit
     - check
     - slack (ns)
   * - ``u_engine.u_butterfly.twiddle_i1[1]$_DFF_PN0_/Q``
     - ``u_engine.u_butterfly.product_qi2[31]$_DFF_PN0_/D``
     - u_engine
     - setup
     - 0.098305
   * - ``u_engine.u_peak_fit.peak_lag[1]$_DFF_PN0_/Q``
     - ``u_engine.work1_address[5]$_DFF_PN0_/D``
     - u_engine
     - setup
     - 0.118531
   * - ``u_engine.u_butterfly.twiddle_i1[1]$_DFF_PN0_/Q``
     - ``u_engine.u_butterfly.product_qi2[32]$_DFF_PN0_/D``
     - u_engine
     - setup
     - 0.154878
   * - ``u_engine.u_butterfly.difference_i1[3]$_DFF_PN0_/Q``
     - ``u_engine.u_butterfly.product_ii2[31]$_DFF_PN0_/D``
     - u_engine
     - setup
     - 0.171054
   * - ``u_engine.u_butterfly.difference_i1[3]$_DFF_PN0_/Q``
     - ``u_engine.u_butterfly.product_iq2[31]$_DFF_PN0_/D``
     - u_engine
     - setup
     - 0.178011

.. list-table:: Hold, func, fast_1p32V_m40C, 5 worst endpoints
   :header-rows: 1

   * - start
     - end
     - unit
     - check
     - slack (ns)
   * - ``u_engine.write_data[25]$_DFF_PN0_/Q``
     - ``u_work1.u_ram/A_DIN[25]``
     - u_engine
     - hold
     - 0.079790
   * - ``u_engine.write_data[28]$_DFF_PN0_/Q``
     - ``u_work1.u_ram/A_DIN[28]``
     - u_engine
     - hold
     - 0.087707
   * - ``u_engine.write_data[51]$_DFF_PN0_/Q``
     - ``u_work1.u_ram/A_DIN[51]``
     - u_engine
     - hold
     - 0.091175
   * - ``spec_data[19]``
     - ``u_ingress.write_data[51]$_DFF_P_/D``
     - port
     - hold
     - 0.091436
   * - ``u_engine.write_data[42]$_DFF_PN0_/Q``
     - ``u_work1.u_ram/A_DIN[42]``
     - u_engine
     - hold
     - 0.092807

.. list-table:: Hold, shift, fast_1p32V_m40C, worst endpoint (among the 5 worst of both modes)
   :header-rows: 1

   * - start
     - end
     - unit
     - check
     - slack (ns)
   * - ``u_engine.write_data[25]$_DFF_PN0_/Q``
     - ``u_work1.u_ram/A_DIN[25]``
     - u_engine
     - hold
     - 0.079790

.. list-table:: Port groups, setup at slow_1p08V_125C, worst path
   :header-rows: 1

   * - group
     - mode
     - start
     - end
     - unit
     - check
     - slack (ns)
   * - ``cal_*``
     - func
     - ``cal_valid``
     - ``u_capture.u_holding_gate.u_gate_far/GATE``
     - port
     - setup
     - 0.561810
   * - ``spec_*``
     - func
     - ``spec_type[1]``
     - ``u_ingress.table_count[6]$_DFFE_PN0P_/D``
     - port
     - setup
     - 1.281524
   * - ``corr_*``
     - func
     - ``corr_ready``
     - ``u_corrector.u_out_buffer.skid_valid$_DFF_PN0_/D``
     - port
     - setup
     - 3.099243
   * - ``slot_sync``
     - func
     - ``u_sequencer.slot_sync$_DFF_PN0_/Q``
     - ``slot_sync``
     - u_sequencer
     - output setup
     - 3.126521
   * - ``scan_*``
     - shift
     - ``scan_en``
     - ``u_corrector.capture1[15]$_DFF_PN0_/SCE``
     - port
     - setup
     - 23.851994

.. list-table:: Port groups, hold at fast_1p32V_m40C, worst path
   :header-rows: 1

   * - group
     - mode
     - start
     - end
     - unit
     - check
     - slack (ns)
   * - ``cal_*``
     - func
     - ``cal_data[10]``
     - ``u_capture.packer[42]$_DFF_P_/D``
     - port
     - hold
     - 0.122870
   * - ``spec_*``
     - func
     - ``spec_data[19]``
     - ``u_ingress.write_data[51]$_DFF_P_/D``
     - port
     - hold
     - 0.091436
   * - ``corr_*``
     - func
     - ``u_corrector.u_out_buffer.corr_data[12]$_DFF_PN0_/Q``
     - ``corr_data[12]``
     - u_corrector
     - output hold
     - 0.134618
   * - ``slot_sync``
     - func
     - ``u_sequencer.slot_sync$_DFF_PN0_/Q``
     - ``slot_sync``
     - u_sequencer
     - output hold
     - 0.368025
   * - ``scan_*``
     - shift
     - ``scan_in[5]``
     - ``u_capture.window_write_data[35]$_DFF_P_/SCD``
     - port
     - hold
     - 0.130140
