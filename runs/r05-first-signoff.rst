r05: first whole sign-off run
=============================

``make signoff`` rebuilt every stage from synthesis to the GDS at commit ba94b34 (the RTL-freeze outline)
and ran the whole sign-off command, then the own checks. The sign-off command passed 29 checks. It failed
only ``record``, because ``runs/signoff.csv`` had no row yet:

::

  PASS  slack        39 of 39 items passed, 49 s
  PASS  drc          3 of 3 items passed, 1581 s
  PASS  lvs          11 of 11 items passed, 306 s
  PASS  ir           2 of 2 items passed, 214 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for sjs: run once with --record, and commit it
  SIGNOFF FAIL sjs (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Setup slack was +0.315 ns and hold slack +0.087 ns, with 29.0 mW on the workload. The own clock report,
which reads the slew at every pin of the clock tree and not only at the registers, failed at typical:

::

  FAIL: 8 of 8548 clock pins at the typ corner are over 150 ps
    182.4 ps sram_clock9700/A (func, shift)
    180.6 ps sram_clock9694/A (func, shift)
    153.3 ps clkbuf_leaf_11_clk_core/A (func, shift)
    150.8 ps sram_clock9698/A (func, shift)

Each SRAM's clock buffer stood by its macro, at the end of a long wire from the tree net that it taps. The
tree stage now places that buffer halfway between the tap's driver and the macro. A first attempt,
``repair_clock_nets`` with a 250 um wire limit, put 160 repeaters on 45 clock nets, made the SRAM clocks
up to 2.4 ns late and missed setup by 1.05 ns at global route; it was dropped. With the buffer halfway
(run r06), the worst clock-tree pin is at 150 ps and the SRAM clock pins at 135 ps at typical.
