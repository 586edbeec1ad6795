R14: release 1.5, spare cells in the delivered block
====================================================

Release 1.3 (R12) carries no spare cells, so every fix since release 1.0 has changed all layers. Release 1.5 is
release 1.3's final layout with 20 clusters of spare cells added by a scripted ECO on its routed database
(``flow/spares.tcl``, ``make release15-gds``), every start cell locked and every wire held but for the nets that the
spares need. It changes no function. It is signed off under ``tiadc_cal_spares``, with the delivered block's locked
limits, and it replaces release 1.3 as the delivered block.

.. image:: img/r14_spares.png
   :alt: Release 1.5's cells, the spares in red: 20 clusters over both halves, the spare flops by their clock nets

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Run
     - Commit
     - What it decided
   * - R14a
     - e73fb96's parent, with a trial of ``flow/spares.tcl`` not committed
     - Tie cells shared by up to 8 inputs of a cluster's spares, each spare flop on the nearest core_clk net that the
       tree builder names a leaf. The spare check found 101 spares with a pin under tie wire that other spares on the
       net still needed, and 6 under another tie net of their cluster: the router joins a net's pins through each
       other's vias. Every spare got a tie cell of its own.
   * - R14b
     - trials of ``flow/spares.tcl`` not committed
     - Own tie cells; spare flops on the nearest nets that the tree builder names leaves, most of which drive clock
       gates and buffers high in the tree. With each flop at the centre of its net's sinks, the nets routed again
       took up to 40 fF more (``clknet_leaf_10_core_clk``, 180 to 220 fF) and the sums memory's clock arrived 22 ps
       later at slow (func hold -16 ps, early sign-off). With each flop by its net's driver, the lane report's
       core_clk skew rose to 0.966 ns (limit 0.6), since those flops were clocked up to 0.7 ns early. The flops moved
       to the tree's last level.
   * - R14c
     - e73fb96
     - Spare flops on the last level: a leaf, or a net that drives leaf buffers alone. In one routing pass a clock
       net's new wire passed over a spare's open output (the spare check's one fault), since the router crosses plain
       obstructions. The clock nets are now routed first with every spare pin covered by a guard net of that pass,
       then the tie nets. Spare check and early sign-off (timing, frozen, layout, equivalence): all pass.
   * - R14d
     - e73fb96 (the make of 5a9aa0a)
     - Whole sign-off of the working build with ``--record``, with its own checks, views, lane reports and fill
       bound (below).
   * - R14e0
     - 5a9aa0a
     - The first release run from a clean clone stopped at the sign-off's size and equivalence checks, since nothing
       had made ``build/spares/synth.v`` (below).
   * - R14e
     - 2e0199f
     - The release run from a clean clone (below).

Spare set
---------

Each cluster holds 23 logic spares (4 inverters, 4 NAND2, 4 NOR2, 3 AOI21, 3 OAI21, an AOI22, an XNOR2, a MUX2, and
buffers of 2 and 8 drives, six of the 23 at twice the smallest drive or more) and one ``sg13g2_sdfrbpq_1``, each
with a tie cell of its own. The kinds follow release 1.3's fix and the gate list of review row W7 (13 gates, which fit
one cluster), and the count is 3.3 times release 1.3's fix of 141 cells (specification, Release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Added
     - Cells
     - Area (um2)
     - Share of R12's 689,053 um2
   * - Logic spares
     - 460
     - 4,500
     - 0.65%
   * - Spare flops
     - 20
     - 1,270
     - 0.18%
   * - Tie cells
     - 500
     - 3,629
     - 0.53%
   * - All
     - 980
     - 9,399
     - 1.36%

The cell area goes from 689,053 to 698,451 um2 (``cell_area_um2`` of the sign-off), and the sign-off's utilisation of
the core from 55.27% to 55.70%. The floorplan check keeps reading release 1.1's detailed placement for its
utilization row (0.539), which the spares do not change.

The clusters sit at the centres of the cells of 12 tiles of at most 425 by 400 um (two columns and three rows in each
half of the core) and at the centres of the control registers of the aligner with the FIFOs' read side (west), the
LMS (west and east), the correlator (east), the ring slave (west and east) and the output stage (west and east):

.. list-table::
   :header-rows: 1
   :widths: 12 30 29 29

   * - Cluster
     - Place
     - Centre (um)
     - Flop placed by its clock net (``clknet_..._core_clk``)
   * - 00 to 05
     - grid, west half
     - (351, 318), (263, 616), (280, 908), (644, 320), (634, 612), (667, 924)
     - by ``clknet_7_0``, ``7_23``, ``7_29``, ``7_38``, ``6_4``, ``7_19``
   * - 06 to 11
     - grid, east half
     - (1182, 288), (1177, 586), (1170, 958), (1507, 317), (1515, 592), (1602, 945)
     - by ``clknet_7_40``, ``leaf_270``, ``7_53``, ``leaf_272``, ``7_64``, ``7_72``
   * - 12 to 19
     - aligner, LMS west and east, correlator, ring west and east, output west and east
     - (250, 644), (712, 840), (1138, 810), (1315, 518), (808, 832), (1009, 624), (756, 627), (1187, 574)
     - by ``clknet_7_24``, ``7_14``, ``7_52``, ``7_45``, ``7_15``, ``7_46``, ``7_7``, ``leaf_270``

The farthest register from a spare of each kind (``scripts/spare_list.py`` on R14d's layout, Manhattan distance
between cell origins), with and without the bus stages, which are pipeline registers with no logic to fix:

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - Kind
     - Spares
     - Farthest register (um)
     - Without the bus stages (um)
   * - Inverter
     - 80
     - 537.0
     - 382.1
   * - NAND2
     - 80
     - 516.8
     - 413.9
   * - NOR2
     - 80
     - 510.6
     - 374.3
   * - AOI21
     - 60
     - 514.4
     - 372.1
   * - OAI21
     - 60
     - 526.1
     - 392.5
   * - AOI22
     - 20
     - 526.9
     - 444.8
   * - XNOR2
     - 20
     - 538.3
     - 399.1
   * - MUX2
     - 20
     - 531.6
     - 403.0
   * - Buffer
     - 40
     - 533.0
     - 401.8
   * - Scan flop with reset
     - 20
     - 688.3
     - 688.3

The grid was laid out for 412 um each way (1.2 ns of a detour at slow). The lane capture flops along the west edge
are mostly the farthest logic registers, since no spare may sit in their bands, and the spare flops are the sparsest kind,
since each sits by its clock net rather than at its cluster's centre.

.. image:: img/r14_cluster.png
   :alt: Cluster 00 in a 60 um window: the spares and their tie cells in red, among release 1.3's cells

Ties, clocks and routing
------------------------

Every spare input is tied low through the spare's own tie cell, abutting it, and every output is open. The spare
flops' clocks go on the last level of the core_clk tree: of the 19 nets that took one, 2 are leaves and 17 drive leaf
buffers alone, since 416 of release 1.3's 438 ungated leaves drive 8 registers. The clock nets are routed first, with
every spare pin covered on Metal2 by a guard net of that pass, and then the 500 tie nets, each pass with every other
wire held. The spare check on the final layout::

    spares: 980 cells in 20 clusters, 2060 pins checked, 500 tie nets, 19 clock nets, 500 cells' stubs checked
    faults: database 0, keep-out 0, pin 0, stub 0, connection 0
    spare cell targets met

and in the sign-off's fault ``spare_in_bus_column`` (R14d), on a copy with ``spare_00_flop`` moved into the bus
column, which the command fails on (exit 2)::

    FAIL keep-out: spare_00_flop (909.600 438.480 926.400 442.260 um) overlaps the bus column (868.320 22.680 968.320 1220.940 um)

The check judges overlap and contact only, not spacing, so a pin with nothing over it could still be hard to reach
for a spacing rule; it takes the lane bands as the bounding boxes of the capture wires, and the tie nets by their
names.

Sign-off of R14d
----------------

``make RELEASE=1.5 BUILD=build/spares signoff-one SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on the working build, 67 min::

    PASS  frozen       7 of 7 items passed, 292 s
            note: clock_tree: frozen.except allows 20 changes
    PASS  constrained  19 of 19 items passed, 433 s
    PASS  clocks       13 of 13 items passed, 434 s
    PASS  gatesim      18 of 18 items passed, 456 s
    PASS  lvs          12 of 12 items passed, 886 s
    PASS  rtl          7 of 7 items passed, 892 s
    PASS  mutants      2 of 2 items passed, 943 s
    PASS  drc          3 of 3 items passed, 2718 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 7 s
    SIGNOFF PASS tiadc_cal_spares: 32 passed; not applicable: levels, record

The ``[frozen]`` figures against release 1.3's final DEF, with the goals derived from the spare list: 980 cells added
(at most 980), none removed, resized or moved (at most 0 each), 519 nets routed (at most 520: the 500 tie nets and 19
of the at most 20 clock nets). The equivalence of the final netlist with the synthesized one passes with the spares
driving nothing, and the structure check passes with the open spare outputs and the tie nets. Mutants 27 of 30 and 19 of 20 by the own bench (28 and 20 with the core reset pulse bench), coverage 99.2% of
lines and 98.8% of branches, as in release 1.3.

The own checks on release 1.5's final netlist: the reset X check passes on the patched RTL, the synthesized and the
final netlist; the scan shift simulation flushes all 8 chains as recorded, with the 20 spare flops outside them; the
aligner testbench on the final netlist at 7.5 ns (``make align-gate``) runs 179 configurations with none failed; the
views pass their checks (constraints within 0.1 ps of the sign-off, models within 2.6 ps of the block), and the LEF is
byte for byte release 1.3's.

Against release 1.3
-------------------

The main figures of the sign-off against release 1.3's (R12; R13c's run of the same layout gives the same):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3
     - Release 1.5
     - Change
   * - func setup at slow / typ / fast (ns)
     - +0.428 / +1.488 / +1.463
     - +0.435 / +1.488 / +1.463
     - +7 ps at slow
   * - func hold at slow / typ / fast (ns)
     - +0.306 / +0.183 / +0.108
     - +0.305 / +0.184 / +0.108
     - within 2 ps
   * - shift setup at slow / typ / fast (ns)
     - +23.023 / +23.669 / +23.896
     - +23.023 / +23.669 / +23.896
     - within 1 ps
   * - shift hold at slow / typ / fast (ns)
     - +0.334 / +0.188 / +0.093
     - +0.334 / +0.188 / +0.093
     - within 1 ps
   * - core_clk skew / insertion at slow, lane report, sign-off's libraries (ns)
     - 0.259 / 1.586
     - 0.276 / 1.602
     - +17 / +16 ps
   * - the same, kit's libraries (ns)
     - 0.266 / 1.605
     - 0.278 / 1.618
     - +12 / +13 ps
   * - core_clk port skew at slow (ns)
     - 0.741
     - 0.743
     - +2 ps
   * - Power on the workload (mW)
     - 68.74
     - 68.90
     - +0.16
   * - Static IR drop
     - 0.128%
     - 0.128%
     - 0
   * - Fill bound, func setup at slow / shift hold at fast (ns)
     - +0.188 / +0.092
     - +0.210 / +0.084
     - +22 / -8 ps

Endpoint classes of func setup at slow on the sign-off's parasitics and libraries (``flow/report_classes.tcl``); the
other classes moved by 3 ps or less:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.3 (ns)
     - Release 1.5 (ns)
     - Cause
   * - aligner and FIFO reads
     - +0.427
     - +0.434
     - the clock nets of both ends took a spare flop
   * - memory inputs ``u_correlator.u_sums``
     - +1.469
     - +1.441
     - launch from ``u_capture.pass_cycle`` 27 ps later
   * - memory read ``u_dither.u_replica``
     - +1.381
     - +1.387
     - capture clock
   * - equalizer
     - +1.571
     - +1.587
     - capture clock
   * - port sample stream
     - +1.838
     - +1.802
     - output stage clocked up to 34 ps later

Each move of more than 5 ps comes from the 19 clock nets that took a spare flop: each is routed again as a whole,
with every other wire held, and comes out with up to 19 fF more, which delays the leaves under it by up to 27 ps at
slow. On the worst path the launch clock (``clknet_7_23__f_core_clk``, +23 ps) and the capture clock
(``clknet_7_24__f_core_clk``, +13 ps) both moved; the sample stream's registers sit under ``clknet_7_46__f_core_clk``
and ``clknet_7_64__f_core_clk``, and ``u_capture.pass_cycle`` under ``clknet_leaf_272_core_clk``. The spare flops
themselves, a leaf buffer early, set core_clk's shortest clock path 16 ps shorter at fast. Every lane figure stays
within 1 ps of release 1.3's at both corners on both library releases (lane report on the sign-off's parasitics).

The fill bound (``make fill-effect``): with the fill of Metal1 to TopMetal1 as grounded metal, func setup at slow
reads +0.210 ns (-0.224 ns from the fill; release 1.3 +0.188 ns, -0.239 ns), shift hold at fast +0.084 ns (-0.009 ns;
release 1.3 +0.092 ns), and no lane figure moves by more than 1 ps. The filled shift hold's worst path, from lane 3's
FIFO entry to ``u_align.held[3]``, is release 1.3's; its capture clock arrives 8 ps later, under a clock net that took
a spare flop. The power rises by 0.16 mW: the 20 spare flops, clocked in every cycle, take 0.114 mW (5.7 uW each, in the
sign-off's per-instance table), the other 960 spare and tie cells 0.09 uW of leakage, and the 19 clock nets' added
wire the rest.

Release run (R14e)
------------------

``env HOME=<empty> make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` in a clean clone of 2e0199f with an empty
build folder. Releases 1.0 and 1.1 were rebuilt first with their own checks, then releases 1.3 and 1.5 and both grades
side by side. Every layout equals the recorded one byte for byte: releases 1.0 and 1.1 (``synth.v``, ``13_eco.def``,
``14_trim.def`` and ``.v``), 1.3 (``synth.v``, ``15_align.def`` and ``.v``) and the grade as release 1.2 against
R13c's build, release 1.4 (``synth.v``, ``14_trim.def`` and ``.v``) against R13b's, and release 1.5 (``synth.v``,
``16_spares.def`` and ``.v``) against R14d's. ``strmcmp`` finds the filled GDS of releases 1.1, 1.3, 1.2, 1.4 and 1.5
equal to those builds'.

Release 1.5's whole sign-off ended in ``SIGNOFF PASS tiadc_cal_spares: 32 passed`` with 17 figures recorded, every
figure of the run equal to R14d's (but the RTL simulation's time), followed by its own checks (reset X on the patched
RTL, the synthesized and the final netlist, the scan shift simulation with the 20 spare flops outside the chains, the
floorplan check of release 1.1 and the spare check), the views and their checks, the lane reports (``PASS`` on both
library releases, core_clk 0.276 ns skew and 1.602 ns insertion), the fill bound (as R14d) and the equivalence checker
on the synthesized netlist against the patched RTL (``EQUIVALENT``, exit 0). The aligner testbench passed on release
1.5's final netlist at 7.5 ns (179 configurations, 0 failed) and failed on release 1.1's as listed. Release 1.4's
whole sign-off then ended in ``SIGNOFF PASS tiadc_cal_640_lp: 30 passed`` with its record compared, every figure equal
to R13b's (but the RTL simulation's time), followed by its own checks, views, lane reports, fill bound, clock-gating
checks (inferred gates setup +0.532 ns at slow, hold +0.245 ns at fast), power breakdown and gate duty, the
equivalence checker (``EQUIVALENT``) and the aligner testbench on its final netlist at 6.25 ns (passes). ``make
signoff`` took 130 min and ended without an error.

Nothing of ``tiadc_cal_spares`` is listed, so ``signoff run signoff/tiadc_cal_spares.toml --release`` ran next on the
same build, with 8 jobs (18 min)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tiadc_cal_spares: 33 passed; not applicable: levels

The 17 figures recorded by the release run are committed in ``runs/signoff.csv`` (e063cff); they equal R14d's.

Failed, unchecked and open
--------------------------

- The first release run from a clean clone of 5a9aa0a stopped at the sign-off's size and equivalence checks: nothing
  had made ``build/spares/synth.v``, which the working build held from an earlier step. The GDS target now makes it
  and compares it with release 1.3's (2e0199f), and the release run was started again.
- R14a and R14b ran trials of ``flow/spares.tcl`` that were not committed; their figures come from those trials.
- No metal-only change has been made on release 1.5. The spare check shows that every spare pin is free of other nets'
  Metal1 and Metal2 and that each tie net serves one spare, but it judges overlap and contact, not spacing, so the
  reach of a pin by a new via has not been tried. The fill script redraws every layer, and a metal-only change must
  keep release 1.5's Activ and GatPoly fill; that step is not built.
- 17 of the 20 spare flops are clocked a leaf buffer early, because nearly every leaf is full, and the farthest
  register from a spare flop is 688 um.
- The 19 clock nets that took a spare flop were routed again as whole nets, which moves the sample stream's
  clock-to-output by up to 34 ps at slow and core_clk's skew by 17 ps. Keeping each net's old wire and adding only the
  flop's branch was not tried.
- The equivalence checker does not decide the final netlist, as in release 1.3; the sign-off's equivalence of the
  final netlist with the synthesized one stands for that link, and the synthesized netlist is release 1.3's, which the
  checker proves equal to the patched RTL.
- The sign-off ran with 8 jobs (``SIGNOFF_JOBS``), the layout steps with 4 threads, as every release is rebuilt.
