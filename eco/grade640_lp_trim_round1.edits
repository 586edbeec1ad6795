# first round of release 1.4's lane trim: none until the lane report of its routed layout
