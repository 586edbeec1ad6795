include = ["signoff/tiadc_cal_640_lp.limits.toml", "signoff/tiadc_cal.grade640_resets.toml", "signoff/tiadc_cal.design.toml", "signoff/tiadc_cal.grade640.toml",
  "signoff/tiadc_cal.patched_rtl.toml"]
name = "tiadc_cal_640_lp"
design = "design_640.json"

# release 1.7: the grade with clock gates inferred by synthesis, built in a folder of its own to its lane trim of
# the routed layout and its filled GDS
[vars]
layout = "14_trim"

[files]
synth = "build/640lp/synth.v"
def = "build/640lp/$layout.def"
gds = "build/640lp/tiadc_cal_640_lp.gds"
