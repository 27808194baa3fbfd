r25: release run of release 1.2
===============================

The release commit 700e4c5 was checked out clean beside the locked limits, with an empty home folder, and
three commands were run there in turn:

- ``make signoff`` (8 threads, 34 minutes, 32 of them in the DRC deck with the kit's extra rules) rebuilt
  every stage, the ECO stage included, the views and the whole sign-off run, then ran the own checks. SIGNOFF
  PASS with 31 checks passed: ``record`` found all 21 recorded items equal to those of run r24 in
  ``runs/signoff.csv``, and ``rebuilt`` found the five committed views, the spare list among them, equal to
  the rebuilt ones. All seven own steps passed (views, worst paths, scan shift through all eight chains of
  the final netlist with every SRAM's BIST enables held low, four-state reset, clock report with each
  ``A_BIST_CLK`` on the net of its ``A_CLK``, floorplan and spare check of the final layout). The final DEF is
  byte-identical to run r24's, so the figures and paths of r24 are this run's too.
- ``signoff run signoff/sjs.toml --release --out build/signoff-release`` on the same build (7 minutes) gave
  SIGNOFF PASS with nothing open (``release: true`` and nothing left out in its report). At a release of over
  10,000 cells the sign-off command runs the kit's main DRC rules without the extra ones; the extra rules
  passed in the first run.
- ``make views views-selftest`` found every view current and saw every self-test refusal fail as it must.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1910 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sjs: 31 passed; not applicable: frozen, levels, faults
   signoff: 7 passed, 0 failed
   SIGNOFF PASS sjs: 31 passed; not applicable: frozen, levels, faults      (--release)

The density rules and the memory test's power are not part of these runs; run r24's record gives them on the
same layout.
