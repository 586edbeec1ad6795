Interface of tiadc_cal
======================

tiadc_cal receives one 12-bit sample from each of four sub-converters per core cycle on four source-synchronous lanes.
It drives the dither code to the converter's dither DAC, subtracts the known dither and each phase's offset from the
returning samples, equalizes phases 1 to 3 against phase 0 and returns four corrected samples per core cycle on a
stream that never stalls. Calibration runs in the background and is controlled over a byte-wide register ring. A
144-bit bus of the chip passes through the block in two register stages.

The number of equalizer taps per corrected phase is the parameter ``TAPS`` (default 4, legal 3 to 6). The centre tap
index is ``C = (TAPS - 1) >> 1``. Numbers are two's complement unless stated otherwise.

Cycles and edges
----------------

A core cycle is the interval between two rising edges of ``core_clk``. A register loaded at edge *k* holds its value
during cycle *k*. A value "at the pins in cycle *k*" is the value of an output register during cycle *k*. A one-cycle
pulse is high for exactly one cycle.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 133.3 MHz (7.5 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``laneN_clk``
     - in
     - 1
     -
     - Forwarded clock of lane N (N = 0 to 3), 133.3 MHz, asynchronous to ``core_clk``
   * - ``laneN_rst_n``
     - in
     - 1
     - async
     - Reset of lane N, active low
   * - ``laneN_data``
     - in
     - 12
     - ``laneN_clk``
     - Sample of sub-converter N
   * - ``laneN_frame``
     - in
     - 1
     - ``laneN_clk``
     - Frame marker, 1 on word 0 of every 64-word frame
   * - ``dither_code``
     - out
     - 8
     - ``core_clk``
     - Dither code of phase p in bits 2p+1:2p, registered
   * - ``sample_data``
     - out
     - 48
     - ``core_clk``
     - Corrected samples, phase p in bits 12p+11:12p, registered
   * - ``sample_valid``
     - out
     - 1
     - ``core_clk``
     - ``sample_data`` carries a word, registered
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 25 MHz, asynchronous
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring domain reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Ring byte from the upstream node
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ``ring_in_data`` carries a byte
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - Ring byte to the downstream node, registered
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ``ring_out_data`` carries a byte, registered
   * - ``bus_in``
     - in
     - 144
     - ``core_clk``
     - Passing bus from the trigger engine
   * - ``bus_out``
     - out
     - 144
     - ``core_clk``
     - ``bus_in`` delayed by exactly two core cycles
   * - ``scan_en``
     - in
     - 1
     - test
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - test
     - Test mode, 0 in functional mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - test
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - test
     - Scan chain outputs, low in the RTL until scan insertion

Input and output timing budgets are given in the integration document. ``scan_en`` and ``test_mode`` must be 0 for every
function described below.

Lane input
----------

Lane N carries the conversions of sub-converter N in order, one 12-bit two's complement word per rising edge of
``laneN_clk``. The data and frame bit are centre aligned and valid from 1.2 ns before to 1.2 ns after each rising edge
at the pins. Every lane word is captured, so a source must drive a word on every edge while it is out of reset.

The lanes are joined into full-rate words. Word *m* is ``{lane3 word m, lane2 word m, lane1 word m, lane0 word m}``,
phase p in bits 12p+11:12p, and the full-rate sample index of phase p in word *m* is *n = 4m + p*. The sources set the
frame bit on word 0 of every 64-word frame, and all four lanes mark the same conversion. Lane clocks run at the core
frequency, about 90 degrees apart, and may drift in phase against ``core_clk`` and against each other.

Alignment
~~~~~~~~~

Each lane feeds an 8-entry asynchronous FIFO that is read in the core domain. An alignment starts after core reset,
after every lane reset, after every error and on a write of 1 to ``CTRL.realign``. It first empties all four FIFOs
(both pointers to zero, no writes) and waits until all four lanes are out of reset, then lets all four writers start
at the same entry. It then discards words of each lane until that lane's oldest word carries the frame bit and holds
it there. Reading starts in the first cycle in which all four lanes hold a frame word and each FIFO has between 3 and 5
words (real occupancy). If a holding lane reaches 6 words first, the alignment restarts from the flush without an error.
The first word read is a frame word, so the first word with ``sample_valid`` high after an alignment is word 0 of a
frame.

While streaming, every lane word is written and one word of every lane is read in every core cycle, whatever the fill
of the FIFOs. The core judges each FIFO's occupancy from its synchronized write pointer, which lags the real one by one
word. The following conditions drop ``sample_valid``, pulse the error into ``STATUS`` and restart alignment:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Error
     - Condition
   * - Drift (lane N)
     - The real occupancy of FIFO N has reached 0 (lane late) or 7 (lane early). From a start at 3 or 4 words this
       leaves more than two words of drift each way. Both limits act before a word is overwritten or read twice, and
       the word concerned is not marked valid.
   * - Frame mismatch
     - The four frame bits of a word read while streaming are not equal. The word is not marked valid.

A realign or a lane reset restarts alignment without an error bit. The number of completed alignments is counted in
``ALIGNS``. With all four sources streaming, ``sample_valid`` is high again within 91 core cycles (a 64-word frame plus
27) after the last lane or core reset is released at its pin, after ``CTRL.realign`` is written, or after an error.
From a start the latency from the lane edge that captures a word to edge 1 is 4 to 5 core cycles, and it then moves
only with the drift of the lane clock.

Dither and replica
------------------

Each phase p owns a 23-bit linear feedback shift register ``s`` with the polynomial x^23 + x^18 + 1. One step computes
``f = s[22] ^ s[17]`` and sets ``s = {s[21:0], f}``. The register makes two steps in every core cycle, and the code of
phase p is ``c_p = s[1:0]`` after the two steps. The dither level is ``L = 2c - 3``, so codes 0 to 3 give -3, -1, +1 and
+3 steps of the dither DAC.

.. list-table::
   :header-rows: 1
   :widths: 20 20

   * - Phase
     - Seed
   * - 0
     - 23'h7FFFFF
   * - 1
     - 23'h555555
   * - 2
     - 23'h3C3C3C
   * - 3
     - 23'h0F0F0F

The seeds are loaded while the core domain is in reset, and ``dither_code`` shows their low bits (8'hE7) then. Cycle 0
of the dither sequence is the first core cycle after the first core edge at which the core domain is out of reset. In
cycle *i* the code at the pins is taken from the register state after 2(*i* + 1) steps from the seed, and
``dither_code`` changes in every core cycle from then on.

The correction subtracts a replica of this code. The replica subtracted from phase p of the word at the pins
(``sample_data``) in cycle *k* is the level of the code of phase p that was at the ``dither_code`` pins in cycle
*k* - 7 - D - t_p, where D is the register ``DELAY`` and t_p the trim of phase p in ``TRIM``. D therefore counts the
core cycles from the dither pins to the core edge at which the affected lane word is registered after the FIFO read
(edge 1 of the sample path). D is 4 to 255 and the trims are -2 to +2.

The replica is ready once D + 2 cycles have been written since core reset or since the last write of ``DELAY``. Until
then the replica levels are 0, so no dither is subtracted and no block is captured. After a core reset this holds for
the words shown at the pins in cycles up to D + 8, and after a write of ``DELAY`` for about D + 3 cycles of words from
the cycle in which the new value takes effect.

Sample output
-------------

``sample_data`` carries phase p of the corrected word in bits 12p+11:12p as a 12-bit two's complement sample. While
``sample_valid`` is 0, ``sample_data`` is all zero. While streaming, ``sample_valid`` is high in every cycle.

Latency
~~~~~~~

The sample path is exactly 8 core cycles long. Edge 0 is the core edge that reads a word from the lane FIFOs, and the
output register loads that word's corrected samples at edge 8, so the word is at the pins in cycle *r* + 8 when it was
read at edge *r*. The word is registered at edge 1, which is the reference for D, so the pins show it 7 cycles after
that edge.

Correction
~~~~~~~~~~

For phase p with lane sample ``x`` (12 bit), offset ``offset_p`` (12 bit signed, 1/4 LSB), dither gain ``gain_p``
(12 bit unsigned, 1/64 LSB per dither level) and replica level ``L``, the corrected sample is::

   acc = (x << 6) - (offset_p << 4) - gain_p * L
   y   = sat13((acc + 32) >>> 6)

``sat13`` saturates to -4096 to 4095. A word that is not valid is corrected to ``y = 0`` in every phase, so the
equalizer sees zeros before the first and after the last word of a stream.

Equalizer
~~~~~~~~~

With ``y[n]`` the corrected full-rate stream and ``h_p[k]`` the taps of phase p (14 bit signed, 4096 = 1.0), the output
of word *m* is::

   z_0[m] = sat12(y[4m])
   z_p[m] = sat12((sum over k = 0 .. TAPS-1 of h_p[k] * y[4m + p + k - C] + 2048) >>> 12)     p = 1, 2, 3

``sat12`` saturates to -2048 to 2047. The window of word *m* never reaches beyond words *m* - 1 and *m* + 1. Phase 0
is not filtered.

Coefficient changes
~~~~~~~~~~~~~~~~~~~

The offsets, gains and taps change together as one set, once per analysed block and after every write of a
coefficient register. Let *w* be the first word corrected with the new offsets and gains. Output words up to *w* apply
the old taps, and words from *w* + 1 on apply the new taps. The first word captured for calibration after a change is
word *w* + 1 or later. Note that the window of output word *w* - 1 (and of word *w*) reaches into words that were
corrected with the new offsets and gains.

Register ring
-------------

The block is one node of a byte-wide register ring. Bytes are sampled on the rising edge of ``ring_clk``.

Packets
~~~~~~~

A packet is four bytes on consecutive cycles with ``ring_in_valid`` high. A cycle with ``ring_in_valid`` low ends a
packet, and a packet of any other length is dropped.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Byte
     - Bits
     - Content
   * - 0
     - 7:6 op, 5:0 hop
     - op 00 read request, 01 write request, 10 read response, 11 write response
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - data bits 15:8
   * - 3
     - 7:0
     - data bits 7:0

The node stores every packet before it sends it on. It holds one packet in service and one more that has arrived
complete, and a packet that ends while both are taken is dropped. A request with hop 0 is executed here, and the node
sends a response with hop 0 in its place: op 10 with the register value read, or op 11 with the data bytes of the
request unchanged. The data of a read request is ignored. A request with another hop count is sent on with the hop
count decreased by one, and a response is sent on unchanged. Packets leave on ``ring_out_data`` as four bytes on
consecutive cycles with ``ring_out_valid`` high, with at least one idle cycle between packets, and in the order in
which they were received.

A write response leaves only after the register has been written in the core domain, so a later read returns the new
value. A request whose access is under way when the core domain enters reset is dropped without a response. With the
core domain running, the response to a request leaves within 16 ring cycles of the request's last byte, and a
forwarded packet within 8 ring cycles.

Register map
~~~~~~~~~~~~

Registers are 16 bits wide. A read of an unmapped address returns 0, and a write to it or to a read-only register is
ignored (the write response is still sent). Bits not listed read as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 14 56

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0xCA10 + TAPS
     - 15:8 0xCA, 7:4 0x1, 3:0 ``TAPS``
   * - 0x01
     - CTRL
     - RW
     - 0x0007
     - 0 update_en, 1 track_en, 2 capture_en, 4 realign (write 1 to restart alignment, reads 0)
   * - 0x02
     - STATUS
     - RO, W1C
     - 0x0000
     - 3:0 drift error of lane 3 to 0, 4 frame mismatch, 8:5 reset seen on lane 3 to 0, 9 block discarded, 15
       ``sample_valid`` (live, not cleared)
   * - 0x03
     - DELAY
     - RW
     - 0x0010
     - 7:0 D, a write outside 4 to 255 is clamped to that range
   * - 0x04
     - STEP
     - RW
     - 0x0544
     - 3:0 mu_o, 7:4 mu_g, 11:8 mu_t
   * - 0x05
     - TRIM
     - RW
     - 0x0000
     - 4p+2:4p trim t_p (3-bit signed), a write outside -2 to +2 is clamped to that range
   * - 0x06
     - UPDATES
     - RO
     - 0x0000
     - coefficient updates made by the calibration loop, wraps at 16 bits
   * - 0x07
     - ALIGNS
     - RO
     - 0x0000
     - completed alignments, wraps at 16 bits
   * - 0x10 + p
     - OFFSET p
     - RW
     - 0x0000
     - 11:0 offset_p (signed, 1/4 LSB), read sign-extended
   * - 0x14 + p
     - GAIN p
     - RW
     - 0x0000
     - 11:0 gain_p (unsigned, 1/64 LSB per level), a write above 2047 is read back as 2048
   * - 0x20 + 8(p-1) + k
     - TAP p k
     - RW
     - 0x1000 at k = C, else 0x0000
     - 13:0 h_p[k] (signed, 4096 = 1.0), read sign-extended, p = 1 to 3, k = 0 to TAPS-1

``STATUS`` bits 9:0 are set by events and cleared by writing 1 to them. A write of 0 leaves a bit unchanged. The
block-discarded bit is set when a captured block is dropped or its results are not used because ``sample_valid`` fell
during the capture, the calibration epoch changed, or coefficients changed during the capture.

``CTRL.update_en`` enables coefficient updates from analysed blocks, ``track_en`` enables trim acquisition and
tracking, and ``capture_en`` enables the capture of new blocks. Writes of coefficients are applied whatever these bits
are.

A coefficient read returns the value of the set in use at the time of the read. A coefficient write loads the
calibration loop's internal state of that coefficient with the written value, and the new value is in use within 64
core cycles after the write reaches the core domain. Writes of ``DELAY`` and ``TRIM`` start a new calibration epoch.
While ``track_en`` is 1, the first block analysed in a new epoch reacquires the trims and makes no coefficient update.

Resets
------

Every clock domain has its own reset. Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, so the logic leaves reset at the second rising edge of its clock after the reset pin
rises and acts first at the third. With ``test_mode`` at 1 the pins drive the resets directly. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Resets the core domain: every register to its reset value, the coefficients to their reset values, the dither
       registers to their seeds, the calibration state, and both sides of all four lane FIFOs. No lane reset bit is
       set. ``sample_valid``, ``sample_data`` and ``dither_code`` are 0. Lane words are not taken. The ring side keeps
       forwarding packets. A request for this node that arrives while the core domain is in reset is held until the
       core domain is out of reset and is then executed. Alignment starts when the core domain leaves reset.
   * - ``laneN_rst_n``
     - Resets the write side of FIFO N, so no word of that lane is written. The word read at the first core edge after
       ``laneN_rst_n`` falls is not marked valid, so ``sample_valid`` is low from at most 8 core cycles after the fall,
       and every word before it is intact. ``STATUS`` bit 5 + N is set 2 to 3 core cycles after the fall. Nothing else
       in the core domain is reset, the coefficients and registers keep their values and the dither continues.
       Alignment waits in the flush until all four lanes are out of reset.
   * - ``ring_rst_n``
     - Resets the ring side only. ``ring_out_valid`` is 0 and incoming bytes are ignored. A packet that was being
       received or sent is lost, so a partly sent packet ends short and is dropped by the next node. A register write
       whose request had already crossed to the core domain completes with its address and data, but its response is
       not sent. The core-side registers keep their values.

The passing bus has no reset, so ``bus_out`` follows ``bus_in`` two cycles later in every state of the resets.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Resource
     - Outcome
   * - Coefficient register
     - A ring write and a calibration update of the same coefficient in the same analysis period are both applied, the
       ring write last. The written value is in use within 64 core cycles.
   * - ``STATUS``
     - An event that sets a bit in the cycle in which a write of 1 clears it leaves the bit set.
   * - ``TRIM``
     - A ring write and a trim step by tracking in the same cycle leave the written value.
   * - ``DELAY``, ``TRIM``
     - A write during a capture discards that block (the epoch changes).
   * - ``CTRL.realign``
     - A write of 1 during an alignment restarts it from the FIFO flush.
   * - Replica memory
     - The code at the pins in cycle *k* is written at address *k* mod 256 and read back D - 2 cycles later. Because
       D is at least 4, a read never meets the write of the same address.
   * - Sums memory
     - The schedule never requests the single port twice in one cycle. The held sums of a pass are written in cycles
       2 to 13 of the next pass, and the finished half is read in cycles 16 to 79 of the first pass of the next
       period.
   * - Capture banks
     - Capture writes the idle bank while analysis reads the other, and the banks swap only at the start of an
       analysis period.
