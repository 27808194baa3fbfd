r42: recorded sign-off of release 2.2, both configurations, SIGNOFF PASS
========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 24ae42f beside the locked limits,
with an empty home folder and eight threads, in 61 minutes, while a clean-checkout run of the test command
shared the machine. It synthesized once and then built both configurations side by side, each through every
stage to the GDS, its views and footprint check, its whole sign-off run and its own checks. Both sign-off runs
ended in SIGNOFF PASS with 31 checks, ``sjs_c`` with every item of its own on the first whole run, and wrote
their figures to ``runs/signoff.csv``: 19 rows for ``sjs``, equal to run r38's, and 19 new rows for ``sjs_c``.
All ten own steps of ``sjs`` passed, the comparison of its final DEF with release 2.1's fingerprint among them,
and all nine of ``sjs_c``. Both final DEFs are byte-identical to the working folder's.

.. code-block:: text

   footprint: PASS, build/sjs_c/views/sjs.lef has the size (1649.28 x 963.9 um), the 123 pins with their
   163 rectangles and the order of the 94 north, 27 south pins of views/sjs_1_3.pins.csv at a height of 963.9 um
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        39 of 39 items passed, 230 s
   PASS  clocks       10 of 10 items passed, 438 s
   PASS  power        3 of 3 items passed, 563 s
   PASS  ir           2 of 2 items passed, 687 s
   PASS  lvs          11 of 11 items passed, 794 s
   PASS  drc          3 of 3 items passed, 2579 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       23 of 23 items passed, 268 s
   SIGNOFF PASS sjs_c: 31 passed; not applicable: frozen, levels, record
   signoff sjs_c: 9 passed, 0 failed
   PASS  drc          3 of 3 items passed, 3208 s
   SIGNOFF PASS sjs: 31 passed; not applicable: frozen, levels, record
   fingerprint of build/sjs/final/sjs.def against eco/release_2_1.fingerprint: equal
   signoff sjs: 10 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``sjs_c``
     - ``sjs``, release 2.1
   * - die area (um2), goal at most 1,589,741 for ``sjs_c``
     - 1,589,741 (1,649.28 x 963.90 um)
     - 1,720,661 (1,649.28 x 1,043.28 um)
   * - synthesized cells, placed cells
     - 23,410 (shared), 29,362
     - 23,410, 29,351
   * - cell area (um2)
     - 463,412
     - 464,911
   * - power on the workload at typical (mW)
     - 32.46 (SRAMs 11.37, clock 5.31, registers 9.10, logic 6.67)
     - 32.58 (11.37, 5.40, 9.11, 6.70)
   * - SRAMs by the kit's typical tables (``make signoff``'s power step)
     - 12.87 mW, so about 33.96 mW in all
     - 12.87 mW, about 34.1 mW
   * - setup, ``func``, slow
     - +0.336 ns (butterfly, ``product_qi2`` to ``term_q3``)
     - +0.313 ns
   * - hold, ``func``, slow and fast
     - +0.350 ns, +0.113 ns
     - +0.280 ns, +0.103 ns
   * - ``shift``, setup at slow, hold at fast
     - +12.99 ns, +0.113 ns
     - +12.16 ns, +0.103 ns
   * - worst port group, setup at slow and hold at fast
     - +0.427 ns (``cal_*``), +0.159 ns (``spec_*``)
     - +0.321 ns, +0.132 ns
   * - clock skew, insertion at slow
     - 0.196 ns, 1.74 ns
     - 0.253 ns, 1.81 ns
   * - worst clock-tree pin at typical (own clock report)
     - 110 ps of 9,798 pins
     - 115 ps
   * - port skew
     - 0.111 ns
     - 0.134 ns
   * - static IR drop
     - 0.060% (0.72 mV), 189 feed points a net
     - 0.076% (0.91 mV), 210 a net
   * - DRC with the extra rules, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - ``rtl`` check, compare points on random cycles
     - 173 of 11,708
     - 157 of 11,708

The hold and setup slacks of ``sjs_c`` lie on the same kinds of path as release 2.1's: the butterfly's
product at slow and a scan data input behind a product register at fast. ``make signoff`` wrote the worst
paths to ``build/CONFIG/signoff-full/paths.rst`` and the power by part to ``power.txt``.

Not part of this run: the density rules and the memory test's power, which sign-off's main run leaves out.
Both ran in the working folder on the same layout (``signoff/sjs_c_density.toml`` and
``signoff/sjs_c_mbist_power.toml``):

.. code-block:: text

   FAIL  drc          3 of 11 items passed, 773 s          (sjs_c, density rules alone)
   Activ      Density % = 29.82%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 15.79%  [Min = 15.00%]
   Metal1     Density % = 33.90%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 26.18%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 31.54%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 32.15%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 32.97%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 43.47%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   figures: power_mw=37.762                                  (sjs_c, memory test)

Release 2.1's layout, run through the same density rules in the working folder (``signoff/sjs_density.toml``,
641 s), reads Activ 28.89%, GatPoly 16.02%, Metal1 32.75%, Metal2 27.07%, Metal3 32.19%, Metal4 32.85%, Metal5
33.13% and TopMetal1 43.52%. The density rules of ``sjs_c`` fail the same rules as release 2.1's: the global minimums on Activ, Metal1 to Metal5 and
TopMetal2, and one Metal2 window of 800 x 800 um (``M2Fil.h``), here at (800, 564) um. The chip's fill counts
these ('Fill' of the integration notes). The memory test draws 37.76 mW on ``sjs_c`` against 37.9 mW on
release 2.1.

Also in the working folder on the same layout: the metal-only change's self-tests on ``sjs_c`` (``make
eco-selftests CONFIG=sjs_c``: fingerprint 5, patch list 12, floorplan check with a patched layout and GDS
comparison 4, all refusals seen).
