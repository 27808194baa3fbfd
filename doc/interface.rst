Caladesi-SJS interface
======================

The block ``sjs`` takes one calibration window and one 1,024-bin spectrum per sweep, measures the sweep's
trigger shift ``delta`` from the window, and sends the spectrum back rotated by ``2*pi*k*delta/2048`` with a
trailer word. Everything it does is timed by one clock, ``clk_core``, and one reset, ``rst_core_n``. This
document gives what is seen at the ports, fully enough to verify the block from. The arithmetic section
defines every output bit, and the reference model in ``model/`` follows it. It describes releases 2.0 and
2.1, which have the ports, function and cycle schedule of release 1.3 at a clock of 130 MHz. Release 2.1
lowers the block's power and changes no behaviour at the ports: the cycle schedule, the table rules and the
slot from which a rewritten table takes effect are those of release 2.0. Release 1.3 added the correction
bypass to release 1.2 ('Run control and tables').

Ports
-----

All signals are active high unless named ``_n``. Inputs are sampled on the rising edge of ``clk_core``.
Outputs are driven by registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``cal_valid``
     - in
     - 1
     - north
     - calibration sample valid
   * - ``cal_data``
     - in
     - 16
     - north
     - calibration sample, two's complement
   * - ``cal_last``
     - in
     - 1
     - north
     - marks sample 127 of a window
   * - ``cal_ready``
     - out
     - 1
     - north
     - high whenever the block is out of reset
   * - ``spec_valid``
     - in
     - 1
     - north
     - spectrum or configuration word valid
   * - ``spec_type``
     - in
     - 2
     - north
     - 0 bin, 1 reference word, 2 twiddle word, 3 control word
   * - ``spec_last``
     - in
     - 1
     - north
     - marks the last word of a packet
   * - ``spec_data``
     - in
     - 32
     - north
     - I in [31:16], Q in [15:0], or a control word
   * - ``spec_ready``
     - out
     - 1
     - north
     - high whenever the block is out of reset
   * - ``clk_core``
     - in
     - 1
     - north
     - the block's clock, 130 MHz
   * - ``rst_core_n``
     - in
     - 1
     - north
     - asynchronous reset, active low
   * - ``slot_sync``
     - out
     - 1
     - north
     - high in cycle 0 of every slot
   * - ``corr_valid``
     - out
     - 1
     - north
     - corrected word valid
   * - ``corr_last``
     - out
     - 1
     - north
     - marks the trailer word
   * - ``corr_data``
     - out
     - 32
     - north
     - corrected bin (I in [31:16], Q in [15:0]) or trailer
   * - ``corr_ready``
     - in
     - 1
     - north
     - the sink accepts the word
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - south
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs
   * - ``mbist_start``
     - in
     - 1
     - south
     - starts the memory test, held high until ``mbist_done``
   * - ``mbist_done``
     - out
     - 1
     - south
     - the memory test has ended
   * - ``mbist_fail``
     - out
     - 7
     - south
     - one fail flag for each SRAM, valid with ``mbist_done``

The north edge carries the ports from west to east in the order of this table. The pin-order file
``flow/pins.order`` is the reference for that order.

The derivative ``sjs_c`` has exactly these ports, with the same behaviour, port budgets, pin order and pin
positions along each edge. Only its outline differs. Its die is 1,649.28 x 963.90 um against 1,649.28 x
1,043.28 um, so in the macro's own frame the north pins stand at y = 963.90 um instead of 1,043.28 um and the
south pins stay at y = 0. In the chip, which keeps the north edge against the spine, the south edge lies
79.38 um nearer the north edge (*Caladesi-SJS integration notes*, 'Derivative sjs_c').

A word moves on a stream when valid and ready are both high at a rising edge. The block holds ``spec_ready``
and ``cal_ready`` high in every cycle out of reset, so the spectrum and calibration sources are never stalled.
On the output, ``corr_valid`` stays high and ``corr_data`` and ``corr_last`` are held stable while
``corr_ready`` is low, and ``corr_last`` is low whenever ``corr_valid`` is low. The block raises ``corr_valid`` whatever the state of ``corr_ready``, so a sink may
wait for ``corr_valid`` before it raises ``corr_ready``.

Slots
-----

Time is divided into slots of 1,536 cycles. At 7.69 ns a slot lasts 11.81 us, an A-line rate of 84.7 kHz
(release 1.x: 13.36 us and 74.8 kHz at 8.70 ns). The schedule below counts cycles and does not depend on the
period. The slot counter runs in every cycle out
of reset, whether the block is running or stopped. ``slot_sync`` is high in cycle 0 of each slot. The first
cycle in which ``spec_ready`` is high after a reset is cycle 0 of a slot, so ``slot_sync`` is high in it.
Below, "cycle c" means the cycle in which the slot counter reads c, and a word "arrives in cycle c" when it
moves in that cycle.

While running, sweep t passes through three slots, counted from the slot in which the block started:

.. list-table::
   :header-rows: 1

   * - slot
     - calibration stream
     - spectrum stream
     - correlation
     - output
   * - t
     - window t is captured
     -
     -
     -
   * - t+1
     -
     - spectrum t is written
     - delta t is computed
     -
   * - t+2
     -
     -
     -
     - sweep t is read out, rotated by delta t, then its trailer

In steady state every slot holds all four jobs for three sweeps. Slot 0 after the start only captures
window 0, and the first corrected sweep leaves in slot 2. Bins arriving in slot 0 are dropped without a
flag.

Packets on the spectrum stream
------------------------------

Each word is taken by its own ``spec_type``. Bins and table words are grouped in packets, each ended by
``spec_last`` on its last word. Bin packets and table packets are counted apart, so a control word, or a
packet of the other group, never disturbs an open packet.

.. list-table::
   :header-rows: 1

   * - ``spec_type``
     - packet
     - words
     - content of word n
   * - 0
     - spectrum of one sweep
     - 1,024
     - bin n, I in [31:16] and Q in [15:0]
   * - 1
     - reference table
     - 128
     - reference bin n, as it is to be multiplied (the conjugate of the reference spectrum)
   * - 2
     - twiddle table
     - 128
     - word 2e is the forward twiddle W(e) = exp(-2*pi*j*e/128) in Q1.15, word 2e+1 the inverse twiddle
       Winv(e), for e = 0 to 63
   * - 3
     - control
     - 1
     - bit 0 is the run request and bit 1 the correction bypass; bits 31 to 2 are reserved and written 0;
       ``spec_last`` is sent as 1 and is not read

Complex values are Q1.15 in both halves. The inverse twiddle is normally the conjugate of W(e). The host
chooses it, because the conjugate of -1.0 cannot be represented; 32767 is the usual choice.

A table word of the other table type closes an open table packet as incomplete and starts a packet of its
own. This holds for a packet that is being dropped too, and the new packet is taken or dropped by the run
state at its first word.

Run control and tables
----------------------

The block has two tables, each with a valid bit, and two bits written by every control word: the run
request (bit 0) and the correction bypass (bit 1). After reset both tables are invalid and both bits are 0.
The SRAMs keep their contents through reset.

The run state changes only in cycle 0 of a slot. In that cycle the block starts running if the run request
is 1, both tables are valid and no table packet is being accepted, and it stops if the run request is 0. A
table packet that is being dropped does not block a start. The new state already applies to words arriving
in cycle 0. A control word that arrives in cycle c therefore takes effect at the first slot start after
cycle c. A run request made while a table is invalid has no effect until both tables are valid. The host
sees the change at ``slot_sync``: the block is stopped from the first slot start after the control word that
cleared run.

The correction bypass lets the host record spectra as they arrive, with their measured jitter, without
reloading the tables or stopping the run. A control word that arrives in cycle c sets the bypass from cycle
c+1 on. At the start of slot t+2, when the context of sweep t is taken ('Readout and output'), the bypass
in force goes into that context, and sweep t is then corrected in full or not at all. A control word that
arrives in cycle 0 of a slot therefore reaches the context taken at the next slot start, as its run request
reaches the next slot start's run decision. Stopping and starting the block leave the bypass as it is; only
a control word or a reset changes it. Release 1.2 and earlier reserve bit 1 and ignore it.

A table packet is accepted only if its first word arrives while the block is stopped. Its first word marks
the table invalid. The table becomes valid when ``spec_last`` arrives on word 127. A packet that ends on any
other word, or that is closed by the other table type, leaves the table invalid, and words after word 127
are dropped. A table packet whose first word arrives while running is dropped up to its ``spec_last``, the
table keeps its contents and its valid bit, and the table-drop flag is set in the next trailer.

When the block stops, the sweeps that had not yet started their readout are abandoned: windows and spectra
still open are dropped up to their last word, and nothing more is captured, correlated or read out. A
trailer that is still waiting to enter the output pipeline is sent. A bin packet that is open when the
block starts or stops is dropped up to its ``spec_last``.

Calibration window
------------------

A window is 128 samples, sample n in arrival order, with ``cal_last`` on sample 127. Window t is captured in
slot t. It is good when exactly one window packet starts in the slot, it has exactly 128 samples with
``cal_last`` on sample 127, and its last sample arrives in cycle 1,529 or earlier.

Otherwise the window error flag is set for sweep t, no correlation is made, and sweep t is corrected with
delta 0. The cases are a missing window, a short window (``cal_last`` before sample 127), a long window (no
``cal_last`` on sample 127; later samples are dropped up to ``cal_last``), samples arriving in cycles 1,530
to 1,535 (dropped), a packet still open at the slot's end (dropped up to its ``cal_last``, in the next slot)
and a second packet in the same slot (dropped, and the first one is not used either).

The calibration stream may run at one sample per cycle, also during the correlation's first pass, which
reads the previous window from the same store.

Spectrum
--------

Spectrum t is written in slot t+1 into sweep buffer t mod 2. It is good when exactly one bin packet starts
in the slot, with 1,024 bins, ``spec_last`` on bin 1,023, and its last bin arriving in cycle 1,529 or
earlier.

Otherwise the spectrum error flag is set for sweep t. Bins arriving in cycles 1,530 to 1,535 are dropped.
A packet still open at the slot's end is dropped up to its ``spec_last`` in the next slot, and the next
packet then starts again at bin 0. Bins after bin 1,023 are dropped. A second packet in the same slot is
dropped. A sweep with a spectrum error is still read out whole; its unwritten bins hold whatever the buffer
held before. Words are written in pairs, so a short packet that ends on an even bin leaves that bin
unwritten too, and the same holds for table words and for the last partial word of a short window.

Correlation
-----------

The correlation for sweep t runs in slot t+1 on a good window t, with the tables as loaded. It ends with
delta t, the no-peak flag and the slot cycle in which delta t was ready, which is 1,535 or earlier. The
bench reads that cycle from the trailer.

Readout and output
------------------

At the start of slot t+2 the context of sweep t is taken: delta t, the cycle in which it was ready, the
sweep number t mod 8, the flags known so far and the correction bypass. The readout and the trailer of sweep t use only that
context, so a delta that the correlation writes later in the slot never reaches sweep t.

The corrector reads the sweep buffer one 64-bit word at a time, bins 2m and 2m+1 from word m, and sends
bin 2m then bin 2m+1. Its read schedule, with the output not stalled and ``CORDIC_ROTATIONS`` = 16:

.. list-table::
   :header-rows: 1

   * - event
     - slot cycle
   * - read of word m (bins 2m and 2m+1)
     - 2 + 2m
   * - bin 2m at the port (``corr_valid`` high)
     - 13 + 2m
   * - bin 2m+1 at the port
     - 14 + 2m
   * - trailer at the port
     - 1,037

The read-to-port latency is thus 11 cycles for an even bin and 12 for an odd bin, within the limit of 14.
The readout starts in cycle 2, or once the previous sweep's trailer has entered the output pipeline if that
is later. When the output is stalled, reads wait. Reads may be issued up to and including cycle 1,535. The readout is cut when word 511 has not been read by
then: the bins of every word read are sent, then the trailer with the overrun flag. The sink can therefore
stall the output for up to 498 cycles in a slot without loss.

A sweep whose context holds the bypass is read out exactly as a sweep with delta 0: every bin passes the
same rotation, gain compensation, rounding and saturation at phase 0. Its trailer is that of any sweep, with
delta t, its ready cycle and its flags, so the host sees the jitter that was left in. Window errors, no-peak
flags and overruns are reported as without the bypass.

If a slot ends before its sweep's readout could start, because the previous trailer is still waiting, that
sweep is abandoned: it sends no bins and no trailer, and the gap shows in the sweep number of the next
trailer.

Trailer
-------

The trailer is the word with ``corr_last`` high. It follows the last bin of its sweep.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - [31:19]
     - delta
     - two's complement, 8 fractional bits, -2,048 to +2,048 (plus or minus 8 samples)
   * - [18:8]
     - ready cycle, or bins sent
     - the slot cycle in which delta was ready, 1 or more after a correlation and 0 after a window error;
       with the overrun flag, the number of bins sent instead
   * - [7:5]
     - sweep
     - sweep number mod 8, 0 for the first sweep after the start
   * - [4]
     - overrun
     - the readout was cut at cycle 1,535
   * - [3]
     - spectrum error
     - the spectrum was not one good packet
   * - [2]
     - window error
     - the window was not good, and delta is 0
   * - [1]
     - no peak
     - the fit's denominator was zero or positive, so its fraction is 0; always 0 with a window error
   * - [0]
     - table drop
     - a table packet was dropped while running since the previous context was taken; a drop is reported
       in the first context taken after it, even across a stop and a new start; a drop in cycle 0 goes to
       the context taken at the next slot start

Arithmetic
----------

Two helper functions are used throughout. ``rnd(v, s)`` divides the integer v by 2 to the power s and rounds
half to even. ``sat(v)`` limits v to the range -32,768 to 32,767. Both act on the real and imaginary parts of
a complex value separately. Products are exact before rounding.

**Forward transform.** The window gives x[n] = (sample n, 0) for n = 0 to 127. Seven passes s = 0 to 6 each
run 64 butterflies j = 0 to 63, with e = (j >> s) << s:

- a = x[j], b = x[j+64]
- y[2j] = sat(rnd(a + b, 1))
- y[2j+1] = sat(rnd((a - b) * W(e), 16))

and y is the next pass's x. After the seventh pass, position p holds bin bitrev7(p) of the transform.

**Product.** P[p] = sat(rnd(X[p] * R[bitrev7(p)], 15)), where X is the forward result and R[k] is reference
bin k as the host sent it.

**Inverse transform.** Seven passes i = 0 to 6 each run 64 butterflies j = 0 to 63, with
e = (j >> (6 - i)) << (6 - i):

- t = u[2j+1] * Winv(e)
- z[j] = sat(rnd(u[2j] * 32768 + t, 16))
- z[j+64] = sat(rnd(u[2j] * 32768 - t, 16))

starting from u = P. After the seventh pass, position l holds the circular correlation c[l] at lag l, in
natural order.

**Peak.** m[l] = re(c[l])^2 + im(c[l])^2. The peak p is searched over the lags 0 to 8 and 120 to 127, in that
order, and is the first of them whose m is the largest. Its signed lag is p, or p - 128 for p of 120 or more.

**Fit.** With a = m[(p - 1) mod 128], b = m[p] and c = m[(p + 1) mod 128], let N = a - c and D = a - 2b + c.
If D is zero or positive, the fraction f is 0 and the no-peak flag is set. Otherwise ``q = floor(|N| * 256 /
(2 * |D|))``, f is q when N is negative and -q otherwise, and f is limited to -128 to 128. delta = (signed
lag) * 256 + f, limited to -2,048 to 2,048.

**Phase.** The step is delta * 32, taken modulo 2^24. Bin k of a sweep gets the phase
phi(k) = (k * step) mod 2^24, in units of 2*pi / 2^24. A sweep read out with the correction bypass has
phi(k) = 0 for every bin.

**Rotation.** The bin (I, Q) is turned by phi(k), so that the result is (I + jQ) * exp(j * 2*pi * phi / 2^24):

- quadrant g = ((phi + 2^21) mod 2^24) >> 22, and residual z = ((phi + 2^21) mod 2^22) - 2^21
- by quadrant, (x, y) is (I, Q), (-Q, I), (-I, -Q) or (Q, -I) for g = 0, 1, 2, 3, each times 8
- for i = 0 to R - 1, with d = +1 when z >= 0 and -1 otherwise: x' = x - d * (y >> i),
  y' = y + d * (x >> i), z' = z - d * A(i), where >> is the arithmetic shift
- I_out = sat(rnd(x * 39797, 19)) and Q_out = sat(rnd(y * 39797, 19)) after the last step

R is the number of micro-rotations, ``CORDIC_ROTATIONS`` in the RTL. A(i) is
round(2^24 * atan(2^-i) / (2*pi)): 2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430, 5215,
2608, 1304, 652, 326, 163, 81 for i = 0 to 15. The gain constant 39,797 is round(2^16 times the product of
1 / sqrt(1 + 2^-2i)) for any R from 12 to 16.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - calibration word completes while the correlation's first pass reads the window store
     - the read goes first; the word is written in the next free cycle from a one-word holding register, and
       no sample is lost at any rate up to one sample per cycle
   * - table packet while running
     - dropped to its ``spec_last``, table unchanged, table-drop flag in the next trailer
   * - table packet cut by a reset
     - the table stays invalid; the next packet starts at word 0
   * - control word in cycle 0 of a slot
     - its run request and its bypass take effect at the next slot start; the context taken in this cycle
       holds the bypass that was in force before the word
   * - run request while a table is invalid or a table packet is being accepted
     - no effect until both tables are valid and no table packet is being accepted; a packet that is being
       dropped does not block the start
   * - run cleared
     - stops at the next slot start; the sweeps not yet read out are abandoned
   * - bins while stopped, or in slot 0 after the start
     - dropped, no flag
   * - bins in cycles 1,530 to 1,535, or a packet still open at the slot's end
     - dropped (to ``spec_last``), spectrum error for that sweep
   * - window late, short, long, missing, repeated, or still open at the slot's end
     - window error, delta 0
   * - output stalled beyond 498 cycles in a slot
     - readout cut at cycle 1,535, overrun flag and bins sent in the trailer
   * - previous trailer still waiting when a slot ends
     - that slot's sweep is abandoned, seen as a gap in the sweep number
   * - reset in the middle of any transfer
     - the transfer is lost; the port accepts nothing until reset ends

Reset
-----

``rst_core_n`` clears the block asynchronously when it falls and is released through a two-stage synchronizer.
It must stay low for at least 2 rising edges of ``clk_core``. ``spec_ready`` is first sampled high at the
fourth rising edge that samples ``rst_core_n`` high, and at the second in test mode. While it is low, and
until the synchronizer releases, ``spec_ready``, ``cal_ready``, ``corr_valid`` and ``slot_sync`` are low and
no word moves. A reset stops the block, clears the run request and the correction bypass, marks both tables
invalid, empties the output pipeline and drops every open packet. The SRAM contents are kept. A bin pair whose
second bin moved at the last rising edge before ``rst_core_n`` falls is not written to the sweep buffer; every
pair completed earlier is. The first cycle in which ``spec_ready`` is high is cycle 0 of a slot, and a word
may move in it. In test mode (``test_mode`` = 1) the synchronizer is bypassed so that the tester controls
reset directly, within the window that *Caladesi-SJS integration notes*, 'Reset', gives.

Memory test
-----------

The block tests its seven SRAMs with a built-in March C- test through the macros' BIST ports. The chip's test
controller runs it in the functional mode (``test_mode`` = 0, ``scan_en`` = 0) at the functional clock, so
the test is at speed. The test overwrites every SRAM, the reference and twiddle tables among them.

Protocol
~~~~~~~~

Edges are counted from edge 0, the first rising edge of ``clk_core`` at which ``mbist_start`` is sampled
high and ``test_mode`` low while the block is out of reset and the test is idle. After a reset, edge 0 is at
the earliest the third rising edge that samples ``rst_core_n`` high.

.. list-table::
   :header-rows: 1

   * - edge
     - what happens
   * - 0
     - ``mbist_start`` is sampled high
   * - 1
     - the function is reset, as by ``rst_core_n``, until the test ends; from edge 2 on ``spec_ready``,
       ``cal_ready``, ``corr_valid``, ``corr_last`` and ``slot_sync`` are low and no word moves
   * - 7 to 10,246
     - the March C- operations, one a cycle, 10,240 in all
   * - 10,255
     - ``mbist_done`` is sampled high; ``mbist_fail`` is valid from the same edge

``mbist_cycles``, the number of edges from edge 0 to the first edge at which ``mbist_done`` is sampled high,
is therefore 10,255, which is 78.86 us at 7.69 ns. ``mbist_done`` and ``mbist_fail`` then hold until edge d,
the first edge from edge 10,254 on at which ``mbist_start`` is sampled low. They clear at edge d + 1, so they
are sampled low from edge d + 2, and the function leaves reset through its synchronizer in the state that a
reset leaves: stopped, run request and bypass clear and both tables invalid. ``spec_ready`` and ``cal_ready``
are first sampled high at the fourth edge after the edge at which ``mbist_done`` clears, in cycle 0 of a slot.
Because the test has overwritten the tables, functional operation needs new reference and twiddle packets and
a control word, and the chip's test controller should pulse ``rst_core_n`` first.

The chip's test controller must drive ``mbist_start`` synchronous to ``clk_core`` and hold it high until
``mbist_done`` is high. If ``mbist_start`` falls earlier, the test still runs to its end. A start that
falls earlier and stays low then gives ``mbist_done`` for exactly one cycle, and one that is high again by
edge 10,254 holds it until it falls. A test starts at any edge at which the test is idle and ``mbist_start`` is
sampled high, so a start held high through a reset starts a new test after the reset.

A test may be started while the block is processing a workload. Every transfer in progress is then lost as
at a reset, a word that moves at edge 0 or 1 is lost with it, and ``corr_data`` holds whatever it held.

``mbist_fail`` has one flag for each SRAM:

.. list-table::
   :header-rows: 1

   * - bit
     - SRAM
   * - 0
     - sweep buffer 0
   * - 1
     - sweep buffer 1
   * - 2
     - reference table
   * - 3
     - twiddle table
   * - 4
     - window store
   * - 5
     - work store 0
   * - 6
     - work store 1

A flag is set when any bit of any word that the test reads from that SRAM differs from the word expected.
``mbist_fail`` is 0 whenever ``mbist_done`` is 0.

Reset, test mode and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` aborts a test at once and clears ``mbist_done`` and ``mbist_fail``. The SRAM contents are then
undefined. While ``test_mode`` is 1, ``mbist_start`` is ignored and the SRAMs' BIST ports are held disabled,
so scan shift and capture never start a test access. ``test_mode`` must change only while no test runs or
while ``rst_core_n`` is low. A rise of ``test_mode`` during a test disables the BIST port and its memory
enable in the same cycle, which the macro's datasheet forbids, and leaves the SRAM contents undefined.

Algorithm
~~~~~~~~~

The test runs March C- twice, first with the solid background and then with the checkerboard background,
on all seven SRAMs at once. Each element visits the addresses 0 to 511 in the order given, one operation a
cycle. A 64-word SRAM takes part only at addresses 0 to 63 and is idle at the others.

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations at each address
     - cycles
   * - 1
     - up
     - write 0
     - 512
   * - 2
     - up
     - read 0, write 1
     - 1,024
   * - 3
     - up
     - read 1, write 0
     - 1,024
   * - 4
     - down
     - read 0, write 1
     - 1,024
   * - 5
     - down
     - read 1, write 0
     - 1,024
   * - 6
     - up
     - read 0
     - 512

"0" at address a is the background word B(a) and "1" its complement. For the solid background B(a) is all
zeros. For the checkerboard background bit i of B(a) is (i + a) mod 2, so even addresses hold
``64'haaaa_aaaa_aaaa_aaaa`` and odd addresses ``64'h5555_5555_5555_5555``. Every write is a whole word. A read
expects the word last written, and its data are taken one cycle after the read, as the function takes its
own.

Fault classes
~~~~~~~~~~~~~

March C- with these two backgrounds detects, in every word of every SRAM, a bit stuck at 0 or at 1, a bit
that fails to rise or to fall (transition fault), an address that reaches another word or no word (address
decoder fault), and an inversion, idempotent or state coupling fault between two bits in different words.
It does not detect a bit that loses its value over time (data retention), since no element waits, a fault
that shows only for a pattern of neighbouring cells, a read that disturbs a cell but returns the right value,
or coupling between two bits of one word in general. The functional port's pins and the logic that drives them
are observed by neither the memory test nor scan.
