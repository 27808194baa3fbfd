Caladesi-SJS release 1.2
========================

Release 1.2 adds 27 groups of spare cells to the base layers of ``sjs``, so that a later change of its
function can be made in metal alone, and places the memory test collars' registers by their pins. Its RTL,
function, ports, limits and outline are release 1.1's. It is the hard macro ``sjs`` as signed off in run r24
on commit 9d7d6d8. Release 1.2 is commit 700e4c5, whose release run r25 gave the same layout and figures
('Release run'). A first candidate, commit 1fdd9f4 (runs r21 and r23), is not the release: its ``test_mode``
drove a buffer 118 um from its pin. Every view of the release is built from the repository's own files by ``make views`` and
``make signoff``.

Release 1.1, the previous release, is commit b35635c, signed off in runs r15 and r17. It adds the memory test
to release 1.0 and has no spare cells. Its figures stand in ``runs/r15-signoff-pass.rst`` and
``runs/r17-release.rst`` (setup +0.333 ns, hold +0.119 ns, 28,624 placed cells, 31.1 mW). Release 1.0 is
commit 7a9d8dc, signed off in runs r10 and r12, without the memory test (setup +0.098 ns, hold +0.080 ns,
26,445 placed cells, 29.6 mW). Both stay buildable from their commits, with the limits that this release also
uses.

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
   * - spare cells
     - ``views/sjs.spares.csv``
     - committed
     - ``make views`` from the final DEF, copied by ``make release-views``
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
``runs/signoff.csv`` of run r24, and then the own checks. ``signoff run signoff/sjs.toml --release`` follows
on the same build, with nothing open, and then ``make views``. Run r25 did this for commit 700e4c5
(``runs/r25-release.rst``). Runs r17 and r12 did the same for releases 1.1 and 1.0.

Known limitations
-----------------

The integration notes list them ('Known weaknesses'): the fault classes that the memory test does not
detect, the rule on ``test_mode`` during a test, the block's densities under the kit's global minimums and the
fill left to the chip, the fill that the sign-off extraction does not count, and the line rate of 74.8 kHz at
the signed-off 8.70 ns. A spare serves only logic in its own band of rows ('Spare cells'). The README lists the
verification gaps.
