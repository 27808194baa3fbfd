r45: reset removal in shift, recorded sign-off of release 2.3, both configurations
===================================================================================

Release 2.2's ``constraints/ports.sdc``, which both modes read, gave ``rst_core_n`` a bound of half the
mode's period and a hold false path, with the reason that the port is asynchronous and released through the
synchronizer. That holds in ``func``. In ``shift`` the synchronizers are bypassed and the port clears every
flip-flop directly, so the false path took away the removal check of the whole reset tree in the one mode
where nothing else guards the release. Sign-off listed no removal item from ``rst_core_n`` in ``shift``.

Commit 0bc8304 moves the reset's lines into each mode's file. ``func`` keeps the bound and the hold false
path. ``shift`` times ``rst_core_n`` as a clocked input with the scan inputs' budget (0.0 to 10.0 ns from the
mean clock arrival), so recovery and removal are checked at every flip-flop against the 40 ns clock. The bound
on ``A_BIST_EN`` (``constraints/sram.sdc``), whose reason is the memory test's and which matches no path in
``shift`` because ``test_mode`` holds the pin low there, is no longer read by ``shift``. The exceptions after
the change, by mode:

.. list-table::
   :header-rows: 1

   * - exception
     - file
     - read by
   * - case analysis ``test_mode`` = 0, ``scan_en`` = 0
     - ``sjs_func.sdc``
     - ``func``
   * - ``set_max_delay`` of half the period and hold false path from ``rst_core_n``
     - ``sjs_func.sdc``
     - ``func``
   * - ``set_max_delay`` 3.84 ns to ``A_BIST_EN``
     - ``sram.sdc``
     - ``func``, the flow
   * - case analysis ``test_mode`` = 1
     - ``sjs_shift.sdc``
     - ``shift``

``clk_core.sdc``, ``ports.sdc`` and ``scan.sdc``, which both modes read, hold the clock, uncertainty, derates,
loads, drivers and port budgets and no exception. The flow's own constraints keep ``func``'s treatment of the
reset with ``test_mode`` free (below).

Before and after, on the same layouts
-------------------------------------

Both columns are sign-off timing runs (``signoff run signoff/CONFIG.toml --only
corners,parasitics,slack,constrained,exceptions,crossings``) in the working folder on the final databases of
release 2.1 (``sjs``) and ``sjs_c`` 1.0, first with the constraints of commit cad624f and then with those of
0bc8304. The recorded run below gave the same figures.

.. list-table::
   :header-rows: 1

   * - item
     - ``sjs`` before
     - ``sjs`` after
     - ``sjs_c`` before
     - ``sjs_c`` after
   * - ``removal/shift``, slow, typical, fast
     - no item
     - +0.441, +0.238, +0.130 ns
     - no item
     - +0.388, +0.207, +0.107 ns
   * - ``recovery/shift``, slow
     - +12.157 ns (20 ns bound without clock latency)
     - +23.596 ns (40 ns clock, 10 ns input delay)
     - +12.989 ns
     - +24.390 ns
   * - hold in ``shift`` at fast, worst of hold and removal
     - +0.103 ns
     - +0.103 ns
     - +0.113 ns
     - +0.107 ns (the removal)
   * - ``func``: setup at slow, hold at slow and fast, removal at fast
     - +0.313, +0.280, +0.103, +0.279 ns
     - the same
     - +0.336, +0.350, +0.113, +0.239 ns
     - the same
   * - excepted endpoints, longest bounds added up
     - 5,749, 27.685 ns
     - 19, 7.685 ns
     - 5,749, 27.685 ns
     - 19, 7.685 ns

The worst removal in both lies at the second stage of the memory test's reset synchronizer, which
``rst_core_n`` reaches through buffers alone (``sjs``, at fast)::

   Startpoint: rst_core_n (input port clocked by clk_core)
   Endpoint: u_test_reset_sync.stages[1]$_DFF_PN0_
             (removal check against rising-edge clock clk_core)
                    0.0206    0.0026    0.7745 ^ u_engine.g_window_slot[6].word[56]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                              0.0000    0.7745 ^ input external delay
        1   41.4123    0.0364    0.0234    0.7979 ^ rst_core_n (in)
        1   18.2595    0.0318    0.0606    0.8585 ^ load_slew5939/X (sg13g2_buf_2)
        1   20.8371    0.0349    0.0629    0.9214 ^ load_slew5938/X (sg13g2_buf_2)
        3   87.9190    0.0215    0.0529    0.9743 ^ load_slew11889/X (sg13g2_buf_16)
                       0.0220    0.0018    0.9762 ^ u_test_reset_sync.stages[1]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                           0.8464   data required time
                                           0.1298   slack (MET)

The registers behind the bypass are reached through the reset tree, whose delay of 5.6 ns at slow (to the worst
recovery endpoint) leaves them far from the removal window. Both layouts meet removal, so neither needs a
repair, an ECO or a new layout.

The flow
--------

The flow's constraints read ``ports.sdc`` too. A trial in the working folder gave them removal from
``rst_core_n`` (no hold false path, ``test_mode`` free). Synthesis, floorplan, grid, placement and clock tree
came out byte-identical, but the repair stage changed: 248 hold buffers on ``sjs`` instead of 246 and 168 on
``sjs_c`` instead of 167, and a different course of setup repair. Both layouts then differed from the released
ones, and ``sjs`` ended its ECO stage at -0.104 ns of setup in the flow's extraction (-0.143 ns with the fill
at the finish stage) against the release's +0.248 and +0.226 ns. ``sjs_c`` read +0.274 ns with the fill. The
flow's constraints therefore keep ``func``'s treatment of the reset in their own file, and both configurations
rebuild byte-identical to ``eco/release_2_1.fingerprint`` and ``eco/sjs_c_release_1_0.fingerprint``. No stage
repairs the reset's removal behind the bypass, and sign-off's ``shift`` mode alone judges it, which the
README lists as a gap.

Recorded sign-off
-----------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 0bc8304 beside the locked limits,
with an empty home folder and eight threads, in 32 minutes, while a clean-checkout run of the test command
shared the machine. It synthesized once and built both configurations side by side, each through every
stage to the GDS, its views and footprint check, its whole sign-off run and its own checks. Both sign-off runs
ended in SIGNOFF PASS with 31 checks, ``slack`` with 42 items (39 before: the three ``removal/shift`` items are
new), and the committed views were equal to the rebuilt ones. All ten own steps of ``sjs`` passed, among them
the comparison of its final DEF with release 2.1's fingerprint, and all nine of ``sjs_c``, whose final DEF
also equals ``eco/sjs_c_release_1_0.fingerprint`` (compared after the run in the same checkout). The run
renewed five rows of ``runs/signoff.csv``: ``excepted_endpoints`` (5,749 to 19) and ``max_delays_ns`` (27.685
to 7.685) of both and ``hold_slack_ns`` of ``sjs_c`` (0.113139 to 0.106907); every other figure is run r42's.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 99 s
   PASS  constrained  19 of 19 items passed, 159 s
   PASS  exceptions   3 of 3 items passed, 160 s
   PASS  drc          3 of 3 items passed, 1328 s
   SIGNOFF PASS sjs_c: 31 passed; not applicable: frozen, levels, record
   signoff sjs_c: 9 passed, 0 failed
   PASS  slack        42 of 42 items passed, 66 s
   PASS  drc          3 of 3 items passed, 1629 s
   SIGNOFF PASS sjs: 31 passed; not applicable: frozen, levels, record
   fingerprint of build/sjs/final/sjs.def against eco/release_2_1.fingerprint: equal
   signoff sjs: 10 passed, 0 failed
   fingerprint of build/sjs_c/final/sjs.def against eco/sjs_c_release_1_0.fingerprint: equal

   removal/shift/slow_1p08V_125C: 0.44084 ns, rst_core_n to u_test_reset_sync.stages[1]$_DFF_PN0_/RESET_B   (sjs)
   removal/shift/fast_1p32V_m40C: 0.12981 ns, rst_core_n to u_test_reset_sync.stages[1]$_DFF_PN0_/RESET_B   (sjs)
   removal/shift/slow_1p08V_125C: 0.38764 ns, rst_core_n to u_test_reset_sync.stages[1]$_DFF_PN0_/RESET_B   (sjs_c)
   removal/shift/fast_1p32V_m40C: 0.10691 ns, rst_core_n to u_test_reset_sync.stages[1]$_DFF_PN0_/RESET_B   (sjs_c)

The test command (``.ci/run``) ran from a clean clone of 0bc8304 with an empty home folder beside it and passed
12 of 12 steps in 14 minutes 22 seconds.

Not part of this run: the density rules and the memory test's power, whose layouts and workloads did not
change (run r42's record).
