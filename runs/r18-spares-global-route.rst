r18: spare cells and collars by their pins, global route overflowed
===================================================================

The first layout with the spare cells also placed the memory test collars' registers by their pins, as the
specification says ('Collars'). Release 1.1 had not: the placement stage matched the registers' names without
the escaped brackets that the database keeps, so all of a collar's registers went to the third row from its
``A_BIST_EN`` pin eastward, in the order of the database (review R5-3). A compare register of sweep buffer 0
stood about 870 um from its ``A_DOUT`` pins, and the window store's row reached x = 1,020 um, south of the
east work store, where no spare group may stand. Placement of the new layout read +0.43 ns of setup slack at
slow with ideal clocks (release 1.1's placement: +0.07 ns on the same collar path), and 27 spare groups went
in. Global routing then stopped:

.. code-block:: text

   [INFO GRT-9011] Tightest area (849.6, 532.8) (878.4, 561.6) um: 152% of what detailed routing can fill
   [WARNING GRT-1285] 384 nets must cross the edge of the area from (0.0, 0.0) to (1649.3, 511.2) um, but at
   these settings the router counts 208 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The tightest area is the channel between the SRAM columns beside the table row, the only way north for a
signal below the table stores.

Cause
-----

Against release 1.1's placement, the north band held about 150 more of synthesis's unnamed cells and the
engine band about 240 fewer, and 16 of the 64 registers that capture the twiddle store's read data stood in
the north band (release 1.1: 5). The nets that crossed the
table row and not in release 1.1 were mostly the twiddle store's capture path (``u_engine.twiddle_pin``: its
multiplexers above the row, its registers below) and address registers. The collars' registers, fixed through
global placement, now took the first rows along the whole pin edge of each table store, where the function's
capture registers stand, and the global placer, which sees an SRAM row as full but not as a wall, pushed those
registers and their logic over the table row into the north band.

Each idea was judged at global route, from synthesis, on its own build folder; the spares made no difference
of their own (run A against the first run).

.. list-table::
   :header-rows: 1

   * - run
     - collar rows from the halo
     - density
     - band repair
     - spares
     - nets across the table row (router)
     - setup slack at slow, global route
   * - release 1.1's packing
     - one row from ``A_BIST_EN``
     - 0.82
     - no
     - no
     - under 208, routed
     -
   * - first run
     - 1 to 3
     - 0.82
     - no
     - yes
     - 384
     -
   * - A
     - 1 to 3
     - 0.82
     - no
     - no
     - 380
     -
   * - D
     - 3 to 5
     - 0.82
     - no
     - yes
     - 418
     -
   * - H
     - 1 to 3
     - 0.82
     - yes
     - yes
     - 358
     -
   * - I
     - 3 to 5
     - 0.82
     - yes
     - yes
     - 406
     -
   * - F
     - 1 to 3
     - 0.88
     - no
     - yes
     - 356
     -
   * - E
     - 3 to 5
     - 0.88
     - no
     - yes
     - routed
     - -0.955 (a twiddle multiplexer above the row)
   * - N
     - 3 to 5
     - 0.85
     - no
     - yes
     - routed
     - -0.373
   * - J
     - 3 to 5
     - 0.88
     - yes
     - yes
     - routed
     - -0.555
   * - L
     - 3 to 5
     - 0.85
     - yes
     - yes
     - routed
     - +0.247

The band repair is a step after global placement: each movable cell whose connected pins lie mostly (over
half, on nets of up to 20 pins) in another band, across an SRAM row that spans the core, goes to the mean
place of those pins in that band, in two passes. Run L moved 106 and 27 cells. By the own count of nets with
pins on both sides of the table row, run L has 284 against release 1.1's 314.

Run L then stopped at the global route's setup floor of -0.25 ns on the reset through the synchronizers'
bypass, -0.579 ns against 4.35 ns. The flow's constraints bounded that path by half of the functional period,
although only the shift mode, with its 40 ns period, uses the bypass, where sign-off bounds it by 20 ns. The
flow now gives it that bound.

Fix
---

Collar registers by their pins in the third to fifth rows from the halo, the band repair, a placement density
of 0.85 and the flow's bound of 20 ns through the bypass (commit b7a1a1c), which run r19 carried to the
final layout. Synthesis reads the flow's constraints, so the new bound changed its netlist: 21,720 cells
against 21,647.
