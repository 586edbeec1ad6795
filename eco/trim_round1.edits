# first round of the lane trim, on the release 1.0 layout
# lanes 0 and 3 sit 9 ps and under 1 ps above the window's low end at the fast corner, and lane 2 6 ps under its
# high end at the slow one; lane 1 keeps 28 and 62 ps
lane0_capture_leaf0 clone sg13g2_inv_16 4
lane3_capture_leaf0 clone sg13g2_inv_16 4
lane2_capture_leaf1 size sg13g2_inv_8
