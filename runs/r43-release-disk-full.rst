r43: release run of release 2.2, stopped by a full disk
=======================================================

The release commit 888a948 was checked out clean beside the locked limits, with an empty home folder, and
``make signoff`` was run there with eight threads (55 minutes). Every stage of both configurations, their views
and footprint checks and every sign-off check but one passed: 31 checks in each run, ``record`` with all 21
items equal to run r42's, and the final DEFs equal to run r42's. The ``faults`` check of both runs then failed
on the machine, not on the design: it plants each fault in a copy of the project and its build, and the disk
had filled with the build folders of earlier runs.

.. code-block:: text

   ERROR faults       8 of 23 items passed, 168 s
           error bypass_register_load_stuck_0: the project could not be copied: [Errno 28] No space left on
           device: '.../build/sjs_c/grid/sjs.odb' -> '/var/tmp/signoff-45do0nbw/sjs/build/sjs_c/grid/sjs.odb'
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL sjs_c (not signed off): 31 passed; failed: faults; not applicable: frozen, levels
   ERROR faults       8 of 23 items passed, 177 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL sjs (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

The folders of older runs outside the checkout were removed, which left 106 GB free, and the release run was
repeated as run r44. Each configuration's fault copies carry both configurations' build folders, and both
sign-off runs plant their faults at about the same time, so a release run needs tens of gigabytes free beside
its own build. The test command plants the faults of ``sjs`` alone.

Not reached: ``--release`` on either configuration and ``make views``.
