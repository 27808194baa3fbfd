r17: release run of release 1.1
===============================

The release commit b35635c was checked out clean beside the locked limits, with an empty home folder, and
three commands were run there in turn:

- ``make signoff`` (8 threads, 47 minutes, 45 of them in the DRC deck with the kit's extra rules) rebuilt
  every stage, the ECO stage included, the views and the whole sign-off run, then ran the own checks. SIGNOFF
  PASS with 31 checks passed: ``record`` found all 21 recorded figures equal to those of run r15 in
  ``runs/signoff.csv``, and ``rebuilt`` found the four committed views equal to the rebuilt ones. Every own
  check passed (views, worst paths, scan shift through all eight chains on the final netlist with every
  SRAM's BIST enables held low, four-state reset, clock report with each ``A_BIST_CLK`` on the net of its
  ``A_CLK``). The final DEF is byte-identical to run r15's, and every figure of the report equals r15's but
  the RTL simulation time, so the figures and paths of r15 are this run's too.
- ``signoff run signoff/sjs.toml --release`` on the same build (10 minutes) gave SIGNOFF PASS with nothing
  open (``release: true`` and nothing left out in its report). At a release of over 10,000 cells the sign-off
  command runs the kit's main DRC rules without the extra ones; the extra rules passed in the first run.
- ``make views views-selftest`` found every view current, ran the clock sessions again and saw every
  self-test refusal fail as it must.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sjs: 31 passed; not applicable: frozen, levels, faults
   pass: all 9368 clock pins at the typ corner are within 150 ps
   pass: in every session all 7 SRAMs have A_BIST_CLK on the net of A_CLK
   signoff: 6 passed, 0 failed
   SIGNOFF PASS sjs: 31 passed; not applicable: frozen, levels, faults      (--release)

The density rules are not part of these runs; run r16 records them on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r17
   * - setup slack, func / shift, slow
     - +0.333 / +15.766 ns
     - +0.333 / +15.766 ns
   * - hold slack, fast / slow
     - +0.119 / +0.355 ns
     - +0.119 / +0.355 ns
   * - placed cells, cell area
     - 28,624, 450,378 um2
     - 28,624, 450,378 um2
   * - power, IR drop
     - 31.1 mW, 0.044%
     - 31.1 mW, 0.044%
   * - worst clock-tree pin slew at typical
     - 115 ps
     - 115 ps
   * - ``bench_mbist_cycles``
     - 10,255
     - 10,255

One note differs between the runs: sign-off's ``rtl`` check rested 126 of 11,399 compare points on random
cycles in r15 and 108 in r17, in the corrector's rotation registers and the butterfly's products.
