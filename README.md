# tiadc_cal

tiadc_cal is the background mismatch-calibration block of a four-way interleaved 12-bit, 533 MS/s ADC in IHP
SG13G2. Each 7.5 ns core cycle it takes one sample from each of four source-synchronous lanes, subtracts a known
dither and each phase's offset, filters phases 1 to 3 with a 3-tap polyphase equalizer so that they match phase 0,
and returns four corrected samples on a 48-bit stream that never stalls, exactly 8 cycles after the FIFO read. In the
background it captures 512-cycle blocks into ping-pong SRAM banks, correlates the residual dither at eight lags per
phase, and updates taps, offsets, dither gains and per-phase dither trims once per 768-cycle analysis period. A
144-bit bus from the trigger engine passes north to south through two pipeline stages.

The delivered block is release 1.3: release 1.1's final layout (release 1.0 with a trim of the lane capture branches
and the kit's fill) with the aligner's start fixed by a functional ECO. A second grade serves a 640 MS/s converter:
the core and lane clocks run at 6.25 ns, and the same outline, floorplan, memories, pins, grid and scan architecture
are implemented again under their own sign-off configuration, first as release 1.2 and now as release 1.4, whose
synthesis infers clock gates on the registers that hold their value and saves 8.9 mW on the workload. The delivered
block and the grade carry the same aligner patch (`eco/aligner_start.patch`), which make applies to a copy of the RTL
in `build/640/rtl`; `rtl/` stays release 1.1's. RTL freeze is declared in the specification. Open items stand in
`signoff/pending` and in the design review.

![Routed layout of release 1.3, run R12: the four capture memories in the corners, the sums memory east of the bus column, the replica memory in the north-west, the bus column down the middle, lane pins on the west edge and the sample stream on the east](runs/img/r12_routed.png)

## Releases

| Release | Commit | Run | Verdict | Known faults |
|---|---|---|---|---|
| 1.4, 640 MS/s grade, clock-gated | 6c1237a (layout of d1071c7) | R13b, R13c | SIGNOFF PASS, 29 checks (R13b); rebuilt from a clean clone, SIGNOFF PASS and `--release` PASS, 30 checks, every figure equal (R13c) | none |
| 1.3, 533 MS/s, delivered | 8d690b7 (layout of f7dbb05) | R12, R12i | `--release`: SIGNOFF PASS, 32 checks (R12); rebuilt byte for byte, SIGNOFF PASS and `--release` PASS again at 3126d6a (R12i) | none |
| 1.2, 640 MS/s grade | 84c4502 | R11, R12h | SIGNOFF PASS, and `--release` PASS (R11); rebuilt and SIGNOFF PASS again at ca33422 (R12h) | none |
| 1.1, 533 MS/s | 2fd70f3 | R09, R12i | SIGNOFF PASS, and `--release` PASS (R09); rebuilt and SIGNOFF PASS again at daafd9d (R12i) | the aligner starts a cycle late in some lane phases (fixed in 1.3) |
| 1.0, 533 MS/s | ed2f6a9 | R08 | SIGNOFF PASS | lane 3 on the edge of its capture window (fixed in 1.1), the aligner as in 1.1 |

Each run record in `runs/` gives the figures, report lines, pictures and whatever failed or went unchecked. `make`
still rebuilds releases 1.0 and 1.1 byte for byte, and releases 1.2 and 1.3 as recorded.

## Targets and results of release 1.3

Figures are from run R12, the release run from a clean clone: the whole sign-off of `tiadc_cal_eco_align` on release
1.3's final layout (commit f7dbb05) and `signoff run --release` on the same build (commit 8d690b7, SIGNOFF PASS), at
7.5 ns.

| Target (specification) | Result | Run |
|---|---|---|
| Four samples per core cycle, stream never stalls; one block per 1,024 cycles at most; bus exactly two cycles | 4.000 samples per cycle; 768 cycles per block; 2 cycles | bench test=workload on the patched RTL, R12 |
| 4 to 5 cycles from the last lane's capture edge to edge 1 in every lane phase (11 to 12 to `sample_data`) | 4.062 to 5.000 cycles over 4,496 configurations at 7.5 and at 6.25 ns; 179 configurations on the final netlist, 0 failed | `make align`, `make align-gate`, R12 |
| Every run of the testbench, on the RTL and on the netlists | every run passes on the patched RTL (17 items) and on the synthesized and the final netlist (18 items) | sign-off bench and gate simulation, R12 |
| Calibration state bit-exact with the reference model | passes | bench test=state, R12 |
| Size, and the ECO's own ceilings | 34,066 cells after synthesis, 41,429 placed; 142 added, 133 removed, none resized or moved, 379 nets routed again | R12 |
| Release 1.1's outline, pins and clock trees kept | kept (frozen check) | R12 |
| Setup at every corner with OCV, both modes | func +0.428 / +1.488 / +1.463 ns, shift +23.02 / +23.67 / +23.90 ns at slow / typ / fast, TNS 0; the aligner's new paths are the worst at slow | R12 |
| Hold at slow, typical and fast | func +0.306 / +0.183 / +0.108 ns, shift +0.334 / +0.188 / +0.093 ns | R12 |
| Lane capture skew 150 ps, insertion 0.6 to 1.2 ns, spread 0.3 ns, both corners | every lane figure within 1 ps of release 1.1's on both library releases: fast 0.626 to 0.645 ns, slow 1.134 to 1.185 ns with the kit's libraries, skew 34 ps or less | R12, sign-off parasitics |
| core_clk skew 0.6 ns, insertion 2.7 ns at slow | 0.259 ns skew, 1.586 ns insertion (sign-off's libraries); 0.266 and 1.605 ns (kit's) | R12, sign-off parasitics |
| Static IR drop 2.5% per rail | 0.128% (1.53 mV) | R12 |
| DRC with the density rules, and LVS clean | 0 markers, LVS clean | R12 |
| Equivalence | final netlist proved equal to the synthesized one (sign-off); the synthesized one to the patched RTL and the old netlist with the patch to the synthesized one (equivalence checker, `make`); the final netlist itself undecided by the equivalence checker | R12 |
| Mutants (26 of 30, 14 of 20 in control logic) | 27 of 30, 19 of 20 at the release bars (R12, survivors S1, S4 and S7 of the review); 28 of 30, 20 of 20 with the core reset pulse bench, which catches S7 (R12g; whole sign-off at 3126d6a, R12i) | R12, R12g, R12i |
| Coverage 90% of lines and branches | 99.2% of lines, 98.8% of branches | R12 |
| Power on the workload | 68.7 mW, 13.6 mW of it in the memories | R12 |
| Hand-off views checked against the layout | every view within its tolerance, the constraints within 0.1 ps of the sign-off at every corner; against release 1.1 only the netlist, GDS, SPEF and timing differ (integration notes) | R12, `make views-check` |
| Fill bounded in its timing effect | with the fill as grounded metal, func setup at slow +0.188 ns (from +0.427), hold at fast +0.109 ns, every lane figure within 1 ps | R12, `make fill-effect` |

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
  equivalence of the final netlist with the synthesized one stands for that link (R12).
- Release 1.3's new aligner paths are its worst at the slow corner (+0.428 ns, release 1.1's worst +1.004 ns), since
  the new cells are kept out of the lane capture wires' bands and were only resized (review E1, R12).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It makes the patched RTL copy and runs five groups side by side: the sign-off's lock, design, bench, coverage and
mutants checks of both grades, the lock and design checks of release 1.1's configuration and the lock, design and
bench checks of release 1.3's; the aligner testbench on the patched RTL, its listed miss on release 1.1's, and the
lock, design and bench checks of release 1.4's configuration; the flow through placement of both grades with its
gates, equivalence and the early sign-off; and the same for release 1.4, with its inferred clock gates. The test
took 10 min 12 s on a clean clone of 49623e2 with an empty home (14 min 21 s at facc3f1 with a sign-off beside it).

`make` builds releases 1.0 and 1.1 (`build/`), release 1.3 (`build/eco_align`), the grade as release 1.2
(`build/640`) and as release 1.4 (`build/640lp`) to their filled GDS. `make signoff` rebuilds all of it, runs release
1.1's own checks, and then the whole sign-off of release 1.3 and of release 1.4 (`tiadc_cal_640_lp`), each followed by
its own checks, views, view checks, lane report and fill bound, with the aligner testbench on release 1.3's final
netlist (`make align-gate`) and on release 1.1's between them, and on release 1.4's at 6.25 ns after it. Release
1.4's own checks run on its final netlist, and its whole sign-off is followed by the clock-gating checks (`make
gate-checks`), the power by unit, clock and layout cause (`make power-breakdown`) and the gates' enable duty on the
workload (`make gate-duty`). Release 1.2 is rebuilt but not signed off again: its record, R11 (and R12h, which
repeated it from a clean clone), stands for it. Single steps: `make release13-gds`, `make RELEASE=1.3
BUILD=build/eco_align views` and the like for release 1.3, `GRADE=640 BUILD=build/640` for release 1.2 and
`GRADE=640lp BUILD=build/640lp` for release 1.4; `make align`, `make align-skewed`, `make align-release-1.1` for the
aligner testbench; `make units` for the unit testbenches and the core reset pulse bench, with the skewed runs that
must fail.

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
| `doc/` | specification, interface, integration notes, design review |
| `constraints/` | SDC by mode, and the synthesis constraints of release 1.4's clock gating |
| `flow/`, `tools/` | layout scripts and settings, the lane trim, the fill and release 1.3's ECO; tool include and synthesis script |
| `scripts/` | own checks: floorplan and scan, reset X, scan shift, lane report, views, the ECO's removed cells, clock-gating checks, power breakdown and gate duty |
| `signoff/` | sign-off configurations, the locked limits, and `pending`, the list of open items |
| `runs/` | run table and records |
