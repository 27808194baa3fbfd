Caladesi-SJS integration notes
==============================

Caladesi-SJS is delivered as one hard macro, ``sjs``, placed beside the A-line processing spine of the imaging
ASIC. It has one clock, one reset, three streams on its north edge and its scan and test pins on the south
edge. The ports and their behaviour are defined in *Caladesi-SJS interface*, and the block's own budgets in
*Caladesi-SJS specification*. These notes describe release 2.1, which runs at 130 MHz and takes release
2.0's and release 1.3's place in the chip with the same footprint, ports and function, at less power
('Release 2.1'). Release 2.0 is described in 'Release 2.0'. The same netlist is also delivered in a shorter
outline as ``sjs_c`` ('Derivative sjs_c'). Release 2.3 delivers both layouts unchanged, signed off with the
reset's window in test mode that 'Reset' gives.

The outline is frozen at a core of 1,629.12 x 1,020.60 um in a die of 1,649.28 x 1,043.28 um. At the locked
ceiling of 60,000 cells the same sizing rule would give a core of about 2,092 x 1,307 um.

Clock
-----

``clk_core`` is the only clock, on the north edge. The chip supplies it at 130 MHz in operation (115 MHz for
releases 1.0 to 1.3) and at 25 MHz for scan shift. The block has no other clock and no asynchronous domain.

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - ``test_mode``
     - ``scan_en``
     - uncertainty, setup and hold
   * - ``func``
     - 7.69 ns
     - 0
     - 0
     - 0.25 ns, 0.05 ns
   * - ``shift``
     - 40 ns
     - 1
     - free
     - 0.25 ns, 0.05 ns

The chip's clock jitter and the skew between its clock at the block's pin and at its own registers must fit in
these uncertainties and the port budgets below. The block is signed off at 7.69 ns (130.0 MHz), which gives a
line rate of 84.7 kHz with slots of 1,536 cycles (11.81 us). A slower clock leaves every setup check of the
block with more margin, since the port budgets and the delay bounds are given in ns, and no hold check depends
on the period, so a clock of 115.2 MHz for the scanner's 75.0 kHz is covered as well. Releases 1.0 to 1.3
were signed off at 8.70 ns (114.9 MHz, 74.8 kHz) and did not cover it.

The chip's tree must allow for the block's own insertion delay. The own clock report gives it from the
``clk_core`` pin, on the extracted parasitics of each corner, in both modes alike. The skew is the spread of
arrival over the block's registers. The table gives release 1.3's tree at its 3,186 registers (run r24).
Release 2.0's tree is built anew, and its figures are in 'Release 2.0'.

.. list-table::
   :header-rows: 1

   * - corner
     - registers, min / mean / max
     - SRAM ``A_CLK`` pins, min / mean / max
     - skew at the registers
   * - slow (1.08 V, 125 C)
     - 1.726 / 1.852 / 2.117 ns
     - 1.141 / 1.221 / 1.311 ns
     - 0.391 ns
   * - fast (1.32 V, -40 C)
     - 0.710 / 0.758 / 0.840 ns
     - 0.460 / 0.497 / 0.526 ns
     - 0.130 ns

The clock report times ``clk_core`` through the ``sg13g2_buf_4`` that the constraints assume as its driver.
The Liberty models are written without that driver, so their clock-tree arcs leave its delay to the chip's
own timing of the net that drives ``clk_core``.

Reset
-----

``rst_core_n`` is active low. It is asserted asynchronously and released inside the block through a two-stage
synchronizer on ``clk_core``, so the chip may release it at any time while the clock runs. It must stay low
for at least 2 rising edges of ``clk_core``. The first cycle in which ``spec_ready`` is high after the release
is cycle 0 of a slot, as the interface document states ('Reset').

With ``test_mode`` = 1 the synchronizers are bypassed and ``rst_core_n`` clears and releases every flip-flop
directly. The tester must then change it, in either direction, only between 0.0 and 10.0 ns after a rising
edge of ``clk_core``, the scan inputs' window ('Port budgets'), counted from the mean clock arrival at the
block's registers. The ``shift`` constraints time that window at slow and fast, recovery against the next
rising edge and removal against the edge that opens it. The worst removal is +0.130 ns at fast in ``sjs``
and +0.107 ns in ``sjs_c``, both at the second stage of the memory test's reset synchronizer, which
``rst_core_n`` reaches through buffers alone (run r45).

Pins
----

The north edge carries, from west to east, the calibration window, the spectrum and configuration stream,
``clk_core``, ``rst_core_n``, ``slot_sync`` and the corrected spectrum, in the order of the interface
document's port table ('Ports'). ``flow/pins.order`` lists every pin by edge, west to east, in that order,
and is the block's pin-order file for agreement with the owner of the spine. Each bus runs from its highest
bit down, so ``cal_data[15]`` is the westernmost bit of its bus. The south edge carries, from west to east,
``scan_en``, ``test_mode``, ``mbist_start``, ``mbist_done``, ``mbist_fail[6:0]``, ``scan_in[7:0]`` and
``scan_out[7:0]``, between 860 and 1,600 um from the die's west edge, east of the window store. Every signal
pin is on Metal4, and positions are given by the block's LEF. Release 1.1 moved the south pins there from
their positions of release 1.0, which spread over the whole edge.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers. An input delay is the time after
the clock edge at which the chip's signal reaches the block's pin at the latest. An output delay is the time
that the chip needs after the block's pin, its own setup included. All ports are timed as if driven by
``sg13g2_buf_4`` and loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - mode
     - input delay, min and max
     - output delay, min and max
   * - calibration window
     - ``cal_valid``, ``cal_data``, ``cal_last`` in, ``cal_ready`` out
     - ``func``
     - 0.0, 4.3 ns
     - 0.0, 4.3 ns
   * - spectrum and configuration
     - ``spec_valid``, ``spec_type``, ``spec_last``, ``spec_data`` in, ``spec_ready`` out
     - ``func``
     - 0.0, 3.5 ns
     - 0.0, 3.9 ns
   * - corrected spectrum
     - ``corr_ready`` in, ``corr_valid``, ``corr_last``, ``corr_data`` out
     - ``func``
     - 0.0, 3.5 ns
     - 0.0, 3.9 ns
   * - slot strobe
     - ``slot_sync`` out
     - ``func``
     -
     - 0.0, 3.9 ns
   * - memory test
     - ``mbist_start`` in, ``mbist_done``, ``mbist_fail`` out
     - ``func``
     - 0.0, 4.3 ns
     - 0.0, 4.3 ns
   * - scan
     - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - ``shift``
     - 0.0, 10.0 ns
     - 0.0, 10.0 ns
   * - reset in test mode
     - ``rst_core_n`` in
     - ``shift``
     - 0.0, 10.0 ns
     -

The calibration inputs have the longest budget because the digitizer's capture logic is across the die. The
memory test ports get the same budget, because the chip's test controller may stand anywhere on the die and
the test runs at the functional clock; the budget is set in the port-delay file that both modes and the flow
read, so that no mode leaves these ports unconstrained. ``test_mode`` is a constant in each mode, and
``rst_core_n`` is asynchronous in ``func`` ('Reset').

The budgets are release 1.3's, in ns, and the chip's timing of the block's ports is unchanged. Release 1.3 met
them at 8.70 ns with the slack below, from the sign-off timing of run r24 (setup at slow, hold at fast). Each
figure is the worst over the endpoints whose worst path starts or ends at a port of the group. Release 2.0's
slacks at 7.69 ns are in 'Release 2.0'.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - setup at slow, worst path
     - hold at fast, worst path
   * - ``cal_*``
     - ``func``
     - +0.705 ns, ``cal_data[13]`` to the sample packer
     - +0.184 ns, ``cal_data[11]`` to the capture's window write data
   * - ``spec_*``
     - ``func``
     - +1.273 ns, ``spec_valid`` to the ingress's pair gate
     - +0.195 ns, ``spec_type[0]`` to the ingress's twiddle write
   * - ``corr_*``
     - ``func``
     - +3.236 ns, ``corr_ready`` to the output buffer
     - +0.209 ns, output register to ``corr_data[23]``
   * - ``slot_sync``
     - ``func``
     - +3.047 ns
     - +0.410 ns
   * - ``mbist_*``
     - ``func``
     - +2.650 ns, fail register to ``mbist_fail[3]``
     - +0.238 ns, ``mbist_start`` to its input register
   * - ``scan_*``
     - ``shift``
     - +25.470 ns, ``scan_en`` to a clock gate's test enable
     - +0.139 ns, ``scan_en`` to a scan enable

Every south-edge input drives one buffer that stands at its pin, so it loads the chip with 2.9 to 4.0 fF at
slow (9.6 fF on ``scan_en``, whose buffer drives the scan enable tree), as the Liberty models state (about 4
fF on the stream inputs). In release 1.0 the ``scan_in`` pins drove a wire to the first flip-flop of their
chain and reached 104 fF.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, which run north to south across the block. The
chip feeds them from its own TopMetal2 straps where these cross them. The block's static IR drop is limited to
3% on each net (36 mV at 1.20 V), counted from those crossings. The chip's drop down to the crossings comes on
top and is the chip's to budget.

The IR-drop analysis of the block assumes chip TopMetal2 straps every 100 um. Each TopMetal1 strap is fed at
ten points, 100 um apart and centred on the strap, which is the fewest crossings that this pitch gives over the
strap's 1,021 um at any alignment. A chip grid with a wider pitch needs the block's drop analysed again. At
8.70 ns, on the sustained workload at typical, release 1.3 draws 31.3 mW, and its worst static drop is 0.07%
(0.79 mV) (sign-off run r24), shared out as in the table below. Release 2.0's figures at 7.69 ns are in
'Release 2.0'. The activity comes from the testbench's workload run without cell delays, so glitch power is
left out.

.. list-table::
   :header-rows: 1

   * - part
     - power at typical, release 1.3 at 8.70 ns
   * - SRAMs
     - 12.5 mW
   * - registers, the spare flip-flops' 0.28 mW among them
     - 7.8 mW
   * - combinational logic
     - 6.5 mW
   * - clock tree
     - 4.6 mW
   * - leakage, included above
     - 7 uW

By kind, 24.1 mW is internal and 7.2 mW is switching power.

Routing layers
--------------

The block's signals use Metal2 to Metal5 (Metal1 within the cells), and TopMetal1 carries its supply straps
and fill. The LEF obstructs Metal1 to TopMetal1 over the whole die, so the chip draws nothing on those
layers over the block. TopMetal2 is free for the chip over the whole block, and the block draws no TopMetal2
shape. The kit's spacing rule for wide TopMetal2 lines (TM2.bR, 5 um between lines that run side by side for
more than 50 um where one of them is wider than 5 um) therefore applies to the chip's straps and wires over the
block as anywhere else.

Fill
----

The block carries its own metal fill on Metal1 to TopMetal1, inserted by the flow platform's fill rules before
the GDS, and it is signed off with that fill (DRC with the kit's extra rules, LVS and timing in run r24). The
chip's metal fill must not enter the block, and the LEF's obstructions keep it out. The chip's fill must
cover the block on Activ and GatPoly, which the block does not fill and the LEF does not obstruct, and
TopMetal2 is the chip's. The block's own densities over its die are below the kit's global minimums on every
layer, so the chip's global figures must count them:

.. list-table::
   :header-rows: 1

   * - layer
     - block density (release 1.2's layout, run r24)
     - kit's global minimum
   * - Activ
     - 28.7%
     - 35%
   * - GatPoly
     - 16.1%
     - 15%
   * - Metal1, Metal2, Metal3
     - 32.5%, 27.5%, 32.3%
     - 35%
   * - Metal4, Metal5
     - 33.2%, 33.7%
     - 35%
   * - TopMetal1
     - 43.5%
     - 25%

In the deck's 800 x 800 um windows, placed from the block's corner, the block with its fill breaks the window
minimum of 25% in one Metal2 window and in no other. These figures are release 1.2's layout, which release 1.3
shares. Release 2.0 has its own placement and fill. The chip's own density run decides the windows as they
fall on the die.

Reset, test and SRAMs
---------------------

All flip-flops, the memory test's and the spare flip-flops among them, are on eight scan chains of equal
length from ``scan_in[7:0]`` to ``scan_out[7:0]``. Release 2.0 has 3,198 flip-flops besides the spares, 66
more than release 1.2 (the bypass's 3 and the memory test's 63), and release 1.2 had 3,186 with the spares, in
two chains of 399 and six of 398. The chains are shifted at 25 MHz with ``test_mode`` = 1 and ``scan_en`` = 1.
``scan_en`` also forces every clock gate open. In test mode ``rst_core_n`` reaches the flip-flops directly
('Reset').

The seven SRAMs are not on the chains. The block tests them with its own memory test ('Memory test').

Memory test
-----------

Release 1.1 adds a built-in test of the seven SRAMs (86,016 bits) through their BIST ports. Release 1.0 has
no memory test: its BIST ports are tied off, and its SRAMs cannot be tested through the block's pins.

The test runs March C- with a solid and a checkerboard background on all seven SRAMs at once, at the
functional clock of 7.69 ns in the ``func`` mode (``test_mode`` = 0, ``scan_en`` = 0), so it is at speed. The
protocol is defined in the interface document ('Memory test'). The chip's test controller must:

#. hold ``test_mode`` and ``scan_en`` at 0, with the clock running and ``rst_core_n`` released;
#. raise ``mbist_start`` synchronous to ``clk_core`` and hold it high until ``mbist_done`` is high;
#. read ``mbist_fail[6:0]`` while ``mbist_done`` is high, one flag for each SRAM (bit 0 sweep buffer 0,
   bit 1 sweep buffer 1, bit 2 reference table, bit 3 twiddle table, bit 4 window store, bit 5 work store 0,
   bit 6 work store 1);
#. lower ``mbist_start``, pulse ``rst_core_n`` and load new reference and twiddle packets and a control word
   before functional operation, since the test overwrites every SRAM;
#. change ``test_mode`` only while no test runs or while ``rst_core_n`` is low, because a rise of
   ``test_mode`` during a test disables a macro's BIST port and memory enable in the same cycle, which the
   macro's datasheet forbids.

A test takes 10,255 cycles from the edge that samples ``mbist_start`` to the edge that samples ``mbist_done``
high, 78.86 us at 7.69 ns and 89.2 us at the 8.70 ns of releases 1.x (figure ``bench_mbist_cycles``). While it
runs the function is held in reset: ``spec_ready``, ``cal_ready``, ``corr_valid``, ``corr_last`` and
``slot_sync`` are low, no word moves, and transfers in progress are lost. ``rst_core_n`` aborts a test and
clears its flags.

The test detects, in every word of every SRAM, bits stuck at 0 or 1, transition faults, address decoder
faults, and inversion, idempotent and state coupling faults between bits of different words. It does not
detect data retention faults, neighbourhood pattern faults, reads that disturb a cell but return the right
value, or coupling between bits of one word in general, and it does not reach the functional port's pins or
the logic that drives them, which scan does not observe either. The bench injects each detected class into
each SRAM in turn and checks that exactly that SRAM's flag rises, and shows a retention fault and a disturbing
read staying undetected (*Caladesi-SJS interface*, 'Fault classes').

At 8.70 ns the block drew 32.7 mW at typical during a test, from the test's own activity (the first whole
test of the bench's ``mbist`` run, ``signoff/sjs_mbist_power.toml``, on the layout of run r24), against
31.3 mW on the functional workload. Every SRAM is accessed in every cycle in which its addresses are tested.
Release 2.0's figure at 7.69 ns is in 'Release 2.0'.

Spare cells
-----------

Release 1.2 holds 27 groups of spare cells in its base layers for metal-only changes ('Spare cells' of the
specification gives their contents, count and placement). ``make views`` writes ``sjs.spares.csv``, which
lists every spare with its group, band, cell, place and orientation, and the release commits it in
``views/``.

A metal-only change may use:

- the combinational spares (inverters, NAND2, NOR2, ``a21oi``, ``o21ai``, exclusive-or, 2:1 multiplexer,
  buffer of drive 4, delay cell), each cut free of its tie cell;
- the spare flip-flops, which are already on the clock tree and a scan chain: connect ``D`` to the new logic
  and ``RESET_B`` to a leaf of the reset that the register of the RTL uses, which is the function's reset
  for a functional register even where the neighbouring flip-flops are the memory test's;
- the tie cells of a group, for new constant inputs, within the fanout limit of 8.

It may touch the signal wires and vias on Metal1 to Metal5 and the metal fill on those layers. TopMetal1
with its grid and fill, TopMetal2, every base layer, every cell's place and the clock tree's cells stay as
they are. A spare serves only logic in its own band of rows, because no wire crosses an SRAM row; every
flip-flop of the block has a complete group within 200 um in its band. A fix that drives an SRAM data or
address pin needs a delay cell on its path for hold at slow. A used spare flip-flop keeps its place on its
chain, so the chains keep their lengths and order.

Release 1.3
-----------

Release 1.3 adds the correction bypass, bit 1 of the control word (*Caladesi-SJS interface*, 'Run control and
tables'), as a metal-only change of release 1.2. A chip that already holds release 1.2's masks takes release
1.3 by new masks for the layers below, and every other mask stays. A control word with bit 1 clear behaves as
in release 1.2, so a host that writes the reserved bits as 0 sees no difference.

.. list-table::
   :header-rows: 1

   * - layers
     - in release 1.3
   * - Metal1 to Metal4, Via1 to Via3
     - new wires and vias of the 29 changed nets, old ones of the nets routed again removed
   * - Metal5, Via4
     - the Metal5 segments and Via4 cuts of two changed nets removed, nothing new drawn
   * - metal fill on Metal2 to Metal4
     - 70 fill shapes within 1.0 um of the new wires removed, none added
   * - every base layer, TopVia1, TopMetal1 with its grid and fill, TopVia2, TopMetal2
     - unchanged

The figures of the sections above, from release 1.2's run r24, hold for release 1.3 as well. Its recorded
sign-off run r27 gives the same setup and hold slack (+0.398 ns at slow, +0.126 ns at fast), the same clock
insertion delay and skew, 31.32 mW on the workload against 31.32 mW, and the same IR drop. The ``spec_*``
ports' worst slacks moved by less than 3 ps, and the Liberty models change as described below.

At release 1.3's commit, decbd9d, ``make patch-masks`` compares the two GDS layer by layer and fails if any
other layer, any cell or any cell's place has changed. Ports, pins, the pin order, the outline, every cell's
place and master, the filler cells and the clock tree are those of release 1.2, which sign-off's ``frozen``
check holds.

The change uses 11 of the 486 spares, in four groups of the north band, and leaves the other 475 for later
changes. The spare list of release 1.3, committed at that commit in ``views/1.3/sjs.spares.csv``, marks each
used spare and the register or net that it serves.

.. list-table::
   :header-rows: 1

   * - group
     - used
     - serves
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

A group holds one multiplexer, one ``o21ai`` and one buffer of drive 4, so after the change three regions of
the north band (804.80 to 1,031.94 um) have no spare of one of these kinds within 200 um. The final floorplan
check reports them; every other kind is still within 200 um of every flip-flop.

.. list-table::
   :header-rows: 1

   * - region of the north band
     - flip-flops
     - kind missing within 200 um
     - farthest flip-flop from one
   * - x 245.04 to 725.52 um
     - 87
     - multiplexer
     - 269.7 um
   * - x 445.20 to 576.24 um
     - 52
     - ``o21ai``
     - 277.6 um
   * - x 769.20 to 903.12 um
     - 31
     - buffer of drive 4
     - 261.7 um

A later change of release 1.3's layout there can form a multiplexer from the group's NAND gates and an
inverter, or an ``o21ai`` from a NOR gate and an inverter, and a long wire can take the buffer of a
neighbouring group.

The views of release 1.3 that differ from release 1.2's are committed at its commit in ``views/1.3/``: the
Liberty models, the spare list, and the LEF, which lists the supply pins in another order. In the Liberty
models the arcs of ``spec_data[1]``, ``spec_valid`` and ``spec_type[0]`` move by up to 0.22, 0.09 and 0.04 ns
at slow (0.10, 0.04 and 0.01 ns at fast), because these inputs now also reach the control register's new bit;
every other arc moves by less than 10 ps. The pin-order file is release 1.2's. The views of release 1.2 in
``views/`` stay as released.

Release 1.3 stays buildable from its commit. Its sign-off fails the lock check beside the current limits,
which hold release 2.0's period, so it is rebuilt and signed off from a clean checkout of decbd9d that stands
alone (run r29).

Release 2.0
-----------

Release 2.0 is release 1.3 closed at 7.69 ns (130 MHz) as a respin. It takes release 1.3's place in the chip
without a change around it: the outline, the pins with their places, layers and order, and the routing layers
are release 1.3's, and so are the ports, the function with the correction bypass and the cycle schedule at the
ports (*Caladesi-SJS interface*). Its model, bench and vectors are release 1.3's, and its output is bit-exact
against the same model. The footprint check holds release 2.0's LEF to release 1.3's pin table, committed as
``views/sjs_1_3.pins.csv``: the LEF's size, every pin's place and layer, and the pin order. A moved pin fails
it.

Every mask is new, because the cells are placed and routed anew. The block's own figures change as below.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 2.0
   * - ``clk_core`` in ``func``
     - 8.70 ns (115 MHz)
     - 7.69 ns (130 MHz)
   * - slot of 1,536 cycles, A-line rate
     - 13.36 us, 74.8 kHz
     - 11.81 us, 84.7 kHz
   * - outline, pins, pin order, layers, port budgets
     - as in 'Pins' and 'Port budgets'
     - unchanged
   * - worst port slack, setup at slow and hold at fast
     - +0.705 ns and +0.139 ns (run r24)
     - +0.464 ns and +0.167 ns (run r33), by group below
   * - clock insertion at the registers, slow and fast, min / mean / max, and skew
     - as in 'Clock' (run r24)
     - below (run r33)
   * - Liberty arcs against release 1.3's views, largest move at slow and at fast
     -
     - clock to output -0.34 to +0.16 ns and -0.12 to +0.06 ns, input setup and hold up to 1.70 ns and
       0.59 ns (run r33)
   * - power at typical, on the workload and during the memory test
     - 31.3 mW and 32.7 mW (run r24)
     - 35.4 mW and 37.4 mW (run r33)
   * - worst static IR drop
     - 0.07% (0.79 mV) (run r24)
     - 0.051% (0.61 mV) (run r33)
   * - memory test, 10,255 cycles
     - 89.2 us
     - 78.86 us

The ports' worst slacks at 7.69 ns, from the sign-off timing of run r33 (setup at slow, hold at fast), are
below, counted as in 'Port budgets'.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - setup at slow, worst path
     - hold at fast, worst path
   * - ``cal_*``
     - ``func``
     - +0.464 ns, ``cal_valid`` to a copy of the sample packer's clock gate
     - +0.167 ns, ``cal_data[8]`` to the sample packer
   * - ``spec_*``
     - ``func``
     - +0.707 ns, ``spec_type[0]`` to the ingress's bin count
     - +0.170 ns, ``spec_type[0]`` to the ingress's reference write
   * - ``corr_*``
     - ``func``
     - +2.259 ns, ``corr_ready`` to the enable of the output buffer's head clock gate
     - +0.214 ns, output register to ``corr_data[11]``
   * - ``slot_sync``
     - ``func``
     - +1.944 ns
     - +0.426 ns
   * - ``mbist_*``
     - ``func``
     - +1.666 ns, fail register to ``mbist_fail[3]``
     - +0.207 ns, ``mbist_start`` to its input register
   * - ``scan_*``
     - ``shift``
     - +24.888 ns, ``scan_en`` to a clock gate's test enable
     - +0.172 ns, ``scan_in[4]`` to a scan input of the window store's collar

Release 2.0's tree is timed as in 'Clock', at its 3,252 registers (own clock report of run r33). Sign-off
reads a skew of 0.259 ns and an insertion delay of 1.684 ns at slow.

.. list-table::
   :header-rows: 1

   * - corner
     - registers, min / mean / max
     - SRAM ``A_CLK`` pins, min / mean / max
     - skew at the registers
   * - slow (1.08 V, 125 C)
     - 1.512 / 1.648 / 1.776 ns
     - 0.908 / 1.001 / 1.109 ns
     - 0.264 ns
   * - fast (1.32 V, -40 C)
     - 0.618 / 0.675 / 0.729 ns
     - 0.372 / 0.410 / 0.458 ns
     - 0.111 ns

The SRAM clock pins lead the register leaves of their taps by 0.35 to 0.48 ns at slow in release 2.0's tree
(run r33), against 0.39 to 0.62 ns in release 1.3's. The Liberty models carry the new insertion delay in every
arc, so the chip's timing reads release 2.0's views and nothing of release 1.3's. The inputs' checks move
most on the calibration data, whose paths inside the block were synthesized and placed anew. At slow
``cal_data[13]``'s setup falls by 1.70 ns and its hold rises by 1.52 ns, and ``cal_data[11]``'s setup rises
by 1.21 ns and its hold falls by 1.12 ns. The models' minimum period at slow is 7.47 ns, against 8.43 ns in
release 1.3's.

Of the power on the workload, the SRAMs draw 14.1 mW and the clock tree 5.0 mW. The whole is 130/115 of
release 1.3's 31.3 mW, as the same work per cycle at the faster clock gives. The memory test's figure comes
from the test's own activity, as in 'Memory test'. The static drop leaves a wide margin to the limit of 3%.

Release 1.3's metal-only change stays valid as it was made. A chip that holds release 1.2's masks takes
release 1.3 by the metal masks of 'Release 1.3', and release 1.3 is built from its commit. No metal-only
change leads from release 1.3 to release 2.0. The next metal-only change starts from release 2.0's layout. The
fingerprint of its base is written from release 2.0's final DEF (``make base-fingerprint``), and its RTL,
model and bench changes are patches in ``eco/`` on release 2.0's sources, which already hold the correction
bypass. Its patch list names spares of release 2.0's spare list, each in the band of the logic that it joins,
and ``eco/check_patch.py`` checks the list before anything is changed. Its own sign-off configuration holds
the frozen table against that DEF. All spares of release 2.0 are free.

Release 2.1
-----------

Release 2.1 is release 2.0 with the workload's power lowered from 35.4 mW to 32.6 mW at typical, under the
limit of 33.0 mW. The engine reads each twiddle word once where a pass's address moves on instead of at
every butterfly, and the spectrum ingress drives the data pins of only the SRAM that a word goes to
(*Caladesi-SJS specification*, 'Power at 7.69 ns'). The ports, the function with the correction bypass, the
cycle schedule and the port budgets are release 2.0's, and the output is bit-exact against the same locked
model and bench. The footprint check holds the LEF to release 1.3's pin table, so the outline, every pin's
place and layer and the pin order are unchanged. Every mask is new, because the cells are placed and routed
anew.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0 (run r33)
     - release 2.1 (run r37)
   * - power at typical on the workload
     - 35.4 mW
     - 32.6 mW (SRAMs 11.4, clock tree 5.4, registers 9.1, logic 6.7)
   * - power at typical during the memory test
     - 37.4 mW
     - 37.9 mW (working folder, same layout)
   * - worst static IR drop
     - 0.051% (0.61 mV)
     - 0.076% (0.91 mV)
   * - worst port slack, setup at slow and hold at fast
     - +0.464 ns and +0.167 ns
     - +0.321 ns and +0.132 ns, by group below
   * - clock insertion and skew at the registers, slow
     - 1.684 ns and 0.259 ns
     - 1.806 ns and 0.253 ns
   * - Liberty arcs against release 2.0's views, largest move at slow and at fast
     -
     - clock to output +0.02 to +0.35 ns and -0.10 to +0.18 ns, input setup and hold up to 1.32 ns and
       0.53 ns, on the calibration data
   * - outline, pins, pin order, layers, port budgets, memory test time
     - as in 'Pins' and 'Port budgets'
     - unchanged

The ports' worst slacks, from the sign-off timing of run r37, counted as in 'Port budgets':

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - setup at slow, worst path
     - hold at fast, worst path
   * - ``cal_*``
     - ``func``
     - +0.321 ns, ``cal_valid`` to a copy of the holding register's clock gate
     - +0.151 ns, ``cal_valid`` to the holding register's address
   * - ``spec_*``
     - ``func``
     - +0.612 ns, ``spec_type[0]`` to the ingress's bin count
     - +0.146 ns, ``spec_last`` to the ingress's table state
   * - ``corr_*``
     - ``func``
     - +2.213 ns, ``corr_ready`` to the enable of the output buffer's head clock gate
     - +0.247 ns, output register to ``corr_data[24]``
   * - ``slot_sync``
     - ``func``
     - +2.411 ns
     - +0.324 ns
   * - ``mbist_*``
     - ``func``
     - +1.601 ns, fail register to ``mbist_fail[2]``
     - +0.183 ns, ``mbist_start`` to its input register
   * - ``scan_*``
     - ``shift``
     - +25.199 ns, ``scan_en`` to a scan enable in the butterfly
     - +0.132 ns, ``scan_in[0]`` to a scan input in the engine

Sign-off's 32.58 mW on the workload counts the SRAMs at 11.37 mW. By the kit's Liberty tables the SRAMs draw
12.87 mW, and the workload about 34.1 mW (run r37). Sign-off's power check evaluates each SRAM's clock-power
conditions from the high fractions of ``A_MEN``, ``A_WEN`` and ``A_REN`` as if the three were independent, so a
write counts about a tenth of its energy. The limit of 33.0 mW is held on sign-off's figure, and the chip's
power budget should take the higher one.

The chip's timing must read release 2.1's Liberty models, since the arcs moved with the new placement and
tree. The spare cells are as many and of the same kinds, in 27 groups, placed anew, so the spare list
(``views/sjs.spares.csv``) holds release 2.1's places, and no spare is used. The next metal-only change starts
from release 2.1's layout: its fingerprint, ``eco/release_2_1.fingerprint``, is written from the final DEF of
the release, and its patches apply to release 2.1's sources.

Derivative sjs_c
----------------

``sjs_c`` is release 2.1 in a shorter outline. Its synthesized netlist, function, ports, port budgets, clock,
modes, memory test and power limit are release 2.1's, and it is held to the same locked model and bench. It
keeps the width of ``sjs`` and has 249 rows of cells instead of 270 (*Caladesi-SJS specification*,
'Derivative sjs_c'). Every mask differs from release 2.1's, because the cells are placed and routed anew.

.. list-table::
   :header-rows: 1

   * - item
     - ``sjs``, release 2.1
     - ``sjs_c``
   * - die
     - 1,649.28 x 1,043.28 um, 1,720,661 um2
     - 1,649.28 x 963.90 um, 1,589,741 um2
   * - core
     - 1,629.12 x 1,020.60 um, 270 rows
     - 1,629.12 x 941.22 um, 249 rows
   * - north pins, y in the macro's frame
     - 1,042.56 to 1,043.28 um
     - 963.18 to 963.90 um
   * - south pins, y in the macro's frame
     - 0 to 0.72 um
     - 0 to 0.72 um
   * - pin x, layer, width and order on both edges
     - release 1.3's pin table
     - unchanged
   * - TopMetal1 supply straps
     - y 11.12 to 1,032.16 um
     - same x, layer and width, y 11.12 to 953.19 um
   * - IR-drop feed points
     - 420, ten on each strap
     - 378, nine on each strap
   * - spare groups and cells
     - 27 and 486
     - 26 and 468
   * - committed views
     - ``views/``
     - ``views/sjs_c/``

The die's origin stays at its south-west corner, so in the macro's own frame the south pins keep their y and
x, and the north edge with its pins lies 79.38 um lower. The chip keeps the north edge against the spine, so
the north pins stand where release 2.1's stand, and the south edge, with the scan, test and memory test pins,
lies 79.38 um nearer the north edge. The block's origin in the chip is therefore 79.38 um further north than
release 2.1's.

The LEF, ``views/sjs_c/sjs.lef``, has the same 121 signal pins on Metal4, VDD and VSS on TopMetal1, and
obstructions over the whole die on Metal1 to TopMetal1. The footprint check holds it to release 1.3's pin table
at the height of 963.90 um. The GDS is built with the other views by ``make views`` into
``build/sjs_c/views/`` and is not committed. Sign-off's DRC and LVS check it as for ``sjs``.

The Liberty models, ``views/sjs_c/sjs_slow.lib`` and ``views/sjs_c/sjs_fast.lib``, are written from the layout
of ``sjs_c``. Their arcs come from its own placement, clock tree and repairs, so the chip's timing must read
these models with this outline and never release 2.1's. Against release 2.1's models, the largest value of each
arc moves as follows (``sjs_c`` less ``sjs``, over the port group's arcs):

.. list-table::
   :header-rows: 1

   * - arcs
     - slow
     - fast
   * - clock to output, ``corr_*``, ``mbist_*`` and ``scan_*``
     - -0.34 to +0.32 ns
     - -0.15 to +0.08 ns
   * - clock to output, ``slot_sync``, ``spec_ready`` and ``cal_ready``
     - +0.46, +0.29 and -0.07 ns
     - +0.14, +0.07 and -0.06 ns
   * - setup and hold on ``cal_*``
     - -0.80 to +0.44 ns, -0.21 to +0.78 ns
     - -0.25 to +0.11 ns, -0.10 to +0.26 ns
   * - setup and hold on ``spec_*``
     - -0.27 to +0.19 ns, -0.12 to +0.09 ns
     - -0.09 to +0.11 ns, -0.07 to 0 ns
   * - clock insertion, ``clk_core``
     - 0.03 ns shorter
     - 0.03 ns shorter

The ports' worst slacks in the sign-off timing of run r42 are +0.427 ns of setup at slow (``cal_*``) and
+0.159 ns of hold at fast (``spec_*``), against release 2.1's +0.321 and +0.132 ns.

The power limit is 33.0 mW at typical on the same workload, and the static IR drop is limited to 3% on each net,
counted from the crossings of the chip's TopMetal2 straps. The analysis assumes those straps every 100 um, as
for ``sjs``. Each TopMetal1 strap is 942 um long and is fed at nine points. A chip grid with a wider pitch
needs the block's drop analysed again. In run r42, ``sjs_c`` draws 32.46 mW on the workload by sign-off's
count (release 2.1: 32.58 mW), about 33.96 mW with the SRAMs by the kit's tables (12.87 mW, as in release
2.1), and 37.76 mW during the memory test (37.9 mW). Its static drop is 0.060% (0.72 mV) against release
2.1's 0.076%.

The cell is named ``sjs`` in every view: the LEF's macro, the Liberty cell, the GDS's top cell and the
netlist's module. A chip therefore takes one outline or the other, never both, and reads all its views from
one set, ``views/`` for ``sjs`` or ``views/sjs_c/`` for ``sjs_c``.

The spare cells are as many per group and of the same kinds as in release 2.1, in 26 groups placed on the
layout of ``sjs_c``. The spare list is ``views/sjs_c/sjs.spares.csv``, and no spare is used. A metal-only
change of ``sjs_c`` starts from its own final DEF, whose fingerprint is written at its release, and names
spares of its own list.

Hand-off views
--------------

``make views`` builds the views of both configurations from their final routed databases into
``build/sjs/views/`` and ``build/sjs_c/views/``, each view in a session of its own, and checks every one
against the pin order. The LEF, the two Liberty models, the pin-order file and the spare list of each release
are also committed, in ``views/`` for ``sjs`` and ``views/sjs_c/`` for ``sjs_c`` with the same file names,
copied there by ``make release-views``, and each begins with a comment line that names ``make views`` as its
generator. ``make config-views`` and ``make config-release-views`` do the same for the configuration that
``CONFIG`` names. Every sign-off run rebuilds them and its ``rebuilt`` check holds the committed files equal to
the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``sjs.gds``
     - the block's layout, merged with the kit's cell and SRAM layouts
   * - LEF
     - ``sjs.lef``
     - outline, 121 signal pins, VDD and VSS on TopMetal1 only, obstructions over the whole die on Metal1 to
       TopMetal1, nothing on TopMetal2
   * - Liberty
     - ``sjs_slow.lib``, ``sjs_fast.lib``
     - ``func`` mode at slow (1.08 V, 125 C) and at fast (1.32 V, cells at -40 C and SRAMs at -55 C as the
       kit characterizes them), each written in a session of its own from the functional constraints without
       ``set_driving_cell``. Every port has its arcs against ``clk_core`` with the block's clock insertion
       delay in them, every input its capacitance, and the cell has the die's area and the leakage of all its
       instances at that corner, which ``make views`` adds to the written model
   * - netlist
     - ``sjs.v``
     - routed Verilog netlist without fill or decap cells and without supplies, for timing and simulation
   * - netlist with supplies
     - ``sjs_pg.v``
     - the same with fill cells and the VDD and VSS connections, for the chip's LVS
   * - SPEF
     - ``sjs_slow.spef``, ``sjs_fast.spef``
     - parasitics extracted with the kit's nominal rules, capacitance scaled by 1.12 at slow and 0.88 at
       fast, as sign-off times its corners
   * - SDC
     - ``sjs.sdc``
     - the block's constraints in ``func`` mode
   * - pin order
     - ``sjs.pins.order``
     - ``flow/pins.order`` with a comment line, which the LEF's pins follow
   * - spare cells
     - ``sjs.spares.csv``
     - every spare cell with its group, cell, lower left corner and orientation ('Spare cells')

For the chip's timing at slow and fast, the block is read as its Liberty model of that corner, with the LEF
for placement. The models and ``sjs.sdc`` are of the ``func`` mode, and ``scan_en`` has no arc in them. In
``shift`` the chip meets the scan ports' budgets of 'Port budgets' with its own constraints. For flat timing
of the chip, or to check the block's models, ``sjs.v`` is read with the SPEF of the corner and ``sjs.sdc``.
The port delays in ``sjs.sdc`` refer to a register clock pin inside the block, so the file goes with the
netlist and the SPEF and is not meant for use with the Liberty models. ``sjs_pg.v`` and the GDS are for the
chip's LVS and DRC.

The kit's Liberty views of the SRAMs give the ``max_capacitance`` of ``A_DOUT`` in farads, in libraries whose
capacitance unit is the picofarad. A timing session that reads them as they stand reports 448 false
capacitance violations, one on each ``A_DOUT`` bit. Sign-off's electrical check reads the limit as 64 fF,
and the block passes it.

Known weaknesses
----------------

- The sign-off command's extraction does not count the metal fill: its setup slack was the same to the
  picosecond on the layout with and without fill (run r11). The flow's own extraction counts it, with the
  sign-off corner factors, and at the finish stage it reads +0.274 ns of setup slack at slow on the layout of
  run r24, against sign-off's +0.398 ns without the fill. On release 2.0's final layout it reads +0.220 ns,
  against sign-off's +0.272 ns (run r33).
- The memory test does not detect data retention, neighbourhood pattern or read disturb faults, nor faults in
  the functional port's pins and the logic that drives them ('Memory test').
- A rise of ``test_mode`` during a memory test breaks the macros' rule on ``A_BIST_EN``; the chip's test
  controller must not do it ('Memory test').
- The block's densities are below the kit's global minimums, and one Metal2 window stays under 25% in the
  block's own window grid ('Fill').
- A spare serves only logic in its own band of rows ('Spare cells').
- The bench, the equivalence checks and the sign-off figures cover the block alone; the chip's own runs must
  cover its clock, fill and supply network around it.
