Views and their checks on the sign-off's parasitics of run R08
==============================================================

The views were written again for the final layout of run R08 (commit ed2f6a9, ``build/13_eco.def`` unchanged), this
time from the sign-off's own extraction. ``signoff run signoff/tiadc_cal.toml --only parasitics,slack`` filled
``build/parasitics`` in 2 min 45 s, and ``make views views-check THREADS=4`` then took 2 min 27 s from an empty
``build/views``. Every check passes with nothing listed, and the lane report ends in the listed lane 3 miss.

Cause and fix
-------------

Two things were wrong with the views of R08. The SPEF files, and with them the timing models, the constraints and the
lane report, came from the flow's extraction, which has about 12% more wire capacitance at the slow corner than the
sign-off's. The delivered lane report therefore failed lane 2 at 1.263 ns where the sign-off's parasitics pass it.
The views now take the three SPEF files of a sign-off run on the same DEF, whose ``*C_UNIT`` factor is written into
the values. The SPEF check compares each delivered file with the sign-off's and refuses a run whose DEF digest is not
the final layout's. The constraints check compares with the slack figures of that run instead of the flow's report.

The models also read the reset pins and ``scan_in[2]`` to ``scan_in[6]`` 0.20 to 1.29 ns better than the block. Only
``set_max_delay -ignore_clock_latency`` times these inputs, so their bound leaves out the clock insertion, while a
model arc counts from the clock pin. The model writer's timing groups for those 15 pin and clock pairs are now dropped,
and the functional constraints name the inputs above their bounds. The model check judges every remaining arc. It
fails an optimistic arc even where ``tb/pending`` names the port, and passes a port check without an arc only where
the block under the delivered constraints has the same bound.

::

  build/views/tiadc_cal.slow.spef: 41943 nets, 985739 capacitances at 1.12 times build/parasitics/parasitics/slow_1p08V_125C.spef, 1720060 lines
  PASS
  445 ports, 41424 cells and 73865 fill cells (FILLER_*), 41975 nets, 5393 scan flops, 23 lock-up latches, 0 assigns
  PASS
  size: LEF 1837.440 x 1243.620, DEF 1837.440 x 1243.620, GDS 1837.440 x 1243.620 um
  PASS
  core_rst_n           input  max   core_clk       6.656    no arc  bound 6.656 ns in the delivered constraints
  scan_in[2]           input  max   lane0_clk      6.924    no arc  bound 6.924 ns in the delivered constraints
  slow: largest difference on the ports that are not listed: 2.5 ps
  638 arcs in the model, 836 judged by 836 port checks, 21 port checks without an arc under a delivered bound, tolerance 10 ps, 0 worst port paths through a memory
  PASS
  mode   corner source         wns ns    tns ns   hold ns  verdict
  func   slow   view            0.981     0.000     0.234
  func   slow   constraints     0.981     0.000     0.234  PASS
  func   slow   sign-off        1.004         -     0.306  PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Views of R08, flow's extraction
     - Views now, sign-off's extraction
   * - Lane 2, latest slow capture insertion
     - 1.263 ns (FAIL)
     - 1.194 ns
   * - Lane 3, earliest fast capture insertion
     - 0.635 ns
     - 0.600 ns (FAIL, listed)
   * - Lane report table against ``make lane-report`` on R08's sign-off parasitics
     - differs
     - equal, every row
   * - Reset pins, model against block
     - 0.20 to 1.29 ns optimistic (listed)
     - no arc, bound stated and met (6.31 to 7.12 ns at slow)
   * - ``scan_in[2]`` to ``scan_in[6]``, model against block
     - 0.21 to 0.54 ns optimistic (listed)
     - no arc, bound stated and met (6.92 to 7.08 ns at slow)
   * - Largest model difference on the other ports (slow, typ, fast)
     - 2.5 ps at slow
     - 2.5, 1.4 and 1.2 ps
   * - Listed misses of ``make views-check``
     - 3
     - 0

The constraints, read alone on the delivered netlist and parasitics, give the source constraints' figures within
0.1 ps at every port, in both modes and at all three corners.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - WNS, delivered SDC (ns)
     - Hold WNS, delivered SDC (ns)
     - WNS, sign-off (ns)
     - Hold WNS, sign-off (ns)
   * - func slow
     - +0.981
     - +0.234
     - +1.004
     - +0.306
   * - func typ
     - +1.412
     - +0.171
     - +1.484
     - +0.183
   * - func fast
     - +1.383
     - +0.092
     - +1.451
     - +0.108
   * - shift slow
     - +22.996
     - +0.324
     - +23.023
     - +0.334
   * - shift typ
     - +23.646
     - +0.122
     - +23.669
     - +0.188
   * - shift fast
     - +23.794
     - +0.068
     - +23.896
     - +0.093

The sign-off reads the Liberty of the cells and of two memories from the IHP platform of OpenROAD-flow-scripts,
while the views and their checks read the kit's. On the same parasitics and constraints a session with the sign-off's
Liberty gave +1.004 and +0.306 ns at func slow, the sign-off's figures, and one with the kit's gave +0.981 and
+0.234 ns. The delivered figures are therefore lower than the sign-off's in every scene, by up to 72 ps, and the check
fails a scene only where the delivered constraints read better than the sign-off by more than 5 ps. The shift hold
miss at fast that was listed against the flow's two-corner report is no longer compared, and its row went from
``tb/pending``.

``--only parasitics`` also leaves the SPEF files, in 2 min 31 s with ``-j 4``, and ``--only slack`` in 3 min 6 s.
The make rule runs both in one call, 2 min 45 s, because the constraints check needs the slack figures too.

Failing inputs
--------------

Each check was run once on a wrong input in ``build/demo``. The checks that changed were run at commit e6d54b7, the
others on the views of 00361cd.

Parasitics, the wrong corner: the delivered ``tiadc_cal.fast.spef`` compared as the slow one (exit 1)::

  FAIL line 157729: 0.0102142 for 0.0129998
  FAIL line 157734: 0.00266514 for 0.003392
  ...
  FAIL build/views/tiadc_cal.fast.spef

Parasitics, views left from another run: after views were written from R08's copy in
``/var/cache/tiadc_cal/r08-signoff-parasitics``, ``make views-check`` on ``build/parasitics`` found the same values
under another date. Since commit 70fa379 a stamp of the run's report writes the views again when the folder changes::

  FAIL line 3: '*DATE "17:42:07 Sunday December 20, 2026"' for '*DATE "17:29:22 Sunday December 20, 2026"'
  FAIL build/views/tiadc_cal.slow.spef

Parasitics, a run on another layout: one digit of the DEF digest changed in a copy of the run's ``report.json``.
The check fails, and ``flow/view_spef.py`` writes no view::

  FAIL build/demo/report_other.json: the sign-off ran on another layout than build/13_eco.def

Timing model, an arc made 50 ps optimistic: 0.05 ns taken off every value of the ``setup_rising`` group of
``bus_in[0]`` in ``tiadc_cal_fast.lib``. A pending list with the row ``views_lib:bus_in`` fails the same way::

  bus_in               input  max   core_clk       7.441     7.491     50.0
  FAIL bus_in[0] max against core_clk: model 7.4912, block 7.4412 ns, optimistic by 50.0 ps
  FAIL 1 findings in build/demo/views/tiadc_cal_fast.lib

Timing model, the arcs of the model writer kept: the fast model as written, before its bound arcs are dropped::

  FAIL core_rst_n max against core_clk: model 7.7363, block 7.1637 ns, optimistic by 572.6 ps
  FAIL scan_in[2] max against lane0_clk: model 7.5227, block 7.2816 ns, optimistic by 241.1 ps
  FAIL lane0_rst_n: the setup_rising arc to core_clk has no max path to judge it by
  FAIL scan_in[2]: the hold_rising arc to lane0_clk has no min path to judge it by
  FAIL 20 findings in build/demo/views/tiadc_cal_fast.lib

Timing model, a delivered SDC without the stated bound: the reset pins' ``set_max_delay`` deleted from
``tiadc_cal.func.fast.sdc``, with the delivered model::

  FAIL core_rst_n max against core_clk: no arc, and the delivered constraints do not bound it
  FAIL lane0_rst_n max against lane0_clk: no arc, and the delivered constraints do not bound it
  FAIL 16 findings in build/demo/views/tiadc_cal_fast.lib

Constraints, a sign-off figure below the delivered one: ``hold_slack_func_fast_1p32V_m40C_ns`` set to 0.05 in a copy
of ``report.json``. With the ``report.json`` of a run without ``slack`` the check stops on the missing figure::

  func   fast   sign-off        1.451         -     0.050  FAIL hold better by more than 0.005 ns
  FAIL func fast
  FAIL no setup_slack_func_fast_1p32V_m40C_ns in /var/cache/tiadc_cal/views-try-parasitics/report.json

Constraints, a budget changed: the ``bus_in`` ``-max`` delay in ``tiadc_cal.func.slow.sdc`` was set to 5.6 ns
in place of 5.2688 ns. WNS stays the same, and the port comparison fails (exit 1)::

  ports: largest slack difference 0.3313 ns
  FAIL port bus_in[0] 1.9727 for 2.3039
  FAIL func slow

Constraints, a name that matches nothing: a commented ``set_input_delay`` on ``[get_ports test_port*]`` was added.
The session passes, and the recipe's scan for warnings after the views are loaded fails it::

  5:[WARNING STA-0366] port 'test_port*' not found.
  FAIL warnings in build/demo/sdc2.log

Constraints, an exception without its reason: the comment above the ``set_false_path`` of
``tiadc_cal.shift.fast.sdc`` was deleted::

  FAIL build/demo/views/tiadc_cal.shift.fast.sdc line 38: exception without a comment: set_false_path ...

Timing model, an arc removed: the ``hold_rising`` group of ``lane0_frame`` was deleted from
``tiadc_cal_fast.lib``::

  FAIL lane0_frame: no hold_rising or removal_rising arc to lane0_clk
  FAIL lane0_frame: no hold_rising arc to lane0_clk
  FAIL lane0_frame min against lane0_clk: timed in the block, not in the model
  FAIL 4 findings in build/demo/views/tiadc_cal_fast.lib

Abstract, a pin moved and TopMetal2 taken: the ``sample_valid`` rectangle was moved up by 0.48 um, and an
obstruction over the whole block on TopMetal2 was added to the LEF::

  FAIL pin sample_valid: LEF and DEF shapes differ ([('Metal3', 1836.72, 532.88, 1837.44, 533.08), ...
  FAIL pin sample_valid: LEF and GDS shapes differ ([('Metal3', 1836.72, 532.88, 1837.44, 533.08), ...
  FAIL LEF obstruction on TopMetal2
  FAIL 3 findings

Netlist, a fill cell renamed from ``FILLER_0_1975`` to ``FILL_0_1975``::

  FAIL fill naming in the netlist: ['FILL_0_1975']
  FAIL 1 placed instances missing in the netlist, e.g. ['FILLER_0_1975']
  FAIL 4 findings in build/demo/views/tiadc_cal.v

Lane report, a crash and an unlisted miss: with a DEF that does not exist the report stops before its table, and
with a pending list without the ``lane_report`` row the listed miss becomes an unlisted one. Both fail, and no view
is written::

  lane report: no lane table in build/demo/lanes_crash.log (exit 1, last line 'FAIL missing build/no_such.def')
  lane report: FAIL 5 rows out of budget, and tb/pending lists no lane_report row

Delivered layout of run R09
---------------------------

The views of release 1.1 are written from the trimmed and filled layout (``build/14_trim.def``,
``build/tiadc_cal_eco.gds``) and the sign-off's parasitics of the delivered configuration
(``signoff/tiadc_cal_eco.toml``). Three things changed since the R08 views above.

- The views and their timing checks read the libraries that the sign-off reads (``flow/libraries.tcl``). The
  constraints check then compares both ways again, within 5 ps, and every scene equals the sign-off's: func +1.004 /
  +0.306, +1.488 / +0.183 and +1.463 / +0.108 ns at slow, typical and fast, shift +23.022 / +0.334, +23.669 / +0.188
  and +23.896 / +0.093 ns (WNS / hold WNS).
- The GDS carries fill, TopMetal2 fill included, with 12 channels left free for the chip's straps, and the abstract
  obstructs TopMetal2 between them. The abstract check takes the channels (``--channels``): TopMetal2 may carry only
  fill, none of it in a channel and all of it under an obstruction, no obstruction may reach into a channel, and every
  metal of the GDS, fill included, must lie under an obstruction or a pin.
- The lane report is written twice, with the sign-off's libraries (``tiadc_cal.lanes.rpt``) and with the kit's
  release (``tiadc_cal.lanes_kit.rpt``), and both pass.

The first abstract of the delivered layout failed the new check on a real fault. Its TopMetal2 obstructions were
written with six significant digits, so the band above the channel at 1,068.158 um began at 1,068.16 um::

  FAIL TopMetal2 obstruction in a channel, first at (0,1068.158;1837.44,1170.68)
  FAIL TopMetal2 fill outside the obstructions, first at (3,1098.158;1830.9,1200.68)
  FAIL 2 findings

``flow/view_lef_channels.py`` now writes them to the nanometre, and the check passes. With the R09 files, the netlist
check counts 445 ports, 41,426 cells, 73,867 fill cells and 41,977 nets, the SPEF check 41,945 nets and 985,802
capacitances in each corner's file, and the model check 836 judged arcs at each corner, the largest difference 2.5,
1.4 and 1.1 ps at slow, typical and fast.

Open and unchecked
------------------

- A pin with arcs to two clocks is judged against its worse clock only, and the other arc fails as not judged. No
  delivered pin has two.
- Release 1.0's two-corner report still reads shift hold at fast 18 ps better than a one-corner session, and its
  ECO's hold repair saw that figure. The trim's own timing is taken one corner and mode a session on the sign-off's
  parasitics and libraries and equals the sign-off's.
- With ``PARASITICS_DIR`` set to R08's copy, the first version of the rule found that run older than the checked-out
  configuration and ran ``--only parasitics,slack`` again into the copy. Its SPEF files came out equal but for the
  date, with the same slack figures. Since commit 70fa379 only ``build/parasitics`` is filled by make.
- The models were not read by a timer other than the flow's, and a chip-level route into the pins through the
  abstract's obstructions was not tried.
