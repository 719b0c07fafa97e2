Runs
====

One row for each run that decided something. Figures are from the run's own reports. WNS, TNS and hold are at
ss_100C_1v60 (hold at ff_n40C_1v95 once the clock tree exists), in ns, on dsp_clk unless the record says otherwise.
Area is the standard-cell area in um2 without the macros. Overflow is the global router's total overflow, in
gcell edges, in the final congestion report of the first global route; the detailed router's markers stand under
DRC with the results of the sign-off's DRC decks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-lanes16
     - 6e89b70
     - synthesis
     - 83,734
     - +0.22 (estimate)
     - not given
     - not run
     - not run
     - not run
     - 955,149
     - first-synthesis.rst
   * - synth-lanes8
     - 6e89b70
     - synthesis
     - 57,630
     - +0.07 (estimate)
     - not given
     - not run
     - not run
     - not run
     - 682,964
     - first-synthesis.rst
   * - place-first
     - cb50e1d
     - global placement
     - 70,374 placed
     - -0.009 (ideal clocks)
     - -0.018
     - +0.018 (before the tree)
     - not run
     - not run
     - 765,851 at the floorplan
     - place-first.rst
   * - signoff-first
     - 703f233 (flow), RTL of 445c9ca
     - routed GDS, whole sign-off
     - 75,708 placed
     - +0.161
     - 0
     - +0.095 (ff_n40C_1v95)
     - not kept (the global route log was not committed)
     - 0 router markers; 15 (npc.2)
     - 914,222
     - signoff-first.rst
   * - signoff-frozen
     - 11edc49 (RTL of 104e264), GDS merge of fee1eb2
     - routed GDS, whole sign-off stopped by memory after 4,186 s
     - 583,296 in the final DEF with fill; about 60,600 after synthesis
     - +0.251
     - 0
     - +0.136 (ff_n40C_1v95)
     - not kept (the global route log was not committed)
     - 0 router markers; 0 (DRC and LVS clean on the merged GDS)
     - 919,033 routed, without fill and decap
     - signoff-frozen.rst
   * - signoff-whole
     - 60dfd86
     - routed GDS, whole sign-off with verdict
     - 76,013 placed; 59,955 after synthesis
     - +0.251
     - 0
     - +0.136 (ff_n40C_1v95)
     - not kept (the global route log was not committed)
     - 0 router markers; 0 (DRC 3 of 3, LVS 11 of 11)
     - 919,033
     - signoff-whole.rst
   * - trunk-final
     - flow of the next commit on the layout of 60dfd86
     - routed GDS, sign-off layout, timing and DRC checks
     - same netlist
     - +0.311
     - 0
     - +0.139 (ff_n40C_1v95)
     - not kept (the global route log was not committed)
     - 0 router markers; 0 (DRC 3 of 3)
     - not read
     - clock-trunk.rst
   * - signoff-trunk
     - 526e7c0
     - routed GDS, whole sign-off with verdict
     - 75,334 placed; 59,955 after synthesis
     - +0.311
     - 0
     - +0.139 (ff_n40C_1v95)
     - not kept (the global route log was not committed)
     - 0 router markers; 0 (DRC 3 of 3, LVS 11 of 11)
     - 926,464
     - signoff-trunk.rst
   * - signoff-packed
     - 264d5fd
     - routed GDS, whole sign-off with verdict
     - 77,626 placed; 60,196 after synthesis
     - +0.590
     - 0
     - +0.139 (ff_n40C_1v95)
     - not kept (the global route log was not committed)
     - 0 router markers; 0 (DRC 3 of 3, LVS 11 of 11)
     - 937,392
     - signoff-packed.rst
   * - balance-free
     - flow of the next commit on the build of signoff-packed
     - routed database and DEF, own clock-tree check
     - same netlist
     - +0.081 (flow's extraction)
     - 0
     - +0.116 (ff_n40C_1v95, pclk)
     - not kept (the global route log was not committed)
     - not run
     - not read
     - clock-balance.rst
   * - signoff-balance
     - d95d866
     - routed GDS, whole sign-off with verdict (SIGNOFF PASS)
     - 75,231 placed; 60,196 after synthesis
     - +0.137
     - 0
     - +0.144 (ff_n40C_1v95)
     - 1,890 (first global route)
     - 0 router markers; 0 (DRC 3 of 3, LVS 11 of 11)
     - 923,636
     - signoff-balance.rst
   * - floorplan-west-055
     - flow of 0666e1d and 2174293 at logic density 0.55, open channels
     - global route, stopped by overflow (GRT-0116)
     - not read
     - +0.296 (after repair, placement estimate)
     - 0
     - +0.100 (ff_n40C_1v95, after repair)
     - 64,559
     - not run
     - not read
     - floorplan-west.rst
   * - floorplan-west-045-open
     - same at logic density 0.45, open channels
     - global route, stopped by overflow (GRT-0116)
     - not read
     - +0.298 (after repair, placement estimate)
     - 0
     - +0.101 (ff_n40C_1v95, after repair)
     - 103,466
     - not run
     - not read
     - floorplan-west.rst
   * - floorplan-west
     - 0666e1d and 2174293
     - final database of the flow, no sign-off
     - 132,933 components placed with taps
     - +0.051 (flow's extraction)
     - 0
     - +0.157 (ff_n40C_1v95, flow's extraction)
     - 627
     - 0 router markers; decks not run
     - 992,350 (flow's design area less the SRAMs)
     - floorplan-west.rst
   * - floorplan-west-margin
     - 11a32a5
     - final database of the flow, no sign-off
     - not read
     - +0.152 (flow's extraction)
     - 0
     - +0.155 (ff_n40C_1v95, flow's extraction)
     - 770
     - 0 router markers; decks not run
     - 997,193 (flow's design area less the SRAMs)
     - floorplan-west.rst
   * - signoff-west-first
     - 12691da
     - routed GDS, whole sign-off with verdict (SIGNOFF FAIL: clocks, electrical)
     - 75,276 placed; 60,196 after synthesis
     - +0.280
     - 0
     - +0.079 (ff_n40C_1v95, shift)
     - 770
     - DRC 3 of 3, LVS 11 of 11, routing 6 of 6
     - 923,960
     - signoff-west-first.rst
   * - signoff-west
     - a0ae9ef
     - routed GDS, whole sign-off with verdict (SIGNOFF PASS)
     - 75,486 placed; 60,196 after synthesis
     - +0.488
     - 0
     - +0.073 (ff_n40C_1v95, shift removal)
     - 697
     - 0 router violations; DRC 3 of 3, LVS 11 of 11
     - 927,691
     - signoff-west.rst
   * - release-1.0
     - 7112fd3 on the build of signoff-west
     - release run of the sign-off command (SIGNOFF PASS, record compared)
     - same layout
     - +0.488
     - 0
     - +0.073 (ff_n40C_1v95, shift removal)
     - same layout
     - DRC 3 of 3, LVS 11 of 11
     - 927,691
     - release-1.0.rst
   * - eco-first (three layouts)
     - ad77519 and the commits before it, on the 1.0 database of 660ad61
     - ECO on the routed 1.0 database, flow's reports and equivalence, no sign-off
     - 238 added to 1.0 in the last (189 cone cells, 2 flip-flops, 47 buffers)
     - -0.641, +0.951, +0.731 (pclk, flow's extraction)
     - 0 in the last
     - +0.148 (ff_n40C_1v95, flow's extraction)
     - incremental only, not read
     - 0 router violations
     - not read
     - eco-first.rst
   * - signoff-1.1-first
     - ad77519
     - routed GDS of 1.0 and of the ECO, whole sign-off of both (1.0 SIGNOFF PASS; ECO failed parasitics,
       electrical, power and IR, then stopped by the out-of-memory killer)
     - 1.0: 75,486 placed; ECO: 238 added
     - 1.0: +0.488; ECO: not read
     - 0
     - 1.0: +0.073 (ff_n40C_1v95, shift removal)
     - 697 (1.0)
     - 1.0: DRC 3 of 3, LVS 11 of 11; ECO: LVS 11 of 11, DRC not reached
     - 1.0: 927,691
     - signoff-1.1-first.rst
   * - signoff-1.1
     - 5b45afa
     - routed GDS of 1.0 and of the ECO, whole sign-off of both (SIGNOFF PASS for both)
     - 1.0: 75,486 placed; ECO: 75,725 placed, 239 added
     - +0.488 (both)
     - 0
     - +0.073 (1.0), +0.075 (ECO) (ff_n40C_1v95, shift removal)
     - 697 (1.0); ECO incremental
     - 0 router violations; DRC 3 of 3, LVS 11 of 11 (both)
     - 927,691 (1.0), 929,102 (ECO)
     - signoff-1.1.rst
   * - release-1.1
     - edf2581 on the build of signoff-1.1
     - release run of the sign-off command on the ECO configuration (SIGNOFF PASS, record compared)
     - same layout
     - +0.488
     - 0
     - +0.075 (ff_n40C_1v95, shift removal)
     - same layout
     - DRC 3 of 3, LVS 11 of 11
     - 929,102
     - release-1.1.rst
   * - eco-bench
     - d533c79 on a copy of the build of signoff-1.1
     - whole sign-off of the ECO configuration with the new bench patch (SIGNOFF PASS)
     - same layout
     - +0.488
     - 0
     - +0.075 (ff_n40C_1v95, shift removal)
     - same layout
     - DRC 3 of 3, LVS 11 of 11
     - 929,102
     - eco-bench.rst
   * - power-1.0
     - 7570a83 (report of run signoff-1.1)
     - power analysis of release 1.0 by unit and kind, no layout
     - 75,486 placed
     - not run
     - not run
     - not run
     - not run
     - not run
     - 927,691
     - power-1.0.rst
   * - gated-first
     - bfa9970 (RTL), d4742a4 (trunk)
     - routed GDS, sign-off subset (power, timing, clocks, equivalence)
     - not kept
     - +0.151 (flow, extracted)
     - 0
     - +0.152 (flow); shift removal -0.361 (sign-off)
     - not kept
     - not run
     - not kept
     - gated-first.rst
   * - gated-second
     - a4ba5db
     - routed GDS, sign-off subset (SIGNOFF FAIL on electrical: slew, port buffer)
     - not kept
     - +0.481
     - 0
     - +0.132 (ff_n40C_1v95)
     - 1,539
     - not run
     - not kept
     - gated-second.rst
   * - gating-proof
     - 0fd1b69
     - own proof of the gated RTL against release 1.1's (passes; fails on both wrong enables)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - gating-proof.rst
   * - signoff-2.0
     - f33a591
     - routed GDS, whole sign-off (SIGNOFF PASS) and own checks
     - 77,357 placed
     - +0.432
     - 0
     - +0.128 (ff_n40C_1v95)
     - 297
     - 0 router violations; DRC 3 of 3, LVS 11 of 11
     - 922,483
     - signoff-2.0.rst
   * - release-2.0
     - 0fd1b69
     - routed GDS, whole sign-off (SIGNOFF PASS, 29 checks), own checks with the gating proof, release run (SIGNOFF PASS, 30 checks), views
     - 77,357 placed
     - +0.432
     - 0
     - +0.128 (ff_n40C_1v95)
     - 297
     - 0 router violations; DRC 3 of 3, LVS 11 of 11
     - 922,483
     - release-2.0.rst
   * - mutants-2.1
     - d99bff7 (cases before the merge)
     - mutant check alone (27 of 30, 18 of 20 caught) with two new bench cases; proof of mutant 19 in the functional mode
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - mutants-2.1.rst
   * - bench-2.1
     - dd5318c
     - bench on release 2.0 and on the change's sources (16 and 19 tests pass)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - bench-2.1.rst
   * - eco-2.1-pin-access
     - 36f6ca6
     - pin access of 4 spare groups on the routed 2.0 database (8 of 144 pins blocked, every used pin free)
     - 77,357
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - eco-2.1-pin-access.rst
   * - eco-2.1-first
     - 36f6ca6
     - metal-only ECO routed (27 spares, 51 nets); sign-off slack, clocks, equiv, crossings, antenna, routing pass,
       electrical fails (17 pins over 0.75 ns, worst 1.11 ns)
     - 77,357
     - +0.432
     - 0.000
     - +0.121
     - not run
     - 0 router
     - 922,483
     - eco-2.1-first.rst
   * - eco-2.1-frozen-1
     - 36f6ca6 with the first layers entry
     - frozen check with the wiring layers listed (fails: the entry lists layers held)
     - 77,357
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - eco-2.1-frozen.rst
   * - eco-2.1-frozen-2
     - 36f6ca6
     - frozen check with via4 and met5 held and one clock exception (8 of 8 pass; 0 cells changed, 70 nets
       rerouted); mask list mcon to met4
     - 77,357
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - eco-2.1-frozen.rst
   * - signoff-2.1
     - 03db463
     - whole runs from a clean checkout: base SIGNOFF PASS (29 checks, every own check passing); change SIGNOFF
       OPEN (29 passed, electrical open), own checks passing after 4e9b07b
     - 77,357
     - +0.432
     - 0.000
     - +0.128 (change +0.121)
     - 297
     - 0 router, 3 of 3 decks
     - 922,483
     - signoff-2.1.rst
   * - bench-signal
     - 99b6aa4
     - design and bench on release 2.0's RTL with three new tests (15 of 18 items pass; preamble_forms, bin_edge
       and residual_laps fail as intended); twelve runs 41.0 s and 39.0 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - bench-signal.rst
   * - bench-2.2
     - 9eebb35
     - design and bench on the repaired sources (18 of 18 items pass); each repair's test fails on release 2.0's RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - bench-2.2.rst
   * - place-2.2-first
     - e7a5581 (and its parent)
     - global placement with the floorplan check: on release 1.0's outline 47.53% and core chains of 1,460 (fail),
       sized again at 46% 45.99% (pass)
     - 68,283 (synthesis)
     - -0.645 (placement estimate)
     - -1.213
     - not run
     - not run
     - not run
     - not run
     - signoff-2.2-first.rst
   * - signoff-2.2-first
     - 9eebb35
     - make signoff without recording: SIGNOFF FAIL, 27 passed, rtl and record failed, die area open; dsp_clk
       insertion 3.589 ns in the own check
     - 67,478 (synthesis)
     - +0.243
     - 0.000
     - +0.132
     - 3,359
     - 0 router, 3 of 3 decks
     - 1,055,500
     - signoff-2.2-first.rst
   * - signoff-2.2
     - bc9ff38
     - make signoff from a clean checkout: SIGNOFF OPEN (28 passed, die area pending); own checks pass but dsp_clk
       insertion (3.505 ns)
     - 68,217 (synthesis)
     - +0.282
     - 0.000
     - +0.144
     - 1,572
     - 0 router, 3 of 3 decks
     - 1,061,850
     - signoff-2.2.rst
   * - clock-2.2
     - 1e7a523 to 4eba8a0
     - eleven flows to the final layout with the own clock-tree check: dsp_clk insertion 3.441 ns on release 2.2's
       RTL, then 3.367 to 3.682 ns on the review's RTL, 3.367 ns for the committed trunk
     - 68,225 and 72,121 (synthesis)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - clock-2.2.rst
   * - signoff-2.2-review
     - 7970f44
     - make signoff from a clean checkout: SIGNOFF FAIL, 27 passed, rtl killed for memory by a second sign-off beside
       it, goals failing only on the die-area row still pending; every own check passes
     - 68,611 (synthesis)
     - +0.403
     - 0.000
     - +0.123
     - 1,534
     - 0 router, 3 of 3 decks
     - 1,060,290
     - signoff-2.2-review.rst
   * - release-2.2
     - 50f54c6
     - release run: make signoff and the sign-off's release run on its build, SIGNOFF PASS both (30 checks); every
       own check and the views pass
     - 68,611 (synthesis)
     - +0.403
     - 0.000
     - +0.123
     - 1,534
     - 0 router, 3 of 3 decks
     - 1,060,290
     - release-2.2.rst
