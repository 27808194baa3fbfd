r08: clean checkout at the final limits, SIGNOFF FAIL (electrical)
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 7fb0b8c, beside the final locked
limits (die-area goal, last port entry ``*``), with the corrector's capture after a read (review R3-1) and
the flow run again from synthesis on the frozen outline. It took 33 minutes on 8 threads. The sign-off
command passed 29 checks and failed ``electrical``. Of the own checks, the scan shift through all eight
chains on the final netlist and the four-state reset passed, and the clock report failed.

::

  FAIL  electrical   11 of 19 items passed, 60 s
          fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_capture.window_address[3]$_DFF_P_/Q 332.9 fF (at most 300), rebuffer8570/X 312.5 fF (at most 300)
          fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_4_clk_core/X 9 (at most 8)
  SIGNOFF FAIL sjs (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

  FAIL: 6 of 8386 clock pins at the typ corner are over 150 ps
    184.3 ps u_reference.u_ram/A_CLK (func, shift)
    161.4 ps clkbuf_2_1_0__00495_/A (func, shift)
    154.4 ps clkbuf_leaf_9__00490_/A (func, shift)

Diagnosis
---------

The clock-tree stage moves each SRAM's clock pin to a tree net that arrives early enough and hangs a buffer
for it there. That step took no account of the net's fanout, and it put the twiddle and window buffers on
``clkbuf_leaf_4_clk_core``, which already had eight sinks. The capture's window address registers sit near
the calibration ports on the north edge and drive the window SRAM at the south edge. Repair after the tree
sized that net on placement estimates to just under the Liberty limit, and the routed wire at sign-off's
slow corner (capacitance times 1.12) went over. The clock report's misses are long tree wires, one across
the sweep buffers to the reference SRAM.

Fix
---

Commit 76e40fc passes over tree nets with eight sinks when the SRAM clock taps are chosen, and repairs
loads after the tree with a margin of 25%. The clock-tree misses were taken up after run r09.

The ``record`` check had nothing to compare, since the run wrote ``runs/signoff.csv``. That file was not
committed from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r08
   * - setup slack, func, slow
     - +0.256 ns
     - +0.421 ns
   * - setup slack, shift, slow
     - +0.346 ns
     - +0.449 ns
   * - hold slack, fast
     - +0.050 ns
     - +0.051 ns
   * - synthesized cells (without buffers and ties)
     - 19,726 (19,243)
     - 19,854 (19,363)
   * - flip-flops
     - 2,793
     - 2,826
   * - placed cells
     - 25,109
     - 25,916
   * - power on the workload
     - 28.9 mW
     - 29.1 mW
   * - static IR drop
     - 0.055%
     - 0.048%
   * - worst clock-tree pin slew at typical (own clock report)
     - 150 ps
     - 184 ps
   * - DRC markers with the extra rules
     - 0
     - 0

The 33 added flip-flops are the corrector's odd-half register and its read flag.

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
   * - ``u_engine.u_butterfly.difference_i1[1]$_DFF_PN0_/Q``
     - ``u_engine.u_butterfly.product_iq2[31]$_DFF_PN0_/D``
     - u_engine
     - setup
     - 0.421287
   * - ``u_engine.u_butterfly.twiddle_i1[1]$_DFF_PN0_/Q``
     - ``u_engine.u_butterfly.product_qi2[31]$_DFF_PN0_/D``
     - u_engine
     - setup
     - 0.423672
   * - ``u_corrector.u_cordic.start_y[1]$_DFF_PN0_/Q``
     - ``u_corrector.u_cordic.rotation[0].x[20]$_DFF_PN0_/D``
     - u_corrector
     - setup
     - 0.426931
   * - ``u_corrector.u_cordic.rotation[1].direction[0]$_DFF_PN0_/Q``
     - ``u_corrector.u_cordic.rotation[1].x[20]$_DFF_PN0_/D``
     - u_corrector
     - setup
     - 0.439479
   * - ``u_engine.u_butterfly.twiddle_i1[1]$_DFF_PN0_/Q``
     - ``u_engine.u_butterfly.product_ii2[31]$_DFF_PN0_/D``
     - u_engine
     - setup
     - 0.446328

.. list-table:: Hold, func, fast_1p32V_m40C, 5 worst endpoints
   :header-rows: 1

   * - start
     - end
     - unit
     - check
     - slack (ns)
   * - ``u_ingress.write_data[22]$_DFF_P_/Q``
     - ``u_sweep1.u_ram/A_DIN[22]``
     - u_ingress
     - hold
     - 0.051195
   * - ``u_ingress.write_data[29]$_DFF_P_/Q``
     - ``u_sweep0.u_ram/A_DIN[29]``
     - u_ingress
     - hold
     - 0.082456
   * - ``u_engine.g_window_slot[5].word[2]$_DFF_PN0_/Q``
     - ``u_engine.g_window_slot[6].word[21]$_DFF_PN0_/SCD``
     - u_engine
     - hold
     - 0.084085
   * - ``u_ingress.write_data[55]$_DFF_P_/Q``
     - ``u_sweep0.u_ram/A_DIN[55]``
     - u_ingress
     - hold
     - 0.084140
   * - ``u_ingress.write_data[49]$_DFF_P_/Q``
     - ``u_sweep0.u_ram/A_DIN[49]``
     - u_ingress
     - hold
     - 0.084236

.. list-table:: Hold, shift, fast_1p32V_m40C, worst endpoint (among the 5 worst of both modes)
   :header-rows: 1

   * - start
     - end
     - unit
     - check
     - slack (ns)
   * - ``u_ingress.write_data[22]$_DFF_P_/Q``
     - ``u_sweep1.u_ram/A_DIN[22]``
     - u_ingress
     - hold
     - 0.051195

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
     - ``u_capture.u_holding_gate.u_gate/GATE``
     - port
     - setup
     - 1.239502
   * - ``spec_*``
     - func
     - ``spec_type[1]``
     - ``u_ingress.table_count[6]$_DFFE_PN0P_/D``
     - port
     - setup
     - 1.417197
   * - ``corr_*``
     - func
     - ``corr_ready``
     - ``u_corrector.u_out_buffer.u_head_gate.u_gate/GATE``
     - port
     - setup
     - 3.369268
   * - ``slot_sync``
     - func
     - ``u_sequencer.slot_sync$_DFF_PN0_/Q``
     - ``slot_sync``
     - u_sequencer
     - output setup
     - 3.302219
   * - ``scan_*``
     - shift
     - ``scan_en``
     - ``u_engine.reference_pin[6]$_DFF_PN0_/SCE``
     - port
     - setup
     - 24.495099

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
     - ``cal_last``
     - ``u_capture.window_open$_DFFE_PN0P_/D``
     - port
     - hold
     - 0.143352
   * - ``spec_*``
     - func
     - ``spec_data[15]``
     - ``u_ingress.write_data[47]$_DFF_P_/D``
     - port
     - hold
     - 0.095896
   * - ``corr_*``
     - func
     - ``u_corrector.u_out_buffer.corr_data[19]$_DFF_PN0_/Q``
     - ``corr_data[19]``
     - u_corrector
     - output hold
     - 0.191611
   * - ``slot_sync``
     - func
     - ``u_sequencer.slot_sync$_DFF_PN0_/Q``
     - ``slot_sync``
     - u_sequencer
     - output hold
     - 0.341611
   * - ``scan_*``
     - shift
     - ``scan_in[4]``
     - ``u_engine.g_window_slot[7].word[35]$_DFF_PN0_/SCD``
     - port
     - hold
     - 0.108797
