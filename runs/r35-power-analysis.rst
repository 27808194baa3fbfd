r35: where release 2.0's power goes
===================================

Release 2.0 draws 35.37 mW at typical on the bench's workload run (sign-off run r33, repeated by the release
run r34 on the same layout). The workload runs 19,480 cycles of the bench, and sign-off averages over its
whole simulation, 149.95 us (19,499 clock cycles), with ten sweeps corrected. Before any RTL change, the
power of that layout was broken down by part with ``flow/power_breakdown.py``, which reads the sign-off
run's per-instance power (``power/instances.tsv``), the activity it was computed from and the final netlist,
and prices each SRAM's accesses by the kit's typical tables. It was run on run r34's sign-off folder and
final netlist, which equal run r33's.

By kind, from the sign-off report:

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - SRAMs
     - 14.10
   * - clock tree (buffers and gates, with their nets)
     - 5.02
   * - registers
     - 8.89
   * - combinational logic, hold and repair cells
     - 7.36
   * - total
     - 35.37

SRAMs
-----

Reads and writes come from the enables' high fractions over the run, and each is priced by the kit's
typical tables (64x64: read 39.05 pJ, write 50.50 pJ, an idle edge with ``A_REN`` high 0.25 pJ; 512x64: 68.9,
80.0 and 0.35 pJ; an ``A_DIN`` edge 0.17 pJ on average, enabled or not):

.. code-block:: text

   sram          cycles  reads  writes  idle REN  idle    A_DIN edges  read+write  idle  A_DIN   (mW, kit tables)
   u_sweep0       19499   2560    2560     14379  14379       332696       2.542 0.034  0.365
   u_sweep1       19499   2560    2560     14379  14379       332696       2.542 0.034  0.365
   u_reference    19499    640      64     18796  18795       332696       0.188 0.032  0.359
   u_twiddle      19499   8960      64     10476  10476       332696       2.355 0.018  0.359
   u_window       19499    320     320     18859  18859         9901       0.191 0.032  0.011
   u_work0        19499   4480    4480     10539  10539       243327       2.675 0.018  0.263
   u_work1        19499   4680    5120      9699   9699       243327       2.943 0.016  0.263

The twiddle store is read in every butterfly, 896 times a sweep, though a sweep needs 254 distinct words.
The ingress's packed word drives the ``A_DIN`` pins of both sweep buffers and both tables in every cycle in
which a bin arrives, 1.45 mW in all, of which the tables' 0.72 mW and half the sweep buffers' buy nothing.
The engine's write data drives both work stores, 0.53 mW, of which about half is the store not written.
The idle edges with ``A_REN`` high cost 0.18 mW.

By the kit's tables the SRAMs draw 15.6 mW, where sign-off reports 14.10 mW. Sign-off's power check takes the
probability of each of the macro's clock-power conditions (``A_MEN``, ``A_WEN``, ``A_REN``) as the product of
each pin's own high fraction. With ``A_REN`` the inverse of ``A_WEN``, a write (``A_WEN`` high and ``A_REN``
low) then counts with the square of the write fraction, so the work stores' and sweep buffers' writes count
for about a tenth, while reads count a little high. The difference is the same for release 2.0 and any
change that keeps the enables' form, so savings measured by the check are savings by the tables as long as
that form is kept.

Units, registers and clock
--------------------------

Registers draw 8.89 mW, nearly all of it at their clock pins: an ungated ``sg13g2_sdfrbpq_1`` takes about
4.3 uW at 130 MHz whether its data change or not. 284 registers are on the ungated clock: 115 in the engine
(the issue pipeline, SRAM request registers, step and pass counters), the 54 spare flip-flops, which stay
ungated sinks by 'Spare flip-flops' (review PR-1), 24 in the sequencer and 23 in the ingress. The butterfly's
482 registers (2.23 mW) and the CORDIC's 389 (2.00 mW) are already behind gates opened by their valids.

Clock buffers draw 4.77 mW: the leaf buffers are mostly ``sg13g2_buf_8`` (456 of 538 leaves), 1.50 mW behind
gates and 1.00 mW on the ungated clock, and the trunks 1.09 mW.

For each clock gate the record compares the fraction of cycles it is open with the fraction in which its
busiest register changes (a lower bound on its loads):

.. code-block:: text

   clock gate                                     registers  open  changes
   u_engine.u_butterfly.u_stage2_gate                   178 0.535  0.534
   u_engine.u_butterfly.u_stage1_gate                   112 0.535  0.534
   u_corrector.u_gain_round.u_stage_gate                 73 0.526  0.268
   u_ingress.u_pair_gate                                 64 0.538  0.272
   u_corrector.u_out_buffer.u_head_gate                  34 1.000  0.267
   u_engine.u_work_pin_gate                              64 0.470  0.217
   u_engine.u_twiddle_pin_gate (its far copy)            32 0.460  0.345
   u_corrector.u_cordic.rotation[0].u_data_gate          43 0.526  0.268
   u_engine.u_hold_gate                                  64 0.230  0.098
   u_engine.u_pair_low_gate                              64 0.148  0.062

The butterfly's and the CORDIC's gates open exactly when a valid enters (the data registers change in about
half of those cycles, as random data do), so operand isolation gains little (review PR-4). The output
buffer's head gate is open in every cycle, since its enable is the registered advance, while its registers
load in about a quarter of them: about 0.07 mW. The engine is idle in about 39% of the run and the corrector
in about 47%.

Savings weighed
---------------

.. list-table::
   :header-rows: 1

   * - saving
     - estimate over the run (mW)
     - cost
     - kept
   * - twiddle words held, one for each value of address bit 5, read again only where the pass's address moves
       on (254 reads a sweep, 6,420 fewer in the run)
     - 1.67
     - 32 registers, a multiplexer into the butterfly
     - yes
   * - the ingress's write data to a table only after a table pair, to a sweep buffer only while it is the write
       select
     - 1.08
     - 192 AND gates, one register
     - yes
   * - the engine's write data low at the store not written
     - 0.26
     - 128 AND gates, one register
     - yes
   * - ``A_REN`` low while idle
     - 0.18 by the tables
     - none
     - no (run r36: the check's independent conditions would drop most reads)
   * - a gate above the engine's gates and ungated registers
     - about 0.3
     - a gate high in the tree, its gating check and the SRAM clock lead
     - no
   * - the output buffer's head gate closed in bubbles
     - 0.07
     - the gate's enable later in the cycle
     - no
   * - smaller clock leaf buffers
     - not estimated before a tree is built (review PR-5)
     - skew, slew and the SRAM clock lead
     - no

The kept changes add up to about 3.0 mW against the 2.4 mW that the goal of 33.0 mW needs, with their own
registers, gates and the hold cells behind the isolated pins still to be counted, so about 0.5 mW of margin
is left. The changes and their measured savings are in run r36.

Not done: no power was measured for the memory test in this run (release 2.0's 37.4 mW stands from run r33's
record); the breakdown does not split the flat combinational logic by unit, because the final netlist keeps
no module names for it.
