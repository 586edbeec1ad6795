include = ["signoff/tiadc_cal.limits.toml", "signoff/tiadc_cal.design.toml", "signoff/tiadc_cal.grade533.toml", "signoff/tiadc_cal.patched_rtl.toml"]
name = "tiadc_cal_eco_align"
design = "design_eco_align.json"

# release 1.3: release 1.1's final layout with the aligner's fix carried in as a functional ECO
[vars]
layout = "15_align"

[files]
synth = "build/eco_align/synth.v"
def = "build/eco_align/$layout.def"
gds = "build/eco_align/tiadc_cal_eco_align.gds"

# the delivered GDS carries the fill of Activ, Metal1 to Metal5 and both top metals
[decks]
density = true

# release 1.1's final layout is the start: the cones of the changed registers come in as new cells, the cells that
# they leave without a load go, and nothing else moves
# The list is the sweep's, build/eco_align/15_align.removed, which the layout step compares with it.
[frozen]
start = "build/14_trim.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the aligner's fix: 133 gates of the old cones of the 25 changed registers, left without a load, are removed"
except = [
  "_32422_", "_32423_", "_32427_", "_32431_", "_32432_", "_32433_", "_32450_", "_32458_", "_32459_", "_32460_",
  "_32478_", "_32494_", "_32503_", "_32504_", "_32505_", "_32506_", "_32507_", "_32509_", "_32510_", "_32511_",
  "_32512_", "_32513_", "_32514_", "_32516_", "_32517_", "_32518_", "_32519_", "_32520_", "_32521_", "_32522_",
  "_32523_", "_32524_", "_32525_", "_32526_", "_32527_", "_35411_", "_35412_", "_35413_", "_35414_", "_35415_",
  "_35416_", "_35417_", "_35418_", "_35581_", "_55433_", "_55434_", "_55435_", "_55436_", "_55437_", "_55440_",
  "_55441_", "_55442_", "_55443_", "_55444_", "_55445_", "_55446_", "_55447_", "_55448_", "_55449_", "_55450_",
  "_55451_", "_55452_", "_55453_", "_55454_", "_55455_", "_55456_", "_55457_", "_55460_", "_55461_", "_55462_",
  "_55463_", "_55464_", "_55465_", "_55466_", "_55467_", "_55473_", "_55474_", "_55475_", "_55476_", "_55477_",
  "_55478_", "_55479_", "_55480_", "_55481_", "_55482_", "_55483_", "_55484_", "_55485_", "_56015_", "_56016_",
  "_56017_", "_56018_", "_56019_", "_56020_", "_56109_", "_56169_", "_56483_", "_56484_", "_56485_", "_56486_",
  "_56487_", "_56488_", "_56489_", "_56490_", "_56491_", "_56988_", "_56989_", "_56990_", "_56991_", "_56992_",
  "_56993_", "_56994_", "_56995_", "_57191_", "_57578_", "_57602_", "_57603_", "_57604_", "_57605_", "_57606_",
  "_57607_", "_57608_", "_57609_", "_57610_", "_57611_", "hold12832", "hold12837", "hold12851", "hold13015",
  "hold13020", "hold13033", "hold13039", "rebuffer3238"
]

# ceilings from the patch before layout: 141 cone cells and 1 fanout buffer in, the 133 swept gates out, no kept
# cell resized or moved, and 379 nets routed again (104 kept nets whose pins change, 142 new and the 133 removed)
[[goal]]
figure = "cells_added"
max = 142

[[goal]]
figure = "cells_removed"
max = 133

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 379

# release 1.1's aligner, the patch taken back out of the built RTL copy, must fail the aligner testbench
[[fault]]
name = "release_1_1_aligner"
build = "make grade640-rtl && patch --quiet --reverse --strip=2 --directory=build/640/rtl < eco/aligner_start.patch"
command = "make align"
says = "align at 7.5 ns: fails"
