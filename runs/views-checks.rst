Views and their checks on the final layout of 00361cd
=====================================================

The final layout was built at commit 00361cd, and ``make views`` and ``make views-check`` then ran on it with the
view scripts of commit c9bc17a. ``make views`` took 2 min 9 s from an empty ``build/views`` and ``make views-check``
1 min 9 s, both with 4 threads. Every check passes, and three misses stay open and listed in ``tb/pending``.

::

  build/views/tiadc_cal.slow.spef: 41920 nets, 1403380 capacitances at 1.12 times nominal, 2065675 lines
  PASS
  445 ports, 41400 cells and 73828 fill cells (FILLER_*), 41952 nets, 5393 scan flops, 23 lock-up latches, 0 assigns
  PASS
  size: LEF 1837.440 x 1243.620, DEF 1837.440 x 1243.620, GDS 1837.440 x 1243.620 um
  pins: 445 signal and 2 supply (VDD, VSS), 497 shapes on Metal2, Metal3, Metal4, TopMetal1
  PASS
  slow: largest difference on the ports that are not listed: 2.6 ps
  OPEN 17 findings, all listed in tb/pending (*_rst_n, scan_in)
  mode   corner source         wns ns    tns ns   hold ns  verdict
  shift  fast   view           24.022     0.000     0.062
  shift  fast   constraints    24.022     0.000     0.062  PASS
  shift  fast   flow           24.022     0.000     0.102  LISTED hold beyond 0.005 ns
  ports: largest slack difference 0.0001 ns
  OPEN shift fast, the miss against the flow's figures is listed in tb/pending

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - WNS, delivered SDC (ns)
     - Hold WNS, delivered SDC (ns)
     - Hold WNS, flow's report (ns)
     - Largest port difference to the source SDC (ps)
   * - func slow
     - +0.909
     - +0.279
     - +0.279
     - 0.1
   * - func typ
     - +0.928
     - +0.183
     - none
     - 0.1
   * - func fast
     - +0.943
     - +0.093
     - +0.093
     - 0.1
   * - shift slow
     - +23.027
     - +0.328
     - +0.328
     - 0.1
   * - shift typ
     - +23.664
     - +0.167
     - none
     - 0.1
   * - shift fast
     - +24.022
     - +0.062
     - +0.102
     - 0.1

TNS is 0 everywhere. The lane report on the delivered parasitics gives the same table as ``make lane-report`` on
the flow's copies, and ends in ``FAIL 5 rows out of budget``, which the view records as listed.

Before the per-port comparison the outputs were resolved with the late arrival for ``-max``, like the inputs. The
comparison then showed outputs up to 0.17 ns optimistic, although WNS was equal. The timer captures an output at the
reference pin's early arrival for setup and credits the clock reconvergence with the launching register, so each
output now takes its own number from its worst path.

Failing inputs
--------------

Each check was run once on a copy of its view in ``build/demo`` that was edited to be wrong.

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

Parasitics, one capacitance doubled in ``tiadc_cal.fast.spef``::

  FAIL line 83796: 9.64064e-07 for 4.82032e-07

Netlist, a fill cell renamed from ``FILLER_0_1975`` to ``FILL_0_1975``::

  FAIL fill naming in the netlist: ['FILL_0_1975']
  FAIL 1 placed instances missing in the netlist, e.g. ['FILLER_0_1975']
  FAIL 4 findings in build/demo/views/tiadc_cal.v

Lane report, a crash and an unlisted miss: with a DEF that does not exist the report stops before its table, and
with a pending list without the ``lane_report`` row the listed miss becomes an unlisted one. Both fail, and no view
is written::

  lane report: no lane table in build/demo/lanes_crash.log (exit 1, last line 'FAIL missing build/no_such.def')
  lane report: FAIL 5 rows out of budget, and tb/pending lists no lane_report row

Open and unchecked
------------------

- The models cannot carry the reset pins' bound or the core-to-lane bound on ``scan_in[2]`` to ``scan_in[6]``,
  which both leave out the clock insertion; listed as ``views_lib:*_rst_n`` and ``views_lib:scan_in``.
- The flow's report of the ``shift`` hold WNS at fast is 40 ps above a one-corner session of either constraint file;
  listed as ``views_sdc:shift_fast``. The flow repairs hold on the same two-corner session.
- The typical corner has no flow figure, and its constraints are compared with the source constraints only.
- A chip-level route into the pins through the abstract's obstructions was not tried, and the models were not read
  by a timer other than the flow's.
