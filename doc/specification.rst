Specification of tiadc_cal
==========================

tiadc_cal is the background mismatch calibration of a four-way interleaved 12-bit converter of 533 MS/s in IHP
SG13G2. Each 7.5 ns core cycle it takes one sample from each of the four sub-converters, subtracts a known dither and
each phase's offset, filters phases 1 to 3 so that their response matches phase 0, and returns four corrected samples
on a stream that never stalls. In the background it captures blocks of 512 corrected words together with the dither
that produced them, correlates the residual dither at eight lags per phase, and updates the equalizer taps, the offsets
and the dither gains once per analysed block. A 144-bit bus of the chip passes through in two register stages.

What is seen at the ports and registers, including the sample and dither formats, the ring protocol, the register map
and the effect of each reset, is specified in the interface document. This document gives the design behind it. RTL
freeze has not been declared, so the outline below is the planned one and is fixed from the real netlist at freeze.

Parameters and size
-------------------

``TAPS`` is the number of equalizer taps per corrected phase, 4 by default and legal from 3 to 6. It is set after the
first synthesis and placement so that the placed instance count (without fill and decap) is nearest 30,000. The centre
tap is ``C = (TAPS - 1) >> 1``. Nothing else is a parameter. The analysis of a block takes ``TAPS`` passes of 256
cycles, so the analysis period is 256 x ``TAPS`` cycles (1,024 for 4 taps).

The cell counts below are estimates for 4 taps from the plan. Each tap adds about 2,800 cells.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 36

   * - Unit
     - Modules
     - Cells
     - Contents
   * - Lane receivers
     - ``cal_lane_rx`` (4), ``cal_async_fifo``
     - 1,400
     - 13 capture flops per lane, 8 x 13 FIFO with Gray pointers
   * - Lane aligner
     - ``cal_lane_align``
     - 300
     - frame search, lockstep read, drift and frame errors
   * - Dither source
     - ``cal_dither``
     - 400
     - four LFSRs, code register, replica delay in the two-port 256x16
   * - Correction
     - ``cal_correct``
     - 1,300
     - offset and scaled replica subtracted per phase
   * - Equalizer
     - ``cal_equalizer``, ``cal_tap_mult``
     - 11,500
     - 3 x ``TAPS`` products of 13 x 14 bits in carry-save form
   * - Capture banks
     - ``cal_capture``
     - 1,200
     - two banks of two 256x64, gated clock
   * - Correlator
     - ``cal_correlator``
     - 5,800
     - eight lags per phase, offset, energy and trim sums, sums memory 256x48, gated clock
   * - LMS update
     - ``cal_lms``
     - 1,500
     - 24-bit coefficient state, update law, broadcast and commit
   * - Ring slave
     - ``cal_ring_slave``
     - 1,200
     - byte ring, request and acknowledge crossing, register file
   * - Output
     - ``cal_output``
     - 200
     - transport register east of the bus, output register
   * - Passing bus
     - ``cal_bus_pipe``
     - 600
     - two 144-bit stages

The total is about 25,500 synthesized cells with about 3,800 flip-flops, and about 30,000 after placement repair.
Clock gates, synchronizers, reset synchronizers and memories are instantiated only through the wrappers
``cal_clock_gate`` (``sg13g2_slgcp_1``, test enable on ``scan_en``), ``cal_sync``, ``cal_reset_sync``,
``cal_sram_2p_256x16``, ``cal_sram_1p_256x64`` and ``cal_sram_1p_256x48``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - Clock
     - Period
     - Source
     - Relation
   * - ``core_clk``
     - 7.5 ns
     - chip sample-clock divider
     - reference
   * - ``lane0_clk`` to ``lane3_clk``
     - 7.5 ns
     - forwarded by each sub-converter, about 90 degrees apart
     - asynchronous to every other clock
   * - ``ring_clk``
     - 40 ns
     - register ring
     - asynchronous
   * - ``test_clk``
     - 50 ns
     - tester, on all six clock ports
     - shift mode only

The functional mode ``func`` uses the first six clocks with ``scan_en`` and ``test_mode`` at 0. The scan shift mode
``shift`` defines one clock, ``test_clk``, on all six clock ports, because the chip drives every clock pin from its
test clock during shift, and has ``scan_en`` and ``test_mode`` at 1. Setup uncertainty is 0.25 ns on the core and lane
clocks and 1.0 ns on ``ring_clk``. Hold uncertainty is 0.05 ns everywhere. Shift mode uses 0.25 ns and 0.05 ns.

Each domain has its own active-low reset, asserted asynchronously and released through ``cal_reset_sync`` in its own
domain. With ``test_mode`` at 1 the synchronizer is bypassed so that the tester controls every reset. A reset of one
domain leaves the others working, as the interface document details. A lane reset reaches the read side of its FIFO
through a synchronizer into ``core_clk``, and a core reset holds the write side of every FIFO as well, so both pointers
always restart together. The ring request and its hold register are cleared only by the returning acknowledge, so a
ring reset cannot corrupt a write that has already crossed.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Quantity
     - Format
     - Unit and reset
   * - Lane sample x
     - 12 bit signed
     - LSB
   * - Corrected sample y
     - 13 bit signed
     - LSB, saturated
   * - Output sample z
     - 12 bit signed
     - LSB, saturated
   * - Dither code c
     - 2 bit
     - level L = 2c - 3
   * - Replica
     - 4 bit signed
     - dither level, one nibble per phase
   * - Offset
     - 12 bit signed
     - 1/4 LSB, reset 0
   * - Dither gain
     - 12 bit unsigned
     - 1/64 LSB per dither level, reset 0
   * - Tap
     - 14 bit signed
     - 4096 = 1.0, reset 4096 at the centre tap, 0 elsewhere
   * - Coefficient state
     - 24 bit signed
     - offset x 2^12, gain x 2^12, tap x 2^10
   * - Correlator sums
     - 24 bit signed
     - cannot overflow (largest magnitude 2048 x 3 x 512 = 3,145,728)

A signed 24-bit gain state reaches only half of the 12-bit gain range, so a gain never exceeds 2048 (32 LSB per
dither level). A ring write of a gain from 2048 to 4095 loads the largest state, which reads back as 2048. The dither
DAC step must therefore stay below 32 LSB per level.

Sample path
-----------

The path from the FIFO read to the output pins takes exactly 8 core cycles. The acquisition path downstream aligns its
triggers to this figure, so it must not change with ``TAPS`` or with any mode.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 0
     - FIFO read: the read pointers advance and the words of the four lanes are selected
   * - 1
     - read word registered (``rx_word``, ``rx_valid``), the reference for the dither delay
   * - 2
     - offset and scaled replica subtracted, 13 bits per phase
   * - 3
     - next word corrected, so that the window (one word of look-ahead) is complete
   * - 4
     - products as carry-save pairs (radix-4 Booth, compressed)
   * - 5
     - carry-save sum of the ``TAPS`` products of each phase
   * - 6
     - final add, round and saturate to 12 bits
   * - 7
     - transport register east of the bus column, also the capture tap point
   * - 8
     - output register at the east pins

Phase 0 is corrected but not filtered and is delayed to the same edge. The window of phase p in word m covers
full-rate indices 4m + p - C to 4m + p - C + ``TAPS`` - 1, which stays within words m - 1 to m + 1 for every ``TAPS``
up to 6. A 13 x 14 product is never formed and added in one cycle. The arithmetic of the correction and the
equalizer, and the rule by which a new coefficient set takes effect, are given in the interface document and are exact.

Coefficients reach the sample path over a broadcast bus from the LMS (``bc_strobe``, ``bc_index[5:0]``,
``bc_value[13:0]`` and the one-cycle ``bc_commit``) into shadow registers beside their users. Index 0 to 3 carries the
offsets, 4 to 7 the gains and 8 + 6(p - 1) + k tap k of phase p. The commit travels down the pipeline with a set tag.
The offsets and gains switch for the word held in ``rx_word`` during the commit cycle (word w), and the taps switch for
output word w + 1. Capture never takes a word before w + 1.

Dither source
-------------

Each phase has a 23-bit Fibonacci register with the polynomial x^23 + x^18 + 1 (feedback ``s[22] ^ s[17]`` shifted
in at bit 0), which is maximal, so its period is 2^23 - 1 steps. It makes two steps per core cycle, and the code of
the phase is the two low bits after them. The seeds are 23'h7FFFFF, 23'h555555, 23'h3C3C3C and 23'h0F0F0F for phases 0
to 3. The code register drives ``dither_code`` directly.

The replica memory (two-port 256x16) is written in every core cycle on port A with the four levels of the code at the
pins, at address k mod 256 in cycle k. Port B reads D - 2 cycles back, and a five-deep register line after the read
gives delays D - 2 to D + 2, from which each phase picks D + t_p. The replica then lines up with ``rx_word`` at edge 1.
Because D is at least 4 the two ports never meet on one address. After a core reset or a write of ``DELAY`` the replica
is ready once D + 2 cycles have been written.

Calibration loop
----------------

Capture
~~~~~~~

A block is 512 consecutive words taken from the transport register, each stored as 64 bits: the four 12-bit output
samples in bits 47:0 and the four replica nibbles as applied at the correction in bits 63:48. Word 2a of a block is
stored at address a of SRAM 0 of the bank and word 2a + 1 at address a of SRAM 1.

The analysis period counter is cleared by core reset, so the first cycle after the reset release is cycle 0 of a
period, and it runs freely from then on. Bank k mod 2 fills in period k, whether or not a block is taken, so the bank
being filled is never the one being analysed. A block is armed in cycle 224 of a period when the transport register
holds a valid word, the replica is ready, ``CTRL.capture_en`` is 1 and no commit occurs in that cycle. The epoch of
cycle 224 becomes the block's tag. Word k of the block is taken in cycle 240 + k (k = 0 to 511) and written one cycle
later. The block is dropped, and ``STATUS`` bit 9 set, when in any cycle from 225 to 751 the transport register holds
no valid word, the epoch differs from the tag or a commit occurs.

Arming 16 cycles ahead of the first word is a guard. At cycle 240 the words between the correction (edge 2) and the
transport register (edge 7) were corrected up to six cycles earlier, and their windows reach one word further, so an
epoch change or commit shortly before cycle 240 would leave old trims or coefficients in the first words. The LMS
commit limit of cycle 224 matches this guard. A complete block is analysed in the next period.

Correlator
~~~~~~~~~~

For phase p and lag index j = 0 to 7 (lag l = j - 4), with D[n] the replica level of full-rate index n of the block
(zero outside 0 to 2047), the correlator forms::

   C_p[j] = sum over m = 0 .. 511 of z_p[m] * D[4m + p - l]
   O_p    = sum of z_p[m]
   E_p    = sum of L_p[m]^2
   M_p    = sum of z_p[m] * L_p[m - 1]       (L_p[-1] = 0)

Lag j is formed in pass j mod ``TAPS``, and pass 0 also forms O, E and M, so every phase gets all eight lags for any
``TAPS``. Each pass reads one address of both memories of the bank per cycle. The last read of a pass is accumulated
two cycles into the next pass, so at the end of each pass the accumulators are copied into holding registers and
cleared, and the held sums are written in cycles 2 to 13 of the next pass (at most 12 words).

The sums memory (single-port 256x48) holds two halves. Half h occupies addresses 128h + w, with two 24-bit sums per
word (even phase in bits 23:0, odd phase in bits 47:24). Word w = 2j + q holds C of phases 2q and 2q + 1 at lag j
(words 0 to 15), words 16 and 17 hold O, 18 and 19 hold E, and 20 and 21 hold M. The held sums go to the half of the
block that produced them, item i of a pass in pass cycle 2 + i, lags first and then O, E and M after pass 0. The
halves swap at the end of cycle 13 of the first pass after the block's last pass. In cycle 16 of that pass the
correlator raises ``fin_start`` with the block's tag and ``fin_ok``, which is high when the tag equals the epoch of
cycle 15 (otherwise ``STATUS`` bit 9 is set). The LMS reads the finished half in cycles 16 to 79 of that pass, and the
data is valid two cycles after each read request. A block captured in period k is therefore finished in cycle 16 of
period k + 2. Should a write and a read ever be requested together, the write takes the port, but the schedule never
requests both for any ``TAPS`` from 3 to 6.

Epochs and trims
~~~~~~~~~~~~~~~~

A 4-bit epoch counter is incremented at every completed alignment, every write of ``DELAY`` and every change of a trim
(by the ring or by tracking). Results of a block whose tag differs from the current epoch are discarded. The first
valid block of an epoch is an acquisition block when ``CTRL.track_en`` is 1, and every later one is a tracking block.

The trim decision compares, per phase, the correlation with the replica at the trim used at capture and at one cycle
either side. The dither already subtracted at capture is added back first, because a converged loop leaves almost no
dither at the trim in use::

   A_0   = (gain_0 * E_0) >>> 6
   A_p   = (h_p[C] * gain_p * E_p) >>> 18                 p = 1, 2, 3
   R0    = C_p[4] + A_p
   Rplus = M_p           (trim + 1, one more cycle of delay)
   Rminus = C_p[0]       (trim - 1)

A neighbour wins when it is larger than both others, and ties keep the trim. An acquisition block moves each trim one
step towards its winner. In tracking, the same neighbour must win in four consecutive tracking blocks before the trim
moves one step, and a block that it does not win restarts the count. Trims saturate at -2 and +2, which covers the two
words of permitted FIFO drift plus one cycle of alignment uncertainty. A trim change starts a new epoch, so the next
valid block acquires again. Neither an acquisition block nor a block that moves a trim updates the coefficients.

Update law
~~~~~~~~~~

The loop follows the adaptive equalization of the paper "A frequency independent method for adaptive correction of
Time Interleaved Analog to Digital Converters" (Sections III and IV), in which each channel is driven towards a common
reference by an LMS loop and timing mismatch is corrected by extending the single coefficient to a short FIR filter.
Here phase 0 is the reference, and the known dither, which enters the common input during each conversion's slot,
replaces the reference converter. The frequency response mismatches that the equalizer must cancel, and the spurs they
cause at k x fs/4 and k x fs/4 +/- f, follow the model of the thesis "Time-Interleaved Analog-to-Digital-Converters:
Modeling, Blind Identification and Digital Correction of Frequency Response Mismatches" (Chapter 3, Section 3.2 for four
channels, and Section 4.2 for their compensation).

The residual sums alone cannot set the taps, because the correction has removed the scaled replica before the
equalizer, and a converged gain leaves no residual for any tap value. The LMS therefore restores the full dither
response of each output phase by adding the subtracted part back through the taps and gains in use. For output phase
q and lag l::

   F_0[l] = C_0[l] + ((gain_0 * E_0) >>> 6 if l = 0, else 0)
   F_q[l] = C_q[l] + (h_q[C - l] * gain_r * E_r) >>> 18     r = (q - l) mod 4, when 0 <= C - l < TAPS, else C_q[l]

Tap k of phase p is driven by lag l = C - k, whose dither sample passes through that tap. The error compares the
response of phase p with that of phase 0 at the same lag, each normalized by the energy of the other's dither::

   e = (F_p[l] * E_a - F_0[l] * E_b) >>> 12          a = (-l) mod 4,  b = (p - l) mod 4

With ``mu_o``, ``mu_g`` and ``mu_t`` from ``STEP``, each valid tracking block with ``CTRL.update_en`` at 1 updates the
state as follows::

   o_int[p]    += (O_p * 32) >>> mu_o                     p = 0 .. 3
   g_int[p]    += (C_p[4] * 64) >>> mu_g                  p = 0 .. 3
   h_int[p][k] -= (e * 64) >>> mu_t                       p = 1 .. 3, k = 0 .. TAPS-1

Every intermediate is computed at full precision, and the only rounding is the written arithmetic shift (floor).
Every state saturates to 24-bit signed after each addition. The values
in use are the broadcast conversions of the state::

   offset = sat12((o_int + 2^11) >>> 12)
   gain   = clamp((g_int + 2^11) >>> 12, 0, 4095)
   tap    = sat14((h_int + 2^9) >>> 10)

The largest intermediates fix the datapath widths of the LMS: the add-back products are at most 38 bits, the sums
with add-back 25 bits, the error products 36 bits, the error 24 bits and the shifted error 30 bits. A ring write of a
coefficient loads the state with the written value shifted left by 12 (offset, gain) or 10 (tap), and a gain above
2047 loads the largest state. The
LMS then broadcasts and commits the set within 64 cycles, and a write that meets an update of the same coefficient is
applied after it.

The LMS starts at cycle 16 of the first pass of the period after analysis, reads the sums in cycles 16 to 79, and must
commit before cycle 224, which an assertion checks. The next block starts at cycle 240, so it is captured entirely with
the new set. A block captured in period P is therefore applied in period P + 2, and the update uses the values in
use at that time, which already include the update from block P - 1.

Step sizes
~~~~~~~~~~

Linearizing the law gives the fraction of an error removed per block. For a dither of a LSB per level (a = 8 for a
DAC step of 8 LSB) and E of about 2,560 (the mean of L^2 is 5 over 512 words):

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Loop
     - Gain per block
     - Reset step
     - Blocks to 1/e
   * - Offset
     - 1 / 2^mu_o
     - mu_o = 4
     - 16
   * - Dither gain
     - 0.625 / 2^mu_g
     - mu_g = 4
     - 26
   * - Taps
     - 0.195 x (a / 8) / 2^mu_t
     - mu_t = 5
     - 164

A larger step converges faster but leaves more of the input signal in the estimate. Over one block a tone of amplitude
S LSB adds a random error of about 35.8 S to each correlation, against a dither response of a x E. The reset steps
therefore suit a quiet input. With a large input the steps must be raised towards 10 to 15, and the trim acquisition,
which decides from one block, is reliable only while S stays below about 100 LSB for a = 8 (four standard deviations
of margin). These figures are from the reference model and rest on its converter model.

Known limits
~~~~~~~~~~~~

The reference model shows three limits of this law with the present formats, which are open:

* The correction subtracts the dither in whole LSB, so the residual correlation is a staircase in the gain. A gain can
  rest anywhere on a step, and since the add-back uses the gain and not the subtracted integer, the taps move with it
  by up to the relative width of a step.
* The seeds of phases 1 and 2 are one register step apart, so the level of phase 2 in a cycle shares one bit with
  that of phase 1 and the two are correlated by 0.4. This biases the gain of phase 2 and drives the taps of phases 1
  and 2 that see the other's dither away from 0. In the closed-loop vectors (``tests/gen_vectors.py``) tap 2 of phase 1
  and tap 0 of phase 2 settle between about -400 and -340.
* A settled dither carries no information about timing skew. Where the dither is not settled at the sampling instant,
  the taps match the responses to dither steps, which is not the same as matching the responses to the input signal.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 34 30 16 20

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_dither/u_replica``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 x 136.97
     - replica delay line
   * - ``u_capture/u_bank0_ram0``, ``u_bank0_ram1``, ``u_bank1_ram0``, ``u_bank1_ram1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - capture banks
   * - ``u_correlator/u_sums``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - sums

The six macros take 501,090 um2. Read data appears 5.1 to 5.45 ns after the clock at the slow corner, so every read
data bit is registered within about 150 um of its pin with no logic before that register. Input hold is up to 1.38 ns
at the slow corner and 0.64 ns at the fast corner (address pins), and hold into the macros is repaired with margin.
``A_DLY`` and ``B_DLY`` are tied to 1, BIST inputs to 0 and bit masks to 1. Memory enables are forced off while
``scan_en`` is 1. The memory timing figures rest on the kit's memory models and are estimates until extraction.

Floorplan
---------

The core is a 3:2 rectangle at 52% starting utilization::

   area   = (standard-cell area + 501,090 um2) / 0.52
   width  = sqrt(1.5 x area)
   height = width / 1.5

With the estimated standard-cell area of about 471,000 um2 (30,000 cells at an average of 15.7 um2) this gives
1.869 mm2, or 1,674 x 1,116 um. The figure is fixed at RTL freeze from the scanned netlist.

The capture memories form two rows of strips. Bank 0 lies along the north edge (R0, pins facing south) and bank 1 along
the south edge (MX, pins facing north). In each row SRAM 0 sits against the west core edge and SRAM 1 against the east
edge, and the gap between them carries the passing bus. A row needs 2 x 784.48 + 100 = 1,669.0 um, which leaves about
5 um at the estimated width. The rows fit only while the standard-cell area stays above about 464,500 um2 (a width of
1,669 um needs 1.857 mm2). If the real outline is narrower, the capture memories move east of the bus in two stacks and
this section is revised before the outline is frozen.

Between the rows lies a band of 1,116 - 2 x 118.78 = 879 um, about 850 um after the macro halos. Its west half holds
the lane receivers against the west pins (each lane's clock pin in the middle of its 13 data pins), the aligner, the
dither source with the two-port memory near the ``dither_code`` pins, the correction and the equalizer up to the bus.
Its east half holds the transport and output registers against the east pins, the capture write and read registers
along the pin edges of the memory rows, the correlator in the middle with the sums memory facing it, and the LMS and
ring slave near the ring pins.

The bus pins lie in the gap on the north and south edges. 144 pins in 100 um need an average pitch of 0.69 um, which
the vertical layers Metal2 and Metal4 (0.48 um pitch) provide with room to spare when the pins alternate between them.
The first bus stage sits just inside the north row and the second just inside the south row, and nothing else is placed
in the bus column except buffers of the signals that cross it on Metal3 and Metal5. About 70 signals cross east for
samples and replicas, 64 for reads of the west memories and about 22 west for the broadcast, against about 2,000
horizontal tracks per layer in the band.

Power
-----

The grid uses Metal1 rails, Metal5 straps and TopMetal1 straps, and nothing above TopMetal1. The block's supply pins
are its TopMetal1 straps, which the chip joins from TopMetal2. Each memory gets Metal5 straps across its Metal4 supply
pins (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS). Static IR drop must stay within 2.5% of 1.2 V (30 mV) on
each rail, measured from the block's TopMetal1 pins. The drop of the chip's grid down to those pins adds to it and is
budgeted at the chip level. The power figure comes from the workload run's activity once the design is placed and has
not been produced yet.

Clock trees
-----------

``core_clk`` enters at the middle of the west edge and is balanced across the outline, memory clock pins included, to
at most 0.6 ns skew and 2.7 ns insertion at the slow corner. ``ring_clk`` has a small tree near the east edge. Every
clock gate sits at the centroid of its registers, and each capture bank has one gate per memory so that no gate falls
into the bus column.

Each lane clock has a capture branch that drives only its 13 capture flops from one leaf, and a separate FIFO branch.
The capture branch must stay within 150 ps skew and 0.6 to 1.2 ns insertion at both corners. The kit's cells are 2.1
to 2.4 times slower at the slow corner than at the fast one, while the window allows a ratio of only 1.2 / 0.6 = 2.0.
A branch of cells alone that gives 1.2 ns at the slow corner gives 0.50 to 0.57 ns at the fast corner. If the wire
delay is nearly the same at both corners, about a quarter of the slow-corner delay (0.3 ns) must be wire, which the
slew limit constrains. The branch is therefore built for the top of the window at the slow corner with as much of its
delay in wire as the slew limit allows. The lane report gives both corners from the first clock tree. A fast-corner
figure below 0.6 ns that three different designs of the branch cannot lift is listed as a miss with its figure and
cause.

Timing budgets
--------------

At the slow corner a 7.5 ns cycle keeps about 6.9 ns for logic after 0.25 ns uncertainty and 5% derate. Budgets at the
ports count from the mean clock arrival at the registers, except the lane inputs, which count from the lane clock at
its pin.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Budget
   * - Equalizer products
     - A 13 x 14 Booth product and its compression take about 4.4 ns of the 6.9 ns, so the product and the sum of
       products take separate stages.
   * - Memory read to register
     - 7.5 - 0.25 - 5.45 x 1.05 = 1.53 ns for wire, setup and skew. After 0.6 ns skew, 0.1 ns setup and about 0.3 ns
       for 150 um of wire and a buffer, about 0.5 ns remain (estimate).
   * - Lane capture
     - With insertion L and pin-to-flop data delay d, setup slack is 1.2 - 0.25 + L - d - t_setup before derate (about
       0.85 + L - d - t_setup after it) and hold slack is 1.2 - 0.05 - L + d - t_hold.
   * - ``sample_data``, ``sample_valid``
     - 7.5 - 3.4 - 0.25 = 3.85 ns for clock-to-output and wire.
   * - ``dither_code``
     - 7.5 - 3.0 - 0.25 = 4.25 ns.
   * - ``bus_in``, ``bus_out``
     - 7.5 - 3.75 - 0.25 = 3.5 ns between pin and flop, and a full cycle for the 850 um between stages.
   * - Ring ports
     - 40 - 16 - 1.0 = 23 ns.
   * - Crossings
     - ``set_max_delay -datapath_only`` of 7.5 ns with ``set_false_path -hold``, because every crossing passes a
       two-flop synchronizer or a handshake whose data is held.

Test
----

Scan is inserted after the floorplan and stitched by placement into 8 chains of nearly equal length. Lane and ring
registers share a chain with core registers only behind a lock-up latch, and no chain ends on the first stage of a
synchronizer. The bus stages are in the chains. Shift runs at 20 MHz with every clock driven from the test clock and
the memories disabled.

Verification
------------

The reference model (``model/tiadc_model.py``) is bit-exact for the sample path, capture, correlator sums, trim
decision and update law, and contains a converter with gain, offset, timing-skew and bandwidth mismatch per
sub-converter after the thesis's model, with a common full-rate dither. ``model/converge.py`` runs the closed loop.
``tests/gen_vectors.py`` writes the vectors in ``tests/cases`` that the testbenches read. The top-level testbench is
written from this document and the interface document, checks every output word against its own scoreboard, and
prints the workload figures ``samples_per_cycle``, ``cycles_per_block`` and ``bus_latency_cycles``. Behaviour that
depends on ``TAPS`` is tested in unit testbenches at 3, 4 and 6 taps, because the sign-off testbench cannot override
parameters.

The closed loop of the model, with a tone of 200 LSB at 0.0371 fs, a DAC step of 16 LSB, ``STEP`` = 0x0777 and 2,500
periods, gives these spur levels (``model/converge.py``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Converter
     - Offset before
     - Offset after
     - Gain and timing before
     - Gain and timing after
   * - Gain and offset mismatch
     - -34.6 dBc
     - -79.7 dBc
     - -39.3 dBc
     - -50.8 dBc
   * - Gain, offset, skew and bandwidth mismatch
     - -34.8 dBc
     - -56.2 dBc
     - -38.9 dBc
     - -36.5 dBc

Offset spurs fall in both cases, and the gain spur falls by 11.5 dB, limited by the tap jitter of this step. With
skew and bandwidth mismatch and an unsettled dither the gain and timing spur rises by 2.4 dB, as the known limits above
explain.
