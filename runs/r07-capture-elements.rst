R07: capture branch elements and the inverter branch
====================================================

The lane window is judged on the latest capture clock at the slow corner (late derate) against the earliest at the
fast corner (early derate), so a branch fits only if that ratio is 2.0 or less. The buffer branch of R06 gives 2.04 to
2.09. Before a fifth design was chosen, every element a branch can be built from was timed at both corners with
``scripts/capture_elements.tcl``. The flow was then run with the chosen branch at commit 60c3678 through routing, the
ECO and the GDS, and its sign-off parasitics were made by the sign-off's slack check alone
(``signoff run signoff/tiadc_cal.toml --only slack``). The build folder was not emptied, but the changed settings
made every step run again from synthesis. The whole sign-off was not run.

Measurement
-----------

The script builds a scratch layout in which every case is a lane pin with the SDC's driving cell (``sg13g2_buf_4``),
a head cell, one straight wire on one layer and width, two leaves 8 um apart and 13 flops. It extracts the layout with
the sign-off's rules and the kit's cut resistances and scales the capacitance by ``EXTRACT_CAP_SCALE`` (1.12 and
0.88), as the sign-off does. Each corner is timed in a session of its own with its own library, with the pins as
propagated clocks and without derates. An element is the difference of the arrival times at its input and output,
taken late at the slow corner and early at the fast one, since these are the two ends of the window. Given a DEF and a
corner's SPEF, the script splits each lane's routed branch in the same way. The commands are::

  CORNER=slow WORK=build/elements openroad -exit scripts/capture_elements.tcl
  CORNER=fast WORK=build/elements openroad -exit scripts/capture_elements.tcl
  CORNER=table WORK=build/elements openroad -exit scripts/capture_elements.tcl
  DESIGN=build/13_eco.def SPEF=<corner's SPEF> CORNER=slow WORK=build/branch openroad -exit scripts/capture_elements.tcl

with ``EXTRACT_RULES`` and ``EXTRACT_CAP_SCALE`` as in ``flow/settings.mk``. The routed branches of R06 were measured on
the sign-off's parasitics of that layout rebuilt at commit a5d9d7f, whose lane report matches R06 to the picosecond.

Findings
--------

In the sign-off's extraction a wire's resistance is the same at both corners and its capacitance is exactly 1.273
times larger at the slow one. The rules hold one width per layer, so a 0.40 um wire extracts exactly like a 0.20 um
one, and Metal2 to Metal5 differ by less than 10% (0.44 ohm/um, 0.074 to 0.082 fF/um for a wire alone). Each via adds
20 ohm, and the router's turns make about two thirds of the 3.3 to 4.0 kohm of a capture wire. A long narrow wire on a
lower metal therefore brings nothing over Metal3 and Metal4. The wire between head and leaves comes out at 1.29 to
1.39, a little above its own RC ratio because of the edge that drives it.

Every cell is 2.3 to 2.7 times slower as a stage, delay cells included, and up to 3.2 times when it drives a long
wire. A leaf behind a long wire slows down with the soft edge it receives and keeps a ratio of 2.0 to 2.2 as a buffer.
An inverter leaf adds far less delay for the same edge but at 2.4 to 2.6. The pin's own share, the SDC's driving cell
into the pin net, is 2.4 to 3.3. A cell's input capacitance is larger at the fast corner, but timing takes the low end
of its range on early paths and the high end on late ones. For ``sg13g2_inv_16`` the input is 35.2 fF early at fast
and 48.2 fF late at slow, so a large pin load at the end of the wire has a ratio of 1.37 and not the 0.89 of the
nominal values. The first version of the table compared late arrivals at both corners and showed the inverter branch
at 1.46 and 1.39 for 4,000 and 6,000 um, which is how the fifth design was chosen. With the early fast arrival it is
1.74 and 1.61.

.. list-table:: Elements, raw, scratch layout (ns)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Element
     - Slow, late
     - Fast, early
     - Ratio
   * - ``sg13g2_buf_16`` as a stage (20 um into two ``sg13g2_buf_4``)
     - 0.106
     - 0.044
     - 2.43
   * - ``sg13g2_dlygate4sd3_1`` as a stage
     - 0.596
     - 0.257
     - 2.32
   * - ``sg13g2_inv_16`` as a stage
     - 0.045
     - 0.017
     - 2.64
   * - Resistance of 4,000 um, any layer and width
     - 1.824 kohm
     - 1.824 kohm
     - 1.000
   * - Capacitance of 4,000 um Metal2, either width
     - 0.366 pF
     - 0.288 pF
     - 1.273
   * - Wire stage, 4,000 um Metal2, 0.20 or 0.40 um, into two ``sg13g2_buf_4``
     - 0.266
     - 0.200
     - 1.33
   * - Wire stage, 4,000 um Metal5
     - 0.262
     - 0.196
     - 1.34
   * - Wire stage, 8,000 um Metal2
     - 0.976
     - 0.746
     - 1.31
   * - Wire stage, 4,000 um Metal2, into two ``sg13g2_inv_16``
     - 0.380
     - 0.281
     - 1.35
   * - ``sg13g2_buf_16`` head driving 4,000 um
     - 0.166
     - 0.062
     - 2.68
   * - ``sg13g2_inv_16`` head driving 4,000 um
     - 0.111
     - 0.035
     - 3.17
   * - ``sg13g2_buf_4`` leaf behind 4,000 um
     - 0.341
     - 0.163
     - 2.09
   * - ``sg13g2_buf_16`` leaf behind 4,000 um
     - 0.280
     - 0.132
     - 2.13
   * - ``sg13g2_inv_16`` leaf behind 4,000 um
     - 0.108
     - 0.045
     - 2.41
   * - Wire of 4,000 um driven from the pin, no head
     - 0.615
     - 0.305
     - 2.01

.. list-table:: Whole branches, raw, scratch layout (ns)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Branch (head, Metal2 wire, two leaves)
     - Slow, late
     - Fast, early
     - Ratio
   * - ``sg13g2_buf_16``, 4,000 um, ``sg13g2_buf_4`` (as R06)
     - 0.795
     - 0.434
     - 1.83
   * - ``sg13g2_buf_16``, 8,000 um, ``sg13g2_buf_4``
     - 1.814
     - 1.131
     - 1.60
   * - ``sg13g2_buf_16``, 4,000 um, ``sg13g2_buf_16``
     - 0.769
     - 0.436
     - 1.76
   * - ``sg13g2_inv_16``, 4,000 um, ``sg13g2_inv_16``
     - 0.661
     - 0.379
     - 1.74
   * - ``sg13g2_inv_16``, 6,000 um, ``sg13g2_inv_16``
     - 1.062
     - 0.659
     - 1.61
   * - no head, 4,000 um, ``sg13g2_buf_4``
     - 1.019
     - 0.478
     - 2.13

With 5% derates the window allows a raw ratio of 2.0 x 0.95 / 1.05 = 1.81 at most. The best branch on the scratch
layout, the inverter pair at about 0.68 ns early at fast, would keep about 50 ps on each side. A routed branch adds
the pin net with the lane's FIFO branch on it and the turns of the wire, which raise its ratio.

The fifth design
----------------

Each lane's branch is an ``sg13g2_inv_16`` at the pin, the wire of least length on Metal3 and Metal4 (2,700, 2,700,
2,700 and 2,800 um for lanes 0 to 3) and two ``sg13g2_inv_16`` leaves. It differs from the four designs tried before
in its cells, whose small delay and large input capacitance put more of the branch into the wire. On the sign-off's
parasitics the routed branches split as follows (lane 0, raw, ns):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Branch
     - Pin
     - Head
     - Wire
     - Leaf
     - Total
     - Ratio
   * - R06, slow late
     - 0.108
     - 0.174
     - 0.339
     - 0.387
     - 1.008
     - 1.84
   * - R06, fast early
     - 0.043
     - 0.064
     - 0.257
     - 0.184
     - 0.548
     -
   * - R07, slow late
     - 0.193
     - 0.110
     - 0.657
     - 0.134
     - 1.095
     - 1.67
   * - R07, fast early
     - 0.074
     - 0.038
     - 0.491
     - 0.052
     - 0.655
     -

The four lanes come to raw ratios of 1.84 to 1.88 in R06 and 1.64 to 1.69 in R07. The lane report on the sign-off's
parasitics of R07 (``make lane-report`` with ``LANE_SPEF`` set to them)::

  lane  corner   skew ps          insertion ns  spread ns   setup ns    hold ns  verdict
  0     slow           5      0.926 to   1.149      0.458      0.898      0.387  FAIL spread
  0     fast           3      0.621 to   0.848      0.187      1.174      0.463  PASS
  1     slow           3      0.847 to   1.088      0.305      0.886      0.516  FAIL spread
  1     fast           1      0.581 to   0.800      0.118      1.168      0.541  FAIL insertion
  2     slow           2      0.877 to   1.093      0.335      0.885      0.518  FAIL spread
  2     fast           2      0.601 to   0.821      0.141      1.165      0.520  PASS
  3     slow           6      0.920 to   1.169      0.468      0.885      0.369  FAIL spread
  3     fast           5      0.642 to   0.874      0.191      1.195      0.439  PASS
  core_clk   slow     4772     0.317        1.644  PASS

.. list-table:: Sign-off's parasitics, derated
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - R06
     - R07
   * - Slow, latest (ns)
     - 0.956 to 1.081
     - 1.088 to 1.169
   * - Fast, earliest (ns)
     - 0.458 to 0.521
     - 0.581 to 0.642
   * - Latest slow over earliest fast
     - 2.04 to 2.09
     - 1.82 to 1.87
   * - Lanes inside 0.6 to 1.2 ns at both corners
     - 0 of 4
     - 3 of 4 (lane 1 0.581 ns at fast)
   * - Skew, data spread at slow (ns)
     - 8 ps or less, 0.031 to 0.142
     - 6 ps or less, 0.305 to 0.468
   * - Setup, hold (sign-off slack check)
     - +0.944, +0.109 (fast), +0.111 (shift fast)
     - +0.953, +0.105 (fast), +0.089 (shift fast)
   * - Placed cells (no fill, no diodes)
     - 41,536
     - 41,225

The design misses. Lane 1 is 19 ps short at the fast corner, and lanes 0 and 2 keep 21 and 1 ps above 0.6 ns. The
data spread fails on every lane, because the repairs leave delay cells on some data bits of a lane and not on others.
The routed lane 3 had no cell between its input buffers and the flops, and the ECO put hold cells on all 13 bits,
two delay cells (``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1``, 0.43 ns at slow) on 8 of them and a buffer
on most of the others. Before the ECO the worst hold slack at the capture data pins was 0.226 ns against its margin
of 0.05 ns, so hold at these pins does not call for the cells, and why the repair chose these nets was not found. The
ECO's repair was started by the scan hold from one leaf's flops into the other's (0.03 ns at ``capture_word[6]/SCD``).
The last pin that the two leaves share is the head's output, so the 0.23 ns between the early and the late clock
arrival at the fast corner, derates included, is credited only 0.04 ns. The placement up to detailed placement is the
same as R06's, the clock trees onward differ, and the layout has 311 fewer cells. The router's DRC and antenna checks
report no faults, and the sign-off's electrical and clock checks pass (``--only clocks,electrical``).

Not checked or failed:

- At global routing the lane report only had placement estimates, which do not contain the wire's turns (0.18 to
  0.49 ns), so the design was judged after detailed routing.
- The first routed run named the wire net like its head instance, and the SPEF's node names were read back as pins of
  that instance. The wires lost their parasitics (lane report 0.10 to 0.37 ns, sign-off hold -0.096 ns). Commit
  60c3678 gives the nets names of their own.
- The flow's extraction gives the capture wires about 12% more capacitance than the sign-off's, and its lane figures
  lie up to 0.07 ns above the sign-off's (0.05 ns is claimed in the review, W5).
- The whole sign-off (DRC, LVS, gate-level simulation, IR drop and the rest) was not run on this layout, only its
  slack, clock and electrical checks.

.. image:: img/r07_routed.png
