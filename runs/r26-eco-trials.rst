r26: the metal patch of release 1.3 in the working folder
=========================================================

These runs built release 1.2's final layout in the working folder (its DEF byte-identical to run r25's and
to the committed fingerprint), applied the patch of release 1.3 to it and signed the result off with
``signoff/sjs_eco.toml`` while the stage and its configuration were written. They decided the choice of
spares, the layers held by the frozen check, the count of the ``nets_rerouted`` goal and the faults of the
lost resets. The figures of release 1.3 are those of the recorded run r27.

First patch and first sign-off
------------------------------

The first patch list used one spare flip-flop and one multiplexer from each of groups 18, 19 and 20, the
inverter and NOR gate of group 20, a buffer of drive 4 and a delay cell. The patch stage ran in 2 s and the
whole stage with its checks and timing in 30 s. At the flow's extraction the block's slack did not move
(setup +0.273 ns at slow against +0.274 ns, hold +0.135 ns at fast), and the worst paths through the
patch had +2.66 ns of setup and +0.27 ns of hold.

Two of the spares were taken out after reading their paths. Without the delay cell between the control
register's multiplexer and its flip-flop, the worst hold path into that flip-flop (from ``spec_type[0]``)
has +0.217 ns at fast, so the delay cell stays spare. Without the buffer, the input buffer of
``spec_data[1]`` drives its own net and 520 um more, 152 fF at slow, with a slew of 0.955 ns against the
flow's 0.8 ns bound on data slews; the buffer of group 21 stays in.

Sign-off of that layout (``build/signoff-eco-t1``) failed three checks:

.. code-block:: text

   FAIL  frozen       11 of 13 items passed, 157 s
           fail layer/Metal5: 2 changes: _00697_ (Via4_YX gone from 489.35 885.78), _00763_ (Via4_YX gone from 464.865 900.9)
           fail layer/Via4: 2 changes: _00697_ (Via4_YX gone from 489.35 885.78), _00763_ (Via4_YX gone from 464.865 900.9)
   PASS  drc          3 of 3 items passed, 2330 s
   FAIL  goals        11 of 12 items passed, 0 s
           fail nets_rerouted/max: 26 (at most 25)
   SIGNOFF FAIL sjs_eco (not signed off): 28 passed; failed: frozen, goals, record

- The phase gates' shared enable (``_00697_``) and ``promote`` (``_00763_``) had Metal5 segments in release
  1.2. A changed net is routed again whole, on Metal2 to Metal4, so their Metal5 segments and Via4 cuts go.
  The enable must lose the phase gate's pin, so no choice of spares keeps Metal5. The frozen table now holds
  TopVia1 to TopMetal2, and the specification gives the reason.
- The sign-off figure counts the metal fill as one entry beside the nets: a probe with Metal1 to Metal5
  named in the frozen table listed, layer by layer, exactly the list's nets and ``fill``, and gave 30 for the
  final list's 29 nets. The goal is 30, with that reason in the configuration.
- ``record`` has no row for ``sjs_eco`` until a run with ``--record``.

The mutant draw of that run, with release 1.2's bench, left ``word_taken`` stuck at 0 in the logic of
``u_ingress.correction_bypass`` alive; the patched bench catches it (run r27).

Spread of the spares
--------------------

The final floorplan check of that layout, with the list, found 454 flip-flops of the north band without a
multiplexer within 200 um (farthest 444.4 um), because the three neighbouring groups had given theirs. A
group holds one multiplexer, one ``o21ai`` and one buffer of drive 4, so the list was rewritten to use no
such cell in two neighbouring groups: ``next_bypass`` in group 19 takes a NAND gate, an inverter and the
``o21ai`` in place of the multiplexer. The patch then changes 29 nets with 11 spares.

.. list-table::
   :header-rows: 1

   * - kind
     - first list
     - final list
   * - multiplexer
     - 444.4 um, 454 flip-flops beyond 200 um
     - 269.7 um, 87 flip-flops
   * - ``o21ai``
     - within 200 um
     - 277.6 um, 52 flip-flops
   * - buffer of drive 4
     - 261.7 um, 31 flip-flops
     - 261.7 um, 31 flip-flops

The second sign-off (``build/signoff-eco-t2``, final list, frozen table without Metal5 and Via4) passed
``frozen`` and every other check but ``goals`` (its bound was still 25) and ``record``; its DRC took 2,370 s.

Lost resets
-----------

The bench cannot see a bypass register that keeps its value through a reset, because every start needs a
control word and both context bits load before their first use. The three lost resets, run as sign-off
faults with ``fails = "rtl"`` (``build/signoff-faults-probe``), were each caught:

.. code-block:: text

   active_bypass_reset_lost pass caught by rtl:registers: 19 of 3134 registers' next states differ from the RTL: u_corrector.u_phase_acc.phase_high[0], ...
   bypass_register_reset_lost pass caught by rtl:registers: 19 of 3132 registers' next states differ from the RTL: ...
   next_bypass_reset_lost pass caught by rtl:registers: 19 of 3133 registers' next states differ from the RTL: ...

Density of the patched layout
-----------------------------

``signoff run signoff/sjs_eco_density.toml --only drc`` on the patched GDS fails the same eight rules as
release 1.2 (the global minimums of Activ, Metal1 to Metal5 and TopMetal2, and the Metal2 window at (800,
643) um), and no other. The patch removed 70 fill shapes on Metal2 to Metal4.

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.2 (run r24)
     - release 1.3
   * - Metal2
     - 27.52%
     - 27.51%
   * - Metal3
     - 32.26%
     - 32.26%
   * - Metal4
     - 33.20%
     - 33.18%
   * - Activ, GatPoly, Metal1, Metal5, TopMetal1
     - 28.66%, 16.08%, 32.45%, 33.66%, 43.52%
     - the same

Not run here
------------

The memory test's power was not run on the patched layout, whose memory test logic and activity are release
1.2's.
