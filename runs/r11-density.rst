r11: density rules and metal fill
=================================

The kit's density rules were run through the sign-off command alone, with
``signoff run signoff/sjs_density.toml --only drc --out build/so-density``. That configuration includes the
locked limits and sets ``decks.density = true``. It ran once on the GDS of commit 44c9ad8, which had no
metal fill, and once on the GDS of run r10 (commit fc60124), which has the flow platform's metal fill on
Metal1 to TopMetal1. Each run took about 7 minutes, with the main rules and without the extra ones. The main
rules passed in both, and only density rules failed.

The TopMetal2 rule (``TM2.c``, at least 25% over the chip) cannot hold on a block that leaves TopMetal2 to the
chip, and it fails in both runs. Global densities are the chip's figures in the end. The block's own are
given so that the chip can count them, as the deck reports them over the die of 1,720,661 um2.

.. list-table::
   :header-rows: 1

   * - layer
     - rule, global minimum
     - no fill (44c9ad8)
     - metal fill (r10)
   * - Activ
     - ``AFil.g``, 35%
     - 26.09%
     - 26.25%
   * - GatPoly
     - ``GFil.g``, 15%
     - 14.24%
     - 14.16%
   * - Metal1
     - ``M1.j``, 35%
     - 25.40%
     - 31.77%
   * - Metal2
     - ``M2.j``, 35%
     - 16.20%
     - 27.05%
   * - Metal3
     - ``M3.j``, 35%
     - 20.01%
     - 32.00%
   * - Metal4
     - ``M4.j``, 35%
     - 18.25%
     - 33.67%
   * - Metal5
     - ``M5.j``, 35%
     - 20.22%
     - 34.23%
   * - TopMetal1
     - ``TM1.c``, 25%
     - 9.97%
     - 43.52%
   * - TopMetal2
     - ``TM2.c``, 25%
     - 0%
     - 0%

The 800 x 800 um window rules that the block breaks, with the deck's count of windows:

.. list-table::
   :header-rows: 1

   * - rule (at least 25% in every window)
     - no fill
     - metal fill
   * - ``AFil.g2``, Activ
     - 2
     - 2
   * - ``M1Fil.h``, Metal1
     - 1
     - 0
   * - ``M2Fil.h``, Metal2
     - 8
     - 2, at (800.00, 643.28) and (1200.00, 643.28)
   * - ``M3Fil.h``, Metal3
     - 6
     - 0
   * - ``M4Fil.h``, Metal4
     - 8
     - 0
   * - ``M5Fil.h``, Metal5
     - 5
     - 0

No maximum rule (``AFil.g3``, ``MnFil.k``, ``TM1.d``) and no global maximum was broken.

Decision
--------

Without fill, four of the five lower metals broke the window minimum in five to eight windows. The chip's
fill could not mend that, because the block's LEF obstructs Metal1 to TopMetal1 over the whole die, so the
block carries its own metal fill. ``flow/fill_rules.py`` takes the flow platform's fill rules for Metal1 to
TopMetal1 and leaves out TopMetal2, and the finish stage inserts the fill after the filler cells, before the
GDS. The fill is part of the database and the GDS from run r09 on, and sign-off's DRC with the extra rules,
LVS and timing passed on the filled layout (runs r09 and r10). The fill adds about 112,000 shapes.

Left to the chip: Activ and GatPoly fill (front-end fill, which the flow platform has no rules for and the
LEF does not obstruct), and TopMetal2. Two Metal2 windows, with markers at (800.00, 643.28) and
(1200.00, 643.28) in the north half of the block, stay under 25% with the platform's rules. The deck places
its windows from the block's corner, so the chip's windows will fall differently, and the chip's own run
decides them. The chip's global densities must count the block's figures above.

Not checked: the sign-off command's extraction does not count the fill. Its setup slack at slow was +0.421 ns
on the layout of commit 7fb0b8c without fill (run r08) and on the same layout with fill, to the picosecond.
The flow's own extraction at the finish stage read +0.436 ns without and +0.418 ns with the fill. The
effect of the fill on timing therefore rests on the flow's extraction, and run r10's setup slack of
+0.098 ns covers it.
