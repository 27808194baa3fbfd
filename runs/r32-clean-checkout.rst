r32: first clean-checkout sign-off at 7.69 ns, own clock report failed
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit a95ff3e beside the locked limits,
with an empty home folder and eight threads, in 49 minutes. It rebuilt every stage from synthesis to the GDS, the views and
the footprint check, the whole sign-off run and the own checks. The final DEF is byte-identical to the one of
run r31 in the working folder, and ``rebuilt`` found the five committed views equal to the rebuilt ones.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2603 s
   PASS  faults       23 of 23 items passed, 188 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sjs: 31 passed; not applicable: frozen, levels, record
   footprint: PASS, build/sjs/views/sjs.lef has the size (1649.28 x 1043.28 um), the 123 pins with their 163 rectangles ...
   SCAN PASS
   XPROP PASS
   FAIL: 8 of 9880 clock pins at the typ corner are over 150 ps
   signoff: clock-report failed
   floorplan check: pass
   signoff: 7 passed, 1 failed

The sign-off command passed every check, the 23 faults among them, with setup +0.325 ns at slow and hold
+0.094 ns at fast. The record it wrote stayed in that checkout, because an own step failed:

.. code-block:: text

   FAIL: 8 of 9880 clock pins at the typ corner are over 150 ps
     206.3 ps clkbuf_leaf_46_clk_core/A (func, shift)
     204.7 ps clkbuf_10_4__f_clk_core/X (func, shift)
     204.7 ps clkbuf_leaf_65_clk_core/A (func, shift)
     154.7 ps clkbuf_leaf_9_u_capture_u_holding_gate_u_gate_far_clock/A (func, shift)

Two causes, both in the clock tree stage:

- ``clkbuf_leaf_46_clk_core`` stands in the south strip at (198, 166) um, and its driver stood across the
  work store row. The stage's leaf move (run r20) put it on the nearest net of the driver's level on its own
  side, ``clkbuf_10_4__f_clk_core``, an ``sg13g2_buf_2`` at (804, 193) um, 605 um east, since the strip is
  closed on the west by the window and work stores. Its net then ran along the whole strip.
- The capture's holding gate had far registers in the south strip and in the engine band. Its one copy stood
  at their mean in the strip, and its tree drove ``clkbuf_leaf_9`` at (281, 469) um across the work store
  row.

Commit de2c889 gives each band of a gate's far registers its own copy, and a leaf moved onto a net gives that
net's driver at least the leaf's own drive. The holding gate now has one copy for a register in one band and
one for 64 in the other, and two drivers were resized (``sg13g2_buf_4`` to ``sg13g2_buf_16`` and to
``sg13g2_buf_8``). All 9,696 clock-tree pins are then within 150 ps at typical (worst 102 ps), and the
registers' skew at slow falls from 0.392 to 0.264 ns in the own clock report.

The new tree changed the repairs. The ECO stage's one round placed a buffer pair for the window operand
``u_engine.g_window_slot[3].word[16]`` west of the work store row, timed by a straight tree across the row,
and the router took the net round the row through the channel, about 1.6 mm. The ``sg13g2_buf_1``'s edge
reached 1.75 ns at slow, and the path to the butterfly's ``difference_i1[15]`` read -0.28 ns with the fill in
the flow's extraction. Commit c658e03 runs the ECO stage in two rounds, the second on the first round's
extracted routes, which buffers that wire as it is routed.

.. list-table::
   :header-rows: 1

   * - figure
     - r32 (run r31's layout)
     - new tree, one ECO round
     - new tree, two ECO rounds
   * - worst clock-tree pin at typical (own clock report)
     - 206 ps, 8 pins over 150 ps
     - 102 ps
     - 102 ps
   * - register skew at slow, own clock report
     - 0.392 ns
     - 0.264 ns
     - 0.264 ns
   * - setup at slow, flow's extraction with fill
     - +0.194 ns
     - -0.276 ns
     - +0.220 ns
   * - hold at fast, flow's extraction with fill
     - +0.105 ns
     - +0.108 ns
     - +0.126 ns
   * - setup and hold at slow and fast, sign-off
     - +0.325 / +0.094 ns
     -
     - +0.272 / +0.120 ns (run r33)
