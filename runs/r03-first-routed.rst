R03: clock trees, routing, GDS and views
========================================

The R02 placement was taken through clock trees, global and detailed routing, fill, an ECO on extracted wires, GDS
and the hand-off views, all from one ``make gds views lane-report`` at commit 1a1a56d (7 min 41 s at four
threads). Figures below come from the flow's own extraction (one RC set for all corners); the sign-off's extraction
is R04.

The lane capture branch took four designs before all four lanes fitted the 0.6 to 1.2 ns window at both corners.
A branch of cells alone keeps the kit's slow-to-fast ratio of 2.3 to 2.6, so it cannot fit a window of ratio 2.
A wire of least length on any layer fitted one lane, because the router met the length on only some lanes. The same
wire held to Metal3 and Metal4 met every length but still fitted one lane, because equal lengths gave unequal delays
on differently shaped routes. Setting the length lane by lane (6,100, 4,350, 3,900 and 3,900 um) fitted all four.

.. list-table::
   :header-rows: 1

   * - Capture branch
     - Slow, late (ns)
     - Fast, early (ns)
     - Lanes inside at both corners
   * - cells only
     - 1.04 to 1.14
     - 0.39 to 0.42
     - 0 of 4
   * - wire, any layer
     - 0.41 to 1.10
     - 0.15 to 0.63
     - 1 of 4
   * - wire, Metal3 and Metal4
     - 0.87 to 1.28
     - 0.45 to 0.75
     - 1 of 4
   * - wire, length by lane
     - 0.985 to 1.176
     - 0.642 to 0.770
     - 4 of 4

Lane report on 13_eco (``make lane-report``)::

  lane  corner   skew ps          insertion ns  spread ns   setup ns    hold ns  verdict
  0     slow           6      0.985 to   1.115      0.047      0.829      0.909  PASS
  0     fast           3      0.647 to   0.732      0.018      1.146      0.787  PASS
  1     slow           5      1.043 to   1.176      0.161      0.765      0.855  PASS
  1     fast           3      0.684 to   0.770      0.072      1.126      0.749  PASS
  2     slow           9      1.005 to   1.140      0.120      0.782      0.889  PASS
  2     fast           5      0.651 to   0.736      0.050      1.120      0.784  PASS
  3     slow           3      0.987 to   1.107      0.131      0.845      0.840  PASS
  3     fast           2      0.642 to   0.720      0.053      1.146      0.765  PASS
  core_clk   slow     4771     0.311        1.605  PASS

.. list-table::
   :header-rows: 1

   * - Stage
     - func slow WNS / hold (ns)
     - func fast WNS / hold (ns)
     - shift slow WNS / hold (ns)
     - shift fast WNS / hold (ns)
   * - 9_cts
     - +0.652 / +0.122
     - +1.302 / +0.100
     - +23.07 / +0.256
     - +24.04 / +0.100
   * - 11_route
     - +0.758 / +0.248
     - +1.193 / -0.050
     - +23.06 / +0.310
     - +24.05 / -0.096
   * - 13_eco
     - +0.758 / +0.280
     - +1.120 / +0.100
     - +23.06 / +0.320
     - +24.04 / +0.105

TNS is 0 at every stage. The hold misses after routing were scan paths into the capture flops, which see the late
capture clock only once the capture wire is routed; the ECO stage repaired them and rerouted 249 nets. Global
routing left 10 tracks over the adjusted capacity on 8 gcell edges, with no edge short of tracks. The router and the
antenna check report 0 violations after detailed routing and after the ECO. The final layout holds 41,503 cells
besides 74,644 fill cells and the six memories.

Not covered here: the sign-off's own extraction (about 11% apart from the flow's at slow and fast), DRC and LVS in
the kit's decks, IR drop, and metal density fill. The lane margins are thin (1.176 ns at slow, 0.642 ns at fast), and
the capture lengths hold only for this placement.

.. image:: img/r03_routed.png
