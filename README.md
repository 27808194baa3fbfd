# Caladesi-SJS

Caladesi-SJS is the sweep-jitter and phase stabilization block of a swept-source OCT imaging ASIC. For every
sweep it correlates a 128-sample window of the calibration-mirror fringe against a stored reference, finds the
sweep's trigger shift with a sub-sample fit, and rotates each of the sweep's 1,024 spectrum bins by the
matching phase ramp, so that phase stays stable from one A-line to the next. It is hardened as one flat macro
on IHP SG13G2 with one clock, `clk_core`, at 7.69 ns (130 MHz), seven single-port SRAMs with a built-in
March C- memory test, spare cells for metal-only changes, and about 29,000 placed standard cells.

The block is built in two outlines from one tree and one netlist, and the chip takes one of them:

- `sjs`, release 2.1 (commit f052976), die 1,649.28 x 1,043.28 um in release 1.3's footprint, at 32.6 mW on
  the bench's workload under the locked limit of 33.0 mW;
- `sjs_c`, release 1.0 of the derivative, the same function, ports, pin order, clock and limits in a die of
  1,649.28 x 963.90 um (1,589,741 um2, 7.6% less), whose north and south pins keep `sjs`'s x positions.

Release 2.3 delivers both with release 2.2's layouts and views: `sjs` as release 2.1, its final DEF
byte-identical, and `sjs_c` 1.0. Its sign-off times the reset in test mode as a clocked input, so recovery and
removal of `rst_core_n` are judged at every flip-flop behind the synchronizers' bypass, and its integration
notes give the tester's window for it. The cell is named `sjs` in every view of either.

![Routed layout of sjs: the sweep buffers under the north logic band, the table stores, the engine band, the work stores and the window store, with the south pins east of the window store](doc/layout.png)

`doc/layout_sjs_c.png` shows `sjs_c`: the same order of bands with a north band of 47 rows instead of 60 and
the window store on the core's south edge.

## Targets and results

The figures of both come from the recorded sign-off run r45, a clean checkout of commit 0bc8304 beside the
locked limits built with `make signoff SIGNOFF_FLAGS=--record` (`runs/r45-reset-removal.rst`,
`runs/signoff.csv`). Its layouts are byte-identical to those of release 2.1 (`sjs`, runs r37 to r39) and of
`sjs_c` 1.0 (run r42), so every figure but the timing of `shift` is theirs. The flow's timing with the metal
fill, the density rules and the memory test's power come from the working folder on the same layouts.

| target | specification | `sjs`, release 2.1 | `sjs_c` 1.0 |
|---|---|---|---|
| power | at most 33.0 mW on the workload at typical (locked) | 32.58 mW (SRAMs 11.37, clock 5.40, registers 9.11, logic 6.70); 37.9 mW during the memory test | 32.46 mW (SRAMs 11.37, clock 5.31, registers 9.10, logic 6.67); 37.76 mW during the memory test |
| setup, `func` at 7.69 ns | met at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | +0.313 ns; +0.226 ns in the flow's extraction with the metal fill | +0.336 ns; +0.241 ns in the flow's extraction with the metal fill |
| hold, `func` | met at slow and fast, 0.05 ns uncertainty | +0.280 ns slow, +0.103 ns fast | +0.350 ns slow, +0.113 ns fast |
| `shift` at 40 ns | met at slow and fast, the reset in test mode timed as a clocked input | setup +23.60 ns (recovery from `rst_core_n`), hold +0.103 ns; removal from `rst_core_n` +0.441 ns slow, +0.130 ns fast | setup +24.39 ns (recovery from `rst_core_n`), hold +0.107 ns, which is the removal from `rst_core_n` at fast (+0.388 ns at slow) |
| port budgets | `cal_*` 4.3 ns, `spec_*` 3.5 / 3.9 ns, `corr_*` 3.5 / 3.9 ns, `slot_*` 3.9 ns, `mbist_*` 4.3 ns, `scan_*` and `rst_core_n` in test mode 10 ns | met (sign-off `sdc` and `slack`); worst port setup +0.321 ns, hold +0.132 ns | met; worst port setup +0.427 ns (`cal_*`), hold +0.159 ns (`spec_*`) |
| read-to-port latency, slot to trailer, delta ready, sustained load | at most 14 cycles, 1,536 cycles, cycle 1,535, 8 sweeps | 12, 1,038 (trailer in cycle 1,037), 1,194, 10 sweeps without backpressure | the same bench and netlist: 12, 1,038, 1,194, 10 |
| memory test | all seven SRAMs through their BIST ports, at most 10,255 cycles | 10,255 cycles, 78.86 us; every injected fault flags its SRAM alone | 10,255 cycles |
| outline | `sjs`: 1.6:1 from 54%, fixed at RTL freeze; `sjs_c`: at most 1,589,741 um2 (locked) | die 1,649.28 x 1,043.28 um (1,720,661 um2) | die 1,649.28 x 963.90 um (1,589,741 um2), core 249 rows |
| footprint | release 1.3's pin table: width, every pin's name, layer, width and x, pin order; `sjs` also its height | equal (own footprint check) | equal at a height of 963.90 um, the north pins on the new north edge |
| cells | about 30,000 planned, 60,000 locked | 23,410 synthesized, 29,351 placed with the 486 spares | 23,410 synthesized (shared), 29,362 placed with the 468 spares |
| cell area, placed utilization | the floorplan check's bound without the memory test and spares: 0.58 (`sjs`), 0.625 (`sjs_c`) | 464,911 um2; 0.573 | 463,412 um2; 0.620 |
| spare cells | groups in every band of logic rows, every flip-flop within 200 um of one in its band, 1.5 to 2% of the cell area | 27 groups of 18 cells (1.6%); farthest flip-flop 194.5 um | 26 groups (1.6%); farthest flip-flop 191.6 um |
| clock | clock-pin slew at most 150 ps at typical | 115 ps at the worst tree pin (own clock report); skew 0.253 ns, insertion 1.81 ns at slow | 110 ps at the worst tree pin; skew 0.196 ns, insertion 1.74 ns at slow |
| static IR drop | at most 3% per rail | 0.076% (0.91 mV) | 0.060% (0.72 mV) |
| scan and clock gating | full scan, clock gating throughout | 3,289 scan flip-flops in 8 chains of 411 and 412 | 3,287 in 8 chains of 410 and 411 |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 free | signals on Metal2 to Metal5; grid on Metal1, Metal5 (over the SRAMs) and TopMetal1; nothing on TopMetal2 | the same |
| DRC and LVS | no marker, no waiver | 0 markers with the extra rules; LVS clean | 0 markers with the extra rules; LVS clean |

## Status

Release 2.3 is commit 70be0c5. Its recorded sign-off, run r45 from a clean checkout of 0bc8304, gave SIGNOFF
PASS for both configurations with every own check passing: ten steps for `sjs`, among them the comparison of
its final DEF with release 2.1's fingerprint, and nine for `sjs_c`. The release run r46, from a clean checkout
of the release commit, passed `make signoff` with the record compared on both configurations, `signoff run
signoff/sjs.toml --release` and `signoff run signoff/sjs_c.toml --release` with nothing open, and `make views`
(`runs/r46-release.rst`). The list of open items, `tb/pending`, is empty. `doc/release.rst` describes the
release. The commits after 70be0c5 add run records and documents.

Release 2.3 constrains the reset by mode. In `func`, `rst_core_n` reaches only the synchronizers' clears and
keeps its bound of half a period with no hold check. In `shift`, where the synchronizers are bypassed, it is a
clocked input with the scan inputs' budget of 0.0 to 10.0 ns, so sign-off lists its recovery and removal,
which release 2.2's constraints left without a removal item. The released layouts meet them unchanged: removal
from `rst_core_n` is +0.441 ns at slow and +0.130 ns at fast on `sjs`, +0.388 and +0.107 ns on `sjs_c` (run
r45). The memory test's bound on `A_BIST_EN` is read by `func` and the flow only, so no file that both modes
read holds an exception. The flow keeps `func`'s treatment of the reset, so both layouts rebuild
byte-identical; timing the removal in the flow too changed its repair stage (248 hold buffers on `sjs` instead
of 246) and gave other layouts, `sjs`'s 0.10 ns short of setup after the ECO stage (run r45). The integration
notes give the tester's window for `rst_core_n` in test mode and say that the hand-off timing models are of
`func`; the interface states exactly seven cases that it had left open, at the start decision, in table
packets, after a reset and in the memory test.

`sjs_c`'s outline was planned from a measurement of release 2.1 by band (run r40) and fixed after three
placements at 249 rows (run r41). The plan of a 34-row south band with the rows east of the window store open to
logic failed global route: the global placer counts wire length straight through the work row, so that space
took engine cells (392 nets across the work row against 191), and bounded, the window-side cells went north
and pushed the engine band over the table row (486 nets against 271). The chosen floorplan puts the window
store on the core's south edge in place of release 2.1's 8-row gap under it, keeps release 2.1's 18 rows over
it and the engine band's 47, and takes the other 13 rows from the north band (60 to 47 rows, density at
placement 0.479 to 0.601). It routes with release 2.1's crossings and reads +0.241 ns of setup with the fill.
The specification's 'Derivative sjs_c' gives the band plan.

Both configurations come from one tree. `make CONFIG=sjs_c` builds `sjs_c` into `build/sjs_c/` from the shared
synthesis, with the settings of `flow/sjs_c/` over the shared ones in `flow/settings/`. `make signoff` and CI's
flow run both side by side. The floorplan check holds each configuration to its own settings and limits and
each SRAM to its planned row, and the footprint check holds `sjs_c`'s LEF to release 1.3's pin table at its
own height; both self-tests refuse a wrong outline or height.

Closed: the reset's constraints by mode with removal timed in `shift` on both configurations, the tester's
window for the reset in test mode, the seven open statements of the interface and the integration notes, and
from release 2.2 the band analysis and the outline trials, the flow's configurations with `sjs`'s final DEF
equal to release 2.1's fingerprint (seen to fail once on a moved setting), `sjs_c`'s sign-off configuration,
feed points, views in `views/sjs_c/` and fingerprint (`eco/sjs_c_release_1_0.fingerprint`), the metal-only
change's self-tests on `sjs_c`, the floorplan and footprint checks with their self-tests, CI's flow of both
configurations, the specification, interface, integration notes and review cases SD-1 to SD-20.

Release 2.1 of `sjs` is signed off in runs r37, r38 and r39 at commit f052976, and again unchanged in runs
r42, r44, r45 and r46. Its work, the power recovery from release 2.0's 35.37 mW, is described in the specification's
'Power at 7.69 ns' and runs r35 to r39.

Releases and where each is built from:

| release | clock | commit | signed off in | setup, hold, placed cells, workload power | built from |
|---|---|---|---|---|---|
| 2.3: `sjs` and `sjs_c` | 7.69 ns | 70be0c5 | r45, r46 | `sjs` +0.313 ns, +0.103 ns, 29,351, 32.6 mW; `sjs_c` +0.336 ns, +0.107 ns, 29,362, 32.5 mW | this tree, beside the current locked limits; both final DEFs equal their fingerprints |
| 2.2: `sjs_c` 1.0 | 7.69 ns | 888a948 | r42, r44 | +0.336 ns, +0.113 ns, 29,362, 32.5 mW | this tree builds its layout; a clean checkout of 888a948 holds its constraints, whose `shift` mode has no removal check from `rst_core_n` |
| 2.2 and 2.1: `sjs` | 7.69 ns | 888a948 (2.1: f052976) | r37, r38, r39; r42, r44 | +0.313 ns, +0.103 ns, 29,351, 32.6 mW | this tree builds its layout, whose final DEF equals release 2.1's; a clean checkout of 888a948 holds release 2.2's constraints |
| 2.0 | 7.69 ns | 0286fde | r33, r34 | +0.272 ns, +0.120 ns, 29,011, 35.4 mW | a clean checkout of 0286fde that stands alone, since the current locked limits hold release 2.1's power limit |
| 1.3 | 8.70 ns | decbd9d | r27, r28, and r29 and r34 from a standalone checkout | +0.398 ns, +0.126 ns, 28,239, 31.3 mW | a clean checkout of decbd9d that stands alone |
| 1.2 | 8.70 ns | 700e4c5 | r24, r25 | +0.398 ns, +0.126 ns, 28,239, 31.3 mW | a clean checkout of 700e4c5 that stands alone |
| 1.1 | 8.70 ns | b35635c | r15, r17 | +0.333 ns, +0.119 ns, 28,624, 31.1 mW | a clean checkout of b35635c that stands alone |
| 1.0 | 8.70 ns | 7a9d8dc | r10, r12 | +0.098 ns, +0.080 ns, 26,445, 29.6 mW | a clean checkout of 7a9d8dc that stands alone |

Sign-off's lock check compares a checkout with the current locked limits and bench wherever they stand beside
it. An older release holds its own limits at 8.70 ns and its own bench, so it is rebuilt and signed off from a
clean checkout with no locked limits beside it. Run r29 did so for decbd9d, `make signoff` with the record
compared, and the release run r34 did it again.

Known gaps, none of which sign-off judges:

- The memory test does not detect data retention, neighbourhood pattern or read-disturb faults, nor faults in
  the functional port's pins and the logic that drives them, which scan does not observe either
  (*Caladesi-SJS interface*, 'Fault classes').
- A rise of `test_mode` during a memory test clears the SRAMs' `A_BIST_EN` and `A_BIST_MEN` in the same
  cycle, which the macros' datasheet forbids; the interface allows `test_mode` to change only while no test
  runs or in reset (review MT-9).
- The twiddle store's capture register selects `A_DOUT[k]`, `A_DOUT[k+32]` or the second register's word,
  and the two pins lie about 380 um apart on the macro's edge, so it cannot stand at both; its path passes at
  sign-off, and global routing read it at -0.25 ns in release 2.0's first layout (run r30).
- The floorplan check's spare reach has little room (farthest flip-flop 194.5 um in `sjs` and 191.6 um in
  `sjs_c` against 200 um), and a placement of an earlier netlist of release 2.0 left one flip-flop at 203.2 um
  and five window registers east of the south band's end.
- `sjs_c`'s rows east of the window store hold no logic, as in `sjs`: the plan to use them failed global route
  (run r41). Its north band, at 0.601 at placement, is the only band with room for fewer rows; 246 rows
  (1,571,038 um2) were not tried.
- The channel between the SRAM columns runs over the router's adjusted capacity in both configurations (for
  `sjs_c` 150 to 156 nets on 145 to 153 tracks across the work row, run r41) and routes clean; its load is
  release 2.1's ceiling, not a margin.
- A bypass register that keeps its value through a reset changes no port, so the bench cannot see it; sign-off's
  `rtl` check catches each such fault (three `[[fault]]` entries).
- A spare serves only logic in its own band of rows, since no wire crosses an SRAM row. The flow's
  equivalence check leaves the spares out of the netlist's copy (review SC-10); sign-off's equivalence reads
  them in.
- The block's densities are under the kit's global minimums on Activ and Metal1 to Metal5 in both
  configurations, and Activ, GatPoly and TopMetal2 fill are left to the chip (`runs/r33-signoff-pass.rst` and
  `runs/r42-signoff-pass.rst`, 'Density').
- The sign-off command's extraction does not count the metal fill. The flow's extraction with the fill and
  the sign-off corner factors reads +0.226 ns of setup slack at slow on `sjs` and +0.241 ns on `sjs_c`,
  against sign-off's +0.313 and +0.336 ns.
- Sign-off's power check evaluates each SRAM's clock-power conditions from the high fractions of `A_MEN`,
  `A_WEN` and `A_REN` as if the pins were independent, so a write counts for about a tenth of its energy: by
  the kit's tables the SRAMs draw 12.87 mW on the workload where the check counts 11.37 mW (release 2.0: 15.6
  against 14.10 mW), and by the tables `sjs` draws about 34.1 mW and `sjs_c` about 33.96 mW. The limit of 33.0 mW was set on the
  check's figure. The read enables stay the inverse of the write enables, as in release 2.0, since holding
  them low while idle (0.18 mW by the tables) would have lowered the check's figure by 7.6 mW (run r36).
- The memory test's power (37.9 mW on `sjs`, 37.76 mW on `sjs_c`) and the density rules were measured in the
  working folder on the layouts that the recorded runs rebuilt byte for byte, not in their checkouts.
- The product's saturation at (-1.0)(-1.0) cannot show at the ports (the correlation it feeds is flat
  either way); the model's and the engine's unit tests cover it.
- The flow gives `rst_core_n` no hold check, as `func` does, so that both released layouts rebuild
  byte-identical. No stage repairs the removal of the reset behind the synchronizers' bypass, and only
  sign-off's `shift` mode judges it (+0.130 ns on `sjs` and +0.107 ns on `sjs_c` at fast, run r45). A new
  layout should time it in the flow as well.
- The `corners_tone` run checks delta against the true shift within 32 LSB (1/8 sample), not a few LSB: with
  the specified arithmetic a shift of one sample reads -281 and +274.
- Three mutants survive and change no port behaviour (`tb/README.rst`, 'Mutants'); none lies in the memory
  test's RTL.
- Sign-off's `rtl` check rests 157 of 11,708 compare points on `sjs` and 173 on `sjs_c` (runs r37 and r42;
  release 2.0: 107 of 11,597), in
  the butterfly's products or the corrector's rotation registers, on 20,000 random cycles rather than a
  proof; `equiv` proves the final netlist against the synthesized one.

## Building and testing

The repository needs the machine's tools: the `signoff` command, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout,
Verilator, the IHP SG13G2 kit under `$PDK_ROOT`, the flow platform under `$FLOW_HOME`, and Python 3.11 with
numpy and pytest (`.ci/run` installs those two).

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the SRAM models' unit bench, the bench-run check and the footprint self-test of both configurations, synthesis and both configurations' flows through placement side by side, each with the floorplan check and its self-test, equivalence of the placed netlist with the RTL and the early sign-off run, then `sjs`'s layout to the GDS and sign-off's lock, design, bench, coverage, mutant and fault checks, the scan-shift and four-state checks with their self-tests, and the self-tests of the metal-only change's checks |
| `make signoff` | synthesis, then both configurations side by side: every stage to the GDS, the views and the footprint check, the whole sign-off run, the worst paths and power by part, the scan-shift, four-state, clock and final floorplan checks, and for `sjs` the comparison of its final DEF with release 2.1's fingerprint |
| `make views` | both configurations' hand-off views in `build/CONFIG/views/`: GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC, the pin-order file and the spare list; `make release-views` copies the LEF, Liberty, pin order and spare list into `views/` and `views/sjs_c/` |
| `make CONFIG=sjs_c TARGET` | a stage, check or view target for `sjs_c` alone (`sjs` is the default), for example `place`, `check-floorplan`, `band-report`, `config-views` |
| `make base-fingerprint` | the fingerprint of the configuration's final DEF from which its next metal-only change starts (`eco/release_2_1.fingerprint`, `eco/sjs_c_release_1_0.fingerprint`) |
| `make patch-layout PATCH_LIST=FILE` | a metal-only change on the released final DEF: the fingerprint comparison, the list check, the patch, the splice, the checks and the GDS |
| `tb/run.sh` | every bench run in Verilator and in the simulator |

`build/` may be a link to a folder outside the checkout. Stages rerun only when the content of their inputs
changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release notes, layout pictures of both configurations |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, its tests and the vector generator |
| `tb/` | top-level testbench, the bench's SRAM models, unit benches, and the open items (`tb/pending`) |
| `tests/` | generated vectors (`tests/cases/`), the bench-run check, and the own checks' self-tests (floorplan and spare cells, footprint, scan shift, four-state reset, fingerprint, patch list check and GDS comparison) |
| `constraints/` | SDC by clock and interface, one file per mode and one for the flow |
| `flow/` | layout stages, the shared settings (`flow/settings/`, also `sjs`'s) and `sjs_c`'s (`flow/sjs_c/`), the pin-order file, the hand-off scripts, the floorplan, footprint and band reports |
| `eco/` | the metal-only change's stage: fingerprint, patch list check, patch, splice, finish, GDS comparison by layer, and the fingerprints of release 2.1's and `sjs_c` 1.0's final DEFs |
| `tools/` | what binds the flow to its tools, with versions |
| `signoff/` | the sign-off configurations (`sjs.toml`, `sjs_c.toml`, both including `sjs_block.toml`), the locked limits, each configuration's IR-drop feed points and its density-rule and memory-test power configurations |
| `views/` | release 2.1's LEF, Liberty models, pin-order file and spare list of `sjs`, and in `views/sjs_c/` those of `sjs_c` 1.0, generated by `make views`; release 1.3's pin table (`sjs_1_3.pins.csv`) |
| `runs/` | run table and records |
