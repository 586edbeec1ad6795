# tiadc_cal

tiadc_cal is the background mismatch-calibration block of a four-way interleaved 12-bit, 533 MS/s ADC in IHP
SG13G2. Each 7.5 ns core cycle it takes one sample from each of four source-synchronous lanes, subtracts a known
dither and each phase's offset, filters phases 1 to 3 with a 3-tap polyphase equalizer so that they match phase 0,
and returns four corrected samples on a 48-bit stream that never stalls, exactly 8 cycles after the FIFO read. In the
background it captures 512-cycle blocks into ping-pong SRAM banks, correlates the residual dither at eight lags per
phase, and updates taps, offsets, dither gains and per-phase dither trims once per 768-cycle analysis period. A
144-bit bus from the trigger engine passes north to south through two pipeline stages.

The delivered block is release 1.6: the RTL with five faults of the earlier releases mended, laid out again from
synthesis in the frozen outline with the same floorplan, memories, pins, power grid and scan architecture, its lanes
trimmed on the routed layout, release 1.5's set of spare cells placed on it so that a later fix of a few tens of gates
changes only the metal layers, and no shape on TopMetal2, which belongs to the chip. A second grade serves a 640 MS/s
converter: the core and lane clocks run at 6.25 ns, and the same RTL, outline, floorplan, memories, pins, grid and scan
architecture are implemented again with clock gates inferred by synthesis on the registers that hold their value, as
release 1.7. Both are built by `make` from `rtl/`. Releases 1.0 to 1.5, with release 1.3's functional ECO
(`flow/eco_align.mk`, `eco/aligner_start.patch`) and release 1.2's flow, are built by `make` at commit b727b02; their
scripts stay in the tree, outside the build and CI. RTL freeze is declared in the specification. Open items stand in
`signoff/pending` and in the design review.

![Routed layout of release 1.6, run R15: the four capture memories in the corners, the sums memory east of the bus column, the replica memory in the north-west, the bus column down the middle, lane pins on the west edge and the sample stream on the east](runs/img/r15_routed.png)

## Releases

| Release | Commit | Run | Verdict | Known faults |
|---|---|---|---|---|
| 1.6, 533 MS/s, delivered, with spare cells | bff8c2c | R16c, R16d | SIGNOFF PASS, 32 checks, figures recorded (R16d); not yet run with `--release` | the constraints view's shift hold at fast 9 ps off the sign-off (view check fails) |
| 1.6 as first laid out | 9f47bec (release run at b7d12e4) | R15g, R15i | SIGNOFF PASS, 32 checks (R15g); rebuilt from a clean clone, `--release` PASS, 33 checks (R15i) | utilization 0.5402, over the floorplan check's band |
| 1.7, 640 MS/s grade, clock-gated | bff8c2c | R16c | laid out again (R16c), whole sign-off not yet run; power on the workload estimated at 72.3 mW | none known; not signed off |
| 1.7 as first laid out | 9f47bec (sign-off at cab0b6e, release run at b7d12e4) | R15g, R15h, R15i | SIGNOFF OPEN, 27 checks passed, open: DRC (TM2.c, the density rules that its locked limits then ran) and goals (power 75.42 mW against 73.7) (R15h, R15i) | the power goal missed |
| 1.5, 533 MS/s, with spare cells | 2e0199f (layout of e73fb96) | R14d, R14e | SIGNOFF PASS, 32 checks (R14d); rebuilt from a clean clone, SIGNOFF PASS, 32 checks, and `--release` PASS, 33 checks, every figure equal (R14e) | the five RTL faults below and the TopMetal2 fill (fixed in 1.6) |
| 1.4, 640 MS/s grade, clock-gated | 6c1237a (layout of d1071c7) | R13b, R13c, R14e | SIGNOFF PASS, 29 checks (R13b); rebuilt from a clean clone, SIGNOFF PASS and `--release` PASS, 30 checks, every figure equal (R13c); rebuilt byte for byte and SIGNOFF PASS, 30 checks, again at 2e0199f (R14e) | as release 1.5 (fixed in 1.7) |
| 1.3, 533 MS/s | 8d690b7 (layout of f7dbb05) | R12, R12i | `--release`: SIGNOFF PASS, 32 checks (R12); rebuilt byte for byte, SIGNOFF PASS and `--release` PASS again at 3126d6a (R12i) | as release 1.5 |
| 1.2, 640 MS/s grade | 84c4502 | R11, R12h | SIGNOFF PASS, and `--release` PASS (R11); rebuilt and SIGNOFF PASS again at ca33422 (R12h) | as release 1.5 |
| 1.1, 533 MS/s | 2fd70f3 | R09, R12i | SIGNOFF PASS, and `--release` PASS (R09); rebuilt and SIGNOFF PASS again at daafd9d (R12i) | the aligner starts a cycle late in some lane phases (fixed in 1.3); the ring, epoch and fill faults of release 1.5 |
| 1.0, 533 MS/s | ed2f6a9 | R08 | SIGNOFF PASS | lane 3 on the edge of its capture window (fixed in 1.1), the aligner as in 1.1; the ring and epoch faults of release 1.5 |

The five RTL faults, mended in releases 1.6 and 1.7: a ring packet arriving while another waited in the receive
buffer was mixed with it and the mixture executed; a request for this node taken during a core reset stopped the
ring for every other node; a skewed ring reset could make the node execute a write addressed to the next one; a
finished block 16 epoch events old was taken as current; and in releases 1.2 to 1.5 the aligner's first wake cycle
could read a FIFO level from before the flush, so that the stream stayed off. Releases 1.1 to 1.5 also fill and
obstruct TopMetal2 outside 12 channels. Each run record in `runs/` gives the figures, report lines, pictures and
whatever failed or went unchecked.

## Targets and results of release 1.6

Run R16 laid release 1.6 out again from synthesis at high effort with a clock tree slew aim of 0.12 ns and an ECO that
keeps cells off the first site beside the memories' side edges (commit bff8c2c): it places at 0.538, has 33,707 cells
after synthesis (the sign-off's count), func setup +0.972 ns and hold +0.091 ns at the worst corners, draws 67.62 mW,
and its whole sign-off gave SIGNOFF PASS, 32 checks (R16d). The project's view check of the constraints then failed
in shift mode at fast (hold 0.082 ns in the view against 0.091 ns at the sign-off, beyond 5 ps), a listed miss below,
and the lane reports and fill bound were not run on this layout. The table below still gives R15g's figures of the first
layout, since R16's own checks, views and lane reports of the new layout are not yet recorded.

Figures are from run R15g, the whole sign-off of `tiadc_cal_spares` on release 1.6's final layout (commit 9f47bec)
with its own checks, views, lane reports and fill bound, at 7.5 ns. R15i, the release run from a clean clone of
b7d12e4, rebuilt the same layout byte for byte, gave every figure again, and `signoff run --release` gave SIGNOFF
PASS.

| Target (specification) | Result | Run |
|---|---|---|
| Four samples per core cycle, stream never stalls; one block per 1,024 cycles at most; bus exactly two cycles | 4.000 samples per cycle; 768 cycles per block; 2 cycles | bench test=workload, R15g |
| 4 to 5 cycles from the last lane's capture edge to edge 1 in every lane phase (11 to 12 to `sample_data`) | 4.062 to 5.000 cycles, 179 configurations on the final netlist at 7.5 ns, 0 failed | `make align-gate`, R15g |
| Every run of the testbench, on the RTL and on the netlists | every run passes on the RTL (17 items) and on the synthesized and the final netlist (18 items) | sign-off bench and gate simulation, R15g |
| The five faults of release 1.5 mended, each with a test that failed before | ring node, correlator and aligner tests pass on the RTL and fail on the RTL before the repairs; the locked ring and reset tests pass | `make units`, `make wake`, bench, R15 |
| Spare cells of the kinds a small fix uses, about 1% of the standard-cell area | 19 clusters: 437 logic spares, 19 scan flops, 475 tie cells; 8,929 um2, 1.30% of the layout's 689,161 um2 before them | R15g |
| Spares on a grid and at the control logic, in both halves | farthest register from a logic spare of each kind 373 to 422 um (510 to 534 um for the bus stages), from a spare flop 553 um | `scripts/spare_list.py`, R15g |
| No spare in the bus column, a memory pin strip or a lane band; no spare pin under another net's Metal1 or Metal2; one stub a spare | 931 cells, 1,957 pins, 475 tie nets, 17 clock nets: no fault; a spare flop moved into the bus column fails the check | `scripts/check_spares.tcl`, R15g and its fault |
| The spare step's own ceilings on its routed layout | 931 cells added, none removed, resized or moved, 492 nets routed; ports, pins, outline, placement and clock trees kept, the 19 spare flops' clock sinks excepted | frozen and goals, R15g |
| Placed utilization 0.50 to 0.54 in the frozen outline | 0.5402, a listed miss (`floorplan-533-utilization`) | floorplan check, R15g |
| Size | 34,130 cells after synthesis, 42,350 placed | R15g |
| Setup at every corner with OCV, both modes | func +0.907 / +1.488 / +1.448 ns, shift +23.19 / +23.77 / +24.01 ns at slow / typ / fast, TNS 0 | R15g |
| Hold at slow, typical and fast | func +0.314 / +0.184 / +0.109 ns, shift +0.343 / +0.191 / +0.109 ns | R15g |
| Lane capture skew 150 ps, insertion 0.6 to 1.2 ns, spread 0.3 ns, both corners | every lane inside on both library releases: fast 0.637 to 0.873 ns, slow 0.918 to 1.157 ns with the kit's libraries, skew 14 ps or less | R15g, sign-off parasitics |
| core_clk skew 0.6 ns, insertion 2.7 ns at slow | 0.296 ns skew, 1.571 ns insertion (sign-off's libraries); 0.300 and 1.588 ns (kit's) | R15g, sign-off parasitics |
| Static IR drop 2.5% per rail | 0.117% (`VDD`), 0.093% (`VSS`) | R15g |
| DRC and LVS clean | 0 markers, the kit's density rules left out (every layer of the block within the kit's limits in the density table, TopMetal2 left to the chip); LVS clean | R15g, `make fill` |
| Nothing of the block on TopMetal2 | no TopMetal2 shape in the GDS, no obstruction or pin in the LEF | `make views-check`, R15g |
| Equivalence | final netlist proved equal to the synthesized one, spares driving nothing (sign-off); the synthesized netlist equal to the RTL (equivalence checker) | R15g |
| Mutants (26 of 30, 14 of 20 in control logic) | 26 of 30, 18 of 20 by the own bench alone, which binds at a release; 28 of 30, 20 of 20 with the core reset pulse and flush benches | R15g |
| Coverage 90% of lines and branches | 99.2% of lines, 98.9% of branches | R15g |
| Power on the workload | 68.37 mW (release 1.5: 68.90) | R15g |
| Hand-off views checked against the layout | every view within its tolerance, the constraints within 0.1 ps of the sign-off at every corner, the models within 3.7 ps | R15g, `make views-check` |
| Fill bounded in its timing effect | with the fill as grounded metal, func setup at slow +0.811 ns (from +0.906), shift hold at fast +0.104 ns, every lane figure within 1 ps | R15g, `make fill-effect` |

## Targets and results of release 1.7, the 640 MS/s grade

Run R16 laid release 1.7 out again with the clock tree slew aim of 0.12 ns, the memory-edge ECO and capture wires set
from its own lane reports (commit bff8c2c): 0.535 placed, func setup +0.288 ns and hold +0.093 ns on the sign-off's
parasitics after the trim, every lane inside the window untrimmed, and an estimated 72.3 mW on the workload. Its whole
sign-off has not been run, so the table below gives R15h's figures of the first layout. The grade's locked limits no
longer run the kit's density rules, so TM2.c is no longer judged.

Figures are from run R15h, the whole sign-off of `tiadc_cal_640_lp` on release 1.7's final layout (commit 9f47bec), at
6.25 ns, run again at cab0b6e once the power miss was listed; R15g's run of it had the same figures. Release 1.4's figures are in its record, R13.

| Target (specification) | Result | Run |
|---|---|---|
| Four samples per core cycle, stream never stalls; one block per 1,024 cycles at most; bus exactly two cycles | 4.000 samples per cycle; 768 cycles per block; 2 cycles | bench test=workload at 6.25 ns, R15h |
| 4 to 5 cycles from the last lane's capture edge to edge 1, every lane phase | 4.062 to 5.000 cycles on the final netlist, 179 configurations, 0 failed | `make align-gate` at 6.25 ns, R15h |
| Every run of the testbench on the RTL, the synthesized and the final netlist | every run passes (17 and 18 items) | sign-off bench and gate simulation, R15h |
| Power on the workload: 73.7 mW at most | 75.42 mW (release 1.4: 73.03), 15.74 mW of it in the memories: missed, a pending row | R15h, `make power-breakdown` |
| Placed utilization 0.50 to 0.54 in the frozen outline | 0.535 (release 1.4: 0.533) | floorplan check, R15h |
| Size: 60,000 cells at most | 32,297 after synthesis, 39,610 placed | R15h |
| Setup and hold at every corner, both modes | func setup +0.208 / +1.483 / +1.444 ns, hold +0.251 / +0.182 / +0.095 ns at slow / typ / fast; shift hold +0.084 ns | R15h |
| Clock-gating checks at slow and fast, both modes | 190 inferred gates: setup +0.382 ns, hold +0.267 ns at the worst | `make gate-checks`, R15h |
| Lane capture skew 150 ps, insertion 0.6 to 1.2 ns, spread 0.3 ns, both corners | every lane inside on both library releases: 0.619 to 1.176 ns (kit's), skew 30 ps or less | R15h |
| core_clk skew 0.6 ns, insertion 2.7 ns at slow | 0.452 and 1.661 ns (sign-off's libraries); 0.463 and 1.680 ns (kit's) | R15h |
| Static IR drop 2.5% per rail; DRC and LVS | 0.100% (`VDD`), 0.110% (`VSS`); 0 markers but TM2.c, the kit's TopMetal2 density, which the grade's locked limits turn on (pending); LVS clean | R15h |
| Nothing of the block on TopMetal2 | no TopMetal2 shape in the GDS, no obstruction or pin in the LEF | `make views-check`, R15h |
| Equivalence | placed netlist proved equal to the RTL with the gates as enables (equivalence checker, `make equiv`); final netlist equal to the synthesized one (sign-off) | R15h |
| Mutants (26 of 30, 14 of 20); coverage 90% | 27 of 30, 19 of 20 by the own bench alone; 28 of 30, 20 of 20 with the core reset pulse and flush benches; 98.4% of lines, 97.5% of branches | R15h |
| Views checked; fill bounded in its timing effect | every view within its tolerance, the constraints within 1 ps of the sign-off at every corner; with fill as grounded metal setup at slow +0.055 ns (from +0.207), hold +0.085 ns, lanes within 5 ps | R15h |

## Open

- Matching the dither response does not identify timing skew, so with skew and bandwidth mismatch the gain and
  timing spur rises from -39.0 to -34.6 dBc in the model (review W3).
- IR drop at the chip's TopMetal2 crossings is an own estimate at an assumed grid with ideal vias (W11).
- The sign-off times the block without its fill, whose effect is bounded by the project's own extraction (H3). The
  lane nets run on Metal5 in places, so the chip's TopMetal2 metal can lie inside the keep-out that the block holds
  for its own fill, and its effect on the lane figures is not in that bound.
- The flow reads the kit's release of the cell libraries and the sign-off an earlier one; the lane window is judged on
  both (H6).
- Release 1.7's synthesis builds lane 0's ready as a gate on the `lane0_rst_n` pin, so the raw reset reaches the read
  counts and the aligner's registers. The aligner samples lane resets as data by design, and the path is a listed
  crossing of scheme other, which the sign-off does not verify (R15f, R15h).
- The lane trim has no check of where the router joins a clone leaf's input to its capture wire. In R15c and R15d a
  clone was joined to a turn of the wire 0.3 ns ahead of its end, which only the sign-off's hold on the scan paths
  between capture flops showed.
- A realign that reaches the core domain in the first two cycles of a wake costs a failed search, and edge 1 then
  comes 80 to 131 cycles after the realign, before and after the aligner's repair. This was seen while exploring with
  the wake testbench and is not one of its checks.
- Release 1.7's last whole sign-off (R15h) missed the grade's power goal, 75.42 mW against 73.7 mW, because the clock
  tree builder met its default slew aim with larger leaves. The new layout (R16c) takes a slew aim of 0.12 ns and
  estimates 72.3 mW, but its whole sign-off and both grades' release runs on R16's layouts are not yet run, so the row
  `tiadc_cal_640_lp:goals:power_mw` stays.
- Release 1.6's constraints view of R16's layout reads shift hold at fast 9 ps under the sign-off, and the view check
  fails on it (R16d); its cause is not known yet.
- The capture wires' delays follow the routing around them: a 0.1 um change of the memories' halo moved lanes by up
  to 0.2 ns (R16b), so any change ahead of routing needs the lane reports read again.
- The fill costs release 1.7 0.152 ns of setup at slow on a path it did not touch (bound +0.055 ns, R15h).
- The layout tool and the sign-off read an output delay with a reference pin differently, so the grade's typical-corner
  constraint view read less setup than the sign-off on the sample stream's outputs in releases 1.2 and 1.4 (38 and
  67 ps). In release 1.7 the worst typical path is a lane input and the view agrees with the sign-off within 1 ps, so
  the check passes and its listed row is gone.
- Two mutants of a lane's write-side reset synchronizer (S7) are caught by the core reset pulse bench, an extra bench
  that a release's count leaves out, so the figures at a release still keep them (R12g).
- The equivalence checker proves release 1.6's synthesized netlist and release 1.7's placed netlist equal to the RTL;
  the final netlists are held to the synthesized ones by the sign-off's equivalence, and the checker was not run on
  them (it did not decide release 1.3's, R12).
- Release 1.6's spare flops sit on the last level of the core_clk tree but a leaf buffer early in 11 of 19 cases, since
  nearly every leaf drives 8 registers; the 17 clock nets that took them were routed again (R15g).
- The grid was laid out for 412 um each way, the reach of 1.2 ns of wire at slow. The farthest register from a logic
  spare of each kind is 373 to 422 um away but the bus stages (510 to 534 um), and from a spare flop 553 um (R15g).
- A metal-only change must keep release 1.6's Activ and GatPoly fill, but the fill script redraws every layer; that
  step is not built yet (integration notes, Metal-only changes).
- The 640 MS/s grade (release 1.7) has no spare cells.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs five groups side by side: the sign-off's lock, design, bench, coverage and mutants checks of both grades'
RTL, and the lock, design and bench checks of release 1.6's configuration; the aligner testbench at both periods with
its skewed runs, the wake testbench, and the unit testbenches with the ring node, flush and core reset pulse benches
and their skewed runs; and for each grade the flow through placement with its gates, the equivalence of the placed
netlist with the RTL and the early sign-off, with the reset X check of the 533 MS/s placement. The test took 7 min 37 s on a clean
clone of bff8c2c with an empty home, beside a whole sign-off with 8 jobs.

`make` builds release 1.6 (`build/` to the trimmed layout, then `build/spares`) and release 1.7 (`build/640lp`) to
their filled GDS. `make signoff` builds both side by side and runs the whole sign-off of release 1.6
(`tiadc_cal_spares`) and of release 1.7 (`tiadc_cal_640_lp`), each followed by its own checks, views, view checks,
lane report and fill bound, and the aligner testbench on each final netlist (`make align-gate`, at 6.25 ns for
release 1.7). Release 1.6's own checks include the spare check (`scripts/check_spares.tcl`) and the spare list
(`doc/spares.csv`). Release 1.7's whole sign-off is followed by the clock-gating checks (`make gate-checks`), the
power by unit, clock and layout cause (`make power-breakdown`) and the gates' enable duty on the workload (`make
gate-duty`). Single steps: `make release16-gds`, `make RELEASE=1.6 BUILD=build/spares views` and the like for release
1.6, `GRADE=640lp BUILD=build/640lp` for release 1.7; `make align`, `make align-skewed`, `make wake` for the aligner;
`make units` for the unit testbenches and the own benches, with the skewed runs that must fail. `SIGNOFF_JOBS` sets the
sign-off's job count (the layout steps keep `THREADS`, 4, at which they repeat exactly).

The project needs the machine's `signoff` command (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD for pictures and the lane report, KLayout, Verilator,
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and is rebuilt from the
committed files.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the committed first round of each grade's lane trim, and release 1.3's aligner patch (outside the build) |
| `tb/`, `tests/` | top-level and unit testbenches, the aligner testbench (`tb/align`), the ring node, wake and flush testbenches and own-check benches (`tests/`) |
| `model/` | bit-exact reference model and the convergence run |
| `doc/` | specification, interface, integration notes, design review, the spare list |
| `constraints/` | SDC by mode, and the synthesis constraints of release 1.7's clock gating |
| `flow/`, `tools/` | layout scripts and settings, the lane trim, the fill and the spare cells, and release 1.3's ECO (outside the build); tool include and synthesis script |
| `scripts/` | own checks: floorplan and scan, reset X, scan shift, lane report, views, the ECO's removed cells, spare cells and their list, clock-gating checks, power breakdown and gate duty |
| `signoff/` | sign-off configurations, the locked limits, and `pending`, the list of open items |
| `runs/` | run table and records |
