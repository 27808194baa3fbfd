r01: trial synthesis and placement, and the sizing decision
===========================================================

The first full-size netlist went through synthesis, floorplan, grid and placement at commit 6576f19, with
the control units (ingress, capture, sequencer, top) still in the working tree and committed shortly after
without functional change.

Synthesis gave 19,832 cells (19,337 without buffers and ties), 2,793 flip-flops and 52 clock gates, with
``CORDIC_ROTATIONS`` = 16. Counting every flip-flop at its scan twin's area, the cells take 343,719 um2 and
the seven SRAMs 552,650 um2, so the outline at 54% and 1.6:1 is a core of 1,630.08 x 1,020.60 um, just wide
enough for the two SRAM columns and their 60 um channel.

Placement gave 24,631 cells at 56.2% utilization and a worst setup slack of +0.05 ns at the slow corner with
ideal clocks, OCV and uncertainty, well inside the bound of -0.44 ns.

Sizing
------

The corrector alone synthesized to 8,823 cells at 16 micro-rotations and 7,343 at 12. The block is below
the planned 30,000 placed cells even at 16, the largest value the specification allows, so
``CORDIC_ROTATIONS`` stays at 16 and the specification's planned size was corrected to the measured one.
Nothing was added to reach a size.

.. list-table::
   :header-rows: 1

   * - rotations
     - corrector cells
     - block cells at synthesis
   * - 12
     - 7,343
     - about 18,350 (estimate: the block less the difference)
   * - 16
     - 8,823
     - 19,832
