R04: first whole sign-off run
=============================

``signoff run signoff/tiadc_cal.toml`` on the R03 layout (commit 1a1a56d), in every mode at the slow, typical and
fast corners, took 35 min 12 s. The verdict was SIGNOFF FAIL: 22 checks passed, 5 failed (gatesim, drc, slack,
electrical, record), 3 stayed open on listed items (bench, coverage, mutants) and 4 had nothing to judge.

Passed: lock, design, size, placement, structure, grid, antenna, crossings, equiv, parasitics, corners, macros,
constrained, clocks, exceptions, sdc, power, ir, routing, rtl, lvs and goals. LVS passed on all 12 items, routing with
0 router violations, and the static IR drop was 1.116 mV (0.093%) on the wider rail, fed over the block's 26
TopMetal1 pin shapes of each rail with ideal supplies. Power on the workload was 68.4 mW (13.6 mW in the memories).

The failures::

  FAIL  drc          3 of 4 items passed, 2104 s
          fail rule/NW.b1: 198 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
          at (804.68, 1101.15) in tiadc_cal, (1032.76, 1101.15) in tiadc_cal, (1136.76, 766.06) in tiadc_cal and 195 more
  FAIL  electrical   18 of 19 items passed, 148 s
          fail port_buffers: 44 ports meet logic with no buffer or pad between: bus_out[19], bus_out[48], lane1_rst_n, ...
  FAIL  slack        37 of 42 items passed, 151 s
          fail hold/func/slow_1p08V_125C: -0.036741 ns, lane1_data[4] to g_lane[1].u_lane.capture_word[4]$_DFF_P_/D
          fail hold/func/typ_1p20V_25C: -0.14657 ns, g_lane[2].u_lane.u_write_reset.stage2$_DFF_PN0_/Q to
          g_lane[2].u_lane.capture_word[7]$_DFF_P_/SCD
          fail hold/func/fast_1p32V_m40C: -0.30486 ns, same path
          fail hold/shift/typ_1p20V_25C: -0.26059 ns, lane1_data[4] to g_lane[1].u_lane.capture_word[4]$_DFF_P_/D
          fail hold/shift/fast_1p32V_m40C: -0.41068 ns, same path
  FAIL  gatesim      14 of 16 items passed, 236 s
          fail synth/test=track, final/test=track: the bench's listed miss, on both netlists
  ERROR record       runs/signoff.csv has no row for tiadc_cal

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS slow / typ / fast (ns)
     - Hold WNS slow / typ / fast (ns)
   * - func
     - +0.725 / +0.942 / +1.014
     - -0.037 / -0.147 / -0.305
   * - shift
     - +23.04 / +23.68 / +24.05
     - +0.144 / -0.261 / -0.411

Diagnosis. The hold misses into the capture flops' scan inputs came from chains that step from a FIFO-branch flop
straight into a capture flop, whose branch is 0.5 to 0.7 ns later; that is a change of clock tree and wants a lock-up
latch. In shift mode the lane data ports reach the capture flops' data pins, which capture nothing while scan_en
holds the scan multiplexers on SCD. The port-buffer failure was a flow that buffered only some ports. The lane-data
hold at slow comes from lane 1's capture clock at the top of its window. NW.b1 lies along the memories' edges.

The flow's own extraction had shown none of the hold misses. It uses the platform's RC rules with 2 ohm vias, while
the sign-off uses the kit's rules with 20 ohm on Via1 to Via4; the capture wire of lane 1 read 2,289 ohm in the flow
and 5,734 ohm in the sign-off. On the sign-off's parasitics the capture branches leave their window (lane insertion
up to 2.29 ns at slow on the following layout), so the R03 lane figures do not hold at sign-off.

Fixes that followed (commit after 1a1a56d): a lock-up latch at every entry into a lane's capture flops, port
buffers on every switching port, and a shift-mode false path from the lane data ports to the capture flops' data
pins, with its reason. On a rebuilt layout the sign-off's slack, electrical and clocks checks then showed the
scan-path, port-buffer and shift-mode misses gone and the lane-data hold worse (-0.561 ns at slow), which the
extraction mismatch explains. The figures are not yet recorded in runs/signoff.csv.
