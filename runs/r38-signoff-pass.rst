r38: recorded sign-off of release 2.1 with every own check, SIGNOFF PASS
========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 268ccd5 beside the locked limits,
with an empty home folder and eight threads, in 50 minutes, after the worst-path report had stopped run r37
on a difference of 9 fs. It rebuilt every stage from synthesis to the GDS, the views and the footprint check,
the whole sign-off run and the own checks. The sign-off command gave SIGNOFF PASS at 7.69 ns with 31 checks
passed and wrote its 19 figures to ``runs/signoff.csv``, equal to run r37's, and all nine own steps passed.
The final DEF is byte-identical to run r37's and to the working folder's, and equal to
``eco/release_2_1.fingerprint``.

.. code-block:: text

   PASS  power        3 of 3 items passed, 299 s
   PASS  lvs          11 of 11 items passed, 542 s
   PASS  drc          3 of 3 items passed, 2599 s
   PASS  faults       23 of 23 items passed, 211 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sjs: 31 passed; not applicable: frozen, levels, record
   footprint: PASS, build/sjs/views/sjs.lef has the size (1649.28 x 1043.28 um), the 123 pins with their
   163 rectangles and the order of the 94 north, 27 south pins of views/sjs_1_3.pins.csv
   SCAN PASS
   XPROP PASS
   pass: all 9834 clock pins at the typ corner are within 150 ps
   floorplan check: pass
   signoff: 9 passed, 0 failed

Its figures are run r37's (``runs/r37-signoff-pass.rst``): 32.58 mW on the workload, setup +0.313 ns at slow,
hold +0.103 ns at fast, 29,351 placed cells.

Not part of this run: the density rules and the memory test's power, which ran on the same layout in the
working folder (run r37's record).
