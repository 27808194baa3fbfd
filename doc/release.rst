Caladesi-SJS release 2.3
========================

Release 2.3 delivers the block in two outlines built from one tree and one synthesized netlist, with the
layouts and views of release 2.2:

- ``sjs``, release 2.1's layout: its final DEF is byte-identical to release 2.1's, held by the comparison with
  ``eco/release_2_1.fingerprint`` in every ``make signoff``;
- ``sjs_c`` 1.0, the derivative: release 2.1's function, ports, pin order, cycle schedule, clock (7.69 ns),
  port budgets and power limit in a die of 1,649.28 x 963.90 um (1,589,741 um2, 7.6% less), whose north and
  south pins keep release 1.3's x positions, layers, widths and order, and whose final DEF equals
  ``eco/sjs_c_release_1_0.fingerprint``.

The cell is named ``sjs`` in both, so the chip takes one outline or the other ('Derivative sjs_c' of the
integration notes). The GDS, LEF, Liberty models, netlists, SPEF, pin order and spare list are those of
release 2.2. The ``shift`` mode's constraints now time ``rst_core_n`` as a clocked input with the scan inputs'
budget, since the synchronizers are bypassed there, so sign-off judges its recovery and removal at every
flip-flop. Both layouts meet them: removal from ``rst_core_n`` is +0.130 ns at fast on ``sjs`` and +0.107 ns
on ``sjs_c`` (run r45). The integration notes give the tester's window for ``rst_core_n`` in test mode
('Reset') and say which mode the hand-off timing models are of ('Hand-off views'), and the interface states
exactly the start decision beside a dropped table packet, a table packet of the other type during a dropped
one, when ``spec_ready`` is first sampled high after a reset or a memory test, the last bin pair before a
reset, the first edge of a memory test after a reset and ``mbist_done`` after a start that falls early.

Release 2.3 is commit 70be0c5. Its recorded sign-off, run r45, gave SIGNOFF PASS for both configurations with
``signoff/sjs.toml`` and ``signoff/sjs_c.toml``, and every own check passed. The release run r46 rebuilt both
from a clean checkout of the release commit with the same layouts and figures ('Release run'). Every view is
built from the repository's own files by ``make signoff`` and ``make views``.

Release 2.2, commit 888a948 (runs r42 and r44), delivered the same layouts with the ``shift`` mode's reset
bounded but without a removal check. Release 2.1, the previous release of ``sjs``, is commit f052976 (runs
r37 to r39), and release 2.0 is commit 0286fde (runs r33 and r34). The current locked limits hold release
2.1's power limit, which release 2.0 does not meet, so release 2.0 is rebuilt and signed off from a clean
checkout of its commit that stands alone, as run r39 did. Release 1.3 is commit decbd9d (runs r27 and r28,
and r29 and r34 from a standalone checkout), release 1.2 commit 700e4c5 (runs r24 and r25), release 1.1 commit
b35635c (runs r15 and r17) and release 1.0 commit 7a9d8dc (runs r10 and r12). Each older release holds its own
limits and its own bench, so it is rebuilt and signed off from a clean checkout of its commit with no locked
limits beside it, because sign-off's lock check compares a checkout with the current locked limits and bench
wherever they stand beside it.

Contents
--------

The views of ``sjs`` are listed; those of ``sjs_c`` have the same names in ``views/sjs_c/`` and
``build/sjs_c/views/``.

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
     - ``eco/release_2_1.fingerprint``; ``eco/sjs_c_release_1_0.fingerprint``
     - committed
     - ``make base-fingerprint``, with ``CONFIG=sjs_c`` for ``sjs_c``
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

``make views`` reads the final routed database of each configuration from ``make signoff`` and writes each
view in a session of its own, so that no view is written with two corners loaded. The SPEF of each corner is extracted with the kit's
nominal rules and scaled as sign-off scales them. Each Liberty model is written at its corner from that
SPEF and the functional constraints without ``set_driving_cell``, and ``make views`` then sets its area to
the die's and its leakage to the sum over the block's instances at that corner. Every view is checked
against the pin order after it is written: pins on their edges in the pin order and on their layer, the LEF's
obstructions, every port's timing arcs against ``clk_core`` with the clock insertion delay in them, input
capacitances, leakage and area. ``make views-selftest`` shows each of these checks refusing a bad view.

Release run
-----------

The release commit is checked out clean beside the locked limits, and ``make signoff`` is run there. It
rebuilds both configurations' stages, views and whole sign-off runs, whose ``record`` checks compare the
figures with ``runs/signoff.csv`` of run r45, and then the own checks, among them the comparison of ``sjs``'s
final DEF with release 2.1's fingerprint. ``signoff run signoff/sjs.toml --release`` and ``signoff run
signoff/sjs_c.toml --release`` follow on the same build, with nothing open, and then ``make views``. A release
run needs tens of gigabytes free beside its build, since each configuration's faults check copies the project.
Run r46 did all three for release 2.3 (``runs/r46-release.rst``), and runs r44, r39, r34, r28, r25, r17 and
r12 did the same for releases 2.2, 2.1, 2.0, 1.3, 1.2, 1.1 and 1.0.

Known limitations
-----------------

The integration notes list them ('Known weaknesses'), for both configurations: the fault classes that the memory test does not
detect, the rule on ``test_mode`` during a test, the block's densities under the kit's global minimums and the
fill left to the chip, and the fill that the sign-off extraction does not count. A spare serves only logic in
its own band of rows ('Spare cells'). The README lists the verification gaps.
