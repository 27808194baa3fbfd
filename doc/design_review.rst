Design review
=============

The plan was reviewed before design work by reviewers who worked only from the requirements and the plan, each
looking for one kind of fault: ordinary operation, limits, errors and mode changes, and the budgets. A second
reading of the plan against the requirements found six more cases (R2-1 to R2-6), and a reading of the
finished design, its documents and its run records found three (R3-1 to R3-3), and a reading of release 1.0
three more (R4-1 to R4-3). The plan of the memory test was reviewed the same way before its RTL, for faults at
limits, errors and mode changes, against the specification, the interface document, the wrappers, the
constraints and the macros' Liberty, Verilog and datasheet (MT-1 to MT-9). The plan of the spare cells was
reviewed against the requirements, the specification, the integration notes and the layout flow's scripts and
checks (SC-1 to SC-6), and the cases that the spares raise in each later stage of the flow and in sign-off
were added to it (SC-7 to SC-10). A reading of release 1.1 found three more (R5-1 to R5-3). The plan of
release 1.3, the correction bypass as a metal-only change of release 1.2, was reviewed against the
requirements, the specification and the layout flow (ECO-1 to ECO-11), and the cases that the change raises in
the bench, the layout and sign-off were added to it (EC-1 to EC-10). Those cases name the files and targets of
release 1.3's commit, decbd9d, from which release 1.3 is built. The plan of release 2.0, release 1.3 closed at
130 MHz as a respin in the same footprint with the bench, model and vectors locked, was reviewed against the
requirements, the specification, the interface document, the RTL of the engine, the corrector, the memory test
and the capture, the locked testbench, the run records of releases 1.1 to 1.3, the SRAMs' Liberty files and
the sign-off command's lock rules (SG-1 to SG-6), and the cases that the speed grade raises in the bench, the
layout and sign-off were added to it (SG-7 to SG-20). The plan of release 2.1, power recovery at 7.69 ns, was
reviewed against the requirements, the specification, the locked limits and bench, the engine's twiddle logic,
the SRAM wrappers and collars, the clock gates, the SRAMs' Liberty power tables and the sign-off command's help
on power and mutants (PR-1 to PR-6), and the cases that the change raises were added to it (PW-1 to PW-14).
Every case below held for the design as written and is fixed in the specification or the design, but for
MT-9, which the interface document rules out, SG-9 to SG-11 and SG-18, which guard against changes that
release 2.0 did not need, and PW-4, PW-5, PW-8 and PW-11, which guard against changes that release 2.1 did
not make or did not keep. Their fix names the rule that a later change must keep. The last column names the
bench run (``+test=NAME`` of the testbench), the model test or the flow run that covers it. The derivative
outline ``sjs_c`` has a part of its own ('Derivative sjs_c').

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - The inverse passes used the forward order on the bit-reversed product, so the first butterfly combined
       P[0] with P[1]. A model of that order put the correlation peak at lag 52 for a true lag of 17.
     - Inverse passes in the transposed order: words 2j and 2j+1 are read, the twiddle is applied before the
       sum, and words j and j+32 are written, so the result is in natural order.
     - model test against a direct circular correlation; ``workload`` bit-exact over random windows
   * - DR-2
     - serious
     - The first pass needs samples j and j+64, which are packed in different words. Two reads per butterfly
       kept the window store busy for 128 cycles and overflowed the capture's one-word holding register.
     - Words g, g+8, g+16 and g+24 are read on alternate cycles into an eight-word operand buffer, and the
       capture writes in the cycles between.
     - ``workload`` with the next window at one sample per cycle; RTL assertion on the holding register
   * - DR-3
     - serious
     - With 505 cycles of output stall the trailer of sweep t left after delta had moved on and reported
       delta t+1. With 551 cycles the readout was cut but the trailer carried the next sweep's context.
     - A sweep context travels with the sweep, the next readout waits for the previous trailer, the stall
       allowance is 498 cycles, and the readout is cut at cycle 1,535.
     - ``stalls`` at exactly 498 cycles and beyond, every trailer field checked
   * - DR-4
     - serious
     - An all-zero or constant window gave equal neighbours, and the divider with a zero divisor returned
       all ones, so delta was +0.996 and the last bin turned by about 179 degrees.
     - A zero or positive denominator gives fraction 0 and the no-peak flag; the fraction is limited to
       plus or minus one half.
     - ``corners`` (zero, constant and two-peak windows); model test
   * - DR-5
     - serious
     - A window at -32768 against a reference bin of -1.0 gave a product of +1.0, and a butterfly tie at
       32767.5 rounded to 32768 and wrapped to -1.0.
     - Every rounded result saturates to -32768 to 32767, in the RTL and in the model.
     - ``corners`` saturation vectors; model test
   * - DR-6
     - serious
     - A reset in the middle of a twiddle packet left the source presenting word 61 afterwards, so every
       pair and the next packet were shifted without a flag.
     - The packer is cleared at every ``spec_last``, a table is valid only after exactly 128 words, run is
       ignored while a table is invalid, and reset invalidates both tables.
     - ``config`` (reset in the middle of each table packet, run attempt, clean reload)
   * - DR-7
     - serious
     - A clock gate driving eight scan-flop clock pins over 85 um gave about 156 ps of clock slew at typical,
       over the limit of 150 ps.
     - Each clock gate drives a clock buffer or at most five registers.
     - clock slew of the routed layout in the sign-off run
   * - DR-8
     - moderate
     - The early SRAM clock was counted against the SRAM input hold, which still missed by 0.32 ns at slow
       and 0.09 ns at fast.
     - About 500 delay cells are budgeted, one for each SRAM data and address pin; the early clock serves the
       read path only.
     - hold slack at slow and fast in the sign-off run; hold-cell count in the run record
   * - DR-9
     - minor
     - A spectrum starting at cycle 600, or ending at cycle 1,535, wrote into the buffer that the corrector
       was already reading.
     - Every bin arrives in cycles 0 to 1,529; later bins are dropped and flagged; buffers swap only at
       ``slot_sync``.
     - ``errors`` (late spectrum, last bin in cycle 1,529 accepted)
   * - DR-10
     - minor
     - The engine's start relative to the window's completion was not defined.
     - The window is captured in the slot before its correlation; a bad window gives delta 0 and a flag.
     - ``errors`` (late, short, long and missing windows)
   * - DR-11
     - minor
     - The engine's cycle budget was added wrongly (1,332 for 1,342).
     - 1,350 cycles with the first pass's prefetch.
     - figure ``delta_cycles`` of ``workload``
   * - DR-12
     - minor
     - The cell ceiling was read as 1.5 times 30,000.
     - None needed: the locked ``cells`` is 60,000, twice the estimate.
     - size check of the sign-off run at the first synthesis
   * - R2-1
     - serious
     - A fringe close to a single tone of 3 cycles has equal correlation magnitude at lags -3 and 61. A search
       over all 128 lags took lag 61, saturated delta to +8 and set no flag; the model shared the fault.
     - The peak is searched only over lags -8 to +8, with lags -9 and +9 read as fit neighbours.
     - ``tone`` (delta checked against the true shift, independently of the model); model test
   * - R2-2
     - serious
     - The corrector's advance enable came from the registered ``corr_ready`` alone. A sink that waits for
       ``corr_valid`` before raising ``corr_ready`` hung the output for good.
     - The advance enable is derived from the output buffer's next occupancy, so the buffer fills whatever
       ``corr_ready`` does.
     - ``waitsink``
   * - R2-3
     - serious
     - The sweep context was copied at the first read. With the output stalled to cycle 1,400, the first
       read of sweep t came after the engine had written delta t+1, and about 130 bins and the trailer used it.
     - The context is latched at the start of the readout slot, and one active and one next context are
       kept; a sweep whose readout cannot start before its slot ends is abandoned.
     - ``stalls``
   * - R2-4
     - serious
     - The tail of a late spectrum (bins arriving after the slot change) was written as bins 0 to 7 of the
       next sweep, shifting every bin of that sweep without a flag.
     - A bin packet still open at the slot change is dropped up to its ``spec_last``, the next packet starts
       at bin 0, and every sweep without exactly 1,024 bins in time is flagged.
     - ``errors`` (late spectrum running into the next slot)
   * - R2-5
     - moderate
     - A window ending in cycle 1,535 had its last word written after the halves swapped, so the engine read
       stale samples for word 31 without a flag.
     - The last window sample must arrive by cycle 1,529, as for the spectrum; later ones give a window error.
     - ``errors`` (``cal_last`` in cycles 1,529 and 1,530)
   * - R2-6
     - moderate
     - Clearing run was undefined. A reference packet sent right after it could collide with the product
       pass's reads of the single-port reference store.
     - Run changes only at a slot start; table packets are accepted only while stopped; the host sees the
       stop at ``slot_sync``.
     - ``stop``
   * - R3-1
     - serious
     - With ``corr_ready`` low across the end of a readout slot, the corrector's capture register loaded a
       sweep-buffer word after the slot change, when the ingress was already writing that macro with its read
       enable low. The datasheet does not define read data after a plain write. With the bench's read-data
       rule (pattern after a write), ``stalls`` failed at sweep 4, bin 196.
     - Every unit takes a read word into its registers in the cycle after the read. The corrector's capture
       register loads then whether the pipeline advances or not, and the odd bin's half has its own register.
       Every bench build applies the read-data rule, in both SRAM wrappers until release 1.0 and in the
       bench's own SRAM models since.
     - ``stalls`` (failed before the fix), ``rewrite``; every run under the read-data rule
   * - R3-2
     - minor
     - The integration notes called the pin-order file agreed with the owner of the spine, which nothing in
       the project records.
     - The notes give the order that the file follows and name it as the block's pin-order file for agreement
       with the owner of the spine.
     - integration notes ('Pins')
   * - R3-3
     - minor
     - The record of the first signed-off run gave the sign-off summary but no path, so the margin of the worst
       paths and of each port group could not be read from it.
     - Every sign-off record lists the five worst setup paths at slow, the five worst hold paths at fast and the
       worst path of each port group, with start, end, unit and slack, from the sign-off timing reports
       (``flow/signoff_paths.py``).
     - run records from r08 on
   * - R4-1
     - minor
     - The README's status said that the commits after release 1.0 changed only documents, run records and the
       picture rules, while commit 0d72e71 changed ``flow/liberty.py``, ``flow/outline.py``,
       ``flow/check_views.py`` and ``flow/handoff.mk``.
     - The README names what each commit after release 1.0 changed.
     - README ('Status')
   * - R4-2
     - minor
     - The README gave 19,363 logic cells synthesized, while sign-off's ``synth_cells`` was 19,854; the first
       count leaves out buffers and tie cells.
     - Every cell count says whether it holds all cells of the netlist or leaves buffers and ties out.
     - README, specification ('Floorplan'), run records from r13 on
   * - R4-3
     - moderate
     - The ``scan_in`` pins loaded the chip with up to 104 fF, a long wire before the first cell, because no
       row lies at the south edge under the window store and the rows east of it were kept free of logic.
     - The south pins stand east of the window store, the blockage there is lifted after global placement,
       and each south input's buffer stands at its pin; they load the chip with 2.9 to 4.1 fF. The placement
       stage once took ``test_mode``'s buffer out with the rebuffer chains (16.1 fF, run r21); it now puts a
       new buffer at any south input that lost its own and fails unless every one has its buffer at its pin.
     - the Liberty models' input capacitances (``make views``); the placement stage; runs r15, r22 and r24
   * - MT-1
     - serious
     - The macro switches to ``A_BIST_CLK`` while ``A_BIST_EN`` is high, but its Liberty gives the ``A_DOUT``
       arcs from ``A_CLK`` alone. A separate tree sink for ``A_BIST_CLK`` would arrive up to 0.65 ns after the
       early ``A_CLK``, so the 512x64's test reads would be timed from the wrong edge.
     - ``A_BIST_CLK`` is on the net of its macro's ``A_CLK``, with no gate or buffer between them, and the clock
       tree stage moves both pins together.
     - sign-off slack on the routed layout; the own clock report, which fails where the two pins are on
       different nets
   * - MT-2
     - serious
     - A reset one cycle after a test write cleared ``A_BIST_EN`` together with the memory enables, which the
       datasheet forbids ('Operation Tables'), and no Liberty check covers ``A_BIST_EN``.
     - The cycles before, at and after every change of ``A_BIST_EN`` carry no access. An abort clears the
       memory enable at once and ``A_BIST_EN`` two edges later, through two registers without reset beside
       the macro. A ``set_max_delay`` bounds its arrival.
     - ``mbist`` (reset during the test) under the SRAM models' rule on ``A_BIST_EN``; the SRAM models' unit
       bench, in which an access at each of the three cycles is flagged
   * - MT-3
     - serious
     - Port delays for the new ports in the functional SDC alone would leave them unconstrained in the flow
       and in shift, and "at most 4.3 ns" reversed the budget rule.
     - ``input_ns`` and ``output_ns`` of [0.0, 4.3] for ``mbist_*``, and the delays in the port-delay file
       that every mode and the flow read.
     - sign-off ``sdc`` and ``constrained`` in both modes
   * - MT-4
     - serious
     - With the controller on the scan chains and its clock gates open in shift, shift and capture load random
       bits into the registers that drive ``A_BIST_EN`` and ``A_BIST_MEN``, switching ports and writing the
       macros.
     - ``test_mode`` holds ``A_BIST_EN`` and ``A_BIST_MEN`` low through a gate after their registers, and a
       start is ignored while it is 1.
     - scan-shift check on the final netlist, which also fails on a BIST enable; ``mbist`` (start while
       ``test_mode`` is 1)
   * - MT-5
     - serious
     - A shared 64-bit data and mask bus adds about 141 wires to the channel between the SRAM columns, which
       gives 250 tracks and already plans about 130.
     - Only address, operation and background go to the collars. Data, mask and expected word are formed and
       compared beside each macro, and one fail bit returns from each.
     - global route without overflow (runs r13 to r15); ``mbist_faults``
   * - MT-6
     - moderate
     - A test started while the block processes a workload would share the SRAMs with the running function.
     - The controller holds the function in reset from the cycle after the start until the test ends. Transfers
       in progress are lost as at a reset, and the stream outputs are low from edge 2 of the test.
     - ``mbist_then_function`` (a test in the middle of the workload, then reset, reload and bit-exact
       operation)
   * - MT-7
     - moderate
     - In a read-then-write element the write follows the read at the same address in the next cycle. A compare
       one cycle later would take the read data after that write, which the datasheet leaves undefined.
     - Each collar compares the read word at the edge after the read, in registers at the pin edge, as the
       function takes its own.
     - ``mbist`` under the SRAM models' read-data rule, which covers the BIST port
   * - MT-8
     - moderate
     - A fail flag shared between macros, or a 64-word macro driven at addresses 64 to 511 (where its upper
       address bits are missing and it would see eight times the operations), flags a macro without a fault.
     - One comparator and one sticky flag in each collar; a 64-word macro is idle while the upper address bits
       are set.
     - ``mbist`` (every flag clear on good memories); ``mbist_faults`` (each fault in each macro raises exactly
       that macro's flag)
   * - MT-9
     - moderate
     - A rise of ``test_mode`` during a test clears ``A_BIST_EN`` and ``A_BIST_MEN`` in the same cycle, because
       the test-mode gate that MT-4 needs cannot wait for a clock edge.
     - None in the design. The interface document allows ``test_mode`` to change only while no test runs or
       while ``rst_core_n`` is low, and the integration notes repeat it.
     - not covered by a test; the rule stands in the interface document ('Memory test')
   * - SC-1
     - serious
     - The scan stitcher takes every scan flip-flop after global placement. Spare flip-flops inserted before it
       with a tied scan enable break every chain, and inserted after it they are on no chain, so the floorplan
       check and the scan-shift check fail on 54 unchained flip-flops.
     - Spare flip-flops go in before the chains are stitched, with ``SCE`` on ``scan_en``, and are stitched like
       every other. The scan checks count them (two chains of 399 and six of 398).
     - scan-shift check through all chains on the final netlist; floorplan check at placement in CI
   * - SC-2
     - serious
     - A spare flip-flop with a tied clock is an unclocked register pin, so every stage stops on its constraint
       check, and joining it later to a leaf of eight sinks breaks the fanout limit of 8.
     - Spare flip-flops are ungated sinks of the clock tree ('Spare cells').
     - placement's constraint check; sign-off ``electrical`` and ``clocks``
   * - SC-3
     - serious
     - A reach of 200 um counted straight through a work store row. No wire crosses an SRAM row, so the path
       by the channel is about 900 um, and the strip south of the work stores got no group of its own.
     - The reach counts only within the flip-flop's own band, and every band that holds logic has groups.
     - floorplan check of the reach on the placed and final layouts, whose self-test fails once on a group
       removed
   * - SC-4
     - serious
     - The groups held no delay cell. A metal-only fix that drives an SRAM data or address pin needs about
       0.34 ns more at slow, which a buffer of drive 4 cannot give.
     - One ``sg13g2_dlygate4sd3_1`` in every group, 0.54 to 0.74 ns at slow.
     - arithmetic of 'Input hold'; sign-off hold slack at both corners
   * - SC-5
     - serious
     - Metal-only changes were allowed up to TopMetal1, the grid's layer, above the locked top routing layer
       Metal5.
     - A metal-only change touches signal wires and vias on Metal1 to Metal5 and their fill only.
     - sign-off ``routing``; floorplan check of the routing layers
   * - SC-6
     - moderate
     - One tie-high and one tie-low cell a group would each drive about 15 inputs, against the fanout limit of
       8. The placed utilization of release 1.1 (0.579 against the floorplan check's 0.58) has no room for
       about 0.45 points of spares.
     - Four tie cells a group, at most 7 inputs each, in the group's three rows. The floorplan check leaves out
       the measured area of the memory test and of the spares, the two additions since the freeze.
     - sign-off ``electrical``; floorplan check of every tie net's loads and wire and of the utilization
   * - SC-7
     - serious
     - A spare that the detailed placement moves, a repair resizes or removes, or the ECO stage uses as a
       buffer, is no longer where the spare list says, or no longer a spare.
     - Spares are fixed at insertion; combinational spares, tie cells and tie nets are ``dont_touch``.
     - floorplan check on the final layout (each spare's place, master and ``FIXED`` status against the list
       of the placed layout), whose self-test fails once on a spare moved
   * - SC-8
     - serious
     - A spare input left open floats in the silicon and draws current; one tied straight to a rail cannot be
       cut free on Metal1 to Metal5 without cutting the rail.
     - Every spare input is on a tie cell of its group.
     - floorplan check of every spare input, whose self-test fails once on an input tied to a rail
   * - SC-9
     - moderate
     - 54 more clock sinks change the tree: the skew, the insertion delay and the clock-to-SRAM lead could
       move past their release 1.1 figures.
     - The spares are ungated sinks that the tree builder clusters with their neighbours. It clustered one
       pair with a leaf driven from across the work store row, whose edge reached 183 ps (run r20), so a leaf
       whose driver stands across an SRAM row moves to a net of the same level on its own side.
     - own clock report and sign-off ``clocks`` on the final layout; figures in the run record against r15
   * - SC-10
     - moderate
     - The netlist after placement holds cells that the RTL lacks: 54 flip-flops with a tied data input and
       432 combinational and tie cells with open outputs. The equivalence checker of the flow took each spare
       flip-flop as a register with no partner in the RTL and gave no verdict.
     - The copy of the placed netlist that the flow's equivalence check reads leaves the spares out, and the
       scan chain passes each spare flip-flop's scan input on to the next flip-flop. The floorplan check holds
       the spares apart from the function: inputs on tie cells, outputs open but the chain. Sign-off's
       equivalence reads the final netlist with the spares in.
     - equivalence of the placed netlist in CI; sign-off ``equiv`` and ``rtl`` on the final netlist;
       floorplan check of the spares' pins
   * - R5-1
     - moderate
     - Every bench run and sign-off simulation uses the bench's own SRAM models, and no run compared them with
       the kit's behavioural model, so a difference between the two would go unseen.
     - The SRAM models' unit bench drives the kit's behavioural model and the own model with the same random
       legal sequence and compares ``A_DOUT`` wherever the own model does not poison it.
     - SRAM models' unit bench (the comparison fails on a model with one rule changed); ``workload`` and
       ``mbist`` once with the kit's models, recorded in the testbench notes
   * - R5-2
     - minor
     - The record of run r15 named a machine's absolute folder for the reports that it read.
     - Run records name build folders relative to the checkout.
     - run records
   * - R5-3
     - serious
     - The placement stage matched the collar registers' names without the escaped brackets that the
       database holds, so every collar register went to the third row from its ``A_BIST_EN`` pin eastward,
       and a compare register stood up to about 870 um from its group of ``A_DOUT`` pins (sweep buffer 0,
       group 0).
     - The names are matched as the database writes them: compare and expected registers by their group of
       eight ``A_DOUT`` pins, address registers by their pin, the rest by ``A_BIST_EN``, in the third to fifth
       rows, which leaves the first two to the function's capture registers. So placed, they crowded the
       engine band, and about 380 nets had to cross the table row (run r18). The band repair after global
       placement and a density of 0.85 bring that to about 280.
     - placement stage, which fails unless every compare and address register is placed by its pins; slack
       of the ``A_DOUT`` paths in the run record
   * - EC-1
     - serious
     - A control word in cycle 0 of a slot, or in the cycle of a context take, could reach the context taken in
       that cycle, so a host's setting would apply one slot early or to part of a sweep.
     - The context takes the bypass in force before the edge. A word in cycle 0 reaches the context of the next
       slot start, as its run request reaches the next run decision (*Caladesi-SJS interface*, 'Run control and
       tables').
     - ``stalls`` (words in cycles 1,535, 0, 1 and 5 while a readout waits, a clear while bypassed bins are in
       the pipeline, an abandoned sweep), ``config`` (random bypass bits), model tests
   * - EC-2
     - serious
     - A rebuilt base that is not release 1.2's final layout, after a change of a tool, the flow or the RTL,
       would take a patch list written for other instances and nets.
     - The patch stage compares the rebuilt final DEF with the committed fingerprint of release 1.2's layout
       and stops on any difference.
     - ``make patch-layout``; the fingerprint's self-test (a cell moved by one site, a wire end, a via, a power
       stripe, a fill shape), in CI
   * - EC-3
     - serious
     - A spare of the wrong kind, a spare already used, or a spare in another band, whose wires would cross an
       SRAM row.
     - ``eco/check_patch.py`` refuses each entry before the stage edits anything.
     - the list check in ``make patch-layout``; its self-test (wrong kind, a spare used twice, a base cell
       named as a spare, a spare across an SRAM row, a spare used in the base), in CI
   * - EC-4
     - serious
     - A used flip-flop's ``RESET_B`` left on its tie cell, or joined to the memory test's reset of the collars
       beside the corrector's rows: the register would keep its value through a function reset.
     - Each used flip-flop's ``RESET_B`` joins a leaf of the function's reset tree beside its group. The list
       check refuses a flip-flop without a ``RESET_B`` entry, or with one on a tie net or on the memory test's
       reset.
     - the list check's self-test; sign-off ``equiv`` and ``rtl``; the ``rtl`` faults of a lost reset in sign-
       off
   * - EC-5
     - moderate
     - Scan shift with the used spare flip-flops: a patch that touched their clock, scan input or scan enable
       would take them off their chains.
     - The list check refuses entries on those pins; the flip-flops keep their places on the chains.
     - scan shift through all eight chains of the patched netlist (``make patch-check-scan``)
   * - EC-6
     - moderate
     - Equivalence and ``rtl`` with the RTL's three new registers on spare flip-flops named ``spare18_flop_0``,
       ``spare19_flop_0`` and ``spare20_flop_0``.
     - Sign-off pairs registers by function as well as by name, and both checks pass on the patched layout.
     - sign-off ``equiv`` and ``rtl`` of runs r26 to r28
   * - EC-7
     - serious
     - The router moves neighbouring wires and clock trunks when it routes in a routed database, so a change of
       a few nets could reroute many.
     - In the patch session every other net is special wiring with its own shapes, and only the changed nets'
       entries of that session go into the base DEF.
     - sign-off ``frozen`` and the ``nets_rerouted`` goal; the splice report
   * - EC-8
     - moderate
     - An antenna on a new wire, whose only repair in the flow, a diode, would be a new cell.
     - The router's antenna check and sign-off's run on the patched layout. A violation would be mended by
       routing the net on other layers. None was found.
     - the patch stage's antenna report; sign-off ``antenna`` and ``drc``
   * - EC-9
     - moderate
     - New wires beside the metal fill break its spacing, and fill taken out could leave a window under its
       density minimum on the changed layers.
     - Fill within 1.0 um of a new wire or via is removed, 70 shapes on Metal2 to Metal4, and the density deck
       runs on the patched GDS.
     - sign-off ``drc``; the density run of release 1.3 (run r26)
   * - EC-10
     - moderate
     - A held net that the router moved anyway would change the layout outside the patch unseen.
     - Held nets are not written back, and the frozen check compares every layer that it names.
     - sign-off ``frozen``; the probe of run r26 with Metal1 to Metal5 named, which listed the 29 nets and the
       fill and nothing else; the mask comparison (no instance moved)
   * - ECO-1
     - serious
     - A ``[frozen]`` table that names the layers a change may touch: the check holds the named layers
       unchanged, so it would fail on every patched wire.
     - ``layers`` names what must not change: TopVia1, TopMetal1, TopVia2 and TopMetal2. Metal5 and Via4 are
       left out because two changed nets lose their Metal5 segments (run r26).
     - sign-off ``frozen``
   * - ECO-2
     - serious
     - A change made in ``rtl/``, the bench or the flow would leave release 1.2 unbuildable from this tree and
       sign off the base with the new RTL.
     - Every RTL, model and bench change is a patch in ``eco/`` that ``make`` applies to a copy.
       ``signoff/sjs.toml`` keeps signing off release 1.2, and ``signoff/sjs_eco.toml`` signs off release 1.3
       with the same limits, a frozen table and its own goals.
     - ``make signoff`` runs both configurations
   * - ECO-3
     - moderate
     - No tool computes a functional patch, and a comparison of two syntheses marks whole cones.
     - The patch list is written by hand from the RTL patch, and ``equiv`` against the patched RTL's synthesis
       proves it.
     - sign-off ``equiv``
   * - ECO-4
     - serious
     - A used flip-flop's reset chosen by nearness: the collars beside the corrector's rows run on the memory
       test's reset.
     - The reset is chosen by the RTL register's reset, a leaf of ``rst_n``.
     - as EC-4
   * - ECO-5
     - serious
     - A spare or tie net left ``dont_touch`` stops the edit, and a net that loses a pin keeps a dangling wire
       if it is not routed again.
     - The stage lifts ``dont_touch`` on the used spares and the tie nets that they leave and sets it again
       after. Every net that gains or loses a pin is routed again, the tie nets included (29 nets).
     - the stage's log; the ``nets_rerouted`` goal
   * - ECO-6
     - moderate
     - A patch on the router's database: sign-off and the open tools read DEF.
     - The stage starts from the base's final DEF and writes a DEF.
     - ``make patch-layout``
   * - ECO-7
     - moderate
     - A gate with more sinks than the fanout limit of 8: holding the accumulator at zero through its clear
       drives 19 stored bits.
     - The phase gate's enable is closed instead, one sink. The list check holds every changed net to 8 loads.
     - the list check; sign-off ``electrical``
   * - ECO-8
     - moderate
     - A patch that uses one group up, or the one-a-group cells of neighbouring groups, leaves a neighbourhood
       without that kind of spare.
     - No multiplexer, ``o21ai`` or buffer is taken from two neighbouring groups. The floorplan check reports
       the reach of the spares left, and the integration notes name the regions without a kind within 200 um.
     - ``make patch-check-floorplan-final``
   * - ECO-9
     - serious
     - An unreset or wrongly reset bypass register changes no port, because every start needs a control word
       and both context bits load before their first use, so the bench cannot see it.
     - The lost resets are sign-off faults caught by ``rtl``. ``equiv`` compares resets, the gate-level runs
       start from random states, and the four-state check runs on the patched RTL.
     - sign-off ``faults``, ``equiv``, ``rtl`` and ``gatesim``; ``make patch-check-xprop``
   * - ECO-10
     - moderate
     - A patch without a test that shows its reason.
     - The RTL patch's commit (f499751) names the bench run that fails on release 1.2's RTL,
       ``test=stalls,seed=2``.
     - ``stalls``
   * - ECO-11
     - moderate
     - A patch mixed into the base's timing ECO stage would change release 1.2's database.
     - The patch is a stage of its own, after the timing ECO stage, the filler cells and the metal fill, on
       their final DEF.
     - ``make patch-layout``
   * - SG-1
     - serious
     - The locked bench requires a latency of 12 and the trailer in cycle 1,037 at 16 rotations
       (``mbist_then_function``) and stalls the output for exactly 498 cycles. The CORDIC's stages of three
       rotations go from +0.458 ns to about -0.55 ns at 7.69 ns. Two rotations a stage make eight stages, a
       latency of 14 and the trailer in cycle 1,039, which fails the locked bench on the RTL and both
       netlists and cuts the stall allowance to 496 cycles.
     - The cycle schedule at the ports stays release 1.3's (bin 0 in cycle 13, the trailer in cycle 1,037,
       498 stall cycles). A rotation stage closes by a faster add-subtract structure or by moving work
       between stages without moving a cycle at the port. Release 2.0 needed neither.
     - the locked bench's twelve runs on the RTL and both netlists, ``mbist_then_function`` and the 498-cycle
       stall of ``stalls`` among them
   * - SG-2
     - serious
     - Each collar compared ``A_DOUT`` through an exclusive-or and an eight-input reduction into its register
       in the cycle in which the read data appear. That path closed at +0.350 ns (run r15) and +0.446 ns (run
       r21) at 8.70 ns, about -0.6 ns at 7.69 ns, and the plan's list of paths left it out.
     - The memory test's compare is on the list. A compare moved one cycle later must keep ``mbist_done`` at
       edge 10,255 within the test's guard cycles. Each compare register serves four pins, and the sixteen
       results join the fail flag one cycle later with a registered read flag, so the flag sets at the same
       edge (specification, 'Collars').
     - first placement at 7.69 ns with paths by unit (-0.41 ns in run r30, -0.18 ns in run r31 with ideal
       clocks, +0.42 ns after the layout); sign-off slack of the final layout (+0.272 ns in the recorded
       sign-off run r33, and the release run r34); ``mbist``, ``mbist_faults`` and ``mbist_then_function``
   * - SG-3
     - moderate
     - Sign-off's lock check compares any checkout with the current lock beside it. A clean checkout of
       decbd9d holds the limits at 8.70 ns, release 1.2's bench and no bypass vectors, so its sign-off fails
       the lock, and the lock cannot stand as a pending row.
     - An old release is rebuilt and signed off from a clean checkout that stands alone, as the README and
       the release notes say. Release 1.3 was rebuilt so from decbd9d.
     - run r29, the rebuild of decbd9d from a standalone checkout; sign-off ``lock``, which fails beside the
       current lock
   * - SG-4
     - moderate
     - The floorplan check holds the placed utilization without the memory test and the spares within 0.54
       plus 0.04. Release 1.2 placed at 0.565, which leaves about 24,900 um2, near what a third multiplier
       stage (about 256 flip-flops) and two more CORDIC stages (about 120) take before the repair area of a
       tighter clock.
     - The specification states the area budget at the fixed outline and counts each change against it.
       Area is recovered at its cause, as synthesis at high effort did (5,745 um2 less). The bound is derived
       again from a trial global route without overflow before a change goes past it.
     - floorplan check in CI at each placement; global-route overflow; specification ('Area at the fixed
       outline')
   * - SG-5
     - minor
     - The 23 faults of the bypass were edits keyed to exact RTL text in modules that the speed grade might
       re-time. An edit that no longer matched would plant nothing, which only ``make signoff`` would show,
       since CI did not run the faults check.
     - The faults are planted in ``rtl/`` under the sign-off configuration, and the faults check joins CI's
       function step, which runs after the layout because three of the faults are seen only by the RTL
       check.
     - CI's function step (sign-off ``faults``)
   * - SG-6
     - minor
     - Adding ``+period_ns=7.69`` to the bench runs renames all twelve, since a run is named by its plusargs
       and sign-off already passes the period from ``design.json``, so records and rows keyed to the old names
       stop matching. 1 / (1,536 x 7.69 ns) is 84.66 kHz, not 84.6.
     - The period comes from ``design.json`` alone, and the A-line rate is stated as 84.7 kHz.
     - run names in CI's bench report unchanged; ``make check-bench-runs``
   * - SG-7
     - serious
     - A locked file (the bench, the model, the vectors or the limits) changed in the merge of release 1.3 or
       later, so that release 2.0 would be checked against a bench other than release 1.3's.
     - The merge applies release 1.3's patches so that every locked file equals its locked copy, and the
       limits at 7.69 ns come from the lock.
     - sign-off ``lock``, in CI
   * - SG-8
     - serious
     - A bench run dropped from ``design.json``, or its seed or plusargs changed, leaves every remaining run
       passing while a case of release 1.3 is no longer run.
     - An own check compares ``design.json``'s bench runs with the twelve runs of release 1.3 and fails on
       any difference.
     - ``make check-bench-runs`` and its self-test, which fails once on a changed list; CI's bench report
   * - SG-9
     - serious
     - A CORDIC re-balance that needs a seventh rotation stage gives a latency of 13 and the trailer in cycle
       1,038, which the latency limit of 14 accepts. The stall allowance drops to 497 cycles, so a stall of
       498 cycles moves the trailer into the next slot.
     - None needed. No re-balance was made, and the corrector keeps six rotation stages. A re-balance must
       keep every cycle at the port (SG-1).
     - the locked bench's twelve runs: ``mbist_then_function``, which fails unless the latency is 12 and the
       trailer leaves in cycle 1,037, and the 498-cycle stall of ``stalls``; the ``latency_cycles`` goal
   * - SG-10
     - moderate
     - A deeper engine pipeline adds a cycle to every pass for each added stage, about 16 cycles on delta's
       ready cycle, and takes from the 341 cycles of margin before the slot ends.
     - None needed. The butterfly keeps its four stages, and no deeper pipeline was built.
     - ``bench_delta_cycles`` goal (at most 1,535), 1,194 cycles in the locked bench
   * - SG-11
     - moderate
     - A stage boundary moved in the engine could let a pass read an operand before the previous pass has
       written it.
     - None needed. A pass starts only after the previous one's last write, whatever the pipeline's depth,
       and no engine stage moved.
     - bit-exact bench runs (``workload``, ``corners_tone``, ``errors``)
   * - SG-12
     - serious
     - At 7.69 ns the 512x64's read path at slow, at the table's corner (6.73 ns of access), leaves 0.02 ns
       for the wire after the derate and the capture register's setup, without the early SRAM clock.
     - The SRAM clock keeps its lead of 0.40 ns, which leaves 0.42 ns (0.37 ns at the final tree's least
       lead, 0.35 ns), and the capture registers stand at the pin edge (specification, 'Read path' and
       'Clock lead').
     - specification's arithmetic; sign-off slack (runs r33 and r34)
   * - SG-13
     - serious
     - The new tree leads the SRAM clocks by other amounts than planned (0.39 to 0.60 ns at slow in run r31,
       0.35 to 0.48 ns in the final layout) and by about half at fast. Hold repair that counts on the larger
       lead at slow leaves too little delay for the 0.35 to 0.42 ns of ``A_DIN`` hold at fast, and a larger
       lead costs setup on every path into the SRAM inputs.
     - The lead stays at 0.40 ns. The specification works the input hold at both corners and at the least
       and largest lead, and with the inputs' setup needs a path into ``A_MEN`` still has 6.57 ns.
       Hold is repaired and signed off at both corners.
     - sign-off hold at slow and fast (+0.359 and +0.120 ns in the recorded sign-off run r33, and the release
       run r34)
   * - SG-14
     - moderate
     - The calibration window's ports keep their 4.3 ns budget, so a calibration input has 3.14 ns inside the
       block at 7.69 ns. ``cal_data[13]`` to the sample packer closed at +0.705 ns at 8.70 ns, about -0.31 ns
       at 7.69 ns.
     - The budgets stay in ns in the lock, only shallow logic stands behind a port, and synthesis and repair
       size these paths for 7.69 ns (the capture's worst path +0.464 ns in run r33).
     - sign-off ``sdc`` and ``slack`` (runs r33 and r34)
   * - SG-15
     - moderate
     - The clock tree is built anew on the new placement, so hold paths that passed in release 1.3
       (+0.126 ns at fast) can fail at fast.
     - Hold repair runs after the new tree, at both corners.
     - sign-off slack at fast (+0.120 ns in the recorded sign-off run r33, on a layout with 193 hold cells,
       and the release run r34)
   * - SG-16
     - serious
     - A respin places the pins anew, so a pin could move or change its layer, or the order could change, and
       release 2.0 would no longer take release 1.3's place in the chip.
     - The footprint check holds the LEF to release 1.3's pin table (``views/sjs_1_3.pins.csv``): the LEF's
       size, every pin's place and layer, and the pin order.
     - the footprint check and its self-test, which fails on a moved pin
   * - SG-17
     - serious
     - The memory test runs at 7.69 ns on the BIST ports. With the compare one cycle later, the fail flag
       could set one edge late or take a compare of a cycle without a read, and the bound on ``A_BIST_EN``
       shrinks to half of 7.69 ns.
     - The compare registers load in every cycle of a test, the read flag is registered beside them, and the
       fail flag takes both at the next edge. The bound on ``A_BIST_EN`` is 3.84 ns.
     - ``mbist``, ``mbist_faults`` and ``mbist_then_function`` at 7.69 ns; sign-off slack
   * - SG-18
     - moderate
     - A clone of the output-ready enable or the phase step, made to meet 7.69 ns, that is not equivalent to
       the RTL (another reset or enable on the clone).
     - Clones come from placed timing only and are proved equivalent. Release 2.0 needed none.
     - sign-off ``equiv`` and ``rtl``
   * - SG-19
     - moderate
     - The spares' reach on the new placement. The first placement at 7.69 ns stopped in the spare step,
       because a covering group, moved past the memory test controller's region after all places had been
       chosen, left a divider flip-flop out of reach (run r30).
     - Covering groups are placed one at a time, and a group that meets a keep-out moves to the side that
       keeps its flip-flop in reach, so the next flip-flop is judged against where it stands.
     - floorplan check at placement, in CI, and on the final layout
   * - SG-20
     - serious
     - The tree built anew moves a leaf whose driver stands across an SRAM row to the nearest net of its
       level on its own side, and that net's driver can be weak and far along the band. A clock gate whose
       far registers (over 300 um north or south, or past an SRAM row) lie in two bands gets one copy at
       their mean, on one side of an SRAM row. The own clock report of the first clean-checkout sign-off at
       7.69 ns (run r32) found 8 of 9,880 clock pins over 150 ps at typical: a leaf of the south strip on an
       ``sg13g2_buf_2`` 605 um east (206 ps), and a leaf of the capture's holding-register gate copy across
       the work store row (155 ps).
     - A gate's far registers get one copy for each band that holds them, and the new driver of a moved leaf
       is at least as strong as the leaf (commit de2c889). Every clock pin is within 150 ps at typical, the
       worst at 102 ps.
     - the own clock report in ``make signoff`` (runs r33 and r34)
   * - PR-1
     - serious
     - The plan put the 54 spare flip-flops behind a clock gate with a tied enable, for at most 0.32 mW. In
       ``func``, where ``scan_en`` is 0, that gate gives them a constant clock, so every stage stops on an
       unclocked register pin, and a metal-only change that ties the enable again opens the gate for every
       spare behind it.
     - Not made. The spares stay ungated sinks of the clock tree (specification, 'Spare flip-flops').
     - placement's constraint check; sign-off ``clocks`` and ``electrical`` (run r37)
   * - PR-2
     - serious
     - The plan answered a new mutant survivor with a new test or a listed survivor. The locked bench already
       holds the twelve runs that sign-off takes, and a release run allows nothing open. The mutant proofs
       cut out the SRAMs and do not decide through the butterfly's products, so a mutant in the enable of the
       twiddle register or of the second twiddle register could survive, with three survivors already
       counted against the bar of 26 of 30.
     - Each new enable either makes the locked bench fail when it is wrong, or changes a cone without an SRAM
       or a multiplier, so that the proof decides. The mutant check runs on each change, and its survivors
       are counted against both bars (26 of 30 over all modules, 14 of 20 in control logic).
     - sign-off ``mutants`` in CI on each change; run r37 (PW-12)
   * - PR-3
     - serious
     - A goal of 31.3 mW was release 1.3's figure at 8.70 ns. Scaled by the clock it is 35.41 mW, release
       2.0's figure, so nothing had regressed, and the losses found add up to about 2.5 to 3.5 mW, not the
       4.1 mW that goal needs. The estimates were per sustained slot, while sign-off averages over the whole
       workload run (19,480 cycles, ten sweeps), so the twiddle reads' 3 mW is about 2.3 mW over the run, of
       which about 1.6 mW can be recovered. The kit's clock power table is keyed to the functional port's
       enables alone, so the BIST port's idle read enable costs nothing.
     - The limit is 33.0 mW, derived from the losses found over the whole run. Release 2.0's power is
       analysed before any RTL change, every estimate is made over the run, and a shortfall is stated in the
       run record.
     - sign-off ``power`` against the limit (run r37); the analysis of release 2.0's power (run r35)
   * - PR-4
     - moderate
     - Holding the reference word saves nothing, because the product pass reads each of the 64 reference
       words once a sweep. The butterfly's four stages and the CORDIC's data stages are already gated by
       their valids, so isolating their operands gains little while their inputs hold.
     - The reference word is no candidate, and valid gating is credited only with the bubble cycles left.
     - run r35
   * - PR-5
     - moderate
     - The plan let savings be measured at placement, but a saving of the clock tree or of a gate's place does
       not exist before the tree is built.
     - Clock-tree and gate-placement savings are measured only on a routed layout with its tree. SRAM and
       logic changes are measured at placement or later.
     - run records r35, r36 and r37
   * - PR-6
     - minor
     - A proof that does not decide costs about a minute, so enables deep in the engine could push CI's
       mutant step past its time.
     - Enables are kept local to the module that owns them, and CI's time is reported with each change.
     - CI's mutant step on each change
   * - PW-1
     - serious
     - A power figure taken from a window of the workload run, from another bench run, or with port loads or
       drivers other than the locked ones, reads less or more with no change in the design, so the limit
       could be shown met without a saving.
     - The power settings stay release 2.0's, their generated feed points aside: the ``workload`` run in
       full, no window, the typical corner and the locked loads and drivers. The memory test's power is
       reported on release 2.0's window of ``mbist`` and is not held to the limit.
     - sign-off ``power`` and ``lock`` (run r37); the run records state each estimate's method
   * - PW-2
     - serious
     - A twiddle word kept in the twiddle register or the second register that survived a stop and a
       twiddle packet would turn the first butterflies of the next correlation by a twiddle of the old
       table. In a pass of one word the second register holds a word of no use there, so a twiddle register
       that took it would turn every other butterfly by the wrong twiddle.
     - Every pass reads each word that it uses before that word's first use, so the two registers carry
       nothing from one pass to the next, and a rewritten table takes effect at the next correlation's first
       pass, as in release 2.0. Twiddle packets are taken only while stopped, when no correlation runs. In a
       pass of one word the twiddle register loads only at its read and keeps its word.
     - ``config`` and ``stop`` (a twiddle reload before a start, later sweeps bit-exact); ``workload`` and
       every bit-exact run, in which a word kept past its pass turns butterflies by another pass's twiddle.
       With the one-word term dropped from the twiddle register's enable, 11 of the locked bench's 12 runs
       fail (commit 44c6386).
   * - PW-3
     - serious
     - The memory test writes its patterns into the twiddle store while the function is held in reset. A
       twiddle word kept in either twiddle register through the test would carry a pattern or a reset value
       into the first correlation after the reload.
     - The function's reset clears the twiddle register and the second register and invalidates both
       tables, so a start needs a reload, and the first pass after it reads every word before its first
       use.
     - ``mbist`` (reload, then two sweeps bit-exact); ``mbist_then_function`` (reset, reload, four sweeps
       bit-exact); ``resets``
   * - PW-4
     - moderate
     - A butterfly order that repeats a twiddle word, the other way to save reads, could read an operand of
       the next pass before the previous pass has written it.
     - None needed. No reorder was made, the butterfly order is release 2.0's, and a pass starts only after
       the previous one's last write.
     - bit-exact runs (``workload``, ``corners_tone``, ``errors``); the ``bench_delta_cycles`` goal
   * - PW-5
     - moderate
     - A read enable formed from the memory enable (``A_REN`` = ``A_MEN`` and not ``A_WEN``) that falls in the
       cycle of a read, on the functional or the BIST port, or that changes in the three cycles around a
       change of ``A_BIST_EN``, where the datasheet allows no access, loses a read or makes one.
     - None needed. The change was built and not kept (PW-13). ``A_REN`` stays the inverse of ``A_WEN`` as in
       release 2.0, and the BIST port is unchanged.
     - every bench run under the SRAM models' rules; ``mbist``, ``mbist_faults`` and
       ``mbist_then_function`` for the BIST port and the rule on ``A_BIST_EN``
   * - PW-6
     - serious
     - Write data gated by destination with a select that changes an edge before or after the data would put
       zeros or a half-packed word on ``A_DIN`` in the cycle of a write, for example at the first pair of a
       sweep in the other buffer, at the first table pair after bins, or at the first write of a pass to the
       other work store.
     - ``sweep_write_select`` and ``table_pair`` load with each pair's address, at the edge that raises the
       write, so the pins of the macro written carry the word in the cycle of every write. The engine's gating
       of the work stores' data was built the same way and taken out again for its wiring beside the
       butterfly (specification, 'Power at 7.69 ns').
     - ``workload`` (both sweep buffers, every pass), ``config``, ``stop`` and ``resets`` (tables after bins
       and after a reset), ``mbist_then_function``, bit-exact on the RTL and both netlists
   * - PW-7
     - serious
     - A clock gate closed in the cycle in which its registers must load, under output stalls, back-to-back
       sweeps, a stopped run or the bypass toggled, loses a word.
     - The only gates changed are the twiddle register's and the new one of the second register. They open
       with flags two cycles after the request (the read flag, ``twiddle_use2`` and ``twiddle_single2``), as
       release 2.0's one gate did with the read flag, and follow the engine's own pass sequence, which none
       of these cases reaches. No gate of the ingress, the sequencer or the corrector changed.
     - ``workload`` (back-to-back sweeps), ``stalls``, ``waitsink``, ``rewrite``, ``stop``,
       ``mbist_then_function`` (the bypass toggled at random), bit-exact on the RTL and both netlists
   * - PW-8
     - moderate
     - A gate above the engine's leaf gates, enabled from the engine's state over a long wire, can arrive late
       at the clock-gating check at 7.69 ns, and a gate that takes an SRAM's clock with it moves that SRAM's
       lead, which carries the 512x64's read path.
     - None needed. No unit-level gate was built (specification, 'Power at 7.69 ns'). A later one must meet
       the gating check, keep its test enable on ``scan_en`` and leave the SRAM clocks on their taps.
     - sign-off ``slack``, with the gating check, and the own clock report's SRAM clock lead (run r37)
   * - PW-9
     - serious
     - Downsized cells or hold buffers, or a tree built anew on release 2.1's placement, shorten hold paths
       that passed at fast in release 2.0 (+0.120 ns in run r33), the SRAM inputs most, which need 0.35 to
       0.42 ns of hold at fast.
     - No cell is downsized for power. The tree is built anew with the layout, and hold is repaired after it
       at both corners, as in release 2.0.
     - sign-off hold at slow and fast, release 2.1's recorded sign-off (run r37):

       +0.280 ns at slow and +0.103 ns at fast
   * - PW-10
     - moderate
     - Sign-off's extraction leaves out the metal fill, which slows the wires, so a downsized path can pass
       sign-off and miss in the flow's extraction with the fill (+0.272 ns against +0.220 ns at slow in
       release 2.0, run r33).
     - No cell is downsized for power, and setup must stay non-negative in both extractions.
     - the flow's final timing with the metal fill and sign-off ``slack``, release 2.1's recorded sign-off
       (run r37):

       +0.226 ns in the flow's extraction with the fill and +0.313 ns in sign-off
   * - PW-11
     - moderate
     - A saving of gates above the leaves or of smaller leaf buffers, estimated at placement before the tree
       exists, counted toward the limit.
     - None needed. Clock-tree and gate-placement savings count only as measured on a routed layout with its
       tree (PR-5), and release 2.1 claims none.
     - the analysis of release 2.0's power (run r35)
   * - PW-12
     - moderate
     - A mutant of the twiddle fetch, of a twiddle register's enable or of a write-data select whose proof
       does not decide, because its cone holds an SRAM or a multiplier, survives against bars that already
       count three survivors.
     - A wrong fetch or a wrong enable of either twiddle register gives a butterfly a stale or wrong word,
       and a wrong select writes low data or misses a write, so the locked bench fails on each. On the first
       form of the twiddle saving the mutant check left release 2.0's three survivors (the sequencer's
       ``pending_no_peak`` never reset, and two in the engine's request logic) and no new one (run r36).
     - sign-off ``mutants`` in CI on each change, and release 2.1's recorded sign-off (run r37):

       29 of 30 and 18 of 20 caught, the same three survivors
   * - PW-13
     - serious
     - Sign-off's power check evaluates each SRAM's clock-power conditions from the high fraction of
       ``A_MEN``, ``A_WEN`` and ``A_REN``, each alone, as if the pins were independent. With ``A_REN`` made
       from the other two (``A_MEN`` and not ``A_WEN``), it counted about 15% of the reads' energy and read
       25.86 mW where the kit's tables give about 33.5 mW (run r36), 7.6 mW under them for a change worth
       0.18 mW.
     - ``A_REN`` stays the inverse of ``A_WEN`` as in release 2.0. The run records give both sign-off's figure
       and the figure by the kit's tables.
     - run r36, with both figures
   * - PW-14
     - serious
     - The first form of the twiddle saving chose between two held words at the butterfly's twiddle input.
       That choice pulled the butterfly's twiddle registers away from the product logic toward both held
       words, synthesis built the product paths about 44 cells deep (release 2.0: 36), and the products
       ended at -0.065 ns in the flow's extraction with the metal fill (run r36).
     - A butterfly that does not read takes its word through the twiddle register from a second register,
       which keeps the word of the butterfly before the last one, so the butterfly's input is release 2.0's
       twiddle register again (commit 44c6386, specification, 'Correlation engine'). The repair stage keeps
       a setup margin of 0.40 ns (commit 1539e78).
     - the flow's final timing with the metal fill and sign-off ``slack`` (run r37):

       +0.226 ns with the fill, +0.313 ns in sign-off, the butterfly's worst path at +0.325 ns

Derivative sjs_c
----------------

The plan of ``sjs_c``, release 2.1's netlist in an outline of the same width and less height, built and signed
off beside ``sjs`` from the same tree, was reviewed before design work against the requirements, the
specification's floorplan, SRAM timing, grid, fill, clock tree, spare and utilization sections, the flow's
macro, band, pin and placement scripts and settings, the floorplan check, the sign-off configurations and the
sign-off command's help on locks, pending rows and levels (SD-1 to SD-8). Each of these held for the plan as
written and is fixed in it. The cases that the shorter outline raises in the layout and sign-off were added
(SD-9 to SD-20), each with its fix in the specification, the flow or the sign-off configuration. SD-9 and
SD-10 were seen in the trials of run r41, and SD-14 guards against a change that ``sjs_c`` did not make. The
recorded sign-off of both configurations, run r42, covers the checks that the last column names.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SD-1
     - serious
     - A die of 246 rows (1,571,038 um2) did not fit the plan's own floorplan. At release 2.1's band heights
       the rows from work store 0 to the north band take 108 rows besides the engine band's 47, and the north
       band 60, which leaves 31 rows under work store 0. Between the window store's halo and work store 0's
       that gave two cell rows to the window store's 64 capture registers (about 1,075 um of row), its
       collar's 47 registers and up to 70 hold cells, a stack that needs 34 rows.
     - The locked die area is that of 249 rows, 1,649.28 x 963.90 um (1,589,741 um2, 7.6% under ``sjs``).
       Fewer rows come only from the north or engine band where the analysis of release 2.1 shows room, at
       6,234 um2 of die a row. Measurement changed the fix: release 2.1 has 144 registers at the window store's
       read pins after placement and 192 in the final layout, not 64 (run r40), and with 34 rows under work
       store 0 the 5 rows over the window store overflowed and global route failed (run r41, trials A and B).
       The 249 rows stay, with the south strip at release 2.1's 18 rows, the window store on the core's edge
       and 13 rows taken from the north band, which release 2.1 filled to 0.479 (specification, 'Derivative
       sjs_c').
     - sign-off goal ``die_area_um2`` on ``sjs_c`` (run r42: 1,589,741 um2); runs r40 and r41
   * - SD-2
     - serious
     - The IR-drop feed points of ``sjs`` (420, written from its DEF, up to y = 971.6 um) stand in a power file
       that its configuration includes. Included files add up and cannot be overridden, so ``sjs_c`` would
       carry about 42 points off its die, and the drop check would fail or judge a wrong feed.
     - ``sjs_c`` includes its own power file, written from its own final DEF by ``flow/power_sources.py``
       (378 points, nine on each strap). The power file of ``sjs`` stays as it is.
     - sign-off ``ir`` on ``sjs_c`` (run r42: 0.060%, 189 feed points a net)
   * - SD-3
     - serious
     - The band script and the floorplan check made a band only as wide as both SRAM rows that bound it, so
       with the window store in a full-width south band every cell east of it would stand in no band. Its
       flip-flops would fail the check, and no spare group would be placed there. The check also read the
       settings and limits of ``sjs`` by fixed paths, and would fail ``sjs_c`` on aspect (1.73 against 1.6)
       and utilization (0.62 against 0.54).
     - A band is a strip between full-width SRAM rows, or between one and the core's edge, and the rows beside
       an SRAM row that leaves part of the core open form a band of their own. The check, the band script and
       the spare script take the configuration's settings and limits, and the aspect and utilization bounds
       of ``sjs_c`` come from its band plan. The final DEF of ``sjs`` stays byte-identical to release 2.1's.
     - floorplan check and its self-test (18 cases) on both configurations in CI; ``check-release-layout`` in
       ``make signoff``
   * - SD-4
     - moderate
     - Timing within 5% of the period at global route accepted -0.385 ns, where the route stage stops at
       -0.25 ns and release 2.1 reads +0.2 ns, and the product paths lose about 0.45 ns more to extraction and
       0.09 ns to the fill.
     - The outline is fixed only after a trial that routes globally without overflow with timing at least
       as good as release 2.1's there, and is laid out to the end with non-negative setup at slow in the
       flow's extraction with the fill. The chosen layout reads +0.015 ns on the global routes and +0.288 ns
       after the route stage's repairs, where release 2.1 reads -0.044 and +0.155 ns in the same flow, and
       +0.241 ns against +0.226 ns with the fill.
     - run r41 (trial C); sign-off ``slack`` on ``sjs_c`` (run r42: +0.336 ns at slow)
   * - SD-5
     - moderate
     - The channel was judged against 250 drawn tracks, but after the router's layer adjustments the 60 um
       channel holds about 150, so the headroom was overstated by about 100 tracks.
     - The load of the channel and the side margins is judged against the capacity that the router reports
       on each edge.
     - run r40 (about 147 to 149 tracks at the work row and 155 to 170 at the table row, which release 2.1
       loads with 158 and 177 to 183 wires); run r41 (the global route of ``sjs_c`` read edge by edge, with
       150 to 156 wires on 145 to 153 tracks in the channel at the work row and 164 to 167 on 155 to 170 at the
       table row, 11 and 12 tracks over at the tightest boundary against release 2.1's 12 and 28)
   * - SD-6
     - moderate
     - The locked pending row was ``*``, so any item of ``sjs`` could stand open, and a regression of ``sjs``
       would end in SIGNOFF OPEN with exit 0.
     - The locked row is ``sjs_c:*``.
     - ``signoff lock``; the sign-off of ``sjs`` in every ``make signoff``
   * - SD-7
     - moderate
     - The plan let CI grow to 30 minutes against its aim of 20, and left out the equivalence check of the
       placed netlist of ``sjs_c``, whose buffers and scan order differ from those of ``sjs``.
     - The two placements run side by side after the shared synthesis, CI keeps its aim of 20 minutes, and
       the placed netlist of ``sjs_c`` is proved equal to the RTL.
     - the equivalence step of ``sjs_c`` in CI; the test command took 18 min 31 s from a clean clone of
       commit 369e33c with an empty home folder, against 18 min 50 s before ``sjs_c``
   * - SD-8
     - moderate
     - The plan withheld ``sjs_c`` after three missed attempts, where the requirements let hand-off and
       release go on from the best routed database, with the README saying that it is not signed off.
     - After three well-founded misses the best outline stays listed with its figure and cause, and the
       hand-off and release of ``sjs_c`` go on from that database, marked as not signed off at its area goal.
     - the pending list; the README and the release notes
   * - SD-9
     - serious
     - A band too dense for its rows. The global placer sees an SRAM row as full, not as a wall, so it pushes
       cells over the row into the next band, and the channel takes the added crossings. With 5 rows over the
       window store and the rows beside it bounded at 0.2, the window-side cells went north into the engine
       band, which pushed cells over the table row: 486 nets crossed it (release 2.1: 271), and global route
       failed with 461 nets on 208 tracks (run r41, trial B).
     - Band heights are planned from release 2.1's cells in each band. The south strip keeps 18 rows and the
       engine band 47, and only the north band, at 0.479, gives rows. The band repair step still moves cells
       back to the band of most of their pins.
     - run r41 (density at placement 0.619, 0.764 and 0.601 by band, global route without overflow); the
       global route in the flow of each configuration
   * - SD-10
     - serious
     - The channel over the router's capacity at the new band heights. Release 2.1 already loads the channel
       with 158 wires on about 148 tracks at the work row and 177 to 183 on 155 to 170 at the table row (run
       r40). With the rows beside the window store open to logic, 392 nets crossed the work row and global
       route failed with 524 nets on 208 tracks (run r41, trial A).
     - The rows beside the window store stay free of logic, and the crossings of each SRAM row are counted
       again for the new bands.
     - runs r40 and r41 (192 and 251 nets across the work and table rows against 191 and 271; global route
       without overflow, the channel 11 and 12 tracks over its capacity at the work and table rows against
       release 2.1's 12 and 28, and each side margin at most as far over as in release 2.1)
   * - SD-11
     - moderate
     - A north or south input whose buffer finds no row at its pin drives a long wire into the block, as the
       scan inputs did in release 1.0 (104 fF). A south band that filled or dropped the rows beside the window
       store, under the south pins from 860 to 1,600 um, would leave those buffers without a place.
     - The rows beside the window store stay (41 rows, free of logic through global placement), the
       placement step puts each south input's buffer at its pin, and the north pins stand over the north band.
     - placement of ``sjs_c`` (run r41); sign-off ``electrical`` on ``sjs_c`` (run r42)
   * - SD-12
     - moderate
     - A spare group's reach in a reshaped band. The north band loses 13 rows and the south strip has the
       window store under it and a band beside it, so a flip-flop could lie beyond 200 um of every group in
       its own band, or a group could stand where no logic is.
     - The groups are placed by the rules of the specification's 'Count and placement' on the new bands. The
       band beside the window store holds no flip-flop and gets no group.
     - floorplan check at placement and on the final layout (26 groups, farthest flip-flop 191.6 um, on the
       layout of run r41)
   * - SD-13
     - serious
     - A clock sink hung on a leaf across a macro row. The tree builder clusters sinks through the SRAM rows,
       so with new band heights a sink of the south strip can land on a leaf of the engine band across the
       work row, as a copy of the capture's packer gate did on run r37's layout (209 ps at typical).
     - The clock tree stage moves such a sink to the nearest leaf on its own side with room and an arrival
       within 0.15 ns of its old leaf's, as for ``sjs``.
     - own clock report on ``sjs_c`` in ``make signoff`` (run r42: all 9,798 clock pins within 150 ps at typical, the worst at 110 ps)
   * - SD-14
     - moderate
     - Each bit of the twiddle register chooses ``A_DOUT[k]`` or ``A_DOUT[k+32]``, two pins about 380 um
       apart, within the 1.75 ns that the 64x64 leaves. A shorter engine band would crowd the register and
       the butterfly, whose product paths already lose about 0.45 ns to extraction.
     - None needed. The engine band keeps release 2.1's 47 rows. An outline that takes rows from it must
       time this path first.
     - sign-off ``slack`` on ``sjs_c`` (run r42: +0.336 ns at slow); run r41 (+0.241 ns at slow with the fill)
   * - SD-15
     - serious
     - Hold at fast and setup with the fill on the new wires. The placement, tree and routes are new, so hold
       at fast (release 2.1: +0.103 ns in sign-off) and setup with the metal fill, which sign-off's extraction
       leaves out, can fail on paths that passed in ``sjs``.
     - Hold is repaired at both corners after the new tree, and setup must be non-negative both in the flow's
       extraction with the fill and in sign-off.
     - the flow's final timing (run r41: +0.241 ns setup at slow and +0.130 ns hold at fast with the fill,
       168 hold cells); sign-off ``slack`` on ``sjs_c`` (run r42: +0.336 ns setup at slow, +0.113 ns hold at fast)
   * - SD-16
     - moderate
     - IR drop with fewer feed points on each strap. The TopMetal1 straps are 942 um long and are fed at nine
       points each instead of ten, 378 in all against 420, so the drop of ``sjs`` says nothing of this feed.
     - The feed points are written from the final DEF of ``sjs_c`` (SD-2), and the limit of 3% on each net
       applies as for ``sjs``.
     - sign-off ``ir`` on ``sjs_c`` (run r42: 0.060%, 0.72 mV)
   * - SD-17
     - moderate
     - A density window that the shorter die changes. The kit's density rules hold in 800 x 800 um windows
       placed from the block's corner, so a die 79.38 um shorter puts other parts of the layout into each
       window, and release 1.2's layout already broke the window minimum in one Metal2 window.
     - The density rules run on the layout of ``sjs_c`` as for ``sjs``, and the integration notes give its
       figures.
     - the density rules on the GDS of ``sjs_c`` (run r42's record: the same rules fail as for ``sjs``, the Metal2 window at (800, 564) um)
   * - SD-18
     - serious
     - A footprint check that passes on a wrong x or height. Compared at the table's own height, the LEF of
       ``sjs_c`` fails on every north pin, and a check that leaves the height out passes a wrong height or a
       north pin left at the old y.
     - The check takes the derivative's die height (963.90 um) and holds the width, every pin's name, layer,
       width and x, the order on each edge and the north pins on the new north edge. The straps are held by
       layer, width and x.
     - footprint self-test on both configurations in CI: for ``sjs_c`` a pin moved by one track, the outline
       at 1,043.28 um, the outline one row taller and a north pin left at the old y are refused, among 11 cases
   * - SD-19
     - serious
     - A setting of ``sjs`` changed by the new configuration. Both configurations share the flow and its
       settings, so a value moved in ``flow/settings/``, or a script that reads the settings anew, can change
       the layout of ``sjs``, which must stay release 2.1.
     - The values of ``sjs_c`` stand in its own folder and replace the shared ones only in its build.
       ``make signoff`` compares the final DEF of ``sjs`` with release 2.1's fingerprint.
     - ``check-release-layout`` in ``make signoff``, seen to fail once with the window store of ``sjs`` on row 7
       instead of 8 (run r41)
   * - SD-20
     - moderate
     - CI past its time. A second flow through placement, with its floorplan check, early sign-off and
       equivalence check, could push CI past its aim of 20 minutes.
     - The two placements run side by side after the shared synthesis (SD-7).
     - the test command's time: 18 min 31 s from a clean clone of commit 369e33c, 12 of 12 steps passed
