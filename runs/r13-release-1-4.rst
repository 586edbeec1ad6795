R13: release 1.4, the 640 MS/s grade with inferred clock gates
==============================================================

Release 1.2 (R11) spends 81.96 mW on the workload at 6.25 ns, and its placed utilization of 0.542 is over the
floorplan band of 0.50 to 0.54. Release 1.4 implements the grade again from the same patched RTL copy, in the same
outline with the same pins, memories, grid and 8 scan chains, with clock gates that synthesis infers on the registers
that hold their value, and a step that sizes cells down on the routed layout. It is signed off under
``tiadc_cal_640_lp``, whose locked limits are the grade's with a goal of at most 73.7 mW.

.. image:: img/r13_routed.png
   :alt: Routed layout of release 1.4, with the memories, pins and bus column of release 1.2

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Run
     - Commit
     - What it decided
   * - R13a
     - b875939
     - The first gated layout, built at 8 threads without the sizing step: utilization 0.533 at placement, func
       setup +0.127 ns at placement with no failing endpoint. Whole sign-off: 28 passed, FAIL electrical and record
       (below), 73.22 mW.
   * - R13a2
     - b875939, with a trial option not committed
     - A trial at placement that keeps none of the buffers of the timing-driven placement's rough passes: 3,592
       setup repair buffers at the legal placement against 4,293, but 37,546 cells against 37,542, since the repair
       on the legal placement put the rest back. Not taken.
   * - R13b
     - d1071c7
     - The release's flow at the make default of 4 threads, with the sizing step. The layout up to the last repair
       gives R13a's figures in every timing report of the flow. Power 73.271 mW before the sizing step and 73.078 mW
       after it, each by the sign-off's power check alone on that stage's layout. Whole sign-off below.
   * - R13c
     - 0d81e4c, then 6c1237a and 3df77ae
     - The release run from a clean clone (below): every release rebuilt as recorded, SIGNOFF PASS for releases
       1.3 and 1.4, and ``--release`` PASS for release 1.4.

Where the power goes in release 1.2
-----------------------------------

The sign-off's report of release 1.2's final layout (the whole run of R12h, a clean clone at ca33422 whose every
figure equals R11's) gives 81.957 mW on the workload at the typical corner: internal 62.779, switching 19.168 and
leakage 0.010 mW, or by group clock 14.692, sequential 38.000, combinational 13.528 and memories 15.737 mW.
``scripts/power_breakdown.py`` sums its per-instance table by unit, clock and layout cause and reproduces these sums
exactly. A cell belongs to the unit whose name it carries, or to the single unit that it drives or that drives it.
A logic cell belongs to the clocks of the registers that it feeds.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - Release 1.2
     - clock
     - sequential
     - logic
     - memory
     - Release 1.4
   * - ``u_capture``
     - 14.556
     - 0.714
     - 2.263
     - 1.461
     - 10.117
     - 14.483
   * - ``u_correlator``
     - 14.389
     - 2.342
     - 6.087
     - 5.613
     - 0.346
     - 14.341
   * - ``u_equalizer``
     - 13.829
     - 1.951
     - 8.765
     - 3.112
     - 0
     - 12.160
   * - ``u_lms``
     - 9.657
     - 2.388
     - 7.093
     - 0.176
     - 0
     - 3.326
   * - ``u_dither``
     - 7.644
     - 0.316
     - 1.973
     - 0.082
     - 5.273
     - 7.548
   * - ``u_bus``
     - 6.007
     - 0.557
     - 3.926
     - 1.524
     - 0
     - 5.963
   * - core_clk trunk
     - 4.442
     - 4.442
     - 0
     - 0
     - 0
     - 4.252
   * - ``g_lane[0..3]``
     - 4.823
     - 1.469
     - 2.990
     - 0.365
     - 0
     - 5.411
   * - ``u_correct``
     - 2.742
     - 0.244
     - 1.797
     - 0.701
     - 0
     - 2.080
   * - ``u_output``
     - 1.560
     - 0.080
     - 1.259
     - 0.222
     - 0
     - 1.584
   * - ``u_ring``
     - 1.323
     - 0.181
     - 1.128
     - 0.013
     - 0
     - 0.982
   * - ``u_align``, ``u_core_reset``
     - 0.984
     - 0.009
     - 0.718
     - 0.258
     - 0
     - 0.949
   * - total
     - 81.957
     - 14.692
     - 38.000
     - 13.528
     - 15.737
     - 73.078

The last column is release 1.4's layout after the sizing step (R13b, before the lane trim, which changes 2 cells).
By clock, release 1.2 spends 77.34 mW on core_clk, 1.04 to 1.20 mW on each lane clock and 0.23 mW on ring_clk;
release 1.4 spends 67.76, 1.20 to 1.34 and 0.23 mW.

Registers with a hold condition
-------------------------------

Of release 1.2's 5,393 registers, the wrappers' gates already hold 1,716: the 416 lane FIFO entries (shut 7 of 8
lane cycles), 996 of the correlator's (open in 0.964 of the cycles for the largest group, 504 registers) and 304 of
the capture banks'. Synthesis with gating finds 1,643 more register bits with a hold condition outside the
exclusions: 1,319 in enable sets of at least 8 bits, which it gates, 263 in smaller sets and 61 whose enable comes
too late. ``scripts/gate_duty.py`` runs the workload at gate level on the gated netlist with a probe in every gate
(41,232 core cycles from the first edge with the core out of reset and ``sample_valid`` high, 31 s) and counts the
cycles in which each gate's enable is high.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 20 20

   * - Registers
     - Gates
     - Bits
     - Enable duty
     - Unit
   * - ``tap_state``, ``other_state``, ``margin``, ``gain_energy``, ``energy``, ``run_count``
     - 93
     - 672
     - 0.001 to 0.003
     - ``u_lms``
   * - ``b_hold``, ``product_hold``, ``tap_delta``, ``tap_error``, ``other_delta``, ``write_tap``, ``prev_k``,
       ``prev_phase``, ``bc_index``, ``bc_value``
     - 30
     - 196
     - 0.010 to 0.020
     - ``u_lms``
   * - ``coef_rd_data``, ``held_data``, ``held_index``, ``acquire_pending``
     - 6
     - 37
     - 0.000 to 0.001
     - ``u_lms``
   * - ``tap_active``, ``tap_shadow``
     - 34
     - 252
     - 0.001
     - ``u_equalizer``
   * - ``gain_shadow``, ``offset_shadow``
     - 16
     - 96
     - 0.001
     - ``u_correct``
   * - ``core_rdata``, ``u_regs.align_count``, ``u_regs.update_count``
     - 6
     - 48
     - 0.000 to 0.009
     - ``u_ring``
   * - ``written_count``
     - 2
     - 9
     - 0.017
     - ``u_dither``
   * - ``word_count``
     - 2
     - 9
     - 0.655
     - ``u_capture``

A few gates hold bits of two registers that share an enable, so the gate counts of the rows add up to more than
the 185 gates. The registers behind the inferred gates are shut in 1,308.6 of their 1,319 bits on average, and no
inferred gate is open in more than 70% of the cycles, so none is left out for its duty. Each gate holds 4 to 8
registers (82 hold 8), within the kit's fanout limit of 8, and the clock tree step puts one buffer (``sg13g2_buf_2``
to ``buf_8``) between each gate and its registers.

Expected saving, before layout
------------------------------

From release 1.2's per-instance table: a register of these groups costs 5.88 uW on average (7.75 mW for the 1,319),
the core_clk leaf buffers 1.83 uW per sink, and a gate that is nearly always shut 2.49 uW (the correlator's
``u_hold_gate``, open in 0.004 of the cycles). These are about 1.5 times the plan's figures of 4 uW and 3.4 uW per
held register and shut gate, whose saving of 4.6 mW would have missed the goal.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Measure
     - Expected (mW)
     - Taken
   * - Gating: the registers' internal power x (1 - duty)
     - 7.68
     - yes
   * - Gating: leaf buffers no longer driven, (1,308.6 - 185) sinks x 1.83 uW
     - 2.05
     - yes
   * - Gating: the 185 new gates, 185 x 2.49 uW
     - -0.46
     - yes
   * - Setup repair buffers halved (4,653 cells, 3.27 mW in release 1.2)
     - about 0.5
     - tried (R13a2), no cell saved
   * - Hold buffers on crossings with a shift-mode exception (81 of 227 cells)
     - 0.03
     - no, under 0.3 mW
   * - Hold margins cut to what the corners need (648 hold cells, 0.47 mW in all)
     - under 0.2
     - no, under 0.3 mW
   * - Scan order against hold buffers on Q-to-SI nets (10 cells)
     - 0.004
     - no, under 0.3 mW
   * - Sizing down on the routed layout
     - not estimated beforehand
     - yes, as the plan's fourth measure
   * - Memory enables held low between accesses (RTL)
     - 0
     - later RTL
   * - Operand isolation of the correlator's first-pass sums (RTL)
     - 0.5 to 0.9
     - later RTL

The gating was expected to take release 1.2 to about 72.7 mW. The memories' enables already follow their accesses:
the capture banks and the sums memory are clocked by the wrappers' gates only when accessed, and the replica memory is
written and read in every cycle by design, so holding the enables low saves nothing. The correlator's lag products
are used in every cycle where their inputs change, and only its first-pass sums (1.36 mW of logic) are used in a
third of the cycles, which bounds operand isolation at 0.9 mW.

Area
----

Against release 1.2's synthesized netlist the gated one takes out the hold multiplexers of 24,324 um2 of logic and adds
185 gates of 5,706 um2, 18,648 um2 less (1,030,012 against 1,048,660 um2 with the memories; 32,234 cells against
34,868, 5,393 registers in both). The floorplan check needed about 4,300 um2 less at placement, and reads 0.533 on the
first gated placement (R13a and R13b alike, against 0.542).

Synthesis, equivalence and placement
------------------------------------

Synthesis infers a gate only where the registers' clear is timed, and every clear passes the test-mode reset bypass.
With the functional constraints alone it inferred no gate at all. Single units synthesized alone with every input
timed got their gates, and a small design with the same test-mode reset bypass got none until its reset and
``test_mode`` inputs were timed and the crossing bound on the reset was taken off. The synthesis of release 1.4
therefore reads ``constraints/tiadc_cal.gating.sdc``, which times the reset ports and ``test_mode`` as inputs of their
clocks in place of the crossing bound. The equivalence checker proves the synthesized netlist (19 s) and the placed,
scan-stitched one (27 s) equal to the patched RTL with the gates as enables, exit 0 both. The scan replacement
connects the 185 tied test enables to ``scan_en``.

At placement every class meets, against release 1.2's correlator and LMS class at -0.407 ns (37 endpoints):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class, func setup at slow
     - R11 placed
     - R13b placed
   * - correlator and LMS
     - -0.407 (37)
     - +0.231
   * - memory read, sums
     - +0.110
     - +0.127
   * - memory read, capture (worst of 4)
     - +0.228
     - +0.224
   * - memory read, replica
     - +0.310
     - +0.318
   * - memory inputs (worst of 6)
     - +1.195
     - +1.657
   * - reset recovery
     - +2.809
     - +2.979
   * - equalizer
     - +0.453
     - +0.638
   * - rest
     - +0.298
     - +0.304
   * - crossings
     - +1.358
     - +2.046

R13a's whole sign-off failed electrical on two pins::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_dither.u_replica.u_macro/A_WEN 0.7096 ns (at most 0.5952),
   u_dither.u_replica.u_macro/A_MEN 0.7096 ns (at most 0.5952)

The last repair's setup step had put a ``sg13g2_buf_1`` on the net of the replica memory's write and memory enables,
which also reaches four gates, and no design repair followed it. The sizing step now ends with a design repair and a
hold repair on the extracted wires, with the lane capture branches and data nets held.

Sizing down
-----------

On the routed layout after the last repair, ``repair_timing -recover_power`` sizes cells down where every corner
keeps 0.15 ns of setup, without moving cells or adding buffers, and the changed nets are routed again. It resized 784
cells (716 down, 69 up) and rerouted 1,790 nets. On the flow's extraction func setup at slow went from +0.135 to
+0.143 ns and hold at fast from +0.101 to +0.105 ns; a path already under 0.15 ns is never sized down. The sign-off's
power check on each stage's layout (``-D layout=13_eco`` and ``13_size``, ``--only power``) gives 73.271 and
73.078 mW: 0.19 mW saved, most of it in setup repair buffers (3.262 to 3.085 mW).

Cells that the layout adds
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11

   * - Cause
     - R11 cells
     - R11 mW
     - R13b cells
     - R13b mW
   * - clock trees
     - 917
     - 13.801
     - 1,009
     - 12.165
   * - lane capture branches
     - 14
     - 0.682
     - 12
     - 0.659
   * - hold into the memories
     - 235
     - 0.164
     - 271
     - 0.164
   * - hold on scan paths
     - 10
     - 0.004
     - 18
     - 0.005
   * - hold at ports
     - 171
     - 0.132
     - 16
     - 0.009
   * - hold on crossings
     - 227
     - 0.167
     - 195
     - 0.126
   * - setup repair
     - 4,653
     - 3.267
     - 4,493
     - 3.085
   * - slew, fanout and capacitance repair
     - 515
     - 0.313
     - 432
     - 0.244
   * - port buffers
     - 433
     - 0.733
     - 435
     - 0.828
   * - reset trees
     - 401
     - 0
     - 408
     - 0
   * - scan stitching
     - 47
     - 0.072
     - 44
     - 0.057
   * - tie cells at the memories
     - 1,027
     - 0
     - 1,027
     - 0

R13b's figures are after the sizing step. The clock trees have more cells, since each of the 185 gates is a sink of
its own, and 1.6 mW less power. 146 of R13b's port buffers are delay cells that hold repair swapped in, which is why
its "hold at ports" class is small.

Sign-off of R13b
----------------

``make GRADE=640lp BUILD=build/640lp signoff-one SIGNOFF_FLAGS=--record`` at 0d81e4c (the flow of d1071c7) ran the
whole sign-off and then the own checks, views, view checks, lane report, fill bound and the release's reports::

   PASS  electrical   19 of 19 items passed, 478 s
   PASS  slack        42 of 42 items passed, 480 s
   PASS  power        8 of 8 items passed, 1581 s
   PASS  drc          3 of 3 items passed, 3178 s
   PASS  mutants      2 of 2 items passed, 3341 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tiadc_cal_640_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The power check annotated 100% of 137,726 pins from the run ``test=workload`` on the final netlist (without cell
delays, so glitch power is left out), the gated clock nets included: the net under ``clockgate$_99``, for one,
toggles 371,827 times a second against core_clk's 3.2e8, an enable duty of 0.001 as the gate-level run found.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (R11)
     - Release 1.4 (R13b)
   * - func setup, slow / typ / fast (ns)
     - +0.222 / +1.500 / +1.474
     - +0.215 / +1.458 / +1.456
   * - func hold, slow / typ / fast (ns)
     - +0.258 / +0.165 / +0.099
     - +0.261 / +0.179 / +0.103
   * - shift setup and hold at slow and fast (ns)
     - hold +0.089 at fast
     - setup +23.33 / +24.01, hold +0.319 / +0.105
   * - power on the workload (mW)
     - 81.96
     - 73.03
   * - static IR drop
     - 0.118%
     - 0.118% (1.41 mV)
   * - cells, synthesized / placed
     - 34,868 / 41,989
     - 32,228 / 39,144 (the sign-off's count)
   * - utilization at placement (floorplan check)
     - 0.542
     - 0.533
   * - core_clk skew and insertion at slow (lane report)
     - 0.419 / 1.643 ns
     - 0.430 / 1.602 ns
   * - coverage, lines / branches
     - 98.4% / 97.4%
     - 98.4% / 97.4%
   * - mutants, all / control
     - 27 of 30 / 19 of 20 (own bench)
     - 28 of 30 / 20 of 20 with the core reset pulse bench; 27 / 19 by the own bench alone
   * - DRC with density, LVS
     - 0, clean
     - 0, clean

Endpoint classes, func setup at slow on the sign-off's parasitics of the final layout (ns):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - R11
     - R13b
   * - correlator and LMS
     - +0.222
     - +0.214
   * - rest
     - +0.264
     - +0.221
   * - memory read, sums
     - +0.285
     - +0.338
   * - memory read, capture (worst of 4)
     - +0.453
     - +0.475
   * - memory read, replica
     - +0.566
     - +0.495
   * - port sample stream
     - +0.723
     - +0.550
   * - equalizer
     - +0.669
     - +0.637
   * - memory inputs (worst of 6)
     - +1.033
     - +0.729
   * - port scan ports
     - +0.913
     - +1.111
   * - port lane inputs
     - +1.486
     - +1.482
   * - port passing bus
     - +1.618
     - +1.524
   * - crossings
     - +1.103
     - +2.019
   * - port dither code
     - +2.191
     - +2.178
   * - reset recovery
     - +3.629
     - +3.594
   * - port ring ports
     - +18.993
     - +19.626

The clock-gating checks (``make gate-checks``, on the same parasitics, one mode and corner a session): the 185
inferred gates have setup +0.532 ns and hold +0.686 ns at slow and setup +3.887 ns and hold +0.245 ns at fast in the
functional mode, and the same hold in the shift mode; the 45 wrapper gates +1.953 and +0.884 ns at slow, +0.335 ns of
hold at fast. No enable path needed a gate to be left out or split. The script failed as it must with a margin of
1.0 ns on R13a's layout (``FAIL a clock-gating check under 1.0 ns in func at slow``). It also finds every gate out of
the bus column and each inferred gate 5.6 um from the centroid of its registers at the median and 19.4 um at most,
on the final layout after the clock tree step placed them and the legalization moved them; with one gate moved into
the column it failed on that gate.

Lane capture on the sign-off's parasitics (insertion in ns at fast and slow, skew at slow in ps), with the kit's
libraries and with the sign-off's. The lane trim's measured round 2 sized lane 0's leaves down (16/8/8), since it sat
107 ps over 1.2 ns at slow with the grade's capture wires, and round 3 chose no edit. Release 1.2 (R11) read 0.618 to
1.180 ns on the kit's libraries.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Lane
     - fast, kit's
     - slow, kit's
     - fast, sign-off's
     - slow, sign-off's
     - skew
   * - 0
     - 0.666 to 0.820
     - 0.987 to 1.186
     - 0.694 to 0.771
     - 1.028 to 1.145
     - 9
   * - 1
     - 0.607 to 0.829
     - 0.870 to 1.108
     - 0.672 to 0.746
     - 0.942 to 1.045
     - 4
   * - 2
     - 0.631 to 0.859
     - 0.882 to 1.126
     - 0.698 to 0.776
     - 0.954 to 1.061
     - 8
   * - 3
     - 0.618 to 0.846
     - 0.908 to 1.151
     - 0.687 to 0.762
     - 0.985 to 1.095
     - 6

Every lane is inside 0.6 to 1.2 ns at both corners on both releases, with data spread of 12 ps or less. Lane 1's fast
figure of 0.607 ns on the kit's libraries leaves 7 ps.

The fill bound (``make fill-effect``, fill as grounded metal) after the sizing step: func setup at slow +0.214 to
+0.102 ns (-0.112 ns, against -0.049 ns in release 1.2), hold at fast +0.103 to +0.105 ns, shift setup -0.028 ns,
and no lane figure moves by more than 1 ps. The sizing step kept 0.15 ns wherever a path had it, and the fill's larger
cost falls on a path that the sizing did not touch; the bound stays positive.

Own checks on the final netlist: the reset X check (RTL, synthesized and final netlists, 4,096 cycles, no control
output unknown), the scan shift simulation through all 8 chains (256 or 257 bits flushed each), the floorplan and scan
check (0.533, 19 lock-up latches), and the aligner testbench on the final netlist at 6.25 ns (179 configurations,
0 failed, 20 s). ``make views-check`` passes but for the listed typical-corner constraint view
(``views-sdc-func-typ``: 1.391 against the sign-off's 1.458 ns, the same difference in the two timers' reading of an
output delay with a reference pin as in release 1.2). Against release 1.2's views the LEF has the same outline, pins,
pin shapes, directions and obstructions; the antenna figures of 174 pins differ, from the routing inside.

Release run (R13c)
------------------

A clean clone of 0d81e4c with an empty build folder and an empty home ran ``make signoff`` at the make default of 4
threads. Before release 1.4's sign-off started, the clone took 6c1237a, which adds R13b's figures to
``runs/signoff.csv`` for the record check, and 3df77ae, whose clock-gating check also places the gates; nothing that
builds a layout changed between them.

- Every release was rebuilt byte for byte as recorded: release 1.1's ``synth.v``, ``13_eco.def``, ``14_trim.def`` and
  ``14_trim.v`` equal those of R12i's clone (equal to R09's), release 1.3's ``synth.v``, ``15_align.def`` and
  ``15_align.v`` those of R12i (equal to R12's), release 1.2's ``synth.v``, ``8_detail.def``, ``14_trim.def`` and
  ``14_trim.v`` those of R12h (equal to R11's), and release 1.4's ``synth.v``, ``8_detail.def``, ``13_size.def``,
  ``14_trim.def`` and ``14_trim.v`` R13b's. The filled GDS of each of the four is equal to the earlier one in
  ``strmcmp``, which does tell release 1.2's from release 1.4's.
- ``SIGNOFF PASS tiadc_cal_eco_align: 32 passed``, with its own checks, views, lane reports, fill bound, equivalence
  and the aligner testbench on its final netlist (passes) and on release 1.1's (fails, listed).
- ``SIGNOFF PASS tiadc_cal_640_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the record check
  among the passes, with every figure of the report equal to R13b's, followed by the own checks, views, lane reports,
  fill bound, clock-gating checks, power breakdown, gate duty and the aligner testbench on the final netlist at
  6.25 ns.
- ``signoff run signoff/tiadc_cal_640_lp.toml --release`` on the same build (35 min)::

     PASS  mutants      2 of 2 items passed, 2115 s
     PASS  record       19 of 19 items passed, 0 s
     SIGNOFF PASS tiadc_cal_640_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

  The figures were recorded once, by R13b (6c1237a); the release run's record check compared all 19 of them and
  its figures are equal, so ``--record`` would write the same file and was not run again.
- CI (``.ci/run``, a clean clone with an empty home) failed once at 2392732: release 1.4's placement group and the
  aligner group checked the grade's RTL stamp at once and one removed the other's temporary file (``mv: cannot stat
  build/640/rtl.stamp.new``). The stamp is now checked race-free (facc3f1), and CI passed at facc3f1 in 14 min 21 s
  with the release run's ``--release`` beside it.

What failed or went unchecked
-----------------------------

- R13a failed electrical on the replica memory's write enables (above), fixed in the sizing step's design repair.
  Neither R13a nor R13b could pass the record check before its figures were recorded; R13b ran with ``--record``.
- The sizing step saved 0.19 mW, under the plan's threshold of 0.3 mW for taking a measure. It was not estimated
  before it ran; it stays because it costs no target.
- The fill costs 0.112 ns of setup at slow in release 1.4 against 0.049 ns in release 1.2. The bound stays at
  +0.102 ns, and the worst path with fill was not traced.
- The power goal is met by 0.67 mW. The savings that remain (operand isolation, 0.9 mW at most) need RTL, which this
  release leaves as it is.
- The enable duties come from a gate-level run of the synthesized netlist without delays and at one seed.
- The plan's figures of 4 uW for a held register and 3.4 uW for a shut gate came out at 5.9 and 2.5 uW in the
  sign-off's table of release 1.2; the derivation used the table.
- The typical-corner constraint view stays 67 ps pessimistic (``views-sdc-func-typ``).
- The four lane units take 0.59 mW more than in release 1.2 (5.41 against 4.82 mW), all of it on their clock trees
  (2.07 against 1.47 mW); the cause was not traced.
