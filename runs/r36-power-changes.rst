r36: the power changes and their first layouts
==============================================

The savings that run r35 kept went into the RTL in the modules that own them (commit 65bfb8e). The engine
reads a twiddle word only at a butterfly whose index bits under the pass's mask are zero, into one of two
held words chosen by address bit 5, and the ingress's packed write data reach a sweep buffer only while it is
the write select and the tables only after a table pair. The locked bench's twelve runs pass bit-exact with
release 2.0's figures (latency 12, slot 1,038 cycles, delta in cycle 1,194, memory test 10,255 cycles),
coverage passes, and the mutant check keeps release 2.0's three survivors (``build/so-fn2``):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 37 s
   PASS  mutants      2 of 2 items passed
           note: survivor 26 (all): rtl/sjs_sequencer.sv:157: u_sequencer.pending_no_peak is never reset
           note: survivor 100 (control): rtl/sjs_fft_ctrl.sv:217: the case match for 'PHASE_FORWARD: begin' stuck at 1
           note: survivor 108 (control): rtl/sjs_fft_ctrl.sv:238: bit 0 of a constant inverted in 'PHASE_INVERSE: begin'

Two more changes were built and taken out again:

- ``A_REN`` held low while a macro is idle. Sign-off's power check (``--only power`` on that layout) read
  25.86 mW, with the SRAMs at 4.93 mW. The check takes each of the macro's clock-power conditions as the
  product of the pins' own high fractions, so with ``A_REN`` equal to ``A_MEN`` and not ``A_WEN`` a read
  counts with about 15% of its probability. Recomputed from the same activity, the SRAMs' clock power is 4.17
  mW with that enable and 10.35 mW with release 2.0's (``A_REN`` the inverse of ``A_WEN``), and the kit's tables
  put the block at about 33.5 mW. The change is worth 0.18 mW, so the figure that decides would have dropped
  by about 7.6 mW without a saving. ``A_REN`` stays release 2.0's.
- The engine's write data low at the work store not written, 128 AND gates and a store flag at the work
  stores' pin edge. The global route then had about 8,000 tracks over the adjusted capacity on about 4,000
  edges (release 2.0 about 6,200 on 3,200), beside the butterfly, and the butterfly's product paths went
  from +0.39 ns at global route to -0.15 ns once routed. The ECO stage's setup repair made no move there
  (every step taken back) and left -0.24 ns. Without those gates the global route has about 3,800 tracks
  over on 2,300 edges.

Layout
------

The first layouts with the kept RTL stopped on wires that cross the SRAM rows:

.. list-table::
   :header-rows: 1

   * - layout
     - failing path
     - cause
     - fix
   * - first pass, ECO stage
     - ``cal_data[15]`` to the capture's packer, -0.74 ns
     - the ECO's load repair put two buffers at the core's west edge, one in the north band and one in the
       engine band; the wire ran about 2 mm, through the channel twice (0.56 pF on an ``sg13g2_buf_2``)
     - a repair's new buffer that stands in a band of neither its driver nor its loads moves to the channel
       between the SRAM columns (``channel_new_buffers`` in the route and ECO stages)
   * - global route
     - the window store's data to the first pass's operand registers, -0.51 ns
     - the route stage's setup repair sized the paths to +0.07 ns, then its buffering step left -0.57 ns,
       which it kept
     - the route stage's timing repair sizes and swaps only
   * - global route
     - ``cal_valid`` to the capture's holding-gate copy, -1.38 ns
     - the load repair ran after the timing repair and put a 0.59 pF wire on that enable (2.8 ns of slew,
       within the library's limit)
     - loads are repaired first, with the ECO stage's data slew bound of 0.8 ns, then timing
   * - global route
     - the reference store's collar compare, -0.35 ns after repair
     - a load buffer on ``A_DOUT[0]`` beside the macro drives a wire to a capture register across the row
     - none in the route stage; the ECO stage, on the routed wires, takes it to over +1 ns. The route stage's
       floor is -0.6 ns

With those (commit 24deb18) the flow reaches the final layout:

.. code-block:: text

   == eco
   setup slow worst -0.061
   hold fast worst 0.125
   == final (the flow's extraction with the metal fill)
   setup slow worst -0.065
   hold slow worst 0.391
   hold fast worst 0.124
   placed cells 29295, cell area 463752 um2

   u_engine  7185 ends, 6 failing, -0.070  u_engine.u_butterfly.twiddle_q1[3] -> u_engine.u_butterfly.product_iq2[31]

The worst path is the butterfly's 16x16 product, about 35 cells deep, with the launching register's clock
0.12 ns later than the capturing one's. In release 2.0 it closed at +0.25 ns. The butterfly's twiddle
registers now stand between the product logic and both held words at the twiddle store's pins, farther west
than in release 2.0 (x 650 to 950 um against 800 to 900 um), and the ECO stage's setup repair makes no move
on these paths (every step taken back, 'further steps gained less than they cost').

Sign-off of this layout
-----------------------

The whole sign-off command then ran on that layout in the working folder (``signoff run signoff/sjs.toml
--out build/signoff-full``), with the views not rebuilt, and the own checks of ``make signoff`` ran beside
it. The finished checks, read from the run's reports:

.. code-block:: text

   PASS  power        3 of 3 items passed, 218 s
   PASS  routing      6 of 6 items passed, 230 s
   PASS  ir           2 of 2 items passed, 301 s
   PASS  rtl          7 of 7 items passed, 352 s
           note: not a full proof: 146 of 11708 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 123 s
   timing/func/slow_1p08V_125C/setup.rpt  0.0364 slack (MET)  difference_i1[5] -> product_ii2[31]
   timing/func/fast_1p32V_m40C/hold.rpt   0.0933 slack (MET)

   scan shift: PASS          four-state reset: PASS
   pass: all 9662 clock pins at the typ corner are within 150 ps
   floorplan check: pass (farthest flip-flop 195.6 um from a spare group)

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run r33)
     - this layout
   * - power on the workload, typical
     - 35.37 mW
     - 31.84 mW
   * - SRAMs, sign-off
     - 14.10 mW
     - 11.38 mW
   * - SRAMs' clock power as sign-off computes it, from the activity
     - 12.01 mW
     - 10.35 mW
   * - setup at slow, sign-off
     - +0.272 ns
     - +0.036 ns
   * - setup at slow, the flow's extraction with the fill
     - +0.220 ns
     - -0.065 ns
   * - hold at slow, at fast, sign-off
     - +0.359 ns, +0.120 ns
     - +0.395 ns, +0.093 ns
   * - shift mode, setup and hold
     - +11.98 ns, +0.120 ns
     - +12.66 ns, +0.093 ns
   * - synthesized cells (without buffers and ties)
     - 22,902 (22,392)
     - 23,186 (22,507)
   * - placed cells, cell area
     - 29,011, 457,817 um2
     - 29,295, 463,752 um2
   * - placed utilization without the memory test and spares
     - 0.571
     - 0.572

The workload's power is 3.53 mW under release 2.0's, more than the 2.75 mW estimated in run r35, since the
twiddle capture's clock opens 254 times a sweep instead of 896 and the hold cells behind the gated data pins
switch less.

Two checks failed on the layout itself:

.. code-block:: text

   FAIL  electrical   12 of 19 items passed, 75 s
     fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_reference.u_ram/A_DOUT[5] 97.54 fF (at most 64)
     fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

Nine of the reference store's 64 capture registers (``u_engine.reference_pin``) were placed in the north band,
across the table and sweep rows from the store's pins (release 2.0 had 13 there, with every pin within its
limit), and the reset port lost its buffer in this layout. The LVS check failed because the GDS in the
working folder was release 2.0's: the run was started without ``make gds``, so LVS and DRC judged nothing of
this layout. The run was stopped in its DRC, before the faults check and the verdict.

Not done on this layout: it does not meet setup in the flow's extraction and fails the electrical check, so no
recorded sign-off and no release run were made, no DRC or LVS result exists for it, the views and the layout picture were not rebuilt, and release 2.0 remains the released
block. The memory test's power was not measured on this layout.

The rotation and the layout fixes that followed
-----------------------------------------------

The butterfly's product path of this layout was compared with release 2.0's on each final database, with the
flow's extraction: the same path from ``twiddle_q1[3]`` to ``product_iq2[31]`` runs 44 cells and 7.13 ns in
this netlist against 36 cells and 6.68 ns in release 2.0's, and on the routed database the placement's
estimate reads it at +0.37 ns where the extraction reads -0.07 ns. Synthesis had built the product's carry
network smaller, and the butterfly's twiddle registers stood farther west, between the product logic and the
two held words (x 650 to 950 um against 800 to 900 um). A synthesis bound of 0.5 ns less on the product
registers made it worse (-0.18 ns), and the ECO stage's setup repair, given a margin of 0.05 ns or an area
price of 60, made no move on these paths either.

Three changes followed, each tried on the full flow:

.. list-table::
   :header-rows: 1

   * - change
     - final setup at slow, the flow's extraction with fill
     - cause
   * - the repair stage's setup margin 0.40 ns (0.10 ns before)
     - ECO start +0.10 ns, then -6.4 ns after the ECO's buffering step, which the repair kept
     - the extraction adds about 0.45 ns to these paths over the placement's estimate
   * - the ECO stage's setup repair by sizes and pin swaps only
     - +0.062 ns
     - the buffering step above
   * - every input but the clock keeps its port buffer as its only load
     - +0.046 ns, ``rst_core_n`` on its buffer alone
     - the repairs after the tree had put the test reset synchronizer on the port's net
   * - the reference store's capture registers placed by their pins (tried, not kept)
     - -0.98 ns on the butterfly's products
     - the placement moved, and three reference ``A_DOUT`` pins had exceeded 64 fF on the layout before
   * - the held words replaced by the rotation of commit 44c6386 (the twiddle register and one more)
     - +0.012 ns; sign-off setup +0.143 ns, hold +0.121 ns, electrical clean, 32.73 mW
     - the butterfly's twiddle input is release 2.0's register again

With the repair margin at 0.10 ns the rotation's layout ended at -0.131 ns, so the margin stays at 0.40 ns.
The rotation clocks 64 registers at every butterfly of a pass that uses both words, and the larger margin
sizes more cells, so the workload's power is 32.73 mW against this record's 31.84 mW, 0.27 mW under the
limit. The recorded sign-off of that layout is run r37.
