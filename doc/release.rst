Caladesi-SJS release 2.1
========================

Release 2.1 is release 2.0 with the workload's power lowered from 35.37 mW to 32.58 mW at typical, under the
locked limit of 33.0 mW, at the same clock of 7.69 ns (130 MHz) and in the same place in the chip's
floorplan. Its outline, pins, pin layers and pin order are release 1.3's, held by the footprint check against
release 1.3's pin table. Its ports, function and cycle schedule are release 2.0's, bit-exact against the same
locked model and bench. It is the hard macro ``sjs`` as signed off in runs r37 and r38 with
``signoff/sjs.toml``. Release 2.1 is commit f052976, whose release run r39 gave the same layout and figures
('Release run'). Every view of the release is built from the
repository's own files by ``make signoff`` and ``make views``.

The base layers are new: release 2.1 is a respin, not a metal-only change. The RTL differs from release 2.0's
in the engine's twiddle reads (commits 65bfb8e and 44c6386) and the ingress's write data by destination
(commit 65bfb8e). The flow moves a repair's buffer that stands between two SRAM rows to the channel, repairs
loads before timing at global route and repairs setup there and in the ECO stage by sizes and pin swaps,
keeps a setup margin of 0.40 ns after the tree, keeps each input's port buffer as its only load and moves a
clock sink hung across an SRAM row to a leaf on its side (commits 24deb18, 1539e78 and af4ae1e). Run records
r35 to r38 give the analysis, the changes and the sign-off.

Release 2.0, the previous release, is commit 0286fde, signed off at 7.69 ns in runs r33 and r34 (setup
+0.272 ns, hold +0.120 ns, 29,011 placed cells, 35.4 mW). The current locked limits hold release 2.1's power
limit, which release 2.0 does not meet, so release 2.0 is rebuilt and signed off from a clean checkout of its
commit that stands alone, as run r39 did. Release 1.3 is commit decbd9d (runs r27 and r28, and r29 and r34
from a standalone checkout), release 1.2 commit 700e4c5 (runs r24 and r25), release 1.1 commit b35635c (runs
r15 and r17) and release 1.0 commit 7a9d8dc (runs r10 and r12). Each older release holds its own limits and
its own bench, so it is rebuilt and signed off from a clean checkout of its commit with no locked limits beside
it, because sign-off's lock check compares a checkout with the current locked limits and bench wherever they
stand beside it.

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
     - ``eco/release_2_1.fingerprint``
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
``runs/signoff.csv`` of run r38, and then the own checks. ``signoff run signoff/sjs.toml --release`` follows
on the same build, with nothing open, and then ``make views``. Release 2.0 is rebuilt beside it from a clean
checkout of 0286fde that stands alone, with ``make signoff`` and the record compared. Run r39 did both for the
release commit (``runs/r39-release.rst``). Runs r34, r28, r25, r17 and r12 did the same for releases 2.0, 1.3,
1.2, 1.1 and 1.0.

Known limitations
-----------------

The integration notes list them ('Known weaknesses'): the fault classes that the memory test does not
detect, the rule on ``test_mode`` during a test, the block's densities under the kit's global minimums and the
fill left to the chip, and the fill that the sign-off extraction does not count. A spare serves only logic in
its own band of rows ('Spare cells'). The README lists the verification gaps.
