R17: releases 1.6 and 1.7 signed off on R16's layouts
=====================================================

R16 laid both grades out again and signed off release 1.6 with ``--record``, but left release 1.7's whole sign-off
unrun, both grades' ``--release`` runs unrun, and release 1.6's view check of the constraints failing in shift mode at
the fast corner. R17 started from an empty build folder, built both grades again from the committed files, signed
both off, found the cause of the view check's miss and mended it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Run
     - Commit
     - What was run, and the result
   * - R17a
     - 459ad49
     - ``make release16-gds`` and ``make grade640lp-gds`` side by side at 4 threads from an empty build folder: release
       1.7 to its filled GDS in 6 min, release 1.6 in 10 min. Release 1.7's trim report gives R16c's figures (func
       setup +0.288 ns at slow, hold +0.093 ns at fast); release 1.6's sign-off figures equal R16d's (record compared
       in R17d). Then release 1.7's whole sign-off with ``--record``: SIGNOFF FAIL, 28 passed, failed: goals, whose
       only failing item was the row ``tiadc_cal_640_lp:goals:power_mw`` in ``signoff/pending``, under which nothing
       failed any more (power 72.70 mW against the goal of 73.7 mW). The row went in b9555dc.
   * - R17b
     - b9555dc
     - Release 1.7's whole sign-off again with ``--record``, with its own checks, views, view checks, lane reports,
       fill bound, clock-gating checks, power breakdown, gate duty, equivalence and the aligner testbench on the final
       netlist (``make GRADE=640lp BUILD=build/640lp signoff-one equiv SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, then
       ``make align-gate``): SIGNOFF PASS, 29 passed; every own check passed. Figures recorded in 94259e8.
   * - R17c
     - 459ad49 and 36d0ed0
     - Release 1.6's view check of the constraints on the parasitics of a partial run (``signoff run
       signoff/tiadc_cal_spares.toml --only parasitics,slack``): the miss of R16d again at 459ad49 (0.082 against
       0.091 ns), every mode and corner within 0.1 ps of the sign-off at 36d0ed0 (below).
   * - R17d
     - 94259e8
     - Release 1.6's whole sign-off with ``--release`` and the same own checks (``make RELEASE=1.6 BUILD=build/spares
       signoff-one equiv SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``, then ``make align-gate``): SIGNOFF PASS, 33 passed,
       record compared; every own check passed. Its fill bound was made again at f48ef23 (below).
   * - R17e
     - 94259e8
     - Release 1.7's whole sign-off with ``--release`` (``signoff run signoff/tiadc_cal_640_lp.toml --release``, in
       its own out folder): SIGNOFF PASS, 30 passed, record compared.
   * - R17f
     - f48ef23
     - The release run from a clean clone with an empty build folder and an empty HOME: ``make signoff
       SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` built both grades side by side and signed both off with their own
       checks, views, lane reports, fill bounds, equivalence and the aligner testbench, in 56 min 14 s, ending without
       an error. Release 1.6: SIGNOFF PASS, 32 passed, record compared; its lock check had nothing to compare in that
       folder (N/A), where R17d's passed. Release 1.7: SIGNOFF PASS, 30 passed, record compared. The final DEF files
       and netlists of both releases equal R17a's byte for byte, and the filled GDS files equal them in ``strmcmp``
       (their bytes differ).

Cause of the view check's miss
------------------------------

The port budgets of both modes count from the clock arrival of the register nearest the clock's mean arrival, which
the sign-off's SDC helper picks when the constraints are read. The helper has two branches: in OpenSTA, as the
sign-off reads it, it leaves out every instance of a macro master; in the layout tool it leaves out instances whose
``is_macro`` property is set, and that tool sets it for none of the memories. The view of the constraints, its check
and the fill bound's timing were run in the layout tool, where the memories' clock pins were sinks of the tree. In
shift mode at fast the helper there picked ``u_correlator.u_sums.u_macro/A_CLK`` (0.576 ns) where the sign-off picks
``u_lms.epoch[0]$_DFFE_PP0P_/CLK`` (0.584 ns), and the reset removal path from ``core_rst_n`` read 0.0823 ns against
the sign-off's 0.0907 ns. In every other mode and corner the view written in the layout tool agreed with the sign-off
within 0.1 ps (R16d), as R15's views had at every corner.

Mend: the view of the constraints, its check (17d1115, 36d0ed0) and the fill bound's timing (f48ef23) run in
OpenROAD, reading the final DEF. The written file of release 1.6 now says ``test_clk budgets count from its mean
register arrival: 0.6456 ns late, 0.5841 ns early``, the arrival of the register that the sign-off names, and the
check passes::

  mode   corner source         wns ns    tns ns   hold ns  verdict
  shift  fast   view           23.979     0.000     0.091
  shift  fast   constraints    23.979     0.000     0.091  PASS
  shift  fast   sign-off       23.979         -     0.091  PASS
  ports: largest slack difference 0.0001 ns

The flow's own timing steps, the trim's timing and the clock-gating checks still read the constraints in the layout
tool, so their port-path figures in shift mode at fast count from the memory clock pin (release 1.6's trim report
read shift hold at fast +0.082 ns). The sign-off does not depend on them.

Sign-off of release 1.7 (R17b, R17e)
------------------------------------

::

  PASS  slack        42 of 42 items passed, 159 s
  PASS  clocks       13 of 13 items passed, 214 s
  PASS  power        8 of 8 items passed, 248 s
  PASS  drc          3 of 3 items passed, 955 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tiadc_cal_640_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and with ``--release`` (R17e)::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tiadc_cal_640_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Power on the workload 72.70 mW (R15h: 75.42; release 1.4: 73.03), 12.82 mW of it in clock cells and 15.74 mW in the
memories (``make power-breakdown``); func setup +0.289 / +1.515 / +1.495 ns and hold +0.279 / +0.168 / +0.093 ns at
slow / typ / fast, shift hold +0.101 ns at fast; 32,297 cells after synthesis, 39,443 placed. The equivalence checker
proved the placed netlist equal to the RTL; the aligner testbench passed 179 configurations at 6.25 ns on the final
netlist.

Sign-off of release 1.6 (R17d)
------------------------------

::

  PASS  slack        42 of 42 items passed, 71 s
  PASS  frozen       7 of 7 items passed, 122 s
  PASS  power        8 of 8 items passed, 187 s
  PASS  drc          3 of 3 items passed, 409 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       1 of 1 items passed, 2 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tiadc_cal_spares: 33 passed; not applicable: levels

The ``--release`` run leaves the kit's extra DRC rules out at this size, as its note says; R16d's run without it ran
them on the same layout and passed. Every recorded figure equals R16d's: 67.62 mW, func setup +0.972 ns, hold
+0.091 ns, 33,707 cells after synthesis. Lane reports, on the sign-off's parasitics::

  libraries: kit
  lane  corner   skew ps          insertion ns  spread ns   setup ns    hold ns  verdict
  1     fast           3      0.606 to   0.831      0.001      1.390      0.436  PASS
  3     slow          56      0.898 to   1.166      0.006      1.443      0.260  PASS
  core_clk   slow     4802     0.359        1.731  PASS

Lane 1's earliest capture flop lies 6 ps inside the window's lower end at fast with the kit's libraries (R15g: 37 ps
or more); with the sign-off's libraries every lane is 74 ps or more inside.

Fill bound (f48ef23)
--------------------

Release 1.6, in ``make RELEASE=1.6 BUILD=build/spares fill-effect``::

  mode   corner    setup   filled   change     hold   filled   change
  func   slow      0.972    0.856   -0.116    0.308    0.308   +0.000
  func   fast      1.459    1.460   +0.001    0.103    0.109   +0.006
  shift  slow     22.245   21.974   -0.271    0.315    0.311   -0.004
  shift  fast     23.979   23.965   -0.014    0.091    0.081   -0.010
  PASS no lane figure moves by more than 5 ps with fill

Release 1.7: func setup at slow +0.243 ns with fill (from +0.289), hold at fast +0.104 ns (from +0.093), every lane
figure within 1 ps. The timing without fill equals the sign-off's at every mode and corner in both releases.

.. image:: img/r17_routed.png
   :alt: Release 1.6's final layout of R17d, with its spare cells

.. image:: img/r17_grade_routed.png
   :alt: Release 1.7's final layout of R17b, the 640 MS/s grade

CI
--

``.ci/run`` from a clean clone of 0b28202 with an empty HOME passed in 381 s (6 min 21 s), beside R17f.

What is still open
------------------

- The flow's own timing reports, the trim's timing and the clock-gating checks read the constraints in the layout
  tool, whose reference register in shift mode at fast differs from the sign-off's (above).
- Release 1.6's lane 1 is 6 ps inside the window at fast with the kit's libraries.
- The fill costs release 1.6 0.116 ns of func setup at slow and release 1.7 0.046 ns; the sign-off times neither with
  fill.
