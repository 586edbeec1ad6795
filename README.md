# tiadc_cal

tiadc_cal is the background mismatch-calibration block of a four-way interleaved 12-bit, 533 MS/s ADC in IHP
SG13G2. Each 7.5 ns core cycle it takes one sample from each of four source-synchronous lanes, subtracts a known
dither and each phase's offset, filters phases 1 to 3 with a 3-tap polyphase equalizer so that they match phase 0,
and returns four corrected samples on a 48-bit stream that never stalls, exactly 8 cycles after the FIFO read. In the
background it captures 512-cycle blocks into ping-pong SRAM banks, correlates the residual dither at eight lags per
phase, and updates taps, offsets, dither gains and per-phase dither trims once per 768-cycle analysis period. A
144-bit bus from the trigger engine passes north to south through two pipeline stages.

The delivered block is release 1.5: release 1.3's final layout with 20 clusters of spare cells, so that a later fix
of a few tens of gates changes only the metal layers. Release 1.3 is release 1.1's final layout (release 1.0 with a
trim of the lane capture branches and the kit's fill) with the aligner's start fixed by a functional ECO. A second
grade serves a 640 MS/s converter: the core and lane clocks run at 6.25 ns, and the same outline, floorplan, memories,
pins, grid and scan architecture are implemented again under their own sign-off configuration, first as release 1.2
and now as release 1.4, whose synthesis infers clock gates on the registers that hold their value and saves 8.9 mW on
the workload. The delivered block and the grade carry the same aligner patch (`eco/aligner_start.patch`), which make
applies to a copy of the RTL in `build/640/rtl`; `rtl/` stays release 1.1's. RTL freeze is declared in the
specification. Open items stand in `signoff/pending` and in the design review.

![Routed layout of release 1.5, run R14d: the four capture memories in the corners, the sums memory east of the bus column, the replica memory in the north-west, the bus column down the middle, lane pins on the west edge and the sample stream on the east](runs/img/r14_routed.png)

## Releases

| Release | Commit | Run | Verdict | Known faults |
|---|---|---|---|---|
| 1.5, 533 MS/s, delivered, with spare cells | 2e0199f (layout of e73fb96) | R14d, R14e | SIGNOFF PASS, 32 checks (R14d); rebuilt from a clean clone, SIGNOFF PASS, 32 checks, and `--release` PASS, 33 checks, every figure equal (R14e) | none |
| 1.4, 640 MS/s grade, clock-gated | 6c1237a (layout of d1071c7) | R13b, R13c, R14e | SIGNOFF PASS, 29 checks (R13b); rebuilt from a clean clone, SIGNOFF PASS and `--release` PASS, 30 checks, every figure equal (R13c); rebuilt byte for byte and SIGNOFF PASS, 30 checks, again at 2e0199f (R14e) | none |
| 1.3, 533 MS/s | 8d690b7 (layout of f7dbb05) | R12, R12i | `--release`: SIGNOFF PASS, 32 checks (R12); rebuilt byte for byte, SIGNOFF PASS and `--release` PASS again at 3126d6a (R12i) | none |
| 1.2, 640 MS/s grade | 84c4502 | R11, R12h | SIGNOFF PASS, and `--release` PASS (R11); rebuilt and SIGNOFF PASS again at ca33422 (R12h) | none |
| 1.1, 533 MS/s | 2fd70f3 | R09, R12i | SIGNOFF PASS, and `--release` PASS (R09); rebuilt and SIGNOFF PASS again at daafd9d (R12i) | the aligner starts a cycle late in some lane phases (fixed in 1.3) |
| 1.0, 533 MS/s | ed2f6a9 | R08 | SIGNOFF PASS | lane 3 on the edge of its capture window (fixed in 1.1), the aligner as in 1.1 |

Each run record in `runs/` gives the figures, report lines, pictures and whatever failed or went unchecked. `make`
still rebuilds releases 1.0 and 1.1 byte for byte, and releases 1.2, 1.3 and 1.4 as recorded.

## Targets and results of release 1.5

Figures are from run R14d, the whole sign-off of `tiadc_cal_spares` on release 1.5's final layout (flow of commit
e73fb96) with its own checks, views, lane reports and fill bound, at 7.5 ns. R14e, the release run from a clean clone
of 2e0199f, rebuilt the same layout byte for byte, gave every figure again, and `signoff run --release` gave SIGNOFF
PASS. Release 1.3's figures, against which these are compared, are in its
record, R12.

| Target (specification) | Result | Run |
|---|---|---|
| Four samples per core cycle, stream never stalls; one block per 1,024 cycles at most; bus exactly two cycles | 4.000 samples per cycle; 768 cycles per block; 2 cycles | bench test=workload on the patched RTL, R14d |
| 4 to 5 cycles from the last lane's capture edge to edge 1 in every lane phase (11 to 12 to `sample_data`) | 4.062 to 5.000 cycles, 179 configurations on the final netlist at 7.5 ns, 0 failed | `make align-gate`, R14d |
| Every run of the testbench, on the RTL and on the netlists | every run passes on the patched RTL (17 items) and on the synthesized and the final netlist (18 items) | sign-off bench and gate simulation, R14d |
| Spare cells of the kinds a small fix uses, about 1% of the standard-cell area | 20 clusters: 460 logic spares, 20 scan flops, 500 tie cells; 9,399 um2, 1.36% of release 1.3's 689,053 um2 | R14d |
| Spares on a grid and at the control logic, in both halves | farthest register from a logic spare of each kind 372 to 445 um (510 to 538 um for the bus stages), from a spare flop 688 um | `scripts/spare_list.py`, R14d |
| No spare in the bus column, a memory pin strip or a lane band; no spare pin under another net's Metal1 or Metal2; one stub a spare | 980 cells, 2,060 pins, 500 tie nets, 19 clock nets: no fault; a spare flop moved into the bus column fails the check | `scripts/check_spares.tcl`, R14d and its fault |
| The ECO's own ceilings; release 1.3's outline, pins, placement and clock trees kept | 980 cells added, none removed, resized or moved, 519 nets routed; kept, the 20 spare flops' clock sinks excepted | frozen and goals, R14d |
| Size | 34,066 cells after synthesis, 42,409 placed | R14d |
| Setup at every corner with OCV, both modes | func +0.435 / +1.488 / +1.463 ns, shift +23.02 / +23.67 / +23.90 ns at slow / typ / fast, TNS 0 | R14d |
| Hold at slow, typical and fast | func +0.305 / +0.184 / +0.108 ns, shift +0.334 / +0.188 / +0.093 ns | R14d |
| Lane capture skew 150 ps, insertion 0.6 to 1.2 ns, spread 0.3 ns, both corners | every lane figure within 1 ps of release 1.3's on both library releases: fast 0.626 to 0.645 ns, slow 1.134 to 1.185 ns with the kit's libraries, skew 34 ps or less | R14d, sign-off parasitics |
| core_clk skew 0.6 ns, insertion 2.7 ns at slow | 0.276 ns skew, 1.602 ns insertion (sign-off's libraries); 0.278 and 1.618 ns (kit's) | R14d, sign-off parasitics |
| Static IR drop 2.5% per rail | 0.128% | R14d |
| DRC with the density rules, and LVS clean | 0 markers, LVS clean | R14d |
| Equivalence | final netlist proved equal to the synthesized one, spares driving nothing (sign-off); the synthesized netlist equal to release 1.3's | R14d |
| Mutants (26 of 30, 14 of 20 in control logic) | 27 of 30, 19 of 20 at the release bars; 28 of 30, 20 of 20 with the core reset pulse bench | R14d |
| Coverage 90% of lines and branches | 99.2% of lines, 98.8% of branches | R14d |
| Power on the workload | 68.90 mW (release 1.3: 68.74), 13.6 mW of it in the memories, 0.11 mW in the spare flops | R14d |
| Hand-off views checked against the layout | every view within its tolerance, the constraints within 0.1 ps of the sign-off at every corner; against release 1.3 the LEF is byte for byte the same and the sample stream's clock-to-output is up to 34 ps later at slow (integration notes) | R14d, `make views-check` |
| Fill bounded in its timing effect | with the fill as grounded metal, func setup at slow +0.210 ns (from +0.435), shift hold at fast +0.084 ns, every lane figure within 1 ps | R14d, `make fill-effect` |

## Targets and results of release 1.4, the 640 MS/s grade

Figures are from run R13b, the whole sign-off of `tiadc_cal_640_lp` on release 1.4's final layout (flow of commit
d1071c7, signed off at 0d81e4c), at 6.25 ns. The release run R13c rebuilt it from a clean clone with every figure
equal, and `signoff run --release` gave SIGNOFF PASS. Release 1.2's figures are in its record, R11.

| Target (specification) | Result | Run |
|---|---|---|
| Four samples per core cycle, stream never stalls; one block per 1,024 cycles at most; bus exactly two cycles | 4.000 samples per cycle; 768 cycles per block; 2 cycles | bench test=workload at 6.25 ns, R13b |
| 4 to 5 cycles from the last lane's capture edge to edge 1, every lane phase | 4.062 to 5.000 cycles on the final netlist, 179 configurations, 0 failed | `make align-gate` at 6.25 ns, R13b |
| Every run of the testbench on the RTL, the synthesized and the final netlist | every run passes (17 and 18 items) | sign-off bench and gate simulation, R13b |
| Power on the workload: 73.7 mW at most, 10% below release 1.2 | 73.03 mW (release 1.2: 81.96), 15.74 mW of it in the memories | R13b |
| Placed utilization 0.50 to 0.54 in the frozen outline | 0.533 (release 1.2: 0.542) | floorplan check, R13b |
| Size: 60,000 cells at most | 32,228 after synthesis, 39,144 placed | R13b |
| Setup and hold at every corner, both modes | func setup +0.215 / +1.458 / +1.456 ns, hold +0.261 / +0.179 / +0.103 ns at slow / typ / fast; shift hold +0.105 ns | R13b |
| Clock-gating checks at slow and fast, both modes | 185 inferred gates: setup +0.532 ns, hold +0.245 ns at the worst; none left out for its check | `make gate-checks`, R13b |
| Lane capture skew 150 ps, insertion 0.6 to 1.2 ns, spread 0.3 ns, both corners | every lane inside on both library releases: 0.607 to 1.186 ns (kit's), skew 9 ps or less | R13b |
| core_clk skew 0.6 ns, insertion 2.7 ns at slow | 0.430 and 1.602 ns | R13b |
| Static IR drop 2.5% per rail; DRC with density and LVS | 0.118%; 0 markers, LVS clean | R13b |
| Equivalence | synthesized and placed netlists proved equal to the patched RTL with the gates as enables (equivalence checker, `make equiv`); final netlist equal to the synthesized one (sign-off) | R13b |
| Mutants (26 of 30, 14 of 20); coverage 90% | 28 of 30, 20 of 20 with the core reset pulse bench (27 and 19 by the own bench alone); 98.4% of lines, 97.4% of branches | R13b |
| Views checked; fill bounded in its timing effect | every view within its tolerance but the typical corner's constraints (listed); with fill as grounded metal setup +0.102 ns, hold +0.105 ns, lanes within 1 ps | R13b |

## Open

- Matching the dither response does not identify timing skew, so with skew and bandwidth mismatch the gain and
  timing spur rises from -39.0 to -34.6 dBc in the model (review W3).
- IR drop at the chip's TopMetal2 crossings is an own estimate with ideal vias (W11).
- The sign-off times the block without its fill, whose effect is bounded by the project's own extraction (H3).
- The flow up to release 1.0 reads the kit's release of the cell libraries and the sign-off an earlier one; the lane
  window is judged on both (H6).
- Release 1.2's placed utilization of 0.542 is over the floorplan check's band of 0.50 to 0.54 with release 1.1's
  outline (G6, `floorplan-640-utilization`); release 1.4 places at 0.533 and its check lists nothing.
- The grade's typical-corner constraint view reads less setup than the sign-off on the sample stream's outputs (38 ps
  in release 1.2, 67 ps in release 1.4), because the layout tool and the sign-off read an output delay with a
  reference pin differently (`views-sdc-func-typ`).
- Release 1.4 meets its power goal by 0.67 mW. The sizing step on the routed layout saved only 0.19 mW, under the
  0.3 mW below which the plan takes no measure, and the fill costs 0.112 ns of setup at slow on a path it did not touch
  (bound +0.102 ns). Further savings need RTL: operand isolation of the correlator's first-pass sums, at most 0.9 mW
  (R13).
- Release 1.4's lane 1 keeps 7 ps above 0.6 ns at the fast corner on the kit's libraries (R13b).
- Release 1.1's aligner fails the aligner testbench (`align-tb-release-1.1`), a row that stays while make runs that
  testbench on release 1.1's RTL and netlist.
- Two mutants of a lane's write-side reset synchronizer (S7) are caught by the core reset pulse bench, an extra bench
  that a release's count leaves out, so the figures at a release still keep them (R12g).
- The equivalence checker does not decide release 1.3's final netlist, against the patched RTL (no relation found
  within 900 s) or paired with the synthesized netlist (the scan lock-up latches have no partner); the sign-off's
  equivalence of the final netlist with the synthesized one stands for that link (R12), and for release 1.5's.
- Release 1.3's new aligner paths are its worst at the slow corner (+0.428 ns, release 1.1's worst +1.004 ns), since
  the new cells are kept out of the lane capture wires' bands and were only resized (review E1, R12); +0.435 ns in
  release 1.5 (R14d).
- Release 1.5's spare flops sit on the last level of the core_clk tree but a leaf buffer early in 17 of 20 cases, since
  nearly every leaf drives 8 registers; the 19 clock nets that took them were routed again, which moves the sample
  stream's clock-to-output by up to 34 ps at slow and core_clk's skew from 0.259 to 0.276 ns (R14d).
- The grid was laid out for 412 um each way, the reach of 1.2 ns of wire at slow. The farthest register from a logic
  spare of each kind is 372 to 445 um away but the bus stages (510 to 538 um), and from a spare flop 688 um (R14d).
- A metal-only change must keep release 1.5's Activ and GatPoly fill, but the fill script redraws every layer; that
  step is not built yet (integration notes, Metal-only changes).
- The 640 MS/s grade (release 1.4) has no spare cells.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It makes the patched RTL copy and runs five groups side by side: the sign-off's lock, design, bench, coverage and
mutants checks of both grades, the lock and design checks of release 1.1's configuration and the lock, design and
bench checks of release 1.3's; the aligner testbench on the patched RTL, its listed miss on release 1.1's, and the
lock, design and bench checks of the configurations of releases 1.4 and 1.5; the flow through placement of both
grades with its gates, equivalence and the early sign-off; and the same for release 1.4, with its inferred clock
gates. The test took 13 min 49 s on a clean clone of efde5b9 with an empty home (15 min 1 s at b5c2333 beside a
sign-off with 8 jobs).

`make` builds releases 1.0 and 1.1 (`build/`), release 1.3 (`build/eco_align`), release 1.5 (`build/spares`), the
grade as release 1.2 (`build/640`) and as release 1.4 (`build/640lp`) to their filled GDS. `make signoff` rebuilds all
of it, releases 1.0 and 1.1 first with their own checks and then releases 1.5, 1.2 and 1.4 side by side, and runs the
whole sign-off of release 1.5 (`tiadc_cal_spares`) and of release 1.4 (`tiadc_cal_640_lp`), each followed by its own
checks, views, view checks, lane report and fill bound, with the aligner testbench on release 1.5's final netlist
(`make align-gate`) and on release 1.1's between them, and on release 1.4's at 6.25 ns after it. Release 1.5's own
checks include the spare check (`scripts/check_spares.tcl`) and the spare list (`doc/spares.csv`). Release 1.4's
whole sign-off is followed by the clock-gating checks (`make gate-checks`), the power by unit, clock and layout cause
(`make power-breakdown`) and the gates' enable duty on the workload (`make gate-duty`). Releases 1.2 and 1.3 are
rebuilt but not signed off again: their records, R11 and R12 (and R12h, R12i and R13c, which repeated them from clean
clones), stand for them. Single steps: `make release15-gds`, `make RELEASE=1.5 BUILD=build/spares views` and the like
for release 1.5, `RELEASE=1.3 BUILD=build/eco_align` for release 1.3, `GRADE=640 BUILD=build/640` for release 1.2 and
`GRADE=640lp BUILD=build/640lp` for release 1.4; `make align`, `make align-skewed`, `make align-release-1.1` for the
aligner testbench; `make units` for the unit testbenches and the core reset pulse bench, with the skewed runs that
must fail. `SIGNOFF_JOBS` sets the sign-off's job count (the layout steps keep `THREADS`, 4, at which they repeat
exactly).

The project needs the machine's `signoff` command (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD for pictures and the lane report, KLayout, Verilator,
Python 3 with NumPy, `patch`, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and is rebuilt from
the committed files.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.1) |
| `eco/` | the aligner patch, and the committed first round of each grade's lane trim (empty for release 1.4) |
| `tb/`, `tests/` | top-level and unit testbenches, the aligner testbench (`tb/align`), own-check benches |
| `model/` | bit-exact reference model and the convergence run |
| `doc/` | specification, interface, integration notes, design review, the spare list |
| `constraints/` | SDC by mode, and the synthesis constraints of release 1.4's clock gating |
| `flow/`, `tools/` | layout scripts and settings, the lane trim, the fill, release 1.3's ECO and release 1.5's spare cells; tool include and synthesis script |
| `scripts/` | own checks: floorplan and scan, reset X, scan shift, lane report, views, the ECO's removed cells, spare cells and their list, clock-gating checks, power breakdown and gate duty |
| `signoff/` | sign-off configurations, the locked limits, and `pending`, the list of open items |
| `runs/` | run table and records |
