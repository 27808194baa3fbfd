r46: release run of release 2.3
===============================

The release commit 70be0c5 was checked out clean beside the locked limits, with an empty home folder, and
three commands were run there in turn:

- ``make signoff`` (8 threads, 35 minutes) synthesized once and rebuilt both configurations side by side, each
  through every stage to the GDS, its views and footprint check, its whole sign-off run and its own checks.
  Both runs ended in SIGNOFF PASS with 32 checks: ``record`` found all 21 recorded items equal to run r45's,
  ``rebuilt`` found the five committed views equal to the rebuilt ones, ``slack`` passed its 42 items with the
  removal of ``rst_core_n`` in ``shift`` among them, and the 23 faults were caught. All ten own steps of
  ``sjs`` passed, with its final DEF equal to release 2.1's fingerprint, and all nine of ``sjs_c``.
- ``signoff run signoff/sjs.toml --release`` and ``signoff run signoff/sjs_c.toml --release`` on the same
  build, side by side, gave SIGNOFF PASS with nothing open. At a release of over 10,000 cells the sign-off
  command runs the kit's main DRC rules without the extra ones; the extra rules passed in the first command.
- ``make views`` found every view of both configurations current, and the checkout stayed clean.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 94 s
   PASS  drc          3 of 3 items passed, 1402 s
   PASS  faults       23 of 23 items passed, 171 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sjs_c: 32 passed; not applicable: frozen, levels
   signoff sjs_c: 9 passed, 0 failed
   PASS  slack        42 of 42 items passed, 114 s
   PASS  drc          3 of 3 items passed, 1836 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sjs: 32 passed; not applicable: frozen, levels
   fingerprint of build/sjs/final/sjs.def against eco/release_2_1.fingerprint: equal
   signoff sjs: 10 passed, 0 failed
   SIGNOFF PASS sjs: 32 passed; not applicable: frozen, levels                  (--release)
   SIGNOFF PASS sjs_c: 32 passed; not applicable: frozen, levels                (--release)
   fingerprint of build/sjs_c/final/sjs.def against eco/sjs_c_release_1_0.fingerprint: equal

Both final DEFs equal their fingerprints (``sjs_c``'s compared after the run in the same checkout). The
figures of release 2.3 are run r45's.

Not part of this run: the density rules and the memory test's power, whose layouts and workloads are those of
run r42.
