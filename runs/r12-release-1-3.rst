R12: release 1.3, the aligner's fix as a functional ECO of release 1.1
=====================================================================

Release 1.1's final layout, whose DEF and netlist equal R09's, was patched with the aligner's start of the 640 MS/s
grade, the RTL patch ``eco/aligner_start.patch``, as a functional ECO on all layers. Every kept cell stayed where it
was, no wire but those of the changed nets moved, the lane capture branches kept their delays within 1 ps, and the
layout was signed off under its own configuration, ``tiadc_cal_eco_align``. The release run rebuilt releases 1.0 and
1.1 and the 640 MS/s grade from a clean clone.

.. image:: img/r12_routed.png
   :alt: Routed layout of release 1.3, which is release 1.1's with 142 cells added beside the aligner

The patch
---------

The patched RTL copy (``build/640/rtl``) was synthesized with release 1.1's settings at 7.5 ns. The equivalence
checker compared that netlist with release 1.1's register by register and listed 25 registers whose next state
differs, with no other point and none undecided:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Why they change
   * - ``g_lane[0..3].u_lane.u_fifo.read_count[0..3]`` (16)
     - the FIFOs are popped from ``lane_run`` on, and by the new start
   * - ``u_align.held[0..3]``
     - held from the wake on, cleared in the flush
   * - ``u_align.lane_run``, ``searching``, ``streaming``
     - a search fails on a backlog, and starts on held or found
   * - ``u_align.rx_valid``, ``u_align.align_done``
     - follow the start

The fan-in cones of these registers in the new netlist hold 293 cells. Most of them copy logic that release 1.1 keeps
for other registers, such as each lane's level, and five of their inputs are the lane reset and test pins, whose nets
run among the lane capture branches. The patch therefore stops a cone at a net whose function release 1.1's netlist
already has in logic kept for its unchanged registers, where the routed layout has that net under the same name.
Candidates come from random signatures of both netlists (16,384 patterns, three quarters of them biased towards rare
combinations), and the old netlist with the patch applied is then proved equal to the new one::

   cells added (new cones): 141
   cone inputs: 81 (net 53, pin 28)
   cells removed from the synthesized netlist (no load left): 128
   Verdict: EQUIVALENT (exit 0)

A first version reused every matching net, including those that only the old cones used. The proof failed on
``u_align.lane_run``, and with that register's cone taken whole, on the 16 read counts: the old start signal matched
its successor on every pattern and differs on rare combinations of lane levels. Only nets that the old netlist keeps
for its unchanged registers are reused since.

In the layout, 133 cells were removed: 125 of the synthesized netlist's 128, and the 7 hold delays and the buffer that
the flow had put on the old cones' nets. Of the other three, two buffers had already been taken out by the flow's
repair, and one inverter also feeds a hold delay that the flow added. One buffer (``sg13g2_buf_4``) takes the new loads
off a kept net that would otherwise drive more than 8 pins; a first sign-off without it failed electrical with 13 on
a read count output.

The goals of the configuration come from this count before layout:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Figure
     - Ceiling
     - From
   * - ``cells_added``
     - 142
     - 141 cone cells and 1 fanout buffer
   * - ``cells_removed``
     - 133
     - the sweep of release 1.1's final netlist once the 25 data pins move, each cell listed under ``except``
   * - ``cells_resized``, ``cells_moved``
     - 0
     - every kept cell locked, only new cells sized
   * - ``nets_rerouted``
     - 379
     - 104 kept nets whose pins change, 142 new nets and the 133 nets removed with their drivers

Release 1.1 has no spare cells, and its GDS carries Activ and poly fill, so a change of the metal layers alone was not
available. It would have needed spare gates of the kinds in this patch (about 140, mostly NAND2, NOR2, O21AI, A21OI,
inverters and a few XNOR2, AND4 and A22OI, some of them at twice the drive, since the sizing took larger cells for a
fifth of them), placed beside the aligner and the FIFOs' read side with tied inputs before routing and fill.

Placement and routing
---------------------

The new cells start at the mean place of the cells they connect to, and are legalized into free sites with every kept
cell locked. The lane capture wires run in bands of about 250 x 80 um west of the aligner, and new cells stay out of
them. A new cell whose pins lie under a held Metal2 wire or Via1 cut is legalized again elsewhere (7 rounds before
sizing and 10 after). Only the new cells are resized, on wires estimated from their legal places: 30 of the 141 took
a larger size, and the estimate of func setup at slow went from -0.702 to +0.194 ns.

The changed nets are routed in a session of their own, read from the placed DEF, in which every other routed net is
special wiring that the router neither moves nor routes again, and new wires keep 0.5 um from the lane nets (lane clock
pins, trees and capture branches, data pins and their buffers) on those nets' own layers. Their wires are then
spliced into the placed layout:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Nets (DEF against release 1.1's)
     - Count
   * - kept nets whose pins change, routed again
     - 104
   * - new nets
     - 142
   * - nets removed with their drivers
     - 133
   * - other nets whose wires changed
     - 0

.. image:: img/r12_region_before.png
   :alt: The aligner's region in release 1.1: kept cells as outlines, the 133 cells that the ECO removes in blue, lane
         capture branch cells in green

.. image:: img/r12_region_after.png
   :alt: The same region in release 1.3: the 142 new cells in red, in the gaps between the capture wires' bands

Tries
~~~~~

Each try was judged on the sign-off's parasitics and the lane report:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - Result
   * - R12a
     - full cones (293 cells), plain incremental route of the changed nets
     - 48 other nets moved, ``clknet_leaf_6_lane1_clk`` among them
   * - R12b
     - every other wire held; no sizing
     - 0 other nets moved; setup -0.591 ns at slow (4 ends), fanout 13 on a read count output
   * - R12c
     - a fanout buffer for each kept net over 8 loads, new cells sized
     - setup +0.582 ns (sized before legalization) and +0.450 ns (after it); lanes 1 and 2 up to 21 ps off
       release 1.1's, lane 2's capture wire +19 fF
   * - R12d
     - keep-out around the lane nets: 0.5 um on the capture branches, then on every lane net, 1 um, 2 um, and 0.5
       um on the adjacent layers too
     - up to 3, 2, 8 ps off; 2 um left new pins without access; adjacent layers up to 15 ps
   * - R12e
     - the patch with reused nets (141 cells)
     - setup +1.004 ns, the release 1.1 figure; lane 1's early insertion at slow on the kit's libraries 19 ps off,
       from new wires two tracks beside its capture wire
   * - R12f
     - new cells out of the capture wires' bands
     - every lane figure within 1 ps; setup +0.428 ns

R12f is the released layout. Its new cells sit up to 130 um from their first places, which costs setup on the new
paths but leaves every lane as trimmed.

Timing
------

Endpoint classes of func setup at the slow corner on the sign-off's parasitics and libraries (``flow/report_classes.tcl``),
against release 1.1's on R09's layout; the other classes moved by less than 2 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.1 (ns)
     - Release 1.3 (ns)
     - Wire on the worst path (um)
   * - aligner and FIFO reads
     - +2.346
     - +0.427
     - 183 and 802
   * - memory read ``u_capture.u_bank0_ram1``, the worst of release 1.1
     - +1.004
     - +1.004
     - 509
   * - rest
     - +1.353
     - +1.338
     - 693

The 25 changed registers alone (``scripts/class_slack.tcl``, one corner and mode a session on the sign-off's
parasitics):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mode and corner
     - Release 1.1 setup / hold (ns)
     - Release 1.3 setup / hold (ns)
   * - func slow
     - +2.346 / +0.640
     - +0.427 / +0.760
   * - func fast
     - +5.269 / +0.235
     - +4.662 / +0.276
   * - shift slow
     - +35.650 / +0.640
     - +35.205 / +0.554
   * - shift fast
     - +38.126 / +0.218
     - +38.045 / +0.117

The new paths run from each lane's synchronized write pointer through its level, which the patch reuses, to the new
start and the read counts of every lane. With the new cells kept out of the capture wires' bands, the worst of them
spans 802 um, and it is release 1.3's worst setup path at the slow corner. The hold of the new shift-mode paths, from
a FIFO entry in its lane clock to ``u_align.held``, is +0.117 ns at the fast corner.

Lanes
-----

Lane report on the sign-off's parasitics of the release run, with the sign-off's libraries and with the kit's release,
against release 1.1's layout on its own sign-off parasitics. Insertion is given as earliest to latest capture clock
arrival; every other figure (skew, spread, setup, hold) moved by 1 ps or less, and typ is not shown.

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 26 26

   * - Lane
     - Corner
     - Release 1.1, sign-off's / kit's (ns)
     - Release 1.3, sign-off's / kit's (ns)
     - Largest change (ps)
   * - 0
     - slow
     - 0.965-1.098 / 0.900-1.134
     - 0.965-1.098 / 0.900-1.134
     - 0
   * - 0
     - fast
     - 0.678-0.759 / 0.626-0.842
     - 0.678-0.759 / 0.626-0.842
     - 0
   * - 1
     - slow
     - 0.964-1.073 / 0.913-1.138
     - 0.964-1.073 / 0.913-1.138
     - 0
   * - 1
     - fast
     - 0.696-0.774 / 0.628-0.858
     - 0.696-0.774 / 0.628-0.858
     - 0
   * - 2
     - slow
     - 0.982-1.103 / 0.920-1.133
     - 0.982-1.104 / 0.920-1.134
     - 1
   * - 2
     - fast
     - 0.677-0.751 / 0.627-0.822
     - 0.677-0.751 / 0.627-0.822
     - 0
   * - 3
     - slow
     - 0.991-1.111 / 0.937-1.185
     - 0.991-1.111 / 0.938-1.185
     - 1
   * - 3
     - fast
     - 0.715-0.802 / 0.645-0.898
     - 0.715-0.802 / 0.645-0.898
     - 0

No lane branch net was touched, so the trim's measured round was not run again.

Fill
----

The fill was drawn again on the ECO's layout by ``flow/fill_gds.py`` with the same keep-outs (10 um over two layers
around the lane nets, the TopMetal2 channels), and the sign-off's DRC with the density rules passes on the filled GDS.
The fill's bound on timing (``make fill-effect``: the layout extracted as the sign-off extracts it, once as it is and
once with the fill of Metal1 to TopMetal1 as grounded metal)::

   mode   corner    setup   filled   change     hold   filled   change
   func   slow      0.427    0.188   -0.239    0.306    0.325   +0.019
   func   fast      1.463    1.463   +0.000    0.108    0.109   +0.001
   shift  slow     23.022   22.949   -0.073    0.334    0.334   +0.000
   shift  fast     23.896   23.897   +0.001    0.093    0.092   -0.001
   PASS no lane figure moves by more than 5 ps with fill

Func setup at slow stays at +0.188 ns and hold at fast at +0.109 ns with the fill as grounded metal, and no lane
figure moves by more than 1 ps. The new paths lose more to the fill than release 1.1's worst did (0.239 against 0.142
ns), since they run longer wires.

Sign-off
--------

The release run, from a clean clone with an empty build folder and an empty HOME, at commit f7dbb05:

- ``make gds checks``: releases 1.0 and 1.1 rebuilt, ``synth.v``, ``13_eco.def``, ``14_trim.def`` and ``14_trim.v``
  byte-identical to R09's and the filled GDS equal to R09's (KLayout's layout comparison); their own checks pass.
- The 640 MS/s grade built beside it (``make grade640-gds``): ``14_trim.def`` and ``14_trim.v`` byte-identical to
  R11's, the filled GDS equal.
- ``make release13-gds``: the patch proof passes, and the ECO's ``15_align.def`` equals the working build's.
- ``signoff run signoff/tiadc_cal_eco_align.toml --record``::

     PASS  frozen       7 of 7 items passed, 259 s
     PASS  equiv        6 of 6 items passed, 374 s
     PASS  slack        42 of 42 items passed, 624 s
     PASS  drc          3 of 3 items passed, 2841 s
     PASS  mutants      2 of 2 items passed, 3023 s
     PASS  goals        10 of 10 items passed, 0 s
     ERROR faults       0 of 1 items passed, 1 s
             error release_1_1_aligner: the command fails without the fault
     N/A   record       17 figures were written to runs/signoff.csv, not compared
     SIGNOFF FAIL tiadc_cal_eco_align (not signed off): 30 passed; failed: faults; not applicable: rebuilt, levels, record

  The fault's command failed on the clean copy too, since ``make align`` took the build folder that the calling
  make had passed down. The figures were committed (1e96514) and the folder fixed (b9c005e). The own checks then
  stopped at the scan shift simulation, which looked for the chain record beside the final netlist; it now reads
  release 1.1's (8d690b7).
- At commit 8d690b7 in the same clone, ``signoff run signoff/tiadc_cal_eco_align.toml --release`` on the same
  build::

     PASS  faults       1 of 1 items passed, 103 s
     PASS  record       19 of 19 items passed, 0 s
     SIGNOFF PASS tiadc_cal_eco_align: 32 passed; not applicable: rebuilt, levels

  and its own checks (reset X on the RTL, the synthesized and the final netlist, scan shift of all 8 chains,
  floorplan and scan targets of release 1.1's placement), views and their checks, both lane reports, the fill bound,
  the equivalence of the synthesized netlist with the patched RTL (exit 0) and both gate-level aligner sets pass.

Notes of the run: frozen placement allows the 133 listed changes; rtl rests 105 of 17,827 compare points on 20,000
random cycles (``u_correct.corr_word``, as in R09 and R11); coverage counts the design's own bench, which is what
binds at a release (99.2% of lines, 98.8% of branches).

Tests
-----

The locked testbench is unchanged (``signoff lock``: LOCK PASS). The sign-off ran it on the patched RTL at 7.5 ns
(bench, 17 items) and on the synthesized and the final netlist (gate simulation, 18 items); both pass.

The aligner testbench (``make align``) now has 4,496 configurations a period: the sweep of R11, 720 runs with lane
clocks off the core frequency (review A6) and 48 runs with a frame error around a realign or a lane reset (A8)::

   7.50 ns: 4496 configurations run, 0 failed (start 0, first 0, latency 0, stream 0, skew 0, lanes 0, retry 0, drop 0, status 0, writes 0, rate 0, error 0)
   7.50 ns: edge 1 8.187 to 76.000 cycles after the release, last lane's capture edge to edge 1 4.062 to 5.000 cycles
   7.50 ns: 720 runs off the core frequency, 719 started, 0 failed
   7.50 ns: least filled lane's capture edge to edge 1 off the core frequency 4.003 to 5.013 cycles, 3.995 to 5.000 less 3 times the difference
   7.50 ns: 48 frame errors around a realign or lane reset, 24 set err_frame, 0 failed
   align at 7.5 ns: passes

6.25 ns gives the same counts. ``make align-skewed`` fails each of its 12 checks once, ``rate`` and ``error``
included. On release 1.1's RTL 642 configurations a period fail (latency 377, skew 172, rate 93, stream 1), listed
as ``align-tb-release-1.1``. The rate check first allowed a slow lane one period difference under the interface's
old figure (q times the difference), which 3 of 720 runs needed; the interface now states two core cycles plus q - 1
to q lane periods, and the check holds exactly that.

The gate-level set (``make align-gate``, 179 configurations at 7.5 ns, the block's ports driven and its register
outputs probed) passes on release 1.3's final netlist in 13 s and fails on release 1.1's (29 of 179: latency 21, skew
7, rate 1), as release 1.1's RTL does on the same set.

Release 1.1's aligner, planted as a fault of the configuration (the patch taken back out of the RTL copy), fails the
aligner testbench. In the release run's whole sign-off the fault check itself failed, because its command ran with
the build folder that make had passed down and looked for the RTL copy under it; with the folder fixed (commit
b9c005e) it passes in that environment (143 s), and the ``--release`` run below includes it.

Coverage is 99.2% of lines and 98.8% of branches, mutants 27 of 30 and 19 of 20 in control logic. The survivors are
rows S1, S4 and S7 of the review; S7 was then caught only by the aligner testbench, which the sign-off does not
count, and is caught at the ports since R12g (below).

Views
-----

``make views`` and ``make views-check`` on the release run's whole sign-off (``PARASITICS_DIR``), in
``build/eco_align/views``: every check passes, the constraints of each mode and corner within 0.1 ps of the sign-off's
slacks on every port and on WNS and hold, the models within 2.5 ps of the block on the ports that are not listed::

   func   typ    view            1.488     0.000     0.183
   func   typ    constraints     1.488     0.000     0.183  PASS
   func   typ    sign-off        1.488         -     0.183  PASS
   slow: largest difference on the ports that are not listed: 2.5 ps

Against release 1.1's views (``scripts/compare_views.py``): the LEF holds the same lines in another order (its
database was read from DEF), the netlist and GDS differ by the ECO, and of the 1,720 tables of each model 1,236
differ, by 2.2 ps or less, but ``core_clk``'s minimum period, which is 0.577 ns longer at slow (0.326 at typ, 0.127
at fast) from the new paths.

Found along the way
-------------------

- The lane trim's choice between two options of equal margin and change count depended on the order of a Python
  set. A rebuild of the grade took lane 3's other option (16/16/8/16, 0.047 ns inside the slow end, against R11's
  16/16/16/8 at 0.068). Ties now break on the larger other margin, which takes R11's option every time and gives
  release 1.1's rounds their old edits (review W13).
- The typical-corner view row of the grade was keyed as a sign-off row and named a wrong cause. The two timers read
  an output delay with a reference pin differently, which every core_clk output shows at every corner; the row is
  now ``views-sdc-func-typ``.

After the release run
---------------------

R12g, at commit 2426e48 on a new machine: ``tests/reset/core_reset_pulse_tb.sv``, a bench of the top's ports, is an
extra bench of release 1.3's and the grade's configurations (review S7). Each of its four runs pulses ``core_rst_n``
24 times for less than a core cycle with ``test_mode`` at 0, and checks that ``sample_valid`` clears, is high again
within 84 cycles of the release at the pin and then stays high. On the patched RTL it passes at 7.5 and 6.25 ns
(``sample_valid`` back 39.3 to 59.6 cycles after a release, 0.15 s a run), and on release 1.1's RTL at 7.5 ns. With
``stage2`` of lane 0's write-side reset synchronizer stuck at 1, three of its runs fail, and with lane 3's two, each
with returns of 104.1 to 104.6 cycles. ``signoff run CONFIG --only coverage,mutants`` (own ``--out``, 4 threads)::

   tiadc_cal_eco_align
   PASS  coverage     3 of 3 items passed, 203 s
   PASS  mutants      2 of 2 items passed, 478 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 2 set aside)
           note: survivor 2 (all): ... g_lane[0].u_lane.u_fifo.g_entry[0].u_gate.test_enable stuck at 1 at pin SCE of u_capture.g_read[1].u_data_gate.u_gate
           note: survivor 28 (all): bit 8 of 'replica_line[stage-1]' stuck at 1 in 'memwr_v2', in the logic of u_dither.replica_line
   figures: lines_percent=99.193 branches_percent=98.837 mutants_percent=93.333 control_mutants_percent=100

   tiadc_cal_640
   PASS  bench        17 of 17 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  mutants      2 of 2 items passed, 442 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 2 set aside)
   figures: ... bench_cycles=41305 ... lines_percent=98.385 branches_percent=97.442 mutants_percent=93.333 control_mutants_percent=100

Both S7 mutants are caught by the new bench in both configurations (``mutants.csv``: number 13, ``g_lane[3]``, by
``phases=3`` in release 1.3's run and ``phases=2`` in the grade's; number 99, ``g_lane[0]``, by ``phases=0``). The
survivors left are S1 and S4. Coverage and the bench's figures are unchanged. At a release the sign-off counts the
design's own bench alone (27 of 30, 19 of 20), which still leaves S7.

R12h, at commit ca33422 in a clean clone with an empty build folder on the new machine: the grade rebuilt (``make
grade640-gds``, 22 min at 4 threads), then its whole sign-off with the own checks, views, view checks, lane reports
and fill bound (``make GRADE=640 BUILD=build/640 signoff-one SIGNOFF_FLAGS=``). The configuration at that commit has
no core reset pulse bench, so its mutants figure is the one without it::

   PASS  slack        42 of 42 items passed, 598 s
   PASS  lvs          12 of 12 items passed, 1265 s
   PASS  gatesim      18 of 18 items passed, 3287 s
   PASS  drc          3 of 3 items passed, 3289 s
   PASS  mutants      2 of 2 items passed, 3516 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=34868 ... power_mw=81.957 period_ns=6.25 setup_slack_ns=0.22249 hold_slack_ns=0.088898 ...
   SIGNOFF PASS tiadc_cal_640: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals R11's record. Mutants 27 of 30 and 19 of 20 (survivors S1, S4 and both of S7), coverage 98.4% of
lines and 97.4% of branches. Reset X on the RTL and both netlists and the scan shift pass; the floorplan check gives
the listed ``floorplan-640-utilization`` (0.542). Every view check passes but the typical corner's constraints
against the sign-off (1.462 against 1.500 ns, listed as ``views-sdc-func-typ``). The lane report passes on both
library releases (sign-off's: insertion 0.689 to 1.114 ns, skew 18 ps or less; core_clk 0.419 ns skew, 1.643 ns
insertion), and the fill bound is R11's (func setup at slow +0.173 ns, hold at fast +0.104 ns, no lane figure moved
by more than 1 ps).

R12i, on the same machine. The fill window and locks of the lane trim and the ECO, the supply connections and the
ECO's DEF session were each written once (commit 20883a8). A clean clone at that commit and one at 2426e48, each with
an empty build folder and ``make release13-gds`` at 4 threads, gave byte-identical files at every stage of releases
1.0 and 1.1 (``synth.v``, every stage's ODB and DEF, ``14_trim.def`` and ``14_trim.v``) and of release 1.3
(``patch.txt``, ``patched.v``, ``15_align.def``, ``15_align.v``, ``15_align.odb``), and GDS equal in KLayout's
comparison (``strmcmp``); ``make grade640-gds`` at 20883a8 gave the grade's ``14_trim.def`` and ``14_trim.v``
byte-identical to R12h's and an equal GDS. In the clone at 20883a8, moved to commit 3126d6a (records only), the whole
sign-off of release 1.3 with the core reset pulse bench (``make RELEASE=1.3 BUILD=build/eco_align signoff-one``)::

   PASS  frozen       7 of 7 items passed, 323 s
   PASS  equiv        6 of 6 items passed, 434 s
   PASS  slack        42 of 42 items passed, 661 s
   PASS  drc          3 of 3 items passed, 2832 s
   PASS  mutants      2 of 2 items passed, 3354 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 171 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=34066 ... power_mw=68.737 period_ns=7.5 setup_slack_ns=0.42801 hold_slack_ns=0.093496 ...
   SIGNOFF PASS tiadc_cal_eco_align: 32 passed; not applicable: rebuilt, levels

Every figure equals R12's record; mutants 28 of 30 and 20 of 20, coverage 99.2% and 98.8%. The equivalence of the
synthesized netlist with the patched RTL (exit 0), ``make align-gate`` (179 configurations, 0 failed, 21 s) and
release 1.1's listed miss (29 of 179) repeat R12. The own checks that follow the sign-off in ``signoff-one`` then
stopped: no rule of release 1.3's make made release 1.1's placement check, which ``make signoff`` had always made
first. A sub-make now makes it (commit 3777079); with it the own checks pass (reset X, scan shift of all 8 chains,
floorplan and scan targets), and the views, their checks, the lane reports and the fill bound ran after them on the
same parasitics: every view check passes (the constraints within 0.1 ps of the sign-off's slacks at every corner,
the models within 2.5 ps on the ports that are not listed), both lane reports pass with R12's figures (core_clk 0.259
ns skew and 1.586 ns insertion, 0.266 and 1.605 ns on the kit's libraries), and the fill bound is R12's (func setup
at slow +0.188 ns, hold at fast +0.109 ns, no lane figure moved by more than 1 ps).

Then ``signoff run signoff/tiadc_cal_eco_align.toml --release`` on the same build, with its own ``--out``::

   PASS  mutants      2 of 2 items passed, 1940 s
   PASS  faults       1 of 1 items passed, 141 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tiadc_cal_eco_align: 32 passed; not applicable: rebuilt, levels

At the release bars the mutants count the design's own bench alone: 27 of 30 and 19 of 20, as in R12.

In the same clone, moved to commit daafd9d (records only), release 1.1's whole sign-off on its rebuilt layout (``make
signoff-one``, ``signoff/tiadc_cal_eco.toml``)::

   PASS  slack        42 of 42 items passed, 554 s
   PASS  mutants      2 of 2 items passed, 3232 s
   PASS  drc          3 of 3 items passed, 3268 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=34121 ... power_mw=68.698 period_ns=7.5 setup_slack_ns=1.0045 hold_slack_ns=0.093471 ...
   SIGNOFF PASS tiadc_cal-eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure equals R09's record. Its own checks (reset X, scan shift, floorplan and scan targets), views and view
checks (every one passes), both lane reports and the fill bound (func setup at slow +0.862 ns, hold at fast +0.109
ns) pass after it.

R12j, at commit be275b6: each of the bench's three checks is seen failing on its own. ``make units`` builds
it with ``WRONG_EXPECT``, where ``+wrong=cleared``, ``return`` and ``stream`` invert one check each; each run fails
with that check's error lines, and the eight runs of the plain build at 7.5 and 6.25 ns pass. Two faults of the bench
came out on the way and are fixed: built without the sign-off's timescale, it took the kit models' 1 ns precision,
its core and lane edges collided at 7.5 ns and two of its four runs never realigned, so it now sets ``1ns/1ps``
itself; and in the sign-off's build a passing run ran on from ``$finish`` into the fail lines of the task that ends
it, which the first coverage run after the change reported (``run phases=0 of core_reset_pulse_tb does not pass``).
The extra bench is declared once, in ``signoff/tiadc_cal.patched_rtl.toml``, which both configurations include. With
all of it, ``--only coverage,mutants`` of each configuration::

   tiadc_cal_eco_align
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 391 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 2 set aside)

   tiadc_cal_640
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  mutants      2 of 2 items passed, 401 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 2 set aside)

Coverage is unchanged (99.193 and 98.837%, 98.385 and 97.442%), and both S7 mutants are caught by the bench as in
R12g. The whole sign-offs of R12h and R12i ran the bench before these changes.

Not done or not checked
-----------------------

- The equivalence checker did not decide the ECO's final netlist against the patched RTL: its search for a relation
  between the registers ran out of its 420 s budget, and of 900 s with release 1.1's synthesis stages as hints too,
  and paired by name against the synthesized netlist it stops at the 23 scan lock-up latches, which have no partner.
  The chain that stands is the patched RTL to the synthesized netlist and the patched old netlist to the synthesized
  netlist (equivalence checker, exit 0), and the final netlist to the synthesized netlist (the sign-off's equiv).
- The release run's whole sign-off of release 1.3 failed on its planted fault alone (above); the ``--release`` run
  on the same build, at commit 8d690b7, is the verdict.
- The 640 MS/s grade was rebuilt in the same clone to a final DEF and netlist byte-identical to R11's and a GDS equal
  to it, but its whole sign-off was not run again in R12 itself; R12h ran it on a rebuild on another machine (SIGNOFF
  PASS, every figure equal to R11's record).
- Releases 1.0 and 1.1 were rebuilt to R09's DEF and netlist, byte for byte, and a GDS equal to R09's; release 1.1's
  whole sign-off was not run again in R12 itself, and its own checks were (reset X, scan shift, floorplan and scan
  targets). R12i ran it on a rebuild on another machine (SIGNOFF PASS, every figure equal to R09's record).
- In the release run no bench that counts for the sign-off killed survivor S7; the port-level bench of R12g now does,
  outside the release's count.
- The new paths lose 1.9 ns of setup at slow against release 1.1's (+0.427 ns, the block's worst): the new cells sit
  up to 130 um from their first places to stay out of the capture wires' bands, and were only resized. A placement
  that weighs their paths could take some of it back.
