r27: recorded sign-off of release 1.3 and release 1.2
=====================================================

Commit b23a469 was checked out clean beside the locked limits, with an empty home folder, and ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` was run there (83 minutes). It rebuilt release 1.2 from synthesis to the
GDS and signed it off with ``signoff/sjs.toml``, then built release 1.3's patched sources, their synthesis and
the metal patch on release 1.2's final DEF, and signed that off with ``signoff/sjs_eco.toml``. Both runs ended
in SIGNOFF PASS, and all 15 own steps passed. ``runs/signoff.csv`` holds the figures that it wrote: release
1.2's rows are those of run r24 unchanged, and release 1.3's rows are new.

.. code-block:: text

   SIGNOFF PASS sjs: 30 passed; not applicable: frozen, levels, faults, record
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 177 s
   PASS  drc          3 of 3 items passed, 2074 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       23 of 23 items passed, 151 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sjs_eco: 32 passed; not applicable: levels, record
   signoff: 15 passed, 0 failed

The base's final DEF is byte-identical to run r25's, and so to the committed fingerprint, which the patch
stage compared before it changed anything. The patched DEF is byte-identical to the one built in the working
folder (run r26).

Release 1.3 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``sjs``)
     - release 1.3 (``sjs_eco``)
   * - setup, func, slow
     - +0.398 ns
     - +0.398 ns
   * - hold, func, fast / slow
     - +0.126 / +0.403 ns
     - +0.126 / +0.403 ns
   * - shift, setup slow / hold fast
     - +11.171 / +0.126 ns
     - +11.171 / +0.126 ns
   * - power, workload at typical
     - 31.315 mW
     - 31.322 mW
   * - static IR drop
     - 0.79 mV
     - 0.79 mV
   * - placed cells, cell area
     - 28,239, 447,997 um2
     - 28,239, 447,997 um2
   * - wire length
     - 1,931,195 um
     - 1,932,646 um (Metal2 +171, Metal3 +1,456, Metal4 -21, Metal5 -155)
   * - ``synth_cells``
     - 21,713
     - 21,650 (synthesis of the patched RTL, the reference of ``equiv``)
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 
     - 30 (the 29 nets of the list and the fill)
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20, the same three survivors
   * - coverage, lines / branches
     - 100% / 99.8%
     - 100% / 99.8%
   * - ``rtl`` compare points on random cycles
     - 
     - 168 of 11,408
   * - DRC, LVS
     - 0, clean
     - 0, clean

The worst setup and hold paths of release 1.3 are those of release 1.2 (``u_engine.u_butterfly``, +0.398 ns
at slow, and a scan input in the engine, +0.126 ns at fast). Of the port groups only ``spec_*`` moved, on the
same paths as in release 1.2: setup from ``spec_valid`` to ``u_ingress.u_pair_gate`` +1.270 ns (release 1.2:
+1.273 ns) and hold from ``spec_type[0]`` to ``u_ingress.twiddle_write`` +0.195 ns at fast (+0.195 ns), from
the loads that the patch added to the control word's decode.

Paths through the patch
-----------------------

Sign-off's timing of the used flip-flops and of the phase gate's enable (worst endpoint slack, ns):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup slow
     - hold fast
     - recovery slow
     - removal fast
   * - ``spare18_flop_0`` (``correction_bypass``)
     - +3.319 (from ``spec_valid``)
     - +0.218 (from ``spec_type[0]``)
     - +5.518
     - +0.907
   * - ``spare19_flop_0`` (``next_bypass``)
     - +5.656
     - +0.304
     - +4.789
     - +1.229
   * - ``spare20_flop_0`` (``active_bypass``)
     - +4.587
     - +0.266
     - +5.561
     - +0.942
   * - phase gate enable
     - +4.467
     - +0.369
     - 
     - 

Hold at slow is +0.634 ns or more and removal at slow +2.468 ns or more on the same endpoints; recovery at
fast is +7.011 ns or more. The flow's own timing of the patched layout, with the metal fill extracted, reads
setup +0.273 ns at slow and hold +0.135 ns at fast, as on release 1.2, and ``patch_reset.rpt`` of the patch
stage gives the recovery and removal of each used flip-flop at both corners.

The patch
---------

.. code-block:: text

   spares used: 11 in 4 groups
     group 18: flop_0 mux2_0
     group 19: flop_0 inv_0 nand2_0 oai21_0
     group 20: flop_0 inv_0 mux2_0 nor2_0
     group 21: buf4_0
   nets changed: 29
     base nets that gain or lose a pin (11): _00697_ (+1 -1) _00763_ (+1) _00784_ (+2) _18882_ (+1) net4524 (+1) net7380 (+1) net7417 (+1) net7431 (+1) spare18_flop_0_scan (+2) spare19_flop_0_scan (+2) spare20_flop_0_scan (+2)
     tie nets that lose a pin (10): spare18_high_0 (-1) spare18_low_0 (-4) spare19_high_0 (-3) spare19_low_0 (-1) spare19_low_1 (-2) spare19_low_2 (-2) spare20_high_0 (-1) spare20_low_0 (-4) spare20_low_2 (-3) spare21_low_1 (-1)
     new nets (8): active_bypass_d bypass_data bypass_request_d next_bypass_d next_bypass_load_n next_bypass_n phase_enable phase_enable_n
   fill shapes removed 70 (Metal2 18, Metal3 28, Metal4 24)

The router found no violation and no antenna on the new wires. The layers that changed, from ``make
patch-masks`` (shapes added and removed in the GDS):

.. code-block:: text

   8/0      Metal1 drawing                 13        5  changed
   10/0     Metal2 drawing                183      134  changed
   10/22    Metal2 filler                   0       18  changed
   19/0     Via1 drawing                   13        5  changed
   29/0     Via2 drawing                   72       55  changed
   30/0     Metal3 drawing                254      126  changed
   30/22    Metal3 filler                   0       28  changed
   49/0     Via3 drawing                   38       11  changed
   50/0     Metal4 drawing                 58       38  changed
   50/22    Metal4 filler                   0       24  changed
   66/0     Via4 drawing                    0        7  changed
   67/0     Metal5 drawing                  0       11  changed
   instances of sjs that differ: none
   child cells that differ: none

Own checks of release 1.3
-------------------------

- Floorplan and spares of the patched layout: every group in place and complete, all 486 spares fixed at
  their placed places, the 475 unused ones tied, the 11 used ones on the nets that the list gives. The reach
  of the spares left is within 200 um for every kind but three, each in one region of the north band:
  multiplexer 269.7 um (87 flip-flops), ``o21ai`` 277.6 um (52), buffer of drive 4 261.7 um (31).
- Scan shift through all eight chains of the patched netlist, the three used flip-flops in their places.
- Four-state reset of the patched RTL.
- Clock report of the patched layout: the same figures as release 1.2 (skew 0.391 ns at slow, 0.130 ns at
  fast, worst tree pin 104 ps at typical).
- Hand-off views of release 1.3, equal to those committed in ``views/1.3/`` and, for the pin order, in
  ``views/``.

Not run here
------------

The density rules and the memory test's power are not part of these runs. Run r26 gives the density rules
on the same patched layout, and run r24 the memory test's power on release 1.2, whose test logic release 1.3
keeps.
