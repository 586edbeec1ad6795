R05: whole sign-off after the hold, extraction and NWell fixes
==============================================================

The flow was rebuilt from synthesis at commit 640f59e (lock-up latches into the capture flops, port buffers, the
shift-mode false path on capture data, extraction with the kit's cut resistances, rows kept 2 um beside and 3 um
above and below each memory, capture wires of 2,600, 2,400, 2,600 and 2,400 um), and ``signoff run
signoff/tiadc_cal.toml --record`` judged it. The verdict is SIGNOFF OPEN: 25 checks pass, and the four that stay open
(bench, coverage, mutants, gatesim) are all held by the one listed miss of the bench, test=track. The figures are
recorded in runs/signoff.csv.

::

  PASS  electrical   19 of 19 items passed, 117 s
  PASS  slack        42 of 42 items passed, 119 s
  PASS  clocks       13 of 13 items passed, 262 s
  PASS  ir           2 of 2 items passed, 442 s
  PASS  lvs          12 of 12 items passed, 674 s
  PASS  drc          3 of 3 items passed, 1918 s
  SIGNOFF OPEN tiadc_cal (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

.. list-table::
   :header-rows: 1

   * - Item
     - R04
     - R05
   * - Setup WNS func slow / typ / fast (ns)
     - +0.725 / +0.942 / +1.014
     - +0.791 / +1.056 / +1.101
   * - Hold WNS func slow / typ / fast (ns)
     - -0.037 / -0.147 / -0.305
     - +0.295 / +0.180 / +0.101
   * - Setup WNS shift slow (ns)
     - +23.04
     - +23.21
   * - Hold WNS shift slow / typ / fast (ns)
     - +0.144 / -0.261 / -0.411
     - +0.352 / +0.192 / +0.118
   * - Ports without a buffer
     - 44
     - 0
   * - DRC markers
     - 198 (NW.b1)
     - 0
   * - LVS
     - clean
     - clean
   * - Static IR drop
     - 0.093%
     - 0.091% (1.10 mV)
   * - Power on the workload
     - 68.4 mW
     - 67.8 mW
   * - Placed cells (no fill)
     - 41,503
     - 41,669

The own checks on this layout: the reset X check passes on the RTL, the synthesized and the placed netlist; the scan
shift simulation flushes all eight chains (seven of 674 flops and one of 675); the floorplan and scan check passes in
CI. The lane report on the sign-off's parasitics fails, and stays listed::

  lane  corner   skew ps          insertion ns  spread ns   setup ns    hold ns  verdict
  0     slow           4      0.883 to   0.999      0.143      1.166      0.541  PASS
  0     fast           2      0.485 to   0.551      0.056      1.167      0.764  FAIL insertion
  1     slow           7      1.070 to   1.208      0.398      0.934      0.476  FAIL insertion, spread
  1     fast           4      0.606 to   0.687      0.168      1.115      0.683  PASS
  2     slow           5      1.042 to   1.178      0.397      0.910      0.503  FAIL spread
  2     fast           2      0.584 to   0.661      0.168      1.094      0.707  FAIL insertion
  3     slow           6      1.066 to   1.203      0.319      0.951      0.524  FAIL insertion, spread
  3     fast           3      0.601 to   0.680      0.130      1.116      0.716  PASS
  core_clk   slow     4771     0.375        1.618  PASS

With the extraction matched, the wire branch keeps a slow-to-fast ratio of 1.99 to 2.06, the same as the window's
2.0, so no length fits both corners with margin; this is the fourth branch design, and review R5 allows a listed miss
after three. The spread comes from hold buffers on some lane data bits. Not checked: IR drop with the block fed at
the chip's TopMetal2 crossings instead of over all its TopMetal1 pins, and metal density (no fill is drawn).

.. image:: img/r05_routed.png
