Hand-off views
--------------

``make views`` writes the views of the final layout, after the ECO of the routed and filled database, into
``build/views``. ``make views-check`` checks each of them against the layout that it came from. Constraints,
parasitics and timing models come in one file for each corner: ``slow`` is 1.08 V and 125 C with the maximum RC,
``typ`` is 1.20 V and 25 C with the nominal RC, and ``fast`` is 1.32 V and -40 C with the minimum RC.

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - File
     - Content
     - Check and tolerance
   * - ``tiadc_cal.gds``
     - layout with the cells and memories merged, signal pins with their labels, TopMetal1 supply straps
     - die size and every pin shape equal to the LEF's and the DEF's, nothing on TopVia2 or TopMetal2
   * - ``tiadc_cal.lef``
     - abstract with 445 signal pins on Metal2 to Metal4, ``VDD`` and ``VSS`` as 52 TopMetal1 shapes, and
       obstructions over the whole block on Metal1 to TopMetal1
     - size, pin names, directions, layers and shapes equal to the DEF's and the GDS's, no obstruction or pin on
       TopVia2 or TopMetal2, every metal shape of the GDS under an obstruction or a pin
   * - ``tiadc_cal.v``
     - routed, scanned netlist as signed off, with the fill cells as ``FILLER_*`` instances
     - every instance, master and connection equal to the DEF's, ports equal to the LEF's signal pins, every fill
       cell and no other named ``FILLER_``
   * - ``tiadc_cal.slow.spef``, ``tiadc_cal.typ.spef``, ``tiadc_cal.fast.spef``
     - the flow's extraction of the final layout, with capacitance at 1.12, 1 and 0.88 times nominal
     - line by line equal to the nominal extraction, each capacitance scaled within 10\ :sup:`-5`
   * - ``tiadc_cal_slow.lib``, ``tiadc_cal_typ.lib``, ``tiadc_cal_fast.lib``
     - timing models of the ``func`` mode
     - every port's setup and hold arcs and clock-to-output arcs within 10 ps of the block's own timing, the lane
       inputs' setup and hold arcs against their own lane clock pin
   * - ``tiadc_cal.MODE.CORNER.sdc``, for ``func`` and ``shift`` at each corner
     - constraints with every port budget as a number
     - no warning when read with the netlist and SPEF of the corner, every port's setup and hold slack within 5 ps
       of the source constraints, WNS, TNS and hold WNS within 5 ps of the flow's report at slow and fast
   * - ``tiadc_cal.lanes.rpt``
     - lane and ``core_clk`` timing report on the delivered parasitics, with its verdict
     - written by ``make views``, which fails if the report ends without its table and verdict

Constraints
~~~~~~~~~~~

The source constraints count each port budget from the clock's mean arrival at the block's registers, through a
reference pin that only the sign-off's own procedure can place. The delivered files hold the same constraints with
each budget written as a number against the clock port, resolved on the routed block at the corner named in the
file. Their clocks are propagated. An input delay gains the clock's late arrival for ``-max`` and its early arrival
for ``-min``. An output delay loses the early arrival for ``-max`` and the late one for ``-min``, and with it the
clock reconvergence credit of the path to that output, so outputs of a different credit carry different numbers.
The numbers therefore hold only for this layout and only at their own corner.

.. list-table:: Mean register arrival, late and early, in ns
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - slow
     - typ
     - fast
   * - ``core_clk``
     - 1.519, 1.345
     - 0.980, 0.862
     - 0.676, 0.588
   * - ``ring_clk``
     - 0.676, 0.597
     - 0.437, 0.383
     - 0.302, 0.263
   * - ``test_clk`` (``shift``)
     - 1.470, 1.302
     - 0.920, 0.817
     - 0.615, 0.539

The lane inputs keep their window against the lane clock pin, and the crossings keep their bounds
(``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``). Each exception stands under the comment that
gives its reason, and the check fails on one without a comment. Each file names its generator and its source.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with only that corner's cell and memory libraries and that corner's
SPEF loaded, because a session with several corners gave the fast model the slow clock-to-output. The models are built
from the ``func`` constraints without their driving cell, which would otherwise enter every arc, with propagated
clocks and the constraints' 5% derates. Inputs have setup and hold arcs against the clock pin of the registers they
reach, and outputs have clock-to-output arcs. Every ``laneN_data`` and ``laneN_frame`` pin has its setup and hold arc
against its own ``laneN_clk`` pin, so the model carries each lane's data window. ``scan_out`` has no arc, because it
is held at 0 in this mode.

The check places the model alone in a top of the same ports, with the delivered LEF, and times it with the delivered
constraints of its corner, without the driving cell, under a 20 fF load. The block is timed in the session that wrote
the model. Port budgets are taken off on both sides, so that an input compares its slack less its input delay and an
output its data arrival.

The kit has a fast view of the memories at -55 C only. The fast model, like the sign-off's fast corner, uses it with
the cells at -40 C. No port's worst path passes a memory at any corner, which the check counts, so the memories'
temperature enters no arc of the fast model.

The models cannot carry a port bound that leaves out the clock insertion. The reset pins have
``set_max_delay -ignore_clock_latency``, and the models give them recovery arcs, which count from the clock pin. Timed
against a model, the reset wire therefore reads optimistic by the block's insertion (0.20 to 1.28 ns). The same holds
for ``scan_in[2]`` to ``scan_in[6]``, which reach capture flops on the lane clocks under the core-to-lane crossing
bound. These pins are listed as misses. The block itself meets the reset bound with more than 6 ns to spare, and
``scan_in`` carries nothing in the ``func`` mode, so the chip should take these bounds from the constraints. The
model writer also leaves out exceptions given with ``-to``, which here are the crossing bounds between clocks. Inside
the block they only concern paths between registers, and at the ports the comparison shows no other difference.

Parasitics, netlist and abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three SPEF files are the flow's extraction with the sign-off's capacitance factors (``EXTRACT_CAP_SCALE``)
written into the values under ``*C_UNIT 1 PF``, since some readers accept only 1, 10 or 100 there. Resistance is
nominal in all three, as in the flow's timing. The sign-off extracts afresh, and its files lie under
``build/signoff``.

The netlist keeps its 73,828 fill cells, so that it matches the GDS for layout-versus-schematic at the chip. They
have no signal pins and each has a Liberty cell, so timing reads them without effect. Supply connections are not
written.

The GDS labels each supply net once, on the west side of the core ring. The other straps are pin shapes of the same
net, joined inside the block, and the check gives each of them to the LEF pin with the same rectangle. The
obstructions cover the whole block on Metal1 to TopMetal1, the signal pins included. A chip-level route into the
pins through them has not been tried.

Lane report
~~~~~~~~~~~

``make views`` also runs the lane report on the delivered parasitics and writes it, with its verdict, as
``tiadc_cal.lanes.rpt``. While the lane capture window is a listed miss, the report ends in ``FAIL`` and the view
records that. ``make views`` fails if the report ends without its table and closing verdict, as after a crash, or
with a miss that ``tb/pending`` does not list.

Results
~~~~~~~

On the final layout built at commit 00361cd every check passes, except three misses that are listed in
``tb/pending``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Result
   * - constraints
     - every port within 0.1 ps of the source in all six files, WNS, TNS and hold WNS equal to the flow's report,
       except ``shift`` hold at fast (listed below)
   * - timing models
     - largest difference 2.6 ps (slow), 1.4 ps (typ) and 1.1 ps (fast), with the reset pins and ``scan_in[2]`` to
       ``scan_in[6]`` listed
   * - abstract
     - 1,837.44 x 1,243.62 um in LEF, DEF and GDS, 497 pin shapes equal, TopMetal2 free
   * - parasitics
     - 41,920 nets and 1,403,380 capacitances in each file, all equal to the scaled nominal values
   * - netlist
     - 41,400 cells and 73,828 fill cells, 41,952 nets, all equal to the DEF
   * - lane report
     - written, ``FAIL 5 rows out of budget``, listed

The ``shift`` hold WNS at fast is +0.062 ns with the delivered constraints, and also with the source constraints in
a session of one corner, as the sign-off times it. The flow's report, which times both corners in one session, gives
+0.102 ns, because the reference pins there resolve to an early arrival of 0.590 ns against 0.539 ns. That miss of
the flow's report is listed too.
