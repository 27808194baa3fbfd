r39: release run of release 2.1
===============================

The release commit f052976 was checked out clean beside the locked limits, with an empty home folder, and
three commands were run there in turn:

- ``make signoff`` (8 threads, 54 minutes) rebuilt every stage from synthesis to the GDS, the views and the
  footprint check, the whole sign-off run and the own checks. SIGNOFF PASS with 32 checks passed: ``record``
  found all 21 recorded items equal to those of run r38 in ``runs/signoff.csv``, ``rebuilt`` found the five
  committed views equal to the rebuilt ones, the power goal of 33.0 mW was met at 32.58 mW, and the 23 faults
  were caught. All nine own steps passed. The final DEF is byte-identical to runs r37's and r38's and equal to
  ``eco/release_2_1.fingerprint``.
- ``signoff run signoff/sjs.toml --release`` on the same build (12 minutes) gave SIGNOFF PASS with nothing open
  (``release: true`` and nothing left out in its report). At a release of over 10,000 cells the sign-off
  command runs the kit's main DRC rules without the extra ones; the extra rules passed in the first command.
- ``make views`` found every view current, and the checkout stayed clean, so the committed views are the
  release's.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2836 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sjs: 32 passed; not applicable: frozen, levels
   signoff: 9 passed, 0 failed
   PASS  drc          3 of 3 items passed, 546 s                                    (--release)
   SIGNOFF PASS sjs: 32 passed; not applicable: frozen, levels                  (--release)

Release 2.0 was rebuilt beside it from a clean checkout of 0286fde in a folder with no locked limits beside it,
with an empty home folder, by ``make signoff`` with the record compared (53 minutes). The sign-off command
gave SIGNOFF PASS with its record equal to run r33's, and its final DEF is byte-identical to run r34's and
equal to ``eco/release_2_0.fingerprint`` of that commit. Its lock check had nothing to compare there, since no
locked limits stood beside that checkout:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2834 s
   PASS  faults       23 of 23 items passed, 206 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sjs: 31 passed; not applicable: lock, frozen, levels
   signoff: 8 passed, 0 failed

The figures of release 2.1 are run r37's and r38's. The density rules and the memory test's power are not part
of these runs; run r37's record gives them on the same layout.
