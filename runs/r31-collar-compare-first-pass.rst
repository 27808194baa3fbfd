r31: the memory test's compare, and the first full pass at 7.69 ns
==================================================================

After synthesis at high effort (run r30), the worst placed paths were the memory test's compare in the
collars of the two sweep buffers, -0.37 ns with ideal clocks (``u_sweep0.u_ram/A_DOUT[0]`` to
``u_sweep0.u_collar.mismatch[0]``). Each compare register took eight ``A_DOUT`` pins through an exclusive-or
and an eight-input reduction, gated by the read flag, in the read's own cycle (review SG-2).

Each compare register now takes four pins through an exclusive-or and a four-input reduction, and the
collar's sixteen results and a registered copy of the read flag join the sticky fail flag one cycle later.
The flag sets at the same edge as before, so ``mbist_done`` stays at edge 10,255 and no guard cycle is used.
Each collar has 9 registers more, the eight compare registers and the read flag's copy (63 in all), placed as
the others (commit 2d525bb, whose message counts only the eight).

.. list-table::
   :header-rows: 1

   * - figure
     - before (r30, high effort)
     - after
   * - worst placed setup, ideal clocks
     - -0.37 ns (``u_sweep0`` compare)
     - -0.16 ns (``u_sweep0`` compare), within 5% of the period
   * - sweep collars' compare, final layout, flow's extraction
     - +0.14 ns
     - +0.42 ns
   * - worst setup, final layout, flow's extraction with fill, slow
     - -0.034 ns
     - +0.194 ns
   * - worst hold, fast
     - +0.104 ns
     - +0.105 ns
   * - synthesized cells (without buffers and ties)
     - 22,580 (21,979)
     - 22,909 (22,392), 3,198 flip-flops
   * - placed utilization without memory test and spares
     -
     - 0.571, against the floorplan check's 0.58
   * - scan chains
     -
     - four of 407 and four of 406

The bench's twelve runs pass at 7.69 ns with the changed collars (``mbist`` reports ``mbist_done`` at edge
10,255, and ``mbist_faults`` flags every injected fault in its own macro).

First full pass
---------------

The whole flow then ran from synthesis to the GDS in about three minutes, and sign-off ran on it without the
decks, the lock, the views, the goals, the faults and the record (``build/signoff-t1``, 25 checks passed,
none failed). Timing at 7.69 ns:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 78 s
   PASS  rtl          7 of 7 items passed, 297 s
   figures: ... synth_cells=22902 cell_area_um2=4.6075e+05 power_mw=35.733 period_ns=7.69
            setup_slack_ns=0.32499 hold_slack_ns=0.094066

.. list-table::
   :header-rows: 1

   * - path
     - setup slack at slow (ns)
   * - ``u_work1.u_ram/A_DOUT[63]`` to ``u_engine.work_pin[63]`` (read path)
     - +0.325
   * - ``u_engine.u_butterfly.twiddle_i1[1]`` to ``product_ii2[26]`` (16x16 product)
     - +0.331
   * - ``u_engine.u_butterfly.product_qi2[1]`` to ``term_q3[32]`` (complex sum)
     - +0.352
   * - ``u_corrector.u_cordic.rotation[4].direction[0]`` to ``rotation[4].y[15]`` (micro-rotations)
     - +0.358
   * - ``cal_valid`` to ``u_capture.u_packer_gate`` (calibration port, 4.3 ns budget)
     - +0.455

Worst hold is +0.094 ns at fast (``u_engine.hold[54]`` to the scan input of a window slot register). The
CORDIC, the butterfly, the fit, the phase accumulator, the output-ready enable and the calibration ports
pass without an RTL change, so the corrector keeps its schedule (latency 12, trailer in cycle 1,037) and the
engine its passes (delta ready in cycle 1,194). No register was cloned. The RTL of release 2.0 is frozen at
commit 2d525bb.
