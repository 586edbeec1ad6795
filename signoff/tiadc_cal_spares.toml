include = ["signoff/tiadc_cal.limits.toml", "signoff/tiadc_cal.design.toml", "signoff/tiadc_cal.grade533.toml", "signoff/tiadc_cal.patched_rtl.toml"]
name = "tiadc_cal_spares"
design = "design.json"

# release 1.6, the delivered block: the routed and trimmed layout of build/ with spare cells
[vars]
layout = "16_spares"

[files]
synth = "build/spares/synth.v"
def = "build/spares/$layout.def"
gds = "build/spares/tiadc_cal_spares.gds"

# the routed and trimmed layout is the start: the spares and their tie cells come in, no start cell moves, and only the
# tie nets and the clock nets that take a spare flop are routed again
[frozen]
start = "build/14_trim.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "spare cells: each spare flop is a new sink of the last-level core_clk net that it is placed by, since a flop whose clock pin no clock reaches is an unclocked register"
except = ["spare_*_flop"]

# ceilings from the spare list: 20 clusters of 23 logic spares and a flop, each spare with its own tie cell and the flop
# with two, so 980 cells in; nothing out, resized or moved; the 500 tie nets and at most one clock net for each of the
# 20 spare flops routed
[[goal]]
figure = "cells_added"
max = 980

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 520

# the spare check, given a spare flop moved into the bus column, must fail
[[fault]]
name = "spare_in_bus_column"
build = "make RELEASE=1.6 BUILD=build/spares spares-fault-plant"
command = "make RELEASE=1.6 BUILD=build/spares spares-check"
says = "overlaps the bus column"
needs = ["build/spares/16_spares.odb"]

# the spare list of the integration notes is the final layout's
[[rebuilt]]
committed = "doc/spares.csv"
built = "build/spares/spares.csv"
