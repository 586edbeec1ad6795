Integration of tiadc_cal
========================

tiadc_cal is one flat hard block that sits between the four sub-converters' digital outputs on its west edge and the
acquisition path on its east edge, with the chip's 144-bit trigger bus passing through it from north to south. The
chip top connects its pins, clocks, resets, supply and scan ports as described here. Port functions and the
register map are in the interface document.

Pins by edge
------------

The block is 1,837.44 um wide and 1,243.62 um high. Signal pins on the west and east edges are on Metal3 at a pitch of
3.78 um. Heights below are the pin centres above the south edge of the block, and the bus positions are measured from
its west edge.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Pins, from north to south or from west to east
     - Position (um)
   * - West
     - ``dither_code[7:0]``, just below the replica memory
     - 885.36 to 858.90
   * - West
     - lane 0: ``lane0_rst_n``, ``lane0_data[11:6]``, ``lane0_clk``, ``lane0_frame``, ``lane0_data[5:0]``
     - 795.06 to 742.14, clock at 768.60
   * - West
     - lane 1, in the same order
     - 708.54 to 655.62, clock at 682.08
   * - West
     - ``core_clk``, ``core_rst_n``
     - 623.70, 619.92
   * - West
     - lane 2, in the same order
     - 591.78 to 538.86, clock at 565.32
   * - West
     - lane 3, in the same order
     - 505.26 to 452.34, clock at 478.80
   * - West
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - 418.32 to 384.30
   * - East
     - ``sample_data[47:0]``, ``sample_valid``
     - 714.42 to 532.98
   * - East
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_out_data[7:0]``,
       ``ring_out_valid``
     - 509.04 to 437.22
   * - East
     - ``scan_out[7:0]``
     - 413.70 to 387.24
   * - North
     - ``bus_in[0]`` to ``bus_in[143]``, even bits on Metal2 and odd bits on Metal4
     - 884.16 to 952.80 from the west edge, 0.48 um pitch
   * - South
     - ``bus_out[0]`` to ``bus_out[143]``, as ``bus_in``
     - 884.16 to 952.80 from the west edge, 0.48 um pitch

Each lane's clock pin lies in the middle of its group, with seven pins on either side. ``bus_out[i]`` lies straight
below ``bus_in[i]``, so the bus crosses the block in a straight column.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - Clock pin
     - Frequency
     - Source at the chip
     - Remarks
   * - ``core_clk``
     - 133.3 MHz
     - sample-clock divider
     - the acquisition path and the trigger bus run on the same clock
   * - ``lane0_clk`` to ``lane3_clk``
     - 133.3 MHz
     - clock forwarded by each sub-converter with its data
     - route each with its own lane's data, matched within the lane
   * - ``ring_clk``
     - 25 MHz
     - register ring
     - asynchronous to the others
   * - all six
     - 20 MHz
     - tester clock in scan shift
     - every clock pin is driven from the test clock

Every crossing inside the block is asynchronous, so the chip need not relate the lane clocks, the ring clock and
``core_clk`` in phase. The trigger bus stages are clocked by ``core_clk``, so ``bus_in`` and ``bus_out`` belong to the
``core_clk`` domain of the chip.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, except the lane inputs, which count from the rising
edge of the lane clock at its pin. Every input is characterized with an ``sg13g2_buf_4`` driver and every output with
a 20 fF load.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Pins
     - Budget
   * - ``laneN_data``, ``laneN_frame``
     - valid from 1.2 ns before to 1.2 ns after each rising edge of ``laneN_clk`` at the pins
   * - ``dither_code``
     - 3.0 ns output delay
   * - ``sample_data``, ``sample_valid``
     - 3.4 ns output delay
   * - ``bus_in``
     - 3.75 ns input delay
   * - ``bus_out``
     - 3.75 ns output delay
   * - ``ring_in_data``, ``ring_in_valid``
     - 16 ns input delay
   * - ``ring_out_data``, ``ring_out_valid``
     - 16 ns output delay
   * - every port in shift mode
     - 10 ns (20% of the shift period)

The sample path is exactly 8 ``core_clk`` cycles from the FIFO read to ``sample_data``, and the trigger bus exactly 2
cycles, as the acquisition path requires.

Timing at the chip top
----------------------

At the chip top the block is timed as one cell. The Liberty model of each corner holds its clock-to-output arcs and
the setup and hold of its inputs, each against the clock pin of its domain, with the block's clock trees and wires
inside. The chip's own constraints define the clocks at their sources and time its paths to and from the block's
pins through these arcs. The block's constraint files are not needed at the chip top when the models are used. They
state what the block was signed off against, and the chip's paths must leave the block at least the budgets above. Nothing inside the block
relates the phases of ``core_clk``, the lane clocks and ``ring_clk``, so the chip may treat them as asynchronous.

The insertion of ``core_clk`` inside the block is part of every ``core_clk`` arc of the model. It is 1.585 ns at the
slow corner with 0.259 ns of skew (run R09, on the sign-off's parasitics and libraries; 1.586 and 0.259 ns in
release 1.3, run R12; 1.602 and 0.276 ns in release 1.5, run R14d; 1.715 and 0.354 ns in release 1.6, run R17d), so the
chip balances its own registers on
``bus_in``, ``bus_out``, ``dither_code`` and ``sample_data`` against the block pin plus that insertion.

Lane data window
~~~~~~~~~~~~~~~~

Each lane's data and frame pins are captured on the lane's own clock pin. The chip must route the 12 data bits, the
frame bit and the clock of a lane as one group so that at the block's pins every data and frame bit is valid from
1.2 ns before to 1.2 ns after each rising edge of ``laneN_clk``. Inside the block the 13 capture flops of a lane sit at
the end of a capture branch designed for 0.6 to 1.2 ns of insertion from the clock pin and 150 ps of skew, and the
pin-to-flop data delays of a lane are held within 0.3 ns of each other. The lane timing report (below) gives these
figures for every lane and corner.

In release 1.6 (run R17d), on the sign-off's parasitics, the setup slack to the window is 1.390 ns or more and the
hold slack 0.260 ns or more at both corners with either library release, and the data spread is 0.006 ns or less.
Every lane's capture insertion lies inside 0.6 to 1.2 ns at both corners after the trim of the capture branches
described in the specification: 74 ps or more from each end with the sign-off's libraries, and with the kit's 6 ps
from the lower end in lane 1 at fast and 28 ps or more elsewhere.

Passing bus
~~~~~~~~~~~

``bus_in[i]`` passes two ``core_clk`` registers and leaves on ``bus_out[i]`` exactly two cycles later, with no reset
and no other logic. The first stage is placed in the top 160 um of the 100 um wide bus column, next to the
``bus_in`` pins, and the second in the bottom 160 um, next to the ``bus_out`` pins. The rest of the column holds only
repair buffers.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Segment
     - Owner
     - Budget at the slow corner
   * - trigger engine to ``bus_in``
     - chip
     - arrival at most 3.75 ns after the mean ``core_clk`` arrival at the block's registers, and no earlier than that
       arrival
   * - ``bus_in`` to the first stage
     - block
     - 3.5 ns (7.5 - 3.75 - 0.25 uncertainty)
   * - first stage to second stage
     - block
     - one cycle for about 1,040 um of wire with its repeaters
   * - second stage to ``bus_out``
     - block
     - 3.5 ns from the clock at the registers
   * - ``bus_out`` to the acquisition path
     - chip
     - 3.75 ns, and no hold requirement above 0

Register ring
~~~~~~~~~~~~~

The ring ports are sampled and driven on the rising edge of ``ring_clk`` (25 MHz at most), and ``ring_out_data`` and
``ring_out_valid`` come straight from registers. The chip times each link from one node's ``ring_out`` to the next
node's ``ring_in`` with the models of both nodes, within one ``ring_clk`` period.

A request for this node crosses into ``core_clk`` by a four-phase handshake. The ring side loads the write flag,
address and data into hold registers when the request enters the service register, and raises ``request`` one ring
cycle later. The core side sees ``request`` through a two-flop synchronizer, makes the access, and raises
``acknowledge`` with the read value held beside it. ``acknowledge`` returns through a two-flop synchronizer, the ring
side then drops ``request`` and sends the response, and the core side drops ``acknowledge`` once it sees ``request``
low. The held values are still for at least two cycles of the receiving clock before the synchronized level can use
them, and they stay until the other side answers, so the paths that carry them are bounded to one core period of delay
and have no hold check (see Timing exceptions). ``core_clk`` must run for an access to complete. The response to a
request for this node leaves 7 to 10 ring cycles after the request's last byte, as the interface document gives in
section Packets, and a forwarded packet does not cross.

Timing exceptions
-----------------

The constraint files hold 15 exceptions, counted one per command line with case analysis included, and in run R08
they covered 608 endpoints, each counted once for every exception that covers it. Every exception has its reason
written beside it in the constraints. Only the false path of the shift mode lies inside one clock, and the scan shift
simulation covers it. The others lie between asynchronous clocks or start at a reset pin, and the sign-off's
crossings check covers them: every crossing must have its listed scheme (two-flop synchronizer, data held under a
qualifier, or reset synchronizer) in the final netlist.

The endpoints below come from the exceptions check on the layout at commit 00361cd, 608 in all, the same total as
run R08. A set_max_delay and
its hold false path cover the same endpoints. Between clocks they include a few scan data pins, which a lock-up latch
of another clock tree drives and which carry nothing while ``scan_en`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 6 22 8 24 20 20

   * - Mode
     - Exception
     - Endpoints
     - Paths
     - Reason
     - Covered by
   * - func
     - ``set_case_analysis 0`` on ``scan_en``
     -
     - scan multiplexers of all 5,393 flops on their data input, clock-gate test enables off, memory enables and
       ``scan_out`` gates released
     - functional mode, no shift
     - equivalence of the placed netlist with the RTL, with ``scan_en`` held at 0
   * - func
     - ``set_case_analysis 0`` on ``test_mode``
     -
     - every reset taken from its synchronizer
     - functional mode
     - equivalence check, reset X check
   * - func
     - ``set_max_delay 7.5 -ignore_clock_latency`` from each ``laneN_clk`` to ``core_clk``
     - 109 (28, 26, 26 and 29 by lane)
     - Gray write count and run status into their synchronizers, FIFO entries into the read word and the aligner
     - two-flop synchronizers, entries read only once the synchronized count shows them written
     - crossings check (synchroniser, qualified), ``lane_tb``, runs ``test=drift`` and ``test=resets``
   * - func
     - ``set_false_path -hold`` from each ``laneN_clk`` to ``core_clk``
     - 109
     - as above
     - as above
     - as above
   * - func
     - ``set_max_delay 7.5 -ignore_clock_latency`` from ``core_clk`` to each ``laneN_clk``
     - 17
     - run request into each lane's synchronizer, core reset into the write-side reset synchronizer
     - a level that holds for many cycles, a reset released through two flops
     - crossings check (synchroniser, reset), ``lane_tb``
   * - func
     - ``set_false_path -hold`` from ``core_clk`` to each ``laneN_clk``
     - 17
     - as above
     - as above
     - as above
   * - func
     - ``set_max_delay 7.5 -ignore_clock_latency`` from ``ring_clk`` to ``core_clk``
     - 98
     - ``request`` into its synchronizer, hold registers into the register file
     - handshake, data held until the acknowledge returns
     - crossings check (synchroniser, qualified), ``ring_tb`` (ring reset at 110 offsets of a write), run
       ``test=resets``
   * - func
     - ``set_false_path -hold`` from ``ring_clk`` to ``core_clk``
     - 98
     - as above
     - as above
     - as above
   * - func
     - ``set_max_delay 7.5 -ignore_clock_latency`` from ``core_clk`` to ``ring_clk``
     - 22
     - ``acknowledge`` into its synchronizer, held read value into the response, core reset into the core-alive
       synchronizer
     - handshake, data held until the request falls
     - as above
   * - func
     - ``set_false_path -hold`` from ``core_clk`` to ``ring_clk``
     - 22
     - as above
     - as above
     - as above
   * - func
     - ``set_max_delay 7.5 -ignore_clock_latency`` from the six reset pins
     - 32
     - reset pins to the clear pins of their synchronizers, lane resets into the aligner's synchronizers
     - asserted at any time, released through two flops in each receiving domain
     - crossings check (reset), reset X check
   * - func
     - ``set_false_path -hold`` from the six reset pins
     - 32
     - as above
     - as above
     - as above
   * - shift
     - ``set_case_analysis 1`` on ``scan_en``
     -
     - scan multiplexers on the scan input, clock gates open, memories disabled
     - shift mode
     - scan shift simulation
   * - shift
     - ``set_case_analysis 1`` on ``test_mode``
     -
     - every reset taken straight from its pin
     - the tester owns the resets during shift
     - scan shift simulation
   * - shift
     - ``set_false_path`` from ``laneN_data`` and ``laneN_frame`` to the data pins of the capture flops
     - 52
     - lane pins to ``g_lane[N].u_lane.capture_word``, inside ``test_clk``
     - with ``scan_en`` at 1 each capture flop takes its scan input, so its data pin captures nothing
     - scan shift simulation (see below)

The scan shift simulation holds every lane pin at 0 and flushes a pseudo-random sequence through all eight chains, so
a capture flop that took its data pin would put zeros into its chain. On the placed netlist of run R08 it
passes, and on a copy with the scan enable of ``g_lane[0].u_lane.capture_word[3]`` tied to 0 it failed with 118 of
256 bits wrong on chain 3. In a capture cycle of a scan test the same paths are timed by the ``func`` mode against
the lane clock pin, which carries the test clock then.

The sign-off also lists the capture flops as registers clocked apart for pin timing, because they sit at the end of
the capture branch and not near the mean arrival of their clock.

Resets
------

The six reset pins are independent and active low. Each is synchronized inside the block to its own clock, so the chip
may assert them at any time and release them in any order. The effect of each reset alone is given in the interface
document, section Resets. In test (``test_mode`` at 1) the pins drive the resets directly, as described under Test.
The trigger bus stages have no reset.

Supply
------

The block has two supply nets, ``VDD`` and ``VSS``, at 1.2 V. Its supply pins are all on TopMetal1. TopMetal2 belongs
to the chip: the block has no shape on it, fill included, and the abstract does not obstruct it, so the chip can run
signals and straps on TopMetal2 anywhere over the block. The positions below are those of the frozen outline.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Pin shapes
     - Size (um)
     - Position
   * - 24 ``VSS`` straps
     - 2.2 wide, 1,230.26 long
     - centres at 33.76 + 75.6 k um from the west die edge (k = 0 to 23), from 6.68 to 1,236.94 um above the south
       edge
   * - 24 ``VDD`` straps
     - 2.2 wide, 1,230.26 long
     - centres at 71.56 + 75.6 k um (k = 0 to 23), over the same height
   * - ``VDD`` ring, west and east sides
     - 5.0 wide, 1,230.26 long
     - 4.16 to 9.16 um and 1,828.28 to 1,833.28 um from the west die edge
   * - ``VSS`` ring, west and east sides
     - 5.0 wide, 1,216.26 long
     - 11.16 to 16.16 um and 1,821.28 to 1,826.28 um, from 13.68 to 1,229.94 um above the south edge

The straps of the two nets alternate every 37.8 um. Inside the block they join the Metal1 rails through the via
stack, and the Metal5 straps over the memories and the Metal5 sides of the ring.

The chip feeds the block from its own TopMetal2 straps, which run from west to east across the block (the preferred
direction of TopMetal2) wherever the chip's grid places them. Each ``VDD`` strap of the chip lands TopVia2 on every
``VDD`` pin it crosses, and each ``VSS`` strap on every ``VSS`` pin. A TopVia2 cut is 0.9 um square with 1.06 um
spacing and 0.5 um enclosure on both metals, so a 2.2 um strap takes one column of cuts and a TopMetal2 strap of
width W takes (W - 1.9) / 1.96 + 1 cuts per crossing, rounded down. A 10 um strap thus lands 5 cuts of 2.2 ohm, or
0.44 ohm per crossing.

Static IR drop
~~~~~~~~~~~~~~

The limit is 2.5% of 1.2 V (30 mV) on each rail. Run R08 measured 0.128% (1.53 mV) on VDD and 0.093% (1.12 mV) on VSS at the workload power of
68.7 mW (57.2 mA per rail), with the block fed over the whole length of all its TopMetal1 pins. That figure assumes an ideal
crossing at every point of every pin, so the current along each TopMetal1 strap between two crossings of the chip's
straps is not in it.

``scripts/ir_crossings.py`` writes a sign-off configuration that feeds each net only where an assumed TopMetal2 grid
crosses its pins, with the straps of the two nets alternating evenly over the height of the pins and ideal vias
(``scripts/ir_crossings.py build/13_eco.def``, then ``signoff run build/ir_crossings.toml --only ir``). The drop on
the layout of run R08 is below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Feed
     - VDD
     - VSS
   * - over all TopMetal1 pins, as in the sign-off
     - 1.53 mV
     - 1.12 mV
   * - at the crossings of 6 TopMetal2 straps per net, 205 um apart (156 points per net)
     - 1.53 mV
     - 1.36 mV

The worst ``VDD`` point lies beside a feed row at the south edge, so the two feeds give the same figure there. The
``VSS`` drop rises most at the south end of the ``VSS`` pins, 115 um beyond the nearest ``VSS`` strap. The TopVia2 cuts
add to this, about 0.2 mV with 10 um straps at that pitch (estimate from 2.3 mA per TopMetal1 strap and 0.44 ohm per
crossing). The chip's own grid and vias are not modelled, which is listed under Open items. If the chip holds the
whole drop from its supply pads to the block's cells within the same 2.5% per rail, 2.36% (28.3 mV) is left to the
chip's grid down to the TopMetal1 pins.

Metal density and fill
----------------------

The delivered GDS is filled. ``flow/fill_gds.py`` draws fill boxes on the kit's filler datatype (22) of Activ,
Metal1 to Metal5 and TopMetal1 in the block's top cell, keeping the kit's spacing to every shape of the layout. Activ
fill stays off every placed cell, and metal fill stays off the memories on the layers their layouts use. GatPoly needs
no fill. No fill is drawn within 10 um of the lane capture branches and the lane data nets, from the pins through
their input buffers to the capture flops, on their own metal layers and on two layers above and below. The chip's
fill must keep out of the block on every layer up to TopMetal1.

TopMetal2 belongs to the chip. The block draws no fill on it, and the kit's TopMetal2 density is met by the chip's
own fill, which can cover the block on that layer as it covers the rest of the chip. The lane nets run on Metal5 in
places, so chip metal on TopMetal2 can lie within the keep-out that the block holds for its own fill. Its effect on
the lane figures is not in the bound below.

Density per layer of the delivered layout (run R09, ``flow/density_table.py``), in percent of the die and over its
800 um windows, is given below. The table judges every layer but TopMetal2, which it reports as the chip's. Leaving
out the TopMetal2 fill changed no other layer's fill.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 20

   * - Layer
     - Before fill
     - After fill
     - Windows after fill
     - Global limit
     - Window limit
   * - Activ
     - 31.2
     - 39.8
     - 37.4 to 41.9
     - 35 to 55
     - 25 to 65
   * - GatPoly
     - 21.5
     - 21.5
     -
     - 15 or more
     -
   * - Metal1
     - 25.9
     - 36.4
     - 29.6 to 38.4
     - 35 to 60
     - 25 to 75
   * - Metal2
     - 13.2
     - 38.2
     - 30.8 to 40.4
     - 35 to 60
     - 25 to 75
   * - Metal3
     - 15.4
     - 42.7
     - 36.7 to 43.1
     - 35 to 60
     - 25 to 75
   * - Metal4
     - 16.3
     - 41.5
     - 33.1 to 44.1
     - 35 to 60
     - 25 to 75
   * - Metal5
     - 11.8
     - 42.4
     - 34.8 to 43.6
     - 35 to 60
     - 25 to 75
   * - TopMetal1
     - 6.8
     - 37.0
     -
     - 25 to 70
     -
   * - TopMetal2
     - 0.0
     - 0.0
     -
     - the chip's
     -

Metal1 keeps only 1.4 points above its floor, because the cell rows leave little room between rails. The block was
signed off without the fill in its parasitics, since the sign-off extracts from the database, where fill does not
appear. The fill's effect is bounded by an extraction of the layout with the fill of Metal1 to TopMetal1 as grounded
metal (``make fill-effect``), which is its upper bound, timed as the sign-off times (see the run record R09).

Test
----

Scan shift
~~~~~~~~~~

The block has 8 scan chains. Chain k runs from ``scan_in[k]`` on the west edge to ``scan_out[k]`` on the east edge.
In release 1.6 chains 1, 3 and 6 hold 679 flops and the others 678 each, 5,427 in all, the trigger bus stages
included. A chain that changes clock tree passes a lock-up latch there. The 20 spare flops of release 1.6 are in no
chain: their scan enable and scan
input are tied low. Each ``scan_out[k]`` is the AND of its chain's last flop and ``scan_en``, so it reads 0 whenever ``scan_en`` is 0.

During shift every clock pin is driven from one test clock of 20 MHz (50 ns), and every input and output has a budget
of 10 ns against it, counted from the mean clock arrival at the registers. An input may change up to 10 ns after a
rising edge and then holds until the next one, and ``scan_out`` is valid in the last 10 ns before the next edge.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Step
     - Pins
     - Effect
   * - 1
     - all six reset pins at 1
     - every domain released
   * - 2
     - ``test_mode`` to 1
     - every reset pin reaches its registers directly, past its synchronizer
   * - 3
     - the test clock on all six clock pins
     - one clock for the whole block
   * - 4
     - ``scan_en`` to 1
     - flops shift, clock gates open, memories disabled, ``scan_out`` enabled
   * - 5
     - shift, with ``scan_in[7:0]`` driven and ``scan_out[7:0]`` strobed
     - 675 shift cycles load every chain
   * - 6
     - ``scan_en`` to 0, one test clock pulse, ``scan_en`` to 1
     - capture
   * - 7
     - ``scan_en`` to 0, then ``test_mode`` to 0, then every reset asserted and released
     - return to functional mode

``test_mode`` must be 1 before ``scan_en`` rises and stay 1 until ``scan_en`` has fallen. The reset synchronizers are
in the chains, and with ``test_mode`` at 0 their outputs would clear registers in the middle of a shift. The reset pins
stay at 1 during shift.

In a capture cycle the lane data and frame pins must be valid from 1.2 ns before to 1.2 ns after the test clock's
rising edge at each ``laneN_clk`` pin, as in functional mode. The shift mode does not time these paths (see Timing
exceptions).

Resets in test
~~~~~~~~~~~~~~

With ``test_mode`` at 1 each reset pin clears its registers as soon as it falls and releases them as soon as it rises.
The table gives the flops of each clock domain and the pins that clear them, traced in the placed netlist at commit
00361cd. The flops without reset hold data only, and the reset X check shows that no control output stays unknown
after the six resets.

.. list-table::
   :header-rows: 1
   :widths: 18 10 46 26

   * - Domain
     - Flops
     - Cleared by
     - No reset
   * - ``core_clk``
     - 4,762
     - 2,071 by ``core_rst_n``, and 2 by each ``laneN_rst_n`` (the lane's ready synchronizer)
     - 2,683 (sample path, bus stages, correlator sums, memory read registers)
   * - ``laneN_clk``, each lane
     - 129
     - 12 by ``laneN_rst_n`` AND ``core_rst_n`` (write counts, run synchronizer, write-side reset synchronizer)
     - 117 (13 capture flops, 104 FIFO entries)
   * - ``ring_clk``
     - 115
     - 87 by ``ring_rst_n``, and 28 by ``core_rst_n`` (request and hold registers, core-alive synchronizer)
     - none

A core reset alone therefore also clears the write side of every lane, and a ring reset alone leaves the request and
hold registers as they are, as in functional mode.

Spare cells
-----------

Release 1.6 carries spare cells, so that a later fix of a few tens of gates changes only the metal and via layers.
There are 20 clusters, each of 23 logic spares and one scan flop with reset, 480 spares in all, and every spare has a
tie cell of its own. The kinds, the count and the places are derived in the specification (Release 1.5, and Releases
1.6 and 1.7 for this layout's clusters).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Kind
     - Spares
     - Cells
   * - Inverter
     - 76
     - ``sg13g2_inv_1``, ``sg13g2_inv_2``
   * - NAND2, NOR2
     - 76 each
     - ``sg13g2_nand2_1``, ``sg13g2_nand2_2``, ``sg13g2_nor2_1``, ``sg13g2_nor2_2``
   * - AOI21, OAI21
     - 57 each
     - ``sg13g2_a21oi_1``, ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
   * - AOI22, XNOR2, MUX2
     - 19 each
     - ``sg13g2_a22oi_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``
   * - Buffer
     - 38
     - ``sg13g2_buf_2``, ``sg13g2_buf_8``
   * - Scan flop with reset
     - 19
     - ``sg13g2_sdfrbpq_1``
   * - Tie cells
     - 475
     - one ``sg13g2_tielo`` for each spare, and one ``sg13g2_tiehi`` for each flop's reset

``doc/spares.csv`` lists every spare with its kind, cell, drive, place and cluster. ``scripts/spare_list.py`` writes
it from the final layout, and the sign-off checks that the committed list equals the one just built. A spare is named
``spare_CC_CELL_N`` (cluster ``CC``), its tie cell ``spare_CC_tielo_K`` on net ``spare_CC_low_K``, and a cluster's
flop ``spare_CC_flop`` with its tie cells ``spare_CC_tielo_23`` and ``spare_CC_tiehi_0``.

Every spare input is tied, every spare output is open, and no spare pin lies under a Metal1 or Metal2 shape of
another net, so every pin can be reached from Metal2. Each spare's tie net reaches only that spare's inputs, so a
change that takes a spare cuts that spare's tie net alone, and leaves the tie cell behind it as a constant that it may
use. A spare may also keep one input tied: an AOI21 with ``B1`` left low is a NAND2, and a NOR2 with one input left
low is an inverter. A spare flop's clock pin is on a core_clk net of the last tree level, so it is clocked up to a leaf
buffer earlier than the registers around it. Its ``D``, ``SCD`` and ``SCE`` are tied low and its ``RESET_B`` high,
so after the first clock edge it holds 0.

The farthest register from a spare of each logic kind is 331 to 387 um away, the trigger bus stages aside, which are
484 to 523 um from one. The farthest register from a spare flop is 442 um away, 565 um for the bus stages (run R17d,
``build/spares/spares_reach.rpt``).

Metal-only changes
~~~~~~~~~~~~~~~~~~

From release 1.6 on, the base layers are frozen: Activ, GatPoly, the wells and implants, Cont, and the Activ and
GatPoly fill. A later change may alter Metal1 to Metal5, TopMetal1, Via1 to Via4 and TopVia1, with their fill. TopMetal2
and TopVia2 stay the chip's. A change is made and checked as follows:

1. Start from release 1.6's final routed layout (``build/spares/16_spares``), every cell locked.
2. For each spare that the fix takes, remove its tie net, or the part of it that the fix frees, and connect its pins
   to the fix's nets. No cell is added, removed, moved or resized.
3. Route only the nets whose pins changed, with every other wire held, as the spare step does
   (``flow/eco_route.tcl``).
4. Draw the fill of Metal1 to TopMetal1 again, and keep the Activ and GatPoly fill of release 1.6. The fill script
   (``flow/fill_gds.py``) redraws every layer today, so this step needs it to take the base fill from release 1.6's
   GDS.
5. Sign off with a configuration whose ``[frozen]`` table starts from release 1.6's final DEF and keeps
   ``base_layers`` (the same cells in the same places, the fill too), ports, pins, pin order and outline, with goals
   of no cell added, removed, resized or moved, and on the nets routed again.

The 640 MS/s grade
------------------

Release 1.7 is the block for a 640 MS/s converter. It replaces release 1.4 (which replaced release 1.2) with the same
pins, outline, supply, scan and register map, and the function of release 1.6; its clock gates are inferred by
synthesis as in release 1.4. These items differ from the 533 MS/s block:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - 640 MS/s grade (release 1.7)
   * - ``core_clk``, ``lane0_clk`` to ``lane3_clk``
     - 6.25 ns; ``ring_clk`` and the test clock as in the 533 MS/s block
   * - ``bus_in``, ``bus_out``
     - 3.125 ns input and output delay; every other budget as in the 533 MS/s block
   * - Crossings
     - bounded by ``set_max_delay`` of 6.25 ns
   * - core_clk inside the block
     - 1.681 ns insertion and 0.459 ns skew at the slow corner, memory clock pins included (run R17b, sign-off's
       parasitics and libraries); 235 clock gates, 190 of them inferred by synthesis, each opened by ``scan_en``
   * - Lane capture
     - every lane inside 0.6 to 1.2 ns at both corners on both library releases (fast 0.640 ns, slow 1.181 ns at the
       ends, kit's release)
   * - Static IR drop
     - 0.111% (1.33 mV, ``VSS``) on the workload at 6.25 ns, fed over all TopMetal1 pins
   * - Power
     - 72.7 mW on the workload, 15.7 mW of it in the memories, within the grade's goal of 73.7 mW (run R17b)
   * - Views
     - ``build/640lp/views``, written and checked as release 1.6's; every view within its tolerance (run R17b)

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is built again from the same patched RTL in the same floorplan, with 185 clock gates that synthesis
infers on registers which hold their value, and cells sized down on the routed layout where setup keeps 0.15 ns. What
is seen at the ports does not change.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Change from release 1.2 (run R13b)
   * - Netlist
     - a new implementation: 32,228 cells after synthesis against 34,868, 39,144 placed against 41,989, the same
       5,393 registers under the same names in 8 chains, 19 lock-up latches against 20
   * - GDS, SPEF
     - a new layout in the same outline, with the fill drawn by the same script
   * - LEF
     - the same outline, pins, pin shapes, directions and obstructions; the antenna figures of 174 pins differ, from
       the routing inside
   * - Liberty
     - the arcs of the new layout, each within 2.7 ps of the block timed under the delivered constraints
   * - Constraints
     - the same source constraints; the delivered views follow the sign-off's figures of R13b
   * - Timing
     - func setup at slow +0.215 ns inside the block against +0.222 ns, hold at fast +0.103 ns against +0.099 ns
   * - Power
     - 73.0 mW on the workload against 82.0 mW
   * - Scan
     - the inferred gates are opened by ``scan_en`` as the wrappers' gates are, so shift is unchanged

Changes from release 1.5
------------------------

Release 1.6 replaces release 1.5 as the delivered block, and release 1.7 replaces release 1.4 as the 640 MS/s grade.
Both are new layouts of the RTL with five faults mended, in the same outline with the same pins, pin order, supply
pins, memories and their places, scan ports and register map, placed by the same scripts. The chip top connects them
as it connected releases 1.5 and 1.4, and may now use TopMetal2 over the block.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Seen at the ports and in the views
   * - Ring packets at full rate
     - a packet arriving while another waits in the receive buffer is kept or dropped by the rule of the interface
       (Packets); release 1.5 could merge the two and execute the mixture
   * - Request for this node during a core reset
     - dropped without a response, and the packets behind it are forwarded (interface, Resets); in release 1.5 the
       ring stopped forwarding until the core left reset and later packets were lost
   * - Ring reset while a request for the next node passes
     - no core access starts; in release 1.5 a ring reset reaching the node's registers at different times could
       execute the passing write here
   * - Epoch
     - a finished block with an epoch event since its tag is discarded with ``STATUS`` bit 9 however many events
       there were; in release 1.5, 16 events made it current again
   * - Aligner wake
     - a lane's level is taken only once it has read 0 in the wake, so ``sample_valid`` returns within the bound at
       every lane phase and crossing delay; in release 1.5 the stream could stay off after a realign
   * - TopMetal2
     - no shape of the block and no obstruction in the LEF; the chip's fill meets the layer's density over the block
   * - Netlist, GDS, SPEF, Liberty, constraints
     - new implementations: release 1.6 has 33,707 cells after synthesis and 42,253 placed with its spares, 5,427
       registers in 8 chains and 20 spare flops outside them (run R17d)
   * - LEF
     - the same outline, pins, pin shapes and directions; the obstructions end at TopMetal1
   * - Timing of release 1.6
     - func setup at slow +0.972 ns inside the block (release 1.5: +0.435 ns), hold at fast +0.103 ns in func and
       +0.091 ns in shift; core_clk 1.715 ns insertion and 0.354 ns skew at slow (run R17d)
   * - Power of release 1.6
     - 67.62 mW on the workload (release 1.5: 68.90 mW, run R17d)

Changes from release 1.3
------------------------

Release 1.5 replaces release 1.3 as the delivered block. It is release 1.3's final layout with the spare cells, and
changes no function, pin or constraint, so the chip top connects it exactly as release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Change from release 1.3 (run R14d)
   * - Netlist
     - 980 cells added, the 480 spares and their 500 tie cells, named ``spare_*``; none removed, resized or moved;
       519 nets routed again: the 500 tie nets and 19 core_clk nets that each gained a spare flop. The 20 spare
       flops are new core_clk sinks and in no scan chain
   * - GDS
     - the spares, their wires, and the fill drawn again by the same script with the same keep-outs
   * - SPEF
     - the new nets, the 19 clock nets and their neighbours; every lane figure within 1 ps of release 1.3's
   * - Liberty
     - ``dither_code`` and ``bus_out`` arcs within 2.6 ps at their smallest load (one table entry of ``bus_out[102]``
       at fast, at a large load, by 29 ps); the sample stream's clock-to-output up to 34 ps later at slow, 20 ps at
       typ and 12 ps at fast (``sample_valid``; 84 ps at one large-load entry of ``sample_data[22]``), because two of
       the clock nets that took a spare flop (``clknet_7_46__f_core_clk``, ``clknet_7_64__f_core_clk``), routed
       again, clock the output stage's leaves later; core_clk's longest clock tree path up to 25 ps longer and its
       shortest up to 16 ps shorter, from the same nets and from the spare flops, which are clocked a leaf buffer
       early
   * - LEF, pins, pin order, outline, supply pins
     - unchanged: the LEF is byte for byte release 1.3's
   * - Constraints
     - the same source constraints; the delivered constraint views follow the sign-off's figures of R14d
   * - Timing
     - func setup at slow +0.435 ns inside the block, against +0.428 ns, hold at fast +0.093 ns in shift as before;
       core_clk skew 0.276 ns against 0.259 ns
   * - Power
     - 68.90 mW on the workload against 68.74 mW: 0.114 mW in the 20 spare flops, which are clocked in every cycle,
       and the rest in the clock nets that took them

Changes from release 1.1
------------------------

Release 1.3 replaces release 1.1 as the delivered block. Its aligner starts as the interface document states, so in
every lane phase each sample reaches ``sample_data``, and the acquisition path behind it, 11 to 12 core cycles after
the lane edge that captures it, and the last lane to capture a word takes 4 to 5 cycles to edge 1. The chip top
connects release 1.3 exactly as release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Change from release 1.1 (run R12)
   * - Netlist
     - 142 cells added and 133 removed, all of them logic between the lane FIFOs' read side and the aligner; 379 nets
       routed again; every other cell, its place and the clock trees unchanged
   * - GDS
     - the changed cells and nets, and the fill drawn again by the same script with the same keep-outs
   * - SPEF
     - the changed nets and their neighbours; every lane figure within 1 ps of release 1.1's
   * - Liberty
     - ``core_clk``'s minimum period 0.577, 0.326 and 0.127 ns longer at slow, typ and fast, from the aligner's new
       paths inside the block; every other arc within 2.2 ps
   * - LEF, pins, pin order, outline, supply pins
     - unchanged: the LEF holds the same pins, shapes and obstructions line for line, in another order in the file
   * - Constraints
     - the same source constraints; the delivered constraint views follow the sign-off's figures of R12
   * - Timing
     - func setup at slow +0.428 ns inside the block, against +1.004 ns; every port's slack, hold and the lane window
       as before (the delivered constraints give the sign-off's figures within 0.1 ps)

Open items
----------

The delivered layout is release 1.6: a new layout of the repaired RTL with the lane trim, the fill and the spare
cells (runs R16c and R17d). The items below stay open, each as a row of the design review. The 640 MS/s grade (release 1.7)
has no spare cells.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Item
     - Figure
     - Listed as
   * - Static IR drop at the chip's crossings
     - 0.128% with the block fed over all its TopMetal1 pins (run R08), and the same 0.128% on ``VDD`` and 0.113% on
       ``VSS`` at the crossings of an assumed TopMetal2 grid with ideal vias. The chip's own grid is not modelled.
     - review W11
   * - Lane reset sampled as data by the aligner
     - safe by argument and by ``lane_tb`` (96 lane resets), with no tool check of reset-domain crossings
     - review W1
   * - Read of ``u_lms.tap_state`` past its end
     - value unused, so the equivalence check must let every unknown of the RTL take any value
     - review W7
   * - Gain and timing spur with skew and bandwidth mismatch
     - -39.0 dBc before and -34.6 dBc after calibration in the reference model
     - review W3
   * - Gain staircase and trim acquisition with large inputs
     - taps move with the gain step, and acquisition is unreliable with inputs above about 100 LSB at the reset steps
     - review M2 and M3
   * - Fill in the block's timing
     - the sign-off times the block without its fill. The bound of run R09 (fill as grounded metal) is in the run
       record, with every target held under it.
     - review H3

Known fault of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's aligner starts a cycle late in some lane phases (review rows W12 and A1 to A3). It starts from its
registered ``held`` flags, a cycle after the start condition, and it still accepts a lane two words ahead of the
others. Release 1.3 fixes it in the delivered block, and the 640 MS/s grade's RTL carries the same fix.

The fault shows at an alignment, after a core reset, a lane reset, a realign or an error, when the last lane's frame
word reaches its FIFO head a cycle after the others', or when one lane's writer starts a cycle late because its clock
edge falls on a core edge. In the aligner testbench (``make align-release-1.1``) this is 359 of 3,728 configurations
at either period, and a further 172 start with lanes two or more words apart. Every lane then starts a word fuller.
The last lane to capture a word takes 5 to 6 core cycles to edge 1 instead of 4 to 5 (up to 5.938 there), so
for as long as that alignment lasts each sample reaches ``sample_data``, and the acquisition path behind it, one core
cycle later after its conversion than the interface states: 12 to 13 cycles from the lane edge that captures it
instead of 11 to 12. The samples, their order and the 8 cycles from the FIFO read to the pins are unchanged, each
lane has a word less of drift before an early error, and the calibration takes up the extra cycle in the per-phase
dither trim at its next acquisition. An
acquisition path that relies on a fixed delay from conversion to pins sees that delay move by one cycle from one
alignment to the next.

Hand-off views
--------------

``make release16-gds`` and then ``make RELEASE=1.6 BUILD=build/spares views`` write the views of the delivered
layout, release 1.6, into ``build/spares/views``. ``make grade640lp-gds`` and then ``make GRADE=640lp
BUILD=build/640lp views`` write those of the 640 MS/s grade, release 1.7, into ``build/640lp/views``. The views of
releases 1.1 to 1.5 are made at commit b727b02. ``make views-check`` checks each of them against the layout that it came from. Constraints,
parasitics and timing models come in one file for each corner: ``slow`` is 1.08 V and 125 C with the maximum RC,
``typ`` is 1.20 V and 25 C with the nominal RC, and ``fast`` is 1.32 V and -40 C with the minimum RC. Every timing
view is written from the sign-off's own extraction of the final layout and with the cell and memory libraries that the
sign-off reads, so that each figure it gives is the sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - File
     - Content
     - Check and tolerance
   * - ``tiadc_cal.gds``
     - layout with the cells and memories merged, signal pins with their labels, TopMetal1 supply straps, and the
       fill of Activ, Metal1 to Metal5 and TopMetal1
     - die size and every pin shape equal to the LEF's and the DEF's, no shape of any datatype on TopVia2 or
       TopMetal2
   * - ``tiadc_cal.lef``
     - abstract with 445 signal pins on Metal2 to Metal4, ``VDD`` and ``VSS`` as 52 TopMetal1 shapes, obstructions
       over the whole block on Metal1 to TopMetal1, and none on TopMetal2
     - size, pin names, directions, layers and shapes equal to the DEF's and the GDS's, no pin or obstruction on
       TopVia2 or TopMetal2, every metal shape of the GDS, fill included, under an obstruction or a pin
   * - ``tiadc_cal.v``
     - routed, scanned netlist as signed off, with the fill cells as ``FILLER_*`` instances
     - every instance, master and connection equal to the DEF's, ports equal to the LEF's signal pins, every fill
       cell and no other named ``FILLER_``
   * - ``tiadc_cal.slow.spef``, ``tiadc_cal.typ.spef``, ``tiadc_cal.fast.spef``
     - the sign-off's extraction of the final layout, with its capacitance factor of 1.12, 1 and 0.88 written into
       the values
     - line by line equal to the sign-off's file of the corner, from a run on the same DEF
   * - ``tiadc_cal_slow.lib``, ``tiadc_cal_typ.lib``, ``tiadc_cal_fast.lib``
     - timing models of the ``func`` mode
     - every arc within 10 ps of the block's own timing and none optimistic, the lane inputs' setup and hold arcs
       against their own lane clock pin, an input without an arc only where the delivered constraints bound it
   * - ``tiadc_cal.MODE.CORNER.sdc``, for ``func`` and ``shift`` at each corner
     - constraints with every port budget as a number
     - no warning when read with the netlist and SPEF of the corner, every port's setup and hold slack within 5 ps
       of the source constraints, WNS and hold WNS within 5 ps of the sign-off's
   * - ``tiadc_cal.lanes.rpt``, ``tiadc_cal.lanes_kit.rpt``
     - lane and ``core_clk`` timing report on the delivered parasitics, with the sign-off's libraries and with the
       kit's release, each with its verdict
     - written by ``make views``, which fails if a report ends without its table and verdict, or with a miss that
       is not listed

Constraints
~~~~~~~~~~~

The source constraints count each port budget from the clock's mean arrival at the block's registers, through a
reference pin that only the sign-off's own procedure can place. The delivered files hold the same constraints with
each budget written as a number against the clock port, resolved on the routed block at the corner named in the
file. Their clocks are propagated. An input delay gains the clock's late arrival for ``-max`` and its early arrival
for ``-min``. An output delay loses the early arrival for ``-max`` and the late one for ``-min``, and with it the
clock reconvergence credit of the path to that output, so outputs of a different credit carry different numbers.
The numbers therefore hold only for this layout and only at their own corner.

.. list-table:: Mean register arrival, late and early, in ns (run R09)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - slow
     - typ
     - fast
   * - ``core_clk``
     - 1.528, 1.383
     - 0.983, 0.890
     - 0.675, 0.611
   * - ``ring_clk``
     - 0.667, 0.604
     - 0.431, 0.390
     - 0.297, 0.269
   * - ``test_clk`` (``shift``)
     - 1.456, 1.317
     - 0.929, 0.841
     - 0.648, 0.586

The lane inputs keep their window against the lane clock pin, and the crossings keep their bounds
(``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``). Each exception stands under the comment that
gives its reason, and the check fails on one without a comment. Each file names its generator and its source.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with only that corner's cell and memory libraries and that corner's
SPEF loaded, because a session with several corners gave the fast model the slow clock-to-output. The models are built
from the ``func`` constraints without their driving cell, which would otherwise enter every arc, with propagated
clocks and the constraints' 5% derates. Inputs have setup and hold arcs against the clock pin of the registers they
reach, and outputs have clock-to-output arcs. Every ``laneN_data`` and ``laneN_frame`` pin has its setup and hold arc
against its own ``laneN_clk`` pin, so the model carries each lane's data window. ``scan_out`` has no arc, because it
is held at 0 in this mode.

The check places the model alone in a top of the same ports, with the delivered LEF, and times it with the delivered
constraints of its corner, without the driving cell, under a 20 fF load. The block is timed in the session that wrote
the model. Port budgets are taken off on both sides, so that an input compares its slack less its input delay and an
output its data arrival.

The kit has a fast view of the memories at -55 C only. The fast model, like the sign-off's fast corner, uses it with
the cells at -40 C. No port's worst path passes a memory at any corner, which the check counts, so the memories'
temperature enters no arc of the fast model.

The models have no arcs for ``core_rst_n``, ``lane0_rst_n`` to ``lane3_rst_n``, ``ring_rst_n``, or for
``scan_in[2]`` to ``scan_in[6]`` against the lane clocks. Inside the block only ``set_max_delay 7.5
-ignore_clock_latency`` times these inputs. That bound leaves out the clock insertion, which a model arc would count
from the clock pin, so an arc would read the pin up to 1.3 ns better than the block. The delivered ``func``
constraints state the bound and name these inputs. The resets are asynchronous and released through synchronizers, and
``scan_in`` carries nothing in the ``func`` mode, so the chip needs no arc for them. A chip flow that lists inputs
without checks will show these eleven. The model writer also leaves out exceptions given with ``-to``, which here are
the crossing bounds between clocks. Inside the block they only concern paths between registers, and at the ports the
comparison shows no other difference.

Parasitics, netlist and abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three SPEF files are the sign-off's extraction of the final layout, from ``signoff run ... --only
parasitics,slack`` on the delivered configuration (``PARASITICS_DIR``), or from the whole sign-off in ``make
signoff``. Each corner's capacitance factor is written into the values under ``*C_UNIT 1 PF``, because some readers
accept only 1, 10 or 100 there. Resistance is nominal in all three, as in the sign-off's timing. The fill is not in
them (see Metal density and fill).

The netlist keeps its fill cells (73,891 in release 1.6, run R17d), so that it matches the GDS for layout-versus-schematic at the chip. They
have no signal pins and each has a Liberty cell, so timing reads them without effect. Supply connections are not
written.

The GDS labels each supply net once, on the west side of the core ring. The other straps are pin shapes of the same
net, joined inside the block, and the check gives each of them to the LEF pin with the same rectangle. The
obstructions cover the whole block on Metal1 to TopMetal1, the signal pins included. A chip-level route into the
pins through them has not been tried.

Lane report
~~~~~~~~~~~

``make views`` also runs the lane report on the delivered parasitics, once with the sign-off's libraries and once with
the kit's release, and writes each with its verdict (``tiadc_cal.lanes.rpt`` and ``tiadc_cal.lanes_kit.rpt``).
``make views`` fails if a report ends without its table and closing verdict, as after a crash, or with a miss that
``signoff/pending`` does not list.

Results
~~~~~~~

In run R09 every check of the views passes, and nothing was listed then.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Result
   * - constraints
     - every port within 0.1 ps of the source in all six files, WNS and hold WNS equal to the sign-off's in every
       mode and corner (func +1.004 / +0.306 ns at slow, shift +23.896 / +0.093 ns at fast)
   * - timing models
     - 836 arcs judged at each corner, largest difference 2.5 ps (slow), 1.4 ps (typ) and 1.1 ps (fast), none
       optimistic, 21 port checks without an arc under a delivered bound
   * - abstract
     - 1,837.44 x 1,243.62 um in LEF, DEF and GDS, 497 pin shapes equal, every fill shape under the abstract
   * - parasitics
     - 41,945 nets and 985,802 capacitances in each file, equal to the sign-off's
   * - netlist
     - 41,426 cells and 73,867 fill cells, 41,977 nets, all equal to the DEF
   * - lane reports
     - written, both ``PASS``

The checks were each seen to fail on a deliberately wrong input or on a real fault (``runs/views-checks.rst``).

Lane timing report
------------------

For every lane at the slow and the fast corner the report gives the values below, each against its budget. The typical
corner is printed and not judged.

.. list-table::
   :header-rows: 1
   :widths: 50 30

   * - Figure
     - Budget
   * - Capture-clock skew among the 13 capture flops
     - 150 ps or less
   * - Capture-clock insertion delay from the clock pin, earliest to latest
     - 0.6 to 1.2 ns
   * - Spread of pin-to-flop data delay
     - 0.3 ns or less
   * - Setup and hold slack to the data window
     - 0 or more

The 13 capture flops of a lane are found as the registers at the end of the paths from its data and frame pins, and
the report fails unless there are exactly 13 on the lane clock. The figures are read from the ``func`` mode with
propagated clocks and the 5% derates of the constraints. The insertion includes the delay of the constraints' driving
cell at the clock pin, and a capture flop with no cell between the pin and its clock fails as having no clock tree. The
report also gives the skew and highest insertion of ``core_clk`` over every register and memory clock pin, against
0.6 ns and 2.7 ns.

``make lane-report`` runs the report on the final layout and the sign-off's parasitics of each corner, from
``PARASITICS_DIR``, once with the sign-off's libraries and once with the kit's release, and fails unless both pass.
``make signoff`` runs it after the sign-off on that run's parasitics, which is the form that the chip takes. The
outputs are ``build/lane_report_signoff.log`` and ``build/lane_report_kit.log``.

Run R09 gives the figures below with the kit's libraries, the later of the two releases at slow and the earlier at
fast on every lane:

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 20 12 12 12 14

   * - Lane
     - Corner
     - Skew (ps)
     - Insertion (ns)
     - Spread (ns)
     - Setup (ns)
     - Hold (ns)
     - Verdict
   * - 0
     - slow
     - 34
     - 0.900 to 1.134
     - 0.003
     - 1.445
     - 0.294
     - pass
   * - 0
     - fast
     - 12
     - 0.626 to 0.842
     - 0.001
     - 1.410
     - 0.423
     - pass
   * - 1
     - slow
     - 8
     - 0.913 to 1.138
     - 0.005
     - 1.458
     - 0.291
     - pass
   * - 1
     - fast
     - 5
     - 0.628 to 0.858
     - 0.001
     - 1.412
     - 0.407
     - pass
   * - 2
     - slow
     - 20
     - 0.920 to 1.133
     - 0.009
     - 1.467
     - 0.294
     - pass
   * - 2
     - fast
     - 3
     - 0.627 to 0.822
     - 0.002
     - 1.410
     - 0.444
     - pass
   * - 3
     - slow
     - 17
     - 0.937 to 1.185
     - 0.005
     - 1.482
     - 0.246
     - pass
   * - 3
     - fast
     - 14
     - 0.645 to 0.898
     - 0.001
     - 1.429
     - 0.367
     - pass

With the sign-off's libraries:

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 20 12 12 12 14

   * - Lane
     - Corner
     - Skew (ps)
     - Insertion (ns)
     - Spread (ns)
     - Setup (ns)
     - Hold (ns)
     - Verdict
   * - 0
     - slow
     - 32
     - 0.965 to 1.098
     - 0.002
     - 1.513
     - 0.334
     - pass
   * - 0
     - fast
     - 10
     - 0.678 to 0.759
     - 0.001
     - 1.464
     - 0.509
     - pass
   * - 1
     - slow
     - 7
     - 0.964 to 1.073
     - 0.004
     - 1.513
     - 0.360
     - pass
   * - 1
     - fast
     - 4
     - 0.696 to 0.774
     - 0.001
     - 1.482
     - 0.494
     - pass
   * - 2
     - slow
     - 19
     - 0.982 to 1.103
     - 0.008
     - 1.532
     - 0.327
     - pass
   * - 2
     - fast
     - 3
     - 0.677 to 0.751
     - 0.002
     - 1.463
     - 0.517
     - pass
   * - 3
     - slow
     - 15
     - 0.991 to 1.111
     - 0.005
     - 1.539
     - 0.325
     - pass
   * - 3
     - fast
     - 12
     - 0.715 to 0.802
     - 0.001
     - 1.501
     - 0.467
     - pass

``core_clk`` has 0.259 ns of skew and 1.585 ns of insertion at the slow corner over 4,772 sinks, the 7 memory clock
pins included, with the sign-off's libraries, and 0.266 ns and 1.604 ns with the kit's.
