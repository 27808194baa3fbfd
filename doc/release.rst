Caladesi-SJS release 1.1
========================

Release 1.1 adds a built-in memory test of the seven SRAMs through their BIST ports, with the ports
``mbist_start``, ``mbist_done`` and ``mbist_fail[6:0]`` on the south edge, and moves the south pins east of
the window store with a buffer at each south input. It is the hard macro ``sjs`` as signed off in run r15 on
commit 4cb0e78. Release 1.1 is commit b35635c, whose release run r17 gave the same layout and figures
('Release run'). Every view of
the release is built from the repository's own files by ``make views`` and ``make signoff``.

Release 1.0, the previous release, is commit 7a9d8dc, signed off in runs r10 and r12. It has no memory test:
its SRAMs' BIST ports are tied off. Its figures stand in ``runs/r10-signoff-pass.rst`` and
``runs/r12-release.rst`` (setup +0.098 ns, hold +0.080 ns, 26,445 placed cells, 29.6 mW), and it stays
buildable from its commit, with the limits that this release also uses.

Contents
--------

.. list-table::
   :header-rows: 1

   * - view
     - file
     - kept as
     - built by
   * - LEF
     - ``views/sjs.lef``
     - committed
     - ``make views``, copied by ``make release-views``
   * - Liberty, slow and fast
     - ``views/sjs_slow.lib``, ``views/sjs_fast.lib``
     - committed
     - ``make views``, copied by ``make release-views``
   * - pin order
     - ``views/sjs.pins.order``
     - committed
     - ``make views`` from ``flow/pins.order``
   * - GDS
     - ``build/sjs/views/sjs.gds``
     - built only
     - ``make views`` from the final GDS
   * - netlists
     - ``build/sjs/views/sjs.v``, ``sjs_pg.v``
     - built only
     - ``make views``
   * - SPEF, slow and fast
     - ``build/sjs/views/sjs_slow.spef``, ``sjs_fast.spef``
     - built only
     - ``make views``
   * - SDC
     - ``build/sjs/views/sjs.sdc``
     - built only
     - ``make views`` from ``constraints/sjs_func.sdc``

The committed views carry a first comment line that names their generator. Every sign-off run rebuilds them
and its ``rebuilt`` check compares them with the committed files.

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
rebuilds every stage, the views and the whole sign-off run, whose ``record`` check compares the figures with
``runs/signoff.csv`` of run r15, and then the own checks. ``signoff run signoff/sjs.toml --release`` follows
on the same build, with nothing open, and then ``make views``. Run r17 did this for commit b35635c: both
sign-off runs passed, the record compared 21 of 21 figures equal, and ``make views views-selftest`` passed
(``runs/r17-release.rst``). Run r12 did the same for release 1.0.

Known limitations
-----------------

The integration notes list them ('Known weaknesses'): the fault classes that the memory test does not
detect, the rule on ``test_mode`` during a test, the block's densities under the kit's global minimums and the
fill left to the chip, the fill that the sign-off extraction does not count, and the line rate of 74.8 kHz at
the signed-off 8.70 ns. The README lists the verification gaps.
