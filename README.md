# tiadc_cal

tiadc_cal is the background mismatch-calibration block of a four-way interleaved 12-bit, 533 MS/s ADC in IHP
SG13G2. Each 7.5 ns core cycle it takes one sample from each of four source-synchronous lanes, subtracts a known
dither and each phase's offset, filters phases 1 to 3 with a 3-tap polyphase equalizer so that they match phase 0,
and returns four corrected samples on a 48-bit stream that never stalls, exactly 8 cycles after the FIFO read. In the
background it captures 512-cycle blocks into ping-pong SRAM banks, correlates the residual dither at eight lags per
phase, and updates taps, offsets, dither gains and per-phase dither trims once per 768-cycle analysis period. A
144-bit bus from the trigger engine passes north to south through two pipeline stages.

![Placed layout, run R02](runs/img/r02_placed.png)

The design is **not signed off**. It has been placed (run R02); the clock trees, routing, GDS and a whole sign-off
run are the next work, and the open items are listed below.

## Targets and results

| Target (specification) | Result | Run |
|---|---|---|
| Four samples per core cycle, stream never stalls | 4.000 samples per cycle | bench test=workload, commit 59f8e54 |
| One analysed block per 1,024 cycles at most | 768 cycles per block | bench test=workload, commit 59f8e54 |
| Passing bus exactly two cycles | 2 cycles, every bit, every cycle | bench test=workload, commit 59f8e54 |
| FIFO read to output pins at most 8 cycles | exactly 8 (7 from the registered read word) | tb/unit/datapath_tb.sv at TAPS 3, 4, 6; bench test=datapath |
| About 30,000 placed instances, TAPS 3 to 6 | 39,268 at TAPS 3 (41,366 at TAPS 4) | R02, R01 |
| 3:2 core from 52% starting utilization | 1,797.12 x 1,198.26 um core, 0.5197 | R02 |
| Setup at the slow corner with OCV, both modes | func +0.585 ns, shift +23.7 ns, ideal clocks | R02 (placement only) |
| Hold at slow and fast | not yet judged: -0.510 ns before clock trees and hold repair | R02 |
| Lane capture skew 150 ps, insertion 0.6 to 1.2 ns, data spread 0.3 ns | not yet measured on this design | |
| core_clk skew 0.6 ns, insertion 2.7 ns | not yet measured on this design | |
| Static IR drop 2.5% per rail | not yet measured | |
| DRC and LVS clean | not yet run | |
| Equivalence of the placed netlist with the RTL | proved | make equiv, commit e9192b8 |

## Status

Closed: the specification, the reference model and the RTL of every unit; unit testbenches for every unit (TAPS-
dependent ones at 3, 4 and 6 taps); the top-level testbench with seven of eight runs passing; constraints by mode;
the flow from synthesis through scan stitching and detailed placement, with equivalence, the early sign-off and the
placement checks passing in CI.

Open, each listed with its figure in `tb/pending` or in the review table (`doc/design_review.rst`):

- bench test=track: tap 1 of phase 1 reads 4093 twelve periods after a trim move, against 4015.7 (limit 51);
- mutants cannot be judged while that run fails;
- matching the dither response does not identify timing skew, so with skew and bandwidth mismatch the gain and
  timing spur rises from -39.0 to -34.6 dBc in the model (`model/converge.py`);
- the placed count is 9,268 above the planned 30,000, mainly from the LMS and the equalizer (runs/r01);
- clock trees, routing, GDS, the lane report, IR drop, DRC, LVS and a whole sign-off run.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutants checks, the flow through placement with its
gates (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, floorplan and
scan targets), equivalence of the placed netlist with the RTL, the early sign-off on the placed design and the reset
X check. `make place` builds through detailed placement, `make checks` runs the own checks (reset X check, scan shift
simulation), and `make signoff` runs the whole sign-off.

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
