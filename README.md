# Caladesi-SJS

Caladesi-SJS is the sweep-jitter and phase stabilization block of a swept-source OCT imaging ASIC. For every
sweep it correlates a 128-sample window of the calibration-mirror fringe against a stored reference, finds
the sweep's trigger shift with a sub-sample fit, and rotates each of the sweep's 1,024 spectrum bins by the
matching phase ramp, so that phase stays stable from one A-line to the next. It is hardened as one flat
macro, `sjs`, on IHP SG13G2 with one clock, `clk_core`, at 8.70 ns (115 MHz), seven single-port SRAMs and
about 26,400 placed standard cells. This is release 1.0 of the block, at commit 7a9d8dc.

![Routed layout of sjs: the sweep buffers under the north logic band, the table stores, the engine band, the work stores and the window store](doc/layout.png)

## Targets and results

Figures come from the recorded sign-off run r10 on commit fc60124 (`runs/r10-signoff-pass.rst`,
`runs/signoff.csv`), made from a clean checkout with `make signoff SIGNOFF_FLAGS=--record`, and its bench
figures from the testbench's workload run. The release run r12 repeated `make signoff` from a clean checkout
of the release commit 7a9d8dc and gave the same figures (`runs/r12-release.rst`). Densities come from run
r11 on the same layout.

| target | specification | measured |
|---|---|---|
| setup, `func` at 8.70 ns | met at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | +0.098 ns |
| hold, `func` | met at slow and fast, 0.05 ns uncertainty | +0.255 ns slow, +0.080 ns fast |
| `shift` at 40 ns | met at slow and fast | setup +0.312 ns, hold +0.080 ns |
| port budgets | `cal_*` 4.3 ns, `spec_*` 3.5 / 3.9 ns, `corr_*` 3.5 / 3.9 ns, `slot_*` 3.9 ns, `scan_*` 10 ns | met (sign-off `sdc` and `slack`); worst port slack +0.562 ns setup, +0.091 ns hold |
| read-to-port latency | at most 14 cycles | 12 cycles (`bench_latency_cycles`) |
| slot to trailer | at most 1,536 cycles | 1,038 cycles (`bench_slot_cycles`) |
| delta ready | by slot cycle 1,535 | cycle 1,194 (`bench_delta_cycles`) |
| sustained load | at least 8 sweeps | 10 sweeps, no backpressure on the spectrum |
| static IR drop | at most 3% per rail | 0.045% (0.53 mV), fed at 100 um TopMetal2 crossings |
| outline | 1.6:1 from 54%, fixed at RTL freeze | die 1,649.28 x 1,043.28 um (1,720,661 um2, the goal's maximum); core 1.596:1, 53.9% at freeze, 57.8% routed |
| cells | about 30,000 planned, 60,000 locked | 19,363 logic cells synthesized, 26,445 placed |
| clock-pin slew | at most 150 ps at typical | 41 ps at register pins; 142 ps at the worst tree pin (own clock report) |
| scan and clock gating | full scan, clock gating throughout | 2,826 scan flip-flops in 8 chains of 353 and 354, 53 clock gates and 12 copies |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 free | signals on Metal2 to Metal5; grid on Metal1, Metal5 (over the SRAMs) and TopMetal1; metal fill on Metal1 to TopMetal1; nothing on TopMetal2 |
| pins | streams on the north edge in the spine's order, scan and test south | held by the floorplan check and the LEF check |
| DRC and LVS | no marker, no waiver | 0 markers with the extra rules; LVS clean |
| power | not limited | 29.6 mW on the workload at typical |

## Status

Release 1.0 is signed off: run r10 ended in SIGNOFF PASS at the final limits, with the committed views equal
to the rebuilt ones, and every own check passed (floorplan, scan shift through all eight chains on the final
netlist, four-state reset, clock-tree slew at every tree pin, hand-off views). The block is one flat level, so
its timing is its flat timing. The list of open items, `tb/pending`, is empty. The release run r12, from a
clean checkout of commit 7a9d8dc, passed `make signoff` with the record compared, then
`signoff run signoff/sjs.toml --release` with nothing open, then `make views` with every view check
(`runs/r12-release.rst`). Later commits change only documents, run records and the Makefile's picture rules.
`doc/release.rst` lists the release's contents.

The RTL was frozen at commit a6f35cd and changed once after, at commit 427f6dc, for review R3-1 (read data
after a write); the outline is frozen at commit ba94b34 (core 1,629.12 x 1,020.60 um). Closed: the
specification, model, RTL, testbench and constraints; the flow from synthesis through scan, floorplan, grid,
placement, clock tree, repair, routing, filler cells, metal fill and GDS; the whole sign-off run; the hand-off
views, committed in `views/` (LEF, Liberty at slow and fast, pin order) and built by `make views`; the
integration notes (`doc/integration.rst`); the review cases DR-1 to DR-12, R2-1 to R2-6 and R3-1 to R3-3
(`doc/design_review.rst`), each with its covering test or run.

Known gaps, none of which sign-off judges:

- The block's densities are under the kit's global minimums on every layer, and two Activ and two Metal2
  windows stay under 25% in the block's own window grid; Activ, GatPoly and TopMetal2 fill are left to the
  chip (`runs/r11-density.rst`).
- The sign-off command's extraction does not count the metal fill; the flow's extraction read 18 ps less
  setup slack with it (`runs/r11-density.rst`).
- The SRAMs' BIST ports are tied off and the SRAMs are on no scan chain.
- The product's saturation at (-1.0)(-1.0) cannot show at the ports (the correlation it feeds is flat
  either way); the model's and the engine's unit tests cover it.
- The `tone` run checks delta against the true shift within 32 LSB (1/8 sample), not a few LSB: with the
  specified arithmetic a shift of one sample reads -281 and +274.
- Three mutants survive and change no port behaviour (`tb/README.rst`, 'Mutants').
- Sign-off's `rtl` check rests 106 of 10,473 compare points, in the butterfly's products, on 20,000
  random cycles rather than a proof; `equiv` proves the final netlist against the synthesized one.
- At the locked 8.70 ns a slot of 1,536 cycles lasts 13.36 us (74.8 kHz); 75.0 kHz exactly needs 8.681 ns,
  which is not signed off.

## Building and testing

The repository needs the machine's tools: the `signoff` command, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout,
Verilator, the IHP SG13G2 kit under `$PDK_ROOT`, the flow platform under `$FLOW_HOME`, and Python 3.11 with
numpy and pytest (`.ci/run` installs those two).

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with the floorplan check, equivalence of the placed netlist with the RTL and the early sign-off run, then the scan-shift and four-state checks with their self-tests |
| `make signoff` | every stage from synthesis to the GDS, the whole sign-off run, then the scan-shift, four-state, clock and view checks |
| `make views` | the hand-off views in `build/sjs/views/`: GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC and the pin-order file; `make release-views` copies the LEF, Liberty and pin order into `views/` |
| `tb/run.sh` | every bench run in Verilator and in the simulator |

`build/` may be a link to a folder outside the checkout. Stages rerun only when the content of their inputs
changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, layout picture |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, its tests and the vector generator |
| `tb/` | top-level testbench and its open items (`tb/pending`) |
| `tests/` | generated vectors (`tests/cases/`) and the own checks (floorplan, scan shift, four-state reset) |
| `constraints/` | SDC by clock and interface, one file per mode and one for the flow |
| `flow/` | layout stages, their settings, the pin-order file and the hand-off scripts |
| `tools/` | what binds the flow to its tools, with versions |
| `signoff/` | sign-off configuration, the locked limits, the density-rule configuration and the IR-drop feed points |
| `views/` | the release's LEF, Liberty models and pin-order file, generated by `make views` |
| `runs/` | run table and records |
