# first round of the 640 MS/s grade's lane trim, on its routed layout
# on the kit's libraries lane 3 sits 20 ps under the window's low end at the fast corner with 147 ps left under the
# high end at the slow one, and lane 1 5 ps above the low end with 95 ps left; lanes 0 and 2 keep 18 and 56 ps
lane1_capture_leaf0 clone sg13g2_inv_16 4
lane3_capture_leaf0 clone sg13g2_inv_16 4
