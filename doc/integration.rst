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

Resets
------

The six reset pins are independent and active low. Each is synchronized inside the block to its own clock, so the chip
may assert them at any time and release them in any order. In scan (``test_mode`` at 1) the pins drive the resets
directly and the tester must hold them released during shift. The trigger bus stages have no reset.

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide and 1,230 um long from north to south. Each net has a
strap every 75.6 um, and VDD and VSS alternate every 37.8 um. The TopMetal1 sides of the core ring (5 um wide) at the
west and east ends belong to the pins as well. The chip joins them from TopMetal2 straps that cross them from east to
west, with vias at every crossing. Nothing of the block lies on TopMetal2, and the block routes no signal above Metal5.

The static IR-drop limit of 2.5% of 1.2 V (30 mV) per rail belongs to the block and is measured from its TopMetal1
pins, with ideal supply assumed at the TopMetal2 crossings. The drop in the chip's grid down to those crossings adds to
it, so the chip top must keep its own share within its total limit minus 30 mV. The block's power, and with it the
current that the chip's straps must carry, comes from the sign-off on the routed layout, which has not been run yet.

Scan
----

The block has 8 scan chains from ``scan_in[k]`` to ``scan_out[k]``, of 674 or 675 flops each, which include the
trigger bus stages. A chain that changes clock tree passes a lock-up latch there. Each scan output is the AND of its
chain's last flop and ``scan_en``, so ``scan_out`` is 0 whenever ``scan_en`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Pins
     - ``func``
     - ``shift``
   * - ``scan_en``, ``test_mode``
     - 0
     - 1
   * - six clock pins
     - their own clocks
     - the 20 MHz test clock on every pin
   * - six reset pins
     - as needed, synchronized inside
     - held released, they reach the registers directly
   * - ``scan_in[7:0]``
     - ignored
     - chain inputs
   * - ``scan_out[7:0]``
     - 0
     - chain outputs

While ``scan_en`` is 1 the memories are disabled and the clock gates are transparent.

Hand-off views
--------------

``make views`` builds the views from a clean checkout into ``build/views``. They are taken from the final layout,
after the ECO of the routed, filled database.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``tiadc_cal.gds``
     - layout with the layouts of the cells and memories merged, signal pins with their labels, TopMetal1 supply pins
   * - ``tiadc_cal.lef``
     - abstract with the pins, the TopMetal1 supply pins and obstructions on Metal1 to TopMetal1
   * - ``tiadc_cal_slow.lib``, ``tiadc_cal_typ.lib``, ``tiadc_cal_fast.lib``
     - timing models at the slow, typical and fast corners
   * - ``tiadc_cal.v``
     - scanned, placed and routed netlist with its fill
   * - ``tiadc_cal.spef``
     - the flow's own extraction of the final layout, one file for every corner
   * - ``tiadc_cal.func.sdc``, ``tiadc_cal.shift.sdc``
     - constraints of the ``func`` and ``shift`` modes

Each Liberty model is written in a session of its own, with only that corner's cell and memory libraries loaded,
because a session with several corners gave the fast model the slow clock-to-output. The models are built from the
``func`` constraints without their driving cell, which would otherwise enter every arc, with propagated clocks and the
flow's extraction. The fast model uses the kit's fast memory libraries at -55 C with the cells at -40 C. The sign-off
writes its own extraction for each corner under ``build/signoff``. Memory timing in every model rests on the kit's
memory models and is an estimate.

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

``make lane-report`` runs the report on the final layout with the flow's own extraction for every corner.
``make signoff`` runs the sign-off and then the lane report on the sign-off's parasitics of each corner, which is the
form that the chip takes. The output is ``build/lane_report.log``.

Run R05 gives the figures below on the sign-off's parasitics. No lane meets its window at both corners, and lanes 1
to 3 exceed the data spread; both misses are open (see the specification). ``core_clk`` has 0.375 ns of skew and
1.618 ns of insertion at the slow corner.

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
     - 4
     - 0.883 to 0.999
     - 0.143
     - 1.166
     - 0.541
     - pass
   * - 0
     - fast
     - 2
     - 0.485 to 0.551
     - 0.056
     - 1.167
     - 0.764
     - fail, insertion
   * - 1
     - slow
     - 7
     - 1.070 to 1.208
     - 0.398
     - 0.934
     - 0.476
     - fail, insertion and spread
   * - 1
     - fast
     - 4
     - 0.606 to 0.687
     - 0.168
     - 1.115
     - 0.683
     - pass
   * - 2
     - slow
     - 5
     - 1.042 to 1.178
     - 0.397
     - 0.910
     - 0.503
     - fail, spread
   * - 2
     - fast
     - 2
     - 0.584 to 0.661
     - 0.168
     - 1.094
     - 0.707
     - fail, insertion
   * - 3
     - slow
     - 6
     - 1.066 to 1.203
     - 0.319
     - 0.951
     - 0.524
     - fail, insertion and spread
   * - 3
     - fast
     - 3
     - 0.601 to 0.680
     - 0.130
     - 1.116
     - 0.716
     - pass

``core_clk`` has 0.311 ns skew and 1.605 ns insertion at the slow corner over 4,771 sinks, the 7 memory clock pins
included.
