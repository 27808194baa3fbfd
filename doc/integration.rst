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
and is the block's pin-order file for agreement with the owner of the spine. Each bus runs from its highest bit down, so ``cal_data[15]`` is the
westernmost bit of its bus. The south edge carries ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]``. Pin layers and positions are given by the block's LEF.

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

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, which run north to south across the block. The
chip feeds them from its own TopMetal2 straps where these cross them. The block's static IR drop is limited to
3% on each net (36 mV at 1.20 V), counted from those crossings. The chip's drop down to the crossings comes on
top and is the chip's to budget.

The IR-drop analysis of the block assumes chip TopMetal2 straps every 100 um. Each TopMetal1 strap is fed at
ten points, 100 um apart and centred on the strap, which is the fewest crossings that this pitch gives over the
strap's 1,021 um at any alignment. A chip grid with a wider pitch needs the block's drop analysed again. On the
sustained workload at typical the block draws 28.9 mW, 12.2 mW of it in the SRAMs, and its worst static drop is
0.055% (0.66 mV) (sign-off run r06).

Routing layers
--------------

The block's signals use Metal1 to Metal5, and TopMetal1 carries only its supply straps. TopMetal2 is free for
the chip over the whole block, and the block draws no TopMetal2 shape. The kit's spacing rule for wide
TopMetal2 lines (TM2.bR, 5 um between lines that run side by side for more than 50 um where one of them is
wider than 5 um)
therefore applies to the chip's straps and wires over the block as anywhere else.

Test
----

All 2,793 flip-flops are on eight scan chains, seven of 349 and one of 350, from ``scan_in[7:0]`` to
``scan_out[7:0]``, shifted at 25 MHz with ``test_mode`` = 1 and ``scan_en`` = 1. ``scan_en`` also forces every
clock gate open. The SRAMs are not on the chains, and their BIST ports are tied off inside the block, so they
cannot be tested through the block's pins.

Hand-off views
--------------

``make views`` builds the views from the final routed database into ``build/sjs/views/``, each in a session
of its own, and checks every one against the pin order.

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
       kit characterizes them), each written from the functional constraints without ``set_driving_cell``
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
     - a copy of ``flow/pins.order``

The port delays in ``sjs.sdc`` refer to a register clock pin inside the block. The file therefore goes with
the netlist and the SPEF, and is not meant for use with the Liberty model.

The kit's Liberty views of the SRAMs give the ``max_capacitance`` of ``A_DOUT`` in farads, in libraries whose
capacitance unit is the picofarad. A timing session that reads them as they stand reports 448 false
capacitance violations, one on each ``A_DOUT`` bit. Sign-off's electrical check reads the limit as 64 fF,
and the block passes it.
