# first round of release 1.7's lane trim, on its routed layout
# no edit: the capture wires are set from this layout's lane reports, and the measured rounds trim the rest
