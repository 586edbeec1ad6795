Specification of tiadc_cal
==========================

tiadc_cal is the background mismatch calibration of a four-way interleaved 12-bit converter of 533 MS/s in IHP
SG13G2. Each 7.5 ns core cycle it takes one sample from each of the four sub-converters, subtracts a known dither and
each phase's offset, filters phases 1 to 3 so that their response matches phase 0, and returns four corrected samples
on a stream that never stalls. In the background it captures blocks of 512 corrected words together with the dither
that produced them, correlates the residual dither at eight lags per phase, and updates the equalizer taps, the offsets
and the dither gains once per analysed block. A 144-bit bus of the chip passes through in two register stages.

What is seen at the ports and registers, including the sample and dither formats, the ring protocol, the register map
and the effect of each reset, is specified in the interface document. This document gives the design behind it. The
RTL is frozen at 3 taps, and the floorplan, power grid, clock trees and scan chains below are those of the routed
layout.

Units and size
--------------

``TAPS`` is the number of equalizer taps per corrected phase, legal from 3 to 6, and the design uses 3. It was set
after the first synthesis and placement as the value whose placed count came nearest the first estimate (runs R01 and
R02). The centre tap is ``C = (TAPS - 1) >> 1``, the tap offsets are -1, 0 and +1, and nothing else is a parameter.
The analysis of a block takes ``TAPS`` passes of 256 cycles, so the analysis period is 256 x ``TAPS`` cycles (768 for
3 taps).

The top module ``tiadc_cal`` contains the units below and no logic of its own beyond their connections and the core
reset synchronizer (``u_core_reset``).

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Unit
     - Modules (instance)
     - Contents
   * - Lane receivers
     - ``cal_lane_rx`` with ``cal_async_fifo`` (``g_lane[N].u_lane``)
     - 13 capture flops per lane, 8 x 13 FIFO with a clock gate per entry, Gray write count
   * - Lane aligner
     - ``cal_lane_align`` (``u_align``)
     - flush, frame search, lockstep read, drift and frame errors, ``rx_word``
   * - Dither source
     - ``cal_dither`` (``u_dither``)
     - four LFSRs, code register, replica memory and trim line
   * - Correction
     - ``cal_correct`` (``u_correct``)
     - offset and gain shadows, offset and scaled replica subtracted per phase
   * - Equalizer
     - ``cal_equalizer``, ``cal_tap_mult`` (``u_equalizer``)
     - 3 x ``TAPS`` products of 13 x 14 bits in carry-save form, tap shadows
   * - Output
     - ``cal_output`` (``u_output``)
     - transport register, output register
   * - Passing bus
     - ``cal_bus_pipe`` (``u_bus``)
     - two 144-bit stages
   * - Capture banks
     - ``cal_capture`` (``u_capture``)
     - period counter, two banks of two 256x64, arming and drop rules
   * - Correlator
     - ``cal_correlator`` (``u_correlator``)
     - lag, offset, energy and trim sums, sums memory 256x48
   * - LMS update
     - ``cal_lms``, ``cal_lms_mult`` (``u_lms``)
     - 24-bit coefficient state, trims and epoch, update law, broadcast and commit
   * - Ring slave
     - ``cal_ring_slave``, ``cal_ring_regs`` (``u_ring``)
     - byte ring, request and acknowledge crossing, register file

Clock gates, synchronizers, reset synchronizers and memories are instantiated only through the wrappers
``cal_clock_gate`` (``sg13g2_slgcp_1``, test enable on ``scan_en``), ``cal_sync``, ``cal_reset_sync``,
``cal_sram_2p_256x16``, ``cal_sram_1p_256x64`` and ``cal_sram_1p_256x48``.

Planned size
~~~~~~~~~~~~

The planned size is 41,500 placed instances, counted as the sign-off counts them (standard cells without filler
cells and memories), at 3 taps with every unit at its full function. It rests on the counts by unit below, measured
after synthesis and after routing. The first estimate of 30,000 placed instances is kept beside them. It was made
from the plan before the RTL was written, as 25,400 synthesized cells by unit at 4 taps and the buffers of placement
repair, and the block outgrew it by about 11,500.

The counts are taken on the flat netlists by ``scripts/unit_cells.py``. Registers, clock gates and memories carry
their unit's instance name. Every other cell is counted with the unit whose registers it feeds, or with the unit that
feeds it where it feeds several. Cells that feed only clock pins are counted as clock trees, and cells that fan out to
several units in both directions (the reset and ``scan_en`` trees, and nets between units) are counted apart.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - First estimate, 4 taps
     - After synthesis
     - After routing
     - Growth in the layout
   * - Lane receivers
     - 1,400
     - 873
     - 1,228
     - 355
   * - Lane aligner
     - 300
     - 403
     - 553
     - 150
   * - Dither source
     - 400
     - 344
     - 572
     - 228
   * - Correction
     - 1,300
     - 2,158
     - 2,243
     - 85
   * - Equalizer
     - 11,500
     - 10,016
     - 10,343
     - 327
   * - Output
     - 200
     - 170
     - 243
     - 73
   * - Passing bus
     - 600
     - 288
     - 862
     - 574
   * - Capture banks
     - 1,200
     - 527
     - 2,311
     - 1,784
   * - Correlator
     - 5,800
     - 9,049
     - 10,040
     - 991
   * - LMS update
     - 1,500
     - 9,022
     - 9,733
     - 711
   * - Ring slave
     - 1,200
     - 1,082
     - 1,309
     - 227
   * - Core reset synchronizer
     -
     - 3
     - 5
     - 2
   * - Clock trees
     -
     -
     - 955
     - 955
   * - Reset and scan enable trees, nets between units
     -
     - 186
     - 1,016
     - 830
   * - Memories
     -
     - 6
     - 6
     -
   * - Total
     - 25,400 (30,000 placed)
     - 34,127
     - 41,419
     - 7,292

The synthesis column is the netlist of run R06 (34,121 cells and 6 memories), which the final synthesis repeats. The
routing column is the final netlist of run R08 without its filler cells and antenna diodes, which the sign-off counts
as 41,418 placed cells (the diodes in, the memories out). It counted the layout at commit 00361cd, the first with
the frozen outline, as 41,394 and run R06 as 41,536 on the outline before it.

The LMS is the largest difference from the estimate (9,022 cells against 1,500). Every one of its 17 coefficients
keeps a saturating 24-bit state, and the add-back of the subtracted dither is computed at full precision through a
shared 26 x 14 multiplier, neither of which the estimate foresaw. The correlator needs three lag slots per phase at 3
taps against two from 4 taps on, which adds about 1,700 cells to the estimate's 4-tap figure. The correction keeps a
shadow and an active set of offsets and gains for each phase. The equalizer, the largest unit of the estimate, came
out below it because it has one tap fewer per phase.

The layout adds 7,292 cells, or 21% of the synthesized count, against about 18% in the estimate. Most of it is clock
trees, buffers of placement repair and hold repair, the lock-up latches and scan-output gates, and in the capture banks
about 830 tie cells, one for each tied memory pin.

A change of ``TAPS`` moves the equalizer and the correlator's lag slots. Quick counts of those units synthesized one by
one (not mapped to the same library as the flow) give the scale:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Unit
     - 3 taps
     - 4 taps
     - 5 taps
     - 6 taps
   * - ``cal_equalizer``
     - 9,132
     - 12,138
     - 15,347
     - 18,405
   * - ``cal_lms``
     - 8,191
     - 8,282
     -
     - 8,828
   * - ``cal_correlator``
     - 8,753
     - 7,058
     -
     - 7,097
   * - ``cal_capture``
     - 656
     - 649
     -
     - 653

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

The 640 MS/s grade runs the core and lane clocks at 6.25 ns and leaves the other two as they are. The functional
mode ``func`` uses the first six clocks with ``scan_en`` and ``test_mode`` at 0. The scan shift mode
``shift`` defines one clock, ``test_clk``, on all six clock ports, because the chip drives every clock pin from its
test clock during shift, and has ``scan_en`` and ``test_mode`` at 1. Setup uncertainty is 0.25 ns on the core and lane
clocks and 1.0 ns on ``ring_clk``. Hold uncertainty is 0.05 ns everywhere. Shift mode uses 0.25 ns and 0.05 ns.

In simulation of the RTL the two test pins act as follows. ``scan_en`` at 1 opens every clock gate, so each gated
register loads at every edge of its clock, and disables the memories, which neither read nor write while it is high.
``test_mode`` at 1 connects each reset pin straight to the registers of its domain, so a reset acts and ends at the pin
even when no clock edge falls within it, and the cycle in which ``core_rst_n`` rises is cycle 0. Neither pin changes
anything else. The RTL has no scan chains, so ``scan_in`` is not used and ``scan_out`` is 0.

Each domain has its own active-low reset, asserted asynchronously and released through ``cal_reset_sync`` in its own
domain. With ``test_mode`` at 1 the synchronizer is bypassed so that the tester controls every reset. A reset of one
domain leaves the others working, as the interface document details. A lane reset reaches the aligner through a reset
synchronizer into ``core_clk`` and holds alignment in the flush, and a core reset holds the write side of every FIFO as
well, so both counts always restart together. The ring request and its hold register are cleared only by the returning acknowledge, so a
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
     - LSB, within -2752 to +2751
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
   * - Energy E in the LMS
     - 13 bit unsigned
     - 512 to 4,608

A signed 24-bit gain state reaches only half of the 12-bit gain range, so a gain never exceeds 2048 (32 LSB per
dither level). A ring write of a gain from 2048 to 4095 loads the largest state, which reads back as 2048. The dither
DAC step must therefore stay below 32 LSB per level.

Sample path
-----------

The path from the FIFO read to the output pins takes exactly 8 core cycles. The acquisition path downstream aligns its
triggers to this figure, so it does not change with ``TAPS`` or with any mode. Word m below is the word held in
``rx_word`` in cycle m.

.. list-table::
   :header-rows: 1
   :widths: 8 42 28 22

   * - Edge
     - Stage
     - Registers
     - Cycle of word m
   * - 0
     - FIFO read, the head words of the four lanes are selected
     - lane read counts
     - m - 1
   * - 1
     - read word registered, the reference for the dither delay
     - ``rx_word``, ``rx_valid``, ``replica``
     - m
   * - 2
     - offset and scaled replica subtracted, 13 bits per phase
     - ``corr_word``, ``corr_valid``, ``corr_replica``
     - m + 1
   * - 3
     - window registers, word m in the middle
     - window
     - m + 2
   * - 4
     - 3 x ``TAPS`` products as carry-save pairs, phase 0 saturated
     - product pairs
     - m + 3
   * - 5
     - 3:2 tree over the pairs and the rounding constant, one pair per phase
     - tap-sum pairs
     - m + 4
   * - 6
     - final add of 17 bits, saturation to 12 bits
     - ``eq_word``, ``eq_valid``, ``eq_replica``
     - m + 5
   * - 7
     - transport register, also the capture tap point
     - ``cap_word``, ``cap_valid``, ``cap_replica``
     - m + 6
   * - 8
     - output register at the east pins
     - ``sample_data``, ``sample_valid``
     - m + 7

The replica travels with its word from edge 1 to the transport register, so the capture sees the replica as applied.
The correction result lies within -2752 to +2751, so the 13-bit saturation is not built. ``cal_tap_mult`` forms a
13 x 14 product with seven radix-4 Booth rows of the tap, one constant row in place of the sign extension and four
levels of 3:2 adders, and returns a sum and carry pair modulo 2^29, which holds any sum of six products. Edge 5 also
adds the twelve bits below the rounding point and keeps only their carry, so that edge 6 adds 17 bits. A 13 x 14
product is never formed and added in one cycle.

Coefficients reach the sample path over a broadcast bus from the LMS (``bc_strobe``, ``bc_index[5:0]``,
``bc_value[13:0]`` and the one-cycle ``bc_commit``) into shadow registers beside their users. Index 0 to 3 carries the
offsets, 4 to 7 the gains and 8 + 6(p - 1) + k tap k of phase p. Offsets and taps travel sign-extended and gains
zero-extended. A strobe loads a shadow, and a commit in cycle c copies the shadows to the active set at the end of
cycle c. The correction applies the shadows to word c already, so word c is the first word corrected with the new
offsets and gains, and a value strobed in the commit cycle belongs to the next set. The equalizer takes the broadcast
through its own delay of 1 cycle (3 and 4 taps) or 2 cycles (5 and 6 taps), which is exactly when the first window of
new words reaches the multipliers. The delay also keeps a set that follows right after a commit from overwriting the
tap shadows before they are copied. The resulting rule at the pins is given in the interface document.

Lane receivers and aligner
--------------------------

Each ``cal_lane_rx`` captures its 12 data bits and frame bit in 13 flops (``capture_word``) on the lane clock with no
logic in front of them, and writes the word into an 8-entry FIFO at the next lane edge. Every entry has its own clock
gate, so the entries carry no load multiplexer. The write count is kept in binary and in Gray code, and the Gray value
crosses into ``core_clk`` through a 4-bit ``cal_sync``. No read pointer is carried into the lane domain, because the
FIFO is not flow-controlled while streaming. The read side keeps its own count and presents the head word and the
level (synchronized write count minus read count, modulo 16) to the aligner.

``cal_lane_align`` runs all four writers from one ``lane_run`` flop and steps through flush, wake, search and stream as
the interface document describes. Its start level ``START_LEVEL`` is 2, which is a real occupancy of 3. The start
comes in the cycle in which the last frame word reaches its head, with the least filled lane at ``START_LEVEL`` and no
lane above ``START_LEVEL + 1``, each lane is searched from the wake on, and a search in which every lane is held above
``START_LEVEL`` fails. Release 1.1 started from its registered ``held`` flags a cycle later, with a hold limit of
``START_LEVEL + 2``, and searched only after the wake. A lane's write count and its run flag cross into ``core_clk``
in separate synchronizers with no bound on their order, so the aligner takes a lane's level only once it has read 0
in the wake (``cleared``), and a count left from before the flush is never popped. The writer of
a lane is reset by ``cal_reset_sync`` in the lane clock with ``laneN_rst_n`` AND ``core_rst_n`` as input, so a core
reset restarts both counts together.

The aligner samples each lane's reset (through ``cal_reset_sync`` in ``core_clk``) as data, so a lane reset can reach
one of its flops at any time. Every flop that can then settle late sees a word that was written before the reset, and
the next cycle restarts alignment, so no sampled value can mark a wrong word valid. The path from ``laneN_rst_n``
through the synchronizer's clear pin is not timed. The capture flops and the FIFO entries have no reset.

Dither source
-------------

Each phase has a 23-bit Fibonacci register with the polynomial x^23 + x^18 + 1 (feedback ``s[22] ^ s[17]`` shifted
in at bit 0), which is maximal, so its period is 2^23 - 1 steps. It makes two steps per core cycle, and its two low
bits drive ``dither_code`` directly. The seeds are 23'h7FFFFF, 23'h555555, 23'h3C3C3C and 23'h0F0F0F for phases 0
to 3.

The replica memory (two-port 256x16) is written in every cycle on port A. In cycle k it takes the levels of the code
of cycle k + 1 at address k + 1 (mod 256), one cycle ahead of the pins, so that trim -2 at D = 4 takes its value from a
register and not from the macro output. Port B reads at the write address + 3 - D, and the read data enters a
five-stage register line in which stage s holds the levels of the code of cycle c - D + 2 - s in cycle c. Phase p
takes stage t_p + 2, selected after the registers, so a trim change acts at once. Trim codes outside -2 to +2 act as
the nearest limit, although a TRIM write clamps them and the loop never leaves that range.

``replica_ready`` comes from a 9-bit count that restarts in cycle 0 and in the cycle after each write of ``DELAY``.
Ready rises D + 3 cycles after the restart, and while it is low the replica is zero, so memory words never written
since power-up cannot reach the correction.

Calibration loop
----------------

Analysis period
~~~~~~~~~~~~~~~

The period counter in ``cal_capture`` is cleared by core reset and runs freely, so cycle 0 after reset is period
cycle 0. Pass q covers period cycles 256q to 256q + 255, and a pass cycle is the cycle within its pass. A block
captured in period k is analysed in period k + 1 and applied in period k + 2. The schedule is the same for every
``TAPS`` except where a formula is given.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Period cycle
     - Event
   * - 0, 1
     - The last two pairs of the previous pass are accumulated.
   * - end of 1
     - Lag accumulators are copied to the holding registers and cleared.
   * - 2 to 13
     - Held sums are written, item i in cycle 2 + i (at most 12 words, 10 from 4 taps on).
   * - end of 13
     - After the last pass of a block the sums halves swap.
   * - 16
     - ``fin_start`` with ``fin_tag``, and ``fin_ok`` when the epoch has equalled the tag in every cycle from the
       block's arming to cycle 15. Otherwise ``block_discarded``.
   * - 16 to 79
     - LMS read window of the finished half (last read in cycle 9 x ``TAPS`` + 25).
   * - 35
     - Trim decision, epoch, tracking counts and update decision.
   * - 12 x ``TAPS`` + 44
     - ``bc_commit`` of an update (80, 92, 104 and 116 for 3 to 6 taps).
   * - 224
     - A block is armed.
   * - 225 to 751
     - Drop conditions are watched.
   * - 240 to 751
     - Word k is taken in cycle 240 + k and written in cycle 241 + k.
   * - 752 to the end
     - ``block_ready`` with bank and tag.
   * - pass ``TAPS`` - 1, pass cycle 254
     - The correlator takes ``block_ready``, bank and tag for the next period.
   * - last cycle
     - The first analysis read of the next period (address 0).

The same pass-boundary steps (accumulation in pass cycles 0 and 1, writes from pass cycle 2) happen at the start of
every pass. The last write of a block (cycle 752) comes at least 15 cycles before its first analysis read, at 3 taps.

Capture
~~~~~~~

A block is 512 consecutive words taken from the transport register, each stored as 64 bits: the four 12-bit output
samples in bits 47:0 and the four replica nibbles as applied at the correction in bits 63:48 (phase p in bits
48 + 4p + 3 to 48 + 4p). Word 2a of a block is stored at address a of SRAM 0 of the bank and word 2a + 1 at address a of
SRAM 1. Bank k mod 2 fills in period k whether or not a block is taken, so the bank being filled is never the one
being analysed.

A block is armed in period cycle 224 when ``cap_valid``, ``replica_ready`` and ``CTRL.capture_en`` are high and
``bc_commit`` is low. The epoch of that cycle becomes the block's tag. The block is dropped when in any cycle from 225
to 751 ``cap_valid`` is low, the epoch differs from the tag or ``bc_commit`` is high. A commit in cycle 224 with the
other three conditions met is a drop as well. Every drop raises ``capture_dropped`` in the next cycle and
``block_discarded`` (``STATUS`` bit 9) one cycle after that.

Arming 16 cycles ahead of the first word is a guard. At cycle 240 the words between the correction (edge 2) and the
transport register (edge 7) were corrected up to six cycles earlier, and their windows reach one word further, so an
epoch change or commit shortly before cycle 240 would leave old trims or coefficients in the first words. The LMS
commit falls well before cycle 224 for every ``TAPS``, which the LMS testbench checks. ``capture_en`` and
``replica_ready`` are sampled only in cycle 224. Once a block is armed, ``replica_ready`` can fall only through a
write of ``DELAY``, which changes the epoch and drops the block.

Correlator
~~~~~~~~~~

For phase p and lag index j = 0 to 7 (lag l = j - 4), with D[n] the replica level of full-rate index n of the block
(zero outside 0 to 2047), the correlator forms::

   C_p[j] = sum over m = 0 .. 511 of z_p[m] * D[4m + p - l]
   O_p    = sum of z_p[m]
   E_p    = sum of L_p[m]^2
   M_p    = sum of z_p[m] * L_p[m - 1]       (L_p[-1] = 0)

Pass q reads address a of both memories of the bank in pass cycle a - 1, so address 0 is read in the last cycle of
the pass before. The read data is registered beside each memory, registered again in the correlator and accumulated
in the cycle after that, so pair a is accumulated at the end of pass cycle a + 2. Slot k of pass q forms lag
j = q + k x ``TAPS`` (skipped from 8 on), which gives three lag slots per phase at 3 taps and two from 4 taps on.
Pass 0 also forms O, E and M in their own accumulators. E_p is counted rather than summed. Every level squared is 1
or 9, so E_p is 512 plus 8 times the number of levels of size 3, which relies on every captured nibble being one of
the four levels.

The sums memory (single-port 256x48) holds two halves. Half h occupies addresses 128h + w, with two 24-bit sums per
word (even phase in bits 23:0, odd phase in bits 47:24). Word w = 2j + q holds C of phases 2q and 2q + 1 at lag j
(words 0 to 15), words 16 and 17 hold O, 18 and 19 hold E, and 20 and 21 hold M. Items 2k and 2k + 1 of a pass are
the two words of slot k, and after pass 0 the six words of O, E and M follow. The LMS reads with ``sums_rd_en`` and
the word number on ``sums_rd_addr``, and the data is valid two cycles later. The finished half stays unchanged until
the next swap, at least one period later.

Epochs and trims
~~~~~~~~~~~~~~~~

A 4-bit epoch counter in the LMS increments in any cycle with a completed alignment, a write of ``DELAY``, a write of
``TRIM`` or a trim change decided by the loop. The counter returns to a value after 16 increments, so the correlator
keeps a stale flag beside every tag that it holds, the finished block's still in the capture banks included. A flag is
set in the first cycle in which the epoch differs from its tag and passes on with the tag. Every increment makes acquisition pending and clears the tracking
counts, and acquisition is also pending after core reset. A finished block is processed when ``fin_start`` comes with
``fin_ok``, its tag equals the epoch and no epoch event falls in the same cycle. Other blocks change nothing.

The trim decision compares, per phase, the correlation with the replica at the trim used at capture and at one cycle
either side. The dither already subtracted at capture is added back first, because a converged loop leaves almost no
dither at the trim in use::

   A_0    = (gain_0 * E_0) >>> 6
   A_p    = (h_p[C] * gain_p * E_p) >>> 18                 p = 1, 2, 3
   R0     = C_p[4] + A_p
   Rplus  = M_p           (trim + 1, one more cycle of delay)
   Rminus = C_p[0]        (trim - 1)

A neighbour wins only when it is strictly larger than R0 and than the other neighbour, so every tie keeps the trim.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Block
     - Rule
   * - Acquisition (pending)
     - With ``track_en`` at 1 each winning neighbour moves its trim one step, and with ``track_en`` at 0 no trim
       moves. Acquisition is no longer pending, and the block makes no coefficient update.
   * - Tracking, ``track_en`` = 1
     - The same neighbour must win in 4 processed blocks in a row to move the trim one step. A block without a win
       clears the count, and a win of the other neighbour restarts it at 1. A block in which any phase's neighbour
       wins makes no coefficient update, because that phase's replica may be a cycle off.
   * - Tracking, ``track_en`` = 0
     - No move, and the counts are cleared.

Trims saturate at -2 and +2, which covers the two words of permitted FIFO drift plus one cycle of alignment uncertainty.
A move beyond the limit is no change and starts no epoch, and a tracking count that reaches 4 is cleared. The win still
blocks the update while ``track_en`` is 1, so a loop held at a limit makes no update. Any trim change starts a new
epoch, so the next processed block acquires again and no coefficient of the current block is updated. The coefficients
are updated when the block is not an acquisition block, no trim changed, no neighbour won while ``track_en`` is 1, and
``update_en`` is 1, all sampled in the decision cycle. Without the rule on winning neighbours, a lane that drifts by a
cycle leaves its phase's replica a cycle off for the four blocks that tracking needs, and the updates from those blocks
pulled that phase's gain from 1,043 to 42 and its centre tap from 4,019 to 7,303 in the top-level testbench (run
``test=track``) before the trim moved.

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

With ``mu_o``, ``mu_g`` and ``mu_t`` from ``STEP``, an update changes the state as follows::

   o_int[p]    += (O_p * 32) >>> mu_o                     p = 0 .. 3
   g_int[p]    += (C_p[4] * 64) >>> mu_g                  p = 0 .. 3
   h_int[p][k] -= (e * 64) >>> mu_t                       p = 1 .. 3, k = 0 .. TAPS-1

Every intermediate is computed at full precision, and the only rounding is the written arithmetic shift (floor).
Every state saturates to 24-bit signed after each addition. The values in use are the broadcast conversions of the
state::

   offset = sat12((o_int + 2^11) >>> 12)
   gain   = clamp((g_int + 2^11) >>> 12, 0, 4095)
   tap    = sat14((h_int + 2^9) >>> 10)

The formulas leave a few choices, which are settled as follows:

* E_p is taken as bits 12:0 of its field, unsigned. A block gives 512 to 4,608, so this is exact.
* gain_p and h_p[k] in A_p and in the add-back are the broadcast conversions of the state at ``fin_start``, which are
  the committed values unless a ring write still waits for its commit.
* ``STEP`` is used as it stands when each coefficient is computed, so a write of ``STEP`` during an update can reach
  part of the coefficients.
* The largest intermediates are 38 bits for the add-back products, 25 bits for the sums with add-back, 36 bits for
  the error products, 24 bits for the error and 30 bits for the shifted error.

The LMS computes every product in ``cal_lms_mult``, a 26 x 14 multiplier of three stages, so a product issued in cycle
n is used in cycle n + 3. Taps are processed in the order k = C, C + 1, ..., ``TAPS`` - 1, 0, ..., C - 1, and within
each k for p = 1, 2, 3, so the first three add-backs are the centre-tap terms of the trim decision. Cycles below count
from ``fin_start`` (period cycle 16).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Cycle after ``fin_start``
     - Action
   * - 1 to 8
     - Reads of words 18, 19 (E), 20 (M), 0 (C lag 0), 8 (C lag 4), 21, 1 and 9
   * - 4 to 7
     - Products gain_p x E_p
   * - 11, 12, 15, 18
     - Trim comparison for phases 0 to 3
   * - 19
     - Trims, epoch, tracking counts and update decision applied
   * - 11 + 3u, 12 + 3u
     - Read of the own sums word and of the phase 0 word of tap u of the processing order
   * - 20 + 3u
     - Tap u written (u = 0 to 3 x ``TAPS`` - 1)
   * - 17 onwards
     - Offset and gain words read in free cycles and written 3 cycles after each read
   * - 9 x ``TAPS`` + 18
     - Last cycle of the sequence
   * - 9 x ``TAPS`` + 20 to 12 x ``TAPS`` + 27
     - ``bc_strobe`` for every index in order
   * - 12 x ``TAPS`` + 28
     - ``bc_commit`` (64, 76, 88 and 100 for 3 to 6 taps)

The last sums read falls in cycle 9 x ``TAPS`` + 9 (63 at 6 taps), inside the window. An epoch event during the
sequence stops it. Up to and including cycle 19 nothing is decided and nothing is written. Later, the coefficients
written before it keep their new state, the rest keep the old one, and the set is broadcast and committed at the
normal time.

A ring write of a coefficient loads the state with the written value shifted left by 12 (offset, gain) or 10 (tap),
and a gain above 2047 loads the largest state, 2^23 - 1, which broadcasts as 2048. The write marks the coefficient for
broadcast, and the broadcast logic strobes every marked coefficient and commits after the last. A write between
``fin_start`` and cycle 15 is held until cycle 16, because the gains and centre taps of the block are read up to cycle
15. A write in a cycle in which the sequence writes an update waits one cycle. A write received during a sequence
blocks the update of that coefficient for the rest of the sequence, so the written value wins. A write that meets the
broadcast of an update marks its coefficient again, so it is strobed again before the commit and the commit moves one
cycle later. In the LMS testbench the commit came at most 20, 22 and 30 cycles after a ring write for 3, 4 and 6 taps
(limit 64).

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
* A settled dither carries no information about timing skew. Where the dither is not settled at the sampling
  instant, the taps match the responses to dither steps, which is not the same as matching the responses to the input
  signal. With skew and bandwidth mismatch the off-centre taps settle away from 0 and the gain and timing spur rises
  after calibration (see Verification).
* Trim acquisition decides from one block, so it is unreliable with inputs above about 100 LSB at the reset steps.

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

Read data appears 5.1 to 5.45 ns after the clock at the slow corner, so every read
data bit is registered within about 150 um of its pin with no logic before that register. Input hold is up to 1.38 ns
at the slow corner and 0.64 ns at the fast corner (address pins), and hold into the macros is repaired with margin.
``A_DLY`` and ``B_DLY`` are tied to 1, BIST inputs to 0 and bit masks to 1. Memory enables are forced off while
``scan_en`` is 1. The memory timing figures rest on the kit's memory models and are estimates until extraction.

Floorplan
---------

The core is a 3:2 rectangle at 52% starting utilization of the scanned netlist. Flops count at the size of their
scan twins, because the swap follows the floorplan::

   area   = (standard-cell area + macro area) / 0.52
   width  = sqrt(1.5 x area), rounded up to whole sites of 0.48 um
   height = sqrt(area / 1.5), rounded up to whole rows of 3.78 um

The netlist of run R02 has 618,092 um2 of standard cells and the six macros take 501,093 um2. The area is therefore
2,152,279 um2, and the core is 3,744 sites by 317 rows, or 1,797.12 x 1,198.26 um, at a utilization of 0.5197. A
margin of 42 sites (20.16 um) on the west and east sides and 6 rows (22.68 um) on the north and south sides holds the
core ring, so the die is 1,837.44 x 1,243.62 um.

The capture memories form two rows of strips. Bank 0 lies along the north core edge (R0, pins facing south) and bank
1 along the south edge (MX, pins facing north). In each row SRAM 0 sits against the west core edge and SRAM 1 against
the east edge, which leaves 1,797.12 - 2 x 784.48 = 228.16 um between them. The 100 um bus column lies in the middle
of that gap, from 868.32 to 968.32 um from the west die edge. The replica memory sits against the west core edge
40 um below bank 0, above the ``dither_code`` pins. The sums memory lies east of the bus column, a third of the way
down the band between the rows, with its pins facing the correlator below it. A strip of 10 um along the pin edge of
every memory is held to half density, so that the router can reach the pins.

The band between the rows is 1,198.26 - 2 x 118.78 = 960.70 um high. Apart from the bus stages the logic is placed
without fences. In the first routed run the lane receivers lie against the west pins beside their lanes, the dither
source below the replica memory, and the correction and the equalizer in the west half. The correlator lies east of
the bus column beside the sums memory, and the LMS in the north-east. The transport register was planned east of the
bus column but is not held there, and 35 of its 48 sample bits and all 16 replica bits lie west of the column, as do
12 of the 48 bits of the output register. The ring slave lies near the middle of the core, about 800 um from the ring
pins. Timing is met with this placement.

The first bus stage is fenced into the top 160 um of the bus column and the second into the bottom 160 um. The rest
of the column is blocked for placement, so that it holds only repair buffers of the signals that cross it. The bus
pins lie in the middle of the column at a pitch of 0.48 um, alternating between Metal2 and Metal4, and span 69 um.

Routing and fill
----------------

Signals are routed on Metal2 to Metal5. In the first routed run detailed routing and the ECO route ended with no
violations, and the antenna check found no violation after the diodes inserted on the global routes. Filler cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``) fill the rows, and no decap cells are placed. The delivered GDS carries the
kit's fill on Activ, Metal1 to Metal5 and TopMetal1, drawn after the lane trim by ``flow/fill_gds.py``. No fill
lies within 10 um of a lane's capture branch or data nets, on their layers and two above and below. TopMetal2 belongs
to the chip, which meets its density with its own fill, so the block draws nothing on it and its abstract does not
obstruct it. The integration notes give the density of each layer.

Power
-----

The grid consists of Metal1 rails along the rows, TopMetal1 straps from north to south and a core ring on Metal5 and
TopMetal1. The block has no shape on TopMetal2, which belongs to the chip.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Layer
     - Shape
     - Use
   * - Metal1
     - 0.44 um rails
     - standard-cell supply, joined straight to the TopMetal1 straps through the via stack
   * - Metal5
     - 2.0 um straps at 15.12 um pitch
     - across the Metal4 supply pins of each memory (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS), joined to
       TopMetal1
   * - Metal5, TopMetal1
     - 5.0 um ring
     - core ring, 4.0 um outside the core
   * - TopMetal1
     - 2.2 um straps at 75.6 um pitch per net
     - VDD and VSS alternately every 37.8 um, the block's supply pins

Metal5 does not run over the logic. It runs parallel to the Metal1 rails, so straps on it could not join them, and it
is left free for signals there. This departs from the grid first planned here, which had Metal5 straps across the
whole core, although Metal5 is still used in the ring and over the memories. The chip joins the TopMetal1 straps from
its TopMetal2 straps.

Static IR drop must stay within 2.5% of 1.2 V (30 mV) on each rail, measured from the block's TopMetal1 pins. The drop
of the chip's grid down to those pins adds to it and is budgeted at the chip level. On the released layout
(run R08) the sign-off reports 0.128% (1.53 mV) on ``VDD`` and 0.093% (1.12 mV) on ``VSS``, with the block fed over all
its TopMetal1 pins, at 68.7 mW on the workload at the typical corner.

Clock trees
-----------

``core_clk`` enters at the middle of the west edge and is balanced in one tree over the whole core, the 13 clock gates
and the 7 memory clock pins included. Its buffers are ``sg13g2_buf_2`` to ``sg13g2_buf_16``, and a leaf drives at most
8 sinks because of the kit's fanout limit. Every clock gate is placed at the centroid of the registers it drives before
the trees are built, so each capture bank gate sits beside its own memory. None of the 45 gates lies in the bus
column. ``ring_clk`` has a tree of its own (115 sinks, 22 buffers). In the first routed run the
``core_clk`` tree meets both limits, as the lane report in the integration document shows.

Each lane clock drives two branches from its pin. The FIFO branch is built by the tree builder and drives the eight
entry gates with their flops, the write count and the synchronizer flops. The capture branch drives only the 13 capture
flops and must stay within 150 ps skew and 0.6 to 1.2 ns insertion at both corners. The window is met when the latest
slow insertion (late derate) is at most twice the earliest fast one (early derate), which leaves 2.0 x 0.95 / 1.05 =
1.81 for the branch without derates. Timed that way, the kit's cells are 2.3 to 2.7 times slower at the slow corner
than at the fast one, so a branch of cells alone cannot fit, and most of the delay is made by wire. The sign-off's
extraction gives a wire the same resistance at both corners and 1.12 and 0.88 times its capacitance, so the wire
between head and leaves changes by 1.29 to 1.39. Its layer and width make no difference there.

The capture branch is a head inverter (``sg13g2_inv_16``) on the pin net, a wire of set least length on Metal3 and
Metal4, and two ``sg13g2_inv_16`` leaves side by side at the centroid of the 13 flops. The leaves drive 7 and 6 flops,
because of the fanout limit of 8. Inverters add less delay than buffers for the soft edge at the end of the wire, and
their large input capacitance puts more of the branch's delay into the wire. The head stands 250 um east of the leaves
to leave room for the turns of the wire. The branch is kept out of the tree builder, and the buffers that the builder
puts ahead of the head are removed again, because their cell delay differs most between corners. Where the pin net
then has more than 8 loads, the FIFO loads move onto ``sg13g2_buf_16`` buffers of 8 loads each. The wire appears only
in detailed routing, so the lane figures are judged on the routed layout.

Four designs of the branch were tried. Their figures come from the lane report on the routed layout with the flow's
own extraction, used for every corner, so the corners differ in cell delay only. The first three designs and the first
lengths by lane were tried on the placement of the 4-tap netlist. The last row is the first routed run of the 3-tap
design, whose lengths took several more rounds.

.. list-table::
   :header-rows: 1
   :widths: 8 44 14 14 20

   * - Design
     - Branch
     - Slow, latest (ns)
     - Fast, earliest (ns)
     - Lanes inside at both corners
   * - D1
     - cells only (``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_16``, ``sg13g2_buf_8``)
     - 1.04 to 1.14
     - 0.39 to 0.42
     - 0 of 4
   * - D2
     - ``sg13g2_buf_16`` at the pin, 4,500 um least length on Metal2 to Metal5, ``sg13g2_buf_8``
     - 0.41 to 1.10
     - 0.15 to 0.63
     - 1 of 4 (length met on 2 or 3 lanes)
   * - D3
     - as D2, head 250 um east of the leaf, 4,500 um on Metal3 and Metal4
     - 0.87 to 1.28
     - 0.45 to 0.75
     - 1 of 4
   * - D4
     - as D3 with lengths by lane (6,200, 4,500, 4,300 and 3,700 um)
     - 1.115 to 1.158
     - 0.625 to 0.657
     - 4 of 4
   * - D4, first routed run
     - lengths 6,100, 4,350, 3,900 and 3,900 um for lanes 0 to 3, two ``sg13g2_buf_4`` leaves
     - 1.107 to 1.176
     - 0.642 to 0.684
     - 4 of 4

A cell branch keeps a slow to fast ratio of 2.3 to 2.6. The figures of D1 to D4 above were taken with the flow's
first extraction, which had 2 ohm vias where the kit's technology LEF gives 20 ohm on Via1 to Via4. The capture wire
turns often, so that extraction understated its resistance by more than half (lane 1: 2,289 ohm against 5,734 ohm on
the sign-off's parasitics), and on the sign-off's parasitics the D4 branches of the first routed run reached up to
2.29 ns at the slow corner. The flow now extracts with the kit's cut resistances and scales the capacitance for the
slow and fast corners as the sign-off does, which brings its lane figures within 0.05 ns of the sign-off's.

With the extraction matched, the lengths were set again (``CAPTURE_WIRE`` = 2,600, 2,400, 2,600 and 2,400 um for
lanes 0 to 3). On the sign-off's parasitics of that layout (run R05) every lane has a skew of 7 ps or less, but none
meets its window at both corners:

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Lane
     - Slow, latest (ns)
     - Fast, earliest (ns)
     - Data spread, slow (ns)
     - Out of budget
   * - 0
     - 0.999
     - 0.485
     - 0.143
     - fast insertion
   * - 1
     - 1.208
     - 0.606
     - 0.398
     - slow insertion, spread
   * - 2
     - 1.178
     - 0.584
     - 0.397
     - fast insertion, spread
   * - 3
     - 1.203
     - 0.601
     - 0.319
     - slow insertion, spread

The latest slow insertion of this branch is 1.99 to 2.06 times its earliest fast insertion, against the window's
ratio of 2.0, so no length leaves margin at both corners. The pin and the head buffer add 0.20 ns at the slow corner
against 0.07 ns at the fast one, and the leaves slow down with the soft edge at the end of the wire. A branch with
less cell delay ahead of the wire and a sharper edge into the leaves is the next design to try. The data spread of
lanes 1 to 3 comes from hold buffers that the ECO puts on some lane data bits and not on others. Both misses are
listed as open with these figures.

The update-law change of run R06 moved the placement and with it the capture routes. On the sign-off's parasitics of
R06 every lane stays within 1.2 ns at the slow corner (0.956 to 1.081 ns) with a data spread of 0.142 ns or less, and
every lane falls below 0.6 ns at the fast corner (0.458 to 0.521 ns), a ratio of 2.04 to 2.09.

Run R07 timed each element of a branch on its own at both corners (``scripts/capture_elements.tcl``) and then built
the fifth design, D5, on the same placement. It replaces the buffers with ``sg13g2_inv_16`` and sets the lengths to
2,700, 2,700, 2,700 and 2,800 um for lanes 0 to 3. On the sign-off's parasitics of R07 the ratio falls to 1.82 to 1.87:

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Lane
     - Slow, latest (ns)
     - Fast, earliest (ns)
     - Data spread, slow (ns)
     - Out of budget
   * - 0
     - 1.149
     - 0.621
     - 0.458
     - spread
   * - 1
     - 1.088
     - 0.581
     - 0.305
     - fast insertion, spread
   * - 2
     - 1.093
     - 0.601
     - 0.335
     - spread
   * - 3
     - 1.169
     - 0.642
     - 0.468
     - spread

Three lanes meet the insertion window, with no more than 42 ps at the fast end. Even on the best branch of the element
table, the window leaves about 50 ps on each side. Without derates the pin and the head of lane 0 keep 0.30 ns at the
slow corner against 0.11 ns at the fast one, and an inverter's input capacitance is timed at the low end of its range
on early paths and at the high end on late ones (for ``sg13g2_inv_16`` 35 fF at fast against 48 fF at slow), which
takes back part of what the wire gains. The data spread again comes from hold cells that the ECO puts on some lane
data bits and not on others, although the hold slack at these pins is 0.226 ns or more before it. Both misses are
listed as open with these figures.

The frozen outline, fixed after R07, moved the placement, and the lengths were set again on it to 2,800, 2,800, 3,000
and 2,700 um. The ECO's hold repair also no longer touches the lane pin nets and their input buffers. On the sign-off's
parasitics of the final layout (run R08) the data spread is 0.008 ns or less on every lane, lanes 0 to 2 lie inside
0.6 to 1.2 ns at both corners, and lane 3 reaches 0.600 ns at the fast corner, less than a picosecond short:

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Lane
     - Slow, latest (ns)
     - Fast, earliest (ns)
     - Data spread, slow (ns)
     - Out of budget
   * - 0
     - 1.115
     - 0.609
     - 0.001
     -
   * - 1
     - 1.138
     - 0.628
     - 0.005
     -
   * - 2
     - 1.194
     - 0.665
     - 0.008
     -
   * - 3
     - 1.120
     - 0.600
     - 0.003
     - fast insertion

With the latest slow insertion at 1.80 to 1.87 times the earliest fast one, a lane fits only if its fast insertion
falls within a band 40 to 70 ps wide above 0.6 ns. The same wire length gave results up to 60 ps apart between
layouts, because about two thirds of a capture wire's resistance is in the vias of the router's turns, which the least
length does not set. No length chosen before routing can therefore land every lane, and the last placement is made by
a trim after the final route.

Lane trim
~~~~~~~~~

The trim is an ECO on the routed database of release 1.0 (``flow/trim.tcl``, ``make trim``), in three rounds at most.
It changes only the capture branch cells: a leaf may be resized (``sg13g2_inv_16``, ``sg13g2_inv_8``) or get a clone
beside it on the same capture wire, which takes over some of its flops. The clone puts one more inverter input at the
end of the wire, so it adds wire delay, whose slow to fast ratio is the lowest of any element (about 1.6 in place). A
smaller leaf takes load off the wire and moves the lane earlier at both corners. The capture wire keeps its wire, and
the router only joins the changed leaf pins to it, so the turns that set the lane's delay stay as they were.

Round 1 applies the committed edits (``eco/trim_round1.edits``). Each later round reads the sign-off's parasitics of the
round before (a ``signoff run --only slack`` with its own folder), times every size of the head, the leaves and the
clone of every lane at the slow and fast corners (``flow/trim_options.tcl``, one corner a session), and takes the
option with the larger smaller margin inside 0.6 to 1.2 ns, keeping the current sizes unless a change gains 5 ps or
more (``flow/trim_choose.py``). Every option is timed with the kit's libraries and with the platform's copies that the
sign-off reads, and judged on the worse of the two. The two releases place a branch up to 90 ps apart, and the kit's
gives the later slow and the earlier fast insertion on every lane.

On the sign-off's parasitics of the delivered layout (run R09), with the kit's libraries:

.. list-table::
   :header-rows: 1
   :widths: 10 30 15 15 15 15

   * - Lane
     - Branch (head / leaf 0 / leaf 1 / clone)
     - Slow, latest (ns)
     - Fast, earliest (ns)
     - Skew, slow (ps)
     - Data spread (ns)
   * - 0
     - ``inv_16`` / ``inv_16`` / ``inv_8`` / ``inv_8``
     - 1.134
     - 0.626
     - 34
     - 0.003
   * - 1
     - ``inv_16`` / ``inv_16`` / ``inv_16`` / none
     - 1.138
     - 0.628
     - 8
     - 0.005
   * - 2
     - ``inv_16`` / ``inv_16`` / ``inv_8`` / none
     - 1.133
     - 0.627
     - 20
     - 0.009
   * - 3
     - ``inv_16`` / ``inv_8`` / ``inv_16`` / ``inv_16``
     - 1.185
     - 0.645
     - 17
     - 0.005

Every lane keeps 15 ps or more inside each end of the window. With the sign-off's libraries the same layout gives
0.677 to 0.715 ns at fast and 1.073 to 1.111 ns at slow. The clones take four flops each from leaf 0, and the trim
adds 2 cells, resizes 3 and reroutes 9 nets, which the ECO's sign-off configuration holds as goals.

The capture flops are clocked about 0.5 ns later than the FIFO flops of their lane. A chain that enters them does so
through a lock-up latch on the FIFO branch, and in shift mode their data pins capture nothing.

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
     - 7.5 - 0.25 - 5.43 = 1.82 ns for wire, setup and skew, where 5.43 ns is the capture memories' clock to output
       with the 5% derate (5.17 ns in the Liberty at a few femtofarads, 5.55 ns with derate for the sums memory).
       After 0.6 ns skew, the scan flop's 0.34 ns setup and about 0.3 ns for 150 um of wire and a buffer, about
       0.6 ns remain (estimate).
   * - Lane capture
     - With insertion L and pin-to-flop data delay d, setup slack is 1.2 - 0.25 + L - d - t_setup before derate (about
       0.85 + L - d - t_setup after it) and hold slack is 1.2 - 0.05 - L + d - t_hold.
   * - ``sample_data``, ``sample_valid``
     - 7.5 - 3.4 - 0.25 = 3.85 ns for clock-to-output and wire.
   * - ``dither_code``
     - 7.5 - 3.0 - 0.25 = 4.25 ns.
   * - ``bus_in``, ``bus_out``
     - 7.5 - 3.75 - 0.25 = 3.5 ns between pin and flop, and a full cycle for the wire between the stages, about 1,040 um apart.
   * - Ring ports
     - 40 - 16 - 1.0 = 23 ns.
   * - Crossings
     - ``set_max_delay -ignore_clock_latency`` of 7.5 ns with ``set_false_path -hold``, because every crossing passes a
       two-flop synchronizer or a handshake whose data is held.

The whole sign-off of run R05 meets these budgets on its own extraction, in both modes at every corner. The worst
slacks are below, in ns, with TNS 0 everywhere.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - ``func``
     - +0.791
     - +0.295
     - +0.180
     - +0.101
   * - ``shift``
     - +23.21
     - +0.352
     - +0.192
     - +0.118

The 640 MS/s grade
------------------

A second grade serves a converter of 640 MS/s with the same outline, floorplan, memories, pins, power grid and scan
architecture. Releases 1.2 and 1.4 read release 1.1's RTL with one patch, ``eco/aligner_start.patch``, which gives
the aligner the start rule of the interface document (design review, W12 and A1 to A4), applied to a copy in
``build/640/rtl``. Release 1.2's configuration is ``signoff/tiadc_cal_640.toml`` (name ``tiadc_cal_640``), and
``make grade640-gds`` built it in ``build/640`` until commit b727b02; its record (R11) stands. Release 1.4 (below) is
the same grade with inferred clock gates, and release 1.7 the same again on the repaired RTL in ``rtl/``, which
``design_640.json`` now names. ``make signoff`` signs release 1.7 off after the 533 MS/s block. Both grades read
the same constraint files, in which the period, the passing bus's budget and the crossing bound are variables that
each configuration's ``func`` mode and each grade's build set.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock
     - 533 MS/s
     - 640 MS/s
     - Uncertainty, setup and hold
   * - ``core_clk``, ``lane0_clk`` to ``lane3_clk``
     - 7.5 ns
     - 6.25 ns
     - 0.25 ns, 0.05 ns
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - 1.0 ns, 0.05 ns
   * - ``test_clk`` (shift)
     - 50 ns
     - 50 ns
     - 0.25 ns, 0.05 ns

Everything that the interface document counts in core cycles holds at both periods: four samples per cycle, eight
cycles from the FIFO read to the pins, exactly two cycles on the passing bus, an analysis period of 256 x ``TAPS``
cycles (768 at 3 taps), ``sample_valid`` back within 84 cycles of a reset, realign or error, and the update deadlines
and windows of the calibration loop, and the interface's 4 to 5 cycles from a lane's capture edge to edge 1 in the
least filled lane on the grade's RTL. The ring keeps its own clock, so whatever the ring carries takes the same time
in nanoseconds and more core cycles at the faster grade, about 6.4 core cycles per ring cycle against 5.3. That covers
the latency of a register access, the time between a write to ``CTRL`` and the core cycle in which it acts, and the
reach of a ring reset into a write in flight. The lane inputs' window at the pins and the output budgets are set by the
converter and the chip, not by the period.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Path
     - 533 MS/s
     - 640 MS/s
   * - Logic stage at slow
     - 7.5 - 0.25 = 7.25 ns, about 6.9 ns after derate
     - 6.25 - 0.25 = 6.0 ns, about 5.7 ns after derate
   * - Equalizer products
     - 4.4 ns of 6.9 ns
     - 4.4 ns of 5.7 ns, still one stage each for the product and the sum
   * - Memory read to register
     - 7.25 - 5.43 = 1.82 ns for wire, setup and skew
     - 6.0 - 5.43 = 0.57 ns (0.45 ns for the sums memory), of which the scan flop's setup takes 0.34 ns. The read
       register is placed at the data pin with no buffer on its net, and the memory's clock pin must not arrive later
       than the register's.
   * - Lane capture
     - set by the 1.2 ns window at the pins and the insertion L, as above
     - unchanged, because the window does not depend on the period. The latest input arrival is the period less
       1.2 ns (5.05 ns).
   * - ``sample_data``, ``sample_valid``
     - 7.5 - 3.4 - 0.25 = 3.85 ns
     - 6.25 - 3.4 - 0.25 = 2.6 ns
   * - ``dither_code``
     - 7.5 - 3.0 - 0.25 = 4.25 ns
     - 6.25 - 3.0 - 0.25 = 3.0 ns
   * - ``bus_in``, ``bus_out``
     - 7.5 - 3.75 - 0.25 = 3.5 ns between pin and flop
     - 6.25 - 3.125 - 0.25 = 2.875 ns between pin and flop
   * - ``scan_in``, ``scan_out`` in ``func``
     - half a period, 3.75 ns
     - half a period, 3.125 ns
   * - Ring ports
     - 40 - 16 - 1.0 = 23 ns
     - unchanged
   * - Crossings
     - ``set_max_delay -ignore_clock_latency`` of 7.5 ns
     - 6.25 ns, one period of the launching lane clock, so that two bits of a Gray-coded pointer never arrive a
       core edge apart
   * - Reset recovery
     - synthesis's buffer chain, 5.8 ns in release 1.1
     - a buffer tree from each synchronizer, placed like a clock tree (2.55 ns at placement)

The grade's layout differs from release 1.1's in these settings of its own (``flow/grade640.mk``), each taken from
an endpoint class of its placement or routing:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Class
     - Setting
     - Reason
   * - Memory reads
     - Each memory's read registers sit at its data pins, with the buffers of synthesis removed and the nets kept
       from later repair.
     - 0.57 ns for wire, setup and skew
   * - Memory clocks
     - Each memory's clock pin is built earlier than its registers by half the difference between its worst input
       slack and its worst read slack at placement, at most 0.3 ns.
     - core_clk's 0.6 ns of skew counts the memory pins, and its registers spread over about 0.3 ns
   * - Reset recovery
     - Every reset of more than 64 pins gets a kept buffer tree (buffers of 4, 8 and 16 from the pins up), whose top
       sits beside its synchronizer.
     - synthesis's chain took 4.6 ns at placement
   * - Lane capture
     - The capture wires are 2,890, 2,720, 2,790 and 2,760 um for lanes 0 to 3, and the grade's lane trim adds a
       leaf on lanes 1 and 3 in its first round (``eco/grade640_trim_round1.edits``) and sizes the branch cells in
       two more rounds.
     - the window of 0.6 to 1.2 ns on both library releases leaves about 35 ps at each end on the kit's
   * - Correlator and LMS
     - none beyond the flow's repair after the clock tree
     - the 26 x 14 multiplier meets 6.25 ns after repair

The figures of the grade's runs are in the README's table for release 1.4, and release 1.2's in its record, R11.
The testbench runs at either period with every check in the same units as this document and the interface document.

Release 1.3
-----------

Release 1.3 is the 533 MS/s block with the aligner's start of the interface document, delivered until release 1.5. It
is release 1.1's final layout (the lane trim and fill of release 1.0) with a functional ECO, and not a new
implementation, so that every lane branch, the clock trees and every pin stay as trimmed and signed off. The patch is
the grade's (``eco/aligner_start.patch``), on the same RTL copy in ``build/640/rtl``, which the design file
``design_eco_align.json`` names at 7.5 ns. The sign-off configuration is ``signoff/tiadc_cal_eco_align.toml`` (name
``tiadc_cal_eco_align``), and ``make release13-gds`` built the release in ``build/eco_align`` (``flow/eco_align.mk``)
until commit b727b02. Its scripts stay in the tree, outside the build.

The patched RTL is synthesized with release 1.1's settings, and the equivalence checker compares the new netlist with
release 1.1's register by register. The registers whose next state differs are the four lanes' FIFO read counts and
six of the aligner's (``held``, ``lane_run``, ``searching``, ``streaming``, ``rx_valid`` and ``align_done``), 25 in
all. The patch is the fan-in cones of those 25 registers in the new netlist (``flow/eco_cones.py``). A cone stops at
registers and macros, and at a net whose function release 1.1's netlist already has in logic that its unchanged
registers keep, such as each lane's level, where the layout has that net under the same name. Random signatures find
the candidates, and the old netlist with the patch applied is proved equal to the new one before any layout work. In
the layout each of the 25 data pins moves to its new cone, and the gates left without a load are removed.

The new cells are placed in free sites outside the bands of the lane capture wires, with every kept cell locked, and
only they are resized. Their nets are routed in a session in which every other wire is held and new wires keep
0.5 um from the lane nets on those nets' layers, so no kept cell or wire moves and the capture branches keep their
delays. An ECO that changes metal only would need spare cells, which release 1.1 does not have, and its GDS carries
Activ and poly fill, so the change is made on all layers and the fill is drawn again by the same script.

Release 1.4
-----------

Release 1.4 is the 640 MS/s grade implemented again from the same patched RTL copy, in release 1.2's outline with
the same pins, memories, macro places, power grid and 8 scan chains, with clock gates inferred by synthesis on the
registers that hold their value. The sign-off configuration is ``signoff/tiadc_cal_640_lp.toml`` (name
``tiadc_cal_640_lp``), whose locked limits are the grade's with a goal of at most 73.7 mW on the workload, 10% below
release 1.2. ``make grade640lp-gds`` built it in ``build/640lp`` (``flow/grade640_lp.mk``) until commit b727b02, and
the same target, folder and configuration now build release 1.7. The RTL does not change from release 1.2, so every
port, register and cycle of the interface document holds as there. The figures of this section and the next two are
release 1.4's.

Clock gating
~~~~~~~~~~~~

In release 1.2 every register outside the wrappers' gates is clocked in every cycle, and a register that holds its
value does so through a multiplexer on its data pin. Synthesis now turns the enable of such a register into a clock
gate where at least 8 register bits share it. The gate is the kit's ``sg13g2_slgcp_1``, as in the wrapper, and each
gate holds at most 8 registers, the fanout limit of the kit's clock nets, so that the clock tree step puts a single
buffer under it and its clock pin leads the registers' by the delay of the gate and that buffer. The 185 inferred
gates hold 1,319 registers.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Unit
     - Gates
     - Registers
     - Registers held
   * - ``u_lms``
     - 125
     - 905
     - tap, gain and offset states, energies, margins, the error and product holds, the broadcast word
   * - ``u_equalizer``
     - 34
     - 252
     - active and shadow taps
   * - ``u_correct``
     - 16
     - 96
     - shadow offsets and gains
   * - ``u_ring``
     - 6
     - 48
     - read data, alignment and update counts
   * - ``u_dither``
     - 2
     - 9
     - count of replica words written
   * - ``u_capture``
     - 2
     - 9
     - word count of a block

These registers get no inferred gate: every register of the lane clock domains (the FIFO entries already have a
wrapper gate each, and the write counts load in every lane cycle while streaming), every synchronizer and reset
stage, the passing bus stages, which have no hold condition, and every register behind a wrapper's gate, so that no
gate ever drives another. Synthesis also leaves 263 register bits whose enable is shared by fewer than 8 bits, and 61
whose enable arrives too late for a gate, on their multiplexers. No inferred gate is open in more than 70% of the
workload's cycles (the highest is 0.655, the capture word count), so none is left out for its duty.

Every register's clear passes the test-mode reset bypass, and synthesis infers a gate only where that clear is timed.
The synthesis of release 1.4 therefore reads ``constraints/tiadc_cal.gating.sdc`` after the functional constraints,
which times the reset ports and ``test_mode`` as inputs of their own clocks in place of the crossing bound. Layout and
sign-off read the functional and shift constraints as they are.

Synthesis ties an inferred gate's test enable low. The scan replacement after the floorplan connects it to
``scan_en``, as the wrappers' gates have it from the RTL, so ``scan_en`` opens every gate and every register shifts in
the shift mode. The clock tree step places every gate at the centroid of its registers, as it does the wrappers'
gates, and the bus column's blockage keeps them out of it. The enable is timed to the gate's clock pin, which leads
the registers' by the delay of the gate and its buffer, and the clock-gating checks are the setup and hold of that pin
in both modes at both corners (``make gate-checks``).

Gating changes when a register loads, never what it loads. The equivalence checker proves the synthesized and the
placed netlists equal to the patched RTL with the gates taken as enables, with the synthesis's hints, and the
testbench, the reset X check, the scan shift simulation and the aligner testbench run on the final netlist.

Power
~~~~~

The sign-off measures power on the workload run of the testbench at 6.25 ns, on the final netlist with its
extracted parasitics at the typical corner, with every pin annotated from that run (clock pins and the gated clock
nets included). Release 1.2 spends 81.96 mW and release 1.4 73.03 mW (run R13b):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group (mW)
     - Release 1.2
     - Release 1.4
     - Change
   * - Clock trees and clock gates
     - 14.69
     - 13.44
     - -1.25
   * - Registers and latches
     - 38.00
     - 30.56
     - -7.44
   * - Logic
     - 13.53
     - 13.29
     - -0.24
   * - Memories
     - 15.74
     - 15.74
     - 0
   * - Total
     - 81.96
     - 73.03
     - -8.93

The saving follows from the registers that the gates keep shut. A register clocked in every cycle costs 5.9 uW on
average in release 1.2, nearly all of it on its clock pin, and a core_clk leaf buffer 1.8 uW per register that it
drives. The 1,319 gated registers are shut in all but 10 of their bits on average over the workload, because they
change only at an update, a commit or a register access. Against this, each of the 185 gates costs about 2.5 uW
while shut. The derivation before layout gave 7.7 mW from the registers and 2.0 mW from the leaf buffers, less 0.5 mW
for the gates, and the layout gave 8.7 mW. Sizing cells down on the routed layout, where every corner keeps 0.15 ns of
setup, gave another 0.19 mW. By unit the gates take ``u_lms`` from 9.66 to 3.33 mW, ``u_equalizer`` from 13.83 to
12.16 mW and ``u_correct`` from 2.74 to 2.08 mW.

The memories and the correlator are left as they are. The capture banks and the sums memory are already clocked only
when accessed, and the replica memory is written and read in every cycle, so holding their enables low between
accesses would save nothing. Isolating the operands of the correlator's first-pass sums, which are used in a third of
the cycles, would save at most 0.9 mW, and needs an RTL change. Fewer hold buffers and another scan order promised under
0.3 mW each, and keeping none of the buffers of the timing-driven placement's rough passes saved no cell (run R13).

The gated netlist also places at a utilization of 0.533 in the frozen outline, inside the floorplan band of 0.50 to
0.54, against release 1.2's 0.542: the hold multiplexers that the gates replace are 24,324 um2 of logic, and the gates
take 5,706 um2.

Release 1.5
-----------

Release 1.5 is the delivered 533 MS/s block. It is release 1.3's final layout with spare cells added by a scripted
ECO, so that a later fix of a few tens of gates changes only the metal and via layers. It changes no function: the RTL,
the aligner patch and the testbench are release 1.3's, and so are every pin, the outline, the clock trees and every
start cell's place. ``make release15-gds`` built the release in ``build/spares`` (``flow/spares.mk``) from release
1.3's final routed layout until commit b727b02. Release 1.6 (below) carries the same spare set, placed by the same
step on its own layout, under the same configuration, ``signoff/tiadc_cal_spares.toml`` (name ``tiadc_cal_spares``).
The figures of this section are release 1.5's.

Spare set
~~~~~~~~~

The kinds follow the fixes that the block has needed or may need. Release 1.3's fix came out as 141 cells, most of
them NAND2, NOR2, OAI21, AOI21 and inverters, with a few XNOR2, AOI22 and AND4, and about a fifth of them at twice the
smallest drive after the layout's sizing. A metal-only fix has only what the spares offer, so the wider gates of such a
patch (NAND3, NAND4, NOR3, AOI221, OR2) are built from two-input gates and the AOI and OAI cells. The open review row
W7 is typical of a small fix: a guarded tap select in ``u_lms``, which takes ``read_index - 8`` only where
``read_index`` is 8 or more. Its gate list is a NOR2 of ``read_index[5]`` and ``read_index[4]``, an inverter of
``read_index[3]`` and a NAND2 of the two, which is high where the index is 8 or more, then a NAND2 and an inverter on
each of the five select bits, 6 NAND2, 1 NOR2 and 6 inverters in all. Since every spare has its own tie net (see
below), a spare can also keep part of its ties: an AOI21 with ``B1`` left tied low is a NAND2, and a NOR2 with one
input left tied low is an inverter. W7's fix therefore fits in one cluster.

A cluster holds 24 spares:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Kind
     - Cells
     - Use
   * - Inverter
     - 3 ``sg13g2_inv_1``, 1 ``sg13g2_inv_2``
     - polarity, and with a NAND2 an AND
   * - NAND2
     - 3 ``sg13g2_nand2_1``, 1 ``sg13g2_nand2_2``
     - decodes and enables
   * - NOR2
     - 3 ``sg13g2_nor2_1``, 1 ``sg13g2_nor2_2``
     - decodes and clears
   * - AOI21
     - 2 ``sg13g2_a21oi_1``, 1 ``sg13g2_a21oi_2``
     - hold and load terms of a register
   * - OAI21
     - 3 ``sg13g2_o21ai_1``
     - the same with the other polarity
   * - AOI22
     - 1 ``sg13g2_a22oi_1``
     - a two-way select
   * - XNOR2
     - 1 ``sg13g2_xnor2_1``
     - compares and count bits
   * - MUX2
     - 1 ``sg13g2_mux2_1``
     - a select with its own decode
   * - Buffer
     - 1 ``sg13g2_buf_2``, 1 ``sg13g2_buf_8``
     - a long new wire or a new fanout
   * - Scan flop with reset
     - 1 ``sg13g2_sdfrbpq_1``
     - a new state bit
   * - Tie cells
     - 24 ``sg13g2_tielo``, 1 ``sg13g2_tiehi``
     - one for each spare, two for the flop

Six of the 23 logic spares are at twice the smallest drive or more, the two buffers included. The block has 20
clusters, 460 logic spares and 20 flops, 3.3 times release 1.3's fix, so that a fix of that size in one region draws
on the two or three clusters around it. The spares take 5,770 um2 and their tie cells 3,629 um2, 9,399 um2 in all,
1.36% of the 689,053 um2 of standard cells of release 1.3 (R12). The tie cells take more than a third of that, because
every spare has its own.

Places
~~~~~~

A metal-only change takes a register's net to a spare and back. At the slow corner a two-input gate of the smallest
drive adds 7.5 ps for each fF that it drives, 1.3 ps for each um of signal wire (0.173 fF/um), and over 824 um the
wire's own resistance (2.07 ohm/um) adds another 0.12 ns. The control registers where fixes are likely have more than
1.3 ns of setup slack at the slow corner (``u_lms`` 1.33 ns, ``u_correlator`` 1.89 ns, ``u_ring`` 2.24 ns,
``u_output`` 3.99 ns, ``scripts/class_slack.tcl`` on the sign-off's parasitics of release 1.3 in run R13c, whose
layout is R12's), so a change may spend 1.2 ns on the detour. That is 824 um of wire, 412 um each way, which is the
farthest point of a tile of 425 by 400 um from its centre. Each half of the core, west and east
of the bus column, is therefore cut into tiles of at most 425 um (``SPARE_PITCH``), two columns and three rows, and a
cluster sits at the centre of the cells of each tile that holds at least 200. The aligner and the FIFOs' read side
have only 0.43 ns, so a fix there must use the spares nearest to it.

The clusters are also denser where the design's changes have fallen and its control logic lies. One more cluster sits
at the centre of the control registers of each unit in each half that holds at least 8 of them: the aligner with the
FIFOs' read counts and pointer synchronizers (west), the LMS sequencer and its write and read control (west and east),
the correlator's pass, tag and read control (east), the ring slave (west and east) and the output stage (west and
east). The 12 tiles and 8 units give the 20 clusters.

Each spare, with its tie cell abutting it, takes the free sites nearest its cluster's centre, the widest first, where
none of its pins lies under a held Metal1 or Metal2 wire or via of another net. No spare goes into the bus column, a
memory's 10 um pin strip or a lane capture band. Every start cell is locked, and the fill under a spare is drawn again.

Ties and clocks
~~~~~~~~~~~~~~~

Every spare input is tied low, and every spare output is left open. Each spare has a tie cell of its own abutting it,
on a net that reaches only that spare's inputs, so that a later change frees one spare by cutting its own tie net and
leaves every other spare tied. A tie cell shared by several spares could not do that: the router joins the pins of
one net through each other's vias, and a first layout with shared tie cells of up to 8 loads left 101 spares with a
pin under tie wire that other spares on the net still needed, and 6 under another tie net of their cluster (run
R14a). No tie wire and no new wire lies over another spare's pin.

A spare flop's clock pin cannot be tied, because the sign-off reports a register that no clock reaches. Its data,
scan input and scan enable are tied low and its reset is tied high, and its clock goes on the last level of the
core_clk tree, on a net that no clock gate drives and that has room under the kit's fanout limit of 8. Of release
1.3's leaves, the nets that drive registers alone, 416 drive 8 registers each, and only 22 have room, 21 of them in
the east half. A net that drives leaf buffers alone serves as well, and 79 of those have room. A spare flop there is
clocked a leaf buffer earlier than the registers around it, 0.13 to 0.18 ns at the slow corner, which core_clk's skew
of 0.6 ns can take. Each cluster takes the nearest such net with room, and its flop is placed by
the net's driver with its two tie cells, which keeps the net's new wire short. The 20 spare flops sit on 19 nets, 2 of
them leaves, and none is in a scan chain. A first layout hung the flops on the nearest nets that the clock tree names
leaves, which also drive clock gates and buffers high in the tree: the flops there were clocked up to 0.7 ns early, so
core_clk's skew rose to 0.966 ns, and the rerouted nets moved the memory clock of the sums memory by 22 ps (run
R14b).

Only the 19 clock nets and the 500 tie nets are routed, each net as a whole, with every other wire held and new wires
kept 0.5 um from the lane nets as in release 1.3. The clock nets go first, with every spare pin covered on Metal2 by
a guard that only that pass holds, since the router crosses plain obstructions; the tie nets follow. No spare is then
under another net's wire. ``scripts/check_spares.tcl`` checks the final layout: no spare in a keep-out, no pin of a
spare under a Metal1 or Metal2 shape of another net, every tie net reaching one spare with nothing of it over another
spare's pin, every output open, every flop clock on a core_clk net reached through buffers alone with at most 8 loads.

Releases 1.6 and 1.7
--------------------

Release 1.6 is the delivered 533 MS/s block and release 1.7 the 640 MS/s grade. Both are laid out again from
synthesis on the RTL in ``rtl/``, in the frozen outline with the floorplan, memories and their places, pins, power grid
and scan architecture of the releases before them, by the same scripts. The RTL holds the aligner's start rule that
releases 1.3 to 1.5 carried as a patch, and five faults of the earlier releases are mended in it:

.. list-table::
   :header-rows: 1
   :widths: 30 14 34 22

   * - Fault
     - Module
     - Repair
     - Test
   * - A packet arriving while another waited in the receive buffer was mixed with it, and the mixture executed
     - ``cal_ring_slave``
     - the first three bytes shift into ``rx_shift``, and the buffer ``rx_buffer`` is loaded only from it with the
       fourth
     - ``tests/ring/ring_node_tb.sv``
   * - A request for this node taken during a core reset blocked the service register, and later packets were lost
     - ``cal_ring_slave``
     - the start is decided at the copy into the service register, and a request copied while the core is seen in
       reset is dropped
     - ``ring_tb``, ``test=resets``, ``ring_node_tb``
   * - A ring reset reaching the node's registers at different times could start a core access
     - ``cal_ring_slave``
     - ``start_transfer`` is a register cleared by the ring reset, set where the hold is loaded, and the only source
       of the request
     - ``ring_node_tb``
   * - A finished block 16 epoch events old was taken as current
     - ``cal_correlator``
     - a stale flag beside every tag the correlator holds (Epochs and trims)
     - ``calib_tb``
   * - In the first wake cycle the aligner read a FIFO level from before the flush, and the stream could stay off
     - ``cal_lane_align``
     - a lane's level is taken only once it has read 0 in the wake (Lane receivers and aligner)
     - ``tests/align/wake_tb.sv``

The repairs add 34 registers (25 in the ring node, 5 in the correlator, 4 in the aligner). Neither release has a shape
on TopMetal2 (Routing and fill). Neither release's sign-off runs the kit's density rules, whose TopMetal2 minimum the chip
meets; the density of every layer that the block fills is the fill step's own check.

Release 1.6 carries release 1.5's spare set, placed by the same step (``flow/spares.tcl``) on its own routed and
trimmed layout, which is the start of its ``[frozen]`` table. The step's rules gave 20 clusters on R16's layout, the 12
grid tiles and 8 units: the aligner and the ring node in the west half, and the LMS, the correlator and the output stage
in both halves, since the aligner and the ring node have fewer than 8 control registers in the east half (run R17d).
Each lane trim starts from edits committed from the lane report of its own routed layout. Release 1.7's capture wires
are set from the lane reports of its own routed layout (run R16), every lane then lies inside the window untrimmed,
and its committed first round (``eco/grade640_lp_trim_round1.edits``) has no edit. A clone leaf must hang near the end of the capture wire: beside the
leaf on the wire's far side, its input was joined to a turn of the wire 0.3 ns ahead of the other leaves at fast.

Test
----

Every register is replaced by its scan twin after the floorplan, and the 5,393 scan flops are stitched after the first
global placement into 8 chains. The flops are cut into eight bands of equal count from north to south. Within a band
the flops of each clock stay together and are walked in 60 um columns, the lane groups first from west to east and
then the core flops, with the ring flops cut into the core walk where it reaches them. A synchronizer's first stage is
always stitched straight into its own second stage, so it never drives a latch or ends a chain. The bus stages are in
the chains.

Where a chain changes clock tree it passes a lock-up latch (``sg13g2_dllrq_1``). Its ``GATE_N`` is on the clock net of
the launching flop, so the latch is open while that clock is low, and its reset is tied high. Each scan output is
driven by an ``sg13g2_and2_1`` of the chain's last flop and ``scan_en`` beside the pin, so ``scan_out`` is 0 in
functional mode as in the RTL. Without the gate, ``scan_out`` followed memory read data and unreset registers and stayed
unknown for 1,019 cycles after reset in the reset X check (run R02). The table below is the floorplan check's trace of
the chains on the placed design of run R08.

.. list-table::
   :header-rows: 1
   :widths: 10 12 58 20

   * - Chain
     - Flops
     - Clock trees in order
     - Lock-up latches
   * - 0
     - 674
     - ``core_clk``
     - 0
   * - 1
     - 674
     - ``core_clk``
     - 0
   * - 2
     - 674
     - ``lane0_clk``, lane 0 capture, ``core_clk``
     - 2
   * - 3
     - 675
     - ``lane1_clk``, lane 1 capture, ``lane0_clk``, lane 0 capture, ``core_clk``, ``ring_clk``, ``core_clk``
     - 6
   * - 4
     - 674
     - ``lane1_clk``, ``lane2_clk``, lane 2 capture, ``lane3_clk``, ``core_clk``, ``ring_clk``, ``core_clk``
     - 6
   * - 5
     - 674
     - ``lane2_clk``, lane 2 capture, ``lane3_clk``, lane 3 capture, ``core_clk``, ``ring_clk``, ``core_clk``
     - 6
   * - 6
     - 674
     - ``lane2_clk``, ``lane3_clk``, lane 3 capture, ``core_clk``
     - 3
   * - 7
     - 674
     - ``core_clk``
     - 0

Shift runs at 20 MHz with every clock port driven from the test clock. ``scan_en`` makes the clock gates transparent
and forces the memory enables off, and ``test_mode`` bypasses the reset synchronizers. The floorplan check in CI holds
the chains to their count, the latches to their launching trees and the scan outputs to their gates. The scan shift
simulation shifts a pseudo-random sequence through every chain and passes on the netlist of the first routed run (256
or 257 bits flushed per chain). It checks connection and order only, and the lock-up latches are judged by the timing
of the shift mode.

Verification
------------

The reference model (``model/tiadc_model.py``) is bit-exact for the dither, replica timing, sample path with the
commit rule, capture, correlator sums, trim decision and update law, and contains a converter with gain, offset,
timing-skew and bandwidth mismatch per sub-converter after the thesis's model, with a common full-rate dither.
``model/converge.py`` runs the closed loop. ``tests/gen_vectors.py`` writes the vectors in ``tests/cases``. The
top-level testbench (``tb/tiadc_cal_tb.sv``) is written from this document and the interface document, checks every
output word against its own scoreboard, and prints the workload figures ``samples_per_cycle``, ``cycles_per_block``
and ``bus_latency_cycles``. Behaviour that depends on ``TAPS`` is tested in unit testbenches at 3, 4 and 6 taps,
because the sign-off testbench cannot override parameters. Each unit testbench has a build option that skews one of
its expectations and must then fail. ``make units`` runs every unit testbench at its taps and every skewed build, and
fails where a run fails or a skewed build passes.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Testbench
     - Stimulus and checks
     - Result
   * - ``tb/unit/lane_tb.sv``
     - 96 lane resets at spread release times, 64 releases stepped in 1/16 cycle across a frame word, six core
       resets, realign and frame errors. ``BROKEN_START`` (start level 4) must fail.
     - passes. Valid back within 74 cycles, 21 failed searches, lane edge to ``rx_word`` 4.3 to 6.1 cycles
   * - ``tb/unit/datapath_tb.sv``
     - dither, replica, correction, equalizer, output and bus against a model of the formulas, about 39,500 words with
       530 to 625 commits per run, DELAY writes and a core reset. ``EXPECT_EARLY_TAPS`` must fail.
     - passes at 3, 4 and 6 taps. The skewed build failed with 524 mismatches.
   * - ``tb/unit/calib_tb.sv``
     - capture and correlator over 31 periods with drops, stale tags, bursts of 15, 16, 17, 32, 48 and 64 epoch
       events between a block's capture and its finish, and commits in the guard cycles, every sum against its
       definition, LMS reads at random cycles of the window. Two skewed builds must fail.
     - passes at 3, 4 and 6 taps (17 blocks finished, 12 of them stale and 7 of those after a multiple of 16 events,
       6 dropped, 374 sums words each). The skewed builds failed.
   * - ``tb/unit/lms_tb.sv``
     - 1,500 blocks per ``TAPS`` (3, 4 and 6) against a model of the formulas, random sums and steps, stale tags,
       epoch events, TRIM and coefficient writes inside and between blocks, read window and commit deadline.
     - passes. Each of the 12 checks failed once on a skewed expectation.
   * - ``tb/unit/ring_tb.sv``
     - every register, forwarding of every packet kind, malformed packets, a ring reset at 110 core-cycle offsets of a
       write, a core reset alone.
     - passes. Each of the 9 checks failed once on a skewed expectation.

No unit testbench reads the vectors in ``tests/cases``. The top-level testbench checks its own reference against them
(dither codes and 600 datapath records), compares the calibration state of the closed loop with the model's, and runs
at 3 taps under the sign-off's bench check, one run per ``test`` plusarg, at the first clock's period of each grade.
At 7.5 ns all nine runs pass, with 7.4 s of simulation together. At 6.25 ns all nine pass on the 640 MS/s grade's
RTL, and all but ``drift`` on release 1.1's, which fails on the aligner's late start (design review, W12). A tenth run, ``test=scan``, raises ``scan_en``, which selects the scan chains in the scanned netlist. It is
therefore an extra bench of the sign-off configuration, which the coverage and mutants checks run and the gate-level
simulation does not. Release 1.3's and the 640 MS/s grade's configurations add a second extra bench,
``tests/reset/core_reset_pulse_tb.sv``, which drives only the top's ports: with four sets of lane capture edges, 24
core reset pulses shorter than a core cycle with ``test_mode`` at 0, after each of which ``sample_valid`` must be 0,
high again within 84 cycles of the release and then high for 150 cycles (design review, S7). The cycle counts below
are from the sign-off's checks at 7.5 ns on the testbench of commit bb9c2cd, and for ``resets`` of commit eaac2b2.

.. list-table::
   :header-rows: 1
   :widths: 14 10 56 20

   * - Run
     - Cycles
     - Stimulus and checks
     - Result
   * - ``workload``
     - 40,400
     - converter with mismatch, 500 LSB tone, lane phases wandering by 0.1 cycle, loop at the reset steps
     - passes. ``samples_per_cycle`` 4.000, ``cycles_per_block`` 768, ``bus_latency_cycles`` 2
   * - ``datapath``
     - 12,200
     - updates and tracking off, D of 37, 4 and 255 with trims -2 to +2, 32 coefficient writes at the format limits,
       every output word bit-exact, the commit rule at each switch word
     - passes (11,152 words)
   * - ``commit``
     - 13,100
     - one calibration update of all 17 coefficients, a single switch word
     - passes. Switch in period cycle 80
   * - ``converge``
     - 35,800
     - gain and offset mismatch, 16 LSB dither step, D one cycle short so that acquisition must move trim 0, then
       frozen coefficients with a 1500 LSB tone
     - passes. Output gains within 1% of phase 0
   * - ``state``
     - 19,600
     - the model's integer front end with lanes D + true trim behind the dither, the loop from reset to 16 updates,
       then frozen. ``TRIM`` and all 17 coefficients read over the ring against the model's state after the same
       number of updates (``tests/cases/state_taps3.hex``)
     - passes. 18 registers equal after 16 updates
   * - ``track``
     - 71,700
     - drift of lane 1 by 0.375 cycle without realignment (the trim moves after exactly four blocks without an
       update), a win of the other neighbour restarting the count, one-cycle moves of lanes 0, 2 and 3, realignment
       with the loop converged, lane 2 reset inside a capture
     - passes since the update law skips blocks in which a trim neighbour wins. Before that, tap 1 of phase 1 read
       4093 twelve periods after tracking moved trim 1, against 4015.7 from the model (limit 51)
   * - ``resets``
     - 59,400
     - every lane reset alone, a lane reset asserted in each word of a frame, core reset alone, a core reset pulse
       between two edges with ``test_mode`` at 1, ring reset at every core-cycle offset of a write within 9 ring
       cycles of its last byte (48 offsets at 7.5 ns), then 12 acquisitions on a constant input, each foretold
       from the replica levels of the block's first and last words, with trims written so that the neighbours tie
     - passes. Every return within 84 cycles, ``STATUS`` 8000 after the pulse, 20 trims moved and 25 kept on a
       tie
   * - ``drift``
     - 5,200
     - every lane swept by +1, -1 and 0 cycle in 1/16-cycle steps, drift and frame errors
     - passes
   * - ``ring``
     - 13,400
     - every register, clamps, sticky and W1C bits, forwarding, malformed packets
     - passes
   * - ``scan``
     - 3,400
     - ``scan_en`` and ``test_mode`` at 1 for four cycles mid-frame with the reset coefficients, which pass every
       sample through, then every output word bit-exact
     - passes. 24 of 116 samples in the window come from a later lane word, valid held

The placed netlist is proved equal to the RTL by the equivalence check, with ``scan_en`` held at 0, and a value that
the RTL leaves unknown may take any value in the netlist.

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
     - -78.9 dBc
     - -40.0 dBc
     - -50.4 dBc
   * - Gain, offset, skew and bandwidth mismatch
     - -34.8 dBc
     - -56.3 dBc
     - -39.0 dBc
     - -34.6 dBc

Offset spurs fall in both cases, and with gain and offset mismatch the gain spur falls by 10.4 dB, limited by the tap
jitter of this step. With skew and bandwidth mismatch the gain and timing spur rises by 4.4 dB, because the taps match
the dither response and not the signal response (phase 1 settles at [-324, 4276, -72, -2]), as the known limits
explain.

RTL freeze
----------

RTL freeze is declared. From this point the RTL, ``TAPS`` = 3 and the outline (core 1,797.12 x 1,198.26 um, die
1,837.44 x 1,243.62 um, die area 2,285,077 um2) are fixed. A change of the RTL needs a reason from a report, a review or
a failing test, and it is made for that reason alone. The ``test=track`` miss and the read of ``u_lms.tap_state`` past
its end are open at freeze (design review W6 and W7). Releases 1.6 and 1.7 change it for five faults, each shown by a test
that failed before the change (Releases 1.6 and 1.7).
