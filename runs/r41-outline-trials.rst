r41: outline trials of sjs_c at 249 rows
========================================

The derivative ``sjs_c`` was laid out at the locked 249 rows (die 1,649.28 x 963.90 um) with release 2.1's
netlist, settings and eight threads, each trial from the shared synthesis through placement and global route
in a build folder of its own. Crossings are the nets with pins on both sides of an SRAM row in the placed DEF,
counted by ``make band-report`` as for release 2.1 in run r40 (191 across the work row, 271 across the table
row). The router's
capacity across the work row's south edge is 208 tracks, and about 150 of them lie in the channel (run r40).

.. list-table::
   :header-rows: 1

   * - trial
     - SRAM rows (sweep, table, work, window)
     - south band east of the window store
     - result
   * - A
     - 133, 110, 34, 0
     - open to logic
     - 32,982 um2 of cells east of the window store, 163 of the butterfly's flip-flops among them; 392
       nets across the work row; global route failed, 524 nets on 208 tracks
   * - B
     - 133, 110, 34, 0
     - density bound 0.2
     - 330 um2 east of the window store; the engine band rose to 0.76 and pushed cells over the table row:
       486 nets across it (154 across the work row); global route failed, 461 nets on 208 tracks
   * - B'
     - 133, 110, 34, 0
     - density bound 0.3
     - stopped in the spare step: no clear place for a spare group in the band east of the window store
   * - C
     - 146, 123, 47, 0
     - free of logic, as in sjs
     - 192 nets across the work row, 251 across the table row; global route without overflow, +0.015 ns
       on the global routes and +0.288 ns after the route stage's repairs; final layout +0.241 ns setup at
       slow and +0.130 ns hold at fast in the flow's extraction with the fill

Trial A is the plan as first drawn: release 2.1's north and engine bands and a south band of 34 rows, which
leaves 5 rows over the window store. The window-side cells (the registers at the window store's read pins,
the operand buffer's words, its collar and the capture unit, about 30,000 um2 in release 2.1) spread along
the store's 784 um edge. The global placer counts wire length straight through the work row, so it filled
the open space east of the window store with engine cells that belong above the row.

Trial B bounded that space. The placer then kept it almost empty, since it lies beyond the east end of the
window store, and the window-side cells that the 5 rows could not hold went north into the engine band. The
engine band gave way over the table row instead.

Trial C keeps release 2.1's south strip of 18 rows over the window store, puts the store on the core's edge
(the 8 rows of release 2.1's gap under it) and takes the other 13 rows from the north band, whose density
release 2.1 left at 0.479 (run r40). The space east of the window store holds only the south inputs'
buffers, as in sjs. The bands' densities at placement are then 0.619 (south strip), 0.764 (engine) and
0.601 (north), against release 2.1's 0.546, 0.772 and 0.479, and both rows carry release 2.1's crossings.
Trial C is the committed floorplan of commit bf551cc; its final DEF and the working folder's are
byte-identical.

.. code-block:: text

   trial C, route stage: the global routes (build/sjs_c/route/slack_global.rpt)
   setup slow worst 0.015
   hold fast worst 0.044
   trial C, route stage after its repairs (build/sjs_c/route/setup_global_repaired.rpt)
   Startpoint: u_engine.u_butterfly.product_qi2[1]$_DFF_PN0_
   Endpoint: u_engine.u_butterfly.term_q3[32]$_DFF_PN0_
                                      0.288   slack (MET)
   trial C, final stage with the fill (build/sjs_c/final/slack.rpt)
   setup slow worst 0.241
   hold slow worst 0.364
   hold fast worst 0.130
   hold cells 168
   placed cells 29362, cell area 463412 um2, fill cells 83543

Release 2.1's layout, rebuilt in the same working folder with the same flow, reads -0.044 ns on the global
routes and +0.155 ns after the route stage's repairs, and +0.226 ns at the final stage with the fill, so
trial C reads at least as well at each of these points.

Channel of trial C
------------------

The router's usage and capacity at the channel and the side margins were read on trial C as run r40 read them
on release 2.1. The global route was run again on the repair stage's database (``build/sjs_c/repair/sjs.odb``)
with the route stage's layers, adjustments, corners and constraints and the settings of ``flow/sjs_c``, at four
threads. Its congestion report is byte-identical to the one that the route stage wrote after its first global
route (the checksum in the stage's log): 3,538 tracks over the adjusted capacity on 2,513 gcell edges, all
with free tracks, against release 2.1's 5,953 on 3,524. The report left in ``build/sjs_c/route`` is that of
the stage's last incremental route, after the repairs, so it differs. A second route with no net routed gives
the capacity before the router's closer tracks, 141 tracks in the channel across the work row, as for release
2.1. These steps ran in a working folder outside the repository, with run r40's short Python script over the
routes' segments and the router's gcell grid, and are not a flow target.

Each crossing is read at every gcell boundary inside the SRAM row (the work stores from y = 189.00 to
253.36 um, the tables and sweep buffers from 476.28 to 754.56 um, the window store from 11.34 to 75.70 um) in
run r40's gcell columns: 110 to 118 for the channel (x 792.0 to 856.8 um), 0 and 1 for the west margin and
227 and 228 for the east margin.

.. list-table::
   :header-rows: 1

   * - crossing
     - nets (Metal2 + Metal4)
     - capacity at the adjustment
     - free, tightest boundary
     - release 2.1, nets
     - release 2.1, capacity
     - release 2.1, free
   * - channel across the work row
     - 150 to 156 (51 + 99 at the south end, 49 + 107 at the north end)
     - 145 to 153 (37 + 116 at the south end, 31 + 114 at the north end)
     - -11
     - 158 to 159
     - 147 to 149
     - -12
   * - west margin across the work row
     - 43
     - 25
     - -18
     - 41
     - 23
     - -18
   * - east margin across the work row
     - 5
     - 24
     - +19
     - 7
     - 24
     - +17
   * - channel across the table and sweep row
     - 164 to 167 (50 + 114 at the south end)
     - 155 to 170 (41 + 114 at the south end)
     - -12
     - 177 to 183
     - 155 to 170
     - -28
   * - west margin across the table and sweep row
     - 31 to 40
     - 25 to 37
     - -15
     - 29 to 41
     - 25 to 37
     - -16
   * - east margin across the table and sweep row
     - 15 to 16
     - 24 to 38
     - +8
     - 34 to 41
     - 24 to 38
     - -17
   * - channel beside the window store
     - 5
     - 152
     - +147
     - 4 to 5
     - 152
     - +147

No crossing of trial C is further over its capacity than release 2.1's, which routes. The channel across the
work row carries a few nets fewer than release 2.1 and is 11 tracks over at its tightest boundary, the row's
north end, where Metal2 has 31 tracks at the adjustment against 37 further south. Across the table and sweep
row the channel carries 13 to 16 fewer nets than release 2.1, and the east margin there carries less than half
of release 2.1's nets and keeps 8 tracks free. The west margin keeps release 2.1's overload of 18 tracks across
the work row, and the router reports the gcells there (x 0 to 28.8 um, y 187.2 to 216.0 um) as the die's
tightest area, at 134% of what detailed routing can fill. Release 2.1's tightest area was the east margin at
the table row, at 137%.

As in run r40, the nets at an edge are counted from the routes' segments, one a segment. The router's own
demand is higher (Metal2 28,257 against 27,971, Metal4 53,165 against 49,373), so the capacities in the table
may read a few tracks low. The free tracks are the router's own count. The route stage's incremental routes
after its repairs, which ended with 3,625 and then 3,576 tracks over the adjusted capacity on 2,518 and 2,477
edges, were not read edge by edge.

Release 2.1's fingerprint
-------------------------

Also in this run, sjs was rebuilt with the window store of its own plan one row lower (row 7) in a build
folder of its own, and ``make check-release-layout`` refused its final DEF against release 2.1's fingerprint.

.. code-block:: text

   fingerprint of build/trial-changed/final/sjs.def against eco/release_2_1.fingerprint: 153 differences
   make: *** [Makefile:318: check-release-layout] Error 1

Not run
-------

Not run here: sign-off; the trials' detailed routes other than C's. Trials A and B were placed again for their
crossings by ``make band-report``, with the same worst slack at placement (-0.15 and -0.25 ns).
