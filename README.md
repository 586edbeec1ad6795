# tiadc_cal

tiadc_cal is the background mismatch-calibration block of a four-way interleaved 12-bit, 533 MS/s ADC in IHP
SG13G2. Each 7.5 ns core cycle it takes one sample from each of four source-synchronous lanes, subtracts a known
dither and each phase's offset, filters phases 1 to 3 with a 3-tap polyphase equalizer so that they match phase 0,
and returns four corrected samples on a 48-bit stream that never stalls, exactly 8 cycles after the FIFO read. In the
background it captures 512-cycle blocks into ping-pong SRAM banks, correlates the residual dither at eight lags per
phase, and updates taps, offsets, dither gains and per-phase dither trims once per 768-cycle analysis period. A
144-bit bus from the trigger engine passes north to south through two pipeline stages.

A second grade serves a 640 MS/s converter (release 1.2): the core and lane clocks run at 6.25 ns, and the same
outline, floorplan, memories, pins, grid and scan architecture are implemented again under their own sign-off
configuration, `tiadc_cal_640`. Its one RTL change is a patch of the aligner's start (`eco/aligner_start.patch`),
which make applies to a copy of release 1.1's RTL.

![Routed layout of release 1.1, run R09: the four capture memories in the corners, the sums memory east of the bus column, the replica memory in the north-west, the bus column down the middle, lane pins on the west edge and the sample stream on the east](runs/img/r09_routed.png)

Release 1.1 (commit 2fd70f3, run R09) is release 1.0 (commit ed2f6a9, run R08) with two ECOs on its routed
database: a trim of the lane capture branches, which brings every lane inside its capture window, and the kit's metal,
active and poly fill, drawn by the project's own script with a keep-out around the lane capture paths and channels on
TopMetal2 for the chip's supply straps. Its hand-off views give the sign-off's own figures. From a clean checkout,
`make signoff` rebuilds release 1.0, applies the trim and the fill, and ends the sign-off of the delivered
configuration (`signoff/tiadc_cal_eco.toml`, with the density rules) in SIGNOFF PASS, and then builds and signs off
the grade (release 1.2, run R11). RTL freeze is declared in the specification: the RTL, 3 taps and the outline (core
1,797.12 x 1,198.26 um, die 1,837.44 x 1,243.62 um) are fixed. Open items stand in `signoff/pending`.

## Targets and results of release 1.1

Figures are from run R09 at commit 2fd70f3 unless the row says otherwise.

| Target (specification) | Result | Run |
|---|---|---|
| Four samples per core cycle, stream never stalls | 4.000 samples per cycle | bench test=workload, R09 |
| One analysed block per 1,024 cycles at most | 768 cycles per block | bench test=workload, R09 |
| Passing bus exactly two cycles | 2 cycles, every bit, every cycle | bench test=workload, R09 |
| FIFO read to output pins at most 8 cycles | exactly 8 (7 from the registered read word) | tb/unit/datapath_tb.sv at TAPS 3, 4, 6; bench test=datapath, R09 |
| Calibration state bit-exact with the reference model | TRIM and all 17 coefficients equal after 16 updates | bench test=state, R09 |
| Planned size 41,500 placed instances at TAPS 3, from the counts by unit (first estimate 30,000) | 41,420 placed cells, 34,121 after synthesis | R09 |
| Outline frozen at RTL freeze, die area at most 2,285,100 um2 | die 1,837.44 x 1,243.62 um (2,285,077 um2), core 1,797.12 x 1,198.26 um | R09 |
| Setup at every corner with OCV, both modes | func +1.004 / +1.488 / +1.463 ns, shift +23.02 / +23.67 / +23.90 ns at slow / typ / fast, TNS 0 | R09, sign-off |
| Hold at slow, typical and fast | func +0.306 / +0.183 / +0.108 ns, shift +0.334 / +0.188 / +0.093 ns | R09, sign-off |
| Lane capture skew 150 ps, insertion 0.6 to 1.2 ns, data spread 0.3 ns, both corners | every lane inside at both corners: fast 0.626 to 0.645 ns, slow 1.133 to 1.185 ns with the kit's libraries (15 ps or more inside each end), fast 0.677 to 0.715 ns and slow 1.073 to 1.111 ns with the sign-off's; skew 34 ps or less, spread 0.009 ns or less | R09, sign-off parasitics |
| core_clk skew 0.6 ns, insertion 2.7 ns at slow | 0.259 ns skew, 1.585 ns insertion (sign-off's libraries) | R09, sign-off parasitics |
| Static IR drop 2.5% per rail | 0.128% (1.53 mV) on the worse rail, fed over all TopMetal1 pins of the block | R09 |
| DRC, with the density rules, and LVS clean | 0 markers, LVS clean; density Activ 39.8%, Metal1 to Metal5 36.4 to 42.7%, TopMetal1 37.0%, TopMetal2 38.5% | R09 |
| Equivalence of the netlist with the RTL | placed netlist proved equal to the RTL (`make equiv`, in CI); final netlist proved equal to the synthesized one (sign-off) | R09, CI |
| Mutants (26 of 30, 14 of 20 in control logic) | 28 of 30, 20 of 20 at 7.5 ns; the 640 MS/s grade cannot be judged while `test=drift` fails (listed) | R10, commit 07daf46 |
| Coverage 90% of lines and branches | 99.2% of lines, 98.8% of branches at 7.5 ns; the 640 MS/s grade as above | R10, commit 07daf46 |
| Power on the workload | 68.7 mW, 13.6 mW of it in the memories | R09 |
| Hand-off views checked against the layout | SDC, models, abstract, SPEF, netlist and both lane reports within their tolerances, every timing figure equal to the sign-off's | R09, `make views-check` (`runs/views-checks.rst`) |
| Fill bounded in its timing effect | with the fill as grounded metal, func setup at slow +0.862 ns (from +1.004), hold +0.019 ns or better, every lane figure within 1 ps | R09, `make fill-effect` |

## Targets and results of release 1.2, the 640 MS/s grade

Figures are from run R11 (`runs/r11-release-1-2.rst`) on the grade's final layout at commit 84c4502, at 6.25 ns,
unless the row says otherwise. The sign-off's figures are those of its whole run of `tiadc_cal_640`.

| Target (specification) | Result | Run |
|---|---|---|
| Four samples per core cycle, stream never stalls | 4.000 samples per cycle | bench test=workload at 6.25 ns, R11 |
| One analysed block per 1,024 cycles at most | 768 cycles per block | bench test=workload at 6.25 ns, R11 |
| Passing bus exactly two cycles | 2 cycles, every bit, every cycle | bench test=workload at 6.25 ns, R11 |
| FIFO read to output pins 8 cycles | exactly 8 | bench test=datapath at 6.25 ns, R11 |
| 4 to 5 cycles from the last lane's capture edge to edge 1, every lane phase | 4.062 to 5.000 cycles over 3,728 configurations at each period (steps and lane resets included) | `make align` at 7.5 and 6.25 ns, R11 |
| Every run of the testbench at the grade's period | all nine and the scan window pass at 6.25 ns, and at 7.5 ns on the same RTL | R11 |
| Calibration state bit-exact with the reference model | the run's comparison of TRIM and every coefficient with the model passes | bench test=state at 6.25 ns, R11 |
| Size: 60,000 cells at most | 34,868 cells after synthesis, 41,989 placed | R11, sign-off |
| Release 1.1's outline | die 1,837.44 x 1,243.62 um (2,285,077 um2), core 1,797.12 x 1,198.26 um; placed utilization 0.542, over the floorplan check's band of 0.50 to 0.54 (listed) | R11 |
| Setup at every corner with OCV, both modes | func +0.222 / +1.500 / +1.474 ns, shift +23.24 / +23.78 / +23.98 ns at slow / typ / fast, TNS 0 | R11, sign-off |
| Hold at slow, typical and fast | func +0.258 / +0.165 / +0.099 ns, shift +0.292 / +0.162 / +0.089 ns | R11, sign-off |
| Lane capture skew 150 ps, insertion 0.6 to 1.2 ns, data spread 0.3 ns, both corners | every lane inside at both corners: fast 0.618 to 0.656 ns, slow 1.124 to 1.180 ns with the kit's libraries (18 ps or more inside each end), fast 0.689 to 0.725 ns and slow 1.065 to 1.114 ns with the sign-off's; skew 20 ps or less, spread 0.015 ns or less | R11, sign-off parasitics |
| core_clk skew 0.6 ns, insertion 2.7 ns at slow, memory pins included | 0.419 ns skew, 1.643 ns insertion (sign-off's libraries); 0.427 and 1.662 ns (kit's) | R11, sign-off parasitics |
| Static IR drop 2.5% per rail | 0.118% (1.41 mV) on the workload at 6.25 ns | R11, sign-off |
| DRC, with the density rules, and LVS clean | 0 markers, LVS clean | R11, sign-off |
| Equivalence of the netlist with the RTL | final netlist proved equal to the synthesized one; the synthesized netlist against the grade's RTL: every output and 5,387 of 5,491 registers proved, 104 compare points by 64 random runs of 20,000 cycles (sign-off); placed netlist proved equal to the RTL (`make equiv`, in CI) | R11, sign-off and CI |
| Mutants (26 of 30, 14 of 20 in control logic) | 27 of 30, 19 of 20 (2 more proved equivalent, 2 set aside by the sign-off's rule); the survivors are rows S1, S4 and S7 of the review, S7 answered by the aligner testbench | R11, sign-off |
| Coverage 90% of lines and branches | 98.4% of lines, 97.4% of branches | R11, sign-off |
| Power on the workload | 82.0 mW, 15.7 mW of it in the memories | R11, sign-off |
| Hand-off views checked against the layout | every view within its tolerance, but the typical corner's constraints 38 ps under the sign-off's setup on the sample stream (listed) | R11, `make views-check` |
| Fill bounded in its timing effect, func setup at slow and hold at fast at or above zero | with the fill as grounded metal, func setup at slow +0.173 ns (from +0.222), hold at fast +0.104 ns (from +0.099), every lane figure within 1 ps | R11, `make fill-effect` |

## Status

Closed: the specification, the reference model and the RTL of every unit; unit testbenches for every unit (TAPS-
dependent ones at 3, 4 and 6 taps); the top-level testbench with all nine runs and the scan window passing at 7.5 ns
and, on the grade's RTL, at 6.25 ns, with coverage met and a bit-exact check of the calibration state against the
model; the mutants check (review rows S1 to S7 answer every survivor); constraints by mode and grade; the flow from
synthesis to GDS with designed clock trees, scan chains with lock-up latches and an ECO stage; the lane trim and the
fill as ECOs on the routed database; hand-off views on the sign-off's parasitics and libraries with their own
checks; CI through placement of both grades with equivalence and the early sign-off. Release 1.1: a whole sign-off of
the delivered configuration from a clean checkout that passes (R09, R10 and R11). Release 1.2, the 640 MS/s grade:
the aligner's start fixed in a patch with a testbench of its own (review rows W12, A1 to A8), the grade built,
closed, trimmed, filled and signed off (R11).

Open, each a row of the review table (`doc/design_review.rst`) or of `signoff/pending`:

- matching the dither response does not identify timing skew, so with skew and bandwidth mismatch the gain and
  timing spur rises from -39.0 to -34.6 dBc in the model (`model/converge.py`, W3);
- IR drop at the chip's TopMetal2 crossings is an own estimate with ideal vias (W11);
- the sign-off times the block without its fill, whose effect is bounded by the project's own extraction (H3);
- the flow up to release 1.0 reads the kit's release of the cell libraries and the sign-off an earlier one; the views
  and the trims read the sign-off's, and the lane window is judged on both (H6);
- release 1.1's aligner starts a cycle late in some lane phases (W12), a known fault listed as
  `align-tb-release-1.1`;
- the grade's placed utilization of 0.542 is over the floorplan check's band of 0.50 to 0.54 with release 1.1's
  outline (G6, `floorplan-640-utilization`);
- the grade's typical-corner view reads 38 ps less setup than the sign-off on the sample stream's output budget
  (`views_sdc:func_typ`);
- review rows A6 and A8 (the aligner's latency at unequal lane frequency, and an error in the cycle before a
  realign) are worded in the interface but covered by no test.

## Release 1.2

| | |
|---|---|
| Commit | 84c4502 (flow, configuration and recorded figures; later commits change documents and CI only) |
| Run | R11, `make signoff` from a clean clone with an empty build folder (record in `runs/r11-release-1-2.rst`) |
| Verdict | SIGNOFF PASS for `tiadc_cal_640`, 30 checks passed with the density rules, frozen, rebuilt, levels and faults not applicable; in the same run the delivered 533 MS/s configuration SIGNOFF PASS (31 checks) with release 1.1's DEF and netlist byte-identical to R09 and its GDS equal; `signoff run --release` on the same build: SIGNOFF PASS, 30 checks. The grade's own checks pass but for the listed utilization, and its views pass but for the listed typical-corner constraints |
| Views | `build/640/views`: GDS with fill, LEF with TopMetal2 channels, Liberty and SDC at slow, typ and fast, the sign-off's SPEF per corner, netlist with fill cells, lane reports on both library releases |
| RTL | release 1.1's with `eco/aligner_start.patch` (the aligner's start rule of the interface), in `build/640/rtl` |
| Open | review rows W3, W11, H3 and H6; `floorplan-640-utilization` and `views_sdc:func_typ` in `signoff/pending` |

## Release 1.1

| | |
|---|---|
| Commit | 2fd70f3 |
| Run | R09, `make signoff` from a clean clone with an empty build folder (record in `runs/r09-release-1-1.rst`) |
| Verdict | SIGNOFF PASS, 31 checks passed with the density rules, rebuilt, levels and faults not applicable; `signoff run --release` on the same build: SIGNOFF PASS |
| Views | `build/views`: GDS with fill, LEF with TopMetal2 channels, Liberty and SDC at slow, typ and fast, the sign-off's SPEF per corner, netlist with fill cells, lane reports on both library releases |
| Open | review rows W3, W11, H3 and H6 |
| Known fault | The aligner starts a cycle late in some lane phases (review rows W12, A1 to A3). It shows at an alignment after a reset, a realign or an error, when the last lane's frame word reaches its FIFO head a cycle after the others' or a lane's writer starts a cycle late; in the aligner testbench 359 of 3,728 configurations a period, and 172 more start with lanes two or more words apart. Every lane then starts a word fuller, so until the next alignment each sample reaches `sample_data` and the acquisition path one core cycle later after its conversion than the interface states (12 to 13 cycles from its capture edge instead of 11 to 12); the calibration takes the cycle up in its per-phase dither trim. The 640 MS/s grade's RTL carries the fix, and release 1.1 gets no functional ECO. `make align-release-1.1` shows the miss, listed in `signoff/pending` as `align-tb-release-1.1`. |

## Release 1.0

| | |
|---|---|
| Commit | ed2f6a9 |
| Run | R08, `make signoff` from a clean clone with an empty build folder (record in `runs/r08-release.rst`) |
| Verdict | SIGNOFF PASS, 30 checks passed, frozen, rebuilt, levels and faults not applicable |
| Open | the lane capture window (lane 3 at 0.600 ns on the kit's libraries), three listed misses of the views check, review rows W3, W8 and W11, all but W3 and W11 closed in release 1.1 |

`make` still rebuilds release 1.0's database (`build/13_eco.odb`), its GDS (`build/tiadc_cal.gds`) and its sign-off
configuration (`signoff/tiadc_cal.toml`).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It makes the 640 MS/s grade's RTL copy and then runs four groups side by side: the sign-off command's lock, design,
bench, coverage and mutants checks of both grades and the lock and design checks of the delivered configuration; the
aligner testbench on the grade's RTL and its listed miss on release 1.1's; and the flow through placement of both
grades with its gates (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected
supplies, floorplan, outline and scan targets), equivalence of the placed netlist with the RTL, the early sign-off on
each grade's placed design and the reset X check.

`make` builds both grades to their filled GDS: release 1.0's database and GDS, release 1.1's lane trim and fill
(`build/tiadc_cal_eco.gds`), and the grade's layout, lane trim and fill in `build/640` (`build/640/tiadc_cal_640.gds`).
`make signoff` rebuilds all of it and runs the whole sign-off of the delivered configuration and then of
`tiadc_cal_640`, each followed by its own checks (reset X check, scan shift simulation, floorplan and scan targets),
its views and their checks on the parasitics of that run, the lane report on the same and the fill's bound. Single
steps: `make place`, `make trim` and `make gds views` for release 1.1, and the same with `GRADE=640 BUILD=build/640`
for the grade; `make grade640-rtl` makes the grade's RTL copy; `make grade640` builds the grade through placement with
its endpoint classes and early sign-off, and `make grade640-gds` to its filled GDS with the class report after the
clock tree; `make views-check`, `make checks`, `make lane-report` and `make fill-effect` as their names say;
`make units` runs the unit testbenches at their taps with their skewed builds, `make align` the aligner testbench on
the grade's RTL at both periods, `make align-release-1.1` the same on release 1.1's (a listed miss) and `make
align-skewed` its skewed expectations; `make classes-533` gives release 1.1's endpoint classes.

The project needs the machine's `signoff` command (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD for pictures and the lane report, KLayout, Verilator,
Python 3 with NumPy, `patch`, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and is rebuilt from
the committed files. The tools, their versions and which of them runs each step are in `tools/README.rst`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level and unit testbenches, the aligner testbench (`tb/align`), generated vectors (`tests/gen_vectors.py`), own-check benches |
| `model/` | bit-exact reference model and the convergence run |
| `doc/` | specification, interface, integration notes, design review |
| `constraints/` | SDC by mode |
| `flow/`, `tools/` | layout scripts and settings, the lane trim and the fill; tool include and synthesis script |
| `eco/` | the 640 MS/s grade's aligner patch, and the committed first round of each grade's lane trim |
| `scripts/` | own checks: floorplan and scan targets, reset X check, scan shift simulation, lane report |
| `signoff/` | sign-off configurations (release 1.0, the delivered one and the 640 MS/s grade), the locked limits, and `pending`, the list of open items |
| `runs/` | run table and records |
