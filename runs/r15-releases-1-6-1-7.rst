R15: releases 1.6 and 1.7, both grades laid out again on the repaired RTL
=========================================================================

Five faults were found in the RTL that releases 1.4 and 1.5 share, and one in the fill: packets arriving at full rate
were mixed in the ring node's receive buffer, a request taken during a core reset stopped the ring, a skewed ring reset
could start a core access, a finished block 16 epoch events old was taken as current, the aligner's first wake cycle
could read a FIFO level from before the flush and keep the stream off, and the block filled and obstructed TopMetal2,
which belongs to the chip. Each RTL fault is mended in ``rtl/`` with a test that failed before (specification,
Releases 1.6 and 1.7), and the RTL now holds the aligner's start rule that was a patch on a copy. The repairs add 34
registers, too many for the spare cells, so both grades are laid out again from synthesis on the frozen floorplan:
release 1.6, the delivered 533 MS/s block with release 1.5's spare set placed on its own routed layout, and release
1.7, the 640 MS/s grade with inferred clock gates. Neither has a shape on TopMetal2.

.. image:: img/r15_routed.png
   :alt: Release 1.6's routed layout: the four capture memories in the corners, the sums memory east of the bus column, the replica memory in the north-west, lane pins on the west edge

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Run
     - Commit
     - What it decided
   * - R15a
     - 3686b4b, with the build changes of 5042196
     - First layout of the RTL with the aligner's start rule written in, on an empty build folder of a new machine.
       The 640 MS/s grade gave release 1.4's figures again (setup +0.215 ns, hold +0.103 ns). The 533 MS/s run
       stopped at its trim's first sign-off slack: one path, ``scan_lockup_6_1`` (lane3_clk) into
       ``u_ring.packet[30]/SCD`` (ring_clk), -0.446 ns at slow, -0.182 at typ and -0.038 at fast, every other path
       met (+0.58 ns at slow). The scan stitch had put the ring's flops straight after a lane's, since no core flop
       of that band lay west of the ring (c43348b).
   * - R15b
     - af4ae31
     - Both grades on the repaired RTL. The 533 MS/s run trimmed its lanes in round 2 (7 edits) and placed the spares:
       931 cells in 19 clusters, 492 nets routed, spare check without fault. The grade's lanes 0, 1 and 3 sat 32, 3
       and 38 ps under the window's low end at fast (kit's libraries), which a resize cannot mend.
   * - R15c
     - round 1 of the grade's trim with ``sg13g2_inv_16`` clones on lanes 0, 1 and 3, not committed
     - Round 1 passed (hold +0.084 ns), but lanes 0 and 1 went past the high end at slow (lane 1 by 20 ps). Round 2
       resized both clones to ``sg13g2_inv_8``, and its sign-off slack failed: hold -0.075 ns from
       ``g_lane[0].u_lane.capture_word[12]`` to ``capture_word[6]/SCD`` at fast, the resized clone's flops clocked
       0.43 ns after the edge and the others' 0.73 ns.
   * - R15d
     - ``sg13g2_inv_8`` clones in round 1, lane 0's beside leaf 0, not committed
     - The same hold miss in round 1. The clone was placed west of leaf 0 (x = 25.4 um), where the router joined its
       input to a turn of the capture wire at x = 20.2 um, electrically 0.3 ns ahead of the wire's end at fast.
   * - R15e
     - ca8cc57
     - Lane 0's clone beside leaf 1, near the wire's end: round 1 passed (setup +0.208 ns, hold +0.084 ns) with every
       lane inside the window, and round 2 chose no edit.
   * - R15f
     - 27d26f5, the trim edits of ca8cc57
     - First whole sign-offs. Release 1.6: SIGNOFF PASS, 32 passed, with one survivor in the control draw, mutant 94
       (the flush ending a cycle after it starts); its own checks stopped at the floorplan check (utilization 0.5402
       against the band's 0.54). Release 1.7 failed crossings: the grade's synthesis builds lane 0's ready as
       ``nand(stage2, lane0_rst_n)``, so the raw reset reaches the read counts and the aligner's registers. The run
       was stopped there.
   * - R15g
     - 9f47bec
     - Whole sign-off of both releases with ``--record`` after the flush testbench (06ee672), the listed crossing of
       release 1.7 (9f47bec) and the listed utilization of release 1.6 (01273f8): release 1.6 SIGNOFF PASS (below);
       release 1.7 SIGNOFF FAIL on its power goal, 75.42 mW against 73.7 mW, with TM2.c open as listed.
   * - R15h
     - cab0b6e
     - Release 1.7's whole sign-off again once the power miss was listed, with its own checks (below).
   * - R15i0
     - 62e6062
     - The first release run from a clean clone stopped at once: ``make signoff`` wrote its layout logs into a build
       folder that nothing had made yet (b7d12e4).
   * - R15i
     - b7d12e4
     - The release run from a clean clone (below).

Repairs and their tests
-----------------------

Each test was run on a copy of the RTL from before its repair and on the repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Fault
     - Test
     - Before / after
   * - Ring packets mixed at full rate
     - ``tests/ring/ring_node_tb.sv``, the packet sequence of the fault at 7.5 and 6.25 ns
     - output ``c03f1111@24 0421a102@31 89614001@38 c0010000@48`` (CTRL written 0000) / ``... 8000ca13@48``, no
       register written
   * - Request for this node during a core reset
     - the locked ``ring_tb`` and ``test=resets``; ``ring_node_tb``'s window sweep
     - ``ring: fails`` (core reset checks), bench 16 of 17 (``test=resets``: "not forwarded") / both pass; the
       request is answered only when its last byte comes at the third ``ring_clk`` edge after the pin rises or later
       (16 release offsets at each period)
   * - Skewed ring reset
     - ``ring_node_tb``, four orders of the reset reaching the node's registers (forced in the testbench)
     - DELAY 0055 after the passing write / DELAY 0010, no request
   * - Epoch aliasing
     - ``calib_tb``, bursts of 15, 16, 17, 32, 48 and 64 events between capture and finish
     - 14 failures at 3, 4 and 6 taps ("fin_ok 1 for block of period 17, 16 epoch events since its tag") / passes
       (17 blocks finished, 12 stale, 7 of them after a multiple of 16 events)
   * - Stale level in the wake
     - ``tests/align/wake_tb.sv``, lane 3's write pointer or run flag delayed into its synchronizer, edge at every
       64th of a cycle, delays up to the crossing bound, both periods
     - 484 of 1,092 and 483 of 1,088 pointer-path configurations fail (0.2 ns before a core edge with 0.3 ns added:
       157 wakes, no start) / 0 fail; ``make align`` figures unchanged

Each new testbench has a skewed build that fails on each of its checks. The aligner's new flag let the sign-off's
mutant 94 (``'!(|lane_running)'`` stuck at 1, a one-cycle flush) survive the top-level testbench in R15f;
``tests/align/flush_tb.sv`` (frame errors at the ports, the write count at each error taking every value modulo 16)
passes on the RTL and fails on that mutant in every run (``sample_valid`` back after 118 to 184 cycles against 84), and
is an extra bench of both configurations. The model's epoch now counts without wrapping, and the test vectors it
writes are unchanged.

Layout
------

Both grades ran the flow of releases 1.1 and 1.4 from synthesis at 4 threads, on the frozen outline, floorplan, pins,
grid and scan architecture. The scan stitch now puts the ring's flops after the whole core where no core flop of a band
lies west of the ring, and stops on any lane flop that would shift into a ring flop; with the old order on R15a's
placement it stopped with ``lane flop g_lane[3].u_lane.capture_word[0] shifts into ring flop u_ring.packet[30]``.

The 533 MS/s run's first trim round applies the committed edits of release 1.1, and round 2 chose 7 edits on its
sign-off parasitics; round 3 chose none::

  lane  sizes        fast low ns slow high ns  choice
  0     16/8/16/8          0.058        0.044  layout
  1     16/8/8/-           0.037        0.063  layout
  2     16/8/8/-           0.051        0.048  layout
  3     16/8/16/8          0.046        0.052  layout
  0 edits

The spare step (``flow/spares.tcl``) on the trimmed layout placed 931 cells in 19 clusters: 12 grid tiles and 7 units,
the ring node having fewer than 8 control registers in the east half of this placement. Its 19 flops sit on 17
core_clk nets, 8 of them on leaves and 11 a leaf buffer early. The clock nets were routed first with every spare pin
guarded, then the 475 tie nets::

  spares: 931 cells in 19 clusters, 1957 pins checked, 475 tie nets, 17 clock nets, 475 cells' stubs checked
  faults: database 0, keep-out 0, pin 0, stub 0, connection 0

The grade's lanes needed clones. Round 1 (``eco/grade640_lp_trim_round1.edits``) clones leaf 1 of lane 0 and leaf 0 of
lane 1 as ``sg13g2_inv_8``, leaf 0 of lane 3 as ``sg13g2_inv_16`` and sizes lane 2's leaf 1 down; round 2 chose no
edit::

  lane  sizes        fast low ns slow high ns  choice
  0     16/16/16/8         0.018        0.048  layout
  1     16/16/16/8         0.048        0.044  layout
  2     16/16/8/-          0.020        0.065  layout
  3     16/16/16/16        0.040        0.024  layout
  0 edits

A clone's input is joined by the router to the nearest shape of its capture wire, which on a wire laid in turns need
not be the wire's end; R15c and R15d moved lane 0's clone 0.3 ns early. The trim gives no check of its own for it,
and the sign-off's hold on the scan paths between a lane's capture flops caught it.

TopMetal2
---------

The fill leaves TopMetal2 empty and every other layer as before (compared shape for shape on both grades), and the
abstract obstructs Metal1 to TopMetal1 only. Release 1.6's density table (``make fill``; the rows of GatPoly and
Metal2 to Metal4, all passing, left out)::

  Layer      Before  Window min  Window max  After  Window min  Window max  Global limit  Window limit    Verdict
  Activ        31.2        30.2        34.7   39.9        37.0        41.7  35.0 to 55.0  25.0 to 65.0       pass
  Metal1       26.0        25.1        28.5   36.5        30.1        37.7  35.0 to 60.0  25.0 to 75.0       pass
  Metal5       11.8         8.5        14.3   43.0        32.7        42.9  35.0 to 60.0  25.0 to 75.0       pass
  TopMetal1     6.8           -           -   37.0           -           -  25.0 to 70.0             -       pass
  TopMetal2     0.0           -           -    0.0           -           -  25.0 to 70.0             -  chip's layer, not judged
  PASS every layer of the block within the kit's density limits after fill, TopMetal2 left to the chip

The abstract check fails on the old channel-obstructed LEF (13 TopMetal2 obstructions), on a GDS with one added
TopMetal2 box, and on the old filled GDS (9,847 TopMetal2 fill shapes). Release 1.6's configuration leaves out the
kit's density rules. Release 1.7's locked limits turn them on, and TM2.c, the kit's 25% minimum for TopMetal2, fails
at 0%: a pending row, since the locked limit misstates the requirement that TopMetal2 belongs to the chip.

Release 1.6: whole sign-off
---------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on the working build at 9f47bec, after R15f had built both
layouts (the layout steps at 4 threads)::

  PASS  crossings    10 of 10 items passed, 71 s
  PASS  slack        42 of 42 items passed, 167 s
  PASS  frozen       7 of 7 items passed, 306 s
  PASS  coverage     3 of 3 items passed, 324 s
  PASS  mutants      2 of 2 items passed, 554 s
          note: all: 86.7% by the design's own bench alone, which is what binds at a release
          note: control: 90.0% by the design's own bench alone, which is what binds at a release
  PASS  drc          3 of 3 items passed, 1239 s
          note: density was not checked
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       1 of 1 items passed, 3 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tiadc_cal_spares: 32 passed; not applicable: levels, record

The recorded figures equal R15f's (commit 2f875fb). With the core reset pulse and flush benches the mutation check
catches 28 of 30 and 20 of 20; the survivors are mutants 2 and 28, both outside the control draw, as in release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (R14d)
     - Release 1.6 (R15g)
   * - func setup slow / typ / fast, ns
     - +0.435 / +1.488 / +1.463
     - +0.907 / +1.488 / +1.448
   * - func hold slow / typ / fast, ns
     - +0.305 / +0.184 / +0.108
     - +0.314 / +0.184 / +0.109
   * - shift hold at fast, ns
     - +0.093
     - +0.109
   * - core_clk skew / insertion at slow, ns (sign-off's libraries)
     - 0.276 / 1.602
     - 0.296 / 1.571
   * - power on the workload, mW
     - 68.90
     - 68.37
   * - cells after synthesis / placed
     - 34,066 / 42,409
     - 34,130 / 42,350
   * - static IR drop, VDD
     - 0.128%
     - 0.117%
   * - spares: clusters, cells, nets routed
     - 20, 980, 519
     - 19, 931, 492

The worst setup path at slow is now a capture memory's read (``u_capture.u_bank0_ram1`` to
``u_capture.g_read[1].data[31]``, +0.907 ns): the aligner's paths, which release 1.3's ECO had left at +0.428 ns, are
placed with the rest. The own checks that follow: reset X on the RTL, the synthesized and the final netlist (PASS),
the scan shift simulation of all 8 chains with the 19 spare flops outside them (PASS), the floorplan check (the listed
utilization, every other item passes), the spare check (no fault), the views and their checks (every model within
3.7 ps, the constraints within 0.1 ps of the sign-off at every corner, the abstract with nothing on TopVia2 or
TopMetal2), the lane reports (PASS on both library releases), the fill bound (func setup at slow +0.811 ns with fill,
shift hold at fast +0.104 ns, every lane figure within 1 ps), the equivalence checker on the synthesized netlist
against the RTL (``Verdict: EQUIVALENT (exit 0)``) and the aligner testbench on the final netlist at 7.5 ns (179
configurations, 0 failed)::

  lane  corner   skew ps          insertion ns  spread ns   setup ns    hold ns  verdict
  0     fast           9      0.658 to   0.873      0.001      1.442      0.393  PASS
  1     fast           8      0.637 to   0.786      0.001      1.422      0.480  PASS
  0     slow           6      0.947 to   1.156      0.004      1.494      0.272  PASS
  core_clk   slow     4800     0.300        1.588  PASS

(kit's libraries; the other lanes and corners, all PASS, left out.)

Release 1.7: whole sign-off
---------------------------

R15g's run of ``tiadc_cal_640_lp`` at 9f47bec ended ``SIGNOFF FAIL``, goals (``power_mw 75.418 (at most 73.7)``), with
DRC open on the listed TM2.c. The power breakdown on its parasitics (``make power-breakdown``) against release 1.4's
(R13b):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (R13b)
     - Release 1.7 (R15g)
   * - total on the workload, mW
     - 73.03
     - 75.42
   * - clock trees (cells, mW)
     - 1,009, 12.17
     - 1,072, 14.19
   * - ``u_equalizer`` / ``u_correlator`` / ``u_lms``, mW
     - 12.16 / 14.34 / 3.33
     - 12.55 / 14.64 / 3.64
   * - inferred clock gates
     - 185
     - 190
   * - cell area, um2
     - 676,029
     - 684,403

Most of the 2.39 mW is in the clock trees of the new placement, and the rest is spread over units whose RTL did not
change, so no single repair explains it. The savings named in R13 that remain need RTL (operand isolation of the
correlator's first-pass sums, at most 0.9 mW), and no layout measure was tried in this run. The miss stands as
``tiadc_cal_640_lp:goals:power_mw`` (cab0b6e), and R15h ran the whole sign-off again::

  PASS  crossings    11 of 11 items passed, 69 s
  PASS  slack        42 of 42 items passed, 102 s
  PASS  coverage     3 of 3 items passed, 122 s
  PASS  mutants      2 of 2 items passed, 679 s
          note: all: 90.0% by the design's own bench alone, which is what binds at a release
          note: control: 95.0% by the design's own bench alone, which is what binds at a release
  OPEN  drc          3 of 4 items passed, 1251 s
  OPEN  goals        5 of 6 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN tiadc_cal_640_lp (not signed off): 27 passed; open: drc, goals; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals R15g's. Setup +0.208 / +1.483 / +1.444 ns and hold +0.251 / +0.182 / +0.095 ns in func at slow /
typ / fast, shift hold +0.084 ns; IR 0.110% (``VSS``); 28 of 30 and 20 of 20 mutants with the extra benches, 98.4% of
lines and 97.5% of branches. Its own checks: reset X and scan shift (PASS), floorplan (0.535, PASS), the views and
their checks (models within 2.8 ps, constraints within 1 ps, including the typical corner, whose listed row from
releases 1.2 and 1.4 is gone because the worst typical path is now a lane input), the lane reports (PASS on both
library releases, core_clk 0.452 ns skew and 1.661 ns insertion), the fill bound (func setup at slow +0.055 ns with
fill, from +0.207 ns; lanes within 5 ps), the clock-gating checks, the equivalence checker on the placed netlist
(``Verdict: EQUIVALENT (exit 0)``) and the aligner testbench on the final netlist at 6.25 ns (passes)::

  inferred func  slow  gates 190  setup   0.382 (clockgate$_165)  hold   0.810 (clockgate$_1)
  inferred func  fast  gates 190  setup   3.801 (clockgate$_165)  hold   0.267 (clockgate$_1)

CI
--

``.ci/run`` from a clean clone with an empty home passed at 9f47bec in 8 min 0 s, beside R15g's sign-off, at
62e6062 in 6 min 34 s and at 62becd1 in 6 min 20 s.

Release run
-----------

A clean clone of b7d12e4 with an empty build folder and an empty HOME ran ``make signoff SIGNOFF_JOBS=8`` (layout steps
at 4 threads) in 62 min 34 s, exit status 0. The synthesized netlists, ``14_trim.def`` and ``14_trim.v`` of both grades,
``16_spares.def``, ``16_spares.v`` and the spare list came out byte for byte as the working build's, and both filled GDS
compare equal in ``strmcmp``. Each whole sign-off compared its figures with the committed record::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tiadc_cal_spares: 33 passed; not applicable: levels

  SIGNOFF OPEN tiadc_cal_640_lp (not signed off): 28 passed; open: drc, goals; not applicable: frozen, rebuilt, levels, faults

Every figure of both equals R15g's and R15h's but the RTL simulation's time. The own checks, views, view checks, lane
reports (PASS), fill bounds, clock-gating checks, both equivalence checks (``EQUIVALENT``) and the aligner testbench
on both final netlists passed again.Nothing of ``tiadc_cal_spares`` is
listed, so ``signoff run signoff/tiadc_cal_spares.toml --release`` ran next on the same build with 8 jobs (7 min 20 s;
the kit's extra rules are left out at a release of over 10,000 cells, and the mutants count the own bench alone)::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tiadc_cal_spares: 33 passed; not applicable: levels

What failed or went unchecked
-----------------------------

- Release 1.7 misses its power goal (75.42 mW against 73.7 mW) and its locked limits' density rules fail TM2.c at 0%,
  so its verdict is SIGNOFF OPEN; both are pending rows.
- Release 1.6 places at a utilization of 0.5402, over the floorplan check's band, a pending row.
- Release 1.7's lane 0 reset reaches the aligner through a gate, a crossing listed as scheme other and not verified by
  the sign-off.
- Release 1.7 was not run with ``--release``, since its verdict is open.
- The trim has no check of where a clone leaf joins its capture wire (R15c, R15d).
- The effect on the lane figures of chip metal on TopMetal2 over the lane nets' Metal5 stretches is not bounded.
- A realign in the first two cycles of a wake costs a failed search (edge 1 80 to 131 cycles after it), seen while
  exploring with the wake testbench on the RTL before and after the repair, and not among its checks.
- The equivalence checker was not run on either final netlist.
