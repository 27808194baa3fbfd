r19: first complete layout with spare cells
==========================================

The flow of commit b7a1a1c ran from synthesis to the GDS in the working folder at eight threads (84 s), with
the choices of run r18: collar registers by their pins in the third to fifth rows, the band repair, a
placement density of 0.85, the bound of 20 ns on the reset through the synchronizers' bypass, and 27 spare
groups. Sign-off's timing checks ran on the final layout alone (``signoff run signoff/sjs.toml --only
placement,parasitics,slack,electrical,clocks``): all five passed. The equivalence of the placed netlist with
the RTL, the scan shift through all chains of the final netlist, the floorplan check on the placed and the
final layout and sign-off's ``equiv``, ``rtl`` and ``structure`` checks passed as well.

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       10 of 10 items passed
   figures: cell_area_um2=4.48e+05 setup_slack_ns=0.46251 hold_slack_ns=0.12903

   spare groups: 27 found, 27 complete; 108 tie nets, at most 7 loads and 27.2 um
   band 804.80 to 1031.94 um, x 10.08 to 1639.20: 1110 flip-flops, 10 spare groups, farthest 192.2 um
   spares against the placed layout: 486 placed, 486 final, 0 changed
   floorplan check: pass

The band repair moved 126 and then 24 cells. The first equivalence check, with the spares in the netlist's
copy, ended without a verdict (a spare flip-flop has no partner in the RTL); with the spares left out of the
copy it passed in 43 s (review SC-10). The worst setup path at slow is now a reference store compare path
(``A_DOUT[16]`` to ``u_reference.u_collar.mismatch[2]``, +0.40 ns in the flow) next to the butterfly's
difference path (+0.42 ns). The compare paths of the sweep buffers, which led release 1.1's list at
placement with +0.07 ns, read +0.51 ns there now, with the registers beside their pins.

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (release 1.1)
     - r19
   * - setup slack, func, slow (sign-off)
     - +0.333 ns
     - +0.463 ns
   * - setup slack, shift, slow (sign-off)
     - +15.766 ns
     - +11.611 ns
   * - hold slack, fast (sign-off)
     - +0.119 ns
     - +0.129 ns
   * - hold slack, slow (sign-off)
     - +0.355 ns
     - +0.370 ns
   * - setup slack at slow with the metal fill (flow)
     - +0.198 ns
     - +0.403 ns
   * - synthesized cells
     - 21,647
     - 21,720
   * - placed cells, cell area
     - 28,624, 450,378 um2
     - 28,172, 447,997 um2, 486 spares among them
   * - placed utilization at the floorplan check, without the memory test and spares
     - 0.579, 0.567
     - 0.581, 0.565
   * - scan chains
     - 4 x 392, 4 x 391
     - 2 x 399, 6 x 398
   * - clock skew at the registers, clock insertion (sign-off, slow)
     -
     - 0.292 ns, 1.854 ns
   * - clock slew at register pins, typical (sign-off)
     - 42 ps
     - 42 ps

The shift mode's setup slack fell because the reset tree behind the bypass is no longer held to the
functional period's half in the flow; its bound in sign-off, 20 ns, is unchanged. The layout has fewer cells
and less area than release 1.1's despite the spares: the repairs added 1,920 setup buffers against 2,785 and
945 hold cells and buffers against 1,117.
