R06: whole sign-off after the update-law fix
============================================

The update law changed at commit d838b7c: a block in which a trim neighbour wins makes no coefficient update. The
flow was rebuilt from synthesis at that commit and ``signoff run signoff/tiadc_cal.toml --record`` judged it. The
verdict is SIGNOFF OPEN: 28 checks pass and the mutants check alone stays open, listed (23 of 30 caught over all
modules in this run; the bench checks added afterwards catch 25). bench, coverage and gatesim now pass, since
test=track passes. runs/signoff.csv holds these figures.

::

  PASS  bench        16 of 16 items passed, 35 s
  PASS  coverage     3 of 3 items passed, 134 s
  PASS  slack        42 of 42 items passed, 164 s
  PASS  gatesim      16 of 16 items passed, 388 s
  OPEN  mutants      1 of 2 items passed, 496 s
  PASS  lvs          12 of 12 items passed, 888 s
  PASS  drc          3 of 3 items passed, 2311 s
  SIGNOFF OPEN tiadc_cal (not signed off): 28 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Item
     - R05
     - R06
   * - Setup WNS func slow / typ / fast (ns)
     - +0.791 / +1.056 / +1.101
     - +0.944 / +1.109 / +1.127
   * - Hold WNS func slow / typ / fast (ns)
     - +0.295 / +0.180 / +0.101
     - +0.297 / +0.174 / +0.109
   * - Setup WNS shift slow (ns)
     - +23.21
     - +22.86
   * - Hold WNS shift slow / typ / fast (ns)
     - +0.352 / +0.192 / +0.118
     - +0.338 / +0.192 / +0.111
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Static IR drop
     - 0.091%
     - 0.089% (1.07 mV)
   * - Power on the workload
     - 67.8 mW
     - 67.8 mW
   * - Placed cells (no fill), cells after synthesis
     - 41,669, 34,078
     - 41,536, 34,121

The RTL change moved the placement, and with it the capture branches. On the sign-off's parasitics every lane now
stays inside 1.2 ns at the slow corner with a data spread of 0.15 ns or less, but falls below 0.6 ns at the fast
corner. The miss stays listed::

  lane  corner   skew ps          insertion ns  spread ns   setup ns    hold ns  verdict
  0     slow           8      0.933 to   1.058      0.046      1.089      0.673  PASS
  0     fast           4      0.518 to   0.590      0.013      1.151      0.806  FAIL insertion
  1     slow           5      0.922 to   1.045      0.049      1.201      0.597  PASS
  1     fast           2      0.510 to   0.580      0.018      1.186      0.775  FAIL insertion
  2     slow           6      0.954 to   1.081      0.142      1.031      0.649  PASS
  2     fast           3      0.521 to   0.592      0.055      1.118      0.800  FAIL insertion
  3     slow           4      0.842 to   0.956      0.031      1.101      0.699  PASS
  3     fast           2      0.458 to   0.523      0.009      1.116      0.837  FAIL insertion
  core_clk   slow     4772     0.306        1.794  PASS

Longer capture wires would lift the fast figures, but the branch's slow-to-fast ratio of about 2.0 leaves the slow
figures at the top of the window when the fast ones reach 0.6 ns. The next step is a branch with less cell delay ahead
of the wire. Not checked: IR drop with the block fed at the chip's TopMetal2 crossings, and metal density.

.. image:: img/r06_routed.png
