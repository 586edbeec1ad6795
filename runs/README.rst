Runs
====

Each row is one run of the flow from a clean build folder at the commit named. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainty. Before the clock trees are built the clocks
are ideal and hold is not repaired, so placement-stage hold figures only show where repair will be needed.

.. list-table::
   :header-rows: 1
   :widths: 6 10 10 9 9 9 9 9 9 10 10

   * - Run
     - Commit
     - Stage reached
     - TAPS
     - Cells (synth.)
     - Instances (placed)
     - func WNS / TNS (ns)
     - func hold (ns)
     - Overflow
     - DRC
     - Core area (um2)
   * - R01
     - 7e20a09
     - detailed placement
     - 4
     - 36,138
     - 41,366
     - +0.373 / 0
     - -0.449
     - not routed
     - not routed
     - 2,205,600
   * - R02
     - ba3a289
     - detailed placement
     - 3
     - 34,084
     - 39,268
     - +0.585 / 0
     - -0.510
     - not routed
     - not routed
     - 2,153,420
   * - R03
     - 1a1a56d
     - routed, ECO, GDS
     - 3
     - 34,084
     - 41,503
     - +0.758 / 0
     - +0.100 (fast)
     - 10 tracks on 8 edges, none short
     - 0 (router)
     - 2,153,420
   * - R04
     - 1a1a56d
     - whole sign-off: FAIL
     - 3
     - 34,078
     - 41,503
     - +0.725 / 0 (sign-off)
     - -0.305 (fast), -0.411 (shift fast)
     - as R03
     - 198 (NW.b1), LVS clean
     - 2,153,417
   * - R05
     - 640f59e
     - whole sign-off: OPEN
     - 3
     - 34,078
     - 41,669
     - +0.791 / 0 (sign-off)
     - +0.101 (fast), +0.118 (shift fast)
     - none short of tracks
     - 0, LVS clean
     - 2,153,417
   * - R06
     - d838b7c
     - whole sign-off: OPEN (mutants only)
     - 3
     - 34,121
     - 41,536
     - +0.944 / 0 (sign-off)
     - +0.109 (fast), +0.111 (shift fast)
     - none short of tracks
     - 0, LVS clean
     - 2,153,417
   * - R07
     - 60c3678
     - routed, ECO, GDS; sign-off slack check only
     - 3
     - 34,121
     - 41,225
     - +0.953 / 0 (sign-off)
     - +0.105 (fast), +0.089 (shift fast)
     - none short of tracks
     - 0 (router)
     - 2,153,417
   * - R08
     - ed2f6a9
     - whole sign-off from a clean checkout: PASS (release 1.0)
     - 3
     - 34,121
     - 41,418
     - +1.004 / 0 (sign-off)
     - +0.108 (fast), +0.093 (shift fast)
     - none short of tracks
     - 0, LVS clean
     - 2,153,417

   * - R09
     - 2fd70f3
     - whole sign-off of the delivered configuration from a clean checkout: PASS, and PASS with --release (release 1.1)
     - 3
     - 34,121
     - 41,420
     - +1.004 / 0 (sign-off)
     - +0.108 (fast), +0.093 (shift fast)
     - none short of tracks
     - 0 with the density rules, LVS clean
     - 2,153,417

   * - R10
     - 4201203
     - 640 MS/s grade (6.25 ns) through detailed placement, bench at both periods
     - 3
     - 34,845
     - 40,296
     - -0.333 / -1.131 (placement)
     - -0.482 (placement, not repaired)
     - not routed
     - not routed
     - 2,153,417
   * - R11a
     - working tree after 2e1373c
     - 640 MS/s grade through the ECO stage, first candidate RTL
     - 3
     - 34,948
     - not recorded
     - +0.085 / 0 (sign-off parasitics)
     - +0.086
     - 0 (1 gcell edge over the adjusted capacity, with free tracks)
     - 0 (router)
     - 2,153,417
   * - R11b
     - working tree after 2e1373c
     - as R11a, the patch without the search during the wake
     - 3
     - not recorded
     - not recorded
     - +0.173 / 0 (sign-off parasitics)
     - +0.089
     - not recorded
     - 0 (router)
     - 2,153,417
   * - R11c
     - bb8b005 and settings after it
     - as R11b, final patch, memory clocks up to 0.5 ns early
     - 3
     - 34,868
     - not recorded
     - +0.198 / 0 (sign-off parasitics)
     - +0.092
     - not recorded
     - 0 (router)
     - 2,153,417
   * - R11d
     - working tree after 80fb1b8
     - as R11c, memory clocks up to 0.3 ns early, the grade's capture wires
     - 3
     - 34,868
     - not recorded
     - +0.222 / 0 (sign-off parasitics)
     - +0.089
     - 0 (4 gcell edges over the adjusted capacity, with free tracks)
     - 0 (router)
     - 2,153,417
   * - R11e
     - 544bb18
     - R11d with the grade's lane trim; whole sign-off of tiadc_cal_640
     - 3
     - 34,868
     - 41,989
     - +0.222 / 0 (sign-off)
     - +0.089
     - 0
     - 0 (sign-off DRC with density)
     - 2,153,417
   * - R11f
     - 544bb18 with MEMORY_CLOCK_EARLY_MAX_NS=0
     - R11d without the memory clock fix, through the ECO stage, class tables only
     - 3
     - 34,868
     - not recorded
     - +0.174 / 0 (flow's extraction)
     - not recorded
     - not recorded
     - 0 (router)
     - 2,153,417
   * - R12a
     - working tree before d31d51a
     - release 1.1's layout with the full cones, plain incremental route; DEF comparison only
     - 3
     - 34,066
     - 41,429
     - not recorded (48 other nets moved)
     - not recorded
     - not recorded
     - not recorded
     - 2,153,417
   * - R12b
     - working tree before d31d51a
     - full cones, every other wire held, no sizing; sign-off slack and electrical
     - 3
     - 34,066
     - 41,429
     - -0.591 / -1.05
     - not recorded
     - not recorded
     - fanout 13 on a read count output
     - 2,153,417
   * - R12c
     - d31d51a
     - fanout buffers, sized new cells; whole sign-off but faults, drc, gate simulation and record
     - 3
     - 34,066
     - 41,429
     - +0.450 / 0
     - +0.108
     - not recorded
     - lanes 1 and 2 up to 21 ps off release 1.1's
     - 2,153,417
   * - R12d
     - working trees before da0ac93
     - keep-outs around the lane nets, five variants; sign-off parasitics and routing, lane report
     - 3
     - 34,066
     - 41,429
     - not recorded
     - not recorded
     - not recorded
     - lanes up to 3, 2, 8, 15 ps off, or no pin access
     - 2,153,417
   * - R12e
     - working tree before da0ac93
     - the patch with reused nets; sign-off slack and electrical, lane report
     - 3
     - 34,066
     - 41,429
     - +1.004 / 0
     - +0.108
     - not recorded
     - lane 1 early insertion 19 ps off (kit, slow)
     - 2,153,417
   * - R12f
     - da0ac93
     - new cells out of the capture bands; sign-off parasitics and slack, lane report
     - 3
     - 34,066
     - 41,429
     - +0.428 / 0
     - +0.108
     - not recorded
     - every lane figure within 1 ps
     - 2,153,417
   * - R12
     - f7dbb05 and 8d690b7
     - release 1.3 from a clean clone: releases 1.0 and 1.1 rebuilt, the ECO, fill and the whole sign-off of
       ``tiadc_cal_eco_align``; the grade rebuilt, its whole sign-off not run again
     - 3
     - 34,066
     - 41,429
     - +0.428 / 0
     - +0.108
     - not recorded
     - 0 (sign-off)
     - 2,153,417
   * - R12g
     - 2426e48
     - coverage and mutants of release 1.3's and the grade's configurations with the core reset pulse bench: 28 of
       30, 20 of 20 in both, S7 caught (sources only)
     - 3
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R12h
     - ca33422
     - the grade rebuilt from a clean clone on another machine, its whole sign-off, own checks, views and lane reports:
       SIGNOFF PASS, every figure equal to R11's record
     - 3
     - 34,868
     - 41,989
     - +0.222 / 0 (sign-off)
     - +0.089
     - 0
     - 0 (sign-off DRC with density), LVS clean
     - 2,153,417
   * - R12i
     - 20883a8, 3126d6a and daafd9d
     - rebuild after the shared flow scripts, byte-identical to the build of 2426e48 (releases 1.0, 1.1 and 1.3, and
       the grade); release 1.3's whole sign-off with the core reset pulse bench: SIGNOFF PASS, and PASS with
       --release; release 1.1's whole sign-off again at daafd9d: SIGNOFF PASS
     - 3
     - 34,066
     - 41,429
     - +0.428 / 0 (sign-off)
     - +0.108 (fast), +0.093 (shift fast)
     - not recorded
     - 0 (sign-off DRC with density), LVS clean
     - 2,153,417
   * - R12j
     - be275b6
     - the core reset pulse bench with each check seen failing, its own timescale and one include: coverage and
       mutants of release 1.3's and the grade's configurations unchanged, 28 of 30, 20 of 20 (sources only)
     - 3
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R13a
     - b875939
     - release 1.4, the grade with inferred clock gates, at 8 threads without the sizing step; whole sign-off: 28
       passed, FAIL electrical (slew at the replica memory's write enables, 0.710 against 0.595 ns) and record;
       73.22 mW
     - 3
     - 32,228
     - 39,134
     - +0.216 / 0 (sign-off)
     - +0.098
     - 9 edges over adjusted capacity, all with free tracks
     - 0 (sign-off DRC with density), LVS clean
     - 2,153,417
   * - R13a2
     - b875939
     - R13a's flow keeping none of the timing-driven placement's rough-pass buffers: 37,546 cells at the legal
       placement against 37,542, not taken
     - 3
     - 32,228
     - 37,546
     - +0.127 / 0 (placed)
     - not repaired
     - not routed
     - not routed
     - 2,153,417
   * - R13b
     - d1071c7, signed off at 0d81e4c
     - release 1.4 at the make default of 4 threads, with the sizing step; whole sign-off with its own checks,
       views, lane reports, fill bound and clock-gating checks: SIGNOFF PASS, 29 passed, 73.03 mW
     - 3
     - 32,228
     - 39,144
     - +0.215 / 0 (sign-off)
     - +0.103
     - 9 edges over adjusted capacity, all with free tracks
     - 0 (sign-off DRC with density), LVS clean
     - 2,153,417
   * - R13c
     - 0d81e4c (6c1237a, 3df77ae from release 1.4's sign-off on)
     - release run from a clean clone, ``make signoff``: releases 1.0 to 1.4 rebuilt byte for byte as recorded, GDS
       equal; SIGNOFF PASS for release 1.3 (32 passed) and release 1.4 (30 passed, every figure equal to R13b's),
       with their own checks, views, lane reports and fill bounds; ``--release`` of release 1.4: SIGNOFF PASS, 30 passed
     - 3
     - 32,228
     - 39,144
     - +0.215 / 0 (sign-off)
     - +0.103
     - 9 edges over adjusted capacity, all with free tracks
     - 0 (sign-off DRC with density), LVS clean
     - 2,153,417
   * - R14a
     - e73fb96's parent, trial not committed
     - release 1.5 with tie cells shared by up to 8 spare inputs, to the spare check: 101 spares under tie wire that
       others still need, 6 under another tie net, so every spare got its own tie cell
     - 3
     - 34,066
     - 42,089
     - not timed
     - not timed
     - not recorded
     - not checked
     - 2,153,417
   * - R14b
     - trials not committed
     - own tie cells, spare flops on nets that the tree names leaves, to an early sign-off and the lane report:
       func hold at slow -16 ps (flops at their nets' sinks), core_clk skew 0.966 ns (flops by the nets' drivers)
     - 3
     - 34,066
     - 42,409
     - +0.421 / 0 (sign-off)
     - +0.090
     - not recorded
     - not checked
     - 2,153,417
   * - R14c
     - e73fb96
     - spare flops on the last tree level, clock nets routed first with the spare pins guarded: spare check passes,
       early sign-off (timing, frozen, layout, equivalence) passes
     - 3
     - 34,066
     - 42,409
     - +0.435 / 0 (sign-off)
     - +0.093
     - 0 after both passes of the ECO route
     - not checked
     - 2,153,417
   * - R14d
     - e73fb96 (the make of 5a9aa0a)
     - release 1.5, whole sign-off of the working build with ``--record`` and its own checks, views, lane reports
       and fill bound: SIGNOFF PASS, 32 passed
     - 3
     - 34,066
     - 42,409
     - +0.435 / 0 (sign-off)
     - +0.093
     - 0 after both passes of the ECO route
     - 0 (sign-off DRC with density), LVS clean
     - 2,153,417
   * - R14e0
     - 5a9aa0a
     - first release run from a clean clone, stopped at the sign-off's size and equivalence checks: nothing had made
       ``build/spares/synth.v``; release 1.5's GDS target now synthesizes it and compares it with release 1.3's
     - 3
     - 34,066
     - 42,409
     - not timed
     - not timed
     - 0 after both passes of the ECO route
     - not checked
     - 2,153,417
   * - R14e
     - 2e0199f
     - release run from a clean clone, ``make signoff``: releases 1.0 to 1.5 rebuilt byte for byte as recorded, GDS
       equal; SIGNOFF PASS for release 1.5 (32 passed, recorded, every figure equal to R14d's) and release 1.4 (30
       passed, every figure equal to R13b's), with their own checks, views, lane reports and fill bounds;
       ``--release`` of release 1.5: SIGNOFF PASS, 33 passed
     - 3
     - 34,066
     - 42,409
     - +0.435 / 0 (sign-off)
     - +0.093
     - 0 after both passes of the ECO route
     - 0 (sign-off DRC with density), LVS clean
     - 2,153,417

   * - R15a
     - 3686b4b (build of 5042196)
     - first layout of the RTL with the aligner's start rule written in, to the 533 MS/s trim's first sign-off slack:
       FAIL on one lane-to-ring scan path; the grade to its filled GDS as release 1.4
     - 3
     - not recorded
     - not recorded
     - -0.446 / -0.446 (sign-off, the scan path; +0.58 on core_clk)
     - +0.108
     - not recorded
     - not checked
     - 2,153,417
   * - R15b
     - af4ae31
     - both grades on the repaired RTL: the 533 MS/s run trimmed and with its spares (spare check passes); the
       grade's lanes 0, 1 and 3 under the window at fast
     - 3
     - 34,130
     - 42,350
     - +0.909 / 0 (sign-off, trim round 1)
     - +0.109
     - 5 tracks on 5 edges at global route, none short
     - 0 (router)
     - 2,153,417
   * - R15c to R15e
     - trials of the grade's first trim round, then ca8cc57
     - clones on the grade's lanes: resizing a clone, or placing it on the capture wire's far side, joined it 0.3 ns
       early (scan hold -0.075 ns); a clone beside leaf 1 passes
     - 3
     - 32,297
     - 39,610
     - +0.208 / 0 (sign-off, 6.25 ns)
     - +0.084 (R15e)
     - 7 tracks on 6 edges at global route, none short
     - 0 (router)
     - 2,153,417
   * - R15f
     - 27d26f5 (trim edits of ca8cc57)
     - first whole sign-offs: release 1.6 SIGNOFF PASS, 32 passed, its own checks stopped at the floorplan check
       (utilization 0.5402); release 1.7 failed crossings (lane 0's raw reset), stopped
     - 3
     - 34,130
     - 42,350
     - +0.907 / 0 (sign-off)
     - +0.109
     - as R15b
     - 0 (sign-off DRC, density rules left out), LVS clean
     - 2,153,417
   * - R15g
     - 9f47bec
     - releases 1.6 and 1.7, whole sign-off of the working build with ``--record`` and their own checks, views, lane
       reports and fill bounds: release 1.6 SIGNOFF PASS, 32 passed; release 1.7 SIGNOFF FAIL, goals (power 75.42 mW against 73.7 mW) and DRC (TM2.c, listed)
     - 3
     - 34,130 / 32,297
     - 42,350 / 39,610
     - +0.907 / 0; +0.208 / 0 (sign-off)
     - +0.109; +0.084
     - as R15b and R15e
     - 0 (release 1.6, density rules left out); TM2.c alone (release 1.7, density rules on); LVS clean
     - 2,153,417
   * - R15h
     - cab0b6e
     - release 1.7's whole sign-off again, with ``--record``, once the power miss was listed, with its own checks,
       views, lane reports, fill bound, clock-gating checks, power breakdown and gate duty: SIGNOFF OPEN, 27 passed,
       open DRC (TM2.c) and goals (power), every figure as R15g's
     - 3
     - 32,297
     - 39,610
     - +0.208 / 0 (sign-off)
     - +0.084
     - as R15e
     - TM2.c alone (density rules on), LVS clean
     - 2,153,417
   * - R15i0
     - 62e6062
     - first release run from a clean clone, stopped at once: the layout logs' folder did not exist yet
     - 3
     - not run
     - not run
     - not timed
     - not timed
     - not routed
     - not checked
     - 2,153,417
   * - R15i
     - b7d12e4
     - release run from a clean clone, ``make signoff``: both releases rebuilt byte for byte, GDS equal; release 1.6
       SIGNOFF PASS, 33 passed (record compared), release 1.7 SIGNOFF OPEN, 28 passed (record compared), every figure
       equal to R15g's and R15h's, with their own checks, views, lane reports and fill bounds; ``--release`` of release 1.6: SIGNOFF PASS, 33 passed
     - 3
     - 34,130 / 32,297
     - 42,350 / 39,610
     - +0.907 / 0; +0.208 / 0 (sign-off)
     - +0.109; +0.084
     - as R15b and R15e
     - 0 (release 1.6); TM2.c alone (release 1.7); LVS clean
     - 2,153,417
   * - R16a
     - 95244f6
     - both grades with the slew aim of 0.12 ns, release 1.6 at high synthesis effort; release 1.6's whole sign-off
       SIGNOFF FAIL on DRC NW.b1 beside the sums memory; release 1.7's lanes 0 and 1 under the window at fast
     - 3
     - 33,713 / 32,303
     - not counted
     - +0.972 / 0 (trim parasitics); +0.208 / 0
     - +0.082; +0.093
     - none
     - NW.b1, 2 markers (release 1.6)
     - 2,153,417
   * - R16b
     - halo 2.1 um, not committed
     - both grades to the trimmed layout; every lane moved by up to 0.2 ns, dropped
     - 3
     - 33,713 / 32,303
     - not counted
     - +1.105 / 0; +0.297 / 0 (trim parasitics)
     - +0.103; +0.103
     - none
     - not checked
     - 2,153,417
   * - R16c
     - bff8c2c
     - both grades with the memory-edge ECO and release 1.7's new capture wires, to their filled GDS
     - 3
     - 33,713 / 32,303
     - not counted
     - +0.972 / 0; +0.288 / 0 (trim parasitics)
     - +0.082; +0.093
     - none
     - release 1.6 in R16d; release 1.7 not checked
     - 2,153,417
   * - R16d
     - bff8c2c
     - release 1.6's whole sign-off with ``--record``: SIGNOFF PASS, 32 passed
     - 3
     - 33,707 (sign-off)
     - not counted
     - +0.972 / 0 (sign-off)
     - +0.091
     - none
     - 0, LVS clean
     - 2,153,417
   * - R17a
     - 459ad49
     - both grades to their filled GDS from an empty build folder; release 1.7's whole sign-off with ``--record``:
       SIGNOFF FAIL on its pending power row alone, 72.70 mW against the goal of 73.7 mW
     - 3
     - 33,713 / 32,303
     - not counted
     - +0.972 / 0; +0.288 / 0 (trim parasitics)
     - +0.103; +0.093
     - none
     - 0, LVS clean (release 1.7)
     - 2,153,417
   * - R17b
     - b9555dc
     - release 1.7's whole sign-off with ``--record`` and its own checks: SIGNOFF PASS, 29 passed
     - 3
     - 32,297 (sign-off)
     - 39,443
     - +0.289 / 0 (sign-off)
     - +0.093
     - none
     - 0, LVS clean
     - 2,153,417
   * - R17c
     - 36d0ed0
     - release 1.6's view check of the constraints in OpenROAD on a partial run's parasitics: every mode and corner
       within 0.1 ps of the sign-off
     - 3
     - 33,707 (sign-off)
     - not counted
     - +0.972 / 0 (sign-off)
     - +0.091
     - none
     - not checked
     - 2,153,417
   * - R17d
     - 94259e8
     - release 1.6's whole sign-off with ``--release`` and its own checks: SIGNOFF PASS, 33 passed, record compared
     - 3
     - 33,707 (sign-off)
     - 42,253
     - +0.972 / 0 (sign-off)
     - +0.091
     - none
     - 0, LVS clean
     - 2,153,417
   * - R17e
     - 94259e8
     - release 1.7's whole sign-off with ``--release``: SIGNOFF PASS, 30 passed, record compared
     - 3
     - 32,297 (sign-off)
     - 39,443
     - +0.289 / 0 (sign-off)
     - +0.093
     - none
     - 0, LVS clean
     - 2,153,417
   * - R17f
     - f48ef23
     - release run from a clean clone, ``make signoff SIGNOFF_FLAGS=--release``: both releases rebuilt byte for byte
       (DEF, netlists; GDS equal in strmcmp), release 1.6 SIGNOFF PASS, 32 passed (lock N/A there), release 1.7
       SIGNOFF PASS, 30 passed, records compared; 56 min
     - 3
     - 33,707 / 32,297 (sign-off)
     - 42,253 / 39,443
     - +0.972 / 0; +0.289 / 0 (sign-off)
     - +0.091; +0.093
     - none
     - 0, LVS clean
     - 2,153,417

Records: ``r01-trial-placement.rst``, ``r02-taps3-placement.rst``, ``r03-first-routed.rst``, ``r04-first-signoff.rst``, ``r05-signoff-open.rst``, ``r06-signoff-law-fix.rst``, ``r07-capture-elements.rst``, ``r08-release.rst``, ``r09-release-1-1.rst``, ``r10-grade-640-qualification.rst``, ``r11-release-1-2.rst``, ``r12-release-1-3.rst``, ``r13-release-1-4.rst``, ``r14-release-1-5.rst``, ``r15-releases-1-6-1-7.rst``, ``r16-power-and-utilization.rst`` and ``r17-release-runs.rst``, and the checks of the hand-off views in ``views-checks.rst``. R03's timing is on the flow's first extraction, R04's to R09's on the sign-off's, R10's on the grade's placement with ideal clocks and the sign-off's libraries, and R11's and R12's as each row says, R12's on the sign-off's extraction of each try. In R12a to R12f the DRC column
holds what decided the try. R11a to R11f ran in one build folder, each from synthesis on, at the commit or working
tree named. ``signoff.csv`` holds the figures of release 1.0's layout (``tiadc_cal``), recorded at commit ed2f6a9 and compared by R08's record check, those of release 1.1 (``tiadc_cal-eco``), recorded at commit 1831557 and compared by R09's, and those of the
640 MS/s grade (``tiadc_cal_640``), recorded on R11e's layout and committed in 84c4502, those of release 1.3
(``tiadc_cal_eco_align``), recorded by R12's release run, those of release 1.4 (``tiadc_cal_640_lp``), recorded by
R13b and committed in 6c1237a, and those of release 1.5 (``tiadc_cal_spares``), recorded by R14e's release run. R15g
recorded release 1.6's figures under ``tiadc_cal_spares`` and release 1.7's under ``tiadc_cal_640_lp`` in their place,
R16d release 1.6's again, and R17b release 1.7's again.
