r04: first routed layout
========================

The clock tree, repair, routing, fill and GDS stages ran for the first time on the netlist of commit
a6f35cd, placed as in r02 (before the change of r03).

The tree has 611 buffers in 9 levels. Each clock gate drives one buffer, except one that drives a single
register. The SRAM clock pins are taken 0.37 to 0.56 ns ahead of the register leaves. Setup repair after
the tree left +0.36 ns at slow, and hold repair at both corners with a 0.1 ns margin added 438 hold cells,
312 of them delay cells on the SRAM inputs, against about 500 budgeted.

Global routing read -0.87 ns on its own parasitics, which repair in the same stage recovered. No gcell edge
went over its real capacity. Detailed routing on Metal2 to Metal5 ended with 0 violations, antenna repair
placed 3 diodes and left 0 violations.

.. list-table::
   :header-rows: 1

   * - figure
     - flow's own extraction
     - sign-off timing (slack, electrical, clocks)
   * - setup at slow
     - +0.235 ns
     - +0.124 ns
   * - hold at slow
     - +0.124 ns
     - +0.193 ns
   * - hold at fast
     - +0.071 ns
     - +0.057 ns
   * - clock skew
     - 244 ps (tree builder)
     - 321 ps
   * - clock slew at typical
     - 
     - 66 ps

The layout has 25,656 cells with 395,574 um2 of cell area at 57.0% utilization, and 90,087 fill cells
(no decap). The DRC and LVS decks passed on this layout's scripts one netlist earlier, with the kit's extra
rules, in 26 minutes.
