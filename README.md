# Caladesi-SJS

Caladesi-SJS is the sweep-jitter and phase stabilization block of a swept-source OCT imaging ASIC. For every
sweep it correlates a 128-sample window of the calibration-mirror fringe against a stored reference, finds
the sweep's trigger shift with a sub-sample fit, and rotates each of the sweep's 1,024 spectrum bins by the
matching phase ramp, so that phase stays stable from one A-line to the next. It is hardened as one flat
macro, `sjs`, on IHP SG13G2 with one clock, `clk_core`, at 8.70 ns (115 MHz), seven single-port SRAMs with a
built-in March C- memory test, 27 groups of spare cells for metal-only changes, and about 28,200 placed
standard cells. This is release 1.2 of the block, at commit 700e4c5. Release 1.1, without spare cells, is
commit b35635c, and release 1.0, without the memory test, is commit 7a9d8dc.

![Routed layout of sjs: the sweep buffers under the north logic band, the table stores, the engine band, the work stores and the window store, with the south pins east of the window store](doc/layout.png)

## Targets and results

Figures come from the recorded sign-off run r24 on commit 9d7d6d8 (`runs/r24-signoff-pass.rst`,
`runs/signoff.csv`), made from a clean checkout with `make signoff SIGNOFF_FLAGS=--record`, and its bench
figures from the testbench's runs. The release run r25 repeated `make signoff` from a clean checkout of the
release commit 700e4c5 and gave the same layout and figures (`runs/r25-release.rst`). Densities and the
memory test's power come from the same layout built in the working folder (`runs/r24-signoff-pass.rst`).
Release 1.1's figures are those of run r15.

| target | specification | measured |
|---|---|---|
| setup, `func` at 8.70 ns | met at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | +0.398 ns (release 1.1: +0.333 ns) |
| hold, `func` | met at slow and fast, 0.05 ns uncertainty | +0.403 ns slow, +0.126 ns fast |
| `shift` at 40 ns | met at slow and fast | setup +11.17 ns, hold +0.126 ns |
| port budgets | `cal_*` 4.3 ns, `spec_*` 3.5 / 3.9 ns, `corr_*` 3.5 / 3.9 ns, `slot_*` 3.9 ns, `mbist_*` 4.3 ns, `scan_*` 10 ns | met (sign-off `sdc` and `slack`); worst port slack +0.705 ns setup, +0.139 ns hold |
| read-to-port latency | at most 14 cycles | 12 cycles (`bench_latency_cycles`) |
| slot to trailer | at most 1,536 cycles | 1,038 cycles (`bench_slot_cycles`) |
| delta ready | by slot cycle 1,535 | cycle 1,194 (`bench_delta_cycles`) |
| sustained load | at least 8 sweeps | 10 sweeps, no backpressure on the spectrum |
| memory test | all seven SRAMs through their BIST ports, at 8.70 ns, at most 10,255 cycles | 10,255 cycles (`bench_mbist_cycles`); every injected fault flags its SRAM alone |
| spare cells | groups in every band of logic rows, every flip-flop within 200 um of one in its band, 1.5 to 2% of the cell area, none moved or used by the flow | 27 groups of 18 cells, 7,495 um2 (1.7%); farthest flip-flop 192.2 um; all 486 fixed where placement put them (floorplan check on the final layout) |
| static IR drop | at most 3% per rail | 0.07% (0.79 mV on VDD), fed at 100 um TopMetal2 crossings |
| outline | 1.6:1 from 54%, fixed at RTL freeze | die 1,649.28 x 1,043.28 um (1,720,661 um2, the goal's maximum); core 1.596:1, 53.9% at freeze, 60.2% routed |
| cells | about 30,000 planned, 60,000 locked | 21,713 synthesized (`synth_cells`), 21,251 of them without buffers and ties; 28,239 placed, the 486 spares among them |
| clock-pin slew | at most 150 ps at typical | 42 ps at register pins; 104 ps at the worst tree pin (own clock report) |
| scan and clock gating | full scan, clock gating throughout | 3,186 scan flip-flops, the 54 spare ones among them, in 8 chains of 398 and 399, 61 clock gates and 14 copies |
| south input load | one buffer at each scan, test and memory test input | 2.9 to 4.0 fF, 9.6 fF on `scan_en`, whose buffer drives the scan enable tree |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 free | signals on Metal2 to Metal5; grid on Metal1, Metal5 (over the SRAMs) and TopMetal1; metal fill on Metal1 to TopMetal1; nothing on TopMetal2 |
| pins | streams on the north edge in the spine's order, scan and test south | held by the floorplan check and the LEF check |
| DRC and LVS | no marker, no waiver | 0 markers with the extra rules; LVS clean |
| power | not limited | 31.3 mW on the workload, 32.7 mW during the memory test, at typical |

## Status

Release 1.2 adds spare cells to release 1.1 and is signed off: run r24 ended in SIGNOFF PASS at the locked
limits, with the committed views equal to the rebuilt ones, and every own check passed (floorplan and spare
cells on the final layout, scan shift through all eight chains on the final netlist with every SRAM's BIST
enables held low, four-state reset, clock-tree slew at every tree pin with each SRAM's BIST clock on its
functional clock's net, hand-off views). The block is one flat level, so its timing is its flat timing. The
list of open items, `tb/pending`, is empty. The release run r25, from a clean checkout of commit 700e4c5,
passed `make signoff` with the record compared, then `signoff run signoff/sjs.toml --release` with nothing
open, then `make views` with every view check (`runs/r25-release.rst`). The commits after 700e4c5 change
documents and run records, and commit 61f0559 lets one procedure of the placement stage put each south
input's buffer at its pin, with a byte-identical layout. `doc/release.rst` describes the release. A first candidate of release 1.2, commit
1fdd9f4 (runs r21 and r23), left `test_mode` driving a buffer 118 um from its pin (16.1 fF); the placement
stage now puts a buffer back at any south input that lost its own (runs r22 and r24).

Release 1.2 changes no RTL. Its flow inserts 27 spare groups by band after global placement ('Spare cells' of
the specification), places the memory test collars' registers by their pins, which release 1.1 did not
(review R5-3), moves cells that global placement left across an SRAM row back to their band, runs at a
placement density of 0.85, puts a buffer back at any south input whose own the repairs took away, moves
clock leaves whose driver stands across an SRAM row, and bounds the reset through the synchronizers' bypass
in the flow by the shift mode's 20 ns. Synthesis reads the flow's constraints, so its netlist changed with
that bound (21,713 cells against 21,647). The bench's SRAM models
are compared with the kit's behavioural models (review R5-1).

The RTL was frozen at commit a6f35cd and changed after it twice, each change named in its commit: at commit
427f6dc for review R3-1 (read data after a write), and at commit 754cae7 for the memory test. The outline is
frozen at commit ba94b34 (core 1,629.12 x 1,020.60 um), and the flow was run again from synthesis on it after
each change. Closed: the specification, model, RTL, testbench and constraints; the memory test with its own
review cases MT-1 to MT-9; the spare cells with review cases SC-1 to SC-10; the flow from synthesis through
scan, floorplan, grid, placement, spare cells, clock tree, repair, routing, the ECO stage, filler cells,
metal fill and GDS; the whole sign-off run; the hand-off views and the spare list, committed in `views/` and
built by `make views`; the integration notes; the review cases DR-1 to DR-12, R2-1 to R2-6, R3-1 to R3-3,
R4-1 to R4-3 and R5-1 to R5-3 (`doc/design_review.rst`), each with its covering test or run.

Releases 1.1 (commit b35635c, runs r15 and r17) and 1.0 (commit 7a9d8dc, runs r10 and r12) stay buildable
from their commits.

Known gaps, none of which sign-off judges:

- The memory test does not detect data retention, neighbourhood pattern or read-disturb faults, nor faults in
  the functional port's pins and the logic that drives them, which scan does not observe either
  (*Caladesi-SJS interface*, 'Fault classes').
- A rise of `test_mode` during a memory test clears the SRAMs' `A_BIST_EN` and `A_BIST_MEN` in the same
  cycle, which the macros' datasheet forbids; the interface allows `test_mode` to change only while no test
  runs or in reset (review MT-9).
- A spare serves only logic in its own band of rows, since no wire crosses an SRAM row. The flow's
  equivalence check leaves the spares out of the netlist's copy (review SC-10); sign-off's equivalence reads
  them in.
- The block's densities are under the kit's global minimums on Activ and Metal1 to Metal5, and one Metal2
  window stays under 25% in the block's own window grid; Activ, GatPoly and TopMetal2 fill are left to the
  chip (`runs/r24-signoff-pass.rst`).
- The sign-off command's extraction does not count the metal fill. The flow's extraction with the fill and
  the sign-off corner factors reads +0.274 ns of setup slack at slow, against sign-off's +0.398 ns.
- The product's saturation at (-1.0)(-1.0) cannot show at the ports (the correlation it feeds is flat
  either way); the model's and the engine's unit tests cover it.
- The `corners_tone` run checks delta against the true shift within 32 LSB (1/8 sample), not a few LSB: with
  the specified arithmetic a shift of one sample reads -281 and +274.
- Three mutants survive and change no port behaviour (`tb/README.rst`, 'Mutants'); none lies in the memory
  test's RTL.
- Sign-off's `rtl` check rests 160 of 11,399 (release 1.1: 106 to 126) compare points, in the corrector's rotation registers or the
  butterfly's products, on 20,000 random cycles rather than a proof; `equiv` proves the final netlist against
  the synthesized one.
- At the locked 8.70 ns a slot of 1,536 cycles lasts 13.36 us (74.8 kHz); 75.0 kHz exactly needs 8.681 ns,
  which is not signed off.

## Building and testing

The repository needs the machine's tools: the `signoff` command, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout,
Verilator, the IHP SG13G2 kit under `$PDK_ROOT`, the flow platform under `$FLOW_HOME`, and Python 3.11 with
numpy and pytest (`.ci/run` installs those two).

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the SRAM models' unit bench, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with the floorplan check, equivalence of the placed netlist with the RTL and the early sign-off run, then the scan-shift and four-state checks with their self-tests |
| `make signoff` | every stage from synthesis to the GDS, the whole sign-off run, then the scan-shift, four-state, clock and view checks |
| `make views` | the hand-off views in `build/sjs/views/`: GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC, the pin-order file and the spare list; `make release-views` copies the LEF, Liberty, pin order and spare list into `views/` |
| `tb/run.sh` | every bench run in Verilator and in the simulator |

`build/` may be a link to a folder outside the checkout. Stages rerun only when the content of their inputs
changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, layout picture |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, its tests and the vector generator |
| `tb/` | top-level testbench, the bench's SRAM models and their unit bench, and the open items (`tb/pending`) |
| `tests/` | generated vectors (`tests/cases/`) and the own checks' self-tests (floorplan and spare cells, scan shift, four-state reset) |
| `constraints/` | SDC by clock and interface, one file per mode and one for the flow |
| `flow/` | layout stages, their settings, the pin-order file and the hand-off scripts |
| `tools/` | what binds the flow to its tools, with versions |
| `signoff/` | sign-off configuration, the locked limits, the density-rule and memory-test power configurations and the IR-drop feed points |
| `views/` | the release's LEF, Liberty models, pin-order file and spare list, generated by `make views` |
| `runs/` | run table and records |
