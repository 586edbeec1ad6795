# tiadc_cal

tiadc_cal is the background mismatch-calibration block of a four-way interleaved 12-bit, 533 MS/s ADC in IHP
SG13G2. Each 7.5 ns core cycle it takes one sample from each of four source-synchronous lanes, subtracts a known
dither and each phase's offset, filters phases 1 to 3 with a 3-tap polyphase equalizer so that they match phase 0,
and returns four corrected samples on a 48-bit stream that never stalls, exactly 8 cycles after the FIFO read. In the
background it captures 512-cycle blocks into ping-pong SRAM banks, correlates the residual dither at eight lags per
phase, and updates taps, offsets, dither gains and per-phase dither trims once per 768-cycle analysis period. A
144-bit bus from the trigger engine passes north to south through two pipeline stages.

![Routed layout, run R06](runs/img/r06_routed.png)

The design is **not signed off**. The whole sign-off (run R06, commit d838b7c) ends in SIGNOFF OPEN: 28 checks pass,
timing, DRC, LVS, IR drop, coverage and gate-level simulation among them, and the mutants check stays open and listed.
The lane capture window is missed on one lane at the fast corner, and the data spread on every lane (listed). RTL
freeze is declared in the specification: the RTL, 3 taps and the outline (core 1,797.12 x 1,198.26 um, die 1,837.44 x
1,243.62 um) are fixed, and the one RTL change since (the update law of review row W10) came from a failing test.

## Targets and results

| Target (specification) | Result | Run |
|---|---|---|
| Four samples per core cycle, stream never stalls | 4.000 samples per cycle | bench test=workload, R06 (d838b7c) |
| One analysed block per 1,024 cycles at most | 768 cycles per block | bench test=workload, R06 (d838b7c) |
| Passing bus exactly two cycles | 2 cycles, every bit, every cycle | bench test=workload, R06 (d838b7c) |
| FIFO read to output pins at most 8 cycles | exactly 8 (7 from the registered read word) | tb/unit/datapath_tb.sv at TAPS 3, 4, 6; bench test=datapath, R06 (d838b7c) |
| Planned size 41,500 placed instances at TAPS 3, from the counts by unit (first estimate 30,000) | 41,536 after routing | R06 (d838b7c) |
| 3:2 core from 52% starting utilization | 1,797.12 x 1,198.26 um, 0.5197 after the scan swap | R02 (ba3a289) |
| Setup at slow with OCV, both modes | func +0.944 ns, shift +22.86 ns | R06 (d838b7c), sign-off |
| Hold at slow, typical and fast | func +0.297 / +0.174 / +0.109 ns, shift +0.338 / +0.192 / +0.111 ns | R06 (d838b7c), sign-off |
| Lane capture skew 150 ps, insertion 0.6 to 1.2 ns, data spread 0.3 ns, both corners | skew 6 ps or less, **spread 0.305 to 0.468 ns**, slow insertion 1.088 to 1.169 ns, **fast insertion 0.581 to 0.642 ns**, lane 1 below 0.6 | R07 (60c3678), sign-off parasitics |
| core_clk skew 0.6 ns, insertion 2.7 ns at slow | 0.306 ns skew, 1.794 ns insertion | R06 (d838b7c), sign-off parasitics |
| Static IR drop 2.5% per rail | 0.089% (1.07 mV), fed over all TopMetal1 pins of the block | R06 (d838b7c) |
| DRC and LVS clean | clean, both | R06 (d838b7c) |
| Equivalence of the placed netlist with the RTL | proved (EQUIVALENT, exit 0) | make equiv in CI, d838b7c |
| Power on the workload | 67.8 mW, 13.6 mW of it in the memories | R06 (d838b7c) |

## Status

Closed: the specification, the reference model and the RTL of every unit; unit testbenches for every unit (TAPS-
dependent ones at 3, 4 and 6 taps); the top-level testbench with all ten runs passing, 90% coverage met and a
bit-exact check of the calibration state against the model; the mutants check, which catches 28 of 30 drawn over all
modules and 19 of 20 in control logic since the survivors of R06 were answered (review rows S1 to S5); constraints
by mode; the flow from synthesis to GDS and hand-off views with designed clock trees, scan chains with lock-up latches
and an ECO stage; a whole sign-off (R06) in which every check but mutants passed; CI through placement with
equivalence and the early sign-off.

Open, each listed with its figure in `tb/pending`, `runs/` or the review table (`doc/design_review.rst`):

- the lane capture window: the inverter branch keeps a slow-to-fast ratio of 1.82 to 1.87 against the window's 2.0,
  lane 1 falls to 0.581 ns at the fast corner, and hold cells from the ECO widen the data spread of every lane to
  0.305 to 0.468 ns (R5, W5, run R07);
- matching the dither response does not identify timing skew, so with skew and bandwidth mismatch the gain and
  timing spur rises from -39.0 to -34.6 dBc in the model (`model/converge.py`, W3);
- the placed count is above the planned 30,000, mainly from the LMS and the equalizer (runs/r01);
- IR drop was judged with the block fed over all its TopMetal1 pins, not at the chip's TopMetal2 crossings, and no
  metal density fill is drawn.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutants checks, the flow through placement with its
gates (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, floorplan and
scan targets), equivalence of the placed netlist with the RTL, the early sign-off on the placed design and the reset
X check. `make place` builds through detailed placement, `make gds views` through routing, the ECO, the GDS and the
hand-off views, `make checks` runs the own checks (reset X check, scan shift simulation), `make lane-report` gives the
lane and core clock figures, and `make signoff` rebuilds everything, runs the whole sign-off and then the own checks
and the lane report on the sign-off's parasitics.

The project needs the machine's `signoff` command (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD for pictures and the lane report, KLayout, Verilator,
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and is rebuilt from the
committed files.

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
