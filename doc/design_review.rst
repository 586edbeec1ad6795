Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. R1 to R10 come from the first
review and cases 1 to 6 from a second one. M1 to M3 were found later by the reference model. Nothing in the reviews was
synthesized or simulated, so each row names the test or run that covers it. Runs of the top-level testbench
(``tb/tiadc_cal_tb.sv``) are named by their ``test`` plusarg, and "planned" marks a test that has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The last read of a pass is accumulated two cycles into the next pass, so the last pass's sums could only be
       written inside the LMS read window after the half swap. The port is requested twice and the LMS reads old lags.
     - serious
     - Accumulators are copied to holding registers at each pass end and written in cycles 2 to 13 of the next pass.
       Halves swap after that slot, and the LMS reads in cycles 16 to 79.
     - ``tb/unit/calib_tb.sv`` at TAPS 3, 4 and 6 (no write with an LMS read, sums against their definition),
       planned
   * - R2
     - Starting at a synchronized count of four runs the FIFO at a real occupancy of 6 to 7, and drift makes the
       writer drop a word and restart alignment at the same point.
     - serious
     - The start rule counts real occupancy and starts at 3 to 5 words.
     - ``tb/unit/lane_tb.sv`` (64 releases stepped in 1/16 cycle across a frame word), ``test=drift``, planned
   * - R3
     - After a reset the frame bit is at the FIFO heads only by chance, and the other lanes overflow while one refills.
     - serious
     - Each FIFO is popped on its own until its head carries the frame bit, then held.
     - ``tb/unit/lane_tb.sv`` (96 lane resets, valid back within 74 cycles), ``test=resets``, planned
   * - R4
     - Phases see the dither up to a cycle apart and a realignment moves the latency, so one delay leaves a phase
       without lag-0 correlation and its gain goes to zero.
     - serious
     - Per-phase trim on top of D, acquired after every alignment and change of D, readable over the ring.
     - ``test=track``, planned
   * - R5
     - Cells are 2.1 to 2.4 times slower at the slow corner, so a capture branch of 1.2 ns at slow gives about 0.5 ns
       at fast, below the 0.6 ns window.
     - serious
     - The branch is built for the top of the window at slow with as much wire delay as the slew limit allows. A
       shortfall that three designs cannot lift is a listed miss. The target is not relaxed.
     - lane timing report at both corners after every clock tree, planned
   * - R6
     - After a core reset at D = 255 half of the first block holds stale or unknown replicas, and a lane reset during
       capture puts invalid words into a block.
     - serious
     - A block is armed only with a valid stream and a ready replica, and is dropped if the stream falls.
     - ``tb/unit/calib_tb.sv`` (valid falling during capture), ``test=resets``, planned
   * - R7
     - A ring reset inside the crossing window clears the held write data while the core still writes it.
     - serious
     - Request and hold register are cleared only by the returning acknowledge. D is clamped to 4 to 255.
     - ``tb/unit/ring_tb.sv``, ``test=ring``, planned
   * - R8
     - Offsets act at edge 2 and taps at edge 4, so a single commit edge mixes coefficient sets in two or three output
       words and in the first captured words.
     - minor
     - The commit travels with the data. Taps switch for output word w + 1, and capture is armed 16 cycles ahead of
       its first word. The windows of outputs w - 1 and w still reach words corrected with the new offsets and gains.
     - ``tb/unit/datapath_tb.sv`` with the commit vectors, ``test=commit``, planned
   * - R9
     - The latency was counted from edge 1, giving seven cycles where the acquisition path expects eight.
     - minor
     - Edge 0 is the FIFO read and the output register loads at edge 8.
     - ``tb/unit/datapath_tb.sv``, ``test=datapath``, planned
   * - R10
     - The centroid of a bank's registers lies in the bus column, so one gate per bank falls into it.
     - minor
     - One clock gate per memory.
     - placement check of the bus column in CI, planned
   * - 1
     - With only a gain mismatch on phase 1, its converged dither gain removes all residual dither, so the taps get
       no error and the spur stays.
     - serious
     - The tap error uses the full dither response: the subtracted dither is added back through the taps and gains in
       use, and phase p is compared with phase 0 at each lag.
     - ``tb/unit/lms_tb.sv`` with the block vectors, ``model/converge.py``, ``test=converge``, planned
   * - 2
     - After one lane reset the other FIFOs fill while holding frame words, overflow and restart alignment at the same
       occupancy forever.
     - serious
     - Every alignment, retries included, flushes both sides of all four FIFOs and waits until all lanes are out of
       reset and writing.
     - ``tb/unit/lane_tb.sv``, ``test=resets``, planned
   * - 3
     - A lane drifts by 0.2 cycle within the FIFO margin, the replica becomes one cycle off without a realignment, and
       the gain goes to zero with the dither left in the output.
     - serious
     - Trims are checked in every analysed block and move after four consecutive wins of a neighbour. The range is
       -2 to +2.
     - ``test=track``, planned
   * - 4
     - After a realignment the acquisition block holds samples from which the dither has already been removed, so
       the trim is chosen by noise.
     - serious
     - The subtracted dither is added back to the correlation at the trim in use before the comparison.
     - ``tb/unit/lms_tb.sv`` with the trim vectors, ``test=track``, planned
   * - 5
     - A block captured before a realignment is the first analysed after it and sets the trims from the old latency.
     - serious
     - Blocks carry an epoch tag. Alignment, DELAY writes and trim changes start a new epoch, and results of a block
       with an old tag are dropped.
     - ``tb/unit/calib_tb.sv`` (stale tag), ``test=track``, planned
   * - 6
     - Each side sees the other's pointer about two words late, so a start at 3 or 5 has almost no margin on one side
       and full or empty flags drop valid.
     - serious
     - While streaming both sides run every cycle. Drift is judged from the synchronized pointer difference with
       limits at real occupancy 0 and 7.
     - ``tb/unit/lane_tb.sv``, ``test=drift``, planned
   * - M1
     - The dither seeds of phases 1 and 2 are one register step apart, so their levels are correlated by 0.4. The
       phase 2 gain is biased and two taps settle near -400 instead of 0.
     - serious
     - Fixed. The phase 2 seed is 23'h3C3C3C, far from the others on the sequence. The gain spur after calibration
       fell from -43.8 to -50.8 dBc in the model.
     - ``model/converge.py``, ``tests/gen_vectors.py`` (closed-loop ranges)
   * - M2
     - The correction subtracts the dither in whole LSB, so the residual correlation is a staircase in the gain. The
       gain rests anywhere on a step and the taps, whose add-back uses the gain, move with it.
     - minor
     - Open. Fractional bits in the corrected sample, or an add-back of the subtracted integers, would remove it.
     - ``model/converge.py``
   * - M3
     - The input signal adds about 35.8 S to each block correlation. At the reset steps a tone above about 100 LSB
       makes the trim acquisition unreliable and the taps jitter by several percent.
     - minor
     - The steps are set over the ring to suit the input level. Acquisition from one block stays limited to small
       inputs.
     - ``model/converge.py``
