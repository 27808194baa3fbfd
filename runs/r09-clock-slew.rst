r09: metal fill, SIGNOFF PASS, own clock report failed
======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit faead22, which adds the metal
fill on Metal1 to TopMetal1 and the fixes of run r08. The sign-off command gave SIGNOFF PASS with 30 checks
passed, DRC with the extra rules and LVS on the filled layout included. The scan shift on the final netlist
and the four-state reset passed. The own clock report failed with 14 tree pins over 150 ps at typical, so
the run does not sign the block off.

::

  PASS  electrical   19 of 19 items passed, 60 s
  PASS  lvs          11 of 11 items passed, 361 s
  PASS  drc          3 of 3 items passed, 1457 s
  SIGNOFF PASS sjs: 30 passed; not applicable: frozen, levels, faults, record

  FAIL: 14 of 8386 clock pins at the typ corner are over 150 ps
    312.8 ps clkbuf_leaf_1__00495_/A (func, shift)
    300.6 ps clkbuf_leaf_0__00495_/A (func, shift)
    180.4 ps u_reference.u_ram/A_CLK (func, shift)
    175.7 ps clkbuf_2_1_0__00495_/A (func, shift)

Diagnosis
---------

Net ``_00495_`` is the output of the capture's holding gate. Its window write data registers sit by the
window SRAM in the south, and its six address registers 500 um further north, beyond the sweep buffers,
where their next-state logic is. The tree builder gave the branch one ``sg13g2_buf_16`` for both groups, and
its wire runs 771 um (bounding box) around the macro band. The other misses are upper tree nets of 300 to
400 um driven by one buffer, and the reference SRAM's clock buffer, which legalization moved 300 um from
the macro's pin across the band. The sign-off ``clocks`` check reads slew at register pins only (66 ps),
so it passed.

Fix
---

Commit 8dd26dd gives a clock gate a copy beside registers that lie over 300 um north or south of it, routes
every tree level with the wide rule, lowers the tree builder's slew aim to 0.45/0.6 of the libraries', and
puts each SRAM clock buffer, now ``sg13g2_buf_16``, 0.3 of the way from its tap. Two other attempts were
judged on the clock report and global-route timing first: a buffer distance of 300 um in the tree builder
failed setup at global route by 0.22 ns, and ``repair_clock_nets`` with a 300 um wire limit buffered the trunk
as well, left the SRAM clocks up to 1.7 ns behind their registers and failed setup by 0.43 ns. With the fix
every one of 8,990 tree pins is within 141 ps at typical. The load repair on the global routes (commit
a5bea3f) followed, for a register input that reached 342 fF on that layout.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - setup slack, func, slow
     - +0.421 ns
     - +0.190 ns
   * - setup slack, shift, slow
     - +0.449 ns
     - +0.386 ns
   * - hold slack, fast
     - +0.051 ns
     - +0.041 ns
   * - placed cells
     - 25,916
     - 25,736
   * - power on the workload
     - 29.1 mW
     - 29.0 mW
   * - static IR drop
     - 0.048%
     - 0.051%
   * - worst clock-tree pin slew at typical (own clock report)
     - 184 ps
     - 313 ps
   * - electrical check
     - failed
     - passed

Worst paths
-----------

From ``flow/signoff_paths.py`` on this run's sign-off folder, read as in r08.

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
   * - ``u_engine.u_butterfly.difference_q1[12]$_DFF_PN0_/Q``
     - ``u_engine.u_butterfly.product_qi2[31]$_DFF_PN0_/D``
     - u_engine
     - setup
     - 0.190323
   * - ``u_engine.u_butterfly.difference_q1[12]$_DFF_PN0_/Q``
     - ``u_engine.u_butterfly.product_qi2[32]$_DFF_PN0_/D``
     - u_engine
     - setup
     - 0.259930
   * - ``u_corrector.u_cordic.start_y[1]$_DFF_PN0_/Q``
     - ``u_corrector.u_cordic.rotation[0].x[20]$_DFF_PN0_/D``
     - u_corrector
     - setup
     - 0.345049
   * - ``u_corrector.u_cordic.rotation[2].x[10]$_DFF_PN0_/Q``
     - ``u_corrector.u_cordic.rotation[3].y[20]$_DFF_PN0_/D``
     - u_corrector
     - setup
     - 0.352297
   * - ``u_corrector.u_cordic.rotation[1].direction[0]$_DFF_PN0_/Q``
     - ``u_corrector.u_cordic.rotation[1].x[20]$_DFF_PN0_/D``
     - u_corrector
     - setup
     - 0.355246

.. list-table:: Hold, func, fast_1p32V_m40C, 5 worst endpoints
   :header-rows: 1

   * - start
     - end
     - unit
     - check
     - slack (ns)
   * - ``u_engine.g_window_slot[4].word[54]$_DFF_PN0_/Q``
     - ``u_engine.g_window_slot[1].word[54]$_DFF_PN0_/SCD``
     - u_engine
     - hold
     - 0.040699
   * - ``u_engine.g_window_slot[4].word[38]$_DFF_PN0_/Q``
     - ``u_engine.g_window_slot[1].word[10]$_DFF_PN0_/SCD``
     - u_engine
     - hold
     - 0.049204
   * - ``u_engine.g_window_slot[4].word[61]$_DFF_PN0_/Q``
     - ``u_engine.g_window_slot[1].word[14]$_DFF_PN0_/SCD``
     - u_engine
     - hold
     - 0.051315
   * - ``u_engine.g_window_slot[4].word[3]$_DFF_PN0_/Q``
     - ``u_engine.g_window_slot[1].word[44]$_DFF_PN0_/SCD``
     - u_engine
     - hold
     - 0.055033
   * - ``u_engine.g_window_slot[4].word[44]$_DFF_PN0_/Q``
     - ``u_engine.g_window_slot[1].word[28]$_DFF_PN0_/SCD``
     - u_engine
     - hold
     - 0.055304

.. list-table:: Hold, shift, fast_1p32V_m40C, worst endpoint (among the 5 worst of both modes)
   :header-rows: 1

   * - start
     - end
     - unit
     - check
     - slack (ns)
   * - ``u_engine.g_window_slot[4].word[54]$_DFF_PN0_/Q``
     - ``u_engine.g_window_slot[1].word[54]$_DFF_PN0_/SCD``
     - u_engine
     - hold
     - 0.040699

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
     - ``u_capture.sample_count[6]$_DFFE_PN0P_/D``
     - port
     - setup
     - 0.553701
   * - ``spec_*``
     - func
     - ``spec_type[1]``
     - ``u_ingress.table_count[6]$_DFFE_PN0P_/D``
     - port
     - setup
     - 1.285178
   * - ``corr_*``
     - func
     - ``corr_ready``
     - ``u_corrector.u_out_buffer.u_head_gate.u_gate/GATE``
     - port
     - setup
     - 3.327359
   * - ``slot_sync``
     - func
     - ``u_sequencer.slot_sync$_DFF_PN0_/Q``
     - ``slot_sync``
     - u_sequencer
     - output setup
     - 3.221489
   * - ``scan_*``
     - shift
     - ``scan_en``
     - ``u_corrector.word_at_pins$_DFF_PN0_/SCE``
     - port
     - setup
     - 24.548735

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
     - ``cal_data[8]``
     - ``u_capture.packer[40]$_DFF_P_/D``
     - port
     - hold
     - 0.135243
   * - ``spec_*``
     - func
     - ``spec_data[16]``
     - ``u_ingress.write_data[48]$_DFF_P_/D``
     - port
     - hold
     - 0.107383
   * - ``corr_*``
     - func
     - ``u_corrector.u_out_buffer.corr_data[19]$_DFF_PN0_/Q``
     - ``corr_data[19]``
     - u_corrector
     - output hold
     - 0.177807
   * - ``slot_sync``
     - func
     - ``u_sequencer.slot_sync$_DFF_PN0_/Q``
     - ``slot_sync``
     - u_sequencer
     - output hold
     - 0.350211
   * - ``scan_*``
     - shift
     - ``scan_in[4]``
     - ``u_engine.g_window_slot[7].word[35]$_DFF_PN0_/SCD``
     - port
     - hold
     - 0.061725
