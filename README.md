# Caladesi-SJS

Caladesi-SJS is the sweep-jitter and phase stabilization block of a swept-source OCT imaging ASIC. For every
sweep it correlates a 128-sample window of the calibration-mirror fringe against a stored reference, finds the
sweep's trigger shift with a sub-sample fit, and rotates each of the sweep's 1,024 spectrum bins by the
matching phase ramp, so that phase stays stable from one A-line to the next. It is hardened as one flat macro,
`sjs`, on IHP SG13G2 with one clock, `clk_core`, at 7.69 ns (130 MHz), seven single-port SRAMs with a built-in
March C- memory test, 27 groups of spare cells for metal-only changes, and about 29,000 placed standard cells.
This is release 2.1 of the block, at commit f052976: release 2.0's function, ports, cycle schedule, clock and
footprint at 32.6 mW on the bench's workload instead of 35.4 mW, under the locked limit of 33.0 mW. Release
2.0, the same function at 7.69 ns in release 1.3's footprint (outline, pins, pin layers and pin order), is
commit 0286fde, and release 1.3, closed at 8.70 ns (115 MHz), is commit decbd9d.

![Routed layout of sjs: the sweep buffers under the north logic band, the table stores, the engine band, the work stores and the window store, with the south pins east of the window store](doc/layout.png)

## Targets and results

Release 2.1's figures come from its recorded sign-off, run r37 on commit 21318b8, repeated by run r38 on
commit 268ccd5 from a clean checkout beside the locked limits with `make signoff SIGNOFF_FLAGS=--record`
(`runs/r37-signoff-pass.rst`, `runs/r38-signoff-pass.rst`, `runs/signoff.csv`). The memory test's power and
the flow's timing with the metal fill come from the working folder on the same layout, whose final DEF is
byte-identical. Release 2.0's figures are those of its runs r33 and r34.

| target | specification | release 2.1 | release 2.0 |
|---|---|---|---|
| power | at most 33.0 mW on the workload at typical (locked since release 2.1) | 32.58 mW (SRAMs 11.37, clock 5.40, registers 9.11, logic 6.70); 37.9 mW during the memory test | 35.37 mW; 37.4 mW |
| setup, `func` at 7.69 ns | met at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | +0.313 ns; +0.226 ns in the flow's extraction with the metal fill | +0.272 ns; +0.220 ns |
| hold, `func` | met at slow and fast, 0.05 ns uncertainty | +0.280 ns slow, +0.103 ns fast | +0.359 ns, +0.120 ns |
| `shift` at 40 ns | met at slow and fast | setup +12.16 ns, hold +0.103 ns | +11.98 ns, +0.120 ns |
| port budgets | `cal_*` 4.3 ns, `spec_*` 3.5 / 3.9 ns, `corr_*` 3.5 / 3.9 ns, `slot_*` 3.9 ns, `mbist_*` 4.3 ns, `scan_*` 10 ns | met (sign-off `sdc` and `slack`); worst port setup +0.321 ns (`cal_valid`), hold +0.132 ns (`scan_in[0]`) | +0.464 ns, +0.167 ns |
| read-to-port latency | at most 14 cycles | 12 cycles (`bench_latency_cycles`) | 12 |
| slot to trailer | at most 1,536 cycles | 1,038 cycles (`bench_slot_cycles`), trailer in cycle 1,037 | 1,038 |
| delta ready | by slot cycle 1,535 | cycle 1,194 (`bench_delta_cycles`) | 1,194 |
| sustained load | at least 8 sweeps | 10 sweeps, no backpressure on the spectrum | 10 |
| memory test | all seven SRAMs through their BIST ports at the functional clock, at most 10,255 cycles | 10,255 cycles, 78.86 us (`bench_mbist_cycles`); every injected fault flags its SRAM alone | the same |
| footprint | release 1.3's LEF: size, every pin's name, layer and rectangle, pin order | equal (own footprint check against `views/sjs_1_3.pins.csv`) | equal |
| spare cells | groups in every band of logic rows, every flip-flop within 200 um of one in its band, 1.5 to 2% of the cell area, none moved or used by the flow | 27 groups of 18 cells, 7,495 um2 (1.6%); farthest flip-flop 194.5 um from a group; all 486 fixed where placement put them | 27 groups, 193.2 um |
| static IR drop | at most 3% per rail | 0.076% (0.91 mV) | 0.051% (0.61 mV) |
| outline | 1.6:1 from 54%, fixed at RTL freeze | die 1,649.28 x 1,043.28 um (1,720,661 um2, the goal's maximum), release 1.3's; 61.2% routed | 60.8% |
| cells | about 30,000 planned, 60,000 locked | 23,410 synthesized (`synth_cells`), 22,895 without buffers and ties; 29,351 placed with the 486 spares | 22,902, 22,392; 29,011 |
| cell area, placed utilization | within the floorplan check's 0.58 without the memory test and spares | 464,911 um2; 0.573 | 457,817 um2; 0.571 |
| clock | clock-pin slew at most 150 ps at typical | 40 ps at register pins, 115 ps at the worst tree pin (own clock report); skew 0.253 ns, insertion 1.81 ns at slow (sign-off) | 40 ps, 102 ps; 0.259 ns, 1.68 ns |
| scan and clock gating | full scan, clock gating throughout | 3,289 scan flip-flops, the 54 spare ones among them, in 8 chains of 411 and 412 | 3,252, chains of 406 and 407 |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 free | signals on Metal2 to Metal5; grid on Metal1, Metal5 (over the SRAMs) and TopMetal1; fill on Metal1 to TopMetal1; nothing on TopMetal2 | the same |
| DRC and LVS | no marker, no waiver | 0 markers with the extra rules; LVS clean | the same |

## Status

Release 2.1 is signed off: run r37, from a clean checkout of commit 21318b8 beside the locked limits, ended in
SIGNOFF PASS at 7.69 ns with the power goal met (32.58 mW against 33.0 mW), and every own check but the
worst-path report passed, which stopped on a difference of 9 fs between two rows of sign-off's shift-mode
report. With that report fixed (commit 268ccd5), run r38 repeated the recorded sign-off from a clean
checkout with every own check passing and the same figures. The release run r39, from a clean checkout of the
release commit f052976, passed `make signoff` with the record compared, `signoff run signoff/sjs.toml
--release` with nothing open, and `make views`, and rebuilt release 2.0 from a standalone checkout of 0286fde
with its record compared (`runs/r39-release.rst`). `doc/release.rst` describes the release. The list of open
items, `tb/pending`, is empty. The commits after f052976 add run records and documents, and one refactoring
of the clock tree stage (ef8b611) whose database is byte-identical to the release's.

The work began with an analysis of release 2.0's power before any RTL change (run r35): the twiddle store
read at all 896 butterflies of a sweep (1.67 mW recoverable), data edges at SRAMs that are not written (1.45 mW
on the four macros behind the ingress), idle read enables (0.18 mW) and the clock tree. The engine now reads a
twiddle word only where a pass's address moves on (254 reads a sweep), keeping the other word in a second
register beside the twiddle register, and the ingress's write data reach only the macro that a pair goes to.
Three changes were built and taken out again (run r36): read enables held low while idle, because sign-off's
power check takes the SRAMs' enables as independent and would have read 7.6 mW less for a change worth
0.18 mW; the work stores' data gating, for its wiring beside the butterfly; and two held twiddle words chosen
at the butterfly's input, whose product paths then ended at -0.07 ns in the flow's extraction with fill. The
flow moves a repair's buffer that stands between two SRAM rows to the channel, repairs loads before timing
at global route, repairs setup there and in the ECO stage by sizes and pin swaps, keeps a setup margin of
0.40 ns after the tree, keeps every input's port buffer as its only load, and moves a clock sink hung on a
leaf across an SRAM row to a leaf on its own side near its arrival. The specification's 'Power at 7.69 ns'
gives the savings, their estimates and costs, and those not taken.

Closed: the power analysis, the specification, interface and review table of release 2.1 (PR-1 to PR-6 and
PW-1 to PW-14, each with its covering test or run), the RTL changes with the locked bench's twelve runs,
coverage, mutants and the 23 faults of the correction bypass, the flow from synthesis to the GDS, the whole
sign-off run, the hand-off views and spare list in `views/`, the footprint check, the integration notes, and
release 2.1's fingerprint for the next metal-only change (`eco/release_2_1.fingerprint`).

Release 2.0 is signed off in runs r33 and r34 at commit 0286fde. Its figures stand in the table above and in
run r33's record.

Release 2.0 began by merging release 1.3 into the tree as plain source (commit fefdaa0). The first synthesis and
placement at 7.69 ns (run r30) put the memory test's compares at -0.41 ns with ideal clocks and ended the
first layout at -0.067 ns. Synthesis at high effort (commit 01d2ccc) and compares of four pins in each
collar, whose results join the fail flag one cycle later (commit 2d525bb, the RTL freeze of release 2.0),
closed it (run r31). The first clean-checkout sign-off (run r32) passed the sign-off command's checks but not
the own clock report (206 ps at a leaf moved across its band onto a weak driver, 155 ps behind a gate copy
that spanned two bands); the clock tree stage (commit de2c889) and a second ECO round (commit c658e03) mended
it. The CORDIC keeps 16 rotations in six stages and the butterfly its four stages, so the ports keep release
1.3's schedule, and no register was cloned. 'Timing at 7.69 ns' of the specification gives the margins, the
paths by unit and the area at the fixed outline.

Closed: the specification, interface, model, RTL and constraints at 7.69 ns; the locked bench's twelve runs,
coverage, mutants and the 23 faults of the correction bypass, planted in `rtl/`; the flow from synthesis to
the GDS; the whole sign-off run; the hand-off views and spare list, committed in `views/`; the footprint
check; the integration notes; the review cases of `doc/design_review.rst`, the speed grade's SG-1 to SG-19
among them, each with its covering test or run.

Releases and where each is built from:

| release | clock | commit | signed off in | setup, hold, placed cells, workload power | built from |
|---|---|---|---|---|---|
| 2.1 | 7.69 ns | f052976 | r37, r38, r39 | +0.313 ns, +0.103 ns, 29,351, 32.6 mW | this tree, beside the current locked limits |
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
- The floorplan check's spare reach has little room on this placement (farthest flip-flop 194.5 um against
  200 um), and a placement of an earlier netlist of release 2.0 left one flip-flop at 203.2 um and five window
  registers east of the south band's end.
- A bypass register that keeps its value through a reset changes no port, so the bench cannot see it; sign-off's
  `rtl` check catches each such fault (three `[[fault]]` entries).
- A spare serves only logic in its own band of rows, since no wire crosses an SRAM row. The flow's
  equivalence check leaves the spares out of the netlist's copy (review SC-10); sign-off's equivalence reads
  them in.
- The block's densities are under the kit's global minimums on Activ and Metal1 to Metal5, and Activ,
  GatPoly and TopMetal2 fill are left to the chip (`runs/r33-signoff-pass.rst`, 'Density').
- The sign-off command's extraction does not count the metal fill. The flow's extraction with the fill and
  the sign-off corner factors reads +0.226 ns of setup slack at slow, against sign-off's +0.313 ns.
- Sign-off's power check evaluates each SRAM's clock-power conditions from the high fractions of `A_MEN`,
  `A_WEN` and `A_REN` as if the pins were independent, so a write counts for about a tenth of its energy: by
  the kit's tables the SRAMs draw 12.87 mW on the workload where the check counts 11.37 mW (release 2.0: 15.6
  against 14.10 mW), and by the tables the block draws about 34.1 mW. The limit of 33.0 mW was set on the
  check's figure. The read enables stay the inverse of the write enables, as in release 2.0, since holding
  them low while idle (0.18 mW by the tables) would have lowered the check's figure by 7.6 mW (run r36).
- The memory test's power of release 2.1 (37.9 mW) was measured in the working folder on the layout that the
  recorded runs rebuilt byte for byte, not in their checkouts.
- The product's saturation at (-1.0)(-1.0) cannot show at the ports (the correlation it feeds is flat
  either way); the model's and the engine's unit tests cover it.
- The `corners_tone` run checks delta against the true shift within 32 LSB (1/8 sample), not a few LSB: with
  the specified arithmetic a shift of one sample reads -281 and +274.
- Three mutants survive and change no port behaviour (`tb/README.rst`, 'Mutants'); none lies in the memory
  test's RTL.
- Sign-off's `rtl` check rests 157 of 11,708 compare points (run r37; release 2.0: 107 of 11,597), in
  the butterfly's products or the corrector's rotation registers, on 20,000 random cycles rather than a
  proof; `equiv` proves the final netlist against the synthesized one.

## Building and testing

The repository needs the machine's tools: the `signoff` command, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout,
Verilator, the IHP SG13G2 kit under `$PDK_ROOT`, the flow platform under `$FLOW_HOME`, and Python 3.11 with
numpy and pytest (`.ci/run` installs those two).

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the SRAM models' unit bench, the bench-run and footprint self-tests, the flow through placement with the floorplan check and its self-test, equivalence of the placed netlist with the RTL and the early sign-off run, then the layout to the GDS and sign-off's lock, design, bench, coverage, mutant and fault checks, the scan-shift and four-state checks with their self-tests, and the self-tests of the metal-only change's checks |
| `make signoff` | every stage from synthesis to the GDS, the views and the footprint check, the whole sign-off run, then the scan-shift, four-state, clock and final floorplan checks |
| `make views` | the hand-off views in `build/sjs/views/`: GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC, the pin-order file and the spare list; `make release-views` copies the LEF, Liberty, pin order and spare list into `views/` |
| `make base-fingerprint` | the fingerprint of the final DEF from which the next metal-only change starts (`eco/release_2_1.fingerprint`) |
| `make patch-layout PATCH_LIST=FILE` | a metal-only change on the released final DEF: the fingerprint comparison, the list check, the patch, the splice, the checks and the GDS |
| `tb/run.sh` | every bench run in Verilator and in the simulator |

`build/` may be a link to a folder outside the checkout. Stages rerun only when the content of their inputs
changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release notes, layout picture |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, its tests and the vector generator |
| `tb/` | top-level testbench, the bench's SRAM models, unit benches, and the open items (`tb/pending`) |
| `tests/` | generated vectors (`tests/cases/`), the bench-run check, and the own checks' self-tests (floorplan and spare cells, footprint, scan shift, four-state reset, fingerprint, patch list check and GDS comparison) |
| `constraints/` | SDC by clock and interface, one file per mode and one for the flow |
| `flow/` | layout stages, their settings, the pin-order file, the hand-off scripts and the footprint check |
| `eco/` | the metal-only change's stage: fingerprint, patch list check, patch, splice, finish, GDS comparison by layer, and release 2.0's fingerprint |
| `tools/` | what binds the flow to its tools, with versions |
| `signoff/` | the sign-off configuration (`sjs.toml`), the locked limits, the density-rule and memory-test power configurations and the IR-drop feed points |
| `views/` | release 2.0's LEF, Liberty models, pin-order file and spare list, generated by `make views`; release 1.3's pin table (`sjs_1_3.pins.csv`) |
| `runs/` | run table and records |
