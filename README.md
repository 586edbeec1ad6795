# tiadc_cal

tiadc_cal is the background mismatch-calibration block of a four-way interleaved 12-bit, 533 MS/s ADC in IHP
SG13G2. Each 7.5 ns core cycle it takes one sample from each of four source-synchronous lanes, subtracts a known
dither and each phase's offset, filters phases 1 to 3 with a 3-tap polyphase equalizer so that they match phase 0,
and returns four corrected samples on a 48-bit stream that never stalls, exactly 8 cycles after the FIFO read. In the
background it captures 512-cycle blocks into ping-pong SRAM banks, correlates the residual dither at eight lags per
phase, and updates taps, offsets, dither gains and per-phase dither trims once per 768-cycle analysis period. A
144-bit bus from the trigger engine passes north to south through two pipeline stages.

![Routed layout of release 1.0, run R08: the four capture memories in the corners, the sums memory east of the bus column, the replica memory in the north-west, the bus column down the middle, lane pins on the west edge and the sample stream on the east](runs/img/r08_routed.png)

Release 1.0 (commit ed2f6a9, run R08) passes the sign-off: from a clean checkout, `make signoff` ends the sign-off
command's whole run in SIGNOFF PASS, with 30 checks passed and 4 with nothing to judge. The design is handed over with
one target missed in its own lane report, listed in `tb/pending`: lane 3's earliest capture insertion at the fast
corner is 0.600 ns, less than a picosecond below the specification's 0.6 ns. RTL freeze is declared in the
specification: the RTL, 3 taps and the outline (core 1,797.12 x 1,198.26 um, die 1,837.44 x 1,243.62 um) are fixed,
and the one RTL change since (the update law of review row W10) came from a failing test.

## Targets and results

Figures are from run R08 at commit ed2f6a9 unless the row says otherwise.

| Target (specification) | Result | Run |
|---|---|---|
| Four samples per core cycle, stream never stalls | 4.000 samples per cycle | bench test=workload, R08 |
| One analysed block per 1,024 cycles at most | 768 cycles per block | bench test=workload, R08 |
| Passing bus exactly two cycles | 2 cycles, every bit, every cycle | bench test=workload, R08 |
| FIFO read to output pins at most 8 cycles | exactly 8 (7 from the registered read word) | tb/unit/datapath_tb.sv at TAPS 3, 4, 6; bench test=datapath, R08 |
| Calibration state bit-exact with the reference model | TRIM and all 17 coefficients equal after 16 updates | bench test=state, R08 |
| Planned size 41,500 placed instances at TAPS 3, from the counts by unit (first estimate 30,000) | 41,418 placed cells, 34,121 after synthesis | R08 |
| Outline frozen at RTL freeze, die area at most 2,285,100 um2 | die 1,837.44 x 1,243.62 um (2,285,077 um2), core 1,797.12 x 1,198.26 um | R08 |
| Setup at every corner with OCV, both modes | func +1.004 / +1.484 / +1.451 ns, shift +23.02 / +23.67 / +23.90 ns at slow / typ / fast, TNS 0 | R08, sign-off |
| Hold at slow, typical and fast | func +0.306 / +0.183 / +0.108 ns, shift +0.334 / +0.188 / +0.093 ns | R08, sign-off |
| Lane capture skew 150 ps, insertion 0.6 to 1.2 ns, data spread 0.3 ns, both corners | skew 8 ps or less, spread 0.008 ns or less, slow insertion 1.115 to 1.194 ns; fast insertion 0.609 to 0.665 ns on lanes 0 to 2 and **0.600 ns on lane 3**, below 0.6 by less than 1 ps | R08, sign-off parasitics |
| core_clk skew 0.6 ns, insertion 2.7 ns at slow | 0.266 ns skew, 1.604 ns insertion | R08, sign-off parasitics |
| Static IR drop 2.5% per rail | 0.128% (1.53 mV) VDD, 0.093% (1.12 mV) VSS, fed over all TopMetal1 pins of the block | R08 |
| DRC and LVS clean | 0 markers, LVS clean | R08 |
| Equivalence of the netlist with the RTL | placed netlist proved equal to the RTL (`make equiv`, in CI); final netlist proved equal to the synthesized one (sign-off) | R08, CI at ed2f6a9 |
| Mutants (26 of 30, 14 of 20 in control logic) | 28 of 30, 19 of 20 | R08 |
| Coverage 90% of lines and branches | 99.2% of lines, 98.8% of branches | R08 |
| Power on the workload | 68.7 mW, 13.6 mW of it in the memories | R08 |
| Hand-off views checked against the layout | SDC, models, abstract, SPEF and netlist within their tolerances on the sign-off's parasitics, nothing listed | R08 layout, `make views-check` (`runs/views-checks.rst`) |

## Status

Closed: the specification, the reference model and the RTL of every unit; unit testbenches for every unit (TAPS-
dependent ones at 3, 4 and 6 taps); the top-level testbench with all nine runs and the scan window passing, coverage
met and a bit-exact check of the calibration state against the model; the mutants check (review rows S1 to S5 answer
every survivor of R06); constraints by mode; the flow from synthesis to GDS with designed clock trees, scan chains with
lock-up latches and an ECO stage; hand-off views with their own checks; a whole sign-off from a clean checkout that
passes (R08); CI through placement with equivalence and the early sign-off.

Open, each listed with its figure in `tb/pending`, `runs/` or the review table (`doc/design_review.rst`):

- the lane capture window: lane 3 reaches 0.600 ns at the fast corner on the sign-off's parasitics, in the
  delivered lane report too. With a slow-to-fast ratio of 1.80 to 1.87, each lane has a band of 40 to 70 ps, which
  the router's turns move by up to 60 ps between layouts (R5, W5, runs R07 and R08);
- the views are timed with the kit's Liberty and the sign-off with other copies, so the delivered timing reads up to
  72 ps below the sign-off's, and the flow's two-corner report reads shift hold at fast 18 ps better than a
  one-corner session;
- matching the dither response does not identify timing skew, so with skew and bandwidth mismatch the gain and
  timing spur rises from -39.0 to -34.6 dBc in the model (`model/converge.py`, W3);
- IR drop at the chip's TopMetal2 crossings is an own estimate with ideal vias (W11), and no metal density fill is
  drawn or checked (W8).

## Release 1.0

| | |
|---|---|
| Commit | ed2f6a9 |
| Run | R08, `make signoff` from a clean clone with an empty build folder (record in `runs/r08-release.rst`) |
| Verdict | SIGNOFF PASS, 30 checks passed, frozen, rebuilt, levels and faults not applicable |
| Views | `build/views`: GDS, LEF, Liberty and SDC at slow, typ and fast, SPEF per corner, netlist with fill, lane report |
| Open | the lane capture window (lane 3 at 0.600 ns), three listed misses of the views check, review rows W3, W8 and W11 |

`signoff run --release` was not run, because items remain listed.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks, the flow through placement with its
gates (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, floorplan,
outline and scan targets), equivalence of the placed netlist with the RTL, the early sign-off on the placed design and
the reset X check. `make place` builds through detailed placement, `make gds views` through routing, the ECO, the GDS
and the hand-off views, which are written from a run of the sign-off's parasitics and slack checks in
`build/parasitics` (`PARASITICS_DIR`). `make views-check` checks the views against the layout and that run, `make
checks` runs the own checks (reset X check, scan shift simulation), `make lane-report` gives the lane and core clock
figures, and `make signoff` rebuilds everything, runs the whole sign-off and then the own checks, the views and their
checks on the parasitics of that run, and the lane report on the same. While the lane window is listed, `make signoff` ends with the lane report's failure.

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
| `flow/`, `tools/` | layout scripts and settings; tool include and synthesis script |
| `scripts/` | own checks: floorplan and scan targets, reset X check, scan shift simulation, lane report |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
