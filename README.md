# tiadc_cal

tiadc_cal is the background mismatch-calibration block of a four-way interleaved 12-bit, 533 MS/s ADC in IHP
SG13G2. Each 7.5 ns core cycle it takes one sample from each of four source-synchronous lanes, subtracts a known
dither and each phase's offset, filters phases 1 to 3 with a 3-tap polyphase equalizer so that they match phase 0,
and returns four corrected samples on a 48-bit stream that never stalls, exactly 8 cycles after the FIFO read. In the
background it captures 512-cycle blocks into ping-pong SRAM banks, correlates the residual dither at eight lags per
phase, and updates taps, offsets, dither gains and per-phase dither trims once per 768-cycle analysis period. A
144-bit bus from the trigger engine passes north to south through two pipeline stages.

![Routed layout, run R03](runs/img/r03_routed.png)

The design is **not signed off**. It has been taken to a routed, filled layout with a GDS and hand-off views (run
R03), and one whole sign-off run (R04) ended in SIGNOFF FAIL with 22 checks passing. RTL freeze is declared in the
specification: the RTL, 3 taps and the outline (core 1,797.12 x 1,198.26 um, die 1,837.44 x 1,243.62 um) are fixed.

## Targets and results

| Target (specification) | Result | Run |
|---|---|---|
| Four samples per core cycle, stream never stalls | 4.000 samples per cycle | bench test=workload, R04 |
| One analysed block per 1,024 cycles at most | 768 cycles per block | bench test=workload, R04 |
| Passing bus exactly two cycles | 2 cycles, every bit, every cycle | bench test=workload, R04 |
| FIFO read to output pins at most 8 cycles | exactly 8 (7 from the registered read word) | tb/unit/datapath_tb.sv at TAPS 3, 4, 6; bench test=datapath |
| About 30,000 placed instances, TAPS 3 to 6 | 41,503 after routing at TAPS 3 (39,268 placed; 41,366 placed at TAPS 4) | R04, R02, R01 |
| 3:2 core from 52% starting utilization | 1,797.12 x 1,198.26 um, 0.5197 after the scan swap | R02 |
| Setup at slow with OCV, both modes | func +0.725 ns, shift +23.04 ns | R04 (sign-off) |
| Hold at slow and fast | **misses**: func -0.037 ns slow, -0.305 ns fast; shift -0.411 ns fast | R04 (sign-off) |
| Lane capture skew 150 ps, insertion 0.6 to 1.2 ns, data spread 0.3 ns, both corners | all four lanes inside on the flow's extraction (skew at most 9 ps, 0.642 to 1.176 ns); **outside** on the sign-off's (up to 2.29 ns at slow) | R03, R04 |
| core_clk skew 0.6 ns, insertion 2.7 ns at slow | 0.311 ns skew, 1.605 ns insertion (flow's extraction); mean arrival 1.503 ns (sign-off) | R03, R04 |
| Static IR drop 2.5% per rail | 0.093% (1.1 mV), fed over all TopMetal1 pins of the block | R04 |
| DRC and LVS clean | LVS clean; DRC **198 NW.b1** markers along the memories' edges | R04 |
| Equivalence of the placed netlist with the RTL | proved (EQUIVALENT, exit 0) | make equiv, CI |
| Power on the workload | 68.4 mW, 13.6 mW of it in the memories | R04 |

## Status

Closed: the specification, the reference model and the RTL of every unit; unit testbenches for every unit (TAPS-
dependent ones at 3, 4 and 6 taps); the top-level testbench with seven of eight runs passing; constraints by mode;
the flow from synthesis to GDS and views with designed clock trees, scan chains with lock-up latches, an ECO stage,
and CI through placement with equivalence and the early sign-off.

Open, each listed with its figure in `tb/pending`, `runs/` or the review table (`doc/design_review.rst`):

- hold into the lane capture flops and the capture window at sign-off: the flow's extraction takes 2 ohm vias
  where the sign-off takes 20 ohm, so the capture wires, tuned on the flow's view, run long at sign-off (R04);
  the scan-path, port-buffer and shift-mode misses of R04 are fixed in the flow but not yet re-run whole;
- DRC rule NW.b1 along the memories' edges (198 markers, R04);
- bench test=track: tap 1 of phase 1 reads 4093 twelve periods after a trim move, against 4015.7 (limit 51); while
  it fails, the coverage and mutants checks cannot judge, and gatesim fails on it too;
- the sign-off record (runs/signoff.csv) is not yet written;
- matching the dither response does not identify timing skew, so with skew and bandwidth mismatch the gain and
  timing spur rises from -39.0 to -34.6 dBc in the model (`model/converge.py`);
- the placed count is above the planned 30,000, mainly from the LMS and the equalizer (runs/r01);
- IR drop was judged with the block fed over all its TopMetal1 pins, not at the chip's TopMetal2 crossings.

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
