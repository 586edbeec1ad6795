Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. R1 to R10 come from the first
review and cases 1 to 6 from a second one. M1 to M3 were found by the reference model, W1 to W12 are weaknesses of the
design as built, S1 to S7 are the mutants that survived the testbench before the checks added for them, H1 to H6
come from reading the hand-off of release 1.0 against what chip integration takes, G1 to G3 from the review of the
640 MS/s grade's plan and G4 to G6 from its closure, D1 from comparing this table with its earlier versions, A1 to A8
from a review of the interface's alignment rules and the aligner before the grade's fix, E1 to E5 from the
functional ECO of release 1.3, P1 to P4 from the review of release 1.4's plan, and T1 to T3 from the review of
release 1.5's spare cells. Each row names the
test or run that covers it, marked "passes" only where it ran and passed. Unit testbenches ran at the stated
``TAPS``. Runs of the top-level testbench (``tb/tiadc_cal_tb.sv``) are named by their ``test`` plusarg and ran at 3
taps and at 7.5 ns unless the row gives the period. Layout figures name the run that gave them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The last read of a pass is accumulated two cycles into the next pass, so the last pass's sums could only be
       written inside the LMS read window after the half swap. The port is requested twice and the LMS reads old lags.
     - serious
     - Fixed. Accumulators are copied to holding registers at each pass end and written in pass cycles 2 to 13.
       Halves swap after that slot, and the LMS reads in cycles 16 to 79.
     - ``calib_tb`` at 3, 4 and 6 taps (sums against their definition, no write with an LMS read, an extra read in
       the write slot fails): passes
   * - R2
     - Starting at a synchronized count of four runs the FIFO at a real occupancy of 6 to 7, and drift makes the
       writer drop a word and restart alignment at the same point.
     - serious
     - Fixed. The start rule counts real occupancy (level plus one) and starts at 3 to 5 words.
     - ``lane_tb`` (64 releases stepped in 1/16 cycle across a frame word, start level 4 fails): passes.
       ``test=drift`` (every lane swept by one cycle both ways, valid held): passes
   * - R3
     - After a reset the frame bit is at the FIFO heads only by chance, and the other lanes overflow while one refills.
     - serious
     - Fixed. Each FIFO is popped on its own until its head carries the frame bit, then held.
     - ``lane_tb`` (96 lane resets, valid back within 74 cycles): passes. ``test=resets`` (first word after each
       lane reset is a frame word with all phases from one conversion): passes
   * - R4
     - Phases see the dither up to a cycle apart and a realignment moves the latency, so one delay leaves a phase
       without lag-0 correlation and its gain goes to zero.
     - serious
     - Fixed. Per-phase trim on top of D, acquired after every alignment and change of D, readable over the ring.
     - ``lms_tb`` at 3, 4 and 6 taps (trim decisions and epoch): passes. ``test=converge`` (acquisition moves trim
       0 to the lane's real delay): passes
   * - R5
     - Cells are 2.1 to 2.4 times slower at the slow corner, so a capture branch of 1.2 ns at slow gives about 0.5 ns
       at fast, below the 0.6 ns window.
     - serious
     - Fixed by the lane trim (H1). Five branch designs were tried: cells alone, a wire of least length on any
       layer, the wire held to Metal3 and Metal4, that wire with its length set lane by lane, and the same wire between
       inverters. On the sign-off's parasitics the inverter branch keeps a ratio of 1.82 to 1.87 against the window's
       2.0, and the router's turns move a lane by up to 60 ps between layouts, so no length chosen before routing
       lands every lane. After the final route the trim resizes and clones leaves, lane by lane.
     - Lane report on the sign-off's parasitics, run R05: fails (lane 0 0.485 ns and lane 2 0.584 ns at fast,
       lanes 1 and 3 1.208 and 1.203 ns at slow). Run R06: fails (every lane 0.458 to 0.521 ns at fast). Run R07:
       fails (lane 1 0.581 ns at fast, data spread 0.305 to 0.468 ns on every lane). Run R08: fails (lane 3
       0.600 ns at fast). Run R09: passes, every lane 0.626 to 0.645 ns at fast and 1.133 to 1.185 ns at slow with
       the kit's libraries, and 0.677 to 0.715 ns and 1.073 to 1.111 ns with the sign-off's
   * - R6
     - After a core reset at D = 255 half of the first block holds stale or unknown replicas, and a lane reset during
       capture puts invalid words into a block.
     - serious
     - Fixed. The replica is zero until ready, a block is armed only with a valid stream and a ready replica, and it
       is dropped if the stream falls.
     - ``datapath_tb`` at 3, 4 and 6 taps (ready timing, D = 255) and ``calib_tb`` (valid falling during capture
       and in the last word), ``make units``, run R10: pass. ``test=resets`` (core reset, dither from the seeds,
       every word bit-exact), run R10: passes at 7.5 ns and 6.25 ns
   * - R7
     - A ring reset inside the crossing window clears the held write data while the core still writes it.
     - serious
     - Fixed. Request and hold register are cleared only by the returning acknowledge. D is clamped to 4 to 255.
     - ``ring_tb`` (ring reset at 110 offsets of a write, every address read back), ``make units``, run R10:
       passes. ``test=resets`` (ring reset at every core-cycle offset within 9 ring cycles of a write, 48 at 7.5 ns
       and 58 at 6.25 ns, old or new value only) and ``test=ring`` (DELAY clamp), run R10: pass at both periods
   * - R8
     - Offsets act at edge 2 and taps at edge 4, so a single commit edge mixes coefficient sets in two or three output
       words and in the first captured words.
     - minor
     - Fixed. The commit reaches the equalizer through its own delay, and taps switch for the first window of new
       words only (word w at 3 and 4 taps, w + 1 at 5 and 6). Capture is armed 16 cycles ahead of its first word and
       dropped by a commit. W2 remains.
     - ``datapath_tb`` at 3, 4 and 6 taps (an early tap switch fails) and ``calib_tb`` (commits in the guard
       cycles), ``make units``, run R10: pass. ``test=commit`` (one update of all 17 coefficients, a single switch
       word), run R10: passes at 7.5 ns and 6.25 ns (G3)
   * - R9
     - The latency was counted from edge 1, giving seven cycles where the acquisition path expects eight.
     - minor
     - Fixed. Edge 0 is the FIFO read and the output register loads at edge 8.
     - ``datapath_tb`` at 3, 4 and 6 taps (7 cycles from ``rx_word``), ``make units``, run R10: passes.
       ``test=datapath`` (the replica of cycle k - 7 - D - t_p in every word at the pins), run R10: passes at
       7.5 ns and 6.25 ns
   * - R10
     - The centroid of a bank's registers lies in the bus column, so one gate per bank falls into it.
     - minor
     - Fixed. One clock gate per memory, and every gate placed at the centroid of its registers.
     - Clock-gate placement on the routed layout of run R09: none of the 45 gates lies in the bus column. Floorplan
       check in CI on each landing's placement (only bus stages, buffers and inverters in the column): passes
   * - 1
     - With only a gain mismatch on phase 1, its converged dither gain removes all residual dither, so the taps get
       no error and the spur stays.
     - serious
     - Fixed. The tap error uses the full dither response. The subtracted dither is added back through the taps and
       gains in use, and phase p is compared with phase 0 at each lag.
     - ``lms_tb`` at 3, 4 and 6 taps (update law), ``make units``, run R10: passes. ``model/converge.py`` (gain
       spur -40.0 to -50.4 dBc). ``test=converge`` (output gains within 1% of phase 0), run R10: passes at 7.5 ns
       and 6.25 ns
   * - 2
     - After one lane reset the other FIFOs fill while holding frame words, overflow and restart alignment at the same
       occupancy forever.
     - serious
     - Fixed. Every alignment, retries included, flushes both sides of all four FIFOs and waits until all lanes are out
       of reset and writing.
     - ``lane_tb`` (96 lane resets), ``make units``, run R10: passes. ``test=resets`` (every lane reset alone,
       valid back within 84 cycles), run R10: passes at 7.5 ns and 6.25 ns
   * - 3
     - A lane drifts by 0.2 cycle within the FIFO margin, the replica becomes one cycle off without a realignment, and
       the gain goes to zero with the dither left in the output.
     - serious
     - Fixed. Trims are checked in every processed block and move after four consecutive wins of a neighbour. The
       range is -2 to +2.
     - ``lms_tb`` at 3, 4 and 6 taps (tracking counts and moves), ``make units``, run R10: passes. ``test=track``
       (trim 1 follows a drift of 0.375 cycle, then the loop is checked), run R10: passes at 7.5 ns and 6.25 ns
       (W6, W10, G3)
   * - 4
     - After a realignment the acquisition block holds samples from which the dither has already been removed, so
       the trim is chosen by noise.
     - serious
     - Fixed. The subtracted dither is added back to the correlation at the trim in use before the comparison.
     - ``lms_tb`` at 3, 4 and 6 taps (R0 with add-back), ``make units``, run R10: passes. ``test=track``
       (realignment with the loop converged), run R10: passes at 7.5 ns and 6.25 ns (W6, W10)
   * - 5
     - A block captured before a realignment is the first analysed after it and sets the trims from the old latency.
     - serious
     - Fixed. Blocks carry an epoch tag. Alignment, DELAY and TRIM writes and trim changes start a new epoch, and
       results of a block with an old tag are discarded.
     - ``calib_tb`` (stale tag, epoch changes in capture and guard cycles) and ``lms_tb`` (stale tags, epoch
       events), ``make units``, run R10: pass. ``test=track`` (lane 2 reset inside a capture), run R10: passes at
       7.5 ns and 6.25 ns (W6, W10)
   * - 6
     - Each side sees the other's pointer about two words late, so a start at 3 or 5 has almost no margin on one side
       and full or empty flags drop valid.
     - serious
     - Fixed. While streaming both sides run every cycle. Drift is judged from the synchronized level with limits at
       real occupancy 0 and 7.
     - ``lane_tb``, ``make units``, run R10: passes. ``test=drift`` (drift across core edges both ways, valid
       held), run R10: passes at 7.5 ns. At 6.25 ns it fails on the aligner's late start (W12), listed
   * - M1
     - The dither seeds of phases 1 and 2 were one register step apart, so their levels were correlated by 0.4. The
       phase 2 gain was biased and two taps settled near -400 instead of 0.
     - serious
     - Fixed. The phase 2 seed is 23'h3C3C3C. The ranges of the off-centre taps in the closed-loop vectors now lie
       within -40 to +43, margins included.
     - ``model/converge.py``, ``tests/gen_vectors.py`` (closed-loop ranges)
   * - M2
     - The correction subtracts the dither in whole LSB, so the residual correlation is a staircase in the gain. The
       gain rests anywhere on a step and the taps, whose add-back uses the gain, move with it.
     - minor
     - Open. Fractional bits in the corrected sample, or an add-back of the subtracted integers, would remove it.
     - ``model/converge.py``
   * - M3
     - The input signal adds about 35.8 S to each block correlation. At the reset steps a tone above about 100 LSB
       makes the trim acquisition, which decides from one block, unreliable, and the taps jitter by several percent.
     - minor
     - Open. The steps are set over the ring to suit the input level. Acquisition from one block stays limited to
       small inputs.
     - ``model/converge.py``. No top-level run acquires with a large tone
   * - W1
     - The aligner samples each lane's synchronized reset as data, so a lane reset can reach one of its flops at any
       time. Its safety rests on an argument (every late flop sees a word written before the reset, and the next cycle
       restarts alignment), because no tool checks reset-domain crossings.
     - minor
     - Open. The argument and the testbench stand in for a check.
     - ``lane_tb`` (96 lane resets at spread release times), ``make units``, run R10: passes. ``test=resets``
       (every lane reset alone during traffic), run R10: passes at 7.5 ns and 6.25 ns
   * - W2
     - At a commit the window that straddles it is filtered with the old taps, although it holds words corrected with
       the new offsets and gains. This concerns output word w - 1 at 3 and 4 taps, and words w - 1 and w at 5 and 6.
     - minor
     - Accepted. One or two words per commit, never captured, and no word gets new taps on old corrections.
     - ``datapath_tb`` at 3, 4 and 6 taps: passes. ``test=commit`` (the one mixed word at the switch): passes
   * - W3
     - Matching the dither responses does not identify timing skew. With skew and bandwidth mismatch the off-centre
       taps settle away from 0 (phase 1 at -324 and -72) and the gain and timing spur rises from -39.0 to -34.6 dBc
       after calibration.
     - serious
     - Open. The taps follow the dither response, which differs from the signal response where the dither has not
       settled at the sampling instant.
     - ``model/converge.py`` (skew and bandwidth case)
   * - W4
     - The first block of every epoch acquired the trims even with ``CTRL.track_en`` at 0, so trims written over the
       ring could be moved by the next block.
     - minor
     - Fixed. ``track_en`` at 0 also stops acquisition from moving a trim.
     - ``lms_tb`` at 3, 4 and 6 taps (``track_en`` at 0 in random blocks): passes. ``test=datapath`` (trims written
       with ``track_en`` at 0 stay, every word bit-exact): passes
   * - W5
     - The capture wire lengths are set by hand from the lane report of one placement, and the flow first extracted
       with 2 ohm vias against the kit's 20 ohm, so lengths tuned on the flow's view ran up to 2.29 ns at the slow
       corner at sign-off. The ECO's hold buffers on some lane data bits widen the data spread to 0.32 to 0.40 ns.
     - serious
     - Fixed. The flow extracts with the kit's cut resistances and the sign-off's corner scaling, and the ECO's
       hold repair is kept off the lane pin nets and their input buffers, which fixes the data spread. The lengths
       still follow the placement, but the last step is now the lane trim on the routed database (H1), judged on the
       sign-off's own parasitics.
     - Lane report on the sign-off's parasitics after each sign-off, run R05: spread fails on lanes 1 to 3. Run R07:
       spread fails on every lane, and the flow's lane figures lie up to 0.07 ns above the sign-off's. Run R08:
       spread 0.008 ns or less on every lane, lane 3 at 0.600 ns at the fast corner. Run R09: passes on both library
       releases, spread 0.009 ns or less
   * - W6
     - ``test=track`` failed. Tap 1 of phase 1 read 4093 twelve periods after tracking moved trim 1, against 4015.7
       from the model (limit 51), and while it failed the coverage and mutants checks could not judge.
     - serious
     - Fixed by the law change of W10. Coverage then passes. With checks added to ``test=commit`` and
       ``test=track`` the mutants check catches 25 of 30 drawn over all modules against 26 needed, and 19 of 20 in
       control logic. The five survivors are answered in S1 to S5.
     - ``test=track``: passes. Coverage: passes. Mutants on the testbench of commit bb9c2cd: passes, 28 of 30 over
       all modules and 19 of 20 in control logic (S1 to S5)
   * - W7
     - ``u_lms`` reads ``tap_state`` past its end when the read index is below 8, because the tap select is taken
       from the read index minus 8. The read gives x in simulation and any value in the netlist. The value is not
       used, but the equivalence check must let every x of the RTL take any value.
     - minor
     - Open. A clamped or guarded select would remove it.
     - ``lms_tb`` at 3, 4 and 6 taps (every coefficient against the model): passes. Equivalence of the placed
       netlist: passes
   * - W8
     - No metal density fill was drawn. The layout had filler cells only, and the density rules were not checked.
     - serious
     - Fixed (H3). The delivered GDS carries the project's fill on Activ, Metal1 to Metal5 and TopMetal1 (and on
       TopMetal2 until release 1.5).
     - DRC with the density rules in the sign-off of the delivered configuration, run R09
   * - W9
     - Nothing holds the transport register east of the bus column. In the first routed run 35 of its 48 sample bits,
       all 16 replica bits and 12 bits of the output register lie west of the column, so where the samples cross it
       is left to the placer and can change with every placement.
     - minor
     - Accepted while timing is met. A placement region for the transport register would hold it east of the column.
     - Sign-off timing of run R05, both modes at every corner: passes
   * - W10
     - A lane that drifts by a cycle leaves its phase's replica a cycle off for the four blocks that tracking needs
       before the trim moves, and the updates from those blocks pulled phase 1's gain from 1,043 to 42 and its centre
       tap from 4,019 to 7,303 in the top-level testbench. The tap was still 4093 against 4015.7 twelve periods after
       the move.
     - serious
     - Fixed in the update law. With ``track_en`` at 1, a block in which any phase's neighbour wins makes no
       coefficient update and only counts towards tracking.
     - ``test=track``: passes. ``tb/unit/lms_tb.sv`` at 3, 4 and 6 taps: passes
   * - W11
     - Static IR drop is judged with the block fed over the whole length of every TopMetal1 pin, which makes every
       point of every pin an ideal crossing. The chip feeds the pins only where its TopMetal2 straps cross them,
       through TopVia2, and the current then also runs along each TopMetal1 strap between crossings.
     - minor
     - Open. ``scripts/ir_crossings.py`` feeds the pins only at the crossings of an assumed grid, with ideal vias.
       The chip's own grid and TopVia2 cuts stay to be analysed at the chip level.
     - IR check in the sign-off, run R06: 0.089% (1.07 mV), fed over all TopMetal1 pins. Layout at commit 00361cd:
       0.094% (1.12 mV) fed over all pins, 0.112% (1.35 mV) fed at 6 straps per net 205 um apart. Run R08: 0.128%
       (1.53 mV) on VDD both ways, 0.093% on VSS fed over all pins and 0.113% fed at the straps
   * - W12
     - The aligner starts from its registered ``held`` flags, one cycle after the interface's start condition (all
       four lanes held, every level at least 2) holds. A lane whose frame word reaches its head one cycle after the
       others' then starts every lane one word fuller, and the last lane to capture a word takes 5.219 cycles to
       edge 1 against the interface's 4 to 5. For a lane that runs two words early through the search the
       interface's 4 to 5 cycles do not hold even under its own start rule.
     - serious
     - Fixed in the 640 MS/s grade's RTL, a patch of release 1.1's (``eco/aligner_start.patch``) with the start
       rule of A1 to A4, after the interface was changed, and in release 1.3 by the same patch carried into release
       1.1's final layout as a functional ECO (E1 to E5). Release 1.1 keeps the fault, listed in the README and the
       integration notes. ``test=drift`` at 7.5 ns passes on release 1.1 only because of where its schedule lands.
     - ``test=drift``, run R10: fails at 6.25 ns on release 1.1. A scratch copy of the bench that delays its lane 2
       part by 5 to 36 cycles fails the same way at 7.5 ns. Run R11: every run of the bench passes at 6.25 and 7.5 ns
       on the grade's RTL, and ``make align`` passes there and fails on release 1.1, listed. Run R12: release 1.3's
       sign-off runs the bench on the patched RTL and its gate simulation on the ECO's final netlist at 7.5 ns, and
       ``make align-gate`` passes on that netlist and fails on release 1.1's
   * - W13
     - The lane trim's choice between options of equal margin and equal change count depended on the order of a
       Python set, which changes from run to run. Lane 3 of the 640 MS/s grade has such a pair in its first measured
       round (16/16/8/16 and 16/16/16/8, both 0.032 ns inside the fast end), and a rebuild took the other one than R11
       did, 0.047 instead of 0.068 ns inside the slow end.
     - serious
     - Fixed. Ties go to the larger margin, then to the larger other margin, then to the sizes' text. The rule takes
       R11's option every time and gives release 1.1's rounds their old edits.
     - Six runs of the old script on R11's tables: five took 16/16/8/16. The new script on the same tables, three
       times: 16/16/16/8. Run R12's rebuild from a clean clone: the grade's final DEF and netlist byte-identical to
       R11's, release 1.1's to R09's
   * - S1
     - Mutant: the test pin (``SCE``) of the clock gate of ``u_capture.g_read[1].data``, the read data register of
       the second memory of bank 0, stuck at 1. The register then loads at every edge.
     - minor
     - Equivalent at the ports. It is not the case that the sign-off sets aside, a test pin that is 0 in function
       and shows only when it rises. Here the pin is stuck at 1 and the gate is open in function.

       #. The register takes the memory output ``A_DOUT``. The original gate opens in the cycle after a read of the
          bank (``bank_read_last[0]``) and while ``scan_en`` is 1.
       #. The kit's model changes ``A_DOUT`` only at an edge with ``A_MEN`` and ``A_REN`` at 1. The wrapper gives
          that only for a read of the bank with ``scan_en`` at 0, and a write leaves ``A_DOUT`` as it was.
       #. Each such read sets ``bank_read_last[0]`` for the next cycle, so both designs load the new word at the
          next edge. Between reads ``A_DOUT`` holds, and loading it again changes nothing. With ``scan_en`` at 1
          both gates are open and the memory is idle.
       #. A core reset in the cycle after a read clears ``bank_read_last`` and leaves the original with the older
          word. The correlator accumulates only pairs whose words were read after the handover of a new block, and
          masks the word before the first pair of a pass, so that word is never used.

       The proof cannot show this because it cuts the memory out, and then ``A_DOUT`` may change at any edge.
     - ``test=scan`` (with ``scan_en`` and ``test_mode`` at 1 for four cycles, 24 of 116 samples at the pins come
       from a later word, because every FIFO entry loads): passes. It fails when the gate's test pin is held at 0.
   * - S2
     - Mutant: ``u_align.u_ready_sync.q`` never reset.
     - minor
     - Not equivalent, now caught. With ``test_mode`` at 0 the core reset of the aligner lasts at least two rising
       edges after the pin rises, and ``q`` takes the cleared first stage at each, so both designs leave reset with
       ``q`` at 0. With ``test_mode`` at 1 the pin is the reset. A pulse between two edges clears the first stage
       and leaves ``q`` at 1 for every lane that is ready. At the next edge ``ready_last`` takes the 1 and ``q`` the
       0, the lane-reset pulse fires for all four lanes and ``STATUS`` reads 81E0, although a core reset sets no
       lane-reset bit.
     - ``test=resets`` (core reset pulse between a rising and a falling edge with ``test_mode`` at 1, registers,
       dither restart and ``STATUS`` 8000 checked): passes. The mutant fails with ``STATUS`` 81E0.
   * - S3
     - Mutant: bit 14 of the LMS product forced to 1 (``u_lms.u_mult.high_q[7]`` stuck at 1 in the sum of the two
       halves). The tap errors and gain-energy products move by 2^14, which the converged checks of ``test=converge``
       tolerate.
     - minor
     - Caught by a bit-exact check of the calibration state at the top. ``test=state`` drives the model's integer
       front end, lets the loop run from reset to 16 updates, freezes it and reads ``TRIM`` and all 17
       coefficients. Each must equal the model's value after the same number of updates
       (``tests/cases/state_taps3.hex``).
     - ``test=state``: passes, 18 registers equal. The mutant fails on the centre taps of phases 2 and 3 (100F and
       0FFE against 1010 and 0FFD).
   * - S4
     - Mutant: bit 8 of the value written into each stage of ``u_dither.replica_line`` stuck at 1. Bit 8 is bit 0 of
       phase 2's level, which is 1 in every level.
     - minor
     - Equivalent in function, with ``scan_en`` at 0.

       #. Every word written to the replica memory is ``next_levels``, whose bit 0 of each phase is the constant 1.
       #. ``replica`` is 0 until ``replica_ready``, which needs D + 2 cycles after a reset or a ``DELAY`` write.
       #. From then on every line stage holds a word read at address write address + 3 - D, which was written D - 3
          cycles before its read and after the reset or the write. Its bit 8 is 1, and forcing it to 1 changes
          nothing.
       #. Only while ``scan_en`` is 1 are writes skipped. A word then keeps what was written 256 cycles earlier,
          again a level, unless it has never been written since power-up. Only such a word can hold a 0 in bit 8,
          and its content is the macro's power-up state, which no port sets and the kit's model leaves unknown. No
          test can expect a value from it.
     - Analysis in this row. The proof cuts the memory out, so its read data may hold any value
   * - S5
     - Mutant: ``head_ready[2]`` inverted in the skip term of the aligner, so that in the search lane 2 is popped
       while its level reads 0 and not while it holds words without the frame bit.
     - minor
     - Not equivalent, now caught. It was listed as a start one cycle earlier under a lane spread. Simulation shows
       otherwise. The level lags the writer by a word, so lane 2's read count runs one ahead of the synchronized
       write count and its head is the word just written. The start cycle is the same as long as a frame word
       arrives after the search has begun. When lane 2's first word after the wake carries the frame bit, the level
       still reads 0 and the word is popped before it is seen, so the search fails and alignment waits a frame.
       After a lane release that the original answers within 17 to 31 cycles the mutant takes 64 more, up to 95,
       beyond the 84 that the interface allows.
     - ``test=resets`` (a lane reset asserted in each of the 64 words of a frame, each return checked against
       84 cycles): passes. The mutant fails after 86 to 93 cycles.
   * - S6
     - Mutant: the condition ``step == first + 7'd1`` inverted in the logic of ``u_lms.tie``, so that the tie flag
       of the trim decision is taken in every step of a phase but its first two, from the margin and whichever
       sums word is then read.
     - minor
     - Not equivalent, now caught. The flag is 1 only when the correlations of the two neighbours are exactly
       equal, which no run gave, and it was 0 in both designs. ``test=resets`` now ends with 12 acquisitions on a
       constant input c. A block's correlations at the trim, one cycle later and one earlier are then c S,
       c (S - L511) and c (S - L0), so each result follows from the replica levels of its first and last words,
       and the trims are written so that the neighbours tie above the trim wherever a trim of -2 to +2 does so.
     - ``test=resets``: passes at 7.5 ns and 6.25 ns (20 and 19 trims moved, 25 and 20 kept on a tie). The
       mutant fails 4 of the 12 acquisitions at 7.5 ns.
   * - S7
     - Mutants of the patched RTL (640 MS/s grade and release 1.3): ``stage2`` of a lane's write-side reset
       synchronizer stuck at 1 (``g_lane[0]`` in control logic, ``g_lane[3]`` over all modules). The writer is then
       never reset by a lane reset, yet the aligner restarts on the lane's reset, stops the writer through
       ``lane_run`` two lane edges later and holds the flush until the lane is out of reset, so the FIFO writes at most
       two words that the flush discards. No run of the top-level testbench sees it.
     - minor
     - Answered by a check in the aligner testbench: no FIFO write from the lane edge after a lane's reset pin falls
       until it rises. The sign-off counts only benches of the whole block that reach no further than its ports, as
       ``[[extra_bench]]``, and at the ports a lane reset cannot show it: with
       lane 1's ``stage2`` stuck, 1,536 lane-reset runs and the full sweep gave the same ``rx_valid``,
       ``align_done``, error and reset-seen bits, and ``rx_word`` differed only while ``rx_valid`` was low. A core
       reset pulse shorter than a core cycle in functional mode can show it, since the stuck synchronizer also keeps
       the core reset from that lane's writer, whose write count then does not restart with the read count.
       ``tests/reset/core_reset_pulse_tb.sv``, a bench of the top's ports only, is an extra bench of release 1.3's and
       the grade's configurations, which their coverage and mutants checks count. Each of its four runs (``+phases``
       0 to 3, four sets of lane capture edges within one core cycle) releases every reset off the clock edges, then
       pulses ``core_rst_n`` low 24 times in functional mode, from 1/64 to 61/64 of a cycle after a core edge and 0.1
       to 0.83 cycles wide. After each pulse it checks that ``sample_valid`` is 0 at the next falling edge, high again
       within 84 cycles of the release at the pin (interface, "Alignment"), and then high in each of 150 cycles.
     - ``make align`` (96 lane resets, ``writes`` check): passes on the patched RTL. With lane 1's ``stage2`` stuck at
       1, 24 of the 4,496 configurations a period fail the ``writes`` check, every lane-reset run of lane 1 (RTL,
       1.4 s for those 96 runs alone); on the synthesized netlist with the same fault, the gate-level set fails in
       21 s. The locked testbench pulses the core reset only with ``test_mode`` high, which bypasses the
       synchronizer. ``core_reset_pulse_tb``: passes on the patched RTL at 7.5 and 6.25 ns (74 checks a run,
       ``sample_valid`` back 39.3 to 59.6 cycles after a release, 0.15 s a run), and on release 1.1's RTL at 7.5 ns.
       With ``stage2`` stuck at 1 in lane 0, runs 0, 1 and 3 fail (13, 2 and 6 returns 104.1 to 104.6 cycles after
       the release), and in lane 3 runs 2 and 3 (13 and 2), at both periods. The mutants checks of release 1.3's
       and the grade's configurations catch both mutants with it (R12g). ``make units`` runs it at both periods and
       builds it with ``WRONG_EXPECT``, where ``+wrong=cleared``, ``return`` and ``stream`` each fail on their own
       check (R12j)
   * - H1
     - Lane 3's earliest capture insertion at the fast corner is 0.600 ns on the sign-off's parasitics of release
       1.0, under the 0.6 ns of the window. The wire lengths are set before routing, and the router's turns move a
       lane by up to 60 ps between layouts against a band of 40 to 70 ps.
     - serious
     - Fixed by a trim after the final route (``make trim``), in up to three rounds on the sign-off's parasitics.
       Round 1 clones a leaf of lanes 0 and 3 and resizes a leaf of lane 2. Round 2 resizes three leaves, chosen by
       timing every size option at both corners. Round 3 found nothing to gain. The capture wires keep their turns.
     - Lane report on the sign-off's parasitics, run R09: passes on every lane at both corners with both library
       releases, 15 ps or more inside each end of the window
   * - H2
     - The delivered lane report, SPEF and timing models came from the flow's scaled extraction, about 12% more
       capacitance than the sign-off's at slow. The delivered lane report failed lane 2 at 1.263 ns while the
       sign-off's parasitics passed it.
     - serious
     - Fixed. The delivered SPEF is the sign-off's extraction of the final layout, and the models, constraints and
       lane report are written from it with the sign-off's libraries (H6). The SPEF check compares each delivered
       file with the sign-off's own.
     - ``make views-check`` on the sign-off's run of the delivered layout, run R09: passes, WNS and hold of every
       mode and corner equal to the sign-off's. It fails on the fast SPEF checked as slow and on a report of
       another layout (runs/views-checks.rst)
   * - H3
     - No metal, active or poly fill was drawn and density was never checked. The integration notes left the fill
       to the chip, which would put metal over signed-off wires, the capture branches included.
     - serious
     - Fixed. ``flow/fill_gds.py`` fills the streamed layout in its top cell, keeps 10 um clear of the lane capture
       branches and data nets on their layers and two above and below, and draws nothing on TopMetal2, which belongs
       to the chip and its fill (until release 1.5 it filled TopMetal2 outside 12 channels for the chip's straps).
       ``flow/density_table.py`` judges every layer of the block. The fill's effect is bounded by an extraction with
       the fill as grounded metal.
     - Density table and the sign-off's density rules, run R09: pass. Fill effect, run R09: every lane figure
       within 1 ps
   * - H4
     - The models read the reset pins 0.20 to 1.29 ns and ``scan_in[2]`` to ``scan_in[6]`` 0.21 to 0.54 ns better
       than the block, because their bounds (``set_max_delay -ignore_clock_latency``) leave out the clock insertion
       while a model arc counts from the clock pin.
     - serious
     - Fixed. The models leave out the arcs that only such a bound times, and the delivered ``func`` constraints
       state the bound and name those inputs. The model check fails an optimistic arc even if it is listed.
     - ``make views-check``, run R09: passes with 836 arcs judged at each corner. It fails on an arc made 50 ps
       optimistic and on constraints without the reset bound (runs/views-checks.rst)
   * - H5
     - The ECO's hold repair runs in a two-corner session that reads shift hold at fast 18 ps better than the
       sign-off's one-corner timing.
     - minor
     - Fixed for the trim. Release 1.0's repair stays as built, since its scripts are frozen. The trim judges hold
       one corner and mode a session on the sign-off's parasitics and libraries and stops the build under
       ``ECO_HOLD_MARGIN`` (0.05 ns). Those sessions give the sign-off's slacks to the picosecond, so no repair was
       needed.
     - ``build/14_trim.timing.rpt``, run R09: shift hold at fast +0.093 ns, as in the sign-off
   * - H6
     - The flow, the lane report and the views read the kit's release of the cell and memory libraries, while the
       sign-off reads the platform's copies, an earlier release. On one layout they place a capture branch up to
       90 ps apart and read hold up to 70 ps apart at the fast corner. Release 1.0's lane miss was a miss on the
       kit's release only.
     - serious
     - Fixed. The views and the trim's timing read the sign-off's libraries (``flow/libraries.tcl``). The lane
       window is judged on both releases, and the trim chooses by the worse. The flow up to release 1.0 keeps the
       kit's release, and the 640 MS/s grade's flow reads the sign-off's (``FLOW_LIBRARIES=signoff``).
     - Lane report on both releases, run R09: passes. ``make views-check``, run R09: every mode and corner equal to
       the sign-off's. The grade's placement, run R10: func setup at slow -0.333 ns on the sign-off's libraries
       and -0.546 ns on the kit's
   * - G1
     - The constraints wrote all 15 crossing bounds as 7.5 ns, and nothing held them to the period. At 6.25 ns a lane
       write pointer going 2, 3, 4 (Gray 0011, 0010, 0110) with bit 0 on a 7.2 ns path and bit 2 on a 0.4 ns path
       shows both changes to one core edge, which samples 0111 (count 5). The level reads one high, a stale entry
       reaches ``sample_data`` at the empty end, and a false drift error drops ``sample_valid`` for up to 84 cycles at
       the full end.
     - serious
     - Fixed. Every crossing bound is the variable ``CROSSING_NS``, which the grade's ``func`` mode and build set to
       6.25 ns, and the grade's limits bound the longest ``set_max_delay`` to 6.25 ns.
     - Early sign-off of ``tiadc_cal_640`` on the grade's placement, run R10: passes (sdc, constrained, exceptions,
       ``max_delays_ns`` 6.25). The crossings check of a whole run waits for the grade's routed layout
   * - G2
     - The size bar lets synthesis reach 90,000 cells, and the block-period bar passes up to 1,024 cycles, while the
       design needs about 34,000 cells and 768 cycles.
     - minor
     - None. Both are the specification's bars, as in the 533 MS/s grade. The grade's record gives its size against
       release 1.1's and the bench keeps 768 cycles.
     - Run R10: 34,845 synthesized cells against 34,121 (+2.1%). Bench ``test=workload`` at 6.25 ns: 768 cycles per
       block
   * - G3
     - The testbench was written at 7.5 ns. At 6.25 ns on release 1.1's RTL three of its nine runs failed: commit,
       track and drift.
     - serious
     - Fixed in the bench for commit and track, whose schedules assumed a ratio of ``ring_clk`` to ``core_clk``:
       commit's update poll started from a read that, at 6.25 ns, already held the update, and track's lane moves
       began after a ring read and ended after the next poll. The coefficient read limit, the realign bound and the
       ring reset sweep of the passing runs held the same kind of assumption and now count in ring cycles at the
       run's period or from the cycle in which the event acted. At 7.5 ns every run checks what it checked
       before. Drift fails on the RTL (W12) and stays listed for the grade's closure.
     - Bench of run R10: nine runs and ``test=scan`` pass at 7.5 ns. At 6.25 ns all pass but ``test=drift``,
       which was listed then with the grade's coverage and mutants checks, which need every run to pass. Each
       changed check failed once under its fault switch (the record of run R10). Run R11: every run
       passes at both periods on the grade's RTL, and the three rows are gone
   * - G4
     - The plan asked only that a memory's clock pin arrive no later than its read registers'. Read slack and input
       slack differ by 0.5 to 3 ns from one memory to the next, and an advance beyond about 0.3 ns breaks core_clk's
       skew of 0.6 ns, which counts the memory pins (0.671 ns at 0.5 ns, run R11).
     - minor
     - Each memory's clock is built early by half its own balance of input and read slack at placement, at most
       0.3 ns (``MEMORY_CLOCK_EARLY_MAX_NS``). The specification's grade section gives the rule.
     - Run R11: reads 0.06 to 0.11 ns better than with the tree's own placement of the memory clocks, every memory's
       inputs 1.0 ns or more at slow, core_clk skew 0.419 ns with the memory pins (lane report)
   * - G5
     - The grade's capture branches cannot keep release 1.1's wires: the placement differs, and on the kit's
       libraries the window leaves each lane only about 1.13 to 1.2 ns at slow, while a routed wire of the same least
       length varied by up to 60 ps from one run to the next.
     - minor
     - The grade sets its own capture wires from its routed lane reports and has a lane trim of its own, whose first
       round is committed (``eco/grade640_trim_round1.edits``) and whose later rounds size on the sign-off's
       parasitics, as release 1.1's.
     - Lane report of run R11 on both releases: every lane inside at both corners
   * - G6
     - The grade keeps release 1.1's outline, sized at 52% for release 1.1's netlist, while the grade's netlist,
       synthesized at 6.25 ns, is 0.8% larger. The floorplan check's band of 0.50 to 0.54 then fails at 0.542.
     - minor
     - None in the layout: the outline is the released one by the plan. The miss stands in ``signoff/pending`` as
       ``floorplan-640-utilization``, which the check reads, and every other fault of the check still fails.
     - Floorplan check of the grade, run R11 and CI: listed miss, the rest passes
   * - A1
     - The lanes sit 90 degrees apart with no word skew, and one lane's edge falls where its writer sees the new
       ``lane_run`` a cycle later than the others (exactly on a core edge, or up to the wire delay of ``lane_run``
       after one). The other three lanes then search at level 2, and the registered start finds every lane at level
       3, so the last lane to capture a word takes 5.25 cycles to edge 1 (5.219 after a realign), W12's figure.
     - serious
     - Fixed in the grade's RTL. The start comes in the cycle in which the last frame word reaches its head, and
       each lane is searched from its first word, during the wake too, so a late writer leaves no backlog in the
       others. Release 1.1 keeps the fault.
     - ``make align`` (16 common phases at offset 0, starts after a reset and after a realign): passes at 7.5 and
       6.25 ns on the grade's RTL. ``make align-release-1.1``: fails at both periods, 359 latency misses up to 5.938
       cycles, listed
   * - A2
     - With the same late writer, a lane 1.125 to 2 cycles early is over the hold limit at the registered start, so
       the search fails on every frame and the lanes never start, against the 84 cycles of the interface.
     - serious
     - Fixed in the grade's RTL by the same start. The interface now says that lanes within one cycle of each other
       always start, lanes two or more cycles apart never do, and between one and two cycles it depends on where the
       core edges fall. The hold limit is one word above the least filled lane, which the bench's ``drift`` run at
       6.25 ns needs: with two words, a start at a two-word skew leaves the early lanes less than two words of early
       drift, and the run counts an extra alignment.
     - ``make align`` (each lane's offset from -3 to +8 cycles in 1/8 steps at 8 common phases; every skew of one
       word or less must start within 77 cycles to edge 1): passes at both periods
   * - A3
     - Skews of 2 to 2.875 cycles passed the start rule, against "a lane skew of more than two words never passes".
       The levels show only the core cycle in which each frame word was counted, so no rule on them can tell 2.0
       from 2.9 cycles.
     - minor
     - Interface worded as in A2, with the undecided band stated. The testbench accepts either outcome there but
       holds a start to every check of a start.
     - ``make align``: no start at two words or more, passes. Release 1.1 starts at 172 such offsets a period
   * - A4
     - A lane whose phase crosses a core edge towards early during the search, or whose clock runs fast while the
       search lasts, reaches its frame word with a backlog, and every other lane has filled to the same level by then.
       Under the interface's own start rule the least filled lane starts at real occupancy 4, and the last lane takes
       5.05 cycles (6.05 on release 1.1).
     - serious
     - Fixed in the grade's RTL: when all four lanes are held and none is at the start level, the search fails and
       the next begins with empty FIFOs. A look-ahead read of the word after the head would start at once, but needs
       a second read port on every FIFO. A retry costs up to a frame beyond the 84 cycles, which the interface states.
     - ``make align``: 768 phase steps of 0.125 to 0.375 cycle around the frame word, 12 of which fail the search on
       a backlog and reach edge 1 within 77 + 64 cycles, passes. A word that the last lane captured before its own
       step may take less than 4 cycles by up to the step, which the testbench counts apart. ``test=drift`` at
       6.25 ns, in which lane 2 comes back from its dry run two words behind (its search at core cycle 4359 fails on
       the hold limit, and the next starts at 4421 with every lane at level 2): passes on the grade's RTL
   * - A5
     - The 84 cycles from a release to ``sample_valid`` had no margin on release 1.1 (84.0 after a realign or error).
     - minor
     - None needed. The grade's RTL reaches edge 1 within 75 cycles of the release in the sweep, so ``sample_valid``
       within 82.
     - ``make align`` (edge 1 within 77 cycles for every skew of one word or less): passes, worst 75.0 cycles
   * - A6
     - A lane clock slower than the core clock by 47 ps a word starts at 5.012 cycles. The interface's figures hold
       only at equal frequency, and its first wording for another frequency (q times the difference) is one
       difference too high at the low end for a slow lane, because the level counts the words written a core cycle
       back.
     - minor
     - Interface: the figures hold with the lane clock at the core frequency. With a lane clock whose period differs
       by a small amount the latency is two core cycles plus q - 1 to q lane periods.
     - ``make align``: 720 configurations a period with all lanes or one lane T/128, T/160 (47 ps at 7.5 ns) and
       T/640 slow or fast at 24 common phases, the ``rate`` check holding each lane to that figure from its real
       occupancy at the start, passes at 7.5 and 6.25 ns (least filled lane 4.003 to 5.013 cycles). A build that
       expects the latency not moved by the difference fails (``make align-skewed``, ``rate``)
   * - A7
     - After a core reset every writer is released by the same synchronizer chain, so A1 shows only at exact
       coincidence. A testbench that starts every case with a core reset would miss most of it.
     - minor
     - The aligner testbench alternates starts after a reset and after a realign, and resets each lane alone in
       mid-stream.
     - ``make align``: both kinds of start in every sweep and 96 lane resets of 2 to 5 cycles, with no FIFO write
       while a lane's reset pin is low, passes
   * - A8
     - An error in the cycle before a realign sets its STATUS bit at the edge at which the realign is seen, which the
       sentence "no error bit is set in a cycle in which a realign or a lane reset is seen" did not allow for.
     - minor
     - Interface worded to allow it.
     - ``make align``: 48 configurations a period put a frame error 3 cycles before to 2 cycles after the cycle in
       which a realign or a lane's reset is seen, on every lane. The ``error`` check wants ``err_frame`` exactly when
       the error comes first (24 of 48), no other error bit, the reset lane's own bit, and ``rx_valid`` high up to the
       first of the two. Passes at 7.5 and 6.25 ns. A build that expects no bit from the cycle before fails
       (``make align-skewed``, ``error``). The testbench holds the interface's "may" as "must", and it causes frame
       errors only
   * - D1
     - Commit 2fd70f3 deleted 15 rows of this table (R6 to R10, cases 1 to 6, M1 to M3 and W1) while its
       introduction still named them, and its message spoke only of the rows it added.
     - minor
     - Fixed. The rows were restored from the version before that commit, with their coverage brought up to date.
       Before a rewritten document is committed, its headings and row ids are compared with the previous version.
     - Row ids of this table against the version before 2fd70f3: every id present, in the same order, with W12,
       S6, H1 to H6, G1 to G3 and D1 added
   * - E1
     - The aligner sits beside the lane receivers, and the capture wires of lanes 0 to 3 run in bands of about
       250 x 80 um west of it. A plain incremental route of the changed nets also moved 48 other nets, the lane 1
       clock leaf among them. With every other wire held, new wires beside the capture wires and lane clock nets still
       added coupling: lane 2's capture wire gained 19 fF and lanes 1 and 2 moved by up to 21 ps.
     - serious
     - Fixed. The changed nets are routed in a session of their own in which every other routed net is special
       wiring, and their wires are spliced into the placed layout. New wires keep 0.5 um from the lane nets (clock
       pins, trees, capture branches, data pins and their buffers) on those nets' layers, and new cells stay out of
       the capture wires' bands. Keep-outs of 1 and 2 um, or on the adjacent layers too, moved lane 2 by up to 8 ps
       or left new pins without access.
     - Run R12: no net but the changed ones routed again (DEF comparison with release 1.1's), every lane figure
       within 1 ps of release 1.1's at both corners on both library releases (lane report on the sign-off's
       parasitics)
   * - E2
     - The new netlist's cones of the 25 changed registers hold 293 cells, most of them copies of logic that the old
       netlist keeps for other registers, such as each lane's level, and five of them reach the lane reset and test
       pins, whose nets lie among the capture branches. A net of the old cones alone, the old start, matches its
       successor on every random pattern and differs on rare lane levels.
     - minor
     - The cones stop at nets that the old netlist keeps for its unchanged registers and the layout has by name,
       found by random signatures, and the old netlist with the patch is proved equal to the new one before layout.
       The patch is 141 cells and touches no port. One buffer takes new loads off a kept net that would pass the
       fanout limit of 8, which a first sign-off failed at 13.
     - ``flow/eco_cones.py`` and the proof in ``make`` (exit 0); the same proof on a patch that reused the old start
       failed on ``u_align.lane_run``. Sign-off of release 1.3: equiv, rtl, electrical and frozen with goals of 142
       cells in and 133 out pass
   * - E3
     - The removed cells are release 1.1's placement changing, which the sign-off's frozen check fails, and a list
       of them in the configuration can go stale when the patch changes.
     - minor
     - Each removed cell is listed under ``[frozen] except``, and the layout step compares the list with the cells
       that its sweep removed (``scripts/check_frozen_except.py``).
     - ``make release13-gds``: 133 removed cells, each listed, passes. The same check on a list without ``hold13020``
       fails on that name
   * - E4
     - Setup repair of the new cells, sizing only, put a hold delay cell on a new net, beyond the cells that the patch
       counts, and holding every net against it also stopped the drivers of new nets from being resized.
     - minor
     - Only kept nets and cells are held, and a cell that the repair adds is taken out again before legalization.
     - Run R12: 142 cells added, the patch's count
   * - E5
     - Release 1.1's fill was drawn on release 1.1's layout; the new cells and wires need fill drawn around them, and
       its effect on the new paths, which are longer, is not the old one.
     - minor
     - The fill of release 1.3 is drawn again by the same script with the same keep-outs on the ECO's layout, and
       its timing bound is measured again.
     - Run R12: the sign-off's DRC with the density rules passes on the redrawn fill; ``make fill-effect`` gives func
       setup +0.188 ns at slow and hold +0.109 ns at fast with the fill as grounded metal, and no lane figure moves
       by more than 1 ps
   * - P1
     - The floorplan check reads the detailed placement, before the clock trees, the hold repair and the sizing, so
       of release 1.4's measures only the gating can move the utilization row. 0.542 to 0.540 needs about
       4,300 um2 less at placement, and a group of 8 gated registers saves about 114 um2.
     - serious
     - The net area of the gating is derived from release 1.2's netlist before layout: the gates replace
       24,324 um2 of hold multiplexers and add 5,706 um2, 18,648 um2 less.
     - Floorplan check on the first gated placement, runs R13a and R13b: 0.533, inside the band, with no listed
       row; ``floorplan-640-utilization`` narrowed to release 1.2
   * - P2
     - The sign-off times the layout without its fill. Sizing a path at +0.30 ns down to a few picoseconds passes
       it, and the fill's cost (0.049 ns in release 1.2, 0.14 ns in release 1.1) then leaves the fill bound negative.
     - serious
     - The sizing step gives only slack above 0.15 ns at every corner to power, and the fill bound and the lane
       report are measured again after it.
     - Run R13b: 784 cells resized (716 down), 0.19 mW saved; the fill bound reads func setup +0.102 ns at slow
       (-0.112 ns from the fill) and hold +0.105 ns at fast, and no lane figure moves by more than 1 ps
   * - P3
     - A gate's clock pin leads its registers' by the tree under it: one buffer level for 9 to 64 bits (about
       0.6 ns at slow), two for more. A 408-bit coefficient group on one enable, whose enable cone is as deep as the
       correlator and LMS data cone, misses its clock-gating check by about 0.75 ns.
     - minor
     - Enable sets of 8 to 64 bits; synthesis splits each set to at most 8 registers a gate, the kit's fanout
       limit, so the tree under a gate is a single buffer.
     - Run R13b, ``make gate-checks`` on the sign-off's parasitics: inferred gates setup +0.532 ns at slow, hold
       +0.245 ns at fast, in both modes, none left out or split for its check; the same script fails at a margin of
       1.0 ns
   * - P4
     - Every lane FIFO entry already has its own wrapper gate, and the write counts and synchronizers load in every
       lane cycle, so the plan's lane FIFO clause has nothing to gate, and an inferred gate there would drive or sit
       behind a wrapper gate.
     - minor
     - No register of a lane clock domain gets an inferred gate (``CLOCK_GATING_EXCEPT``), and no register behind a
       wrapper gate either. The 416 FIFO entries count as gated already.
     - Gate list of run R13: 185 inferred gates, all on core_clk registers of ``u_lms``, ``u_equalizer``,
       ``u_correct``, ``u_ring``, ``u_dither`` and ``u_capture``; ``scripts/gate_duty.py`` fails if a gate sits
       behind another
   * - T1
     - A spare flop with its clock pin tied is a register that no clock reaches, which the sign-off's constrained
       check reports in both modes at every corner, about 20 of them, so the delivered block could no longer pass.
       The timer is right about such a design.
     - serious
     - Each spare flop's clock goes on the last level of the core_clk tree, on a net that no clock gate drives and
       that has room under the fanout limit of 8: a leaf, or where no leaf has room, a net that drives leaf buffers
       alone. The flop sits by the net's driver, its data and scan inputs are tied low and its reset high. The new
       sinks are excepted in the ``[frozen]`` table with their reason, and core_clk's skew and insertion are measured
       again.
     - Run R14d: the sign-off's constrained, clocks and slack checks of ``tiadc_cal_spares`` pass in both modes at
       every corner; lane report on the sign-off's parasitics: core_clk skew 0.276 ns and insertion 1.602 ns at slow
       (R12: 0.259 and 1.586 ns), 0.278 and 1.618 ns on the kit's libraries. Run R14b, which hung the flops on the
       nearest nets that the tree names leaves, high in the tree, failed the lane report at 0.966 ns of skew
   * - T2
     - The floorplan check reads release 1.1's placement, which has no spares. The bus column is the emptiest region
       of the core, so a legalizer finds free sites there first, and a spare there or with a pin under a held
       Metal2 wire would pass every listed check.
     - minor
     - ``scripts/check_spares.tcl`` runs on release 1.5's final layout for every ``spare_*`` instance: the bus
       column, the memory pin strips and the lane capture bands, and every spare pin against the Metal1 and Metal2
       shapes of other nets, held and new, special nets included. The spares are placed by a search of free sites
       that keeps out of those places and away from held wires.
     - ``make release15-gds``: passes, 980 cells, 2,060 pins, 500 tie nets, 19 clock nets (R14c, R14d). The
       sign-off's fault ``spare_in_bus_column``, a spare flop moved into the bus column, makes it fail on "overlaps
       the bus column" (R14d)
   * - T3
     - A tie cell that drives about 20 inputs is routed as a tree from pin to pin. A metal-only change that cuts one
       NAND2 off the tree leaves the spares beyond it floating, and a tie wire over a spare's output pin blocks its use.
     - minor
     - Every spare has a tie cell of its own, abutting it, on a net that reaches only that spare's inputs, and no
       tie wire or new wire lies over another spare's pin. Tie cells of up to 8 loads with a stub for each input were
       tried first: the router joins a net's pins through each other's vias, so the stubs could not be had.
     - The pin query and the stub check of ``scripts/check_spares.tcl``: pass on release 1.5 (R14c, R14d); on the
       layout with shared tie cells they found 101 spares with a pin under tie wire that other spares still needed and
       6 under another tie net (R14a). ``doc/spares.csv`` lists each spare
