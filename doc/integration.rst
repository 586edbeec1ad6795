Integration of tiadc_cal
========================

tiadc_cal is one flat hard block that sits between the four sub-converters' digital outputs on its west edge and the
acquisition path on its east edge, with the chip's 144-bit trigger bus passing through it from north to south. The
chip top connects its pins, clocks, resets, supply and scan ports as described here. Port functions and the
register map are in the interface document.

Pins by edge
------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Pins
     - Placement
   * - West
     - ``laneN_clk``, ``laneN_data[11:0]``, ``laneN_frame``, ``laneN_rst_n`` (N = 0 to 3)
     - one group per lane, lane 0 to the north, the clock pin in the middle of its 13 data and frame pins
   * - West
     - ``dither_code[7:0]``
     - beside the replica memory
   * - West
     - ``core_clk``, ``core_rst_n``
     - middle of the edge
   * - West
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     -
   * - East
     - ``sample_data[47:0]``, ``sample_valid``
     - beside the output registers
   * - East
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_out_data[7:0]``,
       ``ring_out_valid``
     - beside the ring slave
   * - East
     - ``scan_out[7:0]``
     -
   * - North
     - ``bus_in[143:0]``
     - in the bus column between the north memories, alternating Metal2 and Metal4
   * - South
     - ``bus_out[143:0]``
     - in the bus column between the south memories, alternating Metal2 and Metal4

Signal pins use Metal2 to Metal4. ``bus_out[i]`` lies straight below ``bus_in[i]``, so the bus crosses the block in a
straight column.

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

Resets
------

The six reset pins are independent and active low. Each is synchronized inside the block to its own clock, so the chip
may assert them at any time and release them in any order. In scan (``test_mode`` at 1) the pins drive the resets
directly and the tester must hold them released during shift. The trigger bus stages have no reset.

Power
-----

The block's supply pins are its TopMetal1 straps (VDD and VSS), which run north to south across the whole outline. The
chip joins them from TopMetal2 straps that cross them, with vias at every crossing. Nothing of the block lies on
TopMetal2, and the block routes no signal above Metal5.

The static IR-drop limit of 2.5% of 1.2 V (30 mV) per rail belongs to the block and is measured from its TopMetal1
pins, with ideal supply assumed at the TopMetal2 crossings. The drop in the chip's grid down to those crossings adds to
it, so the chip top must keep its own share within its total limit minus 30 mV. The block's power, and with it the
current that the chip's straps must carry, is reported from the workload run after placement and has not been
produced yet.

Scan
----

The block has 8 scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by placement to nearly equal length.
The chains include the trigger bus stages. In shift mode ``scan_en`` and ``test_mode`` are 1 and every clock pin
carries the test clock at 20 MHz. The memories are disabled while ``scan_en`` is 1, and clock gates are transparent.
In functional mode ``scan_en`` and ``test_mode`` must be 0. Until scan insertion the RTL ties ``scan_out`` low.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - merged layout of the block
   * - LEF
     - abstract with pins, TopMetal1 supply straps and obstructions up to Metal5
   * - Liberty
     - timing model at the slow, typical and fast corners
   * - Netlist
     - scanned, placed and routed Verilog netlist
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for the ``func`` and ``shift`` modes
   * - Lane timing report
     - per lane and corner, as below

The views are built by make from a clean checkout. Figures that rest on the memory models are estimates until the
block is extracted.

Lane timing report
------------------

For every lane at the slow and the fast corner the report gives the values below, each against its budget. It is
produced after every clock tree, so both corners are seen from the first one on.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Budget
   * - Capture-clock skew among the 13 capture flops
     - 150 ps or less
   * - Capture-clock insertion delay from the clock pin
     - 0.6 to 1.2 ns
   * - Spread of pin-to-flop data delay
     - 0.3 ns or less
   * - Setup and hold slack to the data window
     - 0 or more

No report has been produced yet. A fast-corner insertion below 0.6 ns that three different designs of the capture
branch cannot lift will stand in the report as a miss with its figure and cause.
