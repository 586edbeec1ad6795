# Each lane's capture flops are clocked at the end of a designed delay of 0.6 to 1.2 ns, far from the lane clock's
# mean arrival, so that the data window is met at the pins. Their port budget counts from the lane clock pin.
[[timing.offset]]
name = ["g_lane*.u_lane.capture_word*"]
reason = "capture flops sit at the end of the lane's designed capture delay, and the lane inputs are timed against the clock pin"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# lane FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane.u_fifo.write_gray"]
reason = "Gray-coded write pointer into core_clk, one bit changes a lane cycle"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane.u_fifo.u_run_sync.q"]
reason = "write side running, a level that holds for many cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_align.lane_run"]
reason = "run request into each lane clock, a level that holds for many cycles"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_lane.u_fifo.g_entry*.entry"]
reason = "FIFO entries are read only after the synchronized write pointer shows them written"

# register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge"]
reason = "request and acknowledge levels, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_write", "u_ring.hold_addr", "u_ring.hold_data", "u_ring.core_rdata"]
reason = "held from before the request or acknowledge is raised until the handshake returns"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n", "ring_rst_n", "u_core_reset.stage2"]
modes = ["func"]
reason = "asserted at any time and released through a two-flop synchronizer in each receiving domain; the ring node raises a core request only from its start_transfer register, which the ring reset clears and which is set one ring cycle after the hold it qualifies is loaded, so a ring reset that reaches the node's registers at different times cannot start a core access"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "during shift the tester drives every reset straight through the synchronizer bypass and holds it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, with lock-up latches between clock trees and each scan output gated low by scan_en"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain changes clock tree, open while the launching clock is low, reset tied high"

# The scan window raises scan_en, which in the scanned netlist selects the chains instead of opening the clock gates,
# so this run counts for coverage and mutants and stays out of the gate-level runs.
[[extra_bench]]
top = "tiadc_cal_tb"
files = ["tb/tiadc_cal_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=scan"]
