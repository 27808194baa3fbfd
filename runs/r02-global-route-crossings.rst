r02: global route could not cross the SRAM rows
===============================================

The first global routes after the clock tree did not finish. Each row of SRAMs can be crossed only
through the 61 um channel between the columns and along the core's edges, about 340 vertical tracks in all.

.. list-table::
   :header-rows: 1

   * - placement
     - nets across the work-store row
     - nets across the table row
     - global route
   * - density 0.6
     - 554
     - 
     - did not finish
   * - density 0.6, no cells south of the east work store
     - 
     - 581
     - did not finish
   * - density 0.75, no cells south of the east work store
     - within the tracks
     - within the tracks
     - finished, no edge over its real capacity

At a density of 0.6 the engine spread out of its band, south of the work stores and north over the table
row, and every one of its nets to the other half then crossed an SRAM row. The fix (commit b089864) keeps
cells out of the area south of the east work store and raises the placement density to 0.75, which keeps
the engine between the table and work-store rows. The margin is thin: a netlist that grows by a few percent
could bring the crossings back, so the outline was frozen on the netlist of RTL freeze.
