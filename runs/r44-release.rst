r44: release run of release 2.2
===============================

The release commit 888a948 was checked out clean beside the locked limits, with an empty home folder and
106 GB free on the disk, and three commands were run there in turn:

- ``make signoff`` (8 threads, 62 minutes) synthesized once and rebuilt both configurations side by side, each
  through every stage to the GDS, its views and footprint check, its whole sign-off run and its own checks.
  Both runs ended in SIGNOFF PASS with 32 checks: ``record`` found all 21 recorded items equal to run r42's,
  ``rebuilt`` found the five committed views equal to the rebuilt ones, the goals (``sjs_c``'s die area among
  them) were met, and the 23 faults were caught. All ten own steps of ``sjs`` passed, with its final DEF equal
  to release 2.1's fingerprint, and all nine of ``sjs_c``.
- ``signoff run signoff/sjs.toml --release`` and ``signoff run signoff/sjs_c.toml --release`` on the same
  build, side by side, gave SIGNOFF PASS with nothing open. At a release of over 10,000 cells the sign-off
  command runs the kit's main DRC rules without the extra ones; the extra rules passed in the first command.
- ``make views`` found every view of both configurations current, and the checkout stayed clean.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2540 s
   PASS  faults       23 of 23 items passed, 301 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sjs_c: 32 passed; not applicable: frozen, levels
   signoff sjs_c: 9 passed, 0 failed
   PASS  drc          3 of 3 items passed, 3262 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sjs: 32 passed; not applicable: frozen, levels
   fingerprint of build/sjs/final/sjs.def against eco/release_2_1.fingerprint: equal
   signoff sjs: 10 passed, 0 failed
   SIGNOFF PASS sjs: 32 passed; not applicable: frozen, levels                  (--release)
   SIGNOFF PASS sjs_c: 32 passed; not applicable: frozen, levels                (--release)

Both final DEFs are byte-identical to run r42's, and ``sjs_c``'s equals ``eco/sjs_c_release_1_0.fingerprint``.
The figures of release 2.2 are run r42's.

Not part of this run: the density rules and the memory test's power, which ran in the working folder on the
same layouts (run r42's record).
