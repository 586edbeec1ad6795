R09: release 1.1, lane trim and fill on release 1.0, whole sign-off from a clean checkout
=========================================================================================

Commit 2fd70f3 was cloned into an empty folder with an empty build folder, and ``make signoff`` ran there at 4
threads: the flow from synthesis to release 1.0's ECO, the lane trim in three rounds, each measured by the sign-off's
slack check in a folder of its own, the GDS and its fill, ``signoff run signoff/tiadc_cal_eco.toml``, the own checks,
the views and their checks on that run's parasitics, the lane report on both library releases and the bound on the
fill's effect. It took 64 minutes, 37 of them in DRC with the density rules, and ended with exit status 0. Its final
DEF and netlist equal, byte for byte, those of the incremental build from which ``runs/signoff.csv`` was recorded, and
so does the TopMetal2 channels' file. The filled GDS equals that build's shape for shape (its header holds the time
of writing).

The sign-off of the delivered configuration ends in SIGNOFF PASS, with 31 checks passed, the density rules among them,
and nothing listed in ``tb/pending``::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 13 s
  PASS  bench        17 of 17 items passed, 34 s
  PASS  placement    3 of 3 items passed, 40 s
  PASS  structure    7 of 7 items passed, 48 s
  PASS  grid         7 of 7 items passed, 64 s
  PASS  antenna      1 of 1 items passed, 92 s
  PASS  parasitics   3 of 3 items passed, 125 s
  PASS  electrical   19 of 19 items passed, 127 s
  PASS  corners      12 of 12 items passed, 130 s
  PASS  slack        42 of 42 items passed, 132 s
  PASS  crossings    10 of 10 items passed, 141 s
  PASS  equiv        6 of 6 items passed, 160 s
  PASS  coverage     3 of 3 items passed, 166 s
  PASS  macros       15 of 15 items passed, 192 s
  PASS  constrained  19 of 19 items passed, 274 s
  PASS  exceptions   3 of 3 items passed, 274 s
  PASS  clocks       13 of 13 items passed, 274 s
  PASS  sdc          25 of 25 items passed, 278 s
  PASS  gatesim      18 of 18 items passed, 307 s
  PASS  mutants      2 of 2 items passed, 310 s
  PASS  frozen       6 of 6 items passed, 316 s
  PASS  power        8 of 8 items passed, 470 s
  PASS  routing      6 of 6 items passed, 534 s
  PASS  ir           2 of 2 items passed, 586 s
  PASS  rtl          7 of 7 items passed, 759 s
  PASS  lvs          12 of 12 items passed, 855 s
  PASS  drc          3 of 3 items passed, 2217 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tiadc_cal-eco: 31 passed; not applicable: rebuilt, levels, faults

With nothing listed, ``signoff run signoff/tiadc_cal_eco.toml --release --out build/signoff/release`` ran next on the
same build, in 19 minutes. Every check passed again, and the release bars with them::

  PASS  drc          3 of 3 items passed, 1119 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tiadc_cal-eco: 31 passed; not applicable: rebuilt, levels, faults

The release run leaves out the kit's extra DRC rules, as the sign-off does for a release of this size. They ran in the
whole sign-off before it and passed.

``make signoff`` at 2fd70f3 did not write the trim's own slack report (``build/14_trim.timing.rpt``), because only
``make trim`` asked for it. It was made afterwards in the same build (``make build/14_trim.timing.rpt``) and gave the
sign-off's four slack lines (below), and ``make gds`` now waits for it.

.. list-table::
   :header-rows: 1

   * - Item
     - R08 (release 1.0)
     - R09 (release 1.1)
   * - Setup WNS func slow / typ / fast (ns)
     - +1.004 / +1.484 / +1.451
     - +1.004 / +1.488 / +1.463
   * - Hold WNS func slow / typ / fast (ns)
     - +0.306 / +0.183 / +0.108
     - +0.306 / +0.183 / +0.108
   * - Setup and hold WNS shift at slow and fast (ns)
     - +23.02 / +23.90, +0.334 / +0.093
     - +23.02 / +23.90, +0.334 / +0.093
   * - Lane capture insertion, kit's libraries (ns)
     - lane 3 at 0.600 at fast, out; others inside
     - 0.626 to 0.645 at fast, 1.133 to 1.185 at slow, all inside
   * - DRC, LVS
     - 0 without the density rules, clean
     - 0 with the density rules, clean
   * - Placed cells (sign-off's count)
     - 41,418
     - 41,420
   * - Static IR drop, power
     - 0.128% (1.53 mV), 68.7 mW
     - 0.128% (1.53 mV), 68.7 mW
   * - core_clk skew and insertion at slow
     - 0.266 ns, 1.604 ns (kit's libraries)
     - 0.266 ns, 1.604 ns (kit's); 0.259 ns, 1.585 ns (sign-off's)

The own checks pass: the reset X check on the RTL, the synthesized and the placed netlist, and the scan shift
simulation on all eight chains (256 or 257 bits flushed each). Every check of the views passes, the constraints
equal to the sign-off's in every mode and corner. The lane report passes every lane at both corners on both library
releases, and the fill's bound passes. The layout picture is ``img/r09_routed.png``, and ``img/r09_fill_window.png``
shows Metal3, Metal4 and their fill around lane 3's capture branch, where the capture wire's turns run without fill.


Lane trim
---------

The trim (``make trim``) starts from release 1.0's routed database (``build/13_eco.odb``) and changes only capture
branch cells. Round 1 applies ``eco/trim_round1.edits``: a clone of leaf 0 on lanes 0 and 3 (``sg13g2_inv_16``, four
flops each) and leaf 1 of lane 2 resized to ``sg13g2_inv_8``. The clone's delay was taken from the element table of
R07, where a second ``sg13g2_inv_16`` at the end of a 4,000 um wire adds 57 ps at slow and 40 ps at fast. In place it
added 145 and 90 ps, because the softer edge at the end of the wire also slows the other leaves, and lanes 0 and 3
went past 1.2 ns at slow. Round 2 read the sign-off's parasitics of round 1 (``signoff run ... -D layout=14_trim1
--only slack``), timed all 32 size options of every lane at both corners with both library releases, and resized
three leaves. Round 3 found no option that gains 5 ps and changed nothing.

``build/trim/round2.choice``, margins to the window's ends on the worse release::

  lane  sizes        fast low ns slow high ns  choice
  0     16/16/16/16        0.098       -0.059  layout
  0     16/16/8/8          0.026        0.067  chosen
  1     16/16/16/-         0.028        0.062  layout
  2     16/16/8/-          0.027        0.067  layout
  3     16/16/16/16        0.078       -0.054  layout
  3     16/8/16/16         0.044        0.017  chosen
  3 edits

The capture wires keep their wire through every round. On a test of round 1 with the wire taken off and routed again,
lane 3's wire came back with 31 of its 273 shapes changed and lane 2's with 115 of 294, new turns for the least length.
Kept, the router only added the stub to the new pin (7 shapes on lane 3) or moved the end via (lane 2).

The figures of each layout, from the lane report on the sign-off's parasitics of that layout (``signoff run ...
--only slack`` with its own folder):

.. list-table:: Earliest fast and latest slow capture insertion (ns), kit's libraries, on the sign-off's parasitics of each layout
   :header-rows: 1

   * - Lane
     - R08
     - Round 1
     - Round 2
     - Round 3 (delivered)
   * - 0
     - 0.609, 1.115
     - 0.699, 1.259 (out)
     - 0.626, 1.134
     - 0.626, 1.134
   * - 1
     - 0.628, 1.138
     - 0.628, 1.138
     - 0.628, 1.138
     - 0.628, 1.138
   * - 2
     - 0.665, 1.194
     - 0.627, 1.133
     - 0.627, 1.133
     - 0.627, 1.133
   * - 3
     - 0.600, 1.120 (out, 0.5996)
     - 0.678, 1.254 (out)
     - 0.645, 1.185
     - 0.645, 1.185

.. list-table:: Earliest fast and latest slow capture insertion (ns), sign-off's libraries, on the sign-off's parasitics of each layout
   :header-rows: 1

   * - Lane
     - R08
     - Round 1
     - Round 2
     - Round 3 (delivered)
   * - 0
     - 0.678, 1.076
     - 0.794, 1.171
     - 0.678, 1.098
     - 0.678, 1.098
   * - 1
     - 0.696, 1.073
     - 0.696, 1.073
     - 0.696, 1.073
     - 0.696, 1.073
   * - 2
     - 0.739, 1.125
     - 0.677, 1.103
     - 0.677, 1.103
     - 0.677, 1.103
   * - 3
     - 0.666, 1.084
     - 0.768, 1.167
     - 0.715, 1.111
     - 0.715, 1.111

Round 3 is round 2's layout: its DEF is the same byte for byte. Skew is 34 ps or less and the data spread 0.009 ns or
less on every lane of the delivered layout. ``core_clk`` keeps 0.266 ns of skew and 1.604 ns of insertion with the
kit's libraries and 0.259 and 1.585 ns with the sign-off's.

The two library releases differ much more than the earlier runs assumed. With the sign-off's libraries release 1.0
already had every lane inside the window (lane 3 at 0.666 ns at fast), while the kit's release, which the flow and the
lane report had read, put it at 0.600 ns. The trim is judged on the worse of the two, which is the kit's on every lane
and at both ends. The capture paths keep 1.410 ns or more of setup and 0.246 ns or more of hold to the window.

The trim's slacks, one mode and corner a session on the sign-off's parasitics and libraries (``build/14_trim.timing.rpt``),
equal the sign-off's to the picosecond::

  func_slow  wns   1.004 tns     0.000 hold_wns   0.306
  func_fast  wns   1.463 tns     0.000 hold_wns   0.108
  shift_slow wns  23.022 tns     0.000 hold_wns   0.334
  shift_fast wns  23.896 tns     0.000 hold_wns   0.093

With the kit's libraries the same session gave func hold +0.045 ns at fast, under ``ECO_HOLD_MARGIN``, and the step
stopped there until it read the sign-off's libraries. No hold repair was needed.

The frozen check of the delivered configuration against release 1.0's DEF::

  PASS  frozen       6 of 6 items passed
          pass ports, pins, pin_order, outline, logic, placement: 0 changes
  figures: cells_added=2 cells_removed=0 cells_resized=3 cells_moved=0 nets_rerouted=9

The clone moves capture flops from one leaf to another, which the clock tree's sinks would count, so ``clock_tree`` is
not kept. The goals hold the figures at what the trim needs (2, 0, 3, 0 and 9). No ``except`` is needed.

Fill
----

``flow/fill_gds.py`` fills the streamed trimmed layout (``build/14_trim.gds``) into ``build/tiadc_cal_eco.gds`` in
about two minutes at 4 threads, and ``flow/density_table.py`` gives the density in another minute and a half::

  Layer      Before  Window min  Window max  After  Window min  Window max  Global limit  Window limit  Verdict
  Activ        31.2        30.4        34.6   39.8        37.4        41.9  35.0 to 55.0  25.0 to 65.0     pass
  GatPoly      21.5           -           -   21.5           -           -   15.0 to 100             -     pass
  Metal1       25.9        25.3        28.4   36.4        29.6        38.4  35.0 to 60.0  25.0 to 75.0     pass
  Metal2       13.2        10.4        14.9   38.2        30.8        40.4  35.0 to 60.0  25.0 to 75.0     pass
  Metal3       15.4        12.4        18.1   42.7        36.7        43.1  35.0 to 60.0  25.0 to 75.0     pass
  Metal4       16.3        12.4        18.1   41.5        33.1        44.1  35.0 to 60.0  25.0 to 75.0     pass
  Metal5       11.8         8.3        14.5   42.4        34.8        43.6  35.0 to 60.0  25.0 to 75.0     pass
  TopMetal1     6.8           -           -   37.0           -           -  25.0 to 70.0             -     pass
  TopMetal2     0.0           -           -   38.5           -           -  25.0 to 70.0             -     pass
  PASS every layer within the kit's density limits after fill

The keep-out around the lane capture branches and data nets started at 4 um on the nets' own layer and one above and
below. Fill two layers away from the 2,800 um capture wires then moved lanes 1 and 2 by up to 18 ps at the slow
corner, and at 10 or 20 um on one layer still by 18 and 5 ps. At 10 um over two layers above and below no lane figure
moves by more than 1 ps. TopMetal2 is filled because the kit's rule TM2.c wants 25% of it, but the chip runs its supply
straps on it across the block, so 12 channels of 30 um stay free at the crossings that the drop estimate assumes, and
the abstract obstructs TopMetal2 only between them.

The first whole sign-off of the delivered configuration, on the incremental build at commit 1831557, passed every
check but DRC, which failed on one rule of the filled layout::

  FAIL  drc          3 of 4 items passed, 2442 s
          fail rule/topmetal2_filler_Offgrid: 37828 of '3.1 topmetal2_filler_Offgrid: topmetal2_filler layer is
          Offgrid (All features are on a drawing grid of 5 nm)' at (1781.60, 1210.48) in tiadc_cal, ...

The fill lines its tiles up with each free area, and the channels' edges lay on the nanometre (42.941 um). The
channel centres are now on the 10 nm grid, and the fill script checks every fill shape against the 5 nm grid. That
check finds the same 37,828 corners in the failed layout and none in the new one. Every other rule of the main,
extra and density decks passed on that run, and the density deck reported no window out of its limits.

The fill's effect on timing is bounded by an extraction of the delivered layout with the fill of Metal1 to TopMetal1
as grounded metal, which is its upper bound, timed as the sign-off times (``make fill-effect``,
``build/fill_effect/fill_effect.rpt``)::

  mode   corner    setup   filled   change     hold   filled   change
  func   slow      1.004    0.862   -0.142    0.306    0.325   +0.019
  func   fast      1.463    1.463   +0.000    0.108    0.109   +0.001
  shift  slow     23.022   22.950   -0.072    0.334    0.334   +0.000
  shift  fast     23.896   23.897   +0.001    0.093    0.103   +0.010
  PASS no lane figure moves by more than 5 ps with fill

Every lane figure moves by 1 ps or less with either library release, and every slack stays positive, so every
target holds under the bound. Without fill the extraction equals the sign-off's line for line below the header.

Own checks seen to fail
-----------------------

Each new own check was run once on a wrong input or met a real fault:

- trim timing (``flow/trim_timing.tcl``), a real case: ``FAIL hold slack 0.04490306854248046 ns in func at fast is
  under the margin of 0.05 ns`` with the kit's libraries;
- trim choice (``flow/trim_choose.py``) on an option table with a short line: ``FAIL unreadable line in
  .../bad.slow: 0 16/16/16/16 slow 0.9 1.1``;
- TopMetal2 channels (``flow/tm2_channels.py``) on a DEF whose ``VDD`` pin was renamed: ``FAIL no VDD pin``;
- abstract channels (``flow/view_lef_channels.py``) on an abstract that already has them: ``FAIL ... already has
  shapes on TopMetal2``;
- abstract check, a real case: obstructions written with six digits (``runs/views-checks.rst``), and again an
  abstract left from the channels before they moved onto the 10 nm grid;
- fill grid check, on the failed layout: 37,828 corners of TopMetal2 fill off the grid, the sign-off's count;
- fill's bound (``scripts/fill_effect_table.py``) with func setup at slow set to -0.010 ns in a copy:
  ``FAIL negative slack with fill: func at slow``, and on the first keep-out a real case, lanes moved by up to 18 ps;
- density table on the unfilled layout as the filled one: 8 layers outside the limits; the fill's lane query on a
  DEF with lane 2's branch renamed: ``FAIL lane 2: no capture branch nets or cells``.

Not checked
-----------

- The sign-off times the block without its fill, which the database does not hold. The bound above stands in.
- The fill was checked by the kit's decks in the sign-off only as a whole; the TopMetal2 channels were not tried
  with a chip's straps in them.
- IR drop at the chip's crossings stays an own estimate with ideal vias (review W11).
