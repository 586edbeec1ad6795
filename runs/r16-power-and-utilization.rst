R16: release 1.7's clock power and release 1.6's utilization
============================================================

Two figures that the releases before had met were lost when R15 laid both grades out again: release 1.7 drew
75.42 mW on the workload against its goal of 73.7 mW, and release 1.6 placed at a utilization of 0.5402 against the
floorplan check's band of 0.50 to 0.54. The grade's locked limits also stopped running the kit's density deck, so the
TM2.c row went (aed70aa). This run finds the cause of each miss, mends both grades' flow and lays both out again.

Cause of the power miss
-----------------------

The core_clk tree of R15h had 1,073 buffers against release 1.4's 1,015, and its leaves were larger: 579 of its 720
leaves were ``sg13g2_buf_8`` and 179 ``sg13g2_buf_4``, where release 1.4's tree (rebuilt at b727b02 in a folder of its
own) had 334 and 377 with shorter mean leaf nets in neither case. The tree builder aims at a slew of 83.6 ps at the
register clock pins at the slow corner unless told otherwise, and R15h's tree met that aim everywhere (largest slew
85.3 ps), while release 1.4's had eased it (101.6 ps). The sign-off holds clock pins to 150 ps at the typical corner.

Clock power was judged after the tree with an estimate outside the flow: OpenSTA on the stage's DEF with the typical
libraries, placement parasitics and R15h's workload activity from its sign-off, each tree buffer given the activity
of the gate or port at its root. On R15h's routed layout with the sign-off's parasitics it gave 75.0 mW (the sign-off:
75.42 mW), and after the tree:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout after the tree, 640 MS/s grade
     - clock mW
     - total mW
     - setup at slow, ns
   * - R15h (slew aim 83.6 ps)
     - 16.0
     - 76.7
     - +0.223
   * - release 1.4, rebuilt
     - 13.9
     - 75.1
     - +0.293
   * - same placement as R15h, aim 0.10 ns
     - 14.5
     - 75.2
     - +0.339
   * - same placement as R15h, aim 0.12 ns
     - 13.3
     - 73.8
     - +0.192

Weighing power against area in placement (the layout tool's own price, which lines registers up for their clock)
shortened the tree's wire by about 10% but gave the same clock power at the 0.12 ns aim, and at a higher weight it
gave 15.6 mW at the default aim; giving spare slack to area and power cost up to 0.6 ns of setup at 7.5 ns. Neither
went in. Both grades take ``CTS_MAX_SLEW = 0.12`` (95244f6).

Cause of the utilization miss
-----------------------------

Synthesis built release 1.6's netlist at medium effort, 34,136 cells and 1,042,170 um2, and placement added 5,317
setup buffers and 1,127 tie cells to reach 1,163,271 um2. At high effort, which builds at medium too and keeps the
smaller netlist at the clock, the netlist has 33,713 cells and 1,037,073 um2, places at 0.538 (1,158,914 um2) and has
+1.03 ns of setup at slow after the tree against +0.88 ns. The grade's own netlist places at 0.535 and stays at medium
effort (95244f6).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Run
     - Commit
     - What it decided
   * - R16a
     - 95244f6
     - Both grades with the slew aim, release 1.6 at high effort. Release 1.6's whole sign-off: SIGNOFF FAIL, 31
       passed, DRC NW.b1 at two ``sg13g2_o21ai_1`` on the first site east of the sums memory (1.79 um of PWell against
       1.8 um: the memory's NWell reaches its side edge there, the cell's 0.29 um past its side). Release 1.7's lanes
       0 and 1 sat 59 and 175 ps under the window's low end at fast before the trim (kit's libraries).
   * - R16b
     - a halo of 2.1 um at the floorplan, not committed
     - NW.b1 mended at the floorplan, but every lane moved by up to 0.2 ns, release 1.6's lanes 0 and 1 out of the
       window by 191 and 145 ps at fast. Dropped.
   * - R16c
     - bff8c2c
     - The ECO stage blocks the first site beside every memory's side edges and moves the cells on it (7 in release
       1.6, 28 in release 1.7), with only their nets routed again (74b7c36); release 1.7's capture wires set again
       from its lane reports (bff8c2c). Release 1.6's lanes and timing as R16a's; release 1.7's lanes 19 to 58 ps
       inside the window at both corners with no trim edit.
   * - R16d
     - bff8c2c
     - Whole sign-off of release 1.6 (``tiadc_cal_spares``) with ``--record`` on R16c's layout: SIGNOFF PASS, 32
       passed (below).

Figures of R16c on the flow's own reports
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6
     - Release 1.7
   * - cells after synthesis
     - 33,713
     - 32,303
   * - placed utilization (floorplan check)
     - 0.538
     - 0.535
   * - func setup at slow / hold at fast after the trim, sign-off parasitics (ns)
     - +0.972 / +0.103
     - +0.288 / +0.093
   * - shift hold at fast (ns)
     - +0.082
     - +0.101
   * - power estimate on R15h's activity, routed layout (mW)
     - not made
     - 72.3

Sign-off of release 1.6 (R16d)
------------------------------

``make RELEASE=1.6 BUILD=build/spares signoff-one equiv SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` at bff8c2c::

  PASS  slack        42 of 42 items passed, 104 s
  PASS  frozen       7 of 7 items passed, 138 s
  PASS  clocks       13 of 13 items passed, 177 s
  PASS  power        8 of 8 items passed, 241 s
  PASS  drc          3 of 3 items passed, 1147 s
  PASS  goals        10 of 10 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tiadc_cal_spares: 32 passed; not applicable: levels, record

Figures: 33,707 cells after synthesis (the sign-off's count), power 67.62 mW on the workload (R15g: 68.37), func
setup +0.972 ns and hold +0.091 ns at the worst corner. The target's own checks then passed, and the view check of the
constraints failed in shift mode at the fast corner, so the lane reports and the fill bound that follow it did not
run::

  shift  fast   view           23.979     0.000     0.082
  shift  fast   constraints    23.979     0.000     0.082  PASS
  shift  fast   sign-off       23.979         -     0.091  FAIL hold beyond 0.005 ns
  FAIL shift fast

The written view and constraints read 9 ps less hold in shift mode at fast than the sign-off, beyond the check's
5 ps; the cause was not looked into. The aligner testbench on the final netlist (``make align-gate``) passed. Release
1.7's whole sign-off was started after it and stopped unfinished, to land this work.

.. image:: img/r16_routed.png
   :alt: Release 1.6's routed and trimmed layout of R16c, the start of its spare step

What is still open
------------------

- Release 1.6's view check of the constraints fails in shift mode at fast (R16d), and its lane reports and fill
  bound were not run on R16's layout.
- Release 1.7's whole sign-off was not run on R16c, so its power on the workload is an estimate (72.3 mW, where the
  same estimate of R15h read 0.4 mW under its sign-off) and the row ``tiadc_cal_640_lp:goals:power_mw`` stays. Neither
  grade has had its release run (``--release``) on R16c.
- The capture wires' delays followed the routing around them, not their length alone: lane 1's wire of 2,725 um had
  0.185 pF in R16a and lanes 2 and 3, of similar length, 0.317 pF, and a halo change of 0.1 um moved lanes by 0.2 ns.
- The slew aim was judged on release 1.7 only; release 1.6 takes it for the same cause, and its power was not
  estimated.
