r07: make signoff from a clean checkout
=======================================

``make signoff`` ran in a fresh clone of commit 5b9dec2, with an empty build folder, beside the locked
limits. It rebuilt every stage from synthesis to the GDS and ran the whole sign-off command and the own
checks in 27 minutes on 8 threads. Every figure equals run r06, and the ``record`` check compared them with
``runs/signoff.csv``:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 1603 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS sjs: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff: 5 passed, 0 failed

The first attempt at the same commit less one stopped with ``SIGNOFF ERROR: there are two lists of open
items, tb/pending and signoff/pending; keep one``. The empty ``signoff/pending`` was removed, and
``tb/pending`` is the project's one list of open items.

``signoff run signoff/sjs.toml --release`` on the same layout also ended in SIGNOFF PASS (30 passed, DRC
without the extra rules as the release bar sets for over 10,000 cells) in 6 minutes.
