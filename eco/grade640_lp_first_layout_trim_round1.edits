# first round of release 1.7's lane trim on its first layout (run R15h), which the flow read as
# eco/grade640_lp_trim_round1.edits at commit 9f47bec; R16's layout needs no edit, so this copy is outside the build
# on the kit's libraries lanes 0, 1 and 3 sit 32, 3 and 38 ps under the window's low end at the fast corner, with 134,
# 118 and 152 ps left under the high end at the slow one, and lane 2 keeps 51 and 10 ps
# A clone of sg13g2_inv_16 moved lanes 0 and 1 past the high end at slow, so they get a clone of sg13g2_inv_8 and
# lane 2's leaf 1 its smaller size. Lane 0's clone goes beside leaf 1: beside leaf 0 it was placed west of it, where
# the router joined its input to a turn of the capture wire 0.3 ns ahead of the leaves at fast (a scan hold miss of
# 75 ps from capture_word[12] to capture_word[6]).
lane0_capture_leaf1 clone sg13g2_inv_8 4
lane1_capture_leaf0 clone sg13g2_inv_8 4
lane2_capture_leaf1 size sg13g2_inv_8
lane3_capture_leaf0 clone sg13g2_inv_16 4
