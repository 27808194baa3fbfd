r20: whole sign-off of the layout with spare cells, clock report failed
======================================================================

``make signoff`` ran from a clean checkout of commit b7a1a1c, beside the locked limits, with an empty home
folder and eight threads, without ``--record``. The flow gave a final DEF byte-identical to run r19's. The
sign-off command gave SIGNOFF FAIL with 29 checks passed and two failed, as expected for a changed layout
whose views were not yet committed: ``rebuilt`` (the views of release 1.1 and no spare list) and ``record``
(20 of 21 figures equal to run r15's). Every other check passed, among them the bench, coverage, mutants,
gatesim, equivalence and the ``rtl`` check with the spares in the netlist, LVS (497 s) and DRC with the kit's
extra rules (2,598 s). The own scan-shift and four-state checks passed. The own clock report failed:

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
           fail wire_length_um: 1.9366e+06, recorded as 1.9877e+06 (within 3.98e+04)
   SIGNOFF FAIL sjs (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults
   FAIL: 2 of 9772 clock pins at the typ corner are over 150 ps
     183.0 ps clkbuf_leaf_77_clk_core/A (func, shift)

Cause
-----

``clkbuf_leaf_77_clk_core`` in the engine band (177, 382 um) clocked only the two spare flip-flops of group 3,
and the tree builder drove it from ``clkbuf_10_6__f_clk_core`` in the strip south of the work stores (315,
189 um). The builder clusters sinks by distance, through the SRAM rows, so that wire went round the work
store row through the channel, over 1 mm. Three more leaves had their driver across a row: ``clkbuf_leaf_51``,
``clkbuf_leaf_71`` and ``clkbuf_leaf_0``, within the limit.

Fix
---

After the tree is built, a leaf buffer whose driver stands across an SRAM row moves to the nearest net of its
driver's level on its own side, where that net has room for one more sink (commit 88df056). Leaves 51, 71
and 77 moved; leaf 0 has no net of its level in its strip and stays. On the same layout the own clock report
then passed with 140 ps at the worst tree pin (``clkbuf_7_2_0_clk_core/A``), and sign-off's timing read +0.438
ns of setup at slow and +0.124 ns of hold at fast (run r19: +0.463 and +0.129). Run r21 records the result.

The sign-off power of this layout, 31.39 mW on the workload, holds 0.28 mW in the clock pins of the 54 spare
flip-flops (``power/instances.tsv``).
