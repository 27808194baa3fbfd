r13: first sign-off of the layout with the memory test, SIGNOFF FAIL
====================================================================

``make signoff`` ran from a clean checkout of commit e15def8, the first complete layout with the memory test,
beside the locked limits and with an empty home folder, without ``--record``. The command gave SIGNOFF FAIL
with 27 checks passed and four failed: ``placement``, ``slack``, ``rebuilt`` and ``record``. The own clock
report failed as well. Every functional check passed on the new RTL: bench (15 of 15 items), coverage (100%
of lines, 99.8% of branches), mutants (29 of 30 and 18 of 20), gatesim, equivalence, the rtl check, LVS and
DRC with the kit's extra rules, and the goals, among them ``bench_mbist_cycles`` = 10,255.

.. code-block:: text

   FAIL  placement    2 of 3 items passed
           fail legal: check_placement: region placement (39): fanout6093, fanout8146 and 37 more
   FAIL  slack        37 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.14197 ns (at least 0), u_engine.issue3[2]$_DFF_PN0_/Q to
                u_engine.u_butterfly.difference_i1[15]$_DFF_PN0_/D; 1 of 7368 endpoints miss
           fail recovery/shift/slow_1p08V_125C: -0.046953 ns (at least 0), rst_core_n to
                u_engine.u_peak_fit.u_divider.quotient[1]$_DFF_PN0_/RESET_B; 24 of 2762 endpoints miss
   FAIL  record       11 of 20 items passed
   FAIL: 10 of 9924 clock pins at the typ corner are over 150 ps
     184.1 ps clkbuf_leaf_5__00499_/A (func, shift)

``rebuilt`` and ``record`` failed as expected for a changed design: the committed views and
``runs/signoff.csv`` were still release 1.0's.

Causes
------

- Setup. The flow's final stage read +0.168 ns on the same layout. Its timer, given sign-off's SPEF, read
  -0.143 ns on the failing endpoint, so the gap was in the parasitics and not in the timers. Sign-off scales
  the capacitance of the kit's nominal extraction by 1.12 at slow and 0.88 at fast; the flow had read the
  nominal values at both corners. The failing path ran through single-drive gates (``sg13g2_a22oi_1``,
  ``sg13g2_nand4_1``) on wires of 80 to 110 fF with edges of 1.2 to 1.9 ns at slow.
- Recovery in shift mode. The reset that the tester drives past the synchronizer was bounded by half of the
  functional period, 4.35 ns, also in shift mode, and the larger reset tree of the memory test missed it.
- Placement. The memory test controller's placement region stayed in the final DEF, and sign-off counted every
  repair buffer that later landed inside it as an illegal placement.
- Clock slew. The capture's holding gate and a window slot gate had registers about 150 um away across the
  work store row. The clock-gate copy rule looked only for registers over 300 um north or south, so those
  branches went round the row on one wire.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - cause
     - fix
     - commit
   * - parasitics at nominal capacitance in the flow
     - the finish and ECO stages read the nominal SPEF with sign-off's factors at each corner; the ECO stage
       trades more area for period and holds data slews within 0.8 ns
     - d2d1947
   * - shift-mode reset bound
     - ``rst_core_n`` bounded by half of the mode's period (20 ns in shift)
     - 26258df
   * - clock branches round the work store row
     - a clock gate also gets a copy beside registers that lie past an SRAM row from it
     - 69194c9
   * - placement region in the final DEF
     - the finish stage removes the region and its group before writing the final database
     - 3e59759

Run r14, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit ba86d80, which held every fix
but the last, still failed ``placement`` on the region (38 buffers) and was stopped in its DRC, so it recorded
nothing. Every other check that had ended by then passed, ``slack``, ``electrical``, ``clocks``, ``rebuilt``,
``bench``, ``mutants``, ``gatesim``, ``rtl`` and ``lvs`` among them. The south pins had been moved east of the
window store in between (c99a1ff, review R4-3).

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (release 1.0)
     - r13
   * - setup slack, func / shift, slow
     - +0.098 / +0.312 ns
     - -0.142 / -0.047 ns
   * - hold slack, fast
     - +0.080 ns
     - +0.102 ns
   * - synthesized cells (without buffers and ties)
     - 19,854 (19,363)
     - 21,647 (21,154)
   * - flip-flops
     - 2,826
     - 3,132
   * - placed cells, cell area
     - 26,445, 408,969 um2
     - 28,765, 449,528 um2
   * - power on the workload, typical
     - 29.6 mW
     - 30.9 mW
