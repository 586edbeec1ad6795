include = ["signoff/tiadc_cal_640.limits.toml", "signoff/tiadc_cal.design.toml", "signoff/tiadc_cal.grade640.toml",
  "signoff/tiadc_cal.patched_rtl.toml"]
name = "tiadc_cal_640"
design = "design_640.json"

# the grade is built in a folder of its own, to its lane trim of the routed layout and its filled GDS
[vars]
layout = "14_trim"

[files]
synth = "build/640/synth.v"
def = "build/640/$layout.def"
gds = "build/640/tiadc_cal_640.gds"
