r37: recorded sign-off of release 2.1, SIGNOFF PASS
===================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 21318b8 beside the locked limits,
with an empty home folder and eight threads, in 45 minutes. It rebuilt every stage from synthesis to the GDS,
the views and the footprint check, the whole sign-off run and the own checks. The sign-off command gave
SIGNOFF PASS at 7.69 ns with 31 checks passed, the power goal of 33.0 mW among them, and wrote its 19
figures to ``runs/signoff.csv``. Its final DEF is byte-identical to the one built in the working folder, on
which the memory test's power ran.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  power        3 of 3 items passed, 266 s
   PASS  lvs          11 of 11 items passed, 498 s
   PASS  drc          3 of 3 items passed, 2364 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       23 of 23 items passed, 178 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sjs: 31 passed; not applicable: frozen, levels, record
   signoff_paths: build/signoff-full/timing/shift/slow_1p08V_125C/sta.tsv: worst max row 12.157011 differs from the worst slack row 12.157002
   signoff: signoff-paths failed
   signoff: 8 passed, 1 failed

Eight of the nine own steps passed: the views, the footprint against release 1.3's pin table, the power
breakdown, scan shift through all eight chains of the final netlist, four-state reset, the clock report
(every one of 9,834 clock pins within 150 ps at typical, the worst at 115 ps) and the floorplan and spares
of the final layout. The worst-path report stopped, because sign-off's report of the shift mode gave its
worst recovery slack as 12.157011 ns in one row and 12.157002 ns in its list of paths, and the report took
any difference over 1 fs as a misread file. It now allows 0.1 ps (commit 268ccd5), and then reads this run's
reports in full. So the recorded sign-off was made again from a clean checkout of that commit, run r38.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run r33)
     - release 2.1 (run r37)
   * - power on the workload, typical
     - 35.37 mW
     - 32.58 mW
   * - SRAMs, clock, registers, logic (sign-off's kinds)
     - 14.10, 5.02, 8.89, 7.36 mW
     - 11.37, 5.40, 9.11, 6.70 mW
   * - SRAMs by the kit's tables, from the run's activity
     - 15.6 mW
     - 12.87 mW
   * - power during the memory test, typical (working folder, same layout)
     - 37.4 mW
     - 37.91 mW
   * - setup, func, slow / fast
     - +0.272 / not recorded
     - +0.313 / +1.944 ns
   * - hold, func, slow / fast
     - +0.359 / +0.120 ns
     - +0.280 / +0.103 ns
   * - setup and hold, shift
     - +11.98 / +0.120 ns
     - +12.157 / +0.103 ns
   * - setup at slow, the flow's extraction with the metal fill
     - +0.220 ns
     - +0.226 ns
   * - worst port slack, setup at slow / hold at fast
     - +0.464 / +0.167 ns
     - +0.321 ns (``cal_valid``) / +0.132 ns (``scan_in[0]``, shift)
   * - static IR drop
     - 0.051% (0.61 mV)
     - 0.076% (0.91 mV)
   * - clock skew and insertion at slow
     - 0.259 ns, 1.684 ns
     - 0.253 ns, 1.806 ns
   * - synthesized cells (without buffers and ties), registers
     - 22,902 (22,392), 3,198
     - 23,410 (22,895), 3,235
   * - placed cells, cell area
     - 29,011, 457,817 um2
     - 29,351, 464,911 um2
   * - placed utilization without the memory test and spares
     - 0.571
     - 0.573
   * - spares' farthest flip-flop
     - 193.2 um
     - 194.5 um
   * - mutants caught, all and control
     - 26 of 30, 14 of 20 bars; three survivors
     - 29 of 30 (96.7%), 18 of 20 (90%); the same three survivors
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - bench figures
     - latency 12, slot 1,038, delta 1,194, 10 sweeps, memory test 10,255
     - the same

The workload's power is 2.79 mW under release 2.0's: the SRAMs draw 2.72 mW less (the twiddle store 2.02
mW less, for 6,420 fewer reads and quiet data pins, the reference store 0.34 mW and the sweep buffers 0.37 mW
less at their data pins, by sign-off's instance power), and the logic 0.66 mW less, since the hold cells and wires behind the gated data pins switch less. The clock tree
draws 0.38 mW more and the registers 0.22 mW more: the twiddle rotation clocks 64 registers at every butterfly
of a pass that uses two words, and the tree is built anew. The memory test draws 0.5 mW more, since it uses
the BIST data pins, which the gating does not reach, on the new tree.

Not done in this run: the density rules (``signoff/sjs_density.toml``), which sign-off's main run leaves out,
and the memory test's power; both ran in the working folder on the same layout, not in this checkout.

Density
-------

``signoff run signoff/sjs_density.toml --only drc`` on the same layout's GDS in the working folder (646 s)
fails the same rules as release 2.0 (run r33): the global minimums on Activ, Metal1 to Metal5 and TopMetal2,
and one Metal2 window at (800, 643) um (``M2Fil.h``). The chip's fill counts these, as the integration notes
say ('Fill').
