r06: recorded sign-off run, SIGNOFF PASS
========================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt every stage at commit ecd7a6d, with the SRAM clock buffers
halfway between their taps and the macros (r05), ran the whole sign-off command with ``--record`` and then
the own checks (scan shift on the final netlist, four-state reset, clock report, hand-off views). It took
28 minutes on 8 threads, 27 of them in the DRC deck with the kit's extra rules. The command wrote the
run's figures to ``runs/signoff.csv``, so the next run's ``record`` check compares against them.

The block is one flat level, so this timing is also its flat timing.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - setup slack, func, slow
     - +0.315 ns
     - +0.256 ns
   * - setup slack, shift, slow
     - 
     - +0.346 ns
   * - hold slack, fast (both modes)
     - +0.087 ns
     - +0.050 ns
   * - worst clock-tree pin slew at typical (own clock report)
     - 182 ps
     - 150 ps
   * - clock slew at register pins, typical (sign-off)
     - 
     - 55 ps
   * - hold cells
     - 
     - 326
   * - placed cells
     - 
     - 25,109
   * - power on the workload
     - 29.0 mW
     - 28.9 mW
   * - static IR drop
     - 
     - 0.055% (0.66 mV)

The tree has 678 clock buffers. The SRAM clock pins lead their register leaves by 0.36 to 0.59 ns at slow
(``sram_clock.rpt``).

Excerpt of the sign-off report
------------------------------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 4 s
          note: the design has 19243 of the 60000 cells planned
  PASS  structure    6 of 6 items passed, 13 s
  PASS  placement    3 of 3 items passed, 22 s
  PASS  bench        12 of 12 items passed, 26 s
  PASS  antenna      1 of 1 items passed, 30 s
  PASS  grid         7 of 7 items passed, 33 s
  PASS  parasitics   3 of 3 items passed, 56 s
  PASS  electrical   19 of 19 items passed, 60 s
  PASS  crossings    6 of 6 items passed, 60 s
          note: scan_en is taken as 0, so paths along the scan chains are not searched
          note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/rst_core_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  slack        39 of 39 items passed, 61 s
  PASS  corners      12 of 12 items passed, 61 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  equiv        6 of 6 items passed, 65 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  macros       11 of 11 items passed, 72 s
  PASS  coverage     3 of 3 items passed, 74 s
          note: 19 points in constant functions, or in code that constants switch off, are not counted
  PASS  exceptions   3 of 3 items passed, 93 s
  PASS  clocks       10 of 10 items passed, 94 s
  PASS  constrained  19 of 19 items passed, 94 s
          note: timed by set_max_delay alone, with no port budget: rst_core_n
  PASS  sdc          20 of 20 items passed, 96 s
  PASS  gatesim      18 of 18 items passed, 123 s
  PASS  mutants      2 of 2 items passed, 127 s
          note: all: set aside by rule, without proof, and redrawn: 6, 11, 29. Each changes only a RAM's idle pins, unused reads or order of words, or
          note: survivor 21 (all): rtl/sjs_sequencer.sv:157: u_sequencer.pending_no_peak is never reset
          note: survivor 98 (control): rtl/sjs_fft_ctrl.sv:213: the case match for 'PHASE_FORWARD: begin' stuck at 1, in the logic of u_engine.work_re
          note: survivor 106 (control): rtl/sjs_fft_ctrl.sv:234: bit 0 of a constant inverted in 'PHASE_INVERSE: begin', in the logic of u_engine.twid
  PASS  power        3 of 3 items passed, 175 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  routing      6 of 6 items passed, 202 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  ir           2 of 2 items passed, 252 s
          note: static, with ideal supplies: VDD at the 210 points of power.sources; VSS at the 210 points of power.sources
  PASS  rtl          7 of 7 items passed, 272 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
          note: not a full proof: 107 of 10374 compare points rest on 20000 random cycles (u_engine.u_butterfly.product_ii2[10], u_engine.u_butterfly.
  PASS  lvs          11 of 11 items passed, 336 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
  PASS  drc          3 of 3 items passed, 1629 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
          note: density was not checked
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: bench_slot_cycles=1038 bench_latency_cycles=12 bench_delta_cycles=1194 bench_sweeps=10 bench_cycles=19480 synth_cells=19726 die_area_um2=1.
  SIGNOFF PASS sjs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

::

  scan shift: PASS (eight chains of 349 and 350 flip-flops on the final netlist)
  four-state reset: PASS
  pass: all 8548 clock pins at the typ corner are within 150 ps
  signoff: 5 passed, 0 failed

Not checked
-----------

The DRC deck's density rules were not run (the sign-off default), and no metal fill was added, so metal
density is left to the chip. The SRAMs are black boxes in DRC and LVS. The ``rtl`` check proves 10,267 of
10,374 compare points and rests the other 107, in the butterfly's products, on 20,000 random cycles.
