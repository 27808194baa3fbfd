r29: release 1.3 rebuilt and signed off from a checkout that stands alone
=========================================================================

Release 1.3 holds its own limits at 8.70 ns, release 1.2's bench with its patches in ``eco/`` and no
``bypass.hex`` vectors in ``tests/cases``. Sign-off's lock check compares a checkout with the current locked
limits and bench wherever they stand beside it, so a checkout of release 1.3 beside the limits of the 130 MHz
grade fails it:

.. code-block:: text

   fail files: 7 of 36 locked files are missing or changed: model/sjs_model.py, signoff/sjs.limits.toml,
   tb/sjs_tb.sv, tests/cases/corners/bypass.hex, tests/cases/errors/bypass.hex and 2 more
   LOCK FAIL

Release 1.3 was therefore rebuilt from a clean checkout of commit decbd9d in a folder with no locked limits
beside it, with an empty home folder and eight threads, by ``make signoff`` with the record compared, in 88
minutes. There the lock check finds no locked limits beside the checkout and compares nothing, and each
configuration lists it as not applicable.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2402 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sjs: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  frozen       11 of 11 items passed, 190 s
   PASS  drc          3 of 3 items passed, 2404 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       23 of 23 items passed, 221 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sjs_eco: 32 passed; not applicable: lock, levels
   signoff: 15 passed, 0 failed

Both configurations passed with their records equal to run r27's (21 of 21 figures each), the committed views
of release 1.2 and release 1.3 equal to the rebuilt ones, release 1.3's frozen check, goals and 23 faults, and
all 15 own steps. Both final DEFs, release 1.2's and release 1.3's, are byte-identical to those of run r28, the
release run of decbd9d. Release 1.3 is built and signed off so, and the older releases from their own commits
likewise.
