r15: recorded sign-off of the memory test's layout, SIGNOFF PASS
================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 4cb0e78, beside the locked limits,
with an empty home folder. It rebuilt every stage from synthesis on the frozen outline, the ECO stage
included, built the hand-off views, ran the whole sign-off command with ``--record`` and then the own checks.
It took about 48 minutes on 8 threads beside other runs, 43 of them in the DRC deck with the kit's extra
rules. The command gave SIGNOFF PASS with 30 checks passed (``frozen``, ``levels``, ``faults`` and ``record``
not applicable), and ``rebuilt`` found the four committed views equal to the rebuilt ones. Every own check
passed: the views and their self-checks, the scan shift through all eight chains with every SRAM's BIST
enables held low, the four-state reset and the clock report, which also found every ``A_BIST_CLK`` on the
net of its ``A_CLK``. ``runs/signoff.csv`` comes from this run and replaces release 1.0's record of run r10.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 91 s
   PASS  electrical   19 of 19 items passed, 86 s
   PASS  placement    3 of 3 items passed, 30 s
   PASS  mutants      2 of 2 items passed, 313 s
   PASS  drc          3 of 3 items passed, 2581 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS sjs: 30 passed; not applicable: frozen, levels, faults, record
   pass: all 9368 clock pins at the typ corner are within 150 ps
   pass: in every session all 7 SRAMs have A_BIST_CLK on the net of A_CLK
   signoff: 6 passed, 0 failed

Compared with release 1.0 (run r12), the block has the memory test, the south pins east of the window store
with a buffer at each input, the flow's corner factors on the extracted capacitance and the ECO stage. The
worst setup path is again in the butterfly (difference to product); the collars' compare registers follow
within 17 ps. Each ``A_BIST_EN`` arrives 1.63 ns inside its bound of 4.35 ns. The mutants' three survivors
are those of release 1.0 (the sequencer's ``pending_no_peak`` reset and two in the engine's pass control),
and none lies in the memory test's RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (release 1.0)
     - r15
   * - setup slack, func, slow
     - +0.098 ns
     - +0.333 ns
   * - setup slack, shift, slow
     - +0.312 ns
     - +15.766 ns (reset bound now half of the 40 ns period)
   * - hold slack, fast (both modes)
     - +0.080 ns
     - +0.119 ns
   * - hold slack, slow
     - +0.255 ns
     - +0.355 ns
   * - synthesized cells, all (without buffers and ties)
     - 19,854 (19,363)
     - 21,647 (21,154)
   * - flip-flops, clock gates in the RTL
     - 2,826, 53
     - 3,132, 61
   * - placed cells
     - 26,445
     - 28,624
   * - cell area, utilization
     - 408,969 um2, 57.8%
     - 450,378 um2, 60.3%
   * - clock buffers, clock-gate copies
     - 766, 12
     - 716, 13
   * - delay cells from hold repair
     - 258
     - 372
   * - worst clock-tree pin slew at typical (own clock report)
     - 142 ps
     - 115 ps
   * - clock slew at register pins, typical (sign-off)
     - 41 ps
     - 42 ps
   * - clock skew at the registers, slow (own clock report)
     - 0.268 ns
     - 0.307 ns
   * - power on the workload, typical
     - 29.6 mW
     - 31.1 mW
   * - power during the memory test, typical (``sjs_mbist_power.toml``)
     - no memory test
     - 32.6 mW
   * - static IR drop
     - 0.045% (0.53 mV)
     - 0.044% (0.53 mV)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - ``bench_mbist_cycles``
     - no memory test
     - 10,255
   * - south input pin capacitance, slow (Liberty model)
     - up to 104 fF (``scan_in``)
     - 2.9 to 4.1 fF

The memory test's power comes from ``signoff run signoff/sjs_mbist_power.toml --only power`` on the same
layout, over the first whole test of the bench's ``mbist`` run (59,000 to 147,000 ns).

Worst paths
-----------

The tables below were written by ``flow/signoff_paths.py`` from this run's timing reports, after the
``mbist_*`` group was added to the script. The report keeps one path for each endpoint, so a group's figure
is the worst over the endpoints whose worst path touches the group.

Read from the run's ``build/signoff-full``, relative to its checkout:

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
   * - ``u_engine.u_butterfly.difference_i1[6]$_DFF_PN0_/Q``
     - ``u_engine.u_butterfly.product_iq2[30]$_DFF_PN0_/D``
     - u_engine
     - setup
     - 0.333328
   * - ``u_engine.u_butterfly.difference_i1[6]$_DFF_PN0_/Q``
     - ``u_engine.u_butterfly.product_iq2[29]$_DFF_PN0_/D``
     - u_engine
     - setup
     - 0.346511
   * - ``u_sweep0.u_ram/A_DOUT[14]``
     - ``u_sweep0.u_collar.mismatch[1]$_DFF_PN0_/D``
     - u_sweep0
     - setup
     - 0.350402
   * - ``u_sweep0.u_ram/A_DOUT[18]``
     - ``u_sweep0.u_collar.mismatch[2]$_DFF_PN0_/D``
     - u_sweep0
     - setup
     - 0.359951
   * - ``u_engine.u_butterfly.difference_i1[6]$_DFF_PN0_/Q``
     - ``u_engine.u_butterfly.product_ii2[31]$_DFF_PN0_/D``
     - u_engine
     - setup
     - 0.369696

.. list-table:: Hold, func, fast_1p32V_m40C, 5 worst endpoints
   :header-rows: 1

   * - start
     - end
     - unit
     - check
     - slack (ns)
   * - ``scan_in[6]``
     - ``u_engine.g_window_slot[4].word[54]$_DFF_PN0_/SCD``
     - port
     - hold
     - 0.119100
   * - ``u_engine.g_window_slot[3].word[27]$_DFF_PN0_/Q``
     - ``u_engine.g_window_slot[2].word[47]$_DFF_PN0_/SCD``
     - u_engine
     - hold
     - 0.121787
   * - ``u_engine.g_window_slot[3].word[56]$_DFF_PN0_/Q``
     - ``u_engine.u_butterfly.term_i3[13]$_DFF_PN0_/SCD``
     - u_engine
     - hold
     - 0.122519
   * - ``u_engine.g_window_slot[3].word[52]$_DFF_PN0_/Q``
     - ``u_engine.u_butterfly.term_i3[12]$_DFF_PN0_/SCD``
     - u_engine
     - hold
     - 0.127024
   * - ``u_engine.g_window_slot[5].word[14]$_DFF_PN0_/Q``
     - ``u_engine.g_window_slot[3].word[26]$_DFF_PN0_/SCD``
     - u_engine
     - hold
     - 0.130702

.. list-table:: Hold, shift, fast_1p32V_m40C, worst endpoint (among the 5 worst of both modes)
   :header-rows: 1

   * - start
     - end
     - unit
     - check
     - slack (ns)
   * - ``scan_in[6]``
     - ``u_engine.g_window_slot[4].word[54]$_DFF_PN0_/SCD``
     - port
     - hold
     - 0.119100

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
     - 0.719063
   * - ``spec_*``
     - func
     - ``spec_type[0]``
     - ``u_ingress.u_pair_gate.u_gate/GATE``
     - port
     - setup
     - 0.875840
   * - ``corr_*``
     - func
     - ``corr_ready``
     - ``u_corrector.u_out_buffer.u_head_gate.u_gate/GATE``
     - port
     - setup
     - 3.038047
   * - ``slot_sync``
     - func
     - ``u_sequencer.slot_sync$_DFF_PN0_/Q``
     - ``slot_sync``
     - u_sequencer
     - output setup
     - 3.089138
   * - ``mbist_*``
     - func
     - ``u_mbist.mbist_fail[1]$_DFFE_PN0P_/Q``
     - ``mbist_fail[1]``
     - u_mbist
     - output setup
     - 2.670598
   * - ``scan_*``
     - shift
     - ``scan_en``
     - ``u_corrector.capture1[30]$_DFF_PN0_/SCE``
     - port
     - setup
     - 24.268299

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
     - ``cal_data[13]``
     - ``u_capture.packer[45]$_DFF_P_/D``
     - port
     - hold
     - 0.173204
   * - ``spec_*``
     - func
     - ``spec_data[6]``
     - ``u_ingress.write_data[38]$_DFF_P_/D``
     - port
     - hold
     - 0.155943
   * - ``corr_*``
     - func
     - ``u_corrector.u_out_buffer.corr_data[3]$_DFF_PN0_/Q``
     - ``corr_data[3]``
     - u_corrector
     - output hold
     - 0.213359
   * - ``slot_sync``
     - func
     - ``u_sequencer.slot_sync$_DFF_PN0_/Q``
     - ``slot_sync``
     - u_sequencer
     - output hold
     - 0.397075
   * - ``mbist_*``
     - func
     - ``mbist_start``
     - ``u_mbist.start_seen$_DFF_PN0_/D``
     - port
     - hold
     - 0.243861
   * - ``scan_*``
     - shift
     - ``scan_in[6]``
     - ``u_engine.g_window_slot[4].word[54]$_DFF_PN0_/SCD``
     - port
     - hold
     - 0.119100
