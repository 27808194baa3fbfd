# Caladesi-SJS

Caladesi-SJS is the sweep-jitter and phase stabilization block of a swept-source OCT imaging ASIC. For every
sweep it correlates a 128-sample window of the calibration-mirror fringe against a stored reference, finds
the sweep's trigger shift with a sub-sample fit, and rotates each of the sweep's 1,024 spectrum bins by the
matching phase ramp, so that phase stays stable from one A-line to the next. It is hardened as one flat
macro, `sjs`, on IHP SG13G2 with one clock, `clk_core`, at 8.70 ns (115 MHz), seven single-port SRAMs with a
built-in March C- memory test, 27 groups of spare cells for metal-only changes, and about 28,200 placed
standard cells. This is release 1.3 of the block, at commit decbd9d. Release 1.3 adds the correction
bypass (control word bit 1) to release 1.2 as a metal-only change: its layout differs from release 1.2's only
in signal wires, vias and metal fill on Metal1 to Metal5. Release 1.2, with the spare cells, is commit
700e4c5; release 1.1, without spare cells, is commit b35635c; and release 1.0, without the memory test, is
commit 7a9d8dc.

![Routed layout of sjs: the sweep buffers under the north logic band, the table stores, the engine band, the work stores and the window store, with the south pins east of the window store](doc/layout.png)

## Targets and results

Figures come from the recorded sign-off run r27 on commit b23a469 (`runs/r27-signoff-pass.rst`,
`runs/signoff.csv`), made from a clean checkout with `make signoff SIGNOFF_FLAGS=--record`, which signed off
release 1.2's layout with `signoff/sjs.toml` and release 1.3's with `signoff/sjs_eco.toml`, and its bench
figures from the patched testbench's runs. The release run r28 repeated it from a clean checkout of the
release commit (`runs/r28-release.rst`). Release 1.3 keeps release 1.2's figures (runs r24 and r25) where
this table gives one figure; densities come from run r26 and the memory test's power from run r24.

| target | specification | measured |
|---|---|---|
| setup, `func` at 8.70 ns | met at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | +0.398 ns, as release 1.2 (release 1.1: +0.333 ns) |
| hold, `func` | met at slow and fast, 0.05 ns uncertainty | +0.403 ns slow, +0.126 ns fast |
| `shift` at 40 ns | met at slow and fast | setup +11.17 ns, hold +0.126 ns |
| port budgets | `cal_*` 4.3 ns, `spec_*` 3.5 / 3.9 ns, `corr_*` 3.5 / 3.9 ns, `slot_*` 3.9 ns, `mbist_*` 4.3 ns, `scan_*` 10 ns | met (sign-off `sdc` and `slack`); worst port slack +0.705 ns setup, +0.139 ns hold, as release 1.2 |
| read-to-port latency | at most 14 cycles | 12 cycles (`bench_latency_cycles`) |
| slot to trailer | at most 1,536 cycles | 1,038 cycles (`bench_slot_cycles`) |
| delta ready | by slot cycle 1,535 | cycle 1,194 (`bench_delta_cycles`) |
| sustained load | at least 8 sweeps | 10 sweeps, no backpressure on the spectrum |
| memory test | all seven SRAMs through their BIST ports, at 8.70 ns, at most 10,255 cycles | 10,255 cycles (`bench_mbist_cycles`); every injected fault flags its SRAM alone |
| spare cells | groups in every band of logic rows, every flip-flop within 200 um of one in its band, 1.5 to 2% of the cell area, none moved or used by the flow | 27 groups of 18 cells, 7,495 um2 (1.7%); farthest flip-flop 192.2 um; all 486 fixed where placement put them (floorplan check on the final layout); release 1.3 uses 11 in groups 18 to 21 |
| static IR drop | at most 3% per rail | 0.07% (0.79 mV on VDD), fed at 100 um TopMetal2 crossings |
| outline | 1.6:1 from 54%, fixed at RTL freeze | die 1,649.28 x 1,043.28 um (1,720,661 um2, the goal's maximum); core 1.596:1, 53.9% at freeze, 60.2% routed |
| cells | about 30,000 planned, 60,000 locked | 21,713 synthesized (`synth_cells`), 21,251 of them without buffers and ties; 28,239 placed, the 486 spares among them; release 1.3's patched RTL synthesizes to 21,650, the reference of its equivalence check |
| clock-pin slew | at most 150 ps at typical | 42 ps at register pins; 104 ps at the worst tree pin (own clock report) |
| scan and clock gating | full scan, clock gating throughout | 3,186 scan flip-flops, the 54 spare ones among them (3 used by release 1.3), in 8 chains of 398 and 399, 61 clock gates and 14 copies |
| south input load | one buffer at each scan, test and memory test input | 2.9 to 4.0 fF, 9.6 fF on `scan_en`, whose buffer drives the scan enable tree |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 free | signals on Metal2 to Metal5; grid on Metal1, Metal5 (over the SRAMs) and TopMetal1; metal fill on Metal1 to TopMetal1; nothing on TopMetal2 |
| pins | streams on the north edge in the spine's order, scan and test south | held by the floorplan check and the LEF check |
| DRC and LVS | no marker, no waiver | 0 markers with the extra rules; LVS clean |
| power | not limited | 31.3 mW on the workload, 32.7 mW during the memory test (release 1.2, run r24), at typical |
| correction bypass (release 1.3) | a bypassed sweep read out as with delta 0, its trailer unchanged, bit-exact against the model | every bench run bit-exact against the patched model, the bypass cases in nine of the twelve runs; `test=stalls,seed=2` fails on release 1.2's RTL |
| metal-only change (release 1.3) | only signal wires, vias and fill on Metal1 to Metal5 differ from release 1.2 | sign-off `frozen` passed: no cell added, removed, resized or moved, base layers, placement, clock tree, pins and TopVia1 to TopMetal2 unchanged; 29 nets and the fill rerouted; changed masks Metal1 to Metal5 and Via1 to Via4, Metal5 and Via4 by removal only |

## Status

Release 1.3 adds the correction bypass to release 1.2 as a metal-only change and is signed off: run r27, from
a clean checkout of commit b23a469, ended in SIGNOFF PASS at the locked limits with `signoff/sjs_eco.toml`
(the frozen check against release 1.2's final DEF, the ECO's goals, 23 faults on the patched RTL lines and
the committed views of release 1.3 among its checks) and with `signoff/sjs.toml` on release 1.2, and every
own check of both passed (floorplan and spare cells of the final and the patched layout with the reach of the
spares left, scan shift through all eight chains of both netlists, four-state reset of both RTLs, clock-tree
slew, hand-off views, the GDS comparison by layer). The block is one flat level, so its timing is its flat
timing. The list of open items, `tb/pending`, is empty. The release run r28, from a clean checkout of the
release commit decbd9d, passed `make signoff` with the record compared, then `--release` on both
configurations with nothing open, then `make views patch-views` (`runs/r28-release.rst`). `doc/release.rst`
describes the release. The commits after decbd9d change documents and run records, and four refactorings
(6dbf1b8: one GDS rule for both releases and the ECO's patches named; 15f33a3 and 9131cb0: the patch stage's
held nets and the splice's section finder; 2f2b886: the spare list reads the patch list with the floorplan
check's reader) leave both layouts and both spare lists unchanged (byte-identical DEFs and lists, equal GDS
content).

Release 1.3's RTL, model and bench are those of release 1.2 with the patches in `eco/`; `rtl/`, `tb/`,
`model/` and the flow of release 1.2 are unchanged, so `make` still builds and signs off release 1.2. The
patch stage compares the rebuilt final DEF of release 1.2 with a committed fingerprint, checks the
hand-written patch list, connects 11 spares in four groups of the north band, routes the 29 changed nets with
every other net held, and splices them into release 1.2's DEF ('Metal-only change of release 1.3' of the
specification). The patch's commit f499751 names the bench run that fails on release 1.2's RTL. Runs r26
(the patch in the working folder: Metal5 and Via4 not held, the fill counted by `nets_rerouted`, the spares
spread, the lost resets) and r27 are recorded.

The RTL was frozen at commit a6f35cd and changed after it twice, each change named in its commit: at commit
427f6dc for review R3-1 (read data after a write), and at commit 754cae7 for the memory test. Release 1.3's
change is a patch on top (eco/rtl.patch). The outline is frozen at commit ba94b34 (core 1,629.12 x 1,020.60
um). Closed: the specification, model, RTL, testbench and constraints; the memory test with its review cases
MT-1 to MT-9; the spare cells with review cases SC-1 to SC-10; the correction bypass as a metal-only change
with review cases EC-1 to EC-10 and ECO-1 to ECO-11; the flow from synthesis through scan, floorplan, grid,
placement, spare cells, clock tree, repair, routing, the ECO stage, filler cells, metal fill and GDS, and the
patch stage of release 1.3; the whole sign-off runs of releases 1.2 and 1.3; the hand-off views and spare
lists of both, committed in `views/` and `views/1.3/`; the integration notes; the review cases DR-1 to DR-12,
R2-1 to R2-6, R3-1 to R3-3, R4-1 to R4-3 and R5-1 to R5-3 (`doc/design_review.rst`), each with its covering
test or run.

Release 1.2 (commit 700e4c5, runs r24 and r25, and from this tree in runs r27 and r28), release 1.1 (commit
b35635c, runs r15 and r17) and release 1.0 (commit 7a9d8dc, runs r10 and r12) stay buildable from their
commits.

Known gaps, none of which sign-off judges:

- The memory test does not detect data retention, neighbourhood pattern or read-disturb faults, nor faults in
  the functional port's pins and the logic that drives them, which scan does not observe either
  (*Caladesi-SJS interface*, 'Fault classes').
- A rise of `test_mode` during a memory test clears the SRAMs' `A_BIST_EN` and `A_BIST_MEN` in the same
  cycle, which the macros' datasheet forbids; the interface allows `test_mode` to change only while no test
  runs or in reset (review MT-9).
- Release 1.3 changes Metal5 and Via4 as well: two nets that the patch had to route again, the phase gates'
  shared enable and `promote`, lose their Metal5 segments, and nothing new is drawn there.
- After release 1.3 three regions of the north band have no spare multiplexer, `o21ai` or buffer of drive 4
  within 200 um (integration notes, 'Release 1.3').
- A bypass register that keeps its value through a reset changes no port, so the bench cannot see it; sign-off's
  `rtl` check catches each such fault (three `[[fault]]` entries).
- `nets_rerouted` counts the metal fill as one entry beside the 29 nets of the patch list, so its goal is 30.
- CI builds release 1.3's layout and runs its floorplan and scan checks, but its equivalence check covers
  release 1.2's placed netlist only; release 1.3's layout is proved against its patched RTL by sign-off's
  `equiv` and `rtl` in `make signoff` (runs r27 and r28). The memory test's power was not run again on release
  1.3, whose test logic is release 1.2's.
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
- Sign-off's `rtl` check rests 160 of 11,399 (release 1.3: 168 of 11,408; release 1.1: 106 to 126) compare points, in the corrector's rotation registers or the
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
| `make ci` | the test command: model tests, the SRAM models' unit bench, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with the floorplan check, equivalence of the placed netlist with the RTL and the early sign-off run, the scan-shift and four-state checks with their self-tests, then for release 1.3 the patched model's tests, sign-off's lock, design, bench, coverage and mutant checks of the patched sources, the four-state check of the patched RTL, the self-tests of the fingerprint, the patch list check, the patched floorplan check and the GDS comparison, the patch stage on the rebuilt release 1.2, and the floorplan and scan-shift checks of the patched layout |
| `make signoff` | every stage of release 1.2 from synthesis to the GDS, its whole sign-off run, then the scan-shift, four-state, clock and view checks; then the patch of release 1.3, its sign-off run with `signoff/sjs_eco.toml`, the same checks on the patched layout and the GDS comparison by layer |
| `make views` | the hand-off views of release 1.2 in `build/sjs/views/`: GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC, the pin-order file and the spare list; `make release-views` copies the LEF, Liberty, pin order and spare list into `views/` |
| `make patch-views` | the same views of release 1.3 in `build/sjs/patch/views/`; `make patch-release-views` copies those that differ from release 1.2's into `views/1.3/` |
| `make patch-layout` | release 1.3's layout only: the fingerprint comparison, the patch list check, the patch, the splice, the checks and the GDS |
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
| `tests/` | generated vectors (`tests/cases/`) and the own checks' self-tests (floorplan and spare cells, scan shift, four-state reset, and release 1.3's fingerprint, patch list check and GDS comparison) |
| `constraints/` | SDC by clock and interface, one file per mode and one for the flow |
| `flow/` | layout stages, their settings, the pin-order file and the hand-off scripts |
| `eco/` | release 1.3: the RTL, model and bench patches, the patch list, the fingerprint of release 1.2's layout and the patch stage's scripts |
| `tools/` | what binds the flow to its tools, with versions |
| `signoff/` | sign-off configurations of release 1.2 (`sjs.toml`) and release 1.3 (`sjs_eco.toml`), the locked limits, the density-rule and memory-test power configurations and the IR-drop feed points |
| `views/` | release 1.2's LEF, Liberty models, pin-order file and spare list, generated by `make views`; release 1.3's views that differ in `views/1.3/` |
| `runs/` | run table and records |
