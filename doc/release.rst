Caladesi-SJS release 1.3
========================

Release 1.3 adds the correction bypass, bit 1 of the control word, to release 1.2 as a metal-only change
('Correction bypass' and 'Metal-only change of release 1.3' of the specification). Its layout is release
1.2's final layout with 11 spare cells connected and 29 nets routed again: only signal wires, vias and metal
fill on Metal1 to Metal5 differ, and every base layer, every cell's place and master, the filler cells, the
clock tree, TopMetal1 with its grid and fill, and TopMetal2 are release 1.2's. Its ports, limits and outline
are release 1.2's. It is the hard macro ``sjs`` as signed off in run r27 on commit b23a469 with
``signoff/sjs_eco.toml``. Release 1.3 is commit decbd9d, whose release run r28 gave the same layout and
figures ('Release run'). The commits after it change documents, run records and four scripts of the flow
whose layouts and views are byte-identical. Every view of the release is built from the repository's own files by ``make
signoff``, ``make views`` and ``make patch-views``.

Release 1.2, the previous release, is commit 700e4c5, signed off in runs r24 and r25, and signed off again
from this tree in runs r27 and r28 with ``signoff/sjs.toml``, whose layout is byte-identical to run r25's.
It adds the spare cells to release 1.1 (setup +0.398 ns, hold +0.126 ns, 28,239 placed cells, 31.3 mW).
Release 1.1 is commit b35635c, signed off in runs r15 and r17. It adds the memory test to release 1.0 and has
no spare cells. Its figures stand in ``runs/r15-signoff-pass.rst`` and ``runs/r17-release.rst`` (setup
+0.333 ns, hold +0.119 ns, 28,624 placed cells, 31.1 mW). Release 1.0 is commit 7a9d8dc, signed off in runs
r10 and r12, without the memory test (setup +0.098 ns, hold +0.080 ns, 26,445 placed cells, 29.6 mW). Each
stays buildable from its commit, with the limits that this release also uses, and release 1.2 from this
commit as well.

Contents
--------

The views of release 1.3 are built from its patched database by the same rules as release 1.2's. Those that
differ from release 1.2's are committed in ``views/1.3/``; the pin order is release 1.2's.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - kept as
     - built by
   * - LEF
     - ``views/1.3/sjs.lef``
     - committed
     - ``make patch-views``, copied by ``make patch-release-views``
   * - Liberty, slow and fast
     - ``views/1.3/sjs_slow.lib``, ``views/1.3/sjs_fast.lib``
     - committed
     - ``make patch-views``, copied by ``make patch-release-views``
   * - pin order
     - ``views/sjs.pins.order``
     - committed, release 1.2's
     - ``make views`` and ``make patch-views`` from ``flow/pins.order``
   * - spare cells, the used ones marked
     - ``views/1.3/sjs.spares.csv``
     - committed
     - ``make patch-views`` from the patched DEF and ``eco/patch.csv``, copied by ``make patch-release-views``
   * - GDS
     - ``build/sjs/patch/views/sjs.gds``
     - built only
     - ``make patch-views`` from the patched GDS
   * - netlists
     - ``build/sjs/patch/views/sjs.v``, ``sjs_pg.v``
     - built only
     - ``make patch-views``
   * - SPEF, slow and fast
     - ``build/sjs/patch/views/sjs_slow.spef``, ``sjs_fast.spef``
     - built only
     - ``make patch-views``
   * - SDC
     - ``build/sjs/patch/views/sjs.sdc``
     - built only
     - ``make patch-views`` from ``constraints/sjs_func.sdc``

Release 1.2's views stay in ``views/`` as released and are built into ``build/sjs/views/`` by ``make views``.
The committed views carry a first comment line that names their generator. Every sign-off run rebuilds them
and its ``rebuilt`` check compares them with the committed files, release 1.2's in ``signoff/sjs.toml`` and
release 1.3's in ``signoff/sjs_eco.toml``.

How the views are built
-----------------------

``make views`` reads the final routed database of ``make signoff`` and writes each view in a session of its
own, so that no view is written with two corners loaded. The SPEF of each corner is extracted with the kit's
nominal rules and scaled as sign-off scales them. Each Liberty model is written at its corner from that
SPEF and the functional constraints without ``set_driving_cell``, and ``make views`` then sets its area to
the die's and its leakage to the sum over the block's instances at that corner. Every view is checked
against the pin order after it is written: pins on their edges in the pin order and on their layer, the LEF's
obstructions, every port's timing arcs against ``clk_core`` with the clock insertion delay in them, input
capacitances, leakage and area. ``make views-selftest`` shows each of these checks refusing a bad view.

Release run
-----------

The release commit is checked out clean beside the locked limits, and ``make signoff`` is run there. It
rebuilds every stage of release 1.2, its views and its whole sign-off run, then the patch of release 1.3, its
views and its sign-off run, whose ``record`` checks compare the figures with ``runs/signoff.csv`` of run r27,
and then the own checks of both. ``signoff run signoff/sjs.toml --release`` and ``signoff run
signoff/sjs_eco.toml --release`` follow on the same build, with nothing open, and then ``make views
patch-views``. Run r28 did this for commit decbd9d (``runs/r28-release.rst``). Runs r25, r17 and r12 did
the same for releases 1.2, 1.1 and 1.0.

Known limitations
-----------------

The integration notes list them ('Known weaknesses'): the fault classes that the memory test does not
detect, the rule on ``test_mode`` during a test, the block's densities under the kit's global minimums and the
fill left to the chip, the fill that the sign-off extraction does not count, and the line rate of 74.8 kHz at
the signed-off 8.70 ns. A spare serves only logic in its own band of rows ('Spare cells'), and after release
1.3 three regions of the north band have no multiplexer, ``o21ai`` or buffer of drive 4 within 200 um
('Release 1.3'). The README lists the verification gaps.
