R11: release 1.2, the 640 MS/s grade routed, closed and signed off at 6.25 ns
=============================================================================

The 640 MS/s grade of run R10 was built to GDS and signed off under its own configuration, ``tiadc_cal_640``, with
the aligner's start fixed as its one RTL change. Release 1.1 was rebuilt from the same commit to the same database,
netlist and GDS as in R09, and keeps the aligner's fault.

.. image:: img/r11_grade640_routed.png
   :alt: Routed layout of the 640 MS/s grade after its lane trim: release 1.1's floorplan with the grade's own
         placement, clock trees and capture branches

The aligner's start
-------------------

Review
~~~~~~

Before the patch was written, the interface's alignment rules and the aligner were reviewed afresh, together with a
candidate rule (start on held or found). Each case of the review (each lane's reset alone in mid-traffic, a realign,
an error restart, an overfull lane, lanes arriving in any order, an access in the first cycle after each reset) was
worked in a small simulation of the four lane receivers and the aligner, about 40,000 configurations at 7.5 ns. It
found eight failing cases, now design review rows A1 to A8. Three of them settled the rule:

- A1: with the lanes 90 degrees apart and no skew, a lane whose edge falls on a core edge starts its writer a cycle
  late. The other three lanes then search at level 2, and the registered start finds every lane at level 3: 5.25
  cycles to edge 1, or 5.219 after a realign, the figure of W12.
- A2: with the same late writer, a lane 1.125 to 2 cycles early is over the hold limit at the late start on every
  frame, so the lanes never start.
- A4: a lane that crosses a core edge towards early during the search reaches its frame word with a backlog, and
  every other lane has filled to the same level by then. Under the interface's own rule the least filled lane
  starts at real occupancy 4 (5.05 cycles), so the interface had to change first.

The candidate passed A1 and A2 but failed the locked bench's ``drift`` run at 6.25 ns, on its count of
alignments (``ALIGNS after three errors: register 07 reads 0005, expected 0004``). A trace of the aligner in a
scratch copy of the bench showed why: after lane 2's dry run, the candidate started with lanes 0, 1 and 3 two words
ahead of lane 2 (levels 4, 4, 2, 4 at core cycle 4359), which left them less than two words of early drift, so lane 1's
move five cycles early gave one more error and one more alignment than the run allows.

Rule
~~~~

The interface changed first (commit aa410f2), then the patch (``eco/aligner_start.patch``, applied by ``make
grade640-rtl`` to ``build/640/rtl``):

- The start comes in the cycle in which the last frame word reaches its head (held or found), not a cycle later
  from the registered ``held`` flags.
- It needs the least filled lane at level 2 and no lane above level 3, so every lane starts at real occupancy 3 or
  4. A held lane above level 3 fails the search, and so does a search in which every lane is held at level 3 or
  more (a backlog). Both restart at the flush without an error bit.
- Each lane is searched from its first word, during the wake too, so a writer that starts a cycle late leaves no
  backlog in the others.

Lanes within one cycle of each other always start, lanes two or more cycles apart never do, and between one and two
cycles it depends on the core phase. A search that fails on a backlog adds up to one frame to the 84 cycles.

Tests
~~~~~

The locked bench, built as the sign-off builds it, on the grade's RTL copy:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - 7.5 ns (core cycles)
     - 6.25 ns (core cycles)
   * - workload
     - pass (40,397)
     - pass (41,308)
   * - datapath
     - pass (12,173)
     - pass (13,193)
   * - commit
     - pass (13,133)
     - pass (13,628)
   * - converge
     - pass (35,810)
     - pass (36,297)
   * - state
     - pass (19,640)
     - pass (20,316)
   * - track
     - pass (71,725)
     - pass (73,282)
   * - resets
     - pass (59,421)
     - pass (66,358)
   * - drift
     - pass (5,229)
     - pass (5,455), starts at cycles 76, 4428, 4940 and 5260
   * - ring
     - pass (13,394)
     - pass (15,433)
   * - scan
     - pass (3,373)
     - pass (3,625)

The 6.25 ns column is the sign-off's own bench check of ``tiadc_cal_640`` (17 of 17 items). The 7.5 ns column was run
by hand from the sign-off's build command of that check with ``+period_ns=7.5``, since no configuration runs the
grade's RTL at 7.5 ns. At 6.25 ns the drift run now fails a search on the hold limit at cycle 4359 (lane 2 two words
behind) and starts at 4421 with every lane at level 2.

The new aligner testbench (``tb/align``, ``make align``) drives the four lane receivers and the aligner alone, with
each word carrying its index:

- each lane's offset from -3 to +8 cycles in 1/8 steps at 8 common phases, and 16 common phases at offset 0;
- 768 phase steps of 0.125 to 0.375 cycle around the frame word;
- 96 resets of one lane in mid-stream;
- starts after a reset and after a realign alternately.

It checks the start within 77 cycles to edge 1 (84 to ``sample_valid``) for every skew of one word or less, no
start at two words or more, word 0 of a frame first, 4 to 5 cycles from the last lane's capture edge to edge 1, no
drop while valid, a retry within a frame more after a backlog, only the reset lane's status bit, and no FIFO write
while a lane's reset pin is low.

::

   6.25 ns: 3728 configurations run, 0 failed (start 0, first 0, latency 0, stream 0, skew 0, lanes 0, retry 0, drop 0, status 0, writes 0)
   6.25 ns: edge 1 8.375 to 75.000 cycles after the release, last lane's capture edge to edge 1 4.062 to 5.000 cycles
   6.25 ns: 12 retried after a failed search, edge 1 107.000 to 108.750 cycles after the release
   6.25 ns: 204 words captured last by a lane before its step, 3.750 to 4.875 cycles to edge 1
   6.25 ns: 96 lane resets in mid-stream, 0 failed
   align at 6.25 ns: passes

and on release 1.1's RTL::

   6.25 ns: 3728 configurations run, 531 failed (start 0, first 0, latency 359, stream 0, skew 172, lanes 0, retry 0, drop 0, status 0, writes 0)
   6.25 ns: edge 1 8.375 to 77.000 cycles after the release, last lane's capture edge to edge 1 4.062 to 5.938 cycles
   align-release-1.1: listed miss

7.5 ns gives the same counts in both. A word that the last lane captured before its own phase step may come less
than 4 cycles before edge 1, by up to the step, and is counted apart; every other word meets 4 to 5 cycles. ``make align-skewed`` moves each of the ten expectations off the interface in turn, and each fails on its own
check. Release 1.1's miss stands in ``signoff/pending`` as ``align-tb-release-1.1``.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

On the grade's RTL at 6.25 ns (``signoff run signoff/tiadc_cal_640.toml --only lock,design,bench,coverage,mutants``)
every check passes: lines 98.4%, branches 97.4%, mutants 27 of 30 and 19 of 20 in control logic. The survivors are
S1 and S4 of the review and two lane write-reset mutants (``stage2`` stuck at 1, lanes 0 and 3), which the bench
cannot see because the aligner stops the writer and holds the flush. They are row S7, answered by the aligner
testbench's ``writes`` check: on a scratch copy with lane 1's ``stage2`` stuck at 1, 24 of 3,728 configurations fail
it at each period. Release 1.1 keeps 28 of 30 and 20 of 20 at 7.5 ns. The grade's three ``tb/pending`` rows are gone,
and the project's one list of open items is now ``signoff/pending``, since the sign-off refuses two.

Closure at 6.25 ns
------------------

Runs
~~~~

Every run below is ``make GRADE=640 BUILD=build/640`` from synthesis at the grade's settings, 4 threads, with the
sign-off's libraries. "Sign-off figures" are ``signoff run signoff/tiadc_cal_640.toml --only
parasitics,slack,clocks,electrical`` on the run's layout, and the lane figures are ``scripts/lane_report.tcl`` on
those parasitics with both library releases.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Run
     - What changed
     - What decided the next step
   * - R11a
     - R10's flow with each reset tree's top beside its synchronizer, through routing and ECO, on the first
       candidate RTL (start on held or found)
     - sign-off setup +0.085 ns, hold +0.086 ns, and the four checks passed: the flow's own repair closes R10's
       classes. The lane report put lane 0 under 0.6 ns and lane 2 over 1.2 ns. The candidate failed the bench
       (drift), so the RTL changed.
   * - R11b
     - the patch without the search during the wake, release 1.1's capture wires (2,800, 2,800, 3,000,
       2,700 um)
     - sign-off setup +0.173 ns, hold +0.089 ns; lanes 1 and 2 above 1.2 ns at slow on the kit's
       libraries (1.226 and 1.290 ns), lane 2 on the sign-off's too (1.221 ns)
   * - R11c
     - the final patch; memory clocks early up to 0.5 ns; wires 2,800, 2,600, 2,650, 2,700 um
     - sign-off setup +0.198 ns; core_clk skew with the memory pins 0.671 ns (``FAIL skew``) against 0.6; lanes
       0 to 2 under 0.6 ns at fast on the kit's libraries (0.585, 0.581, 0.572 ns)
   * - R11d
     - memory clocks early up to 0.3 ns; wires 2,890, 2,720, 2,790, 2,760 um
     - core_clk skew 0.419 ns; sign-off setup +0.222 ns, hold +0.089 ns; lane 3 at 0.580 ns at fast on the kit's
       libraries, the others inside
   * - R11e
     - the grade's lane trim on R11d: round 1 adds a leaf on lanes 1 and 3, rounds 2 and 3 size on the sign-off's
       parasitics of the round before
     - every lane inside on both releases at both corners; the final layout (``14_trim``)
   * - R11f
     - R11d with the memory clocks at the tree's own placement (``MEMORY_CLOCK_EARLY_MAX_NS=0``), for the class
       table only
     - the memory classes before the fix

Endpoint classes
~~~~~~~~~~~~~~~~

Func setup at slow, worst slack of each class in ns. Placement is on estimated wires with ideal clocks (the same
for R11d and R11f), "after CTS" on estimated wires with the built tree, "routed" on the flow's extraction after the
ECO stage, and the last column on the sign-off's parasitics of the final layout.

.. list-table::
   :header-rows: 1
   :widths: 23 11 11 11 11 11 11 11

   * - Class
     - R10 placed
     - R11 placed
     - CTS, R11f
     - CTS, R11d
     - routed, R11f
     - routed, R11d
     - sign-off, R11e
   * - correlator and LMS
     - -0.333 (6)
     - -0.407 (37)
     - +0.223
     - +0.232
     - +0.174
     - +0.174
     - +0.222
   * - memory read, sums
     - +0.113
     - +0.110
     - +0.196
     - +0.283
     - +0.226
     - +0.289
     - +0.285
   * - memory read, capture (worst of 4)
     - +0.226
     - +0.228
     - +0.312
     - +0.427
     - +0.363
     - +0.454
     - +0.453
   * - memory read, replica
     - +0.303
     - +0.310
     - +0.477
     - +0.578
     - +0.478
     - +0.569
     - +0.566
   * - memory inputs (worst of 6)
     - +0.998
     - +1.195
     - +0.645
     - +0.613
     - +1.003
     - +1.006
     - +1.033
   * - reset recovery
     - +3.134
     - +2.809
     - +2.621
     - +2.639
     - +3.695
     - +3.620
     - +3.629
   * - equalizer
     - +0.566
     - +0.453
     - +0.356
     - +0.369
     - +0.343
     - +0.596
     - +0.669
   * - rest
     - +0.297
     - +0.298
     - +0.247
     - +0.231
     - +0.188
     - +0.179
     - +0.264
   * - port lane inputs
     - +0.466
     - +0.477
     - +1.138
     - +1.103
     - +1.546
     - +1.497
     - +1.486
   * - port sample stream
     - +0.590
     - +0.714
     - +0.623
     - +0.593
     - +0.901
     - +0.722
     - +0.723
   * - port scan ports
     - +1.598
     - +1.645
     - +0.984
     - +0.801
     - +1.117
     - +0.915
     - +0.913
   * - port passing bus
     - +1.898
     - +1.939
     - +1.811
     - +1.650
     - +1.678
     - +1.616
     - +1.618
   * - port dither code
     - +2.230
     - +2.210
     - +2.095
     - +2.056
     - +2.148
     - +2.186
     - +2.191
   * - port ring ports
     - +19.92
     - +19.191
     - +18.781
     - +18.764
     - +18.997
     - +18.948
     - +18.993
   * - crossings
     - +2.087
     - +1.358
     - +1.438
     - +1.221
     - +1.538
     - +1.045
     - +1.103

The memory clocks on the flow's extraction after the ECO stage: how early each memory's clock pin arrives against
the mean of its read registers' (ns), and its worst read and input slacks, with the tree's own placement of the
memory clocks (R11f) and with the fix (R11d). No hold buffer lies on any memory's worst input path in either. The
CTS step's own log of R11d gives the targets::

   memory clock u_capture.u_bank0_ram0.u_macro: read 0.236 inputs 0.714, 0.239 ns early
   memory clock u_correlator.u_sums.u_macro: read 0.110 inputs 1.195, 0.300 ns early


.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Memory
     - early, R11f
     - early, R11d
     - read, R11f
     - read, R11d
     - inputs, R11f
     - inputs, R11d
   * - ``u_capture.u_bank0_ram0``
     - 0.252
     - 0.328
     - +0.386
     - +0.469
     - +1.396
     - +1.328
   * - ``u_capture.u_bank0_ram1``
     - 0.252
     - 0.326
     - +0.363
     - +0.454
     - +1.841
     - +1.586
   * - ``u_capture.u_bank1_ram0``
     - 0.297
     - 0.341
     - +0.441
     - +0.478
     - +1.322
     - +1.006
   * - ``u_capture.u_bank1_ram1``
     - 0.271
     - 0.361
     - +0.377
     - +0.495
     - +2.025
     - +2.048
   * - ``u_correlator.u_sums``
     - 0.239
     - 0.312
     - +0.226
     - +0.289
     - +1.003
     - +1.030
   * - ``u_dither.u_replica``
     - 0.252
     - 0.333
     - +0.478
     - +0.569
     - +3.037
     - +3.002

- Memory reads and inputs. The read registers stay at the pins (R10). Each memory's clock is now asked to come
  early by half its own balance of input and read slack at placement, and the tree builds that as skew. The tree
  alone already clocks the memories 0.24 to 0.30 ns early; the fix takes them to 0.31 to 0.36 ns, and every read
  gains 0.04 to 0.12 ns. The cap of 0.3 ns comes from core_clk's skew, which counts the memory pins: at 0.5 ns
  (R11c) the lane report read ``core_clk slow 4772 0.671 1.692 FAIL skew``. Hold on the memory inputs is repaired
  with the flow's margin and puts no buffer on any memory's worst setup path (R09 had 0.98 ns there), and every
  memory's inputs keep 1.0 ns or more at slow, far above the correlator and LMS (+0.174 ns) and the rest
  (+0.179 ns).
- Reset recovery. The trees of R10 stay, and each top buffer now sits beside its synchronizer, so the long wires
  hang on its buf_16 and not on the synchronizer's net. That changed nothing measurable (see below), and recovery
  keeps 3.6 ns.
- Correlator and LMS. The placement misses by 0.407 ns on 37 endpoints (the patched RTL's synthesis differs from
  R10's), and the flow's repair after the tree takes the class to +0.232 ns, +0.174 ns after routing. No RTL change.
- Lane capture. The window of 0.6 to 1.2 ns has to hold on both library releases, and on the kit's the branch is
  1.85 to 1.90 times slower at slow than at fast, so its slow figure must lie within about 1.13 to 1.2 ns. The
  capture wires moved each lane by 0.6 to 0.8 ps per um, but a routed wire of the same least length varied by up
  to 60 ps between runs, more than the window's margin. R11b to R11d set the grade's wires from the lane reports,
  and R11e's trim took the last lane in (below).
- Ports, crossings and the rest: no change was needed beyond the flow's repair.

Lane capture
~~~~~~~~~~~~

The window's margins in ns, worst of the two library releases, from the trim's measurement on the sign-off's
parasitics of each layout (``fast low`` is the fast corner's earliest insertion less 0.6 ns, ``slow high`` 1.2 ns
less the slow corner's latest insertion; the sizes are the head, the two leaves and a clone leaf):

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Lane
     - R11d (13_eco)
     - round 1
     - round 2
     - round 3 (final)
     - final sizes
   * - 0
     - 0.018 / 0.076
     - 0.018 / 0.076
     - 0.018 / 0.076
     - 0.018 / 0.076
     - 16/16/16/-
   * - 1
     - 0.005 / 0.095
     - 0.081 / -0.040
     - 0.049 / 0.029
     - 0.049 / 0.029
     - 16/8/16/16
   * - 2
     - 0.056 / 0.021
     - 0.056 / 0.021
     - 0.056 / 0.021
     - 0.056 / 0.021
     - 16/16/16/-
   * - 3
     - -0.020 / 0.147
     - 0.068 / -0.000
     - 0.036 / 0.063
     - 0.036 / 0.063
     - 16/16/16/8

A first try chose round 1 by the trim's own measurement of R11d, with no committed edits. It failed: the trim's
options only resize the branch cells, which can shorten a lane but not lengthen it, and lane 3 needed 20 ps more at
fast, so the choice was ``0 edits`` with lane 3 still at ``-0.020``. Round 1 therefore comes from committed edits,
as in release 1.1, which add a clone leaf to lengthen the lane.

Round 1's clones (``eco/grade640_trim_round1.edits``) over-shot lane 1 at slow, as release 1.1's did, and round 2
took both clones back by one size (``lane1_capture_leaf0`` to ``sg13g2_inv_8``, ``lane3_capture_leaf2`` to
``sg13g2_inv_8``). Round 3 chose no edit.

The lane report of the final layout on the sign-off's parasitics (``build/640/views``)::

   libraries: signoff
   lane  corner   skew ps          insertion ns  spread ns   setup ns    hold ns  verdict
   0     fast           2      0.689 to   0.764      0.001      1.474      0.505  PASS
   2     slow           7      1.002 to   1.114      0.006      1.549      0.318  PASS
   core_clk   slow     4772     0.419        1.643  PASS
   libraries: kit
   0     fast           2      0.618 to   0.850      0.001      1.401      0.416  PASS
   2     slow           7      0.928 to   1.180      0.008      1.472      0.248  PASS
   core_clk   slow     4772     0.427        1.662  PASS

Every lane is inside at both corners on both releases, 18 ps or more from each end on the kit's (lane 0 at fast,
0.618 ns) and 20 ps from the top (lane 2 at slow, 1.180 ns). Skew is 20 ps or less and spread 0.015 ns or less.

Reset recovery
~~~~~~~~~~~~~~

A copy of the flow with the top buffer at the tree's centre, as in R10, gives +2.806 ns at placement on the same
netlist, against +2.809 ns with the top beside the synchronizer. The top by the synchronizer takes the four repair
buffers (0.66 ns) off the synchronizer's net, but its own net to the next level then carries 0.52 pF and reaches it
with a 1.24 ns slew, which slows that buffer by as much. Recovery keeps +3.629 ns at sign-off, so nothing more was
done. The worst path at placement::

   0.540 ^ reset_tree_3_351/A (sg13g2_buf_16)
   0.716 ^ reset_tree_3_351/X (sg13g2_buf_16)
   1.371 ^ reset_tree_2_349/A (sg13g2_buf_16)
   1.832 ^ reset_tree_2_349/X (sg13g2_buf_16)
   2.855 ^ u_correlator.hold_tag[2]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)

Utilization
~~~~~~~~~~~

The floorplan check fails the grade's placed utilization, 0.542 against its band of 0.50 to 0.54 (release 1.1 at the
same stage: 0.539). The outline is release 1.1's by the plan, and the grade's netlist synthesized at 6.25 ns is 0.8%
larger (34,868 cells). The miss stands in ``signoff/pending`` as ``floorplan-640-utilization`` (review row G6), the
check reads that row, and every other fault of the check still fails.

Sign-off of the grade
---------------------

The whole sign-off of ``tiadc_cal_640`` on R11e's layout in the working build (``make GRADE=640 BUILD=build/640
signoff-one``, 4 threads, 53 min) passed every check but ``record``, which had no row yet::

   PASS  slack        42 of 42 items passed, 460 s
   PASS  clocks       13 of 13 items passed, 724 s
   PASS  ir           2 of 2 items passed, 2325 s
   PASS  lvs          12 of 12 items passed, 2383 s
   PASS  drc          3 of 3 items passed, 2855 s
   PASS  gatesim      18 of 18 items passed, 2940 s
   PASS  mutants      2 of 2 items passed, 3179 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tiadc_cal_640: run once with --record, and commit it
   SIGNOFF FAIL tiadc_cal_640 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/tiadc_cal_640.toml --only bench,size,placement,routing,power,parasitics,slack,constrained,exceptions,sdc
--record`` then wrote the 17 figures (``N/A record 17 figures were written to runs/signoff.csv, not compared``),
committed in 84c4502. The figures:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - func setup at slow / typ / fast
     - +0.222 / +1.500 / +1.474 ns
   * - func hold at slow / typ / fast
     - +0.258 / +0.165 / +0.099 ns
   * - shift setup, hold at fast
     - +23.24 ns at slow, +0.089 ns
   * - static IR drop
     - VDD 0.112% (1.35 mV), VSS 0.118% (1.41 mV), on the workload at 6.25 ns
   * - power on the workload
     - 81.96 mW, 15.74 mW of it in the memories
   * - cells
     - 34,868 after synthesis, 41,989 placed
   * - mutants, coverage
     - 27 of 30 and 19 of 20; lines 98.4%, branches 97.4%
   * - DRC with the density rules, LVS
     - 0 markers of 862 rules; 0 opens, 0 shorts
   * - equivalence, final netlist against synthesis; synthesis against the RTL
     - every output, register, clock, reset and macro input proved; every output and 5,387 of 5,491 registers
       proved, 104 compare points by 64 random runs of 20,000 cycles

Fill, own checks and views
--------------------------

The fill (``make GRADE=640 BUILD=build/640 fill``) draws Activ, Metal1 to Metal5 and both top metals with the lane
keep-out and the TopMetal2 channels. After fill Activ is at 39.9%, Metal1 to Metal5 at 36.5 to 42.5%, TopMetal1 at
37.1% and TopMetal2 at 38.4%, every layer and window within the kit's limits. Its bound, the fill as grounded metal
(``make fill-effect``)::

   mode   corner    setup   filled   change     hold   filled   change
   func   slow      0.222    0.173   -0.049    0.259    0.279   +0.020
   func   fast      1.474    1.474   +0.000    0.099    0.104   +0.005
   shift  slow     23.244   23.170   -0.074    0.293    0.304   +0.011
   shift  fast     23.978   23.977   -0.001    0.089    0.095   +0.006
   PASS no lane figure moves by more than 5 ps with fill

Own checks of the grade (``make GRADE=640 BUILD=build/640 checks``): the reset X check passes on the grade's RTL, the
synthesized and the placed netlists (``sample_valid`` high in 4,044 of 4,096 cycles, no control output unknown); the
scan shift simulation flushes all 8 chains (674 or 675 flops each); the floorplan and scan targets pass but for the
listed utilization. The lane report and core_clk's figures are under Lane capture above.

The views of the grade are in ``build/640/views``. ``make views-check`` passes for the SPEF (capacitances at 1.12,
1.0 and 0.88 times the sign-off's), the netlist (445 ports, 41,995 cells and 73,929 fill cells), the abstract
(TopMetal2 free in its 12 channels), the models (largest port difference 2.9 ps) and five of the six constraint
views. The typical corner's func constraints read setup 38 ps under the sign-off's::

   func   typ    view            1.462     0.000     0.166
   func   typ    constraints     1.462     0.000     0.166  PASS
   func   typ    sign-off        1.500         -     0.165  LISTED wns beyond 0.005 ns

The view and the source constraints agree, and both are timed in the layout tool. The worst typical path there is an
output of the sample stream whose budget counts from ``u_capture.g_read[0].data[51]``, the register that the layout
tool's path through the sign-off's SDC helper takes as core_clk's mean arrival, while the sign-off's own session
takes ``u_equalizer.eq_replica[5]`` and finds the lane input path worst at +1.500 ns. Slow and fast agree within
0.1 ps. The view errs on the safe side, and the miss stands in ``signoff/pending`` as ``views_sdc:func_typ``.

Release run
-----------

``make signoff`` ran from a clean clone with an empty build folder and an empty HOME, at commit e4eeed7 and, from the
grade's sign-off on, 84c4502, which adds only the recorded figures and the listed typical view (4 threads, 138 min
in all; the grade's layout was built in the same clone beside release 1.1's sign-off with ``make GRADE=640
BUILD=build/640 gds``).

Release 1.1 rebuilt as before: ``synth.v``, ``13_eco.def``, ``14_trim.def`` and ``14_trim.v`` are byte-identical to
R09's, and the filled GDS is equal in KLayout's LayoutDiff. Its whole sign-off::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS tiadc_cal-eco: 31 passed; not applicable: rebuilt, levels, faults

The grade's ``14_trim.def`` and ``14_trim.v`` in the clone are byte-identical to the working build's of R11e, and its
filled GDS equal in LayoutDiff.

The grade's whole sign-off in the clone::

   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tiadc_cal_640: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its own checks, views, lane report and fill bound in the same run gave the figures above, with the utilization and
the typical view's constraints open on their listed rows::

   OPEN utilization 0.542, not near 0.52, listed in signoff/pending: floorplan-640-utilization ...
   OPEN func typ, the miss against the sign-off's figures is listed in signoff/pending

The own rows of ``signoff/pending`` are not sign-off items, so ``signoff run signoff/tiadc_cal_640.toml --release``
was run as well on the clone's build, and gave ``SIGNOFF PASS tiadc_cal_640: 30 passed; not applicable: frozen,
rebuilt, levels, faults`` (31 min), as it had on the working build of R11e. Its DRC notes that ``the kit's extra
rules were not run: this is a release of over 10,000 cells``.

CI
--

``.ci/run`` from a clean clone at 544bb18 with an empty HOME passed in 12 min 51 s, beside the grade's trim on the
same machine. It ran both grades' source checks (the grade's mutants in 453 s), the aligner testbench and its listed
miss, both grades' flows through placement with their gates, release 1.1's equivalence, and both early sign-offs.
Commit 0824966 adds the grade's equivalence (20 s). ``.ci/run`` from a clean clone at 9920231 with an empty HOME
then passed in 12 min 31 s, beside the release run's last checks on the same machine, with both equivalence checks
``Verdict: EQUIVALENT (exit 0)``. The commits after it change documents and comments only.

Failed or not checked
---------------------

- The grade's placed utilization is 0.542, over the floorplan check's band (listed, ``floorplan-640-utilization``).
- The grade's typical-corner constraint view reads 38 ps less setup than the sign-off (listed,
  ``views_sdc:func_typ``).
- Release 1.1's aligner fails the aligner testbench (listed, ``align-tb-release-1.1``), a known fault without a
  functional ECO.
- The sign-off's mutants check keeps two lane write-reset survivors on the grade (S7); only the aligner testbench
  catches them.
- The bench at 7.5 ns on the grade's RTL was run by hand from the sign-off's build command; no configuration runs it.
- Review rows A6 (latency at unequal lane frequency) and A8 (an error in the cycle before a realign) are covered by
  no test, and a word captured by the last lane before its own phase step is held only to the step-reduced bound.
- The reset tree's top beside its synchronizer changed recovery by +0.003 ns at placement, nothing measurable.
- Lane 0 keeps 18 ps at the fast corner on the kit's libraries, the thinnest margin of the window.
- The aligner testbench repeats the lane receivers' wiring of ``rtl/tiadc_cal.sv`` and of the locked unit
  testbench, which it cannot share.
- Rows W3, W11, H3 and H6 stay open as in release 1.1.
