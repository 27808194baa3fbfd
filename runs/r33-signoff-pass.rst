r33: recorded sign-off of release 2.0, SIGNOFF PASS
===================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 95f5b52 beside the locked limits,
with an empty home folder and eight threads, in 47 minutes. It rebuilt every stage from synthesis to the GDS,
the views and the footprint check, the whole sign-off run and the own checks. The sign-off command gave
SIGNOFF PASS at 7.69 ns with 31 checks passed and wrote its 19 figures to ``runs/signoff.csv``, and all eight
own steps passed. The final DEF is byte-identical to the one built in the working folder at commit c658e03,
on which the memory test's power and the density rules ran.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 2438 s
   PASS  faults       23 of 23 items passed, 187 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sjs: 31 passed; not applicable: frozen, levels, record
   footprint: PASS, build/sjs/views/sjs.lef has the size (1649.28 x 1043.28 um), the 123 pins with their
   163 rectangles and the order of the 94 north, 27 south pins of views/sjs_1_3.pins.csv
   SCAN PASS
   XPROP PASS
   pass: all 9696 clock pins at the typ corner are within 150 ps
   floorplan check: pass
   signoff: 8 passed, 0 failed

``make base-fingerprint`` then wrote ``eco/release_2_0.fingerprint`` from this run's final DEF.

Worst paths
-----------

From ``flow/signoff_paths.py`` on this run's reports:

.. list-table::
   :header-rows: 1

   * - check
     - start
     - end
     - slack (ns)
   * - setup, func, slow
     - ``u_sweep1.u_ram/A_DOUT[28]``
     - ``u_sweep1.u_collar.mismatch[7]$_DFF_PN0_/D``
     - +0.272
   * - hold, both modes, fast
     - ``u_engine.work_pin[63]$_DFF_PN0_/Q``
     - ``u_work0.u_collar.mismatch[14]$_DFF_PN0_/SCD``
     - +0.120
   * - setup, ``cal_*`` port, slow
     - ``cal_valid``
     - ``u_capture.u_packer_gate.u_gate_far/GATE``
     - +0.464
   * - hold, ``cal_*`` port, fast
     - ``cal_data[8]``
     - ``u_capture.packer[40]$_DFF_P_/D``
     - +0.167

The five worst setup paths are the memory test's compares at sweep buffer 1, whose SRAM clock has the least
lead (0.353 ns).

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r24, r27), 8.70 ns
     - r33, 7.69 ns
   * - setup slack, func, slow
     - +0.398 ns
     - +0.272 ns
   * - hold slack, slow / fast
     - +0.403 / +0.126 ns
     - +0.359 / +0.120 ns
   * - setup / hold slack, shift
     - +11.171 / +0.126 ns
     - +11.981 / +0.120 ns
   * - worst port slack, setup / hold
     - +0.705 / +0.139 ns
     - +0.464 / +0.167 ns
   * - synthesized cells, all (without buffers and ties)
     - 21,713 (21,251), release 1.3's patched RTL 21,650
     - 22,902 (22,392)
   * - flip-flops with the 54 spares, scan chains
     - 3,186, 398 and 399
     - 3,252, 406 and 407
   * - placed cells, cell area, utilization
     - 28,239, 447,997 um2, 60.2%
     - 29,011, 457,817 um2, 60.8%
   * - placed utilization without the memory test and spares
     - 0.565
     - 0.571 (bound 0.58)
   * - clock skew and insertion at slow (sign-off)
     - 0.391 ns (own report)
     - 0.259 ns, 1.684 ns
   * - register clock arrival at slow, min / mean / max (own clock report)
     - 1.726 / 1.852 / 2.117 ns
     - 1.512 / 1.648 / 1.776 ns
   * - worst clock-tree pin at typical (own clock report)
     - 104 ps
     - 102 ps
   * - power on the workload, typical
     - 31.3 mW
     - 35.4 mW
   * - power during the memory test, typical
     - 32.7 mW
     - 37.4 mW
   * - static IR drop, worst rail
     - 0.07% (0.79 mV)
     - 0.051% (0.61 mV)
   * - DRC markers with the extra rules, LVS
     - 0, clean
     - 0, clean

The bench figures are release 1.3's: ``slot_cycles`` 1,038, ``latency_cycles`` 12, ``delta_cycles`` 1,194,
``sweeps`` 10, ``mbist_cycles`` 10,255. The mutants' three survivors are release 1.x's, coverage reaches all
lines and 99.8% of the branches, and ``rtl`` rests 107 of 11,597 compare points, the butterfly's products, on
20,000 random cycles. The unit benches of the control logic, the corrector and the engine pass unchanged on
this RTL (``tb/unit/*/run.sh``, run in the working folder). The memory test's power comes from
``signoff run signoff/sjs_mbist_power.toml --only power`` on this layout, over the first whole test of the
``mbist`` run (52,000 to 130,500 ns at 7.69 ns). The flow's own extraction with the metal fill reads +0.220 ns
of setup at slow and +0.126 ns of hold at fast.

Density
-------

``signoff run signoff/sjs_density.toml --only drc`` on this layout's GDS (522 s) fails the same rules as
releases 1.1 to 1.3: the global minimums on Activ, Metal1 to Metal5 and TopMetal2, and one Metal2 window at
(800, 643) um (``M2Fil.h``). The chip's fill counts these, as the integration notes say ('Fill').

.. list-table::
   :header-rows: 1

   * - layer
     - global minimum
     - release 1.2 (r24)
     - this layout
   * - Activ
     - 35%
     - 28.66%
     - 28.78%
   * - GatPoly
     - 15%
     - 16.08%
     - 16.03%
   * - Metal1
     - 35%
     - 32.45%
     - 32.61%
   * - Metal2
     - 35%
     - 27.52%
     - 27.18%
   * - Metal3
     - 35%
     - 32.26%
     - 32.24%
   * - Metal4
     - 35%
     - 33.20%
     - 33.27%
   * - Metal5
     - 35%
     - 33.66%
     - 34.05%
   * - TopMetal1
     - 25%
     - 43.52%
     - 43.52%
