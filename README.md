# tiadc_cal

tiadc_cal is the background mismatch-calibration block of a four-way interleaved 12-bit, 533 MS/s ADC in IHP
SG13G2. Each 7.5 ns core cycle it takes one sample from each of four source-synchronous lanes, subtracts a known
dither and each phase's offset, filters phases 1 to 3 with a 3-tap polyphase equalizer so that they match phase 0,
and returns four corrected samples on a 48-bit stream that never stalls, exactly 8 cycles after the FIFO read. In the
background it captures 512-cycle blocks into ping-pong SRAM banks, correlates the residual dither at eight lags per
phase, and updates taps, offsets, dither gains and per-phase dither trims once per 768-cycle analysis period. A
144-bit bus from the trigger engine passes north to south through two pipeline stages.

![Routed layout of release 1.1, run R09: the four capture memories in the corners, the sums memory east of the bus column, the replica memory in the north-west, the bus column down the middle, lane pins on the west edge and the sample stream on the east](runs/img/r09_routed.png)

Release 1.1 (commit 2fd70f3, run R09) is release 1.0 (commit ed2f6a9, run R08) with two ECOs on its routed
database: a trim of the lane capture branches, which brings every lane inside its capture window, and the kit's metal,
active and poly fill, drawn by the project's own script with a keep-out around the lane capture paths and channels on
TopMetal2 for the chip's supply straps. Its hand-off views give the sign-off's own figures. From a clean checkout,
`make signoff` rebuilds release 1.0, applies the trim and the fill, and ends the sign-off of the delivered
configuration (`signoff/tiadc_cal_eco.toml`, with the density rules) in SIGNOFF PASS. Nothing is listed in
`tb/pending`. RTL freeze is declared in the specification: the RTL, 3 taps and the outline (core 1,797.12 x
1,198.26 um, die 1,837.44 x 1,243.62 um) are fixed.

## Targets and results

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

## Status

Closed: the specification, the reference model and the RTL of every unit; unit testbenches for every unit (TAPS-
dependent ones at 3, 4 and 6 taps); the top-level testbench with all nine runs and the scan window passing at 7.5 ns,
coverage met and a bit-exact check of the calibration state against the model; the mutants check (review rows S1 to S6
answer every survivor); constraints by mode; the flow from synthesis to GDS with designed clock trees, scan chains
with lock-up latches and an ECO stage; the lane trim and the fill as ECOs on the routed database, with their own
sign-off configuration; hand-off views on the sign-off's parasitics and libraries with their own checks; a whole
sign-off of the delivered configuration from a clean checkout that passes (R09, and again at commit 4201203 in R10);
CI through placement with equivalence and the early sign-off. For the 640 MS/s grade: its sign-off configuration and
shared constraints, the testbench qualified at both periods with every bench fault fixed, `make units`, and a trial
placement with its endpoint classes and two placement fixes (R10).

Open, each a row of the review table (`doc/design_review.rst`):

- matching the dither response does not identify timing skew, so with skew and bandwidth mismatch the gain and
  timing spur rises from -39.0 to -34.6 dBc in the model (`model/converge.py`, W3);
- IR drop at the chip's TopMetal2 crossings is an own estimate with ideal vias (W11);
- the sign-off times the block without its fill, whose effect is bounded by the project's own extraction (H3);
- the flow up to release 1.0 reads the kit's release of the cell libraries and the sign-off an earlier one; the views
  and the trim read the sign-off's, and the lane window is judged on both (H6).
- the 640 MS/s grade (core and lane clocks at 6.25 ns, `signoff/tiadc_cal_640.toml`) is qualified but not built past
  placement and not signed off. Its testbench passes at 6.25 ns but for `test=drift`, which fails on the aligner's
  start a cycle after the interface's condition (W12); that run and the grade's coverage and mutants checks, which
  need every run to pass, stand in `tb/pending`. The trial placement of run R10 gives func setup at slow -0.333 ns,
  TNS -1.131 ns, on 6 endpoints of the correlator and LMS, with the memory inputs and that class the tightest after
  routing by estimate (G1 to G3).

## Release 1.1

| | |
|---|---|
| Commit | 2fd70f3 |
| Run | R09, `make signoff` from a clean clone with an empty build folder (record in `runs/r09-release-1-1.rst`) |
| Verdict | SIGNOFF PASS, 31 checks passed with the density rules, rebuilt, levels and faults not applicable; `signoff run --release` on the same build: SIGNOFF PASS |
| Views | `build/views`: GDS with fill, LEF with TopMetal2 channels, Liberty and SDC at slow, typ and fast, the sign-off's SPEF per corner, netlist with fill cells, lane reports on both library releases |
| Open | review rows W3, W11, H3 and H6 |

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

It runs the sign-off command's lock, design, bench, coverage and mutants checks, the lock and design checks of the
delivered configuration, the lock, design and bench checks of the 640 MS/s grade, the flow through placement with its
gates (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, floorplan,
outline and scan targets), equivalence of the placed netlist with the RTL, the early sign-off on the placed design and
the reset X check. `make place` builds through detailed placement, `make trim` through routing, release 1.0's ECO and
the lane trim, and `make gds views` through the fill, the GDS and the hand-off views, which are written from a run of
the sign-off's parasitics and slack checks in `build/parasitics` (`PARASITICS_DIR`). `make views-check` checks the
views against the layout and that run, `make checks` runs the own checks (reset X check, scan shift simulation), `make
lane-report` gives the lane and core clock figures on both library releases, `make fill-effect` bounds the fill's
effect on timing, and `make signoff` rebuilds everything, runs the whole sign-off of the delivered configuration and
then the own checks, the views and their checks on the parasitics of that run, the lane report on the same and the
fill's bound. `make units` runs the unit testbenches at their taps with their skewed builds, `make grade640` builds
the 640 MS/s grade through placement in `build/640` with its endpoint classes and early sign-off, and `make
classes-533` gives the same classes for release 1.1.

The project needs the machine's `signoff` command (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD for pictures and the lane report, KLayout, Verilator,
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and is rebuilt from the
committed files. The tools, their versions and which of them runs each step are in `tools/README.rst`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level and unit testbenches, generated vectors (`tests/gen_vectors.py`), own-check benches |
| `model/` | bit-exact reference model and the convergence run |
| `doc/` | specification, interface, integration notes, design review |
| `constraints/` | SDC by mode |
| `flow/`, `tools/` | layout scripts and settings, the lane trim and the fill; tool include and synthesis script |
| `eco/` | the committed first round of the lane trim |
| `scripts/` | own checks: floorplan and scan targets, reset X check, scan shift simulation, lane report |
| `signoff/` | sign-off configurations (release 1.0, the delivered one and the 640 MS/s grade) and the locked limits |
| `runs/` | run table and records |
