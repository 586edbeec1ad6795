Interface of tiadc_cal
======================

tiadc_cal receives one 12-bit sample from each of four sub-converters per core cycle on four source-synchronous lanes.
It drives the dither code to the converter's dither DAC, subtracts the known dither and each phase's offset from the
returning samples, equalizes phases 1 to 3 against phase 0 and returns four corrected samples per core cycle on a
stream that never stalls. Calibration runs in the background and is controlled over a byte-wide register ring. A
144-bit bus of the chip passes through the block in two register stages.

The number of equalizer taps per corrected phase is the parameter ``TAPS`` (default 3, legal 3 to 6). The centre tap
index is ``C = (TAPS - 1) >> 1``. Numbers are two's complement unless stated otherwise.

Cycles
------

A core cycle is the interval between two rising edges of ``core_clk``. A register loaded at an edge holds its value
during the cycle that the edge begins. Cycle 0 is the cycle in which the core domain leaves reset. With ``test_mode`` at
0 it begins at the second rising edge of ``core_clk`` after ``core_rst_n`` rises, and the edge that ends it is the first
at which the core logic acts. With ``test_mode`` at 1 it is the cycle in which ``core_rst_n`` rises. Cycle numbers count
from there without wrapping. The analysis period of the calibration is 256 x ``TAPS`` cycles long and starts in cycle 0,
so the period cycle of cycle *c* is *c* mod (256 x ``TAPS``).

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
     - Core clock, 133.3 MHz (7.5 ns), or 160 MHz (6.25 ns) in the 640 MS/s grade
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``laneN_clk``
     - in
     - 1
     -
     - Forwarded clock of lane N (N = 0 to 3), at the core clock's frequency, asynchronous to ``core_clk``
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
     - Scan chain outputs, each ANDed with ``scan_en`` in the netlist, so 0 in functional mode (the RTL ties them low)

Input and output timing budgets are given in the integration document. ``scan_en`` and ``test_mode`` must be 0 for every
function described below, apart from the reset bypass given under Resets.

Lane input
----------

Lane N carries the conversions of sub-converter N in order, one 12-bit word per rising edge of ``laneN_clk``. The
data and frame bit are centre aligned and valid from 1.2 ns before to 1.2 ns after each rising edge at the pins. Every
lane word is captured, so a source must drive a word on every edge while it is out of reset.

The lanes are joined into full-rate words. Word *m* is ``{lane3 word m, lane2 word m, lane1 word m, lane0 word m}``,
phase p in bits 12p+11:12p, and the full-rate sample index of phase p in word *m* is *n = 4m + p*. The sources set the
frame bit on word 0 of every 64-word frame, and all four lanes mark the same conversion. Lane clocks run at the core
frequency, about 90 degrees apart, and may drift in phase against ``core_clk`` and against each other.

Alignment
~~~~~~~~~

Each lane feeds an 8-entry asynchronous FIFO that is read in the core domain. The core sees the level of each FIFO,
which is its synchronized write count minus its read count. While a lane writes every cycle the synchronized count
lags by exactly one word, so the real occupancy is the level plus one.

An alignment runs after core reset, after a lane reset, after every error, after a failed search and after a write of
1 to ``CTRL.realign``. It has four steps:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Step
     - Action
     - Ends when
   * - Flush
     - Both counts of all four FIFOs are held at zero and no word is written.
     - Every lane is out of reset and every writer has stopped (4 to 5 cycles without a lane reset).
   * - Wake
     - All four writers start at entry 0. A lane's level is taken only after it has read 0 in the wake, so a count
       left from before the flush is ignored, and each lane is searched as below from the first cycle after that in
       which its level is at least 1.
     - Every writer reports that it runs (4 to 5 cycles).
   * - Search
     - Each lane is popped while its level is at least 1 and its oldest word has frame bit 0. A lane whose oldest word
       has frame bit 1 is held.
     - All four lanes are held, every level is at least 2 and the least is exactly 2 (start). A lane counts as held
       from the cycle in which its frame word reaches the head. The search fails, and alignment restarts at the flush
       without an error bit, when a held lane's level exceeds 3 first, or when all four lanes are held with every
       level at 3 or more.
   * - Stream
     - All four FIFOs are read every cycle.
     - An error, a lane reset or a realign.

In the start cycle the held frame words are selected, and at the next edge (edge 1) they are registered with
``rx_valid`` high. The first word with ``sample_valid`` high after an alignment is therefore word 0 of a frame. The
ALIGNS register counts every start. With all four sources streaming, ``sample_valid`` is high again within 84 core
cycles (one 64-word frame plus 20) after the last lane or core reset is released at its pin, after the realign write
reaches the core domain, or after an error, and one frame (64 cycles) later for each search that fails on a backlog
(below). Lanes whose capture edges for the same word lie within one core cycle of each other always pass the start
rule, and lanes two or more cycles apart never do. Between one and two cycles the outcome depends on where the core
edges fall. This start rule holds in every release from 1.2 on, releases 1.6 (the delivered 533 MS/s block) and 1.7
(the 640 MS/s grade) included. Release 1.1 starts a cycle late in some lane phases, a fault that release 1.3 fixes
(integration notes, "Known fault of release 1.1").

While streaming, every lane word is written and one word of every lane is read in every core cycle whatever the
levels. A word selected in the cycle before edge *e* is registered at edge *e* with ``rx_valid`` high unless one of
these holds in that cycle:

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Condition
     - STATUS bit
     - Meaning
   * - Level of lane N above 5 or below 0 (real occupancy 7 or more, or 0)
     - N (drift)
     - Lane N is early or late. Both limits act while the words are intact, about one cycle of lane phase before a
       word could be lost.
   * - Frame bits of the four selected words differ
     - 4 (frame mismatch)
     -
   * - ``CTRL.realign`` written with 1
     - none
     -
   * - Lane N in reset
     - 5 + N (lane reset seen)
     -

Every one of them restarts alignment at the flush, and the word concerned is never marked valid. No error bit is set in
a cycle in which a realign or a lane reset is seen, although an error in the cycle before may still set its bit at
the same edge. Every lane starts at real occupancy 3 or 4, and the least filled at 3, so each has at least two
words of drift in each direction before an error. From a start, the latency from the lane edge that captures a word
to edge 1 is q + 1 to q + 2 core cycles in a lane that starts at real occupancy q, so 4 to 5 cycles in the least
filled lane, and it then moves only with the drift of the lane clock. These figures hold with the lane clock at the
core frequency. With a lane clock whose period differs by a small amount the latency is two core cycles plus q - 1
to q lane periods.

The search reads one word a cycle while one is written, so it keeps a lane's level where it stood when that lane's
search began. Each lane is therefore searched from its first word, during the wake, and a writer that starts a cycle
late leaves no backlog in the others. A lane whose clock runs fast while the search lasts, or crosses a core edge
towards early, still reaches its frame word with a backlog, and by then every other lane has filled to the same
level. Starting there would put the least filled lane at real occupancy 4 or more, so such a search fails and the
next one begins with empty FIFOs. The same holds for a lane that is held more than a word ahead of the least filled
one.

Dither and replica
------------------

Each phase p owns a 23-bit linear feedback shift register ``s`` with the polynomial x^23 + x^18 + 1. One step computes
``f = s[22] ^ s[17]`` and sets ``s = {s[21:0], f}``. The register makes two steps in every core cycle, and the code of
phase p at the pins is ``c_p = s[1:0]``. The dither level is ``L = 2c - 3``, so codes 0 to 3 give -3, -1, +1 and +3
steps of the dither DAC.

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

The seeds are loaded during core reset. During reset and in cycle 0 ``dither_code`` shows their low bits (8'hC7), and
in cycle *k* it shows the registers after 2\ *k* steps from the seeds.

The correction subtracts a replica of this code. Let D be the register ``DELAY`` and t_p the trim of phase p. While
the replica is ready, the level subtracted from phase p of the word held at edge 1 in cycle *c* is the level of the
code of phase p at the ``dither_code`` pins in cycle *c* - D - t_p, with D and t_p as they stand in cycle *c*. Since
that word is at the output pins in cycle *c* + 7, the word at ``sample_data`` in cycle *k* was corrected with the code
of cycle *k* - 7 - D - t_p. A trim change acts in the cycle in which the trim changes.

While the replica is not ready its levels are 0, so no dither is subtracted and no block is captured. After core
reset the replica is ready from cycle D + 3 on. A write of ``DELAY`` that takes effect in cycle *w* makes the replica
not ready for the words held at edge 1 in cycles *w* + 1 to *w* + D + 3, and the word of cycle *w* is still corrected
with the previous D. From cycle *w* + D + 4 on the new D applies.

Sample output
-------------

``sample_data`` carries phase p of the corrected word in bits 12p+11:12p as a 12-bit two's complement sample. While
``sample_valid`` is 0, ``sample_data`` is all zero, also during core reset.

Latency
~~~~~~~

The sample path is exactly 8 core cycles long. Edge 0 is the core edge that selects a word in the lane FIFOs (the
FIFO read), edge 1 registers it, and the output register loads that word's corrected samples at edge 8. A word held
at edge 1 in cycle *c* is therefore at the pins in cycle *c* + 7, and ``sample_valid`` in cycle *c* + 7 equals the
valid bit of edge 1 in cycle *c*. The latency does not depend on ``TAPS``.

Correction
~~~~~~~~~~

For phase p with lane sample ``x`` (12 bit), offset ``offset_p`` (12 bit signed, 1/4 LSB), dither gain ``gain_p``
(12 bit unsigned, 1/64 LSB per dither level) and replica level ``L``, the corrected sample is::

   acc = (x << 6) - (offset_p << 4) - gain_p * L
   y   = sat13((acc + 32) >>> 6)

``sat13`` saturates to -4096 to 4095. The result always lies within -2752 to +2751, so the saturation never acts. A
word that is not valid is corrected to ``y = 0`` in every phase, so the equalizer sees zeros before the first and
after the last word of a stream.

Equalizer
~~~~~~~~~

With ``y[n]`` the corrected full-rate stream and ``h_p[k]`` the taps of phase p (14 bit signed, 4096 = 1.0), the output
of word *m* is::

   z_0[m] = sat12(y[4m])
   z_p[m] = sat12((sum over k = 0 .. TAPS-1 of h_p[k] * y[4m + p + k - C] + 2048) >>> 12)     p = 1, 2, 3

``sat12`` saturates to -2048 to 2047. The window of word *m* spans words *m* and *m* + 1 for ``TAPS`` 3 and 4, and
words *m* - 1 to *m* + 1 for ``TAPS`` 5 and 6. Phase 0 is not filtered.

Coefficient changes
~~~~~~~~~~~~~~~~~~~

The offsets, gains and taps change together as one set at a commit. A commit follows every coefficient update of the
calibration loop and every coefficient write over the ring. Let *w* be the word held at edge 1 in the commit cycle
(the cycle in which ``u_lms`` raises ``bc_commit``). Words *w* and later are corrected with the new offsets and gains.
The taps switch for the first output word whose window holds only words corrected with the new set:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``TAPS``
     - First word with new taps
     - Its cycle at ``sample_data``
     - Old taps on new-corrected words
   * - 3, 4
     - *w*
     - commit cycle + 7
     - word *w* - 1
   * - 5, 6
     - *w* + 1
     - commit cycle + 8
     - words *w* - 1 and *w*

A window that straddles the commit is filtered with the old taps. No output word applies new taps to a word corrected
with the old offsets and gains. A calibration update is committed in period cycle 12 x ``TAPS`` + 44, and a commit in
period cycles 224 to 751 drops the block being captured.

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

The node stores every packet before it sends it on. A packet that completes while the service register is free is
copied to it in the idle cycle after its last byte, and a packet waiting in the receive buffer in the first cycle in
which the service register is free. One further packet can wait complete in the receive buffer while the service
register is busy, and a packet that completes while both are taken is dropped. While a packet waits, a further packet
is kept if its last byte arrives in the ring cycle after the one in which the last byte of the packet in the service
register leaves, or later, and is dropped if it arrives earlier. After a ring reset that interrupted a core access, no
packet is copied until that access's request and acknowledge have fallen. A request with hop 0 is executed here, and
the node sends a response with hop 0 in its place: op 10 with the register value read, or op 11 with the data bytes of
the request unchanged. The data of a read request is ignored. A request with another hop count is sent on with the hop
count decreased by one, and a response is sent on unchanged. Packets leave on ``ring_out_data`` as four bytes on
consecutive cycles with ``ring_out_valid`` high, with at least one idle cycle after each, in the order received.

A write response leaves only after the register has been written in the core domain, so a later read returns the new
value. Latencies count ring cycles from the cycle of the last input byte:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Packet
     - First output byte
     - Last output byte
   * - Read or write with hop 0
     - 7
     - 10
   * - Forwarded request or response
     - 4
     - 7

The figures hold with the output idle. The core-domain crossing of a read or write can add one ring cycle at some
phases of ``core_clk`` against ``ring_clk``. A coefficient read waits in addition until the calibration loop has no
broadcast pending (at most one set of 8 + 3 x ``TAPS`` strobes).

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
     - 15:8 0xCA, 7:4 0x1, 3:0 ``TAPS`` (0xCA14 at 4 taps)
   * - 0x01
     - CTRL
     - RW
     - 0x0007
     - 0 update_en, 1 track_en, 2 capture_en, 4 realign (a write of 1 restarts alignment, reads 0)
   * - 0x02
     - STATUS
     - RO, W1C
     - 0x0000
     - 3:0 drift error of lane 3 to 0, 4 frame mismatch, 8:5 reset seen on lane 3 to 0, 9 block discarded, 15
       ``sample_valid`` (live)
   * - 0x03
     - DELAY
     - RW
     - 0x0010
     - 7:0 D. The 16-bit value written is clamped to 4 to 255, and every write starts a new epoch.
   * - 0x04
     - STEP
     - RW
     - 0x0544
     - 3:0 mu_o, 7:4 mu_g, 11:8 mu_t
   * - 0x05
     - TRIM
     - RW
     - 0x0000
     - 4p+2:4p trim t_p (3-bit signed). Each field is clamped to -2 to +2, and every write starts a new epoch.
   * - 0x06
     - UPDATES
     - RO
     - 0x0000
     - coefficient updates applied by the calibration loop, wraps at 16 bits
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
     - 11:0 gain_p (unsigned, 1/64 LSB per level). A write of 2048 to 4095 reads back as 2048.
   * - 0x20 + 8(p-1) + k
     - TAP p k
     - RW
     - 0x1000 at k = C, else 0x0000
     - 13:0 h_p[k] (signed, 4096 = 1.0), read sign-extended, p = 1 to 3, k = 0 to TAPS-1

``STATUS`` bits 9:0 are set by events and cleared by writing 1 to them. A write of 0 leaves a bit unchanged. Bit 9 is
set when a block is dropped during capture and when a finished block is discarded because an epoch event has counted
between the taking of its tag and period cycle 15, however many events there were. A finished block without such an
event is still left unused, without bit 9, when an epoch event counts in period cycle 15 or 16.

``CTRL.update_en`` enables coefficient updates from analysed blocks and ``track_en`` enables trim tracking. The first
block analysed in each epoch acquires the trims when ``track_en`` is 1, and makes no coefficient update either way.
With ``track_en`` at 0 no trim moves, so trims written over the ring stay as written.
``capture_en`` enables the capture of new blocks and is sampled in period cycle 224. Coefficient writes are applied
whatever these bits are.

A coefficient write takes bits 11:0 of the data for offsets and gains and bits 13:0 for taps. It loads the calibration
loop's internal state of that coefficient (value << 12 for offsets and gains, value << 10 for taps, and the largest
state for a gain above 2047), and the loop broadcasts and commits it within 64 core cycles of the write reaching the
core domain. A coefficient read returns the broadcast conversion of the internal state at the time of the read. This
can differ from the value in use between an update or a write and its commit.

The calibration epoch changes at every completed alignment, every write of ``DELAY`` or ``TRIM`` and every trim change
made by the loop. An alignment counts in the cycle in which its first word is held at edge 1, a ``DELAY`` write in
the cycle in which it takes effect, a ``TRIM`` write in the cycle before its trims act and a trim change of the loop
in the decision cycle (period cycle 35). The new epoch holds from the next cycle. The epoch is not readable.

Resets
------

Every clock domain has its own reset. Each reset is asserted asynchronously and released through a two-flop synchronizer
in its own domain, so the logic acts first at the third rising edge of its clock after the pin rises. With ``test_mode``
at 1 the pins drive the resets directly. A reset then acts even when no rising edge of its clock falls within it, the
logic acts first at the first rising edge after the pin rises, and each effect in the table below holds as with
``test_mode`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect when asserted alone
   * - ``core_rst_n``
     - Every register of the map returns to its reset value, the calibration state and epoch are cleared and
       acquisition becomes pending. The dither registers hold their seeds, so ``dither_code`` is 8'hC7.
       ``sample_valid`` and ``sample_data`` are 0. The write side of every lane FIFO is held in reset as well, so both
       counts restart together, and no lane-reset bit is set. The ring side keeps receiving and forwarding. A request
       for this node that reaches the service register from the fall of the pin until the second ``ring_clk`` edge
       after the core domain leaves reset (at the second ``core_clk`` edge after the pin rises) is dropped without a
       response, and the packets behind it are forwarded. With the output idle, such a request is dropped when its
       last byte is sampled at the first rising ``ring_clk`` edge after the pin rises or earlier, and executed when
       it is sampled at the third or later. At the second edge it is executed only when the second ``core_clk`` edge
       after the rise comes before the first ``ring_clk`` edge after it. A request whose core access was under way
       when the reset came is dropped without a response as well.
   * - ``laneN_rst_n``
     - Clears the write count of FIFO N, so no word of that lane is written. Of the words held at edge 1, the one in
       the second cycle after the pin falls is never marked valid, the one in the first may not be either, and every
       earlier word is intact, so ``sample_valid`` falls within 9 core cycles. ``STATUS`` bit 5 + N is set 2 to 3
       core cycles after the fall. Alignment stays in the flush until all four lanes are out of reset. Registers,
       coefficients and the dither are not affected.
   * - ``ring_rst_n``
     - Clears the receiver, the service register, the output and the ring side of the crossing. ``ring_out_valid``
       is 0 and incoming bytes are ignored. Bytes sampled in the first two ring cycles after the pin rises, before the
       logic acts, are ignored as well, and the rest of their run is judged by its own length. A packet that was
       being received or sent is lost, so a partly sent packet ends short and is dropped by the next node. A request
       that had already crossed to the core domain completes with its address and data, but its response is not
       sent. Core-side registers keep their values.

The passing bus has no reset, so ``bus_out`` follows ``bus_in`` two cycles later in every state of the resets.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Resource
     - Outcome
   * - Coefficient written over the ring during an update
     - The written value wins whether the write comes before or after the update of that coefficient would have been
       applied, and the update of that coefficient is skipped for the block. A write between the start of the
       update and 15 cycles later is held until then. A write that meets the broadcast of an update is strobed again
       before the commit, which moves back by one cycle.
   * - ``STATUS``
     - An event that sets a bit in the cycle in which a write of 1 clears it leaves the bit set.
   * - ``TRIM`` write and a trim move by the loop
     - In the same cycle the written value wins and the epoch changes once.
   * - ``TRIM`` or ``DELAY`` write during acquisition or tracking
     - The epoch changes. A block being captured is dropped, and a finished block tagged in an earlier epoch is discarded, both
       setting ``STATUS`` bit 9. An update in progress that has not reached its trim decision decides and writes
       nothing. A later one keeps the coefficients already written and commits the set at the normal time. The next
       block of the new epoch acquires.
   * - ``CTRL.realign``
     - A write of 1 during an alignment restarts it at the flush.
   * - Sums memory
     - The single port is never requested twice in one cycle. The held sums of a pass are written in pass cycles 2 to
       13 of the next pass, and the finished half is read in cycles 16 to 79 of the first pass of a period. Should both
       ever be requested, the write takes the port.
   * - Replica memory
     - In cycle *k* the levels of the code of cycle *k* + 1 are written at address *k* + 1 (mod 256), and the read
       address is the write address + 3 - D. Read and write addresses differ by D - 3, so they never meet for D of 4
       or more.
   * - Capture banks
     - Bank *k* mod 2 is written in period *k* while the other bank is read, and the banks swap at the end of every
       period whether or not a block was taken.
