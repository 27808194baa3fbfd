r10: recorded sign-off at the final limits, SIGNOFF PASS
========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit fc60124, beside the final locked
limits, with an empty home folder. It rebuilt every stage from synthesis on the frozen outline, built the
hand-off views, ran the whole sign-off command with ``--record`` and then the own checks. It took about 27
minutes on 8 threads, 24 of them in the DRC deck with the kit's extra rules. The command gave SIGNOFF PASS
with 30 checks passed, and ``rebuilt`` found the four committed views equal to the ones it rebuilt. Every own
check passed: the views and their self-checks, the worst-path tables, the scan shift through all eight
chains on the final netlist, the four-state reset and the clock report. ``runs/signoff.csv`` comes from this
run.

Compared with r06, the design has the corrector's capture after a read (review R3-1), metal fill on Metal1 to
TopMetal1 (r11), and the clock tree and load repair of runs r08 and r09. The worst setup path is now the
butterfly's product register (twiddle to product), where r06's was the fit's denominator. The 1,336 added
cells come from the 33 added flip-flops, the clock-tree changes and the load repair's margin.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r10
   * - setup slack, func, slow
     - +0.256 ns
     - +0.098 ns
   * - setup slack, shift, slow
     - +0.346 ns
     - +0.312 ns
   * - hold slack, fast (both modes)
     - +0.050 ns
     - +0.080 ns
   * - hold slack, slow
     - +0.194 ns
     - +0.255 ns
   * - synthesized cells (without buffers and ties)
     - 19,726 (19,243)
     - 19,854 (19,363)
   * - flip-flops, clock gates in the RTL
     - 2,793, 52
     - 2,826, 53
   * - placed cells
     - 25,109
     - 26,445
   * - cell area, utilization
     - 396,136 um2, 57.1%
     - 408,969 um2, 57.8%
   * - clock buffers, clock-gate copies
     - 678, 0
     - 766, 12
   * - delay cells from hold repair
     - 326
     - 258
   * - worst clock-tree pin slew at typical (own clock report)
     - 150 ps
     - 142 ps
   * - clock slew at register pins, typical (sign-off)
     - 55 ps
     - 41 ps
   * - power on the workload
     - 28.9 mW
     - 29.6 mW
   * - static IR drop
     - 0.055% (0.66 mV)
     - 0.045% (0.53 mV)
   * - DRC markers with the extra rules, LVS
     - 0, clean
     - 0, clean

The SRAM clock pins lead the register leaves of their taps by 0.39 to 0.51 ns at slow
(``build/sjs/cts/sram_clock.rpt``).

Excerpt of the sign-off report
------------------------------

::

  signoff 1.6d: sjs (block, ihp-sg13g2); logs in build/signoff-full
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 4 s
          note: the design has 19363 of the 60000 cells planned
  PASS  structure    6 of 6 items passed, 13 s
  PASS  placement    3 of 3 items passed, 18 s
  PASS  bench        13 of 13 items passed, 21 s
  PASS  grid         7 of 7 items passed, 36 s
  PASS  antenna      1 of 1 items passed, 38 s
  PASS  parasitics   3 of 3 items passed, 53 s
  PASS  crossings    6 of 6 items passed, 53 s
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/rst_core_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  electrical   19 of 19 items passed, 54 s
  PASS  corners      12 of 12 items passed, 54 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  equiv        6 of 6 items passed, 54 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  slack        39 of 39 items passed, 55 s
  PASS  macros       11 of 11 items passed, 66 s
  PASS  coverage     3 of 3 items passed, 72 s
          note: 19 points in constant functions, or in code that constants switch off, are not counted
  PASS  constrained  19 of 19 items passed, 93 s
          note: timed by set_max_delay alone, with no port budget: rst_core_n
  PASS  clocks       10 of 10 items passed, 93 s
  PASS  exceptions   3 of 3 items passed, 94 s
  PASS  sdc          20 of 20 items passed, 94 s
  PASS  gatesim      20 of 20 items passed, 105 s
  PASS  mutants      2 of 2 items passed, 122 s
          note: all: set aside by rule, without proof, and redrawn: 6, 11, 28. Each changes only a RAM's idle pins, unused reads or order of words, or s
          note: survivor 21 (all): rtl/sjs_sequencer.sv:157: u_sequencer.pending_no_peak is never reset
          note: survivor 98 (control): rtl/sjs_fft_ctrl.sv:213: the case match for 'PHASE_FORWARD: begin' stuck at 1, in the logic of u_engine.work_requ
          note: survivor 106 (control): rtl/sjs_fft_ctrl.sv:234: bit 0 of a constant inverted in 'PHASE_INVERSE: begin', in the logic of u_engine.twiddl
  PASS  power        3 of 3 items passed, 189 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  routing      6 of 6 items passed, 229 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  ir           2 of 2 items passed, 262 s
          note: static, with ideal supplies: VDD at the 210 points of power.sources; VSS at the 210 points of power.sources
  PASS  rtl          7 of 7 items passed, 287 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
          note: not a full proof: 106 of 10473 compare points rest on 20000 random cycles (u_engine.u_butterfly.product_ii2[10], u_engine.u_butterfly.pr
  PASS  lvs          11 of 11 items passed, 378 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
  PASS  drc          3 of 3 items passed, 1437 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
          note: density was not checked
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: bench_slot_cycles=1038 bench_latency_cycles=12 bench_delta_cycles=1194 bench_sweeps=10 bench_cycles=19480 synth_cells=19854 die_area_um2=1.72

Worst paths
-----------

From ``flow/signoff_paths.py`` on this run's sign-off folder. Each port group's figure is the worst among
the endpoints whose worst path starts or ends at a port of the group, since the timing report keeps one
path for each endpoint.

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
