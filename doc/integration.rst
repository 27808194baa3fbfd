Caladesi-SJS integration notes
==============================

Caladesi-SJS is delivered as one hard macro, ``sjs``, placed beside the A-line processing spine of the imaging
ASIC. It has one clock, one reset, three streams on its north edge and its scan and test pins on the south
edge. The ports and their behaviour are defined in *Caladesi-SJS interface*, and the block's own budgets in
*Caladesi-SJS specification*.

The outline is frozen at a core of 1,629.12 x 1,020.60 um in a die of 1,649.28 x 1,043.28 um. At the locked
ceiling of 60,000 cells the same sizing rule would give a core of about 2,092 x 1,307 um.

Clock
-----

``clk_core`` is the only clock, on the north edge. The chip supplies it at 115 MHz in operation and at 25 MHz
for scan shift. The block has no other clock and no asynchronous domain.

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - ``test_mode``
     - ``scan_en``
     - uncertainty, setup and hold
   * - ``func``
     - 8.70 ns
     - 0
     - 0
     - 0.25 ns, 0.05 ns
   * - ``shift``
     - 40 ns
     - 1
     - free
     - 0.25 ns, 0.05 ns

The chip's clock jitter and the skew between its clock at the block's pin and at its own registers must fit in
these uncertainties and the port budgets below. The block is signed off at 8.70 ns (114.9 MHz), which gives a
line rate of 74.8 kHz with slots of 1,536 cycles. A clock of exactly 115.2 MHz, for 75.0 kHz, has a period of
8.681 ns, 19 ps shorter than the timed one, and is not covered by the block's sign-off.

The chip's tree must allow for the block's own insertion delay. The own clock report of the release run r12
(the same as run r10's) gives it from the ``clk_core`` pin, on the extracted parasitics of each corner, in
both modes alike. The skew is the spread of arrival over the block's 2,826 registers.

.. list-table::
   :header-rows: 1

   * - corner
     - registers, min / mean / max
     - SRAM ``A_CLK`` pins, min / mean / max
     - skew at the registers
   * - slow (1.08 V, 125 C)
     - 1.584 / 1.697 / 1.852 ns
     - 0.886 / 1.044 / 1.136 ns
     - 0.268 ns
   * - fast (1.32 V, -40 C)
     - 0.639 / 0.684 / 0.781 ns
     - 0.352 / 0.410 / 0.446 ns
     - 0.142 ns

The clock report times ``clk_core`` through the ``sg13g2_buf_4`` that the constraints assume as its driver.
The Liberty models are written without that driver, so their clock-tree arcs leave its delay to the chip's
own timing of the net that drives ``clk_core``.

Reset
-----

``rst_core_n`` is active low. It is asserted asynchronously and released inside the block through a two-stage
synchronizer on ``clk_core``, so the chip may release it at any time while the clock runs. It must stay low
for at least 2 rising edges of ``clk_core``. The first cycle in which ``spec_ready`` is high after the release
is cycle 0 of a slot, as the interface document states ('Reset').

With ``test_mode`` = 1 the synchronizer is bypassed and ``rst_core_n`` acts directly, so the tester controls
both edges and must release it with the recovery time of the block's flip-flops.

Pins
----

The north edge carries, from west to east, the calibration window, the spectrum and configuration stream,
``clk_core``, ``rst_core_n``, ``slot_sync`` and the corrected spectrum, in the order of the interface
document's port table ('Ports'). ``flow/pins.order`` lists every pin by edge, west to east, in that order,
and is the block's pin-order file for agreement with the owner of the spine. Each bus runs from its highest
bit down, so ``cal_data[15]`` is the westernmost bit of its bus. The south edge carries ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]``. Every signal pin is on Metal4, and positions are given by the block's LEF.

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
   * - scan
     - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - ``shift``
     - 0.0, 10.0 ns
     - 0.0, 10.0 ns

The calibration inputs have the longest budget because the digitizer's capture logic is across the die.
``test_mode`` is a constant in each mode, and ``rst_core_n`` is asynchronous.

The block meets these budgets with the slack below, from the sign-off timing of runs r10 and r12 (setup at slow, hold
at fast). Each figure is the worst over the endpoints whose worst path starts or ends at a port of the group.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - setup at slow, worst path
     - hold at fast, worst path
   * - ``cal_*``
     - ``func``
     - +0.562 ns, ``cal_valid`` to the capture's holding gate
     - +0.123 ns, ``cal_data[10]`` to the sample packer
   * - ``spec_*``
     - ``func``
     - +1.282 ns, ``spec_type[1]`` to the table word count
     - +0.091 ns, ``spec_data[19]`` to the ingress write data
   * - ``corr_*``
     - ``func``
     - +3.099 ns, ``corr_ready`` to the output buffer
     - +0.135 ns, output register to ``corr_data[12]``
   * - ``slot_sync``
     - ``func``
     - +3.127 ns
     - +0.368 ns
   * - ``scan_*``
     - ``shift``
     - +23.852 ns, ``scan_en`` to a scan enable
     - +0.130 ns, ``scan_in[5]`` to the first flip-flop of its chain

The ``scan_in`` pins drive a wire to the first flip-flop of their chain and load the chip with up to 104 fF
at slow (about 4 fF on the stream inputs), as the Liberty models state.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, which run north to south across the block. The
chip feeds them from its own TopMetal2 straps where these cross them. The block's static IR drop is limited to
3% on each net (36 mV at 1.20 V), counted from those crossings. The chip's drop down to the crossings comes on
top and is the chip's to budget.

The IR-drop analysis of the block assumes chip TopMetal2 straps every 100 um. Each TopMetal1 strap is fed at
ten points, 100 um apart and centred on the strap, which is the fewest crossings that this pitch gives over the
strap's 1,021 um at any alignment. A chip grid with a wider pitch needs the block's drop analysed again. On the
sustained workload at typical the block draws 29.6 mW, and its worst static drop is 0.045% (0.53 mV) (sign-off
run r10). The activity comes from the testbench's workload run without cell delays, so glitch power is left
out.

.. list-table::
   :header-rows: 1

   * - part
     - power at typical
   * - SRAMs
     - 12.2 mW
   * - registers
     - 7.5 mW
   * - combinational logic
     - 6.1 mW
   * - clock tree
     - 3.8 mW
   * - leakage, included above
     - 6 uW

By kind, 22.9 mW is internal and 6.8 mW is switching power.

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
the GDS, and it is signed off with that fill (DRC with the kit's extra rules, LVS and timing in run r10). The
chip's metal fill must not enter the block, and the LEF's obstructions keep it out. The chip's fill must
cover the block on Activ and GatPoly, which the block does not fill and the LEF does not obstruct, and
TopMetal2 is the chip's. The block's own densities over its die are below the kit's global minimums on every
layer, so the chip's global figures must count them:

.. list-table::
   :header-rows: 1

   * - layer
     - block density (run r11)
     - kit's global minimum
   * - Activ
     - 26.3%
     - 35%
   * - GatPoly
     - 14.2%
     - 15%
   * - Metal1, Metal2, Metal3
     - 31.8%, 27.1%, 32.0%
     - 35%
   * - Metal4, Metal5
     - 33.7%, 34.2%
     - 35%
   * - TopMetal1
     - 43.5%
     - 25%

In the deck's 800 x 800 um windows, placed from the block's corner, the block with its fill breaks the
window minimum of 25% in two Activ windows and two Metal2 windows and in no other. The chip's own density run
decides the windows as they fall on the die.

Reset, test and SRAMs
---------------------

All 2,826 flip-flops are on eight scan chains, two of 354 and six of 353, from ``scan_in[7:0]`` to
``scan_out[7:0]``, shifted at 25 MHz with ``test_mode`` = 1 and ``scan_en`` = 1. ``scan_en`` also forces every
clock gate open. In test mode ``rst_core_n`` reaches the flip-flops directly ('Reset').

The seven SRAMs are not on the chains. Their BIST ports are tied off inside the block, so they cannot be
tested through the block's pins, and a memory test of the chip must reach them through the functional
streams or not at all. This is a limitation of the block as delivered.

Hand-off views
--------------

``make views`` builds the views from the final routed database into ``build/sjs/views/``, each in a session
of its own, and checks every one against the pin order. The LEF, the two Liberty models and the pin-order
file of the release are also committed in ``views/``, copied there by ``make release-views``, and each begins
with a comment line that names ``make views`` as its generator. Every sign-off run rebuilds them and its
``rebuilt`` check holds the committed files equal to the rebuilt ones.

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
     - outline, 112 signal pins, VDD and VSS on TopMetal1 only, obstructions over the whole die on Metal1 to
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

For the chip's timing at slow and fast, the block is read as its Liberty model of that corner, with the LEF
for placement. For flat timing of the chip, or to check the block's models, ``sjs.v`` is read with the SPEF of
the corner and ``sjs.sdc``. The port delays in ``sjs.sdc`` refer to a register clock pin inside the block,
so the file goes with the netlist and the SPEF and is not meant for use with the Liberty models. ``sjs_pg.v``
and the GDS are for the chip's LVS and DRC.

The kit's Liberty views of the SRAMs give the ``max_capacitance`` of ``A_DOUT`` in farads, in libraries whose
capacitance unit is the picofarad. A timing session that reads them as they stand reports 448 false
capacitance violations, one on each ``A_DOUT`` bit. Sign-off's electrical check reads the limit as 64 fF,
and the block passes it.

Known weaknesses
----------------

- The sign-off command's extraction does not count the metal fill: its setup slack was the same to the
  picosecond on the layout with and without fill. The flow's own extraction counts it, and at the finish
  stage it read 18 ps less setup slack with the fill than without. Run r10's setup slack of +0.098 ns at slow
  covers that.
- The SRAMs' BIST ports are tied off and the SRAMs are on no scan chain ('Reset, test and SRAMs').
- The block's densities are below the kit's global minimums, and two Activ and two Metal2 windows stay under
  25% in the block's own window grid ('Fill').
- The block is timed at 8.70 ns, which gives 74.8 kHz rather than 75.0 kHz ('Clock').
- The ``scan_in`` pins load the chip's scan drivers with up to 104 fF at slow.
- The bench, the equivalence checks and the sign-off figures cover the block alone; the chip's own runs must
  cover its clock, fill and supply network around it.
