Runs
====

Each row is a run that decided something, with its record beside this file. Slack is at the slow corner
with OCV and uncertainty; before the clock tree it is read with ideal clocks. Hold is the worst of the slow
and fast corners. From r40 on, a row names the configuration that it concerns, sjs or sjs_c. Runs up to r29 time ``clk_core`` at 8.70 ns and runs from r30 on at 7.69 ns.
``signoff.csv`` is written by the sign-off command's ``--record`` option and compared by
its ``record`` check; it is not edited by hand.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC markers
     - cell area (um2)
   * - r01
     - 6576f19
     - placement
     - +0.05
     - 0
     - -0.65, no tree yet
     - not routed
     - not run
     - 343,719 at synthesis, scan twins counted
   * - r02
     - before b089864
     - global route, did not finish
     - 
     - 
     - 
     - 554 and 581 nets across SRAM rows
     - not run
     - 
   * - r03
     - 291f0b0
     - placement
     - -1.60, then +0.50
     - -11.69, then 0
     - -0.69, no tree yet
     - not routed
     - not run
     - 
   * - r04
     - a6f35cd
     - GDS
     - +0.124
     - 0
     - +0.057
     - none over real capacity
     - 0 (one netlist earlier)
     - 395,574
   * - r05
     - ba94b34
     - whole sign-off, record missing
     - +0.315
     - 0
     - +0.087
     - none over real capacity
     - 0
     - 396,960
   * - r06
     - ecd7a6d
     - whole sign-off, SIGNOFF PASS
     - +0.256
     - 0
     - +0.050
     - none over real capacity
     - 0
     - 396,136
   * - r07
     - 5b9dec2
     - clean checkout, SIGNOFF PASS, record compared
     - +0.256
     - 0
     - +0.050
     - none over real capacity
     - 0
     - 396,136
   * - r08
     - 7fb0b8c
     - clean checkout, SIGNOFF FAIL (electrical), clock report failed
     - +0.421
     - 0
     - +0.051
     - none over real capacity
     - 0
     - 402,178
   * - r09
     - faead22
     - clean checkout, metal fill, SIGNOFF PASS, clock report failed
     - +0.190
     - 0
     - +0.041
     - none over real capacity
     - 0
     - 400,195
   * - r10
     - fc60124
     - clean checkout, SIGNOFF PASS, own checks passed, recorded
     - +0.098
     - 0
     - +0.080
     - none over real capacity
     - 0
     - 408,969
   * - r11
     - fc60124
     - density rules alone on r10's GDS (and on 44c9ad8's without fill)
     - 
     - 
     - 
     - 
     - density only
     - 
   * - r12
     - 7a9d8dc
     - release run: clean checkout, SIGNOFF PASS with record compared, --release passed
     - +0.098
     - 0
     - +0.080
     - none over real capacity
     - 0
     - 408,969
   * - r13
     - e15def8
     - clean checkout, memory test, SIGNOFF FAIL (slack, placement), clock report failed
     - -0.142
     - -0.142
     - +0.102
     - none over real capacity
     - 0
     - 449,528
   * - r14
     - ba86d80
     - clean checkout, SIGNOFF FAIL on the placement region, stopped in DRC
     - +0.333
     - 0
     - +0.119
     - none over real capacity
     - not finished
     - 450,378
   * - r15
     - 4cb0e78
     - clean checkout, SIGNOFF PASS, own checks passed, recorded
     - +0.333
     - 0
     - +0.119
     - none over real capacity
     - 0
     - 450,378
   * - r16
     - 4cb0e78
     - density rules alone on r15's layout
     - 
     - 
     - 
     - 
     - density only
     - 
   * - r17
     - b35635c
     - release run: clean checkout, SIGNOFF PASS with record compared, --release passed
     - +0.333
     - 0
     - +0.119
     - none over real capacity
     - 0
     - 450,378
   * - r18
     - before b7a1a1c
     - global route, overflow; then global-route trials of collar rows, density and band repair
     - +0.43 at placement; +0.247 at global route in the chosen trial
     -
     -
     - 384 nets across the table row against 208 tracks; 284 by the own count in the chosen trial
     - not routed
     -
   * - r19
     - b7a1a1c
     - GDS, sign-off timing checks only
     - +0.463
     - 0
     - +0.129
     - none over real capacity
     - not run
     - 447,997
   * - r20
     - b7a1a1c
     - whole sign-off from a clean checkout, FAIL (rebuilt, record), own clock report failed
     - +0.463
     - 0
     - +0.129
     - none over real capacity
     - 0
     - 447,997
   * - r21
     - f262732
     - whole sign-off from a clean checkout, recorded, SIGNOFF PASS and every own check; first candidate
     - +0.438
     - 0
     - +0.124
     - none over real capacity
     - 0
     - 449,204
   * - r22
     - f262732 and changes
     - trials on test_mode's buffer from placement on, the fifth taken
     - +0.249 in the last trial
     - 0
     - +0.121 in the last trial
     - none over real capacity
     - not run
     -
   * - r23
     - 1fdd9f4
     - release run of the first candidate: clean checkout, SIGNOFF PASS with record compared, --release passed
     - +0.438
     - 0
     - +0.124
     - none over real capacity
     - 0
     - 449,204
   * - r24
     - 9d7d6d8
     - whole sign-off from a clean checkout, recorded, SIGNOFF PASS and every own check
     - +0.398
     - 0
     - +0.126
     - none over real capacity
     - 0
     - 447,997
   * - r25
     - 700e4c5
     - release run: clean checkout, SIGNOFF PASS with record compared, --release passed
     - +0.398
     - 0
     - +0.126
     - none over real capacity
     - 0
     - 447,997
   * - r26
     - before 604939b, working folder
     - release 1.3's patch on release 1.2's final DEF, its sign-off: frozen failed on Metal5 and Via4, goals on the fill's entry; spares spread
     - +0.398
     - 0
     - +0.126
     - none over real capacity
     - 0
     - 447,997
   * - r27
     - b23a469
     - whole sign-off of releases 1.2 and 1.3 from a clean checkout, recorded, SIGNOFF PASS on both and every own check
     - +0.398
     - 0
     - +0.126
     - none over real capacity
     - 0
     - 447,997
   * - r28
     - decbd9d
     - release run of release 1.3: clean checkout, SIGNOFF PASS on both configurations with record compared, --release passed on both
     - +0.398
     - 0
     - +0.126
     - none over real capacity
     - 0
     - 447,997

   * - r29
     - decbd9d
     - rebuild of release 1.3 from a clean checkout that stands alone, SIGNOFF PASS on both configurations with record compared, lock not applicable
     - +0.398
     - 0
     - +0.126
     - none over real capacity
     - 0
     - 447,997
   * - r30
     - fefdaa0 to 01d2ccc, working folder
     - first synthesis and placement at 7.69 ns, paths by unit; a first pass through the final layout; synthesis at high effort
     - -0.41 placed, -0.067 final
     - -5.99 placed
     - +0.107
     - none over real capacity
     - not run
     - 460,135
   * - r31
     - 2d525bb, working folder
     - memory test compares of four pins, first full pass, sign-off without decks: 25 checks passed
     - -0.18 placed, +0.325 sign-off
     - 0
     - +0.094
     - none over real capacity
     - not run
     - 460,749
   * - r32
     - a95ff3e
     - whole sign-off from a clean checkout, SIGNOFF PASS; own clock report failed (8 clock-tree pins over 150 ps)
     - +0.325
     - 0
     - +0.094
     - none over real capacity
     - 0
     - 460,749
   * - r33
     - 95f5b52
     - whole sign-off from a clean checkout, recorded, SIGNOFF PASS and every own check
     - +0.272
     - 0
     - +0.120
     - none over real capacity
     - 0
     - 457,817
   * - r34
     - 0286fde
     - release run of release 2.0: clean checkout, SIGNOFF PASS with record compared, --release passed, views current; release 1.3 rebuilt from a standalone checkout, SIGNOFF PASS on both configurations
     - +0.272
     - 0
     - +0.120
     - none over real capacity
     - 0
     - 457,817
   * - r35
     - 0286fde (run r34's layout)
     - power of release 2.0 by part, before any RTL change: 35.37 mW
     - +0.272
     - 0
     - +0.120
     - none over real capacity
     - 0
     - 457,817
   * - r36
     - 65bfb8e to 24deb18, working folder
     - release 2.1's RTL and layout fixes, whole sign-off without record: 31.84 mW
     - -0.065 flow with fill, +0.036 sign-off
     - -0.23 flow
     - +0.093
     - none over real capacity
     - not judged, the GDS was not rebuilt
     - 463,752
   * - r37
     - 21318b8
     - whole sign-off from a clean checkout, recorded, SIGNOFF PASS, 32.58 mW; the worst-path report stopped on 9 fs
     - +0.313
     - 0
     - +0.103
     - none over real capacity
     - 0
     - 464,911
   * - r38
     - 268ccd5
     - whole sign-off from a clean checkout, recorded, SIGNOFF PASS and every own check, 32.58 mW
     - +0.313
     - 0
     - +0.103
     - none over real capacity
     - 0
     - 464,911
   * - r39
     - f052976
     - release run of release 2.1: clean checkout, SIGNOFF PASS with record compared, --release passed, views current; release 2.0 rebuilt from a standalone checkout, SIGNOFF PASS with record compared
     - +0.313
     - 0
     - +0.103
     - none over real capacity
     - 0
     - 464,911
   * - r40
     - 02f7e11 (release 2.1's layout of run r39)
     - sjs: measurement by band for sjs_c's outline: densities, the west column's stack, nets across the SRAM rows and the channel's load against the router's capacity
     - +0.313 (sign-off, r38)
     - 0
     - +0.103
     - channel at the work row 158 of about 148 tracks, at the table row 177 to 183 of 155 to 170; routes clean
     - 0
     - 464,911
   * - r41
     - e021df7 to bf551cc, working folder
     - sjs_c: outline trials at 249 rows, A and B failed global route (524 and 461 nets on 208 tracks), C reached the GDS
     - C: +0.241 flow with fill, +0.288 at global route after its repairs
     - 0
     - C: +0.130
     - A, B: over capacity; C: none over real capacity
     - C: 0 from the router
     - C: 463,412
   * - r42
     - 24ae42f
     - sjs and sjs_c: recorded sign-off of release 2.2 from a clean checkout, SIGNOFF PASS on both and every own check (sjs 10, sjs_c 9); sjs_c at 1,589,741 um2 and 32.46 mW, sjs's final DEF equal to release 2.1's
     - sjs_c +0.336, sjs +0.313
     - 0
     - sjs_c +0.113, sjs +0.103
     - none over real capacity
     - 0 on both
     - sjs_c 463,412, sjs 464,911
   * - r43
     - 888a948
     - sjs and sjs_c: release run stopped by a full disk: every check but faults passed on both, record 21 of 21 on both; faults could not copy the project
     - sjs_c +0.336, sjs +0.313
     - 0
     - sjs_c +0.113, sjs +0.103
     - none over real capacity
     - 0 on both
     - sjs_c 463,412, sjs 464,911
   * - r44
     - 888a948
     - sjs and sjs_c: release run of release 2.2: clean checkout, SIGNOFF PASS on both with record compared, every own check, --release passed on both, views current
     - sjs_c +0.336, sjs +0.313
     - 0
     - sjs_c +0.113, sjs +0.103
     - none over real capacity
     - 0 on both
     - sjs_c 463,412, sjs 464,911
   * - r45
     - 0bc8304
     - sjs and sjs_c: reset removal in shift; recorded sign-off of release 2.3 from a clean checkout on the unchanged layouts, SIGNOFF PASS on both with the removal/shift items new (sjs +0.130, sjs_c +0.107 ns at fast), every own check; the flow with removal timed gave other layouts
     - sjs_c +0.336, sjs +0.313
     - 0
     - sjs_c +0.107, sjs +0.103
     - none over real capacity
     - 0 on both
     - sjs_c 463,412, sjs 464,911
   * - r46
     - 70be0c5
     - sjs and sjs_c: release run of release 2.3: clean checkout, SIGNOFF PASS on both with record compared, every own check, --release passed on both, views current
     - sjs_c +0.336, sjs +0.313
     - 0
     - sjs_c +0.107, sjs +0.103
     - none over real capacity
     - 0 on both
     - sjs_c 463,412, sjs 464,911

Records: ``r01-trial-placement.rst``, ``r02-global-route-crossings.rst``, ``r03-rebuffer-chains.rst``,
``r04-first-route.rst``, ``r05-first-signoff.rst``, ``r06-signoff-pass.rst``, ``r07-clean-checkout.rst``,
``r08-electrical.rst``, ``r09-clock-slew.rst``, ``r10-signoff-pass.rst``, ``r11-density.rst``,
``r12-release.rst``, ``r13-memory-test-first-signoff.rst`` (also r14), ``r15-signoff-pass.rst``,
``r16-density.rst``, ``r17-release.rst``, ``r18-spares-global-route.rst``, ``r19-spares-layout.rst``,
``r20-clean-checkout.rst``, ``r21-signoff-pass.rst``, ``r22-south-input-trial.rst``,
``r23-release.rst``, ``r24-signoff-pass.rst``,
``r25-release.rst``, ``r26-eco-trials.rst``, ``r27-signoff-pass.rst``,
``r28-release.rst``, ``r29-release-1-3-standalone.rst``, ``r30-first-placement-769.rst``,
``r31-collar-compare-first-pass.rst``, ``r32-clean-checkout.rst``, ``r33-signoff-pass.rst``, ``r34-release.rst``,
``r35-power-analysis.rst``, ``r36-power-changes.rst``, ``r37-signoff-pass.rst``, ``r38-signoff-pass.rst``, ``r39-release.rst``,
``r40-band-analysis.rst``, ``r41-outline-trials.rst``, ``r42-signoff-pass.rst``, ``r43-release-disk-full.rst``, ``r44-release.rst``,
``r45-reset-removal.rst``, ``r46-release.rst``.
