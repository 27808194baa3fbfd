r21: recorded sign-off of a first release 1.2 candidate, SIGNOFF PASS
=====================================================================

This layout became release 1.2's first candidate (commit 1fdd9f4, release run r23). Its ``test_mode`` drives
a buffer 118 um from its pin ('South inputs'), and run r24's layout, with that buffer back at the pin,
replaced it as release 1.2.

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit f262732 beside the locked limits,
with an empty home folder and eight threads, in 43 minutes. It rebuilt every stage from synthesis to the GDS,
the ECO stage included, the views and the whole sign-off run, then the own checks. The sign-off command gave
SIGNOFF PASS with 30 checks passed and wrote its 19 figures to ``runs/signoff.csv``, and all seven own steps
passed: the views, the worst paths, the scan shift through all eight chains of the final netlist with every
SRAM's BIST enables held low, the four-state reset, the clock report, and the floorplan check of the final
layout with every spare where placement fixed it.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2465 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sjs: 30 passed; not applicable: frozen, levels, faults, record
   SCAN PASS
   XPROP PASS
   pass: all 9772 clock pins at the typ corner are within 150 ps
   pass: in every session all 7 SRAMs have A_BIST_CLK on the net of A_CLK
   spares against the placed layout: 486 placed, 486 final, 0 changed
   floorplan check: pass
   signoff: 7 passed, 0 failed

The final DEF is byte-identical to the one built in the working folder at the same commit, on which the
density rules (``signoff run signoff/sjs_density.toml --only drc``) and the memory test's power
(``signoff run signoff/sjs_mbist_power.toml --only power``) ran. The committed views equalled the rebuilt
ones (``rebuilt``), the mutants' three survivors are release 1.1's, and ``rtl`` rests 153 of 11,399 compare
points on 20,000 random cycles (release 1.1: 106 to 126).

Worst paths
-----------

From ``flow/signoff_paths.py`` on this run's reports (``build/signoff-full`` of the checkout):

.. list-table::
   :header-rows: 1

   * - check
     - start
     - end
     - slack (ns)
   * - setup, func, slow
     - ``u_engine.u_butterfly.difference_i1[0]$_DFF_PN0_/Q``
     - ``u_engine.u_butterfly.product_ii2[31]$_DFF_PN0_/D``
     - +0.438
   * - setup, func, slow
     - ``u_reference.u_ram/A_DOUT[13]``
     - ``u_reference.u_collar.mismatch[1]$_DFF_PN0_/D``
     - +0.446
   * - setup, func, slow
     - ``u_corrector.u_cordic.rotation[1].y[6]$_DFF_PN0_/Q``
     - ``u_corrector.u_cordic.rotation[2].x[19]$_DFF_PN0_/D``
     - +0.446
   * - hold, both modes, fast
     - ``u_engine.twiddle_pin[27]$_DFF_PN0_/Q``
     - ``u_engine.reference_pin[5]$_DFF_PN0_/SCD``
     - +0.124
   * - hold, func, fast
     - ``u_engine.write_data[21]$_DFF_PN0_/Q``
     - ``u_work1.u_ram/A_DIN[21]``
     - +0.124

The worst port paths are ``cal_data[7]`` to the sample packer at +0.633 ns (setup, slow) and ``scan_in[5]``
to the first flip-flop of its chain at +0.144 ns (hold, fast).

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (release 1.1)
     - r21
   * - setup slack, func, slow
     - +0.333 ns
     - +0.438 ns
   * - setup slack, shift, slow
     - +15.766 ns
     - +11.524 ns (the flow's bound on the reset bypass is now the shift mode's, run r18)
   * - hold slack, fast (both modes)
     - +0.119 ns
     - +0.124 ns
   * - hold slack, slow
     - +0.355 ns
     - +0.362 ns
   * - synthesized cells, all (without buffers and ties)
     - 21,647 (21,154)
     - 21,713 (21,251), from the flow's new reset bound (run r18)
   * - flip-flops, clock gates in the RTL, gate copies
     - 3,132, 61, 13
     - 3,186 with 54 spares, 61, 14
   * - placed cells, cell area, utilization
     - 28,624, 450,378 um2, 60.3%
     - 28,246 with 486 spares, 449,204 um2, 60.3%
   * - spare groups, cells, area, farthest flip-flop from a group
     -
     - 27, 486, 7,495 um2, 192.2 um
   * - buffers of the tree builder, SRAM clock buffers
     - 688, 14
     - 761, 14
   * - delay cells from hold repair
     - 372
     - 266, and 27 spare delay cells
   * - worst clock-tree pin slew at typical (own clock report)
     - 115 ps
     - 140 ps
   * - clock slew at register pins, typical (sign-off)
     - 42 ps
     - 43 ps
   * - register clock arrival at slow, min / mean / max (own clock report)
     - 1.646 / 1.750 / 1.953 ns
     - 1.690 / 1.835 / 2.063 ns
   * - SRAM clock arrival at slow, min / mean / max
     - 1.012 / 1.118 / 1.204 ns
     - 1.140 / 1.210 / 1.310 ns
   * - clock skew at the registers, slow / fast (own clock report)
     - 0.307 / 0.093 ns
     - 0.373 / 0.135 ns
   * - power on the workload, typical
     - 31.1 mW
     - 31.5 mW, 0.28 mW of it in the spare flip-flops' clock pins
   * - power during the memory test, typical
     - 32.6 mW
     - 32.7 mW
   * - static IR drop, worst rail
     - 0.044% (0.53 mV)
     - 0.08% (0.99 mV, VDD)
   * - wire length
     - 1,987,700 um
     - 1,947,770 um
   * - worst port slack, setup / hold
     - +0.719 / +0.119 ns
     - +0.633 / +0.144 ns
   * - DRC markers (extra rules), LVS
     - 0, clean
     - 0, clean

The bench figures are unchanged: ``slot_cycles`` 1,038, ``latency_cycles`` 12, ``delta_cycles`` 1,194,
``sweeps`` 10, ``mbist_cycles`` 10,255. The clock skew and insertion grew with the 54 ungated sinks and the
moved leaves; setup and hold margins grew too. The IR drop rose with the corrected feed points (commit
1fa2b18) and the new layout; it is far inside the 3% limit. The setup slack at slow with the metal fill, in
the flow's own extraction, is +0.277 ns (release 1.1: +0.198 ns).

South inputs
------------

The ``scan_in`` pins and ``mbist_start`` load the chip with 2.8 to 4.1 fF in the Liberty models, each with
one buffer at its pin. ``scan_en`` drives one buffer at its pin too, which the repairs sized up from
``sg13g2_buf_2`` to ``sg13g2_buf_8`` for the 54 more scan enables, so it loads 9.6 fF (release 1.1: 4.0 fF).
``test_mode`` loads 16.1 fF: global placement's timing repair left a buffer of the kind that the
placement stage takes out as a rebuffer chain (``rebuffer424``) on ``test_mode``, the south-input step took it
for the port's buffer and put it at the pin, and the removal then took it away, so that the port drives a
repair buffer 118 um north of its pin. Release 1.1 had 2.9 to 4.1 fF on every south input. Run r22 tried
the fix.

Density
-------

The density rules on this layout's GDS fail the same rules as release 1.1's (run r16): the global minimums on
Activ, Metal1 to Metal5 and TopMetal2, and one Metal2 window at (800, 643) um (``M2Fil.h``). The chip's fill
counts these, as the integration notes say ('Fill').

.. list-table::
   :header-rows: 1

   * - layer
     - global minimum
     - r16 (release 1.1)
     - this layout
   * - Activ
     - 35%
     - 28.70%
     - 28.69%
   * - GatPoly
     - 15%
     - 16.08%
     - 16.09%
   * - Metal1
     - 35%
     - 32.49%
     - 32.47%
   * - Metal2
     - 35%
     - 27.19%
     - 27.58%
   * - Metal3
     - 35%
     - 32.17%
     - 32.33%
   * - Metal4
     - 35%
     - 32.95%
     - 33.27%
   * - Metal5
     - 35%
     - 33.66%
     - 33.64%
   * - TopMetal1
     - 25%
     - 43.52%
     - 43.52%
