Caladesi-SJS release 1.0
========================

Release 1.0 is commit 7a9d8dc, the hard macro ``sjs`` as signed off in runs r10 and r12: the RTL with the
corrector change of review R3-1, the frozen outline, metal fill on Metal1 to TopMetal1 and the clock tree of
runs r08 and r09. Every view of the release is built from the repository's own files by ``make views`` and
``make signoff``, and the release run repeats both from a clean checkout of the release commit ('Release
run').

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
``runs/signoff.csv`` of run r10, and then the own checks. ``signoff run signoff/sjs.toml --release`` follows
on the same build, with nothing open. Run r12 did this for commit 7a9d8dc: both sign-off runs passed, the
record compared 20 of 20 figures equal, and ``make views views-selftest`` passed (``runs/r12-release.rst``).

Known limitations
-----------------

The integration notes list them ('Known weaknesses'): the block's densities under the kit's global
minimums and the fill left to the chip, the fill that the sign-off extraction does not count, the SRAMs'
tied-off BIST ports, the line rate of 74.8 kHz at the signed-off 8.70 ns, and the load of the ``scan_in``
pins. The README lists the verification gaps.
