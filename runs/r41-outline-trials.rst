r41: outline trials of sjs_c at 249 rows
========================================

The derivative ``sjs_c`` was laid out at the locked 249 rows (die 1,649.28 x 963.90 um) with release 2.1's
netlist, settings and eight threads, each trial from the shared synthesis through placement and global route
in a build folder of its own. Crossings are the nets with pins on both sides of an SRAM row in the placed DEF,
counted the same way for release 2.1 (191 across the work row, 280 across the table row). The router's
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
       495 nets across it; global route failed, 461 nets on 208 tracks
   * - B'
     - 133, 110, 34, 0
     - density bound 0.3
     - stopped in the spare step: no clear place for a spare group in the band east of the window store
   * - C
     - 146, 123, 47, 0
     - free of logic, as in sjs
     - 192 nets across the work row, 260 across the table row; global route without overflow, +0.015 ns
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

Not run here: sign-off; the trials' detailed routes other than C's.

Also in this run: sjs was rebuilt with the window store of its own plan one row lower (row 7) in a build
folder of its own, and ``make check-release-layout`` refused its final DEF against release 2.1's fingerprint.

.. code-block:: text

   fingerprint of build/trial-changed/final/sjs.def against eco/release_2_1.fingerprint: 153 differences
   make: *** [Makefile:318: check-release-layout] Error 1
