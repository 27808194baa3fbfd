r30: first synthesis and placement at 7.69 ns
=============================================

The merged RTL of release 1.3 (commit fefdaa0) was synthesized with the clock at 7.69 ns, with scan
flip-flops, clock gates, 5% OCV and 0.25 ns of setup uncertainty, and placed on release 1.3's frozen
outline and floorplan. Synthesis at the tool's default effort gave 23,088 cells (22,489 without buffers and
ties, 3,135 flip-flops) and missed the clock by 0.43 ns by its own estimate of the layout, on the CORDIC's
direction path (``rotation[1].residual``, -1.36 ns with ideal wires) and its rotation stages
(``rotation[0].y``, -1.32 ns). Release 1.3's patched RTL gave 21,650 cells at 8.70 ns.

The placement stage first stopped in the spare cells' step:

.. code-block:: text

   FLOW ERROR: band 2: u_engine.u_peak_fit.u_divider.remainder\[1\]$_DFF_PN0_ at (684.54, 481.069) um is out
   of reach of every spare group (group centres at x = 174.0 374.16 578.64 807.12 989.04 1208.4 1416.24 ...)

A covering group had been placed at the east end of that flip-flop's reach and then pushed further east by
the memory test controller's region, away from the flip-flop that had placed it. Each covering group now
moves to the side of a keep-out that keeps it within that reach, and the next flip-flop is judged against
where the group really stands (commit 862d4d1).

Paths by unit
-------------

Worst setup slack at slow after placement, with ideal clocks (``build/sjs/place/units.rpt``):

.. list-table::
   :header-rows: 1

   * - unit
     - failing ends
     - worst (ns)
     - worst path
   * - ``u_sweep1``
     - 8
     - -0.410
     - ``u_sweep1.u_ram/A_DOUT[57]`` to ``u_sweep1.u_collar.mismatch[7]``
   * - ``u_sweep0``
     - 8
     - -0.390
     - ``u_sweep0.u_ram/A_DOUT[33]`` to ``u_sweep0.u_collar.mismatch[4]``
   * - ``u_twiddle``
     - 1
     - -0.240
     - ``u_twiddle.u_ram/A_DOUT[48]`` to ``u_twiddle.u_collar.mismatch[6]``
   * - ``u_reference``
     - 1
     - -0.090
     - ``u_reference.u_ram/A_DOUT[31]`` to ``u_reference.u_collar.mismatch[3]``
   * - ``u_engine``
     - 0
     - +0.040
     - ``u_twiddle.u_ram/A_DOUT[49]`` to ``u_engine.twiddle_pin[17]``
   * - ``u_corrector``
     - 0
     - +0.070
     - ``u_sweep0.u_ram/A_DOUT[38]`` to ``u_corrector.capture0[38]``
   * - ``u_capture``
     - 0
     - +0.860
     - ``cal_valid`` to ``u_capture.sample_count[6]``

The worst placed slack, -0.41 ns, is the memory test's compare in the sweep buffers' collars, outside the 5%
of the period (0.38 ns) at which the first full pass may start. The read path into the function's capture
registers has +0.04 to +0.07 ns before the SRAM clock lead, which the clock tree adds. The corrector's and
the butterfly's datapaths, which synthesis's estimate put first, pass once placement's repair has sized
them.

The stages after placement were run once to see the rest (with the global-route floor lowered for this run
only): after the tree and repair every unit passed (worst +0.24 ns, the sweep collars' compare), global
routing read -0.25 ns on ``u_twiddle.u_ram/A_DOUT[23]`` to ``u_engine.twiddle_pin[23]``, whose register
selects ``A_DOUT[23]`` or ``A_DOUT[55]``, about 380 um apart on the macro's edge, and the final layout read
-0.067 ns at the flow's extraction with fill, on the butterfly's products (``difference_q1`` to
``product_qi2``, -0.070 ns) and a CORDIC stage (``rotation[2].y`` to ``rotation[3].y``, -0.030 ns).

What followed
-------------

- Synthesis at high effort (tools), which the tool's own note offered for a miss of 5.5%: 22,580 cells
  (21,979 without buffers and ties), 341,057 um2 of standard cells against 346,802, an estimate of -0.18 ns,
  -0.37 ns placed (the collars' compare) and -0.034 ns at the final layout (one engine path, ``issue3`` to the
  butterfly's ``sum_q1``).
- The collars' compare at its cause (run r31).
