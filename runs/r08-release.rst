R08: release 1.0, whole sign-off from a clean checkout
======================================================

Commit ed2f6a9 was cloned into an empty folder with an empty build folder, and ``make signoff`` ran there at 4
threads: the flow from synthesis to the ECO and the GDS, the hand-off views, ``signoff run
signoff/tiadc_cal.toml``, the own checks, the checks of the views and the lane report on the sign-off's parasitics.
It took 41 minutes, 32 of them in DRC. The final DEF and netlist equal, byte for byte, those of the incremental build
at the same commit from which ``runs/signoff.csv`` was recorded.

The sign-off's verdict is SIGNOFF PASS: 30 checks pass and 4 have nothing to judge. ``make signoff`` still ends with
exit status 2, because the own lane report that follows it fails on lane 3 (listed, see below)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 11 s
  PASS  placement    3 of 3 items passed, 33 s
  PASS  bench        17 of 17 items passed, 37 s
  PASS  structure    7 of 7 items passed, 46 s
  PASS  grid         7 of 7 items passed, 53 s
  PASS  antenna      1 of 1 items passed, 80 s
  PASS  crossings    10 of 10 items passed, 117 s
  PASS  parasitics   3 of 3 items passed, 118 s
  PASS  electrical   19 of 19 items passed, 119 s
  PASS  corners      12 of 12 items passed, 121 s
  PASS  slack        42 of 42 items passed, 124 s
  PASS  coverage     3 of 3 items passed, 132 s
  PASS  equiv        6 of 6 items passed, 139 s
  PASS  macros       15 of 15 items passed, 155 s
  PASS  constrained  19 of 19 items passed, 299 s
  PASS  clocks       13 of 13 items passed, 299 s
  PASS  exceptions   3 of 3 items passed, 299 s
  PASS  sdc          25 of 25 items passed, 304 s
  PASS  gatesim      18 of 18 items passed, 344 s
  PASS  power        8 of 8 items passed, 386 s
  PASS  mutants      2 of 2 items passed, 452 s
  PASS  ir           2 of 2 items passed, 513 s
  PASS  routing      6 of 6 items passed, 532 s
  PASS  rtl          7 of 7 items passed, 678 s
  PASS  lvs          12 of 12 items passed, 761 s
  PASS  drc          3 of 3 items passed, 1923 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  N/A   rebuilt, frozen, levels, faults (nothing listed for them)
  SIGNOFF PASS tiadc_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults

What changed since R06
----------------------

- The outline is set from fixed figures. It had been derived from the netlist's area, and the update-law change of R06
  had shrunk the core by one site. The floorplan check now holds die and core to the frozen outline and failed on the
  derived one (``FAIL die is 1836.96 x 1243.62 um, not the frozen 1837.44 x 1243.62 um``).
- The bench gained ``test=state`` (bit-exact calibration state against the model), the scan window (``test=scan``, an
  extra bench) and two reset checks. Mutants: 28 of 30 over all modules and 19 of 20 in control logic.
- Each lane's capture branch is three ``sg13g2_inv_16`` (run R07), with wires of 2,800, 2,800, 3,000 and 2,700 um.
- The ECO's hold repair no longer touches the lane pin nets and their input buffers (see below).
- The hand-off views are written one corner at a time and checked by their own scripts.

.. list-table::
   :header-rows: 1

   * - Item
     - R06
     - R08
   * - Setup WNS func slow / typ / fast (ns)
     - +0.944 / +1.109 / +1.127
     - +1.004 / +1.484 / +1.451
   * - Hold WNS func slow / typ / fast (ns)
     - +0.297 / +0.174 / +0.109
     - +0.306 / +0.183 / +0.108
   * - Setup WNS shift slow / typ / fast (ns)
     - +22.86 / not recorded / not recorded
     - +23.02 / +23.67 / +23.90
   * - Hold WNS shift slow / typ / fast (ns)
     - +0.338 / +0.192 / +0.111
     - +0.334 / +0.188 / +0.093
   * - TNS, every mode and corner
     - 0
     - 0
   * - DRC markers, LVS
     - 0, clean
     - 0 (862 rules), clean (115,289 instances, 41,978 nets, 447 ports)
   * - Static IR drop, fed over all TopMetal1 pins
     - 0.089% (1.07 mV)
     - 0.128% (1.53 mV) VDD, 0.093% (1.12 mV) VSS
   * - Power on the workload (typical)
     - 67.8 mW
     - 68.7 mW, 13.6 mW of it in the memories
   * - Die, core
     - 1,836.96 x 1,243.62 um, 1,796.64 x 1,198.26 um
     - 1,837.44 x 1,243.62 um (2,285,077 um2), 1,797.12 x 1,198.26 um (2,153,417 um2)
   * - Cells after synthesis, placed cells (sign-off's count)
     - 34,121, 41,536
     - 34,121, 41,418
   * - core_clk skew and insertion at slow
     - 0.306 ns, 1.794 ns
     - 0.266 ns, 1.604 ns
   * - Exceptions, excepted endpoints, timed endpoints
     - 15, 610, 26,764
     - 15, 608, 26,763

Lane capture window
-------------------

On the merged inverter branch (commit 5a56709) the ECO's hold repair put one to three delay cells on most lane data
bits, or swapped their input buffers for delay cells, although these pins keep about 0.4 ns of hold slack at the fast
corner. It was asked for by scan holds of 0.02 to 0.05 ns between a lane's two capture leaves, whose common clock
pin is the head output, so the wire's early and late arrivals get little pessimism credit. The data spread rose to
0.30 to 0.52 ns::

  lane0_data[0] -> input9105 (sg13g2_buf_1) -> hold13434 (sg13g2_buf_1) -> hold13539 (sg13g2_buf_1)
                -> hold13881 (sg13g2_dlygate4sd2_1) -> g_lane[0].u_lane.capture_word[0]

The lane pin nets and their input buffers are now dont_touch during that repair, and the spread is 0.008 ns or less.
The wire lengths were set in two layouts on the sign-off's parasitics (``--only slack``), each a separate build:

.. list-table:: Sign-off parasitics, earliest fast and latest slow insertion (ns)
   :header-rows: 1

   * - Layout
     - Lengths (um)
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - merged, ECO unprotected
     - 2,700 2,700 2,700 2,800
     - 0.610, 1.114
     - 0.589, 1.103
     - 0.539, 1.028
     - 0.611, 1.138
   * - pin nets protected
     - 2,700 2,800 3,000 2,800
     - 0.581, 1.088
     - 0.662, 1.188 (spread 0.517)
     - 0.634, 1.140
     - 0.671, 1.225
   * - pin nets and buffers protected (R08)
     - 2,800 2,800 3,000 2,700
     - 0.609, 1.115
     - 0.628, 1.138
     - 0.665, 1.194
     - 0.600, 1.120

Lane 0 moved by 29 ps and lane 3 by 60 ps between the first two layouts without a change of their own lengths. With
a slow-to-fast ratio of 1.80 to 1.87 each lane has a band of 40 to 70 ps, and the vias of the router's turns, which
make about two thirds of a capture wire's resistance, move it by more than that. No further lengths were tried. The
lane report on the sign-off's parasitics of R08::

  lane  corner   skew ps          insertion ns  spread ns   setup ns    hold ns  verdict
  0     slow           4      0.894 to   1.115      0.001      1.439      0.317  PASS
  0     fast           2      0.609 to   0.835      0.001      1.393      0.432  PASS
  1     slow           8      0.913 to   1.138      0.005      1.458      0.291  PASS
  1     fast           5      0.628 to   0.858      0.001      1.412      0.407  PASS
  2     slow           4      0.959 to   1.194      0.008      1.498      0.234  PASS
  2     fast           2      0.665 to   0.909      0.002      1.448      0.356  PASS
  3     slow           6      0.898 to   1.120      0.003      1.440      0.312  PASS
  3     fast           4      0.600 to   0.821      0.001      1.383      0.446  FAIL insertion
  core_clk   slow     4772     0.266        1.604  PASS
  FAIL 1 rows out of budget

The delivered lane report (``tiadc_cal.lanes.rpt``) is on the flow's extraction, whose capture wires carry about 12%
more capacitance. There lane 2 reads 1.263 ns at the slow corner and fails instead, and lane 3 passes at 0.635 ns.
Both are under the listed ``lane_report`` row.

Own checks and views
--------------------

``make checks``: the reset X check passes on the RTL, the synthesized and the placed netlist (4,096 core cycles
from 8 after the last reset release), and the scan shift simulation passes on every chain (256 or 257 bits flushed).
``make views-check`` on the delivered files:

.. list-table::
   :header-rows: 1

   * - View
     - Tolerance
     - Result
   * - SPEF, one per corner
     - each capacitance within 1e-5 of nominal times 1.12, 1 and 0.88
     - 41,943 nets and 1,402,053 capacitances in each, pass
   * - netlist
     - exact against the DEF and the LEF
     - 445 ports, 41,424 cells, 73,865 fill cells (``FILLER_*``), 41,975 nets, 5,393 scan flops, 23 lock-up latches, pass
   * - abstract
     - exact
     - 1,837.440 x 1,243.620 um in LEF, DEF and GDS, 497 pin shapes on Metal2 to Metal4 and TopMetal1, nothing on
       TopMetal2, pass
   * - timing models
     - 10 ps per port arc
     - largest difference 2.5 / 1.4 / 1.1 ps at slow / typ / fast; 18 findings at each corner on the reset pins and
       ``scan_in``, listed
   * - constraints, per mode and corner
     - 5 ps against the source constraints and the flow's report
     - every port within 0.1 ps, WNS, TNS and hold equal in all six; ``shift`` hold at fast +0.065 ns against the
       flow's two-corner +0.083 ns, listed

Each of these checks was seen to fail on a deliberately wrong input (recorded in ``views-checks.rst``).

Not checked: IR drop with the block fed at the chip's TopMetal2 crossings is an own estimate (0.128% VDD and 0.113%
VSS with six assumed straps per net and ideal vias), and metal density was not run. ``signoff run --release`` was not
run, since items stay listed.

After the run, the layout tool's extraction-rules command moved from ``flow/extraction.tcl`` into a hook in
``tools/``, and the LEF reading of four scripts into ``flow/lef.tcl``. Rebuilds from the clock trees at commit 16a2326 and
from synthesis at commit 7b9cda7 each gave a final DEF and netlist equal byte for byte to R08's, and at 7b9cda7 the
views' checks and the lane report on R08's sign-off parasitics gave the figures above. The picture was redrawn at 1,200 px from the same DEF.

.. image:: img/r08_routed.png
