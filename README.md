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
the list below and in the design review; `signoff/pending`, the sign-off's list of open rows, is empty.

![Final layout of release 1.6, run R17d: the four capture memories in the corners, the sums memory east of the bus column, the replica memory in the north-west, the bus column down the middle, lane pins on the west edge and the sample stream on the east](runs/img/r17_routed.png)

## Releases

| Release | Commit | Run | Verdict | Known faults |
|---|---|---|---|---|
| 1.6, 533 MS/s, delivered, with spare cells | bff8c2c (release runs at 94259e8 and f48ef23) | R16c, R16d, R17d, R17f | SIGNOFF PASS, 32 checks, figures recorded (R16d); rebuilt from an empty build folder, `--release` PASS, 33 checks, every figure equal (R17d); rebuilt byte for byte from a clean clone, `--release` PASS (R17f) | none known |
| 1.6 as first laid out | 9f47bec (release run at b7d12e4) | R15g, R15i | SIGNOFF PASS, 32 checks (R15g); rebuilt from a clean clone, `--release` PASS, 33 checks (R15i) | utilization 0.5402, over the floorplan check's band |
| 1.7, 640 MS/s grade, clock-gated | bff8c2c (sign-off at b9555dc, release runs at 94259e8 and f48ef23) | R16c, R17b, R17e, R17f | rebuilt from an empty build folder, SIGNOFF PASS, 29 checks, figures recorded (R17b); `--release` PASS, 30 checks (R17e); rebuilt byte for byte from a clean clone, `--release` PASS, 30 checks (R17f) | none known |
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

Release 1.6 is laid out from synthesis at high effort with a clock tree slew aim of 0.12 ns and an ECO that keeps
cells off the first site beside the memories' side edges (layout of commit bff8c2c, run R16c). Figures are from run
R17d, the whole sign-off of `tiadc_cal_spares` with `--release` on that layout, rebuilt from an empty build folder
(commit 94259e8), with its own checks, views, lane reports and fill bound, at 7.5 ns; its record check compared every
figure with R16d's `--record` run of the same layout. The fill bound is from f48ef23, which runs its timing as the
sign-off reads the constraints.

| Target (specification) | Result | Run |
|---|---|---|
| Four samples per core cycle, stream never stalls; one block per 1,024 cycles at most; bus exactly two cycles | 4.000 samples per cycle; 768 cycles per block; 2 cycles | bench test=workload, R17d |
| 4 to 5 cycles from the last lane's capture edge to edge 1 in every lane phase (11 to 12 to `sample_data`) | 4.062 to 5.000 cycles, 179 configurations on the final netlist at 7.5 ns, 0 failed | `make align-gate`, R17d |
| Every run of the testbench, on the RTL and on the netlists | every run passes on the RTL (17 items) and on the synthesized and the final netlist (18 items) | sign-off bench and gate simulation, R17d |
| The five faults of release 1.5 mended, each with a test that failed before | ring node, correlator and aligner tests pass on the RTL and fail on the RTL before the repairs; the locked ring and reset tests pass | `make units`, `make wake`, bench, R15 |
| Spare cells of the kinds a small fix uses, about 1% of the standard-cell area | 20 clusters: 460 logic spares, 20 scan flops, 500 tie cells; 9,399 um2, 1.38% of the layout's 682,810 um2 before them | R17d |
| Spares on a grid and at the control logic, in both halves | farthest register from a logic spare of each kind 331 to 387 um (484 to 523 um for the bus stages), from a spare flop 442 um (565 um) | `scripts/spare_list.py`, R17d |
| No spare in the bus column, a memory pin strip or a lane band; no spare pin under another net's Metal1 or Metal2; one stub a spare | 980 cells, 2,060 pins, 500 tie nets, 20 clock nets: no fault; a spare flop moved into the bus column fails the check | `scripts/check_spares.tcl`, R17d and its fault |
| The spare step's own ceilings on its routed layout | 980 cells added, none removed, resized or moved, 520 nets routed; ports, pins, outline, placement and clock trees kept, the 20 spare flops' clock sinks excepted | frozen and goals, R17d |
| Placed utilization 0.50 to 0.54 in the frozen outline | 0.538 | floorplan check, R17d |
| Size | 33,707 cells after synthesis, 42,253 placed | R17d |
| Setup at every corner with OCV, both modes | func +0.972 / +1.483 / +1.459 ns, shift +22.24 / +23.42 / +23.98 ns at slow / typ / fast, TNS 0 | R17d |
| Hold at slow, typical and fast | func +0.308 / +0.186 / +0.103 ns, shift +0.315 / +0.171 / +0.091 ns | R17d |
| Lane capture skew 150 ps, insertion 0.6 to 1.2 ns, spread 0.3 ns, both corners | every lane inside on both library releases: fast 0.606 to 0.914 ns, slow 0.878 to 1.166 ns with the kit's libraries, skew 56 ps or less; lane 1 is 6 ps inside at fast (kit's) | R17d, sign-off parasitics |
| core_clk skew 0.6 ns, insertion 2.7 ns at slow | 0.354 ns skew, 1.715 ns insertion (sign-off's libraries); 0.359 and 1.731 ns (kit's) | R17d, sign-off parasitics |
| Static IR drop 2.5% per rail | 0.091% (`VDD`), 0.093% (`VSS`) | R17d |
| DRC and LVS clean | 0 markers, the kit's density rules left out (every layer of the block within the kit's limits in the density table, TopMetal2 left to the chip) and, in the release run, its extra rules (run on the same layout in R16d, 0 markers); LVS clean | R17d, `make fill` |
| Nothing of the block on TopMetal2 | no TopMetal2 shape in the GDS, no obstruction or pin in the LEF | `make views-check`, R17d |
| Equivalence | final netlist proved equal to the synthesized one, spares driving nothing (sign-off); the synthesized netlist equal to the RTL (equivalence checker) | R17d |
| Mutants (26 of 30, 14 of 20 in control logic) | 26 of 30, 18 of 20 by the own bench alone, which binds at a release; 28 of 30, 20 of 20 with the core reset pulse and flush benches (RTL unchanged since) | R17d; R15g |
| Coverage 90% of lines and branches | 99.2% of lines, 98.9% of branches | R17d |
| Power on the workload | 67.62 mW (release 1.5: 68.90) | R17d |
| Hand-off views checked against the layout | every view within its tolerance, the constraints within 0.1 ps of the sign-off at every corner, the models within 2.3 ps | R17d, `make views-check` |
| Fill bounded in its timing effect | with the fill as grounded metal, func setup at slow +0.856 ns (from +0.972), shift hold at fast +0.081 ns (from +0.091), every lane figure within 1 ps | f48ef23, `make fill-effect` on R17d's layout |

## Targets and results of release 1.7, the 640 MS/s grade

Release 1.7 is laid out with the clock tree slew aim of 0.12 ns, the memory-edge ECO and capture wires set from its
own lane reports (layout of commit bff8c2c, run R16c). Figures are from run R17b, the whole sign-off of
`tiadc_cal_640_lp` with `--record` on that layout, rebuilt from an empty build folder (commit b9555dc), with its own
checks, views, lane reports and fill bound, at 6.25 ns; R17e, its `--release` run, compared every figure. The grade's
locked limits do not run the kit's density rules. Release 1.4's figures are in its record, R13.

| Target (specification) | Result | Run |
|---|---|---|
| Four samples per core cycle, stream never stalls; one block per 1,024 cycles at most; bus exactly two cycles | 4.000 samples per cycle; 768 cycles per block; 2 cycles | bench test=workload at 6.25 ns, R17b |
| 4 to 5 cycles from the last lane's capture edge to edge 1, every lane phase | 4.062 to 5.000 cycles on the final netlist, 179 configurations, 0 failed | `make align-gate` at 6.25 ns, R17b |
| Every run of the testbench on the RTL, the synthesized and the final netlist | every run passes (17 and 18 items) | sign-off bench and gate simulation, R17b |
| Power on the workload: 73.7 mW at most | 72.70 mW (release 1.4: 73.03), 12.82 mW of it in clock cells and 15.74 mW in the memories | R17b, `make power-breakdown` |
| Placed utilization 0.50 to 0.54 in the frozen outline | 0.535 (release 1.4: 0.533) | floorplan check, R17b |
| Size: 60,000 cells at most | 32,297 after synthesis, 39,443 placed | R17b |
| Setup and hold at every corner, both modes | func setup +0.289 / +1.515 / +1.495 ns, hold +0.279 / +0.168 / +0.093 ns at slow / typ / fast; shift hold +0.101 ns | R17b |
| Clock-gating checks at slow and fast, both modes | 190 inferred gates: setup +0.499 ns, hold +0.270 ns at the worst | `make gate-checks`, R17b |
| Lane capture skew 150 ps, insertion 0.6 to 1.2 ns, spread 0.3 ns, both corners | every lane inside on both library releases: 0.640 to 1.181 ns (kit's), skew 11 ps or less | R17b |
| core_clk skew 0.6 ns, insertion 2.7 ns at slow | 0.459 and 1.681 ns (sign-off's libraries); 0.465 and 1.700 ns (kit's) | R17b |
| Static IR drop 2.5% per rail; DRC and LVS | 0.101% (`VDD`), 0.111% (`VSS`); 0 markers; LVS clean | R17b |
| Nothing of the block on TopMetal2 | no TopMetal2 shape in the GDS, no obstruction or pin in the LEF | `make views-check`, R17b |
| Equivalence | placed netlist proved equal to the RTL with the gates as enables (equivalence checker, `make equiv`); final netlist equal to the synthesized one (sign-off) | R17b |
| Mutants (26 of 30, 14 of 20); coverage 90% | 27 of 30, 19 of 20 by the own bench alone; 28 of 30, 20 of 20 with the core reset pulse and flush benches (R15h, RTL unchanged since); 98.4% of lines, 97.5% of branches | R17b |
| Views checked; fill bounded in its timing effect | every view within its tolerance, the constraints within 0.1 ps of the sign-off at every corner, the models within 2.6 ps; with fill as grounded metal setup at slow +0.243 ns (from +0.289), hold at fast +0.104 ns, lanes within 1 ps | R17b; fill bound f48ef23 |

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
  crossing of scheme other, which the sign-off does not verify (R15f, R15h, R17b).
- The lane trim has no check of where the router joins a clone leaf's input to its capture wire. In R15c and R15d a
  clone was joined to a turn of the wire 0.3 ns ahead of its end, which only the sign-off's hold on the scan paths
  between capture flops showed.
- A realign that reaches the core domain in the first two cycles of a wake costs a failed search, and edge 1 then
  comes 80 to 131 cycles after the realign, before and after the aligner's repair. This was seen while exploring with
  the wake testbench and is not one of its checks.
- The constraints view, its check and the fill bound read the constraints in OpenROAD, as the sign-off does. The
  layout tool reads them through the other branch of the sign-off's helper, which takes the memories' clock pins as
  tree sinks, so in shift mode at fast the flow's own timing reports, the trim's timing and the clock-gating checks
  count the port budgets from another register than the sign-off (release 1.6's shift hold at fast read 9 ps under
  the sign-off there, R16d, R17c).
- Release 1.6's lane 1 lies 6 ps inside the window's lower end at fast with the kit's libraries (74 ps or more with
  the sign-off's, R17d).
- The capture wires' delays follow the routing around them: a 0.1 um change of the memories' halo moved lanes by up
  to 0.2 ns (R16b), so any change ahead of routing needs the lane reports read again.
- The fill costs release 1.6 0.116 ns and release 1.7 0.046 ns of func setup at slow (bounds +0.856 and +0.243 ns,
  f48ef23 on R17's layouts); the sign-off times neither with fill.
- The layout tool and the sign-off read an output delay with a reference pin differently, so the grade's typical-corner
  constraint view, then written by the layout tool, read less setup than the sign-off on the sample stream's outputs
  in releases 1.2 and 1.4 (38 and 67 ps). The view is now written in OpenROAD, and release 1.7's agrees with the
  sign-off within 0.1 ps at every corner (R17b).
- Two mutants of a lane's write-side reset synchronizer (S7) are caught by the core reset pulse bench, an extra bench
  that a release's count leaves out, so the figures at a release still keep them (R12g).
- The equivalence checker proves release 1.6's synthesized netlist and release 1.7's placed netlist equal to the RTL;
  the final netlists are held to the synthesized ones by the sign-off's equivalence, and the checker was not run on
  them (it did not decide release 1.3's, R12).
- Release 1.6's spare flops sit on a leaf net of the core_clk tree in 18 of 20 cases and on the level above, a leaf
  buffer early, in 2, where the leaves nearby drive 8 registers; the 20 clock nets that took them were routed again
  (R17d).
- The grid was laid out for 412 um each way, the reach of 1.2 ns of wire at slow. The farthest register from a logic
  spare of each kind is 331 to 387 um away but the bus stages (484 to 523 um), and from a spare flop 442 um (565 um
  for the bus stages) (R17d).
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
netlist with the RTL and the early sign-off, with the reset X check of the 533 MS/s placement. The test took 6 min 21 s on a clean
clone of 0b28202 with an empty home, beside a whole sign-off with 8 jobs (R17).

`make` builds release 1.6 (`build/` to the trimmed layout, then `build/spares`) and release 1.7 (`build/640lp`) to
their filled GDS. `make signoff` builds both side by side and runs the whole sign-off of release 1.6
(`tiadc_cal_spares`) and of release 1.7 (`tiadc_cal_640_lp`), each followed by its own checks, views, view checks,
lane report and fill bound, and the aligner testbench on each final netlist (`make align-gate`, at 6.25 ns for
release 1.7); from an empty build folder it took 56 min with `SIGNOFF_JOBS=8` (R17f). Release 1.6's own checks include the spare check (`scripts/check_spares.tcl`) and the spare list
(`doc/spares.csv`). Release 1.7's whole sign-off is followed by the clock-gating checks (`make gate-checks`), the
power by unit, clock and layout cause (`make power-breakdown`) and the gates' enable duty on the workload (`make
gate-duty`). Single steps: `make release16-gds`, `make RELEASE=1.6 BUILD=build/spares views` and the like for release
1.6, `GRADE=640lp BUILD=build/640lp` for release 1.7; `make align`, `make align-skewed`, `make wake` for the aligner;
`make units` for the unit testbenches and the own benches, with the skewed runs that must fail. `SIGNOFF_JOBS` sets the
sign-off's job count (the layout steps keep `THREADS`, 4, at which they repeat exactly).

The project needs the machine's `signoff` command (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD for pictures, the lane report, the constraints view with its check and the fill bound's timing, KLayout, Verilator,
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and is rebuilt from the
committed files.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the committed first round of each grade's lane trim; outside the build, release 1.3's aligner patch and the first round of release 1.7's first layout (it runs at 9f47bec) |
| `tb/`, `tests/` | top-level and unit testbenches, the aligner testbench (`tb/align`), the ring node, wake and flush testbenches and own-check benches (`tests/`) |
| `model/` | bit-exact reference model and the convergence run |
| `doc/` | specification, interface, integration notes, design review, the spare list |
| `constraints/` | SDC by mode, and the synthesis constraints of release 1.7's clock gating |
| `flow/`, `tools/` | layout scripts and settings, the lane trim, the fill and the spare cells, and release 1.3's ECO (outside the build); tool include and synthesis script |
| `scripts/` | own checks: floorplan and scan, reset X, scan shift, lane report, views, the ECO's removed cells, spare cells and their list, clock-gating checks, power breakdown and gate duty |
| `signoff/` | sign-off configurations, the locked limits, and `pending`, the list of open items |
| `runs/` | run table and records |
