R10: the 640 MS/s grade, qualification of the testbench and a trial placement at 6.25 ns
========================================================================================

The block gets a second grade for a 640 MS/s converter, with the core and lane clocks at 6.25 ns and the RTL,
floorplan, memories, pins, grid and scan of release 1.1. This run qualifies the testbench at both periods, adds the
grade's sign-off configuration and constraint variables, and places the grade to measure how far release 1.1's RTL is
from 6.25 ns. Release 1.1 is untouched: a rebuild from the edited files gives its final DEF and netlist byte for byte
and its filled GDS shape for shape (the GDS header holds the time of writing).

Testbench at both periods
-------------------------

On release 1.1's RTL at ``+period_ns=6.25``, three of the nine runs failed (``signoff run
signoff/tiadc_cal_640.toml --only lock,design,bench``)::

  FAIL  bench        14 of 17 items passed, 27 s
        fail run/test=commit: BENCH FAIL, after: 36162.5 ns  ERROR  calibration update: no single switch point
        explains the 2752 words around the change
        fail run/test=track: BENCH FAIL, after: 414803.1 ns  ERROR  trim of phase 1 at 0 by poll 2 after the other
        neighbour began to win, expected 2 by 6
        fail run/test=drift: BENCH FAIL, after: 27687.5 ns  ERROR  stream at cycle 4429: word 4416 took 5.219 cycles
        from the last lane to capture it to edge 1

Each failure was traced against the specification and the interface document.

``commit`` was a bench fault. The run enables updates with a ``CTRL`` write and took the first value of its
``UPDATES`` poll from a read after that write. The write's place in the analysis period depends on the ratio of
``ring_clk`` to ``core_clk``. At 6.25 ns it reached the core before the decision of period cycle 35, so the RTL made
the update as the specification's analysis period and epoch rules say, the read already held it, and the poll waited
for a second update. The poll now starts from the value read while updates were off. The update commits in period
cycle 80 at both periods.

``track`` was a bench fault. Each lane move began after a ``TRIM`` read, which takes 80 core cycles at 7.5 ns and 96
at 6.25 ns, so at 6.25 ns the move ended in period cycle 212, after the poll of cycle 200. The polls slipped a period,
a fourth block saw lane 1 a cycle late, and the trim moved the other way, as the rule of four wins in a row says it
must. Each move now starts in period cycle 756 beside the read and ends in cycle 116 at both periods.

``drift`` is an RTL fault. The check already counts core cycles. At 6.25 ns the ring accesses before the run's lane 2
part take more core cycles, so the part starts on another frame phase, and lane 2's frame word reaches the head of
its FIFO one cycle after the others'. By the interface document's alignment rule the search ends in that cycle (all
four lanes held, every level at least 2), with the least filled lane at real occupancy 3. The aligner starts from
its registered ``held`` flags a cycle later, with every lane one word fuller:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Held flags, lanes 3 to 0
     - Levels
     - Start
   * - 4419
     - 0000
     - 1 2 1 1
     - 0
   * - 4420
     - 1011
     - 2 2 2 2
     - 0
   * - 4421
     - 1111
     - 3 3 3 3
     - 1

The fault does not depend on the period. A scratch copy of the bench that delays the lane 2 part by 5 to 36 cycles
fails the same way at 7.5 ns. The RTL is frozen, so the run stays failing and is listed in ``tb/pending`` for the
grade's closure (review row W12). The coverage and mutants checks need every run to pass with no mutant on, so they
cannot judge the grade while it fails, and they are listed under the same cause.

The passing runs held the same kind of assumption in three places, each fixed so that it counts in the documents'
units:

- the coefficient read limit took five core cycles to a ring cycle. It now takes the wait for one set of strobes in
  whole ring cycles at the run's period (12 at 7.5 ns as before, 11 at 6.25 ns);
- the realign bound of 84 cycles counted from the write's response, some 19 to 23 core cycles after the write reached
  the core. It now counts from the cycle in which the realign acted, as the frame error of ``drift`` already did;
- the ring reset sweep of ``resets`` took 48 core-cycle offsets, which are 9 ring cycles only at 7.5 ns. It now spans
  9 ring cycles at the run's period (58 offsets at 6.25 ns), and the specification was corrected first.

At 7.5 ns every run's log of the final bench equals the old bench's line for line and in its number of checks,
except ``resets``, whose log is equal up to the part added for mutant S6 below. Each changed check failed once under
a fault switch of the bench (``BENCH_WRONG`` bits), built with the sign-off's build command and run as it runs:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Switch, run
     - Failing line at 6.25 ns
   * - commit, update poll from a read after the enabling write
     - bit 54, commit
     - ``36763.1 ns  ERROR  UPDATES after one update: register 06 reads 0002, expected 0001``
   * - track, trim held while lane 1 is a cycle late
     - bit 55, track
     - ``390803.1 ns  ERROR  TRIM 0011 while lane 1 was a cycle late``
   * - track, neighbour and three-phase parts
     - bits 48 and 49, track
     - ``429203.1 ns  ERROR  trim of phase 1 at 2 by poll 6 after the other neighbour began to win, expected 2 by 6``
   * - coefficient read limit
     - bit 53, ring
     - ``6523.1 ns  ERROR  response to register 10 left 8 ring cycles after the request``
   * - realign bound
     - bit 10, ring
     - ``72084.4 ns  ERROR  realign: sample_valid back 54.5 cycles after the event, limit 84``
   * - ring reset sweep
     - bit 56, resets
     - ``207463.1 ns  ERROR  ring output packet of 2 bytes starting in ring cycle 5184``
   * - acquisitions on a constant input
     - bit 57, resets
     - ``256323.1 ns  ERROR  TRIM 0022 after acquisition on a constant input from 0022, expected 7711``

Runs before and after, with the core cycles that each simulates:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Run
     - 7.5 ns, before
     - 7.5 ns, after
     - 6.25 ns, before
     - 6.25 ns, after
   * - workload
     - passes, 40,397; 4.000 samples a cycle, 768 cycles a block, bus 2 cycles
     - same
     - passes, 41,308; 4.000, 768, 2
     - same
   * - datapath
     - passes, 12,173
     - same
     - passes, 13,193
     - same
   * - commit
     - passes, 13,133, one switch word, period cycle 80
     - same
     - fails (3 errors)
     - passes, 13,628, period cycle 80
   * - converge
     - passes, 35,810
     - same
     - passes, 36,297
     - same
   * - state
     - passes, 19,640, 18 registers equal to the model
     - same
     - passes, 20,316
     - same
   * - track
     - passes, 71,725, trim moved by poll 6, TRIM 7720 by poll 6
     - same
     - fails (2 errors)
     - passes, 73,282, same figures
   * - resets
     - passes, 31,896
     - passes, 59,421, 20 trims moved and 25 kept on a tie
     - passes, 35,657, ring reset cut only the response's first byte
     - passes, 66,358, 58 offsets, 19 moved and 20 kept
   * - drift
     - passes, 5,229
     - same
     - fails, 5.219 cycles
     - fails, listed (RTL, W12)
   * - ring
     - passes, 13,394
     - same
     - passes, 15,433
     - passes, coefficient read limit 11 ring cycles
   * - scan (extra bench)
     - passes, 3,373
     - same
     - passes, 3,625
     - same

The nine runs simulate in 7.4 s at 7.5 ns and 8.9 s at 6.25 ns.

Mutants and coverage
--------------------

The mutants check of release 1.1's bench left one survivor in control logic, mutant 90 in ``rtl/cal_lms.sv``, which
inverts ``step == first + 7'd1`` in the logic of the trim decision's tie flag. No run ever gave an exact tie, so the
flag was 0 in both designs. ``resets`` now ends with 12 acquisitions on a constant input, where each block's
correlations follow from the replica levels of its first and last words, and the trims are written so that the two
neighbours tie wherever a trim of -2 to +2 allows it. The bench predicts every acquisition, and the mutant fails 4 of
the 12 at 7.5 ns (review row S6).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``tiadc_cal``, release 1.1's bench (R09)
     - 99.2%
     - 98.8%
     - 28 of 30
     - 19 of 20
   * - ``tiadc_cal``, this bench
     - 99.2%
     - 98.8%
     - 28 of 30
     - 20 of 20
   * - ``tiadc_cal_640``, this bench
     - cannot judge while ``drift`` fails, listed
     -
     - cannot judge, listed
     -
   * - ``tiadc_cal_640`` without ``drift`` (a configuration copied outside the repository, diagnostic only)
     - 98.4%
     - 97.4%
     - 28 of 30
     - 20 of 20

The two survivors over all modules are S1 and S4 of the review, both shown to change no output.

Unit testbenches
----------------

``make units`` (``tb/unit/units.mk``) builds every unit testbench at its taps and every skewed build. All 9 runs
pass and all 31 skewed runs fail, in about 4 minutes at 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Testbench
     - Result
     - Skewed builds, each of which fails
   * - ``lane_tb``
     - passes, capture edge to ``rx_word`` 32.6 to 45.7 ns
     - ``BROKEN_START``
   * - ``datapath_tb``
     - passes at 3, 4 and 6 taps, 40,000 cycles each, 625, 532 and 528 commits
     - ``EXPECT_EARLY_TAPS`` at each of the three
   * - ``calib_tb``
     - passes at 3, 4 and 6 taps, 8 blocks (3 stale), 6 dropped, 176 sums words each
     - ``CALIB_WRONG_EXPECTATION`` and ``CALIB_READ_IN_WRITE_SLOT`` at each of the three
   * - ``lms_tb``
     - passes, all three taps in one top, 12 checks
     - ``WRONG_EXPECT`` with each of the 12 checks skewed alone
   * - ``ring_tb``
     - passes, 9 checks
     - ``WRONG_EXPECT`` with each of the 9 checks skewed alone

Configuration and constraints
-----------------------------

``signoff/tiadc_cal_640.toml`` includes the grade's locked limits and the shared design part, with
``design_640.json`` (core and lane clocks at 6.25 ns, ``ring_clk`` at 40 ns). The modes moved out of the shared part,
because each grade's ``func`` mode sets ``PERIOD_NS``, ``BUS_NS`` and ``CROSSING_NS``, which the functional
constraints read with the 533 MS/s grade's values as defaults. The lane inputs' latest arrival is the period less
1.2 ns and the scan ports' functional budget half a period, in the constraints and in each grade's configuration.
The grade's build sets the same variables for synthesis and layout (``flow/grade640.mk``).

The grade's source checks, ``signoff run signoff/tiadc_cal_640.toml --only lock,design,bench,coverage,mutants``,
end with the drift run and the two checks that it stops listed, and exit status 0::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  OPEN  coverage     1 of 2 items passed, 140 s
  OPEN  bench        16 of 17 items passed, 143 s
  OPEN  mutants      0 of 1 items passed, 150 s
  figures: bench_samples_per_cycle=4 bench_cycles_per_block=768 bench_bus_latency_cycles=2 bench_cycles=41305
  SIGNOFF PARTIAL tiadc_cal_640 (not signed off): 2 passed; open: bench, coverage, mutants; ...

The same checks of ``tiadc_cal`` pass::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        17 of 17 items passed, 94 s
  PASS  coverage     3 of 3 items passed, 149 s
  PASS  mutants      2 of 2 items passed, 415 s

Release 1.1 was rebuilt from the edited constraints and flow with ``make gds`` in R09's build folder, where every
step ran again because its inputs' content had changed. Its netlist after synthesis, placed DEF, release 1.0's
``13_eco.def`` and the final ``14_trim.def`` and ``14_trim.v`` are byte for byte those of R09, and the filled GDS
compares equal to R09's in KLayout's layout comparison. ``make signoff`` then ran in a clean clone of commit 4201203
with an empty build folder, in 58 minutes at 4 threads, and ended with exit status 0. The delivered configuration's
sign-off passed every check, its final DEF, netlist and filled GDS came out as R09's again, and the own checks, views
and their checks, lane report and fill bound passed::

  PASS  drc          3 of 3 items passed, 1939 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tiadc_cal-eco: 31 passed; not applicable: rebuilt, levels, faults

CI adds ``signoff run signoff/tiadc_cal_640.toml --only lock,design,bench``. ``.ci/run`` at commit 4201203 passed
from a clean clone with an empty home folder in 8 min 39 s, the grade's bench open on the listed drift run only.

Trial placement at 6.25 ns
--------------------------

``make grade640`` synthesized release 1.1's RTL against the grade's constraints (core and lane clocks at 6.25 ns) and
placed it on release 1.1's floorplan in ``build/640``, with scan flops swapped in and stitched, the clock gates of the
RTL, 5% derates and the specification's uncertainty. Synthesis and every layout step read the libraries that the
sign-off reads (``FLOW_LIBRARIES=signoff``). The same target ran ``signoff run signoff/tiadc_cal_640.toml --early`` on
the global placement::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   placement    an early run judges only taps, and this kit needs none
  PASS  constrained  19 of 19 items passed, 47 s
  PASS  exceptions   3 of 3 items passed, 47 s
  PASS  sdc          27 of 27 items passed, 47 s
  figures: timed_endpoints=26753 exceptions=15 excepted_endpoints=606 max_delays_ns=6.25

``make grade640`` in a clean clone at commit 4201203 gave the same placed DEF and the same four class reports, byte
for byte. Synthesis gave 34,845 cells (the sign-off's size check), 724 or 2.1% more than release 1.1's 34,121, and placement
40,296 instances. The grade's own settings, the read registers at their memory's pins and the reset trees, are part of
that build. The same build without them (``make grade640 GRADE_BUILD=build/640-base READ_REGISTERS_AT_PINS=0
RESET_TREE_MIN=0``) is the baseline below.

Clocks are ideal at this stage, so the figures hold no clock skew, and the flow's timing repair comes only after the
clock trees. Each class report (``flow/report_classes.tcl``) therefore has two estimates beside it. One repairs setup
in the report's own session, as the flow does after the clock trees (``8_detail.repaired.classes.rpt``). The other
gives the memory clock pins 0.3 ns ahead of the registers' (``8_detail.memory_clock.classes.rpt``). For the step from
placement to sign-off, the same classes of release 1.1 were taken as placed at 7.5 ns and on the sign-off's
parasitics of R09 (``make classes-533``), both on the sign-off's libraries. Their difference, added to the grade's
placement, is the last column, an estimate only.

Func setup at slow, as placed: WNS -0.333 ns, TNS -1.131 ns, 6 failing endpoints of 13,779 (baseline -0.313 ns,
-1.098 ns, 7). Shift setup +22.657 ns. Hold at -0.482 ns waits for the repair after the clock trees, as in every
placement.

.. list-table::
   :header-rows: 1
   :widths: 22 7 9 7 9 9 9 10 10

   * - Class
     - Failing, baseline
     - Worst, baseline (ns)
     - Failing
     - Worst (ns)
     - After setup repair (ns)
     - Memory clock 0.3 ns early (ns)
     - R09, placement to sign-off (ns)
     - Estimate after routing (ns)
   * - correlator and LMS
     - 6
     - -0.313
     - 6
     - -0.333
     - +0.361
     - -0.333
     - +0.243
     - -0.090
   * - memory read, sums
     - 1
     - -0.099
     - 0
     - +0.113
     - +0.113
     - +0.413
     - +0.351
     - +0.113 to +0.464
   * - memory read, capture bank 0 RAM 0
     - 0
     - +0.006
     - 0
     - +0.226
     - +0.226
     - +0.526
     - +0.246
     - +0.226 to +0.472
   * - memory read, capture bank 0 RAM 1
     - 0
     - +0.135
     - 0
     - +0.235
     - +0.235
     - +0.535
     - +0.183
     - +0.235 to +0.418
   * - memory read, capture bank 1 RAM 1
     - 0
     - +0.134
     - 0
     - +0.239
     - +0.239
     - +0.539
     - -0.013
     - +0.226
   * - memory read, capture bank 1 RAM 0
     - 0
     - +0.135
     - 0
     - +0.240
     - +0.240
     - +0.540
     - +0.098
     - +0.240 to +0.338
   * - memory read, replica
     - 0
     - +0.124
     - 0
     - +0.303
     - +0.303
     - +0.603
     - +0.062
     - +0.303 to +0.365
   * - memory inputs (address, data, enables)
     - 0
     - +0.999
     - 0
     - +0.998
     - +1.293
     - +0.698
     - -1.179
     - -0.181
   * - reset recovery
     - 0
     - +1.133
     - 0
     - +3.134
     - +3.100
     - +3.134
     - -0.827
     - +2.307
   * - equalizer products
     - 0
     - +0.553
     - 0
     - +0.566
     - +0.559
     - +0.566
     - -0.007
     - +0.559
   * - ports, lane inputs
     - 0
     - +0.436
     - 0
     - +0.466
     - +0.466
     - +0.466
     - +1.022
     - lane window (lane report)
   * - ports, sample stream
     - 0
     - +0.594
     - 0
     - +0.590
     - +0.644
     - +0.590
     - +0.159
     - +0.749
   * - ports, scan
     - 0
     - +1.573
     - 0
     - +1.598
     - +1.598
     - +1.598
     - -0.813
     - +0.785
   * - ports, passing bus
     - 0
     - +1.906
     - 0
     - +1.898
     - +1.898
     - +1.898
     - -0.070
     - +1.828
   * - ports, dither code
     - 0
     - +2.238
     - 0
     - +2.230
     - +2.230
     - +2.230
     - +0.018
     - +2.248
   * - ports, ring
     - 0
     - +19.910
     - 0
     - +19.923
     - +19.863
     - +19.923
     - +0.231
     - +20.154
   * - crossings
     - 0
     - +2.075
     - 0
     - +2.087
     - +2.087
     - +2.087
     - -0.435
     - +1.652
   * - rest
     - 0
     - +0.298
     - 0
     - +0.297
     - +0.379
     - +0.297
     - +0.140
     - +0.437

Reset removal, the hold check of the same pins, passes at placement on all 2,220 of them (worst +0.761 ns). R09's
change from placement to sign-off on the memory reads includes the repair of their buffered nets, which the grade's
read nets no longer have, so the grade's memory reads are given as a range from their placement figure.

Worst path of each failing or tight class
-----------------------------------------

Correlator and LMS, -0.333 ns, 33 stages over 464 um of wire. It starts at the sums read register
``u_correlator.sums_rd_data[25]`` and ends at the LMS multiplier's operand register ``u_lms.u_mult.x_q[24]``. A
``sg13g2_buf_1`` from synthesis drives 174 fF at a fanout of 5 and takes 0.811 ns with a 1.1 ns slew. The other 31
stages, 4.6 ns, are the 26 x 14 multiplier's partial products and adder. With the baseline the register lay by the
LMS; at the sums memory's pins its Q net is longer, which cost 0.020 ns::

     5    0.174    1.101    0.811    1.126 ^ rebuffer9027/X (sg13g2_buf_1)
                                     5.956   data arrival time
                           -0.377    5.623   library setup time
                                    -0.333   slack (VIOLATED)

Memory read, sums, +0.113 ns (baseline -0.099 ns). In the baseline ``A_DOUT[25]`` reached its register through a
``sg13g2_buf_1`` and an ``sg13g2_inv_4``/``sg13g2_inv_8`` pair, 0.246 ns over 33 um. At the pin the net has no cell and
the path is the memory's 5.549 ns clock to output (derated) and the scan flop's 0.337 ns setup::

     1    0.011    0.075    5.549    5.550 ^ u_correlator.u_sums.u_macro/A_DOUT[2] (RM_IHPSG13_1P_256x48_c2_bm_bist)
                           -0.337    5.663   library setup time
                                     0.113   slack (MET)

Memory inputs, +0.998 ns, 18 stages over 1,669 um: ``u_capture.pass_cycle[2]`` decodes the write slot of the sums
memory, and the select reaches its 48 data pins through a chain of seven synthesis buffers (fanout 6 to 8 each,
2.4 ns), then an ``sg13g2_a221oi_1`` and an ``sg13g2_nand4_1`` that drive 30 fF each (1.4 ns). In R09 the same class
lost 1.18 ns from placement to sign-off, nearly all to hold buffers (a delay cell and three buffers, 0.98 ns) that the
hold repair put on memory inputs.

Reset recovery, +3.134 ns (baseline +1.133 ns). The baseline path is synthesis's chain from the core reset
synchronizer, its bypass multiplexer and 16 buffers in series, each driving up to 8 pins, 4.57 ns over 1,674 um,
which routing took to 5.8 ns in R09. With the tree the
path is the synchronizer, its bypass multiplexer, four buffers that the repair put on the net to the tree's top, and
four tree levels, 2.55 ns over 2,000 um::

     8    0.507    0.173    0.216    1.373 ^ reset_tree_3_363/X (sg13g2_buf_16)
     7    0.143    0.087    0.277    1.826 ^ reset_tree_2_361/X (sg13g2_buf_16)
     8    0.155    0.134    0.201    2.032 ^ reset_tree_1_340/X (sg13g2_buf_8)
     8    0.155    0.254    0.374    2.474 ^ reset_tree_0_226/X (sg13g2_buf_4)
                                     2.553   data arrival time
                                     3.134   slack (MET)

Equalizer products, +0.566 ns, 28 stages over 357 um, from ``u_equalizer.phase_carry_in[1]`` through the product's
carry chain. Rest, +0.297 ns, 31 stages over 843 um, from ``u_dither.replica_ready`` to the correction. Sample stream,
+0.590 ns, three stages: a ``sg13g2_buf_1`` from synthesis drives 110 fF to the east pins (0.727 ns).

Fixes tried at placement
------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Fix (grade setting)
     - What it does
     - Gain at placement
   * - Read registers at the memory pins (``READ_REGISTERS_AT_PINS``)
     - 343 synthesis buffers removed from 304 read nets, each register placed beside its pin in one of two rows, the
       net kept from later repair
     - sums read -0.099 to +0.113 ns; capture reads +0.006 to +0.135 become +0.226 to +0.240 ns; replica +0.124 to
       +0.303 ns. Correlator and LMS -0.020 ns with both fixes.
   * - Reset trees (``RESET_TREE_MIN = 64``)
     - the synthesis chains of the core reset (344 buffers, 2,220 pins) and of three smaller resets replaced by kept
       trees of 351 and 50 buffers, four levels for the core reset
     - reset recovery +1.133 to +3.134 ns, arrival 4.57 to 2.55 ns
   * - Memory clock pins 0.3 ns early (estimate in the report, not built)
     - ideal latency 0.3 ns on the registers' clock and 0 on the memory clock pins
     - every memory read +0.300 ns, memory inputs -0.300 ns
   * - Setup repair as after the clock trees (estimate in the report's session)
     - the flow's ``repair_timing`` with its 0.05 ns margin
     - correlator and LMS -0.333 to +0.361 ns, memory inputs +0.295 ns; it leaves the kept read nets alone

A first reset tree whose cells were not kept came out at +1.888 ns: the repair after it sized its buffers down and split
its nets again.

On the kit's libraries (``8_detail.kit_libraries.classes.rpt``) the same placement gives -0.546 ns and 16 failing
endpoints in the correlator and LMS class, and the equalizer +0.344 ns. The memory reads are within 1 ps of the
sign-off's libraries.

Fixes that the closure needs
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Class
     - Fix
     - Estimated gain
   * - Correlator and LMS
     - Timing repair after the clock trees at 6.25 ns, which sizes the weak synthesis buffer on the sums read data and
       the multiplier's stages. No RTL change.
     - +0.69 ns in the report's repair at placement, to +0.361 ns
   * - Memory inputs
     - Repair at 6.25 ns. The hold padding on memory inputs, 0.98 ns in R09, is the risk. Memory clock pins ahead of
       their registers' lower the hold need by the same amount as they cost in setup, so they do not help this class.
       If repair and less padding are not enough, the sums memory's write data and select registered one cycle
       earlier (RTL, the capture's write slot).
     - repair +0.30 ns at placement; the register removes the 18-stage path
   * - Memory reads
     - Keep the read registers at the pins (done) and the memory clock pins no later than their registers'. A clock
       tree that drives each memory's clock gate from a higher level gives the memory pins up to about 0.6 ns ahead.
     - +0.3 ns for 0.3 ns earlier, taken from the memory inputs' margin
   * - Reset recovery
     - Keep the reset trees (done). Placing the tree's top by the synchronizer would save the four buffers on the
       net to it.
     - passes with about 2.3 ns in the estimate
   * - Equalizer, rest, ports, crossings
     - none beyond the flow's repair
     - each +0.4 ns or more in the estimate

Weaknesses found and left open
------------------------------

- ``drift`` passes at 7.5 ns only because of where its schedule lands (W12).
- ``track``: where lane 1's move crosses a code boundary in the first part depends on the ring. It falls mid-capture
  at both periods, some 420 cycles from either end.
- ``resets``, core reset alone: the request that must wait in the service register ends 356 ns (7.5 ns) and 525 ns
  (6.25 ns) before the core's release, and no check holds that it arrived inside the reset.
- The block-period figure allows two ring cycles of crossing jitter, 10.7 core cycles at 7.5 ns and 12.8 at 6.25 ns.
  It still resolves to 768 within less than two cycles at both periods.
- The gate-level simulation of the grade will meet ``drift`` too once the grade has netlists. No row stands for it,
  because nothing fails there yet.
- The trial's estimates after routing add release 1.1's change from placement to sign-off at 7.5 ns. They hold no
  clock tree of the grade and are not a timing result.

.. image:: img/r10_grade640_placed.png
   :alt: the 640 MS/s grade after detailed placement: the four capture memories in the corners with their read
         registers along their data pins, the sums memory east of the bus column, the replica memory in the
         north-west, the bus column down the middle
