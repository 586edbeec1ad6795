# The aligner samples each lane's reset as data: its core-domain synchronizer's output falls at the pin, and the
# grade's synthesis builds that fall for lane 0 as a gate on the pin rather than through the stages' clear, so the raw
# reset reaches the read counts and the aligner's registers in the cycle in which it falls. Included ahead of the
# design's reset entry, which would take these crossings first.
[[crossing]]
scheme = "other"
from = ["lane0_rst_n"]
to = ["g_lane*.u_lane.u_fifo.read_count*", "u_align.*"]
modes = ["func"]
reason = "a lane reset sampled as data by the aligner and the FIFO read side: a register that settles late in the cycle of the fall holds a word written before the reset, and the next cycle restarts alignment, so no sampled value marks a wrong word valid (specification, Lane receivers and aligner; lane_tb with 96 lane resets, the aligner testbench's lane resets in mid-stream)"
