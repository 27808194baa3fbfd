r28: release run of release 1.3
===============================

The release commit decbd9d was checked out clean beside the locked limits, with an empty home folder, and
three commands were run there in turn:

- ``make signoff`` (8 threads, 86 minutes, most of them in the two DRC decks with the kit's extra rules)
  rebuilt release 1.2 from synthesis to the GDS, its views and its whole sign-off run, then the patched
  sources, their synthesis, the patch of release 1.3, its views and its sign-off run, then the own checks of
  both. SIGNOFF PASS with 31 checks passed for ``sjs`` and 33 for ``sjs_eco``: each ``record`` found all 21
  recorded items equal to those of run r27 in ``runs/signoff.csv``, each ``rebuilt`` found the five committed
  views equal to the rebuilt ones, and release 1.3's ``frozen``, ``goals`` and ``faults`` (23 of 23) passed.
  All 15 own steps passed. Both final DEFs, release 1.2's and release 1.3's, are byte-identical to run r27's,
  so the figures and paths of r27 are this run's too.
- ``signoff run signoff/sjs.toml --release`` and ``signoff run signoff/sjs_eco.toml --release`` on the same
  build (side by side, 6 and 10 minutes) each gave SIGNOFF PASS with nothing open (``release: true`` and
  nothing left out in its report). At a release of over 10,000 cells the sign-off command runs the kit's
  main DRC rules without the extra ones; the extra rules passed in the first run.
- ``make views patch-views views-selftest`` found every view of both releases current and saw every
  self-test refusal fail as it must.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sjs: 31 passed; not applicable: frozen, levels, faults
   PASS  frozen       11 of 11 items passed, 186 s
   PASS  drc          3 of 3 items passed, 2551 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       23 of 23 items passed, 197 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sjs_eco: 33 passed; not applicable: levels
   signoff: 15 passed, 0 failed
   SIGNOFF PASS sjs: 31 passed; not applicable: frozen, levels, faults           (--release)
   SIGNOFF PASS sjs_eco: 33 passed; not applicable: levels                       (--release)

The density rules and the memory test's power are not part of these runs; runs r26 and r24 give them.
