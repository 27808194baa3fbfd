r40: release 2.1 by band, for the outline of sjs_c
==================================================

The derivative ``sjs_c`` keeps release 2.1's netlist and core width (1,629.12 um) in a shorter outline. Its
band heights are planned from what each band of release 2.1 holds, so the placed layout of release 2.1 was
measured band by band before any trial. The layout is run r39's build of release 2.1, whose final DEF is
byte-identical to the release. Nothing was placed or routed anew except one global route, described below.

``flow/band_report.py`` reads a DEF and the kit's LEFs. It finds the rows of SRAMs (each macro with its 20 um
halo, macros that overlap in y forming one row) and reports each band: the strips between the SRAM rows, as
wide as both rows that bound them, and the rectangle beside an SRAM row that does not span the core. Row
area counts the sites of the rows in a band, cell area the placed standard cells by their centres. Flip-flops
are the scan flip-flops. It was run on the DEFs of the placement, repair and final stages.

Bands
-----

.. code-block:: text

   band  kind    y0       y1       x0       x1       rows  row area  cell area  density  flip-flops  cells
   0     strip      11.34    21.58    10.08   814.56     0         0          0     none           0  0
   1     strip     125.94   199.24    10.08   814.56    18     54737      29910    0.546         352  1182
   2     strip     303.60   486.52    10.08  1639.20    47    289429     223383    0.772        1787  13680
   3     strip     804.80  1031.94    10.08  1639.20    60    369484     176931    0.479        1150  12154
   4     beside     11.34   199.24   814.56  1639.20    49    151502        278    0.002           0  34

.. list-table::
   :header-rows: 1

   * - band
     - rows
     - row area (um2)
     - cell area, placed (um2)
     - density, placed
     - density, final
     - flip-flops
   * - north (sweep buffers' halo to the core's top)
     - 60
     - 369,484
     - 176,931
     - 0.479
     - 0.509
     - 1,150
   * - engine (work row to table row)
     - 47
     - 289,429
     - 223,383
     - 0.772
     - 0.836
     - 1,787
   * - south strip (window store to work store 0)
     - 18
     - 54,737
     - 29,910
     - 0.546
     - 0.628
     - 352
   * - south-east rectangle (east of the window store, core bottom to the work row)
     - 49
     - 151,502
     - 278
     - 0.002
     - 0.002
     - 0

No row stands under the window store. The final densities include the clock tree, hold cells and the
repairs of the later stages, without the fill.

Most combinational cells carry synthesis's flat names (``_12345_``, 18,197 of 27,057 components at
placement), so the script gives a cell its unit from its name where the name has one (4,688 cells), puts
cells on a port's net in ``top`` (120), gives the rest the unit of most of the named nets at their pins
(4,677), then of most of their neighbours over nets of up to 20 pins (17,412), and leaves 153 in ``top``.
The flip-flops' units come from their names alone. The collars count under their macros' instances
(``u_window`` is the window store's collar), and the peak and fit is part of ``u_engine``.

.. list-table:: Flip-flops and cell area (um2) by unit at placement
   :header-rows: 1

   * - unit
     - north
     - engine
     - south strip
     - south-east
   * - ``u_corrector``
     - 795, 136,978
     - 0, 15
     -
     -
   * - ``u_engine``
     - 56, 4,981
     - 1,536, 188,260
     - 187, 15,038
     - 0, 7
   * - ``u_ingress``
     - 108, 12,505
     - 0, 1,143
     -
     -
   * - ``u_capture``
     - 19, 1,771
     - 1, 118
     - 112, 7,900
     - 0, 22
   * - ``u_sequencer``
     - 50, 4,097
     - 0, 7
     -
     -
   * - ``u_mbist``
     -
     - 32, 3,554
     - 0, 15
     -
   * - collars
     - 100, 12,313 (sweep buffers)
     - 188, 24,621 (tables, work stores)
     - 47, 6,118 (window store)
     - 0, 14
   * - spares
     - 20, 2,805
     - 28, 3,968
     - 6, 840
     - 0, 24
   * - reset synchronizers
     - 2, 271
     - 2, 276
     -
     -
   * - ``top`` (port and unplaced-unit buffers)
     - 0, 998
     - 0, 1,227
     -
     - 0, 210

The 187 engine flip-flops of the south strip are the window operand buffer (``u_engine.g_window_slot``,
333 more in the engine band). The peak and fit stands in the engine band (181 of its 216 flip-flops, at a
mean x of 1,425 um) and 35 in the north band, not in the south strip where the specification's 'Floorplan'
and 'Spare cells' sections put it.

Nets across the SRAM rows
-------------------------

By the script's own count (nets with pins on both sides of a row, an SRAM at its centre, which lies on the
side its pins face), at placement:

.. code-block:: text

   nets across the SRAM row at y 199.24 to 303.60: 191 (u_engine 111, u_window 34, u_capture 22, u_mbist 11, spares 3, top 3, ...)
   nets across the SRAM row at y 486.52 to 804.80: 271 (u_ingress 107, u_engine 91, u_capture 24, u_mbist 11, u_corrector 11, u_reference 9, ...)
   nets across the SRAM row at y 21.58 to 125.94: 0

The south pins reach, past their buffers: ``mbist_*`` the memory test controller, ``scan_in`` and
``scan_out`` the chain ends in ``u_engine``, ``u_capture``, ``u_window`` and ``u_work1``, and
``test_mode`` the collars and reset synchronizers.

Router usage and capacity
-------------------------

The global routes are not kept in the routed database in a form that gives capacity, so the global route was
run again on the repair stage's database with the route stage's layers, adjustments (Metal2 0.65, Metal3
0.50, Metal4 0.15, Metal5 0.15), corners and constraints. It reproduced run r39's first global route exactly
(the same congestion report, 5,953 tracks over the adjusted capacity on 3,524 gcell edges, all with free
tracks). After it, the router's gcell grid in the database gives each gcell's capacity and usage by layer,
where usage includes the tracks that the adjustments and blockages take, so capacity less usage is the
router's own free count on each edge. The routes' segments (``write_global_route_segments``) give the
nets across each gcell edge, and the capacity at the adjustment is taken as free plus nets. The router
raised Metal4 from 15 to 17 or 18 tracks a 7.2 um gcell in this route, because it allows closer tracks on the
upper layers when the die is full; a second route with no net routed (``-skip_large_fanout_nets 0``) gives
the capacity before that, 141 tracks in the channel. These steps ran in a working folder outside the
repository, with a short Python script over the two files, and are not a flow target.

The channel spans gcell columns 110 to 118 (x 792.0 to 856.8 um), the side margins columns 0 and 1 (west,
the die's margin of 10.08 um and part of a column over the macros) and 227 and 228 (east). Each crossing is
read at every gcell boundary inside the SRAM row; the table gives the range, and both ends of the channel
read within three tracks of its tightest boundary.

.. list-table::
   :header-rows: 1

   * - crossing
     - nets (Metal2 + Metal4)
     - capacity at the adjustment
     - free, tightest boundary
   * - channel across the work row
     - 158 to 159 (62 + 96)
     - 147 to 149 (39 + 110)
     - -12
   * - west margin across the work row
     - 41
     - 23
     - -18
   * - east margin across the work row
     - 7
     - 24
     - +17
   * - channel across the table and sweep row
     - 177 to 183 (55 + 128)
     - 155 to 170 (39 + 116 at the south end)
     - -28
   * - west margin across the table and sweep row
     - 29 to 41
     - 25 to 37
     - -16
   * - east margin across the table and sweep row
     - 34 to 41
     - 24 to 38
     - -17
   * - channel beside the window store
     - 4 to 5
     - 152
     - +147

Release 2.1 routes with these loads: every edge over the adjusted capacity still has free tracks, and the
detailed route ends with no marker. The channel runs 8% over its adjusted capacity at the work row and 18%
at the table row, and the west margin at the work row 78% over, so these loads are the ceiling that a plan
for ``sjs_c`` can point to, not a margin. Metal2 carries the overload in the channel (62 nets on 39 tracks
at the work row), where Metal4 still has 13 free.

West column under work store 0
------------------------------

The stack is the window store, its halo, the registers at its ``A_DOUT`` pins (the loads of those nets
through buffers, all ``u_engine.g_window_slot`` flip-flops), the buffers between, the collar's registers
(``u_window.u_collar``), the hold cells ahead of its inputs, and work store 0's halo. Cell area is counted
over a row of 784.48 um (the macro's width) and 3.78 um:

.. code-block:: text

   placement
     capture registers at A_DOUT               144 cells     9145 um2   2419.2 um of row   3.08 rows; by band 1 89, 2 55
     buffers between A_DOUT and them            83 cells      639 um2    169.0 um of row   0.22 rows; by band 1 83
     collar registers                           47 cells     2985 um2    789.6 um of row   1.01 rows; by band 1 47
     hold cells on the window store's nets       4 cells       60 um2     15.8 um of row   0.02 rows; by band 1 4
     cells of the stack                                     12828 um2   3393.6 um of row   4.33 rows
   final
     capture registers at A_DOUT               192 cells    12193 um2   3225.6 um of row   4.11 rows; by band 1 118, 2 74
     buffers between A_DOUT and them            98 cells      787 um2    208.3 um of row   0.27 rows; by band 1 93, 2 5
     collar registers                           47 cells     2985 um2    789.6 um of row   1.01 rows; by band 1 47
     hold cells on the window store's nets      35 cells      553 um2    146.4 um of row   0.19 rows; by band 1 35
     cells of the stack                                     16518 um2   4369.9 um of row   5.57 rows
     window store 64.36 um (17.03 rows), halo 20.00 um (5.29 rows) above it and under work store 0

The window store's read data reach 144 registers at placement and 192 after the repairs, not 64, because
each bit loads several words of the engine's operand buffer. Release 2.1 keeps 55 of the 144 in the engine
band, across the work row. The window store stands 30.24 um (8 rows) above the core's edge.

With the window store on the core's south edge, its halo ends 84.36 um up, so the first free row is the
23rd, and work store 0's halo ends the cell rows 5.29 rows below the store. With N rows under work store 0
(its halo included), the west column keeps N - 29 whole rows for the stack above the window store's halo,
so review SD-1's 34 rows leave 5 rows (14,827 um2 at 784.48 um). At the specified 30.24 um gap the window store's halo would reach
into work store 0's at 34 rows, so ``sjs_c`` needs the window store on the core's edge.

.. list-table:: Rows for the stack in the west column
   :header-rows: 1

   * - stack area
     - rows at a density of 1.0
     - at 0.772 (engine band, placed)
     - rows under work store 0
   * - 12,828 um2, placed
     - 4.33, so 5
     - 5.6, so 6
     - 34 to 35
   * - 16,518 um2, final
     - 5.57, so 6
     - 7.2, so 8
     - 35 to 37

At 34 rows the placed stack fills the west column's 5 rows to 0.87 and the final stack to 1.11, so SD-1's
figure holds only if part of the stack stands elsewhere: at least 1,700 um2 of the final stack, or 5,100 um2
(about a third) for the engine band's density of 0.772. That part can stand east of x = 814.56 um beside
the window store's east pins or, as in release 2.1, in the engine band (55 of the 144 registers at
placement, 74 of 192 in the final layout). With the whole stack in the west column the south needs 35 to 37
rows under work store 0, 250 to 252 rows in all.

Plan for sjs_c at 249 rows
--------------------------

The core of ``sjs_c`` is 1,629.12 x 941.22 um, 249 rows, in a die of 1,649.28 x 963.90 um. Release 2.1's
north band (60 rows) and engine band (47 rows) keep their heights, and the rows from work store 0 to the
north band keep release 2.1's 108 rows beside the engine band. The 21 rows come out of the south: 34 rows
lie under work store 0 in place of 55.

.. list-table::
   :header-rows: 1

   * - band
     - y in the die (um)
     - rows
     - row area (um2)
     - density with release 2.1's placed cells
   * - north
     - 725.42 to 952.56
     - 60
     - 369,484
     - 0.479
   * - sweep buffers and tables
     - 407.14 to 725.42 with halos
     -
     -
     -
   * - engine
     - 224.22 to 407.14
     - 47
     - 289,429
     - 0.772
   * - work row
     - 119.86 to 224.22 with halos
     -
     -
     -
   * - south, the whole width, the window store at its west end on the core's edge
     - 11.34 to 119.86
     - 28 (23 beside the window store and its halo, 5 above them)
     - about 102,500 (30,800 in the 5 full rows, 71,700 east of the window store)
     - 0.30 (30,188 um2 of cells); 0.34 at final

The south band holds release 2.1's south strip and south-east cells at 0.30, well under the other bands,
so the rows east of the window store should hold logic. The window store's stack takes the west column,
and the rest of release 2.1's south strip (about 20,600 um2 at placement, mostly the calibration capture
and the operand buffer words beyond the stack) fits in the 71,700 um2 of rows east of it. The units whose wires are shortest there are the calibration capture
(``u_capture``, 24 nets across the table row and 22 across the work row, whose way north is the channel at
the rectangle's west end or a side margin), the window store's collar with its nets to the memory test controller,
which stands in the engine band beside the channel (34 nets across the work row), and the chain ends and
buffers of the south pins, which stand over this rectangle between x = 860 and 1,600 um. Logic there
can move work-row crossings from the west margin (41 nets on 23 tracks) to the channel, which already
carries 158 nets on 147 tracks there, so the plan must count the work row's crossings again for the new
band.

The north band shows room by density: 0.479 placed, against 0.772 in the engine band, and its cells would
fill about 37 of its 60 rows at the engine band's density. Each row taken saves 6,234 um2 of die. Its
height also carries the north pins' buffers, the sweep buffers' capture registers and collars, and the
table row's crossings, which are already 18% over the channel's adjusted capacity, so rows from it are
room to try at placement and global route, not a result. The engine band, at 0.772 placed and 0.836 final
against a placement density of 0.85, shows no room.

Run r41 placed this plan (its trial A) and the same rows with the space east of the window store bounded
(trial B). Both failed global route, and the outline of 249 rows was kept by taking the 13 rows from the
north band instead, with release 2.1's 18 rows over the window store.

Not measured
------------

- No placement or route at 249 rows was run, so the densities and loads of the plan are release 2.1's cells
  in the new rows, not a placement's.
- The capacity and usage come from the first global route before the route stage's repairs. The route stage's
  incremental routes after them were not read edge by edge; they ended with 6,163 tracks over the adjusted
  capacity on 3,436 edges, against 5,953 on 3,524.
- The nets at an edge are counted from the routes' segments, one a segment; the router's own demand by layer
  is 1 to 8% higher (Metal2 29,222 against 28,896, Metal4 55,228 against 51,118), probably from wider clock
  wires, so the capacities in the table may read a few tracks low.
- The units of cells without a unit in their names are inferred from their nets, not read from a
  hierarchical netlist.
- The window store's pin positions along its edge were not read, so the share of the stack that can stand east
  of the window store is not known.
