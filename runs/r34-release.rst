r34: release run of release 2.0
===============================

The release commit 0286fde was checked out clean beside the locked limits, with an empty home folder, and
three commands were run there in turn:

- ``make signoff`` (8 threads, 47 minutes) rebuilt every stage from synthesis to the GDS, the views and the
  footprint check, the whole sign-off run and the own checks. SIGNOFF PASS with 32 checks passed: ``record``
  found all 21 recorded items equal to those of run r33 in ``runs/signoff.csv``, ``rebuilt`` found the five
  committed views equal to the rebuilt ones, and the 23 faults were caught. All eight own steps passed. The
  final DEF is byte-identical to run r33's and equal to ``eco/release_2_0.fingerprint``.
- ``signoff run signoff/sjs.toml --release`` on the same build (15 minutes) gave SIGNOFF PASS with nothing open
  (``release: true`` and nothing left out in its report). At a release of over 10,000 cells the sign-off
  command runs the kit's main DRC rules without the extra ones; the extra rules passed in the first command.
- ``make views`` found every view current.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2517 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sjs: 32 passed; not applicable: frozen, levels
   signoff: 8 passed, 0 failed
   SIGNOFF PASS sjs: 32 passed; not applicable: frozen, levels                  (--release)

Release 1.3 was rebuilt beside it from a clean checkout of decbd9d in a folder with no locked limits beside
it, with an empty home folder, by ``make signoff`` with the record compared (104 minutes), as in run r29. Both configurations passed with their records equal to run r27's, and both final DEFs are
byte-identical to run r28's and r29's:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sjs: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  frozen       11 of 11 items passed
   PASS  faults       23 of 23 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sjs_eco: 32 passed; not applicable: lock, levels
   signoff: 15 passed, 0 failed

The figures of release 2.0 are run r33's. The density rules and the memory test's power are not part of these
runs; run r33's record gives them on the same layout.
