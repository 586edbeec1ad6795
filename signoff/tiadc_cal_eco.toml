include = ["signoff/tiadc_cal.limits.toml", "signoff/tiadc_cal.design.toml", "signoff/tiadc_cal.grade533.toml"]
name = "tiadc_cal-eco"
design = "design.json"

[vars]
layout = "14_trim"

[files]
synth = "build/synth.v"
def = "build/$layout.def"
gds = "build/tiadc_cal_eco.gds"

# the lane trim of the routed layout
# The trim adds leaves beside the capture leaves of some lanes and moves capture flops onto them, which the
# clock tree's sinks would count, so the tree is held by the goals on the figures instead.
[frozen]
start = "build/13_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement"]

# what the trim may change: two leaves added, three branch cells resized, the branch nets joined again
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 3

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9
