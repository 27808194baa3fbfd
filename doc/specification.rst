Caladesi-SJS specification
==========================

Caladesi-SJS removes sweep-to-sweep trigger jitter from the A-line spectra of a swept-source OCT scanner. For
every sweep it correlates a 128-sample window of the calibration-mirror fringe against a stored reference,
finds the sub-sample shift ``delta`` and rotates each of the sweep's 1,024 spectrum bins by
``2*pi*k*delta/2048``. The block is one flat level, ``sjs``, on IHP SG13G2. It has one clock, ``clk_core``,
timed at 7.69 ns (130 MHz), one reset, seven single-port SRAMs and about 29,000 placed standard cells
(29,011 in run r33, with the memory test and the spare cells). That is below the planned 30,000 cells, and
the measured size replaces the planned one ('Floorplan').

This document describes release 2.0, the speed grade. It is a respin of release 1.3 that keeps that
release's outline, pins, layers, ports, function and cycle schedule at the ports, and closes at 7.69 ns
where releases 1.0 to 1.3 closed at 8.70 ns (115 MHz). Its bench and model are release 1.3's, and its
output is bit-exact against the same model. The derivation of the margins at the new period and the changes
it needed are in 'Timing at 7.69 ns'.

Release 2.1 keeps release 2.0's function, ports, cycle schedule, clock and footprint, and lowers the power
that the workload draws. Its engine reads the twiddle store only where a pass's twiddle address changes, and
the ingress's write data are gated by their destination. The workload's power is limited
to 33.0 mW at typical ('Power at 7.69 ns').

The same netlist is also built as a second hard macro, ``sjs_c``, with release 2.1's function, ports, pin
order, clock and limits in an outline of the same width and 249 rows instead of 270 ('Derivative sjs_c').

The ports, packets, trailer, run control and arithmetic are defined in *Caladesi-SJS interface*, which is
the contract between the model, the RTL and the testbench. This document describes how the block meets it.
A measured figure names the run or report it comes from. A figure marked as planned has not been measured.

Slot timeline
-------------

The sequencer divides time into slots of 1,536 cycles and raises ``slot_sync`` in cycle 0 of each. At the
timed period of 7.69 ns a slot lasts 1,536 x 7.69 ns = 11.81 us, an A-line rate of 84.7 kHz. Releases 1.0 to
1.3 were timed at 8.70 ns, 13.36 us and 74.8 kHz. The scanner's nominal rate of 75.0 kHz needs 115.2 MHz
(8.681 ns), a longer period than the timed one.

A sweep passes through three slots, so every slot in steady state holds four jobs for three sweeps.

.. list-table::
   :header-rows: 1

   * - slot
     - calibration capture
     - spectrum ingress
     - correlation engine
     - corrector
   * - t
     - window t into window half t mod 2
     -
     -
     -
   * - t+1
     -
     - spectrum t into sweep buffer t mod 2
     - correlates window t, delta t ready by cycle 1,194
     -
   * - t+2
     -
     -
     -
     - reads sweep buffer t mod 2, rotates by delta t, sends 1,024 bins and the trailer

Sweep buffers and window halves change role only at ``slot_sync``. A unit therefore never writes a buffer or
window half that another unit reads in the same slot.

Arrival window
~~~~~~~~~~~~~~

The last bin of a spectrum and the last sample of a window must arrive by cycle 1,529 of their slot. Between a
word's arrival and its SRAM write there are at most three registers, so the last write is made in cycle 1,532
and three cycles are left before the swap.

.. list-table::
   :header-rows: 1

   * - cycle
     - last word of a spectrum or window
   * - 1,529
     - moves at the port
   * - 1,530
     - held in the port register
   * - 1,531
     - completes a packed word (second bin, or fourth sample)
   * - 1,532
     - written to the SRAM, at the latest after one cycle in the holding register of the window store
   * - 1,533 to 1,535
     - margin
   * - 0
     - ``slot_sync``, buffers and window halves swap

A bin or sample arriving in cycles 1,530 to 1,535 is dropped and flags its sweep, as the interface document
states ('Calibration window', 'Spectrum').

Readout and stall allowance
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The readout of a sweep starts in cycle 2 of its slot, or once the previous trailer has entered the
corrector's pipeline if that is later. Word m of the sweep buffer (bins 2m and 2m+1) is read in cycle 2 + 2m,
so word 511 is read in cycle 1,024. With ``CORDIC_ROTATIONS`` = 16, bin 0 reaches the port in cycle 13 and the
trailer in cycle 1,037. The sink may stall the output for 1,535 - 1,037 = 498 cycles in a slot, and every
trailer still leaves inside its slot. A longer stall moves the trailer into the next slot
and delays the next readout. Once word 511 has not been read by cycle 1,535 (a stall of about 511 cycles),
the readout is cut, because that buffer is written again in the next slot.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - function
   * - spectrum ingress
     - ``sjs_spec_ingress``
     - decodes ``spec_type``, packs two bins or two table words into a 64-bit word, writes the sweep buffers
       and the reference and twiddle stores, keeps the run request and the table valid bits
   * - calibration capture
     - ``sjs_cal_capture``
     - packs four samples a word into the window store, with a one-word holding register
   * - sequencer
     - ``sjs_sequencer``
     - slot counter, run state, buffer selection, engine start, delta hand-over, sweep contexts, readout
       start, status flags
   * - correlation engine
     - ``sjs_fft_ctrl``, ``sjs_butterfly``
     - one radix-2 butterfly a cycle: forward FFT, product with the stored reference, inverse FFT
   * - peak and fit
     - ``sjs_peak_fit``, ``sjs_divider``
     - magnitude-squared peak search over lags -8 to +8, three-point parabolic fit, serial divider
   * - corrector
     - ``sjs_corrector``, ``sjs_phase_acc``, ``sjs_cordic``, ``sjs_gain_round``, ``sjs_out_buffer``
     - phase accumulator, pipelined CORDIC, gain compensation, rounding and saturation, trailer,
       two-entry output buffer
   * - memory test
     - ``sjs_mbist``, ``sjs_mbist_collar``
     - March C- controller, and in each SRAM wrapper a collar that drives the BIST port and compares the
       read data
   * - wrappers
     - ``sjs_sram_512x64``, ``sjs_sram_64x64``, ``sjs_clock_gate``, ``sjs_reset_sync``
     - the kit's SRAMs and clock gate, and the reset synchronizer

Spectrum ingress
~~~~~~~~~~~~~~~~

Each word is decoded by its own ``spec_type``. Bins are packed in pairs (bin 2m then 2m+1) and written to
word m of the sweep buffer that the sequencer selects, one write every two cycles at most. Reference and
twiddle words are packed the same way into their stores. The packer is cleared at every ``spec_last``, so a
packet cut short, or cut by a reset, cannot shift the words of the next packet.

Bin packets and table packets are counted apart. A bin packet still open when a slot ends is dropped up to
its ``spec_last``, and the next bin packet starts again at bin 0. Bins are taken only while running and
table words only while stopped, so the two groups never meet in the packer. A table packet is accepted only
if its first word arrives while the block is stopped, because the engine reads both tables while it runs.
A table becomes valid only when ``spec_last`` arrives on its word 127.

A macro draws power on every ``A_DIN`` edge, enabled or not, so the packed word reaches each macro's data
pins through an AND gate on its destination. A sweep buffer sees the word only while it is the write select
(``sweep_write_select``), and the reference and twiddle stores only while the last pair was a table pair
(``table_pair``). Both registers load with each pair's address, at the edge that raises the pair's write, so
every write finds its data at the pins. The write select keeps its value while table pairs are packed, so
the sweep buffer written last also sees the table words. The other macros' data pins stay low.

Calibration capture
~~~~~~~~~~~~~~~~~~~

Samples are packed four to a word, in arrival order, into the window half of the current slot. The window
store is the one macro with two users in a slot. The engine's first pass reads it on alternate cycles and its
read wins a clash, so a finished word waits at most one cycle in the holding register. One word completes
every four samples at most, so the holding register never overflows. A window is good only under the
conditions of the interface document ('Calibration window'), with its last sample by cycle 1,529.

Sequencer
~~~~~~~~~

The slot counter runs in every cycle out of reset. The run state changes only in cycle 0 of a slot. The block
starts if the run request is set, both tables are valid and no table packet is being accepted, and it stops if
the run request is clear. A table packet that is being dropped does not block a start. The host sees the
change at ``slot_sync``, and may send a table packet from the first slot start after the control word that
cleared the run request.

At the start of slot t+1 the engine is started on window t if that window was good. It writes delta t, the
cycle in which delta t was ready and the no-peak flag into a pending register.

The corrector works from sweep contexts. In cycle 0 of slot t+2 the context of sweep t is latched: delta t
(0 after a window error), the phase step, the ready cycle, the buffer select, the sweep number t mod 8 and the
flags known so far. A readout that is stalled late into its slot therefore never sees the delta that the
engine writes for the next sweep. The corrector holds two contexts:

- the active one, of the sweep being read out, kept until its trailer enters the pipeline;
- the next one, latched at the slot start while the active readout is still running.

If a slot starts while the next context is still waiting, its sweep is abandoned, and the new context takes
its place. The abandoned sweep sends no bins and no trailer, and shows as a gap in the sweep numbers.

Correlation engine
~~~~~~~~~~~~~~~~~~

The engine reads one 64-bit word (two complex values) and writes one word a cycle. Passes alternate between
the two work stores, so each single-port store only reads or only writes during a pass. The arithmetic of
every pass is defined in the interface document ('Arithmetic'). The butterfly scales by one half with
rounding half to even, and every rounded result saturates to -32,768 to 32,767. It has four pipeline stages:

#. difference and sum;
#. four 17x16 products;
#. complex sum;
#. combine, with rounding and saturation.

The pass selects whether the products act after the difference (forward) or before the sum (inverse). For
the peak search the same multiplier forms m as c times conj(c), whose real part is the magnitude squared.

The forward passes are decimation in frequency in constant geometry. Butterfly j takes positions j and j+64,
which are the two halves of word j, and produces positions 2j and 2j+1. Butterflies j and j+32 are issued
back to back, and a two-entry reorder register turns their four results into words 2j and 2j+1. The forward
result is in bit-reversed order, and the product pass keeps that order. The inverse passes read words 2j and
2j+1 and write words j and j+32, so the correlation comes out in natural order.

The first forward pass reads the window store, which holds four real samples a word. Words g, g+8, g+16 and
g+24 hold the operands of the eight butterflies 4g to 4g+3 and 4g+32 to 4g+35. They are read on alternate
cycles into an eight-word operand buffer, which leaves every other cycle free for the capture's writes.

Butterfly j of a pass uses twiddle word j with the pass's mask applied. Forward pass p clears the p low bits
of j, and the inverse passes use the same masks in the opposite order, from six bits cleared down to none.
Butterflies j and j+32 alternate, so address bit 5 alternates as well. The store is read only at a
butterfly whose index bits that the mask clears are all zero, which is where the masked address changes. The
twiddle register at the store's pins (``twiddle_pin``) feeds the butterfly's twiddle input, as in release 2.0.
It takes the word read for its butterfly (``twiddle_capture``), and at a butterfly that does not read it
takes the word of the butterfly before the last one, which has the same bit 5 and the same masked address. A
second register (``twiddle_other``) keeps that word, since it takes the twiddle register's word at every
butterfly (``twiddle_use2``). A pass whose mask clears bit 5 uses word 0 alone, so only its first butterfly
reads, and there the twiddle register keeps its own word. The twiddle register's gate is therefore enabled by
``twiddle_capture || (twiddle_use2 && !twiddle_single2)``, and the second register's by ``twiddle_use2``.
``twiddle_use2`` and ``twiddle_single2`` are the request and the pass's one-word flag two cycles late, in
step with ``twiddle_capture``. A sweep thus reads the twiddle store 254 times (64 + 32 + 16 + 8 + 4 + 2 + 1 =
127 in the forward passes and 127 in the inverse passes) where release 2.0 read it at each of 896 butterflies.
Every pass reads each word that it uses before that word's first use, so the two registers carry nothing from
one pass or one correlation to the next.

A word requested in cycle n reaches the registers at the store's pins in cycle n + 3, the butterfly's
result register four cycles later, and the store one cycle after that, so the pass latency L is 8 cycles. A
pass starts when the previous one has written its last word. The counts below are measured in simulation of
the RTL at freeze.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - first forward pass, with the operand prefetch
     - 78
   * - each of the six other forward passes, 64 + L
     - 72
   * - product with the stored reference, 128 complex products
     - 135
   * - each of the seven inverse passes, 64 + L
     - 72
   * - peak search over the 17 lags
     - 23
   * - neighbour reads, fit and division
     - 9 to 18
   * - start to done
     - 1,184 to 1,193

The peak search and the neighbour reads fetch only the words that hold lags -9 to +9 (words 0 to 9 and 55
to 63). The sequencer starts the engine in slot cycle 1, so delta is ready by slot cycle 1,194 at the
latest, which leaves 1,535 - 1,194 = 341 cycles of margin. The block's bench reports the same figure
(``delta_cycles`` = 1194).

Peak and fit
~~~~~~~~~~~~

The peak is searched over lags 0 to 8 and 120 to 127 (-8 to -1), and lags -9 and +9 are read only as the
fit's neighbours. The search is limited to the lags that delta can represent. The correlation magnitude of a
fringe close to a single tone of 3 cycles per window repeats every 128 / 6 = 21.3 lags, so for a true shift of
-3 it is almost as large at lag 61 as at lag -3. A search over all 128 lags could pick lag 61 and saturate it
to +8 without a flag.

The fit forms N and D from the three magnitudes, as the interface document defines ('Arithmetic', Fit). A
zero or positive D gives fraction 0 and the no-peak flag, without a division. The fraction's magnitude is
``floor(128 * |N| / |D|)`` limited to 128. The divider first checks ``|N| >= |D|``, which gives 128 at once,
and otherwise runs seven restoring steps, one quotient bit a cycle.

Corrector
~~~~~~~~~

The phase step is delta x 32, exact because delta has 8 fractional bits. Bin k gets the phase k x step
modulo 2^24. The step's five low bits are zero, so the accumulator stores only the upper 19 bits. The
rotation directions depend only on the phase, which is known before the bin is read, so a direction path
computes them one stage ahead of the data. Each rotation stage then holds up to three carry-propagate
add-subtract steps on 21-bit x and y with known directions. The data enter the rotation multiplied by 8,
which gives three guard bits, and the final ``rnd(x * 39797, 19)`` removes them with the gain.

Word m is read in cycle c = 2 + 2m, and the macro takes the read at the end of that cycle. Each register
below loads bin 2m at the end of the cycle given, and bin 2m+1 one cycle later. The capture register loads
its word in cycle c + 1 even when the pipeline is stalled, because the ingress may write that buffer from the
next cycle on ('Wrappers'). When bin 2m moves on, the word's upper half is copied into a register of its own
for bin 2m+1, so the capture register is free for word m+1.

.. list-table::
   :header-rows: 1

   * - stage
     - content
     - loads bin 2m at the end of cycle
   * - capture
     - registers at each sweep buffer's pins
     - c + 1 = 3 + 2m
   * - start
     - buffer and bin select, quadrant pre-rotation, and the directions d0 to d2 and the residual from the
       phase register
     - 4 + 2m
   * - rotation 1 to 6
     - 3, 3, 3, 3, 3 and 1 micro-rotations for R = 16
     - 10 + 2m
   * - gain
     - carry-save tree of x * 39797 with its low 19 bits added, keeping their carry and a tie flag
     - 11 + 2m
   * - output
     - final add, rounding half to even and saturation, as the head of the two-entry output buffer
     - 12 + 2m

Bin 2m is at the port in cycle 13 + 2m, 11 cycles after its read, and bin 2m+1 12 cycles after it, within the
bound of 14. The latency is 5 + ceil(R/3) cycles for an even bin and one more for an odd bin, where R is
``CORDIC_ROTATIONS``. The block's bench measures a largest latency of 12 (``latency_cycles``) and the
trailer in cycle 1,037 (``slot_cycles`` = 1038, counted inclusive from the slot start).

===  =================  ==========  =========  ======================
R    rotation stages    even bin    odd bin    trailer, unstalled
===  =================  ==========  =========  ======================
12   4                  9           10         1,035
13   5                  10          11         1,036
14   5                  10          11         1,036
15   5                  10          11         1,036
16   6                  11          12         1,037
===  =================  ==========  =========  ======================

The throughput is one bin a cycle at every R. The stall allowance of 498 cycles holds at R = 16 and grows by
the cycles saved at smaller R.

``corr_ready`` drives only the output buffer and one register. Every corrector stage and the sweep buffer
read advance on that register's output:

::

  advance <= corr_ready | ~(corr_valid & (skid_valid | push))

where ``push`` is a word entering the buffer and ``skid_valid`` marks its second entry. The enable falls
only when both entries would still be full after the edge unless the sink takes the head, and
``corr_ready`` passes through one gate before the register. The buffer therefore never holds more than two
words, and it fills whether ``corr_ready`` is high or not, so a sink that waits for ``corr_valid`` before it
raises ``corr_ready`` cannot hang the output.

The advance enable and the phase step have a high fanout. Their registers may be cloned from placed timing,
and the clones must stay equivalent to the RTL. Release 2.0 closed at 7.69 ns without a clone ('Timing at
7.69 ns').

The trailer is formed from the active context after the last bin, as the interface document defines
('Trailer'). It passes through the pipeline in the x and y registers, and each stage has a bypass that
leaves it unchanged.

Wrappers
~~~~~~~~

Every SRAM is used through ``sjs_sram_512x64`` or ``sjs_sram_64x64``. A wrapper ties the bit masks of both
ports and ``A_DLY`` high, and drives ``A_REN`` as the inverse of the write, so every access is a whole word.
It holds the memory test's collar, which drives the BIST port ('Memory test'). ``sjs_clock_gate`` holds one ``sg13g2_slgcp_1``, with its test enable on ``scan_en``.
``sjs_reset_sync`` is the two-stage reset synchronizer.

Read data appear after the clock edge that takes the read. The macro's datasheet defines read, write and
write-through, but not ``A_DOUT`` after a plain write, so every unit takes a read word into its own
registers in the cycle after the read, before its macro can be written again. The engine's capture registers
load on a fixed schedule one cycle after each read, and the corrector's as stated above ('Corrector'). In the bench's builds and in sign-off the bench's
own models of the two macros replace read data after a plain write with a fixed pattern until the next read,
on both ports and in RTL and gate-level simulation alike, so a design that used such data would fail
bit-exactness. The SRAM models' unit bench compares them with the kit's behavioural models, and the workload
and memory test runs also pass with the kit's models (testbench notes).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - written by
     - read by
   * - sweep buffer 0, 1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - one sweep's 1,024 bins
     - ingress, one word per two bins, in the sweep's spectrum slot
     - corrector, one word per two cycles, in the sweep's readout slot
   * - reference
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 128 reference bins as sent
     - ingress, while stopped
     - engine, product pass
   * - twiddles
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - forward and inverse twiddles
     - ingress, while stopped
     - engine, where a pass's twiddle address changes
   * - window
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - two halves of 32 words, one window each
     - capture, in the window's slot
     - engine, first pass, in the next slot
   * - work 0, 1
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - one 128-point complex vector each
     - engine
     - engine

Word layouts
~~~~~~~~~~~~

A complex value is 32 bits, with its real part in the upper half and its imaginary part in the lower half,
as on ``spec_data``. Words fill from the low end in arrival order.

.. list-table::
   :header-rows: 1

   * - store
     - address
     - bits [63:32]
     - bits [31:0]
   * - sweep buffer
     - m = 0 to 511
     - bin 2m+1
     - bin 2m
   * - reference
     - k = 0 to 63
     - reference bin 2k+1
     - reference bin 2k
   * - twiddles
     - e = 0 to 63
     - Winv(e), packet word 2e+1
     - W(e), packet word 2e
   * - window
     - 32h + g, half h, g = 0 to 31
     - samples 4g+3 in [63:48], 4g+2 in [47:32]
     - samples 4g+1 in [31:16], 4g in [15:0]
   * - work
     - m = 0 to 63
     - position m+64
     - position m

The product pass reads reference word bitrev6(m) for work word m. After the forward transform, positions m
and m+64 hold bins bitrev7(m) and bitrev7(m) + 1, which are exactly the two bins of that reference word.

Clocks, reset and modes
-----------------------

``clk_core`` is the only clock, and the block has no asynchronous domain. Setup is met at the slow corner
(1.08 V, 125 C) and hold at the slow and fast corners, with 5% OCV early and late. Release 2.0's sign-off
timing reads a worst setup slack of +0.272 ns at slow and worst hold slacks of +0.359 ns at slow and of
+0.120 ns at fast (run r33). The flow's own extraction of the same layout, with the metal fill, reads
+0.220 ns of setup at slow and +0.326 ns and +0.126 ns of hold at slow and fast. Release 1.2 signed off at
8.70 ns with +0.398 ns of setup at slow and hold slacks of +0.403 ns at slow and +0.126 ns at fast (run r24).

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_core`` period
     - case analysis
     - uncertainty, setup and hold
     - purpose
   * - ``func``
     - 7.69 ns (8.70 ns in releases 1.0 to 1.3)
     - ``test_mode`` = 0, ``scan_en`` = 0
     - 0.25 ns, 0.05 ns
     - operation
   * - ``shift``
     - 40 ns (25 MHz)
     - ``test_mode`` = 1, ``scan_en`` free
     - 0.25 ns, 0.05 ns
     - scan shift

``rst_core_n`` clears every control register asynchronously and is released through ``sjs_reset_sync``, two
stages on ``clk_core``. Wide data registers (packers, pipeline data) are not reset, because valid bits qualify
them, and the SRAMs keep their contents. Because the clear is asynchronous, the minimum length of 2 rising
edges of ``clk_core`` set in the interface document ('Reset') is far above the flip-flops' minimum reset pulse
(0.17 ns at slow for a sharp edge) and needs no pipeline to drain. In test mode the synchronizer is bypassed
so that the tester controls reset directly. What a reset does at the ports is defined in the interface
document ('Reset').

The reset is constrained by mode. In ``func`` it reaches only the clears of the two synchronizers' stages, so
it is an asynchronous input with a bound of half the period and no hold check. In ``shift`` the bypass takes
it to every flip-flop, so it is a clocked input with the scan inputs' budget of 0.0 to 10.0 ns, and its
recovery and removal are timed at every flip-flop. The flow's constraints keep ``func``'s treatment with
``test_mode`` free, so hold repair does not act on the reset's paths, and only sign-off's ``shift`` mode
judges their removal.

The port budgets of the integration notes are given in ns and stay as they were at 8.70 ns, so the time
inside the block shrinks by the whole 1.01 ns. A path from a calibration input has 7.69 - 0.25 - 4.3 =
3.14 ns inside the block and a path from a spectrum or corrector input 7.69 - 0.25 - 3.5 = 3.94 ns. Only
shallow logic, such as a decode or a clock-gate enable, may therefore sit between an input and its first
register. Every output is driven directly by a register and has 7.69 - 0.25 - 3.9 = 3.54 ns from its clock
to the pin (3.14 ns for ``cal_ready``).

Floorplan
---------

The outline was sized from the netlist synthesized at RTL freeze and is kept in ``flow/settings/outline.tcl``.
Every flip-flop counts at its scan twin's area, because the scan flip-flops replace the plain ones after
synthesis.

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - um2
   * - standard cells, 19,726
     - flip-flops at their scan twins' area
     - 343,083
   * - two 512x64 SRAMs
     - 2 x 784.48 x 191.34
     - 300,205
   * - five 64x64 SRAMs
     - 5 x 784.48 x 64.36
     - 252,446
   * - total placed
     -
     - 895,734
   * - core at 54% utilization
     - 895,734 / 0.54
     - 1,658,766

At 1.6:1 the core is sqrt(1.6 x 1,658,766) = 1,629.12 um wide, in whole sites, and 1,018.20 um high, which
is rounded up to 270 rows of 3.78 um, 1,020.60 um. The utilization is then 53.9%. The die adds 10.08 um on
the west and east sides and 11.34 um on the north and south, for 1,649.28 x 1,043.28 um. The SRAM sizes are
those of the kit's LEF (``SIZE 784.48 BY 191.34`` and ``SIZE 784.48 BY 64.36``).

The planned size was 30,000 placed cells of about 14 um2. Synthesis at RTL freeze gives 19,726 standard cells
(19,243 without buffers and ties), among them 2,793 flip-flops and 52 clock gates. After the corrector change
of review R3-1 synthesis gives 19,854 cells (19,363), 2,826 flip-flops and 53 clock gates, and with the memory
test 21,647 cells (21,154), 3,132 flip-flops and 61 clock gates. Release 1.2's flow bounds the reset through
the synchronizers' bypass by the shift mode's 20 ns, and synthesis, which reads the flow's constraints, then
gives 21,713 cells (21,251). Release 1.3's RTL, with the correction bypass, gives 21,650 cells at 8.70 ns (run
r27). At 7.69 ns synthesis gives 23,088 cells (22,489) and 3,135 flip-flops at the medium effort of releases
1.x, and 22,580 cells (21,979), 22,573 of them standard cells, at the high effort that the flow now uses (run
r30). With the memory test's compare in groups of four pins the netlist has 3,198 flip-flops, and release
2.0's synthesis gives 22,902 cells (22,392).
The first count is sign-off's ``synth_cells``, all cells of the synthesized netlist, and the one in parentheses
leaves out buffers and tie cells. The routed layout of release 2.0 holds about 29,000 cells in
about 458,000 um2 (29,011 cells and 457,817 um2 in run r33, 60.8% utilization by cells and macros, the spare
cells among them), about 15.8 um2 a cell. Release 1.2's held 28,239 cells and 447,997 um2 at 60.2% (run r24).
This measured size replaces the planned one. The corrector alone is 8,823 cells at ``CORDIC_ROTATIONS`` = 16
and 7,343 at 12, so 16, the largest value allowed, comes nearest the plan and is the value used. No logic is
added to reach a size. At the locked ceiling of 60,000 cells and 15.4 um2 a cell the same rule would give a
core of about 2,092 x 1,307 um.

The SRAMs stand in two columns flush with the core's west and east edges. Two 512x64 macros abreast with a
60 um channel need at least 2 x 784.48 + 60 = 1,628.96 um, and the frozen core leaves a channel of 60.16 um.
North to south, the core holds:

#. a logic band under the north pins with the stream port registers, the ingress, the sequencer, the
   corrector and the output buffer;
#. sweep buffers 0 (west) and 1 (east), flipped (MX) so that their pins face north, toward the corrector;
#. the twiddle (west) and reference (east) stores, R0 with their pins facing south;
#. the engine band;
#. work stores 0 (west) and 1 (east), MX with their pins facing north;
#. the window store at the south-west, MX with its pins facing north.

Each SRAM's lower edge is a setting in rows above the core's lower edge (``macro_rows``): the sweep buffers
stand on row 154, the tables on row 131, the work stores on row 55 and the window store on row 8, 30.24 um
above the core's edge. ``sjs_c`` keeps the same order on its own rows ('Derivative sjs_c').

No cell is placed south of the east work store, and placement runs at a density of 0.85. At 0.6 the engine
spread across the SRAM rows, and global routing could not cross them (run r02). The global placer sees an
SRAM row as full, not as a wall, so a crowded band still pushes some cells over a row into the next band. After
global placement each cell whose pins lie mostly in another band, across a row of SRAMs that spans the core, is
moved back to that band, at the mean place of those pins (about 150 cells in run r19). The density and this
step keep the nets across the table row within what the channel holds (run r18).

The kit's SRAMs have their signal pins on Metal2 along one long edge and obstruct Metal1 to Metal4 over their
whole area. Metal5 runs east to west, so no north-south signal can cross a row of macros. The channel between
the two columns and the core's edges carry every north-south signal of the block. The channel gives
2 x 60.16 / 0.48 = 250 tracks on Metal2 and Metal4. Its planned load is about 130 wires: 18 for calibration
samples, 72 for table writes, about 30 for delta with its flags and ready cycle, and the rest for run and
slot control, reset, clock, ``scan_en`` and the scan chains.

Halos are 20 um, and the rows are cut around every SRAM. A channel that leaves less than 40 um between the
halos gets no rows, so the channel between the columns holds wires alone. Each SRAM output is captured by
registers placed at its pin edge ('SRAM timing'). Pins follow the interface document ('Ports'). The north
edge carries the three streams, ``clk_core``, ``rst_core_n`` and ``slot_sync`` from west to east in the order
of ``flow/pins.order``, each bus from its highest bit down. The south edge carries the scan, test and memory
test pins between 860 and 1,600 um from the die's west edge, east of the window store, over the only rows
along that edge, and each south input drives one buffer at its pin.

Timing at 7.69 ns
-----------------

Release 2.0 closes the design of release 1.3 at 7.69 ns instead of 8.70 ns. A path keeps its delay when the
period shrinks, so a path that closed at 8.70 ns with a slack s starts at about s - 1.01 ns. A port path loses
the same 1.01 ns, because its budget is given in ns. The derivation below applies this to the paths that
releases 1.x closed with the least margin and to the high-fanout nets ('Corrector'). It bounds the work to be
done and predicts no result, since synthesis and the repairs size every path anew for the shorter period.

Margins carried from 8.70 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - at 8.70 ns
     - at 7.69 ns, derived
   * - 512x64 read into a capture register, the table's corner ('Read path')
     - 1.43 ns left for the wire
     - 0.42 ns left for the wire
   * - butterfly 16x16 products, difference to product
     - +0.398 ns (run r24)
     - about -0.61 ns
   * - CORDIC micro-rotation stage, three rotations
     - +0.458 ns (run r24)
     - about -0.55 ns
   * - memory test compare, ``A_DOUT`` to ``mismatch`` (review SG-2)
     - +0.350 ns (run r15), +0.446 ns (run r21)
     - about -0.66 and -0.56 ns
   * - ``cal_data[13]`` to the sample packer, 4.3 ns budget
     - +0.705 ns (run r24)
     - about -0.31 ns

The read path keeps a positive margin because the SRAM clock's lead stays ('Clock lead'). Every other path of
the table misses by 0.3 to 0.7 ns if its netlist is kept. The fit and its divider, the phase accumulator with
the phase step's fan-out, and the output-ready enable, which drives every corrector stage's clock gate and
the sweep buffers' reads, had at least the butterfly's +0.398 ns at 8.70 ns in run r24, so the derivation
bounds them only at about -0.61 ns. Release 1.0 closed the fit's path from the peak lag to the work store's
address at +0.118 ns (run r10), so the fit stays on the list.

First layouts at 7.69 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis at 7.69 ns (run r30), at the medium effort of releases 1.x, missed the clock by 0.43 ns by
its own layout estimate. Its worst paths, -1.36 and -1.32 ns with ideal clocks, were in the CORDIC's residual
path and in its x and y rotation. The first placement stopped in the spare step on a divider flip-flop of the
engine band that no spare group reached ('Count and placement'). With that step mended, placement ended at
-0.41 ns with ideal clocks (total -5.99 ns), and the worst path of every failing unit was a memory test
compare. The engine's and the corrector's worst paths were SRAM reads into capture registers, at +0.04 and
+0.07 ns, so no path of the fit, the divider, the phase accumulator or the advance enable was worse. After
the clock tree and repair the worst path was a sweep buffer's compare at +0.24 ns, with a CORDIC stage
(rotation 2 to 3) at +0.30 ns and the butterfly at +0.44 ns. Global routing left -0.25 ns on the twiddle
capture of ``A_DOUT[23]`` and ``A_DOUT[55]`` ('Read path'). The final layout ended at -0.067 ns at slow in
the flow's extraction with the metal fill, on a butterfly product and a CORDIC stage (rotation 2 to 3,
-0.030 ns), with +0.107 ns of hold at fast.

.. list-table::
   :header-rows: 1

   * - figure
     - run r30, medium effort
     - run r30, high effort
     - run r31, compare in groups of four
   * - synthesis's estimate of the clock
     - missed by 0.43 ns
     - missed by 0.18 ns
     - not recorded
   * - placement, worst setup with ideal clocks
     - -0.41 ns, memory test compare
     - -0.37 ns, memory test compare
     - -0.18 ns, memory test compare
   * - final layout, worst setup at slow (flow's extraction, metal fill)
     - -0.067 ns, butterfly product
     - -0.034 ns, engine issue to butterfly sum
     - +0.194 ns, butterfly product
   * - final layout, worst hold at fast
     - +0.107 ns
     - +0.104 ns
     - +0.105 ns

The worst setup slack of each unit, counted at its endpoints, in ns (placement with ideal clocks, the final
layout in the flow's extraction at slow):

.. list-table::
   :header-rows: 1

   * - unit
     - r30, placement
     - r31, placement
     - r31, final layout
   * - sweep buffer 1 (``u_sweep1``)
     - -0.41
     - -0.18
     - +0.44
   * - sweep buffer 0 (``u_sweep0``)
     - -0.39
     - -0.16
     - +0.42
   * - twiddle store (``u_twiddle``)
     - -0.24
     - +0.65
     - +0.89
   * - reference store (``u_reference``)
     - -0.09
     - +0.35
     - +0.96
   * - engine (``u_engine``)
     - +0.04
     - +0.21
     - +0.19
   * - corrector (``u_corrector``)
     - +0.07
     - +0.08
     - +0.25
   * - work store 1 (``u_work1``)
     - +0.13
     - +0.27
     - +0.96
   * - work store 0 (``u_work0``)
     - +0.20
     - +0.59
     - +1.14
   * - window store (``u_window``)
     - +0.31
     - +0.26
     - +0.89
   * - ingress (``u_ingress``)
     - +0.65
     - +0.52
     - +0.73
   * - capture (``u_capture``)
     - +0.86
     - +0.72
     - +0.48

Placement times the clocks as ideal, so the SRAM reads gain the clock's lead only from the clock tree on. In
run r31 the worst path of the engine is a butterfly product (+0.19 ns) and that of the corrector a CORDIC
stage (+0.25 ns), and the fit, the divider, the phase accumulator and the advance enable's endpoints have at
least as much. In the final layout the worst setup path of the whole block is a memory test compare of sweep
buffer 1, at +0.272 ns in sign-off (run r33), so every path of the engine and the corrector has more. The
calibration port paths closed at 7.69 ns without a change of their own. In run r33 the capture's worst path
runs from ``cal_valid`` to the enable of a copy of the sample packer's clock gate at +0.464 ns, and the
ingress's from ``spec_type[0]`` at +0.707 ns.

Changes
~~~~~~~

Five changes were made, each at the cause that a run showed. The fourth answers the own clock report of the
first clean-checkout sign-off at 7.69 ns (run r32, on the layout of run r31), and the fifth the repairs that
the new clock tree changed.

.. list-table::
   :header-rows: 1

   * - cause
     - change
     - result
   * - The first placement stopped in the spare step. A covering group that met the memory test
       controller's region was moved east after every place had been chosen, and the divider flip-flop that
       had set its place was left out of reach (run r30).
     - Covering groups are placed one at a time, and a group that meets a keep-out moves to the side that
       keeps it within the reach of the flip-flop that set its place (commit 862d4d1).
     - placement passes the spare step, with the reach checked as before
   * - Synthesis missed the clock by 0.43 ns by its estimate, and the first layout ended at -0.067 ns on the
       butterfly and the CORDIC (run r30).
     - Synthesis runs at high effort (commit 01d2ccc).
     - estimate -0.18 ns and final layout -0.034 ns, with 22,573 standard cells against 23,081 and 341,057
       um2 against 346,802 um2
   * - The memory test's compare was the worst path of every placement at 7.69 ns (-0.41 and -0.37 ns with
       ideal clocks) and ended at +0.14 ns after the layout (run r30).
     - Each compare register serves four ``A_DOUT`` pins, and the read flag joins the results one cycle
       later ('Collars'). The 63 added registers are placed by their pins (commit 2d525bb).
     - that path at -0.16 ns at placement and +0.42 ns after the layout, and the final layout at +0.194 ns
       (run r31)
   * - The sign-off command passed in run r32, but the own clock report found 8 of 9,880 clock pins over
       150 ps at typical. A leaf buffer of the south strip whose driver stood across an SRAM row was moved to
       the nearest net of its level, whose driver was an ``sg13g2_buf_2`` 605 um east (206 ps). The clock
       gate of the capture's holding register had far registers in the south strip and in the engine band,
       and its one copy, at their mean, drove a leaf across the work store row (155 ps).
     - A clock gate's far registers get one copy for each band that holds them, and the new driver of a
       moved leaf is at least as strong as the leaf (commit de2c889, 'Clock tree and scan').
     - every clock pin within 150 ps at typical, the worst at 102 ps, and a skew of 0.264 ns at slow
       against 0.392 ns
   * - The new tree changed the repairs. The ECO stage's one round placed a buffer pair on a window operand
       net (``u_engine.g_window_slot[3].word[16]`` to the butterfly) west of the work store row and timed it
       as a straight tree across the row. The router took the net round the row through the channel, about
       1.6 mm, an ``sg13g2_buf_1``'s edge reached 1.75 ns at slow, and the path read -0.28 ns at slow in the
       flow's extraction with the metal fill.
     - The ECO stage repairs in two rounds, the second on the extracted routes of the first (commit c658e03).
     - +0.220 ns of setup at slow and +0.126 ns of hold at fast in the flow's extraction with the fill, and
       +0.272 ns and +0.120 ns in sign-off (run r33)

The repairs time a new buffer's net as a straight tree, which can cross an SRAM row that no wire crosses.
The second round of the ECO stage therefore times every net on the routes that the first round made, so that
a net taken round a row is repaired on its real wire. The layout of commit c658e03 is release 2.0's final
layout, its views are committed at 95f5b52, and run r33 is the recorded sign-off of commit 95f5b52.

The CORDIC and the butterfly products closed in runs r31 and r33 with no change of their own, so the corrector
keeps 16 rotations, three a stage, and its latency of 12 cycles, and the butterfly keeps its four stages. No
register was cloned.

Rules for the changes
~~~~~~~~~~~~~~~~~~~~~

Every change at 7.69 ns is held to the rules below.

- The corrector keeps its cycle schedule at the ports: bin 0 in cycle 13, the trailer in cycle 1,037
  unstalled and a stall allowance of 498 cycles (review SG-1). The locked bench checks a latency of 12 and
  ``slot_cycles`` of 1,038 in ``mbist_then_function``, and its ``stalls`` run holds the output for exactly
  498 cycles.
- The CORDIC keeps 16 micro-rotations. A rotation stage closes by a faster add-subtract structure, or by
  moving work between stages without moving a cycle at the port. Two rotations a stage would make eight
  stages, a latency of 14 and the trailer in cycle 1,039, which the locked bench refuses and which cuts the
  stall allowance to 496 cycles.
- A deeper butterfly pipeline lengthens the pass latency L. A pass starts only after the previous one has
  written its last word, so each pass would wait one cycle more for every added stage, about 16 cycles on
  delta's ready cycle (1,194 now, 1,535 at most). None was built.
- The memory test keeps ``mbist_done`` at edge 10,255, which the locked bench requires, so a compare moved
  one cycle later must fit the test's existing guard cycles (review SG-2).
- A multicycle or false path inside ``clk_core`` needs a proof or an assertion. None was added, and the
  constraints of release 2.0 change only the period and the bound on ``A_BIST_EN`` of half a period.
- A register clone comes from placed timing and must stay equivalent to the RTL. None was needed.

Area at the fixed outline
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is fixed, so every change of release 2.0 takes its area from the room under the floorplan
check's bound ('Utilization'). The check holds the placed cells and macros, less the memory test's controller
and collars and the spares, to the sizing's 0.54 of the core's 1,662,680 um2 within 0.04, so at most 0.58.
Release 1.2 placed at 0.565 by that count (run r19), which leaves 0.015 of the core, about 24,900 um2. A
third multiplier stage in the butterfly (about 256 flip-flops) and two more CORDIC stages (about 120) would
have taken about that much before any repair, which is why each change is counted.

.. list-table::
   :header-rows: 1

   * - change
     - area
     - in the check's count
   * - correction bypass in the RTL, three registers and a few gates (as the 11 spare cells that release 1.3
       used for it)
     - about +280 um2
     - yes
   * - synthesis at high effort, 341,057 um2 of cells against 346,802 um2 at medium effort
     - -5,745 um2
     - yes
   * - memory test compare in groups of four pins, 63 ``sg13g2_sdfrbpq_1`` of 63.50 um2
     - +4,001 um2
     - no, the memory test is left out
   * - repair, buffering and hold cells at 7.69 ns
     - in the placed figure
     - yes

Area is recovered at its cause, as the high effort did for synthesis. A change that would take the count
past 0.58 first needs the bound derived again from a trial global route without overflow (review SG-4).
Release 2.0 places at 0.571 by the check's count (run r33), within the bound of 0.58.

Power at 7.69 ns
----------------

Release 2.0 draws 35.37 mW on the workload at typical (run r33), release 1.3's energy per sweep at the
shorter period. Part of it buys nothing: SRAM reads of words that the engine already has, and data edges at
SRAMs that are not being written. Release 2.1 removes these with the function, ports, cycle schedule, clock
and footprint of release 2.0. The workload's power is limited to 33.0 mW at typical, 2.4 mW below release
2.0.

Measurement
~~~~~~~~~~~

The figure is that of sign-off's power check on the final netlist with its extracted parasitics, at the
typical corner, over the bench's ``workload`` run in full (19,480 cycles by the bench's count, 149.95 us of
simulated time). The activity comes from a simulation without cell delays, so glitches are not counted. The
power settings are release 2.0's, with no window and no other run, corner, port load or driver, so a change
of the activity, the window or the loads is never a saving. The memory test's power is reported on release
2.0's window of the ``mbist`` run (52,000 to 130,500 ns) and is not held to the limit, because the test
accesses every SRAM in every cycle.

A saving is estimated over the same whole run from release 2.0's activity, and an SRAM's by the kit's
Liberty tables at typical. A 64x64 read costs 39.05 pJ and a write 50.50 pJ, a 512x64 read 68.90 pJ and a
write 80.02 pJ, and an ``A_DIN`` edge about 0.16 pJ on either macro, whether it is enabled or not. The
recorded sign-off's figure decides.

Release 2.0
~~~~~~~~~~~

Run r35 breaks release 2.0's figure down from sign-off's per-instance power and the workload's activity of
run r33.

.. list-table::
   :header-rows: 1

   * - part
     - mW, typical
   * - SRAM macros
     - 14.10
   * - clock tree, buffers and gates
     - 5.02
   * - registers
     - 8.89
   * - combinational logic, hold cells included
     - 7.36
   * - total
     - 35.37

By kind, 27.20 mW is internal and 8.16 mW switching power, with 7 uW of leakage. The SRAMs' accesses over
the run, with their power by the kit's tables (run r35):

.. list-table::
   :header-rows: 1

   * - macro
     - reads
     - writes
     - reads and writes, mW
     - ``A_DIN`` edges
     - ``A_DIN``, mW
     - idle edges with ``A_REN`` high
     - idle, mW
   * - sweep buffer 0
     - 2,560
     - 2,560
     - 2.542
     - 332,696
     - 0.365
     - 14,379
     - 0.034
   * - sweep buffer 1
     - 2,560
     - 2,560
     - 2.542
     - 332,696
     - 0.365
     - 14,379
     - 0.034
   * - reference
     - 640
     - 64
     - 0.188
     - 332,696
     - 0.359
     - 18,796
     - 0.032
   * - twiddles
     - 8,960
     - 64
     - 2.355
     - 332,696
     - 0.359
     - 10,476
     - 0.018
   * - window
     - 320
     - 320
     - 0.191
     - 9,901
     - 0.011
     - 18,859
     - 0.032
   * - work 0
     - 4,480
     - 4,480
     - 2.675
     - 243,327
     - 0.263
     - 10,539
     - 0.018
   * - work 1
     - 4,680
     - 5,120
     - 2.943
     - 243,327
     - 0.263
     - 9,699
     - 0.016

The ingress's packed word reaches the four macros that it writes in every cycle in which it changes, and the
engine's write data both work stores. The twiddle store is read at every butterfly. An idle macro with
``A_REN`` high costs 0.25 pJ an edge on a 64x64 and 0.35 pJ on a 512x64, 0.18 mW in all. The kit's tables
give the seven macros 15.6 mW (run r35), and sign-off reads 14.10 mW, because its check evaluates a macro's
clock-power conditions from the high fraction of each enable pin alone ('Savings not taken'). The estimates
below use the kit's tables.

Savings kept
~~~~~~~~~~~~

The engine reads the twiddle store only where a pass's twiddle address changes, and a butterfly that does not
read takes its word from a second register ('Correlation engine'). A sweep reads the store 254 times instead
of 896, 6,420 fewer reads over the run at 39.05 pJ each, about 1.67 mW. The estimate counts the reads alone.
The two registers load 64 bits at every butterfly of a pass that uses two words, about 0.23 mW more in
registers than the first form, whose two held words loaded 254 times a sweep ('Savings not taken'). Every
pass reads each word before its first use, so a twiddle table rewritten by a configuration packet, by the
memory test or after a reset takes effect at the first pass of the next correlation, exactly as in release
2.0. The two registers carry no state from one pass to the next. The butterfly order is release 2.0's, so no
new read-after-write hazard arises where one pass ends and the next begins.

The ingress's write data are gated by their destination ('Spectrum ingress'). The data pins of the
reference and twiddle stores then change only during table packets, which saves about 0.72 mW. Each sweep
buffer sees about half of its former edges, which saves about 0.36 mW at the two. The hold delay cells behind
those pins switch less as well, which the estimates leave out. Each select changes only with the pair that
it goes with, so every write finds its data.

.. list-table::
   :header-rows: 1

   * - saving
     - estimate over the run
     - cells added
     - timing
   * - twiddle reads only where the address changes
     - 1.67 mW
     - 32 registers (``twiddle_other``) and a second clock gate, a 32-bit multiplexer at the twiddle
       register's input, and four control registers (``twiddle_use1``, ``twiddle_use2``,
       ``twiddle_single1``, ``twiddle_single2``)
     - one multiplexer after the half select on the 64x64 store's read path, which has about 1.75 ns to
       spare ('Read path'). The butterfly's twiddle input is release 2.0's register.
   * - ingress write data by destination
     - 1.08 mW (tables 0.72, sweep buffers 0.36)
     - 192 two-input AND gates and ``table_pair``
     - one gate on the paths into ``A_DIN``, whose setup need is negative at slow ('Clock lead')
   * - sum
     - 2.75 mW
     - 4,439 um2 of cells at synthesis, 508 cells (run r37)
     -

The savings kept add up to about 2.75 mW over the run, against the 2.4 mW that the limit needs. The area
that they take and the floorplan check's count of the placed layout, against its bound of 0.58 ('Area at the
fixed outline'), come from the recorded sign-off ('Release 2.1').

Savings not taken
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - estimate over the run
     - reason
   * - the twiddle reads saved into two held words (``twiddle_pin0`` and ``twiddle_pin1``, one for each value
       of address bit 5), chosen at the butterfly's twiddle input by a bit that the issue carries
     - 1.67 mW, the same reads
     - Built and measured, at 31.84 mW on the workload (run r36). With the choice between the held words
       ahead of the butterfly's twiddle registers, synthesis built the product paths about 44 cells deep
       (release 2.0: 36), and placement drew those registers away from the product logic toward both held
       words. The products ended at -0.065 ns in the flow's extraction with the metal fill (run r36).
       Replaced by the second register ('Correlation engine'), which keeps release 2.0's register at the
       butterfly's input (review PW-14).
   * - ``A_REN`` low while the macro is idle (``A_REN`` = ``A_MEN`` and not ``A_WEN``)
     - 0.18 mW by the kit's tables
     - Built and measured. Sign-off's power check evaluates the macro's clock-power conditions (``A_MEN``,
       ``A_WEN``, ``A_REN``) from each pin's own high fraction, as if the pins were independent. With
       ``A_REN`` following the other two it counted about 15% of the reads' energy and read 25.86 mW for the
       block with the first form of the savings, where the kit's tables give about 33.5 mW (run r36). The
       figure that decides would then no longer measure the design, so ``A_REN`` stays the inverse of
       ``A_WEN`` as in release 2.0.
   * - the engine's write data low at the work store not written (128 AND gates and a store flag)
     - 0.26 mW
     - Built and placed. The gates stand at the work stores' pin edge in the engine band, beside the
       butterfly, where the global route then had about a third more edges over their adjusted capacity than
       in release 2.0, and the butterfly's product paths lost about 0.5 ns between the global routes and the
       extraction, to -0.24 ns after the ECO stage (run r36). Taken out again.
   * - a clock gate above the engine's leaf gates and ungated registers
     - about 0.3 mW
     - The engine is idle about 39% of the run, and its 115 ungated registers (about 4.3 uW each at 130 MHz)
       and their leaf buffers give about 0.3 mW (run r35). The gate would stand high in the tree, with its own
       gating check and an effect on the SRAM clocks' lead. It is not needed for the limit.
   * - a load enable on the output buffer's head register gate
     - about 0.07 mW
     - The gate is open in every cycle, while its 34 registers load in about a quarter of them (run r35). It
       is not needed for the limit.
   * - smaller clock leaf buffers
     - not estimated
     - Most leaves are ``sg13g2_buf_8`` driving at most eight pins (run r35). A smaller leaf moves skew, slew
       and the SRAM clocks' lead, which can be judged only on a built tree (review PR-5). Not tried.
   * - the reference word held
     - none
     - The product pass reads each of the 64 reference words once a sweep (review PR-4).
   * - operand isolation in the butterfly and the CORDIC
     - small
     - Their stages are already gated by their valids, so only the bubble cycles are left (review PR-4).
   * - a clock gate for the spare flip-flops
     - at most 0.32 mW, their registers' power (run r35)
     - A gate with a tied enable gives them a constant clock in ``func`` ('Spare flip-flops', review PR-1).

Release 2.1
~~~~~~~~~~~

The figures of release 2.1 come from its recorded sign-off, run r37, with the power settings of
'Measurement', and run r38 repeated them from a clean checkout. The limit of 33.0 mW is met by 0.42 mW. Run r36 measured the first form of the twiddle saving ('Savings not taken') at 31.84 mW on the
workload.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, run r33
     - release 2.1, run r37
   * - power on the workload, typical
     - 35.37 mW
     - 32.58 mW
   * - SRAM macros
     - 14.10 mW
     - 11.37 mW
   * - SRAM macros by the kit's tables
     - 15.6 mW (run r35)
     - 12.87 mW
   * - clock tree
     - 5.02 mW
     - 5.40 mW
   * - registers
     - 8.89 mW
     - 9.11 mW
   * - combinational logic
     - 7.36 mW
     - 6.70 mW
   * - power during the memory test, typical
     - 37.4 mW
     - 37.91 mW (same layout, working folder)
   * - cells in the final layout
     - 29,011
     - 29,351
   * - cell area
     - 457,817 um2
     - 464,911 um2
   * - utilization by the floorplan check's count
     - 0.571
     - 0.573
   * - worst setup slack at slow, sign-off
     - +0.272 ns
     - +0.313 ns
   * - worst setup slack at slow, flow's extraction with the metal fill
     - +0.220 ns
     - +0.226 ns
   * - worst hold slack at slow and at fast, sign-off
     - +0.359 ns, +0.120 ns
     - +0.280 ns, +0.103 ns

SRAM timing
-----------

The figures come from the kit's Liberty files for the two macros, ``slow_1p08V_125C`` and
``fast_1p32V_m55C``, and for the cells, ``slow_1p08V_125C`` and ``fast_1p32V_m40C``. Note that the SRAMs'
fast view is characterized at -55 C and the cells' at -40 C, and the fast corner uses both. The SRAMs'
constraint tables are indexed by the clock's transition (rows, 0.008 to 0.595 ns) and the data's transition
(columns), their delay tables by the clock's transition and the load (0.8 to 64 fF). They are read at the
points named below, and the final figures are the timer's.

Read path
~~~~~~~~~

The 512x64 leaves the least margin. Clock to ``A_DOUT`` at slow is 6.42 to 6.48 ns for clock transitions up to
0.19 ns and loads up to 5 fF, and 6.73 ns at the table's corner (0.595 ns, 64 fF). The SRAM clock pins are fed
from a tree level 0.40 ns or more ahead of the register leaves at slow ('Clock lead').

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - period
     - 7.69
   * - setup uncertainty
     - -0.25
   * - SRAM clock ahead of the capture register's clock
     - +0.40
   * - clock to ``A_DOUT``, largest entry of the slow table
     - -6.73
   * - 5% late derate on it
     - -0.34
   * - setup of the capture register (``sg13g2_sdfrbp_1``, D, fast transitions)
     - -0.35
   * - left for the wire from ``A_DOUT`` to the capture register
     - 0.42

Without the early clock 0.02 ns would be left, so at 7.69 ns the lead carries the read path. With clock
transitions up to 0.19 ns and loads up to 5 fF the access takes at most 6.48 ns, and 0.69 ns is left. The
least lead of release 2.0's tree is 0.35 ns, at sweep buffer 1 (run r33), and there the table's corner leaves
0.37 ns for the wire. The 64x64 reaches ``A_DOUT`` at most 5.46 ns after its clock and leaves 1.75 ns. At
the 8.70 ns of releases 1.0 to 1.3 the same table left 1.43 ns. The capture registers therefore sit at the
pin edge, and the data pass through no logic before them, with two exceptions. The engine's twiddle capture
selects the forward or the inverse half of the word through a multiplexer, and since release 2.1 a second
multiplexer after it chooses between that half and the word of the second register ('Correlation engine').
Both multiplexers and the wire must fit in the 1.75 ns that the 64x64 leaves. Each bit of the twiddle
register still chooses ``A_DOUT[k]`` or ``A_DOUT[k+32]``. The two pins lie about 380 um apart on the macro's
edge, so the register stands beside neither. The memory test's compare registers stand in the third to fifth
rows, behind an exclusive-or and a four-input reduction ('Memory test'). Both are timed at 7.69 ns in 'Timing
at 7.69 ns', and release 2.1's slack is given in 'Power at 7.69 ns' ('Release 2.1').

These figures are bounds read from the tables, and the timer's figures are what count. In run r33 the worst
path from an ``A_DOUT`` pin is a memory test compare of sweep buffer 1, the macro with the least lead, at
+0.272 ns, which is also the worst setup slack of the block.

Clock lead
~~~~~~~~~~

The clock tree stage takes each SRAM's clock from the nearest tree net that arrives at least
``sram_clock_lead`` (0.40 ns at slow, in the clock tree's settings) plus the delay of the SRAM's clock buffer
before the register leaves of its tap, and checks the lead after the buffer is placed, within 0.05 ns below
the setting. The tree's levels make the lead larger at some macros. At fast it is about half as large.

The lead moves three checks at once. Each 0.1 ns of lead adds 0.1 ns to the read path and takes 0.1 ns from
the delay that the input hold needs, and it costs 0.1 ns of setup on every path into an SRAM input, which the
macro samples earlier. The inputs' needs below are read from the kit's Liberty files of both macros at a data
transition of 0.029 ns and clock transitions of 0.008 to 0.192 ns, for rising and falling data. The two macros
agree within 1 ps, and their BIST pins have the same figures as the functional ones.

.. list-table::
   :header-rows: 1

   * - pin
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``A_DIN``
     - -0.97 to -0.80
     - 0.91 to 1.09
     - -0.32 to -0.25
     - 0.35 to 0.42
   * - ``A_ADDR``
     - -0.89 to -0.57
     - 0.68 to 1.00
     - -0.31 to -0.17
     - 0.27 to 0.42
   * - ``A_MEN``
     - 0.17 to 0.47
     - 0.36 to 0.53
     - 0.06 to 0.22
     - 0.15 to 0.26

``A_WEN`` is within 0.02 ns of ``A_MEN``, and ``A_REN`` needs -0.23 to 0.15 ns of setup and 0.39 to 0.56 ns of
hold at slow.

At 7.69 ns the read path depends on the lead, since 0.02 ns would be left without it. The setup needs of the
inputs are small or negative, so the lead costs them little: a path into ``A_MEN``, the largest need, still
has 7.69 - 0.25 - 0.40 - 0.47 = 6.57 ns from its launch clock, and a path into ``A_DIN`` 7.84 ns. A larger
lead would not remove the hold delay cells, because at 0.60 ns a data pin still needs 1.09 + 0.05 - 0.60 -
0.40 = 0.14 ns more at slow ('Input hold'). The lead therefore stays at the 0.40 ns of releases 1.x, which
leaves the read path 0.42 ns at the table's corner. Release 2.0's tree gives leads of 0.35 to 0.48 ns at slow
(run r33), the least at sweep buffer 1 and the largest at work store 0. Every path into an SRAM input has at
least the block's worst setup slack, +0.272 ns at slow in sign-off (run r33), which is a memory test compare.

Input hold
~~~~~~~~~~

The SRAM's data input needs a long hold. ``A_DIN`` (hold, rising data, data transition 0.029 ns) reads 1.03 ns
at a clock transition of 0.008 ns and 1.09 ns at 0.192 ns at slow, and 0.40 to 0.42 ns at fast. ``A_ADDR``
needs 0.83 to 1.00 ns at slow at the same points. The control pins ``A_MEN``, ``A_WEN`` and ``A_REN`` need at
most 0.56 ns, which the early clock and the launch register's clock to Q cover.

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - fast
   * - ``A_DIN`` hold, clock transition 0.192 ns
     - 1.09
     - 0.42
   * - hold uncertainty
     - +0.05
     - +0.05
   * - SRAM clock ahead of the launch register's clock
     - -0.40
     - -0.20
   * - clock to Q of the launch register (``sg13g2_sdfrbp_1``)
     - -0.40
     - -0.18
   * - delay still needed on the path
     - 0.34
     - 0.09
   * - one ``sg13g2_dlygate4sd3_1``, input transition 0.019 to 0.097 ns, load 1 to 23 fF
     - 0.54 to 0.74
     - 0.24 to 0.34

One delay cell is budgeted on each SRAM data and address pin, 2 x (64 + 9) + 5 x (64 + 6) = 496 cells of
about 8,100 um2 in all. The clock to Q above is read at a clock transition of 0.097 ns and 23 fF. A lighter
load shortens it by up to 0.09 ns at slow and 0.04 ns at fast, and the least lead of release 2.0's tree,
0.35 ns (run r33), raises the delay needed at slow to 0.39 ns, which one delay cell still covers. None of
these figures depends on the period.

Setup on the data and address inputs is negative at slow (``A_DIN`` -0.92 to -0.97 ns for rising data), so
the added delay costs nothing. Hold repair in run r10 added 258 delay cells, against the 496 budgeted (326 in
run r06 and 438 in run r04). With the memory test's BIST inputs, which need the same hold, run r15 has 372,
run r24 249, and release 2.0's final layout, at 7.69 ns, 193 (run r33).

Power grid
----------

Signals use Metal1 to Metal5. The grid has three layers. TopMetal2 is left to the chip, and the block draws
no shape on it.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - role
   * - Metal1
     - east-west
     - followpin rails on every row (3.78 um rows)
   * - Metal5
     - east-west
     - straps over the SRAMs only, 2 um wide at a 9 um pitch, crossing their Metal4 supply pins and tied to
       TopMetal1
   * - TopMetal1
     - north-south
     - straps over the whole core, 4 um wide at a 75.6 um pitch, the block's supply pins, connected down to
       Metal5 and Metal1

One pair of TopMetal1 straps runs down the middle of the channel between the SRAM columns, since no other
strap reaches the rails there. Metal5 straps over the logic are not used, because Metal5 runs parallel to the
Metal1 rails and the grid generator could not repair the channels between the SRAMs with them in place.

The SRAM supply pins are Metal4 stripes, 2.81 um wide at an 11.24 um pitch. ``VSS!`` runs the macro's full
height. ``VDD!`` covers the first 38.8 um from the pin edge and ``VDDARRAY!`` the rest, from 45.5 um, which is
only 18.9 um on a 64x64. The Metal5 straps therefore cross both bands of every macro, and the grid connects
``VDD!`` and ``VDDARRAY!`` to VDD and ``VSS!`` to VSS.

Static IR drop is limited to 3% on each supply net, which is 36 mV at the typical corner's 1.20 V. The
analysis feeds the block where the chip's TopMetal2 straps, at a 100 um pitch, cross its TopMetal1 straps,
with ten points on each strap. The points are listed in ``signoff/sjs.power.toml``, which
``flow/power_sources.py`` generates from the final DEF. The chip's own drop down to those crossings comes on
top of the block's 3%. Release 1.2's sign-off read 0.07% (0.79 mV) in run r24, on 31.3 mW of the workload's
power. The integration notes give release 2.0's drop and power at 7.69 ns ('Release 2.0').

The SRAMs draw about 15 mW at typical under the sustained workload, an estimate from the kit's access energies
(512x64: 80.0 pJ a write, 68.9 pJ a read; 64x64: 50.5 and 39.1 pJ) and the accesses of one slot (1,024 to the
sweep buffers and about 2,900 to the 64x64 stores). The logic's share comes from the power run. Release 2.0's
measured figures and release 2.1's savings are in 'Power at 7.69 ns'.

Metal fill
----------

The kit's density rules hold in every 800 x 800 um window, and the block covers several. Without fill, four
of its five lower metals broke the window minimum of 25% (run r11), and the chip's fill cannot enter the block
because the LEF obstructs Metal1 to TopMetal1 over the whole die. The finish stage therefore inserts metal
fill on Metal1 to TopMetal1 by the flow platform's fill rules, after the filler cells and before the GDS.
TopMetal2 and the front-end layers (Activ and GatPoly) are left to the chip. Run r11 lists the block's
densities by layer.

Clock tree and scan
-------------------

The tree starts at ``clk_core`` on the north edge and keeps the kit's fanout limit of 8, also where an SRAM's
clock buffer joins a tree net. Every clock pin sees at most 150 ps of transition at typical (40 ps at the
register clock pins and 102 ps at the worst tree pin of release 2.0's tree, run r33). The tree's upper
nets run several hundred microns, so every level is routed with the wide rule, and the tree builder aims at
0.45/0.6 of the libraries' slew, which keeps each buffer's load lower. The SRAM clock pins are taken from a
level about 0.4 ns ahead of the register leaves at slow (about 0.2 ns at fast), which serves the read path.
The clock arrival at the port registers is kept close to the tree's mean, because the port budgets count from
that mean. The tree of run r24 (release 1.2) has 761 buffers from the tree builder and 14 SRAM clock buffers,
and its SRAM clock pins lead the register leaves of their taps by 0.39 to 0.62 ns at slow. Release 2.0's tree,
built on its own placement, leads by 0.35 to 0.48 ns ('Clock lead'). Its skew at the registers is 0.264 ns at
slow and 0.111 ns at fast in the own clock report, against 0.391 ns and 0.130 ns in release 1.3's, and
sign-off reads a skew of 0.259 ns and an insertion delay of 1.684 ns at slow (run r33). The integration notes
give the arrival at each corner ('Release 2.0'). Each SRAM's ``A_BIST_CLK`` shares the net of its ``A_CLK``
('Memory test'). Each SRAM clock buffer is an ``sg13g2_buf_16`` 0.3 of the way from the tap's driver to the
macro. By the macro, the tap's wire slowed the buffer's input edge to 182 ps at typical (run r05), and
halfway the tap's net passed 150 ps for SRAMs across the sweep buffers (run r09).

The tree builder clusters sinks by distance, through the SRAM rows, so after the tree is built a leaf buffer
whose driver stands across an SRAM row moves to the nearest net of its driver's level on its own side (run
r20). That net's driver can stand far along the band, so where it is weaker than the leaf it takes the
leaf's cell. Without this rule a leaf of the south strip moved to an ``sg13g2_buf_2`` 605 um east, whose
edge reached 206 ps at typical (run r32). In release 2.0's tree the rule turns ``sg13g2_buf_4`` drivers into
``sg13g2_buf_16`` and ``sg13g2_buf_8``.

Every group of eight or more registers with a common load enable is clocked through ``sjs_clock_gate``, with
``scan_en`` as its test enable. ``sg13g2_slgcp_1`` driving eight scan flip-flops over 85 um of wire gives about
156 ps of transition at typical, so each gate drives a clock buffer or at most five registers. A gate whose
registers lie over 300 um north or south of it, or past an SRAM row, gets a copy beside them before the tree
is built, so that its branch does not cross or go round an SRAM row on one wire. Run r24 has 14 such copies,
among them one for the capture's window address registers, which sit by the calibration ports while their
gate sits by the window store. Where such registers lie in more than one band, each band gets a copy of its
own at the mean place of its registers, because a single copy at the mean of two bands stands on one side
of an SRAM row and still drives across it. In run r32 the one copy of the capture's holding-register gate
served registers in the south strip and the engine band and drove a leaf across the work store row at
155 ps at typical.

All flip-flops are scan flip-flops in eight chains of equal length (two of 399 and six of 398 in run r19,
with the 54 spare flip-flops), from ``scan_in[7:0]`` to ``scan_out[7:0]`` on the south edge. The chains are stitched by location after the first global placement, and ``scan_en`` is
buffered as a tree. The shift mode runs at 40 ns with 10 ns budgets on the scan ports. The SRAMs are not on a
chain. The memory test reaches them ('Memory test'), and its own registers are on the chains.

Memory test
-----------

The memory test runs March C- with a solid and a checkerboard background on all seven SRAMs at once, through
their BIST ports, in the functional mode at 7.69 ns. Its protocol, algorithm and the fault classes it detects
are defined in the interface document ('Memory test'). ``sjs_mbist`` is the controller, and each SRAM
wrapper holds a ``sjs_mbist_collar``.

Controller
~~~~~~~~~~

The controller registers ``mbist_start`` in every cycle in which ``test_mode`` is 0 and has five states: idle,
enter (6 cycles), march (10,240 cycles), leave (8 cycles) and done. A registered start in the idle state enters
the test. From then until it returns to idle, the controller clears the function's reset synchronizer, so every
functional unit is reset at once and every functional memory enable is low, and the function leaves reset
through the synchronizer's two stages after the hold ends. The controller, the collars and the port registers
of ``mbist_done`` and ``mbist_fail`` have a reset synchronizer of their own, on ``rst_core_n`` alone. Both
synchronizers are bypassed in test mode, where the hold has no effect. In the march state the controller steps through background, element, address
and operation, one operation a cycle, and sends the collars a bus of 16 wires: the operation (access, write
and data polarity), the background, the address, the BIST enable request, the collars' clock-gate enable and
the clear of their fail flags. The data word, the bit mask and the expected word are formed beside each
macro, so no 64-bit bus crosses the block. Every collar returns one fail flag, which the controller takes into
``mbist_fail`` when it enters the done state.

The controller's registers are clocked through a clock gate that is open while a start is seen or the
controller is not idle, and each collar's registers through a gate that is open from the start of a test to
its end. Both gates open in scan shift, as every gate does, and all these registers are on the scan chains.

Collars
~~~~~~~

A collar registers the operation, address and data polarity beside its macro, and its outputs drive the BIST
port directly. Bits 0, 2, 4 and so on of ``A_BIST_DIN`` come from one register and the odd bits from another,
because both backgrounds alternate at most from bit to bit. ``A_BIST_BM`` is tied high, so every test write is
a whole word. A 64-word SRAM takes part only while the address's upper three bits are zero. The read data are
compared at the edge after the read, as the function takes its own, in sixteen groups of four neighbouring
``A_DOUT`` pins, each into a compare register at the pin edge (``mismatch``). Each group of eight pins has
its own copy of the expected bits, so that its two compares stay beside their pins. The compare registers
load in every cycle of a test. The read flag that marks a compare as valid is registered beside them
(``compare_pending``), and the sixteen results and that flag set the collar's sticky fail flag at the next
edge. The flag therefore sets at the same edge as with a compare in groups of eight, and ``mbist_done``
stays at edge 10,255. The test's path from ``A_DOUT`` has the length of the function's capture path plus
one exclusive-or and a four-input reduction.

Releases 1.1 to 1.3 compared in eight groups of eight pins, each through an exclusive-or, an eight-input
reduction and the read flag into its register. That path closed at +0.350 ns (run r15) and +0.446 ns (run
r21) at 8.70 ns, and missed at 7.69 ns ('Timing at 7.69 ns'). The groups of four add 8 compare registers and
the read flag's register to each collar, 63 registers in all.

The macro selects its clock with ``A_BIST_EN`` inside itself, but its Liberty models give the ``A_DOUT`` arcs
from ``A_CLK`` alone. Each wrapper therefore connects ``A_BIST_CLK`` to the net of ``A_CLK``, and the clock
tree stage moves both pins together, so no gate or buffer stands between them and every test read is timed from
the functional clock edge. A separate tree sink would arrive up to 0.65 ns after the early SRAM clock, and the
512x64's read path would be timed from the wrong edge.

BIST enable
~~~~~~~~~~~

The macro's datasheet forbids a read, write or write-through in the cycle before and the cycle after
``A_BIST_EN`` changes ('Operation Tables'). The design keeps the cycle before the change, the cycle of the
change and the cycle after it free of accesses on both ports. The controller raises its enable request two
cycles after it holds the function in reset, and the first test access reaches the macro four cycles after the
enable changes. At the end it clears the request three cycles after the last access. In each collar the
request passes two registers without reset, so that an abort by ``rst_core_n``, which clears the memory enable
at once, changes ``A_BIST_EN`` only two edges later. No Liberty check covers ``A_BIST_EN``, so the constraints
bound its arrival at every macro with a ``set_max_delay`` of half a period from the launching edge, 3.84 ns at
7.69 ns. The bench's SRAM models flag any access in the three cycles around a change of ``A_BIST_EN``.

``test_mode`` holds ``A_BIST_EN`` and ``A_BIST_MEN`` low through a gate after their registers, so scan shift
and capture never switch a macro's port or start a test access, and a start while ``test_mode`` is 1 is
ignored. The same gate keeps the hold off the function's reset in test mode, so the tester controls that reset
directly. A rise of ``test_mode`` during a test clears ``A_BIST_EN`` and ``A_BIST_MEN`` together, which the
datasheet forbids, so the interface document allows ``test_mode`` to change only while no test runs or in
reset.

What the design relies on from the datasheet: with ``A_BIST_EN`` high the macro takes address, data, mask,
enables and clock from the BIST port and ignores the functional port; the BIST port's timing equals the
functional port's ('Timing Diagrams': all timings are identical for BIST mode), which the Liberty's checks on
the BIST pins against ``A_BIST_CLK`` also give; read data appear after the edge that takes the read, and are
taken at the next edge. The datasheet's translation from addresses to physical cells is not consistent for
this macro, so the checkerboard background is defined by address and bit index and no physical pattern is
claimed.

Placement and timing
~~~~~~~~~~~~~~~~~~~~

The collars' registers are placed at their macros' pin edges before global placement, in the third to fifth
rows from the halo. Four registers stand by each group of eight ``A_DOUT`` pins: the two compare registers,
each by its own four pins, and the two expected bits, by the group of eight. Each address register stands by
its pin, and the rest by ``A_BIST_EN``. A 512x64's collar holds 50 registers and a 64x64's 47. The first two
rows are left to the function's capture registers. The controller stands in a region of the engine band by the
channel between the columns. Every controller output reaches its collars in one cycle, over up to about 1.6
mm, and every collar drives its macro's pins from registers a few hundred microns away at most, so no wire
crosses the block inside one stage. The bus adds about 16 wires northward through the channel between the SRAM
columns, and two fail flags return, so the channel's planned load rises from about 130 to about 150 of its 250
tracks. The ``mbist_*`` ports have budgets of 4.3 ns in and out, like the calibration stream, and the test
runs under the ``func`` constraints, with no clock or mode of its own.

Correction bypass
-----------------

Release 1.3 added the correction bypass, bit 1 of the control word (*Caladesi-SJS interface*, 'Run control
and tables'). A sweep read out with the bypass leaves the block as it arrived, with its measured delta in
the trailer, so that the host can record raw spectra with their jitter while the run goes on. Release 1.3
made it as a metal-only change of release 1.2 ('Metal-only change of release 1.3'), with RTL written as a
respin would carry it. Release 2.0 is that respin, and the registers and the gate term below are part of its
RTL, synthesized and placed like the rest of the design.

.. list-table::
   :header-rows: 1

   * - register
     - module
     - reset
     - loads
   * - ``correction_bypass``
     - ``sjs_spec_ingress``
     - 0
     - bit 1 of every control word, in the cycle in which the word moves, like ``run_request``
   * - ``next_bypass``
     - ``sjs_corrector``
     - 0
     - ``correction_bypass`` when the next context is taken (``context_load``)
   * - ``active_bypass``
     - ``sjs_corrector``
     - 0
     - ``next_bypass`` when the next context becomes the active one (``promote``)

All three are on the function's reset, so a reset and a memory test clear them. The two context bits are
enabled registers on the ungated clock, not fields of the context registers behind their clock gates,
because a metal-only change can give a spare flip-flop new logic at its ``D`` but not a new clock.

The phase accumulator's clock gate is closed while ``active_bypass`` is set:

::

  phase gate enable = advance & (bin_valid | trailer_valid) & ~active_bypass

The accumulator is zero at every sweep start. The reset clears it, every trailer that enters the pipeline
clears it, and every readout that starts ends with a trailer: an overrun cuts the readout but sends the
trailer, and a stop lets a started readout finish. A bypassed sweep therefore keeps phase 0 for every bin and
for its trailer, and every bin passes the rotation, gain, rounding and saturation at phase 0, as a sweep with
delta 0 does. The trailer takes delta, ready cycle and flags from the active context as before.

Closing the gate was chosen over holding the accumulator at zero through its clear. The clear reaches the
next-state logic of all 19 stored phase bits, so a bypass on it would drive 19 sinks, one gate and two or
three ``sg13g2_buf_4`` against the fanout limit of 8. The gate's enable is one pin, the bypassed sweep
then spends no clock power in the accumulator, and the clock-gating check on that pin is timed like any
other. The RTL gives each of the three registers its own enabled assignment and the gate its extra term in
the module that owns it, which is the form the metal patch takes, so equivalence compares matching next
states register by register and needs no reachability argument.

Spare cells
-----------

The base layers hold groups of spare cells, so that a later change of the function can be made in metal
alone. A spare is an ordinary kit cell with its inputs tied and its outputs open. A metal-only change cuts a
spare's inputs free of their tie cells and connects the spare into the logic.

Contents of a group
~~~~~~~~~~~~~~~~~~~

The cells are the functions that synthesis uses most (the netlist of release 1.1: 3,100 ``sg13g2_dfrbpq_1``
flip-flops, 3,107 exclusive-ors and exclusive-nors, 2,539 inverters, 1,868 ``o21ai``, 1,865 NAND2, 1,547 NOR2,
1,470 ``a21oi``), with a multiplexer, a buffer and a delay cell, which a fix needs more often than its share
of the netlist says. A multiplexer forms any function of two signals with the group's inverters and adds a
select to an existing path. The buffer of drive 4 drives a long wire or a high fanout. The delay cell is
there because hold repair, not synthesis, puts delay cells in: a fix that drives an SRAM's data or address
pin needs about 0.34 ns more on its path at slow ('Input hold'), which one ``sg13g2_dlygate4sd3_1`` gives
(0.54 to 0.74 ns) and a buffer of drive 4 does not.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs tied
     - um2
   * - ``sg13g2_inv_1``
     - 2
     - low
     - 10.89
   * - ``sg13g2_nand2_1``
     - 2
     - high
     - 14.52
   * - ``sg13g2_nor2_1``
     - 2
     - low
     - 14.52
   * - ``sg13g2_a21oi_1``
     - 1
     - low
     - 9.07
   * - ``sg13g2_o21ai_1``
     - 1
     - low
     - 9.07
   * - ``sg13g2_xor2_1``
     - 1
     - low
     - 14.52
   * - ``sg13g2_mux2_1``
     - 1
     - low
     - 18.14
   * - ``sg13g2_buf_4``
     - 1
     - low
     - 14.52
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - low
     - 16.33
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - ``D`` low, ``RESET_B`` high
     - 127.01
   * - ``sg13g2_tiehi``
     - 1
     -
     - 7.26
   * - ``sg13g2_tielo``
     - 3
     -
     - 21.77
   * - group
     - 18
     -
     - 277.56

Every spare input is tied through a tie cell of its group, never to a rail, so that a metal-only change can
cut it free on Metal1 to Metal5. The group has 6 inputs tied high (the NAND gates' and the flip-flops' reset)
and 21 tied low, on one ``sg13g2_tiehi`` and three ``sg13g2_tielo``, so no tie cell drives more than 7 inputs
against the fanout limit of 8. The cells of a group stand in three neighbouring rows, which keeps every tie
net under 40 um. Every spare output is left open, except the flip-flops' ``Q``, which carries the scan chain.

Spare flip-flops
~~~~~~~~~~~~~~~~

A spare flip-flop is an ``sg13g2_sdfrbpq_1``, the design's own scan flip-flop with asynchronous reset. Its
clock pin is an ungated sink of the clock tree, its ``SCE`` is on ``scan_en`` and its ``SCD`` and ``Q`` are
on a scan chain, like those of every other flip-flop, so a metal-only change that uses it never reroutes the
tree or the chains. Its ``D`` is tied low and its ``RESET_B`` high. A change that uses it connects ``D`` to its
logic and ``RESET_B`` to the reset net of its neighbours, and the flip-flop is already scanned.

The flip-flops are not clock-gated. A gate with its enable tied low would give them a constant clock in the
``func`` mode, where ``scan_en`` is 0, and every stage stops on an unclocked register pin. A flip-flop whose
clock is tied cannot be built for the same reason, and joining it later to a leaf of eight sinks would break
the fanout limit. The 54 ungated spares draw 0.28 mW at typical on the workload, 0.9% of the block's
31.4 mW, in their own clock pins (run r20); the tree's buffers that reach them are not counted apart.

The spare flip-flops go in before the chains are stitched, and the scan checks count them. In release 1.2
the chains hold 3,186 flip-flops, two chains of 399 and six of 398. Release 2.0 adds the bypass's 3 registers
and the collars' 63 to the 3,132 of the design.

Count and placement
~~~~~~~~~~~~~~~~~~~

Release 1.2 has 27 groups, 7,495 um2 of cells in all, 1.7% of the standard-cell area of release 1.1
(450,378 um2 in run r15): 486 cells, among them 54 flip-flops, 27 delay cells and 108 tie cells. The
groups are planned as 26, 1.6% of that area, and the reach below asks for one more.

No wire can cross a row of SRAMs, so a spare serves only logic in its own band of rows. The bands are the
strips of rows between the SRAM rows ('Floorplan'): the north band (ingress, sequencer, corrector, output
buffer and the sweep buffers' collars), the engine band (butterfly, transform control, peak and fit, memory
test controller, the table and work stores' collars) and the strip between the window store and the west work
store (calibration capture, the engine's window operand buffer, the window store's collar). In release 2.1,
181 of the peak and fit's 216 flip-flops stand in the engine band and the rest in the north band (run r40).
Every flip-flop must lie within 200 um of a group's centre in its own band, measured as a wire runs
(Manhattan, cell centre to group centre).

The groups stand on the middle rows of their band. In each band the script first places the fewest groups that
bring every flip-flop within 185 um, which leaves 15 um for the moves of later stages. They are placed one at
a time from west to east, each as far east as the westmost flip-flop not yet served allows. A group that meets
the memory test controller's region or another group moves to the side that keeps it within that flip-flop's
reach, and the next flip-flop is judged against where the group stands. In the first placement at 7.69 ns (run
r30) a group was moved east past the controller's region after all places had been chosen, and a divider
flip-flop of the engine band that it was meant to serve was left out of reach. The 26 planned groups are
shared out among the bands in proportion to their flip-flops after global placement, and a band whose share is
larger than its count for the reach gets the rest at the medians of equal slices of its flip-flops from west
to east. In run r19 the bands hold 1,110, 1,692 and 330 of the 3,132 flip-flops (north, engine, south), which
gives shares of 9, 14 and 3. The north band needs 10 groups for the reach and the engine band 8, so the bands
get 10, 14 and 3. Release 2.0's groups are placed by the same rules on its own placement. The rows beside the
window store, south of the east work store, form a band of their own, but the floorplan places no logic there
and a band without flip-flops gets no group. No group stands in the channel between the SRAM columns.

The spares are inserted after global placement and before the chains are stitched. Their places are on the
rows' sites and they are fixed at once, so the detailed placement moves the other cells off them and no
later stage moves them. The combinational spares and the tie cells are marked ``dont_touch`` and the tie nets
as well, so that no repair resizes, removes or uses them. The flip-flops stay free for the clock tree
builder, which stops on a ``dont_touch`` flip-flop, and no repair has a reason to change them, because their
only timed path is the scan chain.

Utilization
~~~~~~~~~~~

The floorplan check holds the placed cells and macros to the 54% at which the outline was sized, within 4
points for the port, tie and repair buffers that placement adds. Two additions since the freeze come on
top, and the check leaves out exactly their measured area: the memory test's controller and collars
(19,574 um2 at placement, 1.18 points of the core in the layout of release 1.1) and the spares (7,495 um2,
0.45 points). The layout of release 1.1 placed at 57.9% with the memory test and 56.7% without it. With the
spares the layout of run r19 places at 58.1%, and at 56.5% without both additions, within the bound of
the freeze. Release 2.0 counts its changes against the room left under that bound ('Area at the fixed
outline').

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change may touch the signal wires and vias on Metal1 to Metal5, the locked routing layers, and
the metal fill on those layers. TopMetal1 with its grid and fill, TopMetal2, every base layer and every
cell's place and master stay as they are. A spare cell is used where it stands. The floorplan check holds the
spares on the placed and the final layout: the count of groups and the cells of each, every spare fixed at
its place with its master, every tied input on a tie cell of its group with at most 7 loads and under 40 um
of wire, no spare output but a flip-flop's ``Q`` connected, and the 200 um reach of every flip-flop in its
band.

Release 2.0 is a respin with new base layers, so the next metal-only change starts from release 2.0's final
layout. Its base fingerprint is written from that DEF (``make base-fingerprint``), and the stage of release
1.3 below is its pattern. Release 2.0 holds the correction bypass in its logic, so all its spares are free.

Derivative sjs_c
----------------

``sjs_c`` is a second hard macro built from the same tree as ``sjs``. It has release 2.1's RTL, synthesized
netlist, bench, clock, modes, port budgets and power limit, and differs only in its outline, which keeps the
width of ``sjs`` and holds 249 rows of cells instead of 270. Its die is 1,649.28 x 963.90 um (1,589,741 um2,
7.6% less than the 1,720,661 um2 of ``sjs``) around a core of 1,629.12 x 941.22 um, and that die area is its
locked limit. The pins keep release 1.3's x, layer, width and order on both edges, and the cell keeps the name
``sjs``. The settings that differ from the shared ones stand in ``flow/sjs_c/``, and its sign-off configuration
has its own limits and IR-drop feed points. It is signed off in run r42 ('Sign-off of sjs_c').

The width cannot shrink. Two 512x64 SRAMs abreast with their channel need 1,628.96 um of the core's
1,629.12 um ('Floorplan'), and no signal crosses an SRAM row, so every saving comes out of the height, at
6,234 um2 of die a row.

Band plan
~~~~~~~~~

The band heights are planned from what each band of release 2.1 holds (run r40), not by scaling. Of the 21
rows taken out, 8 are the gap under the window store, which now stands on the core's south edge, and 13 come
from the north band, which release 2.1 filled to 0.479. The engine band keeps its 47 rows, because
release 2.1 placed it at 0.772 and ended it at 0.836 against the placement density of 0.85. The south strip
over the window store keeps its 18 rows for the window-side cells ('Units in the bands').

.. list-table::
   :header-rows: 1

   * - band or SRAM row
     - rows
     - y in the die (um)
     - contents
     - density at placement
     - release 2.1
   * - north band
     - 47
     - 774.56 to 952.56
     - stream port registers, ingress, sequencer, corrector, output buffer, sweep buffers' collars
     - 0.601
     - 60 rows, 804.80 to 1,031.94, 0.479
   * - sweep buffers and tables, with halos
     - lower edges on rows 146 and 123
     - 456.28 to 774.56
     - ``u_sweep0``, ``u_sweep1``, ``u_twiddle``, ``u_reference``
     -
     - rows 154 and 131
   * - engine band
     - 47
     - 273.36 to 456.28
     - butterfly, transform control, peak and fit, memory test controller, table and work stores' collars
     - 0.764
     - 47 rows, 303.60 to 486.52, 0.772
   * - work stores, with halos
     - lower edge on row 47
     - 169.00 to 273.36
     - ``u_work0``, ``u_work1``
     -
     - row 55
   * - south strip, x 10.08 to 814.56 um
     - 18
     - 95.70 to 169.00
     - registers at the window store's read pins, the engine's window operand buffer, the window store's
       collar, calibration capture
     - 0.619
     - 18 rows, 125.94 to 199.24, 0.546
   * - window store, with halo
     - lower edge on row 0
     - 11.34 to 95.70
     - ``u_window``
     -
     - row 8, 30.24 um above the core's edge
   * - beside the window store, x 814.56 to 1,639.20 um
     - 41
     - 11.34 to 169.00
     - the south inputs' buffers alone
     - 0.002
     - 49 rows, 11.34 to 199.24, 0.002

The densities are cell area over row area at placement (``make band-report``), for ``sjs_c`` on the layout of
run r41 and for release 2.1 in run r40. The north band, the engine band and the south strip hold 1,113, 1,769
and 405 flip-flops.

Units in the bands
~~~~~~~~~~~~~~~~~~

The data flow of 'Floorplan' stays. The north band holds the units that serve the north pins and the sweep
buffers' pins, which face north. It loses 13 rows, which raises its density to 0.601, still below the
engine band's. The engine band holds the butterfly between the tables' pins, which face south, and the work
stores' pins, which face north, with the transform control, the peak and fit, and the memory test controller
by the channel. It keeps release 2.1's height, so the twiddle capture, whose two pins ``A_DOUT[k]`` and
``A_DOUT[k+32]`` lie about 380 um apart ('Read path'), keeps the rows around it.

The south strip holds the window-side cells: the registers at the window store's read pins, the rest of the
operand buffer's words, the window store's collar and the calibration capture. Each read bit of the window
store loads several words of the operand buffer, so release 2.1 has 144 registers at those pins after
placement and 192 in the final layout, not 64 (run r40). These cells take 33,895 um2 at a density of 0.619.

The rows beside the window store hold no logic through global placement (``south_east_density`` 0, as in
``sjs``). Only the south inputs' buffers stand there, each at its pin. The window-side cells spread along the
window store's 784 um edge, and the space east of it is reached only at the store's east end. The global placer
counts wire length straight through the work row, so with that space open it fills it with engine cells, and
with the space bounded it pushes the window-side cells north into the engine band. Run r41 tried both with 5
rows over the window store, the height that review SD-1 planned:

.. list-table::
   :header-rows: 1

   * - trial
     - rows over the window store
     - rows beside the window store
     - result
   * - A
     - 5
     - open to logic
     - 32,982 um2 of cells there, 163 butterfly flip-flops among them, and 392 nets across the work row
       (release 2.1: 191); global route failed with 524 nets on 208 tracks
   * - B
     - 5
     - density bound 0.2
     - 330 um2 there, and the engine band pushed cells over the table row, 486 nets across it; global route
       failed with 461 nets on 208 tracks
   * - B'
     - 5
     - density bound 0.3
     - stopped in the spare step, with no clear place for a group beside the window store
   * - C
     - 18
     - free of logic
     - global route without overflow, final layout closed ('Layout figures')

The north pins stand over the north band, and the south pins from 860 to 1,600 um over the rows beside the
window store, so every input's buffer has a row at its pin.

Channel
~~~~~~~

Every north-south wire still passes the channel between the SRAM columns or the core's side margins. After the
router's layer adjustments the channel holds about 147 to 149 tracks across the work row and 155 to 170 across
the table row. Release 2.1 routes with 158 and 177 to 183 wires there (run r40), so its load is the ceiling
that the plan points to, not a margin. ``sjs_c`` keeps the crossings of release 2.1:

.. list-table::
   :header-rows: 1

   * - SRAM row
     - nets across it at placement
     - release 2.1
     - router's capacity in the channel (run r40)
   * - work stores
     - 192
     - 191
     - about 147 to 149 tracks
   * - tables and sweep buffers
     - 251
     - 271
     - 155 to 170 tracks

The nets are those with pins on both sides of the row, counted by ``make band-report`` (runs r40 and r41). The global route of
``sjs_c`` ends without overflow, and every edge over the adjusted capacity still has free tracks. At the
channel and the side margins no crossing of ``sjs_c`` (run r41) is further over the router's capacity than
release 2.1's (run r40):

.. list-table::
   :header-rows: 1

   * - crossing
     - wires in the global route
     - router's capacity (tracks)
     - free at the tightest boundary
     - free, release 2.1
   * - channel, work stores
     - 150 to 156
     - 145 to 153
     - -11
     - -12
   * - west margin, work stores
     - 43
     - 25
     - -18
     - -18
   * - east margin, work stores
     - 5
     - 24
     - +19
     - +17
   * - channel, tables and sweep buffers
     - 164 to 167
     - 155 to 170
     - -12
     - -28
   * - west margin, tables and sweep buffers
     - 31 to 40
     - 25 to 37
     - -15
     - -16
   * - east margin, tables and sweep buffers
     - 15 to 16
     - 24 to 38
     - +8
     - -17
   * - channel beside the window store
     - 5
     - 152
     - +147
     - +147

The west margin across the work stores is the die's tightest area in the global route.

Power grid, spares and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid of 'Power grid' is built on the new rows. The TopMetal1 straps keep their x, width and pitch and are
as long as the core. The IR-drop analysis feeds each net at the crossings of the chip's TopMetal2 straps at a
100 um pitch, nine points on each of its 21 straps, 378 points in all (``sjs``: ten, 420).
``flow/power_sources.py`` writes them from ``sjs_c``'s own final DEF into its own power file, because the
points of ``sjs`` reach y = 971.6 um, beyond this die. The limit stays 3% on each net.

``sjs_c`` has 26 spare groups of the contents of 'Contents of a group', 468 cells: 9 in the north band, 14 in
the engine band and 3 in the south strip (``views/sjs_c/sjs.spares.csv``), against 10, 14 and 3 in ``sjs``.
The farthest flip-flop lies 191.6 um from its group (``sjs``: 194.5 um), within the reach of 200 um. The rows
beside the window store hold no flip-flop and get no group.

The clock tree's rules are those of 'Clock tree and scan'. A leaf or sink that the builder hangs across an
SRAM row moves to a net on its own side, a clock gate's far registers get a copy in each band that holds them,
every clock pin stays within 150 ps at typical, and the SRAM clocks are taken 0.40 ns ahead of their taps'
register leaves at slow ('Clock lead').
The scan chains are eight, of 410 and 411 flip-flops.

Floorplan check
~~~~~~~~~~~~~~~

The floorplan check holds ``sjs_c`` to its own settings and limits. Its outline is not sized from a
utilization, so the bounds come from the band plan: a core aspect of 1.731 within 2%, and cells and macros
without the memory test and the spares at 0.62 of the core within 0.005. That is the figure at which the trial
global route at this outline had no overflow (review SG-4's rule), and the placed layout reads 0.620. Every
SRAM must stand on its planned row. The other targets, the spare checks among them, are those of
'Utilization' and 'Metal-only changes'.

The footprint check holds the LEF of ``sjs_c`` to release 1.3's pin table at a die height of 963.90 um: the
width, every pin's name, layer, width and x, the order along each edge, and the north pins on the new north
edge. The supply straps are held by layer, width and x, since their ends follow the core. The LEF passes with
123 pins and 163 rectangles, 94 pins on the north edge and 27 on the south edge.

Layout figures
~~~~~~~~~~~~~~

The flow's figures of the layout of commit bf551cc, trial C of run r41, against those of release 2.1 rebuilt
in the same working folder:

.. list-table::
   :header-rows: 1

   * - figure
     - ``sjs_c`` (run r41)
     - release 2.1
   * - worst setup at placement, ideal clocks
     - -0.16 ns
     - -0.20 ns
   * - global route
     - without overflow
     - without overflow
   * - worst setup at slow on the global routes
     - +0.015 ns
     - -0.044 ns
   * - worst setup at slow after the route stage's repairs (floor -0.25 ns)
     - +0.288 ns, inside the butterfly
     - +0.155 ns
   * - router markers and antenna violations
     - 0 and 0
     - 0 and 0
   * - worst setup at slow, flow's extraction with the metal fill
     - +0.241 ns
     - +0.226 ns
   * - worst hold at fast, flow's extraction with the metal fill
     - +0.130 ns
     - +0.105 ns
   * - hold cells
     - 168
     - 255
   * - cells in the final layout, cell area
     - 29,362, 463,412 um2
     - 29,351, 464,911 um2
   * - utilization by the floorplan check's count
     - 0.620
     - 0.573

Sign-off of sjs_c
~~~~~~~~~~~~~~~~~

Run r42, the recorded sign-off from a clean checkout of commit 24ae42f, gave SIGNOFF PASS for ``sjs_c`` with
31 checks at its locked limits, and all nine of its own checks passed. Its figures against release 2.1's:

.. list-table::
   :header-rows: 1

   * - figure
     - ``sjs_c``
     - release 2.1
   * - die area
     - 1,589,741 um2, the locked maximum
     - 1,720,661 um2
   * - power on the workload at typical
     - 32.46 mW (SRAMs 11.37, clock 5.31, registers 9.10, logic 6.67)
     - 32.58 mW
   * - setup at slow, hold at fast, ``func``
     - +0.336 ns, +0.113 ns
     - +0.313 ns, +0.103 ns
   * - ``shift``, setup at slow, hold at fast
     - +12.99 ns, +0.113 ns
     - +12.16 ns, +0.103 ns
   * - clock skew and insertion at slow
     - 0.196 ns, 1.74 ns
     - 0.253 ns, 1.81 ns
   * - worst clock pin at typical (own clock report)
     - 110 ps
     - 115 ps
   * - static IR drop
     - 0.060%
     - 0.076%
   * - DRC with the extra rules, LVS
     - 0 markers, clean
     - 0 markers, clean

The worst setup path is the butterfly's product (``product_qi2`` to ``term_q3``), as in release 2.1. The bench
figures are release 2.1's, since the RTL and the bench are the same. The density rules fail the same global
minimums as in release 2.1 (run r42's record).

Metal-only change of release 1.3
--------------------------------

Release 1.3 was made on release 1.2's routed layout without a new base layer. At its commit, decbd9d, the
frozen design's RTL, scripts and flow stayed as release 1.2 had them, so ``make`` rebuilt release 1.2's final
DEF, and the change was a stage of its own on that DEF, after the routing, the timing ECO stage, the filler
cells and the metal fill. The DEF was the start because sign-off and every open tool read it. The steps below
are those of that commit, from which release 1.3 is still built. Release 2.0 carries the change in its RTL
('Correction bypass'), and its tree holds no patch.

.. list-table::
   :header-rows: 1

   * - step
     - what it does
   * - sources
     - copies the RTL, the model, the bench and their documents and applies ``eco/rtl.patch``,
       ``eco/model.patch`` and ``eco/bench.patch``; synthesis of the patched RTL is the reference of the
       equivalence check
   * - base
     - compares the rebuilt final DEF with the committed fingerprint of release 1.2's layout (every
       instance's name, master, place, orientation and status, filler cells included, and digests of the
       wiring, fill and grid by layer) and stops on any difference
   * - list
     - checks the hand-written patch list ``eco/patch.csv`` against the base: each spare of the named cell,
       unused, in the band of every pin that its nets join, a flip-flop's ``RESET_B`` on the function's
       reset, at most 8 loads on a changed net
   * - connect
     - cuts the used spares' inputs from their tie nets and connects them as the list says, with
       ``dont_touch`` lifted on those spares and tie nets for the edit and set again after
   * - route
     - routes the changed nets on Metal2 to Metal4 in a session in which every other net is held as
       special wiring with its own shapes, so that the router moves nothing else
   * - splice
     - replaces the changed nets' entries of the base DEF with the routed ones and removes the metal fill
       within 1.0 um of a new wire or via (the fill rules' distance to other shapes); every other line of
       the DEF stays as it is
   * - check
     - routing, antenna, placement and supply checks, extraction and timing at both corners, the netlist,
       the GDS, and the comparison of the base and patched GDS layer by layer

No tool computes a functional patch, and a comparison of two syntheses marks whole cones, so the list is
written by hand from the RTL patch. Each new register takes a spare flip-flop, whose clock pin stays on the
ungated clock, and logic that holds its value unless its enable is high. The enables are existing nets of
release 1.2: ``correction_bypass`` loads when the control word's enable is high (the net that also loads
``run_request``), ``next_bypass`` on ``context_load`` and ``active_bypass`` on ``promote``, the enables of the
corrector's two context gates. A spare inverter and NOR gate form the phase gate's new enable from its old
one and ``active_bypass``, and the gate's enable pin moves to that net. ``spec_data[1]`` reaches the control
register 520 um west of its input buffer through the spare buffer of drive 4 of the nearest group, which
keeps the input buffer's own net as short as in release 1.2 (without it that buffer's slew reached 0.96 ns at
slow against the flow's 0.8 ns bound on data slews).

A group holds one multiplexer, one ``o21ai`` and one buffer, and neighbouring groups stand about 165 um apart,
so every use of such a cell leaves some flip-flops beyond 200 um of the next one. The patch therefore uses no
kind of one-a-group cell in two neighbouring groups: groups 18 and 20 give their multiplexers, and group 19
forms its hold multiplexer from a NAND gate, an inverter and its ``o21ai``:

::

  next_bypass_d = ~((context_load | ~next_bypass) & ~(context_load & correction_bypass))

.. list-table::
   :header-rows: 1

   * - group
     - spares used
     - serve
   * - 18
     - ``flop_0``, ``mux2_0``
     - ``u_ingress.correction_bypass``
   * - 19
     - ``flop_0``, ``nand2_0``, ``inv_0``, ``oai21_0``
     - ``u_corrector.next_bypass``
   * - 20
     - ``flop_0``, ``mux2_0``, ``inv_0``, ``nor2_0``
     - ``u_corrector.active_bypass`` and the phase gate's enable
   * - 21
     - ``buf4_0``
     - ``spec_data[1]`` toward group 18

Each used flip-flop takes its ``RESET_B`` from a leaf of the function's reset ``rst_n`` beside its group,
chosen by the RTL register's reset: the memory test collars beside the corrector's rows run on the memory
test's reset, which a functional register must not follow. The flip-flops keep their clock pins, scan
inputs, scan enables and places on their chains. The spare delay cell of group 18 was not needed: without it
the worst hold path into the control register, from ``spec_type[0]``, has +0.217 ns at fast in the flow's
extraction.

The patch changes 29 nets: the 8 new ones, the 11 base nets that gain or lose a pin (the three enables, the
phase gates' shared enable, ``spec_data[1]``'s buffered net, three reset leaves and the used flip-flops' three
chain nets) and the 10 tie nets that lose a load. Each is routed again whole. Two of them, the phase gates'
shared enable and ``promote``, ran partly on Metal5 in release 1.2, so Metal5 and Via4 lose those segments,
and the patch draws nothing new there. The router finds no violation and no antenna on the new wires, so no
antenna repair was needed; a diode would be a new cell, and a repair could only change a wire's layers.

RTL freeze
----------

The RTL is frozen at commit a6f35cd, its last change. The outline was sized from that commit's synthesized
netlist and frozen at commit ba94b34 ('Floorplan'), and the floorplan check holds every later netlist to it.
After the freeze an RTL change needs a reason from a report, a review or a failing test, and its commit
names that reason. The first such change was the corrector's capture after a read (review R3-1), at commit
427f6dc. Release 1.0 is commit 7a9d8dc. The memory test, a functional change after that release, added the
controller, the collars and three ports. After each change the flow was run again from synthesis on the frozen
outline. For release 2.0, release 1.3's RTL patch was merged into ``rtl/`` at commit fefdaa0, and the memory
test's compare moved to groups of four pins at commit 2d525bb, because the compare paths missed at the first
placement at 7.69 ns (run r30, 'Timing at 7.69 ns'). Release 2.0's RTL is that of commit 2d525bb. Its later
changes, to the clock tree and the ECO stage, are in the layout flow alone. Release 2.1 changes the RTL of the
engine and the ingress and their connection in ``sjs`` for the losses that the analysis of run r35 found
('Power at 7.69 ns'). Its RTL freeze is commit 44c6386, whose change from the first form of the twiddle
saving came from the butterfly's timing on the first layouts (run r36); the changes after it are in the
layout flow alone.
