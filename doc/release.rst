Caladesi-SJS release 2.0
========================

Release 2.0 is release 1.3's function closed with ``clk_core`` at 7.69 ns (130 MHz) in release 1.3's place in
the chip's floorplan. Its outline, pins, pin layers and pin order are release 1.3's, held by the footprint
check against release 1.3's pin table. Its ports and function are release 1.3's, the correction bypass
included, bit-exact against the same locked model and bench, with the same cycle schedule at the ports: bin
0 at the port in cycle 13, the trailer in cycle 1,037 unstalled and a stall allowance of 498 cycles. Only the
``func`` period of the locked limits changed. It is the hard macro ``sjs`` as signed off in run r33 on commit
95f5b52 with ``signoff/sjs.toml``. Release 2.0 is commit 0286fde, whose release run r34 gave the
same layout and figures ('Release run'). Every view of the release is built from the repository's own files
by ``make signoff`` and ``make views``.

The base layers are new: release 2.0 is a respin, not a metal-only change. The RTL differs from release
1.3's in the memory test collars' compare only (commit 2d525bb), synthesis runs at a higher effort, the
flow's spare step places a covering group beside a keep-out within its reach, the clock tree stage gives each
band of a gate's far registers its own copy and a moved leaf a driver as strong as itself, and the ECO stage
runs two rounds.

Release 1.3, the previous release, is commit decbd9d, signed off at 8.70 ns in runs r27 and r28 and again in
runs r29 and r34 from a clean checkout of that commit that stood alone. It added the correction bypass to release 1.2
as a metal-only change (setup +0.398 ns, hold +0.126 ns, 28,239 placed cells, 31.3 mW). Release 1.2 is commit
700e4c5 (runs r24 and r25), with the spare cells. Release 1.1 is commit b35635c (runs r15 and r17), with the
memory test. Release 1.0 is commit 7a9d8dc (runs r10 and r12). Each older release holds its own limits at
8.70 ns and its own bench, so it is rebuilt and signed off from a clean checkout of its commit with no locked
limits beside it, because sign-off's lock check compares a checkout with the current locked limits and
bench wherever they stand beside it.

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
     - committed, unchanged since release 1.3
     - ``make views`` from ``flow/pins.order``
   * - spare cells
     - ``views/sjs.spares.csv``
     - committed
     - ``make views`` from the final DEF
   * - release 1.3's pin table, the footprint's reference
     - ``views/sjs_1_3.pins.csv``
     - committed
     - ``make footprint-table`` from release 1.3's LEF at commit decbd9d
   * - fingerprint of the final DEF, the start of the next metal-only change
     - ``eco/release_2_0.fingerprint``
     - committed
     - ``make base-fingerprint``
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
and its ``rebuilt`` check compares them with the committed files. ``make signoff`` also runs the footprint
check on the built LEF.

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
``runs/signoff.csv`` of run r33, and then the own checks. ``signoff run signoff/sjs.toml --release`` follows
on the same build, with nothing open, and then ``make views``. Release 1.3 is rebuilt beside it from a
clean checkout of decbd9d that stands alone, with ``make signoff`` and the record compared. Run r34 did both
for the release commit (``runs/r34-release.rst``). Runs r28, r25, r17 and r12 did the same for releases 1.3, 1.2, 1.1 and 1.0.

Known limitations
-----------------

The integration notes list them ('Known weaknesses'): the fault classes that the memory test does not
detect, the rule on ``test_mode`` during a test, the block's densities under the kit's global minimums and the
fill left to the chip, and the fill that the sign-off extraction does not count. A spare serves only logic in
its own band of rows ('Spare cells'). The README lists the verification gaps.
