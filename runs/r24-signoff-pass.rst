r24: recorded sign-off of release 1.2, SIGNOFF PASS
===================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 9d7d6d8 beside the locked limits,
with an empty home folder and eight threads, in 34 minutes. It rebuilt every stage from synthesis to the
GDS, the ECO stage included, the views and the whole sign-off run, then the own checks. The sign-off command
gave SIGNOFF PASS with 30 checks passed and wrote its 19 figures to ``runs/signoff.csv``, and all seven own
steps passed: the views, the worst paths, the scan shift through all eight chains of the final netlist with
every SRAM's BIST enables held low, the four-state reset, the clock report, and the floorplan check of the
final layout with every spare where placement fixed it.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1929 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sjs: 30 passed; not applicable: frozen, levels, faults, record
   SCAN PASS
   XPROP PASS
   pass: all 9772 clock pins at the typ corner are within 150 ps
   spares against the placed layout: 486 placed, 486 final, 0 changed
   floorplan check: pass
   signoff: 7 passed, 0 failed

The layout is run r21's with one buffer more at placement, at ``test_mode``'s pin (run r22); the repairs and
routes after it differ. The final DEF is byte-identical to the one built in the working folder at the same
commit, on which the density rules (``signoff run signoff/sjs_density.toml --only drc``) and the memory
test's power (``signoff run signoff/sjs_mbist_power.toml --only power``) ran. The committed views equalled the
rebuilt ones (``rebuilt``), the mutants' three survivors are release 1.1's, and ``rtl`` rests 160 of 11,399
compare points on 20,000 random cycles (release 1.1: 106 to 126).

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
     - ``u_engine.u_butterfly.difference_i1[10]$_DFF_PN0_/Q``
     - ``u_engine.u_butterfly.product_iq2[31]$_DFF_PN0_/D``
     - +0.398
   * - setup, func, slow
     - ``u_corrector.u_cordic.rotation[1].y[6]$_DFF_PN0_/Q``
     - ``u_corrector.u_cordic.rotation[2].x[19]$_DFF_PN0_/D``
     - +0.458
   * - hold, both modes, fast
     - ``u_engine.u_butterfly.twiddle_i1[4]$_DFF_PN0_/Q``
     - ``u_engine.reference_pin[14]$_DFF_PN0_/SCD``
     - +0.126
   * - hold, func, fast
     - ``spare19_flop_0/Q``
     - ``u_corrector.u_cordic.start_x[5]$_DFF_PN0_/SCD``
     - +0.133

The worst port paths are ``cal_data[13]`` to the sample packer at +0.705 ns (setup, slow) and ``scan_en`` to
a scan enable at +0.139 ns (hold, fast). A spare flip-flop's scan output is among the worst hold paths, as
any link of a chain can be.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (release 1.1)
     - r24
   * - setup slack, func, slow
     - +0.333 ns
     - +0.398 ns
   * - setup slack, shift, slow
     - +15.766 ns
     - +11.171 ns (the flow's bound on the reset bypass is now the shift mode's, run r18)
   * - hold slack, fast (both modes)
     - +0.119 ns
     - +0.126 ns
   * - hold slack, slow
     - +0.355 ns
     - +0.403 ns
   * - synthesized cells, all (without buffers and ties)
     - 21,647 (21,154)
     - 21,713 (21,251), from the flow's new reset bound (run r18)
   * - flip-flops, clock gates in the RTL, gate copies
     - 3,132, 61, 13
     - 3,186 with 54 spares, 61, 14
   * - placed cells, cell area, utilization
     - 28,624, 450,378 um2, 60.3%
     - 28,239 with 486 spares, 447,997 um2, 60.2%
   * - spare groups, cells, area, farthest flip-flop from a group
     -
     - 27, 486, 7,495 um2, 192.2 um
   * - buffers of the tree builder, SRAM clock buffers
     - 688, 14
     - 761, 14
   * - delay cells from hold repair
     - 372
     - 249, and 27 spare delay cells
   * - worst clock-tree pin slew at typical (own clock report)
     - 115 ps
     - 104 ps
   * - clock slew at register pins, typical (sign-off)
     - 42 ps
     - 42 ps
   * - register clock arrival at slow, min / mean / max (own clock report)
     - 1.646 / 1.750 / 1.953 ns
     - 1.726 / 1.852 / 2.117 ns
   * - SRAM clock arrival at slow, min / mean / max
     - 1.012 / 1.118 / 1.204 ns
     - 1.141 / 1.221 / 1.311 ns
   * - clock skew at the registers, slow / fast (own clock report)
     - 0.307 / 0.093 ns
     - 0.391 / 0.130 ns
   * - power on the workload, typical
     - 31.1 mW
     - 31.3 mW, 0.28 mW of it in the spare flip-flops' clock pins
   * - power during the memory test, typical
     - 32.6 mW
     - 32.7 mW
   * - static IR drop, worst rail
     - 0.044% (0.53 mV)
     - 0.07% (0.79 mV, VDD)
   * - south inputs' load
     - 2.9 to 4.1 fF
     - 2.9 to 4.0 fF, 9.6 fF on ``scan_en``
   * - worst port slack, setup / hold
     - +0.719 / +0.119 ns
     - +0.705 / +0.139 ns
   * - DRC markers (extra rules), LVS
     - 0, clean
     - 0, clean

The bench figures are unchanged: ``slot_cycles`` 1,038, ``latency_cycles`` 12, ``delta_cycles`` 1,194,
``sweeps`` 10, ``mbist_cycles`` 10,255. The clock skew and insertion grew with the 54 ungated sinks and the
moved leaves; the setup and hold margins grew too. ``scan_en``'s buffer at its pin was sized up from
``sg13g2_buf_2`` to ``sg13g2_buf_8`` for the 54 more scan enables. The IR drop rose with the corrected feed
points (commit 1fa2b18) and the new layout, far inside the 3% limit. The setup slack at slow with the metal
fill, in the flow's own extraction, is +0.274 ns (release 1.1: +0.198 ns).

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
     - 28.66%
   * - GatPoly
     - 15%
     - 16.08%
     - 16.08%
   * - Metal1
     - 35%
     - 32.49%
     - 32.45%
   * - Metal2
     - 35%
     - 27.19%
     - 27.52%
   * - Metal3
     - 35%
     - 32.17%
     - 32.26%
   * - Metal4
     - 35%
     - 32.95%
     - 33.20%
   * - Metal5
     - 35%
     - 33.66%
     - 33.66%
   * - TopMetal1
     - 25%
     - 43.52%
     - 43.52%
