R01: first synthesis and placement at full size
===============================================

The whole RTL at TAPS = 4 was synthesized with the slow Liberty and placed on the planned floorplan: capture
memories in rows along the north and south edges, the 100 um bus column between the west and east memories, the
two-port memory by the dither pins and the sums memory in the east half. The outline came out at 1,817.76 x
1,213.38 um from 52% utilization, which leaves 249 um between the memories of a row, so the plan's fallback (memories
stacked east of the bus) was not needed.

Timing met at placement with ideal clocks: func WNS +0.373 ns and TNS 0, shift WNS +34.68 ns. The worst func paths
were the sums read data into the correlator's read register and the LMS multiplier's output stage, both about 0.6 ns
inside the period. Hold at -0.449 ns, on the sums memory's data pins, waits for repair after the clock trees.

The size is the finding of this run. Synthesis gave 36,138 cells and placement 41,366 instances (3,601 buffers),
against the planned 30,000.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - Equalizer
     - about 13,500
     - 11,500
   * - LMS
     - about 9,550
     - 1,500
   * - Correlator
     - about 6,970
     - 5,800
   * - Correction
     - 2,049
     - 1,300
   * - Lane receivers
     - about 1,100
     - 1,400
   * - Ring slave
     - about 1,065
     - 1,200
   * - Capture
     - about 930
     - 1,200
   * - Dither source
     - about 480
     - 400
   * - Passing bus
     - 288
     - 600
   * - Output
     - 169
     - 200
   * - Aligner
     - 160
     - 300

The counts per unit come from a synthesis that kept the hierarchy; the flow's netlist is flat. The LMS keeps 24-bit
state for every coefficient and computes the add-back of the subtracted dither at full precision through a shared
26 x 14 multiplier, which the plan's estimate did not foresee. TAPS sets only the equalizer and the correlator's
lag slots, so it cannot bring the count to 30,000. TAPS = 3 is the nearest (R02).

Not checked in this run: clock trees, routing, equivalence (the check came back inconclusive after 1,271 s, with
1,116 registers of the reference left unknown after reset).
